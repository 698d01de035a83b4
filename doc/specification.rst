Mrigal-AFF specification
========================

Mrigal-AFF receives activation flits from four upstream links, stores them by
micro-batch and slot, and releases them in order to the stage core, two flits a cycle
(144 GB/s at 1.125 GHz). It is built in ASAP7 as the top level ``mrigal_aff`` around
two hardened partitions. ``aff_port`` is placed four times (``u_port0`` to ``u_port3``,
one per link) and ``aff_release`` once (``u_release``). What you can see at the pins and
registers is given in the Mrigal-AFF interface, and the partitions' port budgets are
in Mrigal-AFF partition budgets. This document explains how the design meets them, and
derives its sizes, clock budgets and margins.

Design
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Planned cells
   * - ``aff_port``
     - ``u_port0`` to ``u_port3``
     - Input register, three delay stages, four banks of two ``fakeram7_64x256``, bank
       mux and read-data register, per-micro-batch credit counters, credit register,
       root clock gate and four bank clock gates
     - 20,000
   * - ``aff_release``
     - ``u_release``
     - Write-notice registers, scoreboard, eight head pointers, read selection, read
       request registers, 4:2 crossbar, output queue of 8 pairs
     - 21,000
   * - ``mrigal_aff``
     - top
     - APB register block on ``pclk``, control and status handshakes, reset
       synchronizers and reset pipeline, north-band link buffers and credit registers,
       one register station on each port's read-data bus
     - 12,000

A flit on link N is captured by the input register of ``u_portN``. The port sends a
write notice to the release at once and carries the flit through three delay stages
into the bank that its micro-batch and slot select. The release records which port
holds each slot. For every micro-batch it reads slots in order from its head pointer,
at most two per cycle and never two from one port. The read data returns through the
port's read-data register and the top's register station into the crossbar, which
writes each pair into the output queue in front of the stage-core port. A slot is freed
when its read request issues, and its credit goes back up its link.

Every path between two partitions starts and ends at a register. The 512-bit read-data
buses are registered once more in the top, so that their long runs to the release get a
cycle of their own. Mrigal-AFF partition budgets divides each of these paths between
the partitions and the top.

Data flow
---------

Write path
~~~~~~~~~~

Cycle t is the cycle in which the port's input register holds the flit.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port
     - Release
   * - t
     - Input register. Bank and row are computed, and the write notice leaves on
       ``wn_*``
     - 
   * - t+1
     - Delay stage 1
     - Notice register
   * - t+2
     - Delay stage 2
     - Scoreboard marks the slot present, with its port
   * - t+3
     - Delay stage 3 captures write data, row and write enable on the falling edge
     - May register a read of the slot
   * - t+4
     - SRAM write edge, bank gate open
     - 

The release reads the slot from cycle t+3 on, so its SRAM read edge falls at t+5 at the
earliest, one cycle after the write.

Read loop and credit path
~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which the release's read request register holds the request.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Read loop
     - Credit path
     - Placed in
   * - 0
     - Read request register, slot freed, head pointer advanced
     - 
     - release
   * - 1
     - Request register, then address and chip enable into the falling-edge SRAM input
       register
     - Request register
     - port
   * - 2
     - SRAM read edge, bank gate open
     - Freed-credit counter
     - port
   * - 3
     - Read-data register after the bank mux
     - Credit register
     - port
   * - 4
     - Register station
     - Credit register in the north band, on ``lnkN_crd_*``
     - top
   * - 5
     - Crossbar writes the pair into the output queue
     - 
     - release

The read loop takes 5 cycles against the specification's limit of 7, and the credit
path 4 cycles against 5. A flit sampled at cycle t can reach ``sc_valid`` at t+8. No
request ever waits for another, so these figures are fixed. The cycle-exact rules are
in Fixed latencies of the Mrigal-AFF interface.

Storage map
~~~~~~~~~~~

Each port stores 8 micro-batches of 32 slots of 512 bits (16 KB) in four banks. A bank
is two ``fakeram7_64x256`` that share address, write enable, chip enable and one clock
gate. The low macro holds bits [255:0] and the high macro bits [511:256]. Slot s of
micro-batch m is stored at:

