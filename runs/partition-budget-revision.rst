Partition budget revision
=========================

Flat timing (``make check-flat-timing``) holds every partition budget of the partition
budgets document against the routed chip, in all four port contexts, in both modes, at
SS and FF. Two rounds of it moved five budgets. Each time the partitions were rebuilt
against the new budgets and the top around them, since every move tightens the
partition's side.

First round: final layouts of 20:00
-----------------------------------

::

   FAIL budget/func/ss/u_port2/output_min/rdd_* -23.5 ps at rdd_data[279], budget 0
   FAIL budget/func/ss/u_port3/output_max/st_* 561.1 ps at st_init_ready[4], budget 560
   FAIL budget/func/ss/u_release/output_max/sc_valid,sc_data*,sc_lane_* 406.5 ps at sc_data[522], budget 360

with ``rdd_*`` also failing at ports 0, 1 and 3 (down to -16.7 ps at FF). The paths
behind them, from a scratch session of the same flat timing:

- ``u_port2`` read data to ``u_station2``: the station's clock arrives at 461.6 ps, after
  the port's mean, so its hold requirement lies 23.5 ps after that mean. Hold was met
  with 113.5 ps to spare, since the port's register, inverter and output buffer take
  167.8 ps at SS.
- ``u_port3`` ``st_init_ready[4]`` to ``u_control``: 88 ps inside the port, then eight
  buffers across the die to the control block at the west edge. Setup slack +167.7 ps.
- ``u_release`` ``sc_data[522]`` to its die pin: one output buffer inside the release,
  then four hold buffers and the pin's buffer in the top, which pads the stage-core
  outputs for the hold minimum at the die pins.

The budgets moved to: ``rdd_*`` minimum -40 ps at the port (both modes), port status
590 ps, release stage-core outputs 430 ps.

Second round: layouts of 22:06
------------------------------

The partitions rebuilt against those budgets and the top rebuilt around the release's
new abstract (``runs/top-edge-keepout.rst``) met them, but the top's own paths moved:

::

   FAIL budget/func/ss/u_port3/output_max/st_* 613.9 ps at st_init_ready[0], budget 590
   FAIL budget/func/ss/u_port3/output_max/scan_out* 492.0 ps at scan_out[1], budget 480
   FAIL budget/func/ss/u_port2/output_max/scan_out* 487.9 ps at scan_out[0], budget 480
   FAIL budget/func/ss/u_port3/input_max/scan_en,scan_in* 541.9 ps at scan_in[0], budget 540
   FAIL budget/shift/ff/u_port0/input_min/lnk_* -33.2 ps at lnk_data[25], budget -30
   FAIL budget/shift/ff/u_port3/input_min/lnk_* -33.2 ps at lnk_data[420], budget -30

The top routes these paths with room to spare (its status and scan paths have over
100 ps of slack), so nothing in its flow holds them to a share; the budgets must leave
that room. The port's own timing of the same layout had over 180 ps to spare on every
maximum item, and 13.1 ps of hold slack at FF on its worst link input against -30 ps.
The budgets moved to: port status 660 ps, scan inputs 600 ps and scan outputs 560 ps
at both partitions, link inputs' minimum -40 ps in both modes.

Third round: top of 01:10
-------------------------

The layouts of 22:16 passed every item; the closest was the release's read-data input,
297.2 ps against 300 at SS. The top was then rebuilt twice, on abstracts whose supply
pins stand on M6 alone and with M8 and M9 straps every 12.5 um (run record Top static
drop at the release), and the station-to-release wires moved:

::

   FAIL budget/func/ss/u_release/input_max/rdd?_* 310.8 ps at rdd0_data[0], budget 300

The release's own timing of its read-data inputs had 86.5 ps to spare against 300
(a scratch session on its final netlist and extraction), so the station's share is now
350 ps and the release keeps 508.8 ps.

Result: final layouts of 01:20
------------------------------

Flat timing of the final layouts (port 22:14, release 01:18, top 01:20) passes every
item in both modes at SS and FF:

::

   flat_timing func/ss: every item passed
   flat_timing func/ff: every item passed
   flat_timing shift/ss: every item passed
   flat_timing shift/ff: every item passed

The closest budget items are minimums at FF: port 1's control inputs at -13.0 ps
against -15, and its read request at 2.5 ps against 0. The release's read-data input
reads 284.3 ps against 350. The port closes hold against flits 40 ps early with 775
more cells than at 22:06 (13,399 in all), and its hold cells take 9.31% of its cell
area.
