Mrigal-AFF partition budgets
============================

The port partition (``aff_port``) and the release partition (``aff_release``) are
hardened and timed alone, so each needs a clock latency at its clock port and a delay
on every other port. This document derives them from the specification's top-level
port budgets, the fixed pipeline in Mrigal-AFF interface (section Fixed latencies) and
the clock insertion budget in Mrigal-AFF specification (section Insertion budget). The
SDC of each level and mode carries the figures (``constraints/aff_port.func.sdc`` and
so on), in ps and fF.

Clock latency
-------------

The top's tree reaches a partition's clock pin part of the way to the registers. When
you time a partition alone, that part is a source latency on ``clk``
(``set_clock_latency -source``), and the partition's own tree is propagated from its
clock port. The registers then land in the same window as in the whole chip, and the
partition's clock latency figure counts from the die pin. The figures below are the
routed chip's at SS with derates, from ``make check-clocks`` and the partitions' own
clock reports on release 1.1's layouts (run E, run record Scan order on the clock
tree).

.. list-table::
   :header-rows: 1

   * - Level
     - Source latency at the clock port (ps)
     - Own tree (ps)
     - Registers and SRAM clock pins (ps)
   * - ``aff_port``
     - 240 (226.9 to 235.5 measured)
     - 215.8 to 237.6
     - 436.0 to 467.0
   * - ``aff_release``
     - 300 (311.9 measured)
     - 179.6 to 192.6
     - 486.0 to 499.0
   * - ``mrigal_aff``
     - 0 (the die pin)
     - 471.2 to 484.8
     - 471.2 to 484.8

The top's tree clocks the ports from branches of their own: the ports' clock pins
leave the tap while the tree builder balances the top's own registers and the
release, then each port gets a chain of clock buffers from the tap, and the root of
the top's tree is held back by buffers until the top's registers meet the ports'
(``flow/mrigal_aff/clock.tcl``). In release 1.0 the tree balanced the ports against
their timing views and clocked their registers 17 to 30 ps after the top's at FF,
which the link budget then carried into every port as early flits (run record Port
hold cells by endpoint group). Holding the top's root back moved the top's own
registers about 40 ps later at SS than in release 1.0 (mean 406.7 to 446.0 ps), and
the release's clock pin with them, so the release's source latency is now 300 ps. The
tree builder balances the release's pin by the insertion that its timing view gives,
and put it at 287.7 ps on release 1.1's first layouts and at 311.9 ps once the top's
placement moved with the partitions' new views (run E): the release's registers then
sit 12.3 ps after the top's at SS, within the 20 ps room below.

The top's tree must reach every placed partition's clock pin within 20 ps of that
partition's source latency at SS. An offset moves every sink of the partition, and
20 ps is about the room between the planned skew across the levels (78 ps) and the
100 ps limit. Each partition's clock report in the hand-off checks this for every
placed instance. The FF figures are given there without a verdict, since the budget
is stated at SS.

Every port delay counts from the mean clock arrival at the level's own registers
(``at_mean_arrival`` in the SDC), as sign-off measures port budgets. Because every
level's registers share one window, a budget measured from one level's mean can be
added to a budget measured from another's. Before the tree is built, the delays count
from the ideal clock edge instead, and the source latency moves inputs, outputs and
registers alike.

The register that a budget counts from is derated like any other, so at SS its late
arrival is about 22 ps after its mean and its early arrival about 22 ps before it.
Flat timing counts a path from that late or early arrival, while the capturing
partition counts from its own mean. A maximum budget therefore holds this allowance on
top of the wire and logic before the pin, and a minimum budget can be negative. Where
a minimum is negative, the partition closes hold against data that changes that early,
and the padding sits inside the partition beside its input registers.

Every input of a partition, the clock port included, is driven by
``BUFx4_ASAP7_75t_L``, and every output carries 4 fF, as at the top. Write a
partition's timing views from its SDC without the ``set_driving_cell`` line, or the
clock port's driver is counted into every arc and hides hold misses at the top. The
views leave the source latency out, so the top's tree is counted once, by the top.

Functional cycle
----------------