* bank = ``s[1:0] ^ s[3:2] ^ m[1:0]``
* row = ``{m, s[4:2]}`` (64 rows)

The map is one to one. The row gives m and ``s[4:2]``, and with ``s[3:2]`` known the
bank gives ``s[1:0]``. The release computes the same bank for its conflict check.

The XOR terms make every common stream rotate over all four banks of a port. A
micro-batch striped over four links (slot k on link k mod 4) gives each port a fixed
``s[1:0]``, so with the bank set by ``s[1:0]`` alone every write and read of port p
would land in bank p, as R2 in Mrigal-AFF design review found. With the hash, ``s[3:2]``
moves the bank on every write. The table shows micro-batch 1 striped over four links,
where slot 4j+p goes to port p at row 8+j.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Bank of slot 4j+p
     - j = 0
     - j = 1
     - j = 2
     - j = 3
   * - Port 0 (slots 0, 4, 8, 12)
     - 1
     - 0
     - 3
     - 2
   * - Port 1 (slots 1, 5, 9, 13)
     - 0
     - 1
     - 2
     - 3
   * - Port 2 (slots 2, 6, 10, 14)
     - 3
     - 2
     - 1
     - 0
   * - Port 3 (slots 3, 7, 11, 15)
     - 2
     - 3
     - 0
     - 1

A sequential stream of micro-batch 0 on one link writes banks 0, 1, 2, 3, 1, 0, 3, 2
for slots 0 to 7 and 2, 3, 0, 1, 3, 2, 1, 0 for slots 8 to 15. An interleaved stream of
micro-batch 0 over two links gives one port the even slots, which write banks 0, 2, 1,
3, 2, 0, 3, 1. Every bank takes an equal share in each case. Striped and interleaved
streams never write one bank twice running, and a sequential stream does so once in
eight slots (slots 7 and 8, and slots 15 and 16). The ``m[1:0]`` term starts different
micro-batches in different banks.

Release order
~~~~~~~~~~~~~

In each cycle the release chooses up to two reads. The candidates are the slot at each
micro-batch's head pointer and the slot after it. A candidate is eligible when it is
present, its port is free in this cycle, its bank is not written in its SRAM cycle and
the output queue has room. Lane 0 takes the first eligible head in round-robin order of
micro-batch. Lane 1 takes the next slot of the same micro-batch if it is eligible, and
otherwise the next eligible head. The exact rule is in Release order of the Mrigal-AFF
interface.

The slot after the head is needed when a single micro-batch carries the traffic. With
heads alone, a micro-batch striped over four links offers one candidate a cycle, lane 1
stays empty and the release is held to one flit a cycle although the next slot waits
on another port (second review, case S4 in Mrigal-AFF design review). With two links or
four, slots s and s+1 are on different ports, so both lanes fill. On one link they
share a port, and the link limits that micro-batch to one flit a cycle anyway.

Throughput
~~~~~~~~~~

Two flits a cycle need two reads a cycle on two different ports. The budget per cycle
is as follows.

* The four links can bring up to four flits, and credits hold their average to the
  release rate, 0.5 flit per link.
* A port can write one bank and read another in the same cycle. At two flits a cycle
  its average load is 0.5 write and 0.5 read.
* A write blocks one bank of its port for one SRAM cycle. A candidate held back by a
  write is usually free in the next cycle, because a stream seldom writes one bank
  twice running (see `Storage map`_).
* With several micro-batches in flight the heads lie on different ports, and the next
  slot of each head adds a second candidate.
* Each micro-batch has at most W flits in flight per upstream credit round trip of 20
  cycles, so it carries at most W/20 flits a cycle. Two flits a cycle need at least
  40/W micro-batches in flight, which is 2 at W = 32 and 3 at W = 16.
* The output queue covers the read loop (see `Output queue`_), so a stage core that
  holds ``sc_ready`` high sees no gap from the queue.

This argument is not a proof. The workload run measures the figure with all four links
and all eight micro-batches active, and must report at least 2.0 flits a cycle.

