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
clock port. The registers then land in the same 480 to 520 ps window as in the whole
chip, and the partition's clock latency figure counts from the die pin.

.. list-table::
   :header-rows: 1

   * - Level
     - Source latency at the clock port (ps)
     - Own tree (ps)
     - Registers and SRAM clock pins (ps)
   * - ``aff_port``
     - 210
     - about 290
     - 480 to 520
   * - ``aff_release``
     - 300
     - about 200
     - 480 to 520
   * - ``mrigal_aff``
     - 0 (the die pin)
     - 480 to 520
     - 480 to 520

Every port delay counts from the mean clock arrival at the level's own registers
(``at_mean_arrival`` in the SDC), as sign-off measures port budgets. Because every
level's registers share one window, a budget measured from one level's mean can be
added to a budget measured from another's. Before the tree is built, the delays count
from the ideal clock edge instead, and the source latency moves inputs, outputs and
registers alike.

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
     - 60, north-band buffer
     - 398.8, port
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
     - 300, station and wire
     - 
     - 558.8, release
   * - Credit: port credit register (3) to north-band register (4)
     - 458.8, port
     - 400, wire and band register
     - 
   * - Control and reset: top control block or reset pipeline to a partition
     - 400, top
     - 
     - 458.8, partition
   * - Status: partition to top control block
     - 458.8, partition
     - 
     - 400, top
   * - Stage-core port: release to and from the south pins
     - 498.8, release (or 320 outside the die)
     - 40
     - 320 outside the die (or 498.8, release)
   * - Scan chain ends: west pins to and from a partition
     - 200 outside the die (or 458.8, partition)
     - 200
     - 458.8, partition (or 200 outside the die)

The shares follow the floorplan in the specification.

* The port gets 458.8 ps on most paths that it launches or captures, because its
  control and status pins are on the south edge while the registers behind them may
  sit anywhere along the 283 um spine.
* The flit leaves the port 398.8 ps, since the specification gives the link 400 ps
  outside the die and the north band is only a buffer and about 10 um of wire. The
  input register must therefore sit at the port's north end.
* The read request leaves the port 388.8 ps, since its request register sits at the
  south end beside the pins. The release gets 350 ps for it. Its request registers sit
  with the issue logic in the middle of the release, up to 80 um from its west and
  east edges, and a first synthesis estimate of that path, with its wire and output
  buffer, was about 270 ps.
* The write notice is split the other way. The release decodes each notice's bank and
  window into its choice of the next read in the same cycle, which a first synthesis
  estimate put at about 410 ps, so it gets 430 ps. The port's notice leaves the input
  register at the north end and only has to cross the 283 um to the south edge,
  about 240 ps with its clock-to-output and repeaters, so it gets 308.8 ps.
* The release gets 558.8 ps on read data, which passes the 4:2 crossbar into the output
  queue. ``sc_ready`` selects hold or load across the whole output queue, so the
  stage-core port gets 498.8 ps.
* The top gets 120 ps between a port and the release. Ports 0 and 3 reach the
  release's side edges over about 130 um of repeated wire, about 60 ps at 0.48 ps/um,
  and the rest covers the repeaters and derate. Control and status get 400 ps because the control block sits at the west
  edge and port 3's pins are about 420 um away.
* The scan ports carry nothing in functional mode, but the first and last flop of each
  chain are still timed there. They get 200 ps outside the die, which the
  specification leaves free, so that every partition scan port has the same 400 ps as
  its other control pins.

The top shares are estimates from the specification's wire figures, and the clock
report and extracted timing of each build replace them.

Port delays, functional mode
----------------------------

Every ``-min`` delay is 0: data at any port may change at the mean clock arrival, and
each side closes its own hold against that.

.. list-table:: ``aff_port``
   :header-rows: 1

   * - Ports
     - Dir
     - Delay (ps)
     - Derivation
   * - ``clk``
     - in
     - 210 source latency
     - Top's tree to the south-edge centre
   * - ``lnk_valid``, ``lnk_tag``, ``lnk_data``
     - in
     - 460
     - 400 outside the die + 60 north band
   * - ``crd_valid``, ``crd_mb``
     - out
     - 400
     - Top to the north-band register
   * - ``wn_valid``, ``wn_mb``, ``wn_slot``, ``wn_last``
     - out
     - 550
     - 120 top + 430 release
   * - ``rd_valid``, ``rd_mb``, ``rd_slot``
     - in
     - 470
     - 350 release + 120 top
   * - ``rdd_valid``, ``rdd_data``
     - out
     - 400
     - Top to the register station
   * - ``rst_n``, ``link_en``, ``init_valid``, ``init_mb``, ``init_count``, ``err_clear``
     - in
     - 400
     - Top control block or reset pipeline
   * - ``st_held``, ``st_owed``, ``st_last_tag``, ``st_init_ready``, ``st_err_drop``
     - out
     - 400
     - Top control block
   * - ``scan_en``, ``scan_in``
     - in
     - 400
     - 200 outside the die + 200 top
   * - ``scan_out``
     - out
     - 400
     - 200 top + 200 outside the die

.. list-table:: ``aff_release``
   :header-rows: 1

   * - Ports
     - Dir
     - Delay (ps)
     - Derivation
   * - ``clk``
     - in
     - 300 source latency
     - Top's tree to the north-edge centre
   * - ``wnN_valid``, ``wnN_mb``, ``wnN_slot``, ``wnN_last``
     - in
     - 428.8
     - 308.8 port + 120 top
   * - ``rdN_valid``, ``rdN_mb``, ``rdN_slot``
     - out
     - 508.8
     - 120 top + 388.8 port
   * - ``rddN_valid``, ``rddN_data``
     - in
     - 300
     - Register station and wire
   * - ``sc_ready``
     - in
     - 360
     - 320 outside the die + 40 top
   * - ``sc_valid``, ``sc_data``, ``sc_lane_valid``, ``sc_lane_mb``, ``sc_lane_slot``, ``sc_lane_last``
     - out
     - 360
     - 40 top + 320 outside the die
   * - ``rst_n``, ``window``, ``err_clear``
     - in
     - 400
     - Top control block or reset pipeline
   * - ``st_err_window``, ``st_err_duplicate``
     - out
     - 400
     - Top control block
   * - ``scan_en``, ``scan_in``
     - in
     - 400
     - 200 outside the die + 200 top
   * - ``scan_out``
     - out
     - 400
     - 200 top + 200 outside the die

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
to a partition. The source latencies are the same as in functional mode.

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

The mean arrivals of two levels can differ by up to 40 ps inside the 480 to 520 ps
window. The partition budgets do not hold that difference, so it shows only in flat
timing across the levels.

The SDCs set no ``set_max_transition``, so Liberty's slew and capacitance limits hold
everywhere. Sign-off holds the SRAM clock pins to the 60 ps clock-pin slew limit of
ASAP7. If you add a limit on clock paths (``set_max_transition -clock_path``), the
project must then read the slew at every pin of the clock tree on the final layout, at
each corner and mode, and fail where one is over.

The SRAM has only a typical view, so its cell delays are derated by 10% each way in
the port's SDCs, on top of the 5% on every cell and net. Figures that rest on that
model are estimates.