Every path that crosses a partition edge goes from one register to the next in one
``clk`` cycle, because the pipeline in the interface document has no multicycle step.
A cycle gives 888.8 ps less 30 ps of setup uncertainty, 858.8 ps, to the launching
side, the top's wire and the capturing side. The shares below add up to 858.8 ps on
every row. A partition's input delay is everything before its pin (the launching side
and the top), and its output delay is everything after it (the top and the capturing
side). A share includes the clock-to-output or the setup of its own register, and the
derate on its own cells and wires.

.. list-table::
   :header-rows: 1

   * - Path (interface cycles)
     - Launch (ps)
     - Top (ps)
     - Capture (ps)
   * - Flit: link pin to port input register (t)
     - 400 outside the die
     - 170, north band and derate
     - 288.8, port
   * - Write notice: port input register (t) to release registers (t+1)
     - 308.8, port
     - 120
     - 430, release
   * - Read request: release (0) to port request register (1)
     - 350, release
     - 120
     - 388.8, port
   * - Read data: port read-data register (3) to top station (4)
     - 458.8, port
     - 400, wire and station
     - 
   * - Read data: top station (4) to release output queue (5)
     - 350, station and wire
     - 
     - 508.8, release
   * - Credit: port credit register (3) to north-band register (4)
     - 458.8, port
     - 400, wire and band register
     - 
   * - Control: top control block to a port
     - 600, top
     - 
     - 258.8, port
   * - Reset: top reset pipeline to a port
     - 540, top
     - 
     - 318.8, port
   * - Control and reset: top control block or reset pipeline to the release
     - 400, top
     - 
     - 458.8, release
   * - Status: port to top control block
     - 198.8, port
     - 
     - 660, top
   * - Status: release to top control block
     - 458.8, release
     - 
     - 400, top
   * - Stage-core ready: south pin to release
     - 320 outside the die
     - 90
     - 448.8, release
   * - Stage-core data: release to south pins
     - 428.8, release
     - 110
     - 320 outside the die
   * - Scan chain ends: west pins to a partition
     - 200 outside the die
     - 400
     - 258.8, partition
   * - Scan chain ends: partition to west pins
     - 298.8, partition
     - 360
     - 200 outside the die

The shares follow the floorplan in the specification, and where flat timing of the
routed chip measured more on the top's side, the measured figure with about 20 ps of
margin replaces the estimate. The partition's share is what is left of 858.8 ps, and
each partition still meets setup with it.

* The port gets 458.8 ps on the read data and credits that it launches, because its
  pins are on the south edge while the registers behind them may sit anywhere along
  the 283 um spine.
* The flit reaches the port's pins 400 ps after the top's reference register plus the
  north band and the reference's late derate (about 22 ps). This measured up to 467 ps
  from the port's mean at SS, and up to 574 ps while the top still padded the link
  inputs for hold, so the top's share of 170 ps keeps room for some padding there.
  The port keeps 288.8 ps, which covers its input buffer beside the pin and up to
  160 um of wire to an input register.
* The read request leaves the port 388.8 ps, since its request register sits at the
  south end beside the pins. The release gets 350 ps for it. Its request registers sit
  with the issue logic in the middle of the release, up to 80 um from its west and
  east edges.
* The write notice is split the other way. The release decodes each notice's bank and
  window into its choice of the next read in the same cycle, so it gets 430 ps. The
  port's notice only has to cross the 283 um to the south edge, so it gets 308.8 ps.
* The release gets 508.8 ps on read data, which passes the 4:2 crossbar into the output
  queue. It had 558.8 ps until the top's station-to-release wires measured 310.8 ps at
  SS in flat timing (top rebuilt at 01:10 on abstracts whose supply pins stand on M6
  alone), against the station's share of 300; the release's own read-data paths had
  86 ps to spare. It gets 428.8 ps on the stage-core outputs, which leave its output queue's
  registers through one buffer. The top's share of those outputs was 40 ps, for a
  buffer beside each south pin, until flat timing of the final layouts of 20:00
  measured 406.5 ps from the release's mean to the die pin at SS (86.5 ps in the top):
  the top pads each stage-core output for the hold minimum at the die pins, with four
  hold buffers on the worst one. The top now gets 110 ps.