A single micro-batch on one link peaks at min(1, W/20) flits a cycle, which is 0.8 at
W = 16 and 1.0 from W = 20 on. The 20-cycle round trip includes the design's own 7
cycles from a flit sampled at t to its credit on the pin at t+7, with the read
registered at t+3.

Output queue
~~~~~~~~~~~~

The release issues a read only when the output queue has room for it and for every
pair still in the loop, so no read is ever discarded or repeated. When ``sc_ready`` is
low the release stops issuing, and the pairs in flight land in the room that was kept
for them. Valid and data hold until the stage core takes them.

The depth follows from the loop at one pair a cycle with ``sc_ready`` high.

.. list-table::
   :header-rows: 1

   * - Pairs
     - Reason
   * - 5
     - Requests registered in cycles 0 to 4 of the loop and not yet written
   * - 1
     - The pair written in cycle 5 and offered on the port in the same cycle
   * - 1
     - The pair being chosen for the next request register
   * - 1
     - The room count is a register, so it sees a pop one cycle late
   * - 8
     - Depth

Seven pairs would do with a room count computed in the same cycle. That count feeds the
choice of both lanes, and is registered to keep the selection path short, so the queue
holds 8 pairs.

Link rule and credit splits
---------------------------

Slot s and slot s + W of one micro-batch share a scoreboard entry and a storage row.
The design is correct only if slot s + W arrives after slot s has been read. The link
rule in the Mrigal-AFF interface states this for the upstream.

Credits alone do not guarantee it. The design review's case R3 shows how. With W = 32,
link 0 holds 24 credits and carries the even slots, and link 1 holds 8 and carries the
odd ones. Link 1 is late, so slot 1 never arrives and the head waits. Link 0 spends its
24 credits on slots 0, 2, up to 46, and slot 34 arrives as slot 2 while slot 2 is still
held. The flit is refused as a duplicate and lost.

The stated splits give W/n credits per link when slot k goes on link k mod n (n = 1, 2
or 4), and W must be a multiple of n. They work for the following reasons.

* Slots of a micro-batch are freed in slot order, and every freed credit reaches its
  link pin exactly 4 cycles later. The credits of one link therefore come back in the
  order of that link's own slots.
* Link j carries every n-th slot and holds W/n credits. To send slot s it needs the
  credit of its own slot sent W/n slots earlier, which is slot s - W.
* So slot s leaves the upstream only after slot s - W has been read.

Credit init is applied only once per link and micro-batch after each core reset, so the
upstream never holds more than its split (second review, case S1).

Enables and clock gates
-----------------------

``LINK_EN`` stops acceptance at the port's input register and nothing else. A disabled
port still writes the flits in its delay stages, serves reads, returns credits and
reports errors, so that the release never waits for a port that has stopped.

Root clock gate
~~~~~~~~~~~~~~~

Each port has one root clock gate. It is enabled when any of these terms is true:

* the link is enabled
* the port is busy (any valid register in the input, delay, request, read-data or credit
  stages, any slot held, any credit owed)
* the core is in reset
* a credit init waits for the port

The reset term lets a synchronous reset reach a port whose link is disabled (design
review R6). The init term lets a credit init reach an idle, disabled port (second
review, case S5). A few registers stay on the ungated clock: the drop detector with
its sticky ``st_err_drop`` bit, and the registers that form the enable terms. A flit on
a disabled link is therefore always counted.

Bank clock gates
~~~~~~~~~~~~~~~~

Each bank has its own clock gate, enabled in any SRAM cycle in which the bank is read
or written. The enable comes from the falling-edge SRAM input register, so it has half
a cycle to reach the gate. An ``ICGx1`` cannot drive the two macro clock pins (25 fF
each) and about 40 um of wire within its 46 fF output limit, and its slew there would
be 343 to 402 ps at TT (design review R14). Each bank gate therefore drives a
``BUFx12f`` or larger, which drives the two clock pins. The gate and buffer form the
last levels of the SRAM clock branch and are balanced into the flop window (see
`SRAM clocks and hold`_).

