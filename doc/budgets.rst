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
clock reports of 08:10 on 2026-12-26, run on the final layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Source latency at the clock port (ps)
     - Own tree (ps)
     - Registers and SRAM clock pins (ps)
   * - ``aff_port``
     - 240 (228.9 to 242.2 measured)
     - 224.9 to 246.7
     - 454.5 to 488.3
   * - ``aff_release``
     - 260 (268.4 measured)
     - 175.8 to 183.8
     - 444.2 to 452.2
   * - ``mrigal_aff``
     - 0 (the die pin)
     - 428.2 to 440.0
     - 428.2 to 440.0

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
   * - Control and reset: top control block or reset pipeline to a port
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
  release's control and status keep 400 ps each way.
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
against that, except where the minimum below is negative. The flit inputs, the port's
control inputs and ``sc_ready`` reached their partitions up to 24, 14 and 4 ps before
the partition's mean in flat timing, so their minimums hold that with some margin. The
flits later reached ports 0 and 3 up to 33.2 ps early in shift mode at FF (flat timing
of the layouts of 22:06), so their minimum is now -40 ps.

An output's negative minimum works the other way: the capturing register is clocked
after the launching partition's mean, so the partition must hold its output that much
longer. The register stations sit on the top's tree beside the ports, and flat timing
of the final layouts of 20:00 put their hold requirement up to 23.5 ps (SS) and 16.7 ps
(FF) after the port's mean, against a budget of 0. Hold was met there with over 100 ps
to spare, since the port's read-data register, its inverter and its output buffer take
about 160 ps at SS; the port's minimum is now -40 ps, which it meets without padding.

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
     - -40
     - 400 outside the die + 170 north band and derate
   * - ``crd_valid``, ``crd_mb``
     - out
     - 400
     - 0
     - Top to the north-band register
   * - ``wn_valid``, ``wn_mb``, ``wn_slot``, ``wn_last``
     - out
     - 550
     - 0
     - 120 top + 430 release
   * - ``rd_valid``, ``rd_mb``, ``rd_slot``
     - in
     - 470
     - 0
     - 350 release + 120 top
   * - ``rdd_valid``, ``rdd_data``
     - out
     - 400
     - -40
     - Top to the register station, clocked after the port's mean
   * - ``rst_n``, ``link_en``, ``init_valid``, ``init_mb``, ``init_count``, ``err_clear``
     - in
     - 540
     - -15
     - Top control block or reset pipeline
   * - ``st_held``, ``st_owed``, ``st_last_tag``, ``st_init_ready``, ``st_err_drop``
     - out
     - 660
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

.. list-table:: ``aff_release``
   :header-rows: 1

   * - Ports
     - Dir
     - Max (ps)
     - Min (ps)
     - Derivation
   * - ``clk``
     - in
     - 260 source latency
     - 
     - Top's tree to the north-edge centre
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
     - -20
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

The mean arrivals of two levels differ by up to 51 ps at SS (the top's registers at
417 ps, port 0's at 468 ps). Only the flit budget holds part of that difference, so
the rest shows only in flat timing across the levels.

The SDCs set no ``set_max_transition``, so Liberty's slew and capacitance limits hold
everywhere. Sign-off holds the SRAM clock pins to the 60 ps clock-pin slew limit of
ASAP7. If you add a limit on clock paths (``set_max_transition -clock_path``), the
project must then read the slew at every pin of the clock tree on the final layout, at
each corner and mode, and fail where one is over.

The SRAM has only a typical view, so its cell delays are derated by 10% each way in
the port's SDCs, on top of the 5% on every cell and net. Figures that rest on that
model are estimates.