* The top gets 120 ps between a port and the release. Ports 0 and 3 reach the
  release's side edges over about 130 um of repeated wire.
* Control and status to and from the ports measured up to 508 and 529 ps at SS,
  because the control block sits at the west edge and port 3's pins are about 420 um
  away. Port 3's status later measured 561.1 ps at SS (final layouts of 20:00) and
  613.9 ps once the top was rebuilt around the new release abstract (flat timing of
  the layouts of 22:06), so the top's share of status is now 660 ps. The port's status
  registers sit beside its pins and use under 100 ps of the 198.8 that it keeps. The
  release's control and status keep 400 ps each way. With the ports clocked with the
  top's registers (release 1.1), the control block's paths to port 3 measured
  575.7 ps at SS on the first such layouts, so the top's share of the control inputs
  other than the reset is now 600 ps and the port keeps 258.8 ps; the reset stays at
  540 ps.
* ``sc_ready`` measured 386 ps at the release, 66 ps of it in the top from the south
  pin to the release's pin, so the top's share is 90 ps.
* The scan ports carry nothing in functional mode, but the first and last flop of each
  chain are still timed there. The top's scan wires from the west pins to ports 2 and
  3 measured up to 510 ps in and 449 ps out at first, and 541.9 ps in and 492.0 ps out
  in flat timing of the layouts of 22:06, so the top gets 400 ps in and 360 ps out. The
  partition's first and last chain flops had over 180 ps to spare against the earlier
  budgets.

Every maximum in the tables below is checked again by flat timing of each build
(``make check-flat-timing``), and a miss there means that the top's share has grown.

Port delays, functional mode
----------------------------