All clock gates are ``ICGx1`` behind a wrapper. ``scan_en`` drives the test enable of
every gate, so in shift mode every gate is open.

Resets
------

Both resets are asserted asynchronously at the pins and released through a two-flop
synchronizer in their own domain. A third synchronizer of the same kind gives the APB
block its copy of ``rst_n`` (see below). The six synchronizer flops keep an asynchronous
reset and are the only flops outside the scan chains. The rest of the logic resets
synchronously, because ASAP7 scan flops have no asynchronous reset. The core reset
passes two pipeline stages from the synchronizer in the west to the release and the four
ports. Both clocks must run while a reset is low.

Effect of each reset
~~~~~~~~~~~~~~~~~~~~

The effect of each reset at the pins, alone and together, is listed in Resets of the
Mrigal-AFF interface. Inside, ``rst_n`` alone clears every core-domain register. The
scoreboard empties and the head pointers return to slot 0, so the SRAM contents need no
clearing. Link enables return to 0 and no flit is accepted until software enables the
link again, which keeps a stale upstream from running past the window (design review
R7). ``presetn`` alone clears the APB registers and the APB side of both handshakes,
and the core runs on with its last control values.

The APB block keeps a synchronized copy of ``rst_n``, because a core reset can fall in
the middle of a control transfer (second review, case S3). The core clears its side of
the handshake, so without the copy the APB transfer would wait for an acknowledge that
never comes, or a request still in the synchronizer would be applied after the reset.
With the copy, the APB side ends the open transfer with ``apb_pslverr``, returns its
copies of ``LINK_EN`` and ``WINDOW`` to their reset values, and holds new control writes
in wait states until the core has left reset.

Minimum length
~~~~~~~~~~~~~~

A reset must last until every clock, pipeline and handshake that it clears has settled.
The clock periods are 0.889 ns (``clk``) and 10 ns (``pclk``).

.. list-table::
   :header-rows: 1

   * - Reset
     - What must settle
     - Time
   * - ``rst_n``
     - The synchronizer asserts at once, two pipeline stages carry the reset to the
       farthest port, the root gate opens in the next cycle and the registers clear at
       the edge after it (4 ``clk``)
     - 3.6 ns
   * - ``rst_n``
     - The APB side's copy of the core reset passes one more ``pclk`` flop, and the
       open transfer ends at the edge after it (20 ns). The dropped request then clears
       the core's request synchronizer (3 ``clk``)
     - 22.7 ns
   * - ``rst_n``
     - The core's acknowledges fall with the reset (3.6 ns), and the APB side sees them
       low through its synchronizers after two ``pclk`` edges (20 ns)
     - 23.6 ns
   * - ``presetn``
     - The APB side clears its request at the next ``pclk`` edge (10 ns), the core's
       request synchronizer clears (3 ``clk``), the core drops its acknowledge (1
       ``clk``) and the APB side's synchronizer sees it low after two ``pclk`` edges
       (20 ns)
     - 33.6 ns

The longest case is 33.6 ns, so the minimum low time of each reset, alone or together,
is 40 ns (four ``pclk`` periods). Both handshakes are then idle when either domain
leaves reset, and no transfer between the clocks is left half done. The core leaves
reset 4 or 5 ``clk`` cycles after ``rst_n`` rises.

Clocking
--------

``clk`` runs at 0.8888 ns (1.125 GHz) and ``pclk`` at 10 ns, asynchronous to it. In scan
shift mode both run at 10 ns (100 MHz) with ``scan_en`` high. The partitions have only
``clk``. ``pclk`` has a small tree of its own from its west pin to the APB block.

Clock tree plan
~~~~~~~~~~~~~~~

The die's ``clk`` pin is at the southwest corner, where the chip spine taps in beside
the stage core's own tree. The top tree is an unloaded trunk from the pin to a central
tap point in the channel just above the release, at about (245, 93) um. Balanced
branches leave the tap for the five partition clock pins and the top's own sinks.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Clock pin or location
     - Route from the tap
   * - ``u_port1``, ``u_port2``
     - South-edge centre of the port, (186.5, 99) and (303.5, 99) um
     - 65 um, padded to match ports 0 and 3
   * - ``u_port0``, ``u_port3``
     - South-edge centre of the port, (69.5, 99) and (420.5, 99) um
     - 182 um
   * - ``u_release``
     - North-edge centre, (245, 87) um
     - 6 um, padded to its budget
   * - Register stations
     - Channel above the release and the bands beside it
     - Up to about 200 um
   * - North-band credit registers
     - Under the link pins
     - Up to about 470 um, through the channels between the ports

The trunk is about 338 um long and carries no sink, so every branch starts from one
point and the trunk is common to every path.

Insertion budget
~~~~~~~~~~~~~~~~

Figures are from the die pin at the slow corner.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Insertion (ps)
   * - Port partition clock pin
     - 210
   * - Port flops and SRAM clock pins
     - 480 to 520 (about 290 inside the port)
   * - Release partition clock pin
     - 300
   * - Release flops
     - 480 to 520 (about 200 inside the release)
   * - Top flops, north band and stations included
     - 480 to 520

Every sink lies between 480 and 520 ps. The spread is 40 ps, and 5% OCV on the part of
a path below the trunk (about 380 ps) adds about 38 ps, so skew stays near 78 ps
against the specification's 100 ps. The latest sink at 520 ps, with 5% late derate, is
about 546 ps against the limit of 600 ps.

The 210 ps at a port pin fits a repeated M7 line. R11 of the design review puts a
repeated M5 line at about 0.48 ps/um. M7 has about 65% of the resistance and 85% of the
capacitance per um of M5, which gives about 0.36 ps/um. The trunk (338 um) and the
longest branch (182 um) then take about 190 ps, and the buffers at the tap bring the
total to 210 ps. These are estimates, and the clock report of each build replaces them.

Inside the port
~~~~~~~~~~~~~~~

The first cut of the plan budgeted 200 ps inside the port, and R11 of the design review
showed that the tree needs about 290 ps. The farthest port flop lies 335 um from the
clock pin at the south-edge centre (52.5 um across and 283 um up). A repeated M5 line
over that distance takes about 160 ps, and the root gate and the leaf levels add 100 to
130 ps, for 260 to 290 ps. With the port pin at 300 ps, far flops would land near 590
ps, and past 600 ps with derate. The port pin was therefore moved to 210 ps, and every
port sink lands between 480 and 520 ps.

SRAM clocks and hold
~~~~~~~~~~~~~~~~~~~~

An SRAM clock pin is reached through the root gate, the bank gate and the bank's clock
buffer. That branch is balanced into the same 480 to 520 ps window as the flops, and
the gate and buffer count as two of its levels.

The macro needs 50 ps of hold on every input at every corner. An SRAM clock that
arrives early enough to cover that at FF breaks the skew limit. Design review R10 shows
pins 60 ps early at SS are only about 36 ps early at FF, which leaves the write-data
hold slack at wire delay minus 4 ps. The address, enables and write data are therefore
launched from falling-edge registers.

* Hold: the inputs change about 444 ps after the SRAM edge that they must not disturb,
  so hold slack is about 444 ps less the 50 ps hold, the 40 ps spread and the 10 ps
  uncertainty, near 340 ps.
* Setup: the path has half a cycle, 444 ps, less the macro's 50 ps setup, 30 ps
  uncertainty, 40 ps spread and the register's clock-to-output. About 260 ps remain for
  about 200 ps of wire and fanout to the 544 SRAM input nets of a port.

Delay cells on those 544 nets are the fallback if the falling-edge launch is not
enough, and they count in the hold-buffer share. The macro timing comes from a
typical-only model, so every SRAM figure here is an estimate.

Scan shift mode
~~~~~~~~~~~~~~~

In shift mode both clocks run at 10 ns. The same tree is used, every clock gate is open
through its test enable, and hold between neighbouring chain flops is closed at FF.

Floorplan
---------

The floorplan follows the data flow. Links arrive on the north edge, each over its own
port. The stage-core port leaves the south edge under the release. The APB, resets and
scan pins sit on the west edge, and ``clk`` at the southwest corner.