Data at a port may change at the mean clock arrival, and each side closes its own hold
against that, except where the minimum below is negative. Each minimum below is the
earliest arrival (inputs) or the latest hold requirement (outputs) that flat timing
measured against the partition's mean, at SS and FF in both modes and in all four port
contexts, with some margin (4.2 to 12.7 ps on release 1.1's first layouts, 3.4 to 18.1
ps on its layouts of run E; the smallest is ``sc_ready``'s, below).

Release 1.1 re-derived the minimums from flat timing of the chip whose top clocks the
ports with its own registers (run record Port hold cells at their cause). The budgets
were set on the first layouts so built and checked again on the final ones, whose
figures follow. The flits reach the ports at most 8.9 ps before their mean (FF),
against 28.9 ps in release 1.0, so their minimum rises from -40 to -20 ps. The port's
control inputs arrive 28.2 ps or more after its mean, so their minimum rises from -15
to 0 ps. ``sc_ready`` reached the release up to 25.9 ps early at SS on the first
layouts (17.3 ps on the final ones), so its minimum falls from -20 to -30 ps.

On the layouts of run E, with the chains ordered on the tree and the top placed
around the partitions' new views, the minimums stand unchanged and every item passes
again. The flits reach the ports at most 1.9 ps before their mean (FF), the port's
control inputs 27.3 ps or more after it, and ``sc_ready`` reaches the release up to
26.6 ps early at SS, 3.4 ps inside its minimum, since the tree builder put the
release's clock pin 24 ps later than on the first layouts. The outputs' hold
requirements lie up to 23.1 ps (status), 22.9 ps (credit) and 50.2 ps (read data)
after the port's mean, all at SS. The ``sc_ready`` margin is the smallest of any
budget item.

An output's negative minimum works the other way: the capturing register is clocked
after the launching partition's mean, so the partition must hold its output that much
longer. With the ports clocked with the top's registers, the north-band credit
registers, the control block and the register stations are clocked after the port's
mean: their hold requirements lie up to 25.8 ps (status, SS), 11.0 ps (credit, FF) and
47.0 ps (read data, SS) after it on the final layouts, so the port's credit and status
minimums fall from 0 to -30 ps and its read data's from -40 to -55 ps. The write notices
also reach the control block's flit counts, whose notice registers are clocked after
the port's mean as well: their hold requirement lay 9.5 ps after it (port 1, SS) on
release 1.3's first layout and lies 18.4 ps after it on the released one, so the
notices' minimum falls from 0 to -30 ps too. The port pads
some of its read-data and status outputs for them (run record Port hold cells at their
cause).

.. list-table:: ``aff_port``
   :header-rows: 1

   * - Ports
     - Dir
     - Max (ps)
     - Min (ps)
     - Derivation
   * - ``clk``
     - in
     - 240 source latency
     - 
     - Top's tree to the south-edge centre
   * - ``lnk_valid``, ``lnk_tag``, ``lnk_data``
     - in
     - 570
     - -20
     - 400 outside the die + 170 north band and derate
   * - ``crd_valid``, ``crd_mb``
     - out
     - 400
     - -30
     - Top to the north-band register, clocked after the port's mean
   * - ``wn_valid``, ``wn_mb``, ``wn_slot``, ``wn_last``
     - out
     - 550
     - -30
     - 120 top + 430 release; the control block's notice registers clocked after the
       port's mean
   * - ``rd_valid``, ``rd_mb``, ``rd_slot``
     - in
     - 470
     - 0
     - 350 release + 120 top
   * - ``rdd_valid``, ``rdd_data``
     - out
     - 400
     - -55
     - Top to the register station, clocked after the port's mean
   * - ``rst_n``
     - in
     - 540
     - 0
     - Top reset pipeline
   * - ``link_en``, ``init_valid``, ``init_mb``, ``init_count``, ``err_clear``
     - in
     - 600
     - 0
     - Top control block
   * - ``st_held``, ``st_owed``, ``st_last_tag``, ``st_init_ready``, ``st_err_drop``
     - out
     - 660
     - -30
     - Top control block, clocked after the port's mean
   * - ``scan_en``, ``scan_in``
     - in
     - 600
     - 0
     - 200 outside the die + 400 top
   * - ``scan_out``
     - out
     - 560
     - 0
     - 360 top + 200 outside the die

.. list-table:: ``aff_release``
   :header-rows: 1

   * - Ports
     - Dir
     - Max (ps)
     - Min (ps)
     - Derivation
   * - ``clk``
     - in
     - 300 source latency
     - 
     - Top's tree to the north-edge centre, held back with the top's registers
   * - ``wnN_valid``, ``wnN_mb``, ``wnN_slot``, ``wnN_last``
     - in
     - 428.8
     - 0
     - 308.8 port + 120 top
   * - ``rdN_valid``, ``rdN_mb``, ``rdN_slot``
     - out
     - 508.8
     - 0
     - 120 top + 388.8 port
   * - ``rddN_valid``, ``rddN_data``
     - in
     - 350
     - 0
     - Register station and wire
   * - ``sc_ready``
     - in
     - 410
     - -30
     - 320 outside the die + 90 top
   * - ``sc_valid``, ``sc_data``, ``sc_lane_valid``, ``sc_lane_mb``, ``sc_lane_slot``, ``sc_lane_last``
     - out
     - 430
     - 0
     - 110 top + 320 outside the die
   * - ``rst_n``, ``window``, ``err_clear``
     - in
     - 400
     - 0
     - Top control block or reset pipeline
   * - ``st_err_window``, ``st_err_duplicate``
     - out
     - 400
     - 0
     - Top control block
   * - ``scan_en``, ``scan_in``
     - in
     - 600
     - 0
     - 200 outside the die + 400 top
   * - ``scan_out``
     - out
     - 560
     - 0
     - 360 top + 200 outside the die

``scan_en`` is also held at 0 by case analysis, so its delay matters only if that is
removed. ``rst_n`` of a partition is synchronous, registered once in the top after the
reset synchronizer, and is timed like any other control input.

Scan shift mode
---------------

In shift mode both clocks run at 10,000 ps, ``scan_en`` is held at 1, and a cycle gives
9,970 ps after uncertainty. Each partition keeps 4,485 ps for its own part of any
path, and the top's wire between two partitions gets 1,000 ps. Every partition port
therefore has 5,485 ps in and out (4,485 + 1,000), and two partitions add up to
4,485 + 1,000 + 4,485 = 9,970 ps. At the top every port has the specification's
4,000 ps, which leaves 9,970 - 4,000 - 4,485 = 1,485 ps for the top's wire from a pin
to a partition. The source latencies and the negative minimums are the same as in
functional mode, since hold does not depend on the period.

Exceptions
----------

Only the top level has exceptions besides case analysis. Each is written with its
reason in the SDC.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - Both
     - ``scan_en`` held at 0 (func) or 1 (shift), at every level
     - The chains shift only in shift mode, and the clock gates open through their
       test enable there.
   * - func
     - ``rst_n`` and ``presetn``: maximum delay 888.8 ps with ``-ignore_clock_latency``,
       no hold check
     - Both assert asynchronously and are released through a two-flop synchronizer,
       so only the wire from the pin to its synchronizers is bounded. Their input
       delay of 0 counts from the clock edge, not the registers, so that the bound
       holds the wire alone.
   * - shift
     - ``rst_n`` and ``presetn`` held at 1
     - The reset synchronizers are on no chain, and a reset during shift would only
       clear them.
   * - func
     - ``clk`` to ``pclk`` and back: maximum delay 888.8 ps with
       ``-ignore_clock_latency``, no hold check
     - The control and status handshakes hold their data until the far side
       acknowledges. One core period lets the data settle before its request is
       synchronized.
   * - shift
     - The same crossings at 10,000 ps
     - The two shift clocks are unrelated, and no chain mixes them.

Limits not in the budgets
-------------------------

The mean arrivals of two levels differ by up to 31 ps at SS in release 1.1 (the top's
registers at 446.0 ps midway, port 3's at 414.8 ps) and by up to 14 ps at FF (the top's
at 299.1 ps, the release's at 285.1 ps). The budgets hold these differences only through
their minimums, so the rest shows only in flat timing across the levels.

The SDCs set no ``set_max_transition``, so Liberty's slew and capacitance limits hold
everywhere. Sign-off holds the SRAM clock pins to the 60 ps clock-pin slew limit of
ASAP7. If you add a limit on clock paths (``set_max_transition -clock_path``), the
project must then read the slew at every pin of the clock tree on the final layout, at
each corner and mode, and fail where one is over.

The SRAM has only a typical view, so its cell delays are derated by 10% each way in
the port's SDCs, on top of the 5% on every cell and net. Figures that rest on that
model are estimates.

Flat timing with the wires across the edges
-------------------------------------------

The figures of flat timing that the derivations above rest on, from release 1.0 to the
release 1.3 layouts of commit 63f7858, came from an open timer that left every net
across a partition's edge without its wires (7,806 nets on release 1.3's layouts, the
partitions' clock pins among them). It took each partition's clock early and each
output across an edge as fast as an unloaded buffer. Flat timing now runs in the layout
tool's timer, which joins the partition's and the top's parasitics of such a net, and
fails where it cannot (run record Release 1.3: partition budgets and hold cells). The
budgets stand as derived above. On release 1.3's layouts of commit ae3f43d, the least
margins of the budgets' groups in run J (run record Release 1.3: hold recovery) are:

.. list-table::
   :header-rows: 1

   * - Budget
     - Least margin
     - Where
   * - Port link minimum (-20 ps)
     - 5.6 ps
     - port 0, FF (flits reach it 14.4 ps before its mean)
   * - Port read data minimum (-55 ps)
     - 29.1 ps
     - port 3, SS
   * - Port status minimum (-30 ps)
     - 29.1 ps
     - port 1, SS
   * - Release ``sc_ready`` minimum (-30 ps)
     - 16.4 ps
     - SS
   * - Release stage-core maximum (430 ps)
     - 73.0 ps
     - SS

With the wires counted, the ports' registers sit between 1.9 ps before and 4.2 ps after
the top's at FF in run J (299.6 to 305.7 ps against 301.5 ps midway) and the release's
5.4 ps before, where the open timer had the ports 12 to 18 ps before. The top's repair
on extracted wires times each partition pin at its budget wherever that is stricter
than the partition's real arc, repairs hold where a budget falls short of its 5 ps
margin, and repairs setup where a budget's setup falls under 15 ps
(``flow/common/budgets.tcl``, ``flow/common/stage_eco.tcl``), so the top holds these
budgets by its own timing and not only by flat timing after the fact.