Die
~~~

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - um
   * - Width
     - 17 + 4 ports x 105 + 3 channels x 12 + 17
     - 490
   * - Height
     - 490 / 1.25
     - 392
   * - North band
     - Link input buffers and credit registers under the link pins
     - 10
   * - Port row
     - Port height
     - 283
   * - Channel
     - Between the port row and the release
     - 12
   * - Release
     - Release height
     - 70
   * - South band
     - 392 - 10 - 283 - 12 - 70, for the stage-core bus to the south edge
     - 17

The die is about 490 x 392 um. It is derived again at RTL freeze from the measured
areas, and keeps its 1.25:1 ratio. The 17 um at the west and east edges holds the APB
block, the reset synchronizers and the start of the clock trunk on the west side, and
read-data repeaters on both sides.

Ports
~~~~~

Each port holds eight macros of 33.25 x 46.8 um, 12,450 um2 in all. The 20,000 cells
take about 3,000 um2 (an estimate at about 0.15 um2 a cell). At the specification's
52% utilization the port takes (12,450 + 3,000) / 0.52 = 29,700 um2. Four ports and
three 12 um channels must fit the die width, so the port is about 105 um wide and 283
um tall.

The eight macros stand in two columns of four (187 um tall) with their pin edges facing
a central logic spine about 38 um wide, and the west column is mirrored. The low halves
of the four banks fill the west column and the high halves the east column, so each
half of the 512-bit data keeps to its own side of the port. The input
register and credit logic sit at the north end under the link pins, and the request and
read-data registers at the south end. Link and credit pins are on the port's north
edge. The read data, write notices, requests and control are on its south edge, with
the clock pin at its centre.

Release
~~~~~~~

The first cut gave the release about 5,600 um2. The output queue alone holds 8 pairs of
1,044 bits (1,024 data and 20 side-band), 8,352 scan flops of 0.36 um2, or about 3,000
um2. With the scoreboard and registers the release has about 10,000 flops (3,600 um2),
and the crossbar and the queue's shift and load muxes add about 2,000 um2. At 50% the
release needs about 11,200 um2. It is planned at 160 x 70 um in the south centre, 12 um
below the port row. This is an estimate, to be replaced by the measured area at RTL
freeze.

Ports 1 and 2 enter its north edge from directly above (each port's south edge overlaps
it by about 74 um), port 0 its west edge and port 3 its east edge. The stage-core port
leaves its south edge. A port's bus to the release has 532 pins (513 read data, 10
write notice, 9 read request). Design review R9 showed the first cut's 62 um side edge
could not take two such buses. At two tracks a pin on M4 and M6 it offers 1,130 slots
for about 1,072 pins (95%).

.. list-table::
   :header-rows: 1

   * - Edge
     - Carries
     - Pins
     - Layers
     - Slots
     - Use
   * - North, 160 um
     - Ports 1 and 2, ``clk``, ``rst_n``, ``scan_en``
     - 1,067
     - M3, M5
     - 3,888
     - 27%
   * - West, 70 um
     - Port 0, window, error clears and errors, scan chains
     - 566
     - M4, M6
     - 1,276
     - 44%
   * - East, 70 um
     - Port 3
     - 532
     - M4, M6
     - 1,276
     - 42%
   * - South, 160 um
     - Stage-core port
     - 1,046
     - M3, M5
     - 3,888
     - 27%

Slots count two tracks a pin. M3 has a 36 nm pitch, M4 and M5 48 nm, and M6 64 nm.

Top
~~~

The north band carries the link input buffers and a credit register for each link.
The register stations of ports 1 and 2 sit in the channel above the release, those of
ports 0 and 3 in the bands beside it with the read-data repeaters. The APB block and
the reset synchronizers sit in the west near their pins.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal
     - Supply
   * - Partitions
     - M1 to M6
     - M1 to M6
   * - Top
     - M1 to M7 (only M7 over a partition)
     - M8 and M9, joined to the partitions' M6

The top's pins are on M5 and M7 on the north and south edges, and on M4 and M6 on the
west edge. A link's 549 pins over its port's 105 um use 29% of the slots on M5 and M7
at two tracks a pin.

Power
-----

The core supply is 0.63 V at SS. Each SRAM macro counts 4 mW (an estimate), 128 mW for
all 32. Over the port row (0.119 mm2) that is about 1.1 W/mm2 before logic, and the
design review used about 1.35 W/mm2 with logic (R12). The measured power comes from the
workload run's activity.

The 3% static drop is shared between the levels, because their drops add. Each
partition may lose 1.0% on its own grid below its M6, and the top 1.95% on M8 and M9.
Together that is 2.95%.

The top's share depends on how the chip grid feeds it (design review R12). Each rail is
fed where the chip grid above joins the top's M9 straps, on a 50 um pitch, and each
feed is modelled as a 16 um strap segment.

* Each feed serves 50 x 50 um. At 1.35 W/mm2 that is 3.4 mW, or 5.4 mA per rail.
* The drop in a grid fed at points grows with ln(p / 2r), for pitch p and feed radius r.
  A single via stack (r about 0.5 um) gives about 2.3%, over the share.
* A 16 um segment acts like a feed of radius 16 / 4 = 4 um. The ratio
  ln(25 / 0.5) / ln(25 / 4) is about 2.1, so the drop falls to about 1.1%.

All of these figures are estimates. The sign-off IR check at each level measures the
drop with the workload's power.

DFT
---

The design has full scan. Every flop is a scan flop except the six reset synchronizer
flops. Chains are stitched per level by location after global placement and brought
out to the top's pins without joining, as listed in Scan chains of the Mrigal-AFF
interface. A chain never mixes clock domains, and no chain exceeds 2,000 flops.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops (estimate)
     - Chains
     - Flops per chain
   * - ``aff_port``, each
     - 2,900
     - 2
     - 1,450
   * - ``aff_release``
     - 10,000
     - 6
     - 1,670
   * - Top, ``clk``
     - 2,200
     - 2
     - 1,100
   * - Top, ``pclk``
     - 400
     - 1
     - 400

Four ports, the release and the top give 17 chains at the top's pins. ``scan_en``
drives the test enable of every clock gate.

Each port has 544 falling-edge flops (the SRAM input registers). They sit at the
scan-out end of their chain, behind a lockup latch that is open while the clock is low.
Without the latch the first falling-edge flop would take the bit that the last
rising-edge flop took in the same cycle, and one bit would be lost in every shift.

Verification
------------

The specification, the interface and the reference model come before the RTL. The
self-checking top-level testbench is written from these documents, apart from the
RTL. It compares the design with the reference model at the stage-core port, at the
credit outputs and in the registers.

Testbench runs
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - Four links, eight micro-batches, ``sc_ready`` high. Reports
       ``FIGURE release_flits_per_cycle`` and gives the activity for power
   * - ``single``
     - One micro-batch on one link at several windows. An isolated flit first (credit at
       t+7, pair at t+8), then a sustained stream against the single micro-batch peak
   * - ``streams``
     - Striped, sequential and interleaved streams with their credit splits at one
       window, each at two flits a cycle, with a count of bank use
   * - ``stalls``
     - ``sc_ready`` low for one cycle, for long stretches, toggling every cycle, low
       every fifth cycle, and raised only after ``sc_valid``
   * - ``resets``
     - Each reset alone and both together at 40 ns in mid-traffic, a reset in each cycle
       of a control transfer, and an access in the first cycle after each reset ends
   * - ``random_start``
     - Random inputs before the first reset, then normal traffic
   * - ``control``
     - Register map after reset, window limits, core state during a long core reset,
       and credit init and link disable in mid-traffic
   * - ``review``
     - The five cases of the second review (S1 to S5 in Mrigal-AFF design review)
   * - ``errors``
     - Slots outside the window, duplicates on two links and in one cycle, a slot one
       window ahead of a held slot, and a flit on a disabled link

You choose the run with ``test=`` and the window with ``window=``. Every run compares
each pair, each credit and each register read with the reference model, so the fixed
latencies, the order, the exactly-once delivery and the credit counts are checked in
all of them.

Other simulations
~~~~~~~~~~~~~~~~~

A scan shift simulation pushes a pattern through every chain of the netlist. A short
four-state simulation of the netlist checks that no control output is unknown after
reset. Both are the project's own scripts, run by ``make signoff``.

Protocol models
~~~~~~~~~~~~~~~

The ordering, credit and window rules are model-checked before the release RTL, as
described in Mrigal-AFF protocol models. The message model covers flits, write notices,
reads, credits, credit init, enables and resets. The pipeline model follows the
release cycle by cycle with its scoreboard, bank-conflict rule and output-queue room.
No model result is recorded yet. Their findings, and the choices their writer had to
make, are added to this section when ``make model`` has run them, and each
counterexample becomes a testbench case.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Mutant testing runs from the first landing whose testbench passes, and line, branch
and toggle coverage from RTL freeze. A mutant that survives leads to a better test.

Requirements and runs
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requirement
     - Covered by
   * - Two flits a cycle with four links
     - ``workload``
   * - Single micro-batch peak
     - ``single``
   * - Order within a micro-batch, each flit exactly once
     - Every run, the pipeline model
   * - Storage map and bank conflicts
     - ``streams``, ``workload``
   * - Window of 16 to 32 slots
     - ``single``, ``streams`` at W = 16, 24 and 32, ``control``, ``errors``
   * - Credits and link rule
     - ``streams``, ``control``, ``errors``, ``review``, the message model
   * - Stage-core back-pressure
     - ``stalls``, the pipeline model
   * - Enables and clock gates
     - ``control``, ``review``, ``resets``
   * - Each reset alone, minimum length, access after reset
     - ``resets``, ``random_start``, the four-state simulation
   * - Fixed latencies
     - Every run
   * - Full scan
     - The scan shift simulation

Targets
-------

The table gives each target of the specification with its planned figure and the run
or check that measures it. The measured figures are kept in the README.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Planned
     - Measured by
   * - Port utilization
     - 52%
     - 52%
     - The floorplan check, sign-off placement at ``aff_port``
   * - Release utilization
     - 50%
     - 50%
     - The floorplan check, sign-off placement at ``aff_release``
   * - Channels between partitions
     - At most 12 um
     - 12 um
     - The floorplan check
   * - Link input delay
     - 400 ps
     - Input register in the port
     - Sign-off timing at ``mrigal_aff``, flat timing
   * - Credit output delay
     - 360 ps
     - Credit register in the north band
     - Sign-off timing at ``mrigal_aff``, flat timing
   * - Stage-core port delay
     - 320 ps each way
     - Queue registers in the release
     - Sign-off timing at ``mrigal_aff``, flat timing
   * - APB delay
     - 4 ns
     - APB block in the west
     - Sign-off timing at ``mrigal_aff``
   * - Insertion delay
     - At most 600 ps
     - 480 to 520 ps
     - Clock report per partition, flat timing
   * - Skew
     - At most 100 ps
     - About 78 ps
     - Sign-off clocks at each level, flat timing across levels
   * - Setup and hold
     - Met at SS and FF
     - Falling-edge SRAM inputs
     - Sign-off slack at each level, flat timing with extracted parasitics
   * - Hold buffers
     - Under 10% of cell area
     - No delay cells on SRAM inputs
     - Cell count script on the final netlists
   * - SLVT cells
     - At most 35%
     - LVT first
     - Cell count script on the final netlists
   * - Static IR drop
     - Under 3% per rail
     - 1.0% per partition, 1.95% at the top
     - Sign-off IR at each level
   * - Read loop
     - At most 7 cycles
     - 5 cycles
     - Every testbench run
   * - Freed slot to credit
     - At most 5 cycles
     - 4 cycles
     - Every testbench run
   * - Release rate
     - 2 flits a cycle
     - 2.0
     - ``workload``, sign-off goals at ``mrigal_aff``

Flat timing means the project's script that times the top with all five partitions
placed, across both levels, at both corners. It also checks every partition budget in
each of the four placed port contexts.
