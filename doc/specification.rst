Mrigal-AFF specification
========================

Mrigal-AFF receives activation flits from four upstream links, stores them by
micro-batch and slot, and releases them in order to the stage core, two flits a cycle
(144 GB/s at 1.125 GHz). It is built in ASAP7 as the top level ``mrigal_aff`` around
two hardened partitions. ``aff_port`` is placed four times (``u_port0`` to ``u_port3``,
one per link) and ``aff_release`` once (``u_release``). What you can see at the pins and
registers is given in the Mrigal-AFF interface, and the partitions' port budgets are
in Mrigal-AFF partition budgets. This document explains how the design meets them,
derives its sizes, clock budgets and margins, and sets the planned figures beside the
measured ones. Each measured figure names its run. Run A, run B and run C are the
routed runs of the project's figure scripts (flat timing, clock figures, cell figures,
scan shift and the four-state reset check). Run A and run B read the databases of
18:26 and 18:57. Run C, the latest, reads the final layouts: the port of 22:14 and the
release of 01:18 on 2026-12-25, and the top of 03:21 on 2026-12-26. It is the figure
scripts' part of ``make signoff`` of 05:37, which rebuilt those layouts bit for bit from
a clean checkout and judged them in its whole sign-off runs, one a level. The same
scripts on the top's previous layout (01:20) gave the same figures.

Design
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``aff_port``
     - ``u_port0`` to ``u_port3``
     - Input register, three delay stages and a falling-edge launch register, four
       banks of two ``fakeram7_64x256``, bank mux and read-data register, held-slot
       and init-credit counters, freed-credit register, credit register, root clock
       gate, four bank clock gates and a few ungated control registers
   * - ``aff_release``
     - ``u_release``
     - Write-notice registers, scoreboard, eight head pointers, read selection, read
       request registers, 4:2 crossbar, output register and a 7-pair store
   * - ``mrigal_aff``
     - top
     - APB register block on ``pclk``, control and status handshakes, reset
       synchronizers and reset pipeline, north-band link buffers and credit registers,
       one register station on each port's read-data bus, and from release 1.2 a flit
       counter for each link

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

Flit counters
~~~~~~~~~~~~~

Release 1.2 adds ``LINK_FLITSN``, the number of flits that link N has accepted since the
core last left reset (Mrigal-AFF interface, Flit counts). The top's control block
registers each port's write notice, which a port raises once for every flit that it
accepts, and adds it to the link's 32-bit count. The counts join the status snapshot
and cross into the APB domain with it, so they are read like ``LAST_TAGN``. Release 1.2
made them as a functional ECO on release 1.1's routed top (the plan Link flit counters
ECO); from release 1.3 on, the RTL holds them and every level is laid out from it.

Size
----

The plan estimated 53,000 unique cells and about 113,000 as placed. The first
synthesis of the complete RTL (run record First synthesis of every level) and the
cell figures of run E (the figure scripts on release 1.1's layouts, run record Scan
order on the clock tree) measured the following; run C gave release 1.0's and run D
those of release 1.1's first layouts. Routed registers are the scan flops
on the chains, plus the six reset synchronizer flops in the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - First synthesis (cells, registers, cell area)
     - Routed (cells, registers, cell area)
   * - ``aff_port``
     - 20,000
     - 8,549, 3,375, 1,056 um2
     - 12,184, 3,380, 1,976.3 um2
   * - ``aff_release``
     - 21,000
     - 49,559, 10,067, 6,555 um2
     - 53,875, 10,105, 7,895.3 um2
   * - ``mrigal_aff``, own logic
     - 12,000
     - 6,252, 2,680, 1,002 um2
     - 14,460, 2,680, 1,851.6 um2
   * - Whole chip, as placed
     - 113,000
     - 90,007
     - 117,071 (122,784 in run C, 119,677 in run D)

The routed counts include the port buffers, repair buffers and hold cells. In release
1.0 the hold cells alone were 2,368 in each port (9.31% of its cell area), 948 in the
release (0.71%) and 1,714 in the top (5.78%). The port's share was high because it
closed hold against flits that may arrive 40 ps before its mean clock, and the top
padded the same paths into ports 0 and 1 again (run record Port hold cells by endpoint
group). Release 1.1 clocks the ports with the top's registers and derives the budgets
again (Insertion budget, below, and Mrigal-AFF partition budgets, port delays): in run
D the hold cells were 1,956 in each port (7.87%), 987 in the release (0.74%) and 1,080
in the top (3.23%), 4.18% in all. 894 of the release's and 231 of the top's padded scan
links between flops on different clock branches, so the chains are now ordered on the
built tree (DFT, below): in run E the hold cells are 1,758 in each port (7.30%), 189 in
the release (0.15%) and 236 in the top (0.78%), 3.42% in all.

The port is a pipeline of 512-bit registers in front of its SRAMs and holds little
logic, so it is well under its estimate. About one inverter stands beside each of its
flops, because the library's scan flops have only an inverted output and the registers
keep their polarity. The release is over its estimate because its output queue alone
holds 8 pairs of 1,044 bits with a write multiplexer on every bit. Splitting the queue
into an output register and a 7-pair store with registered write enables brought the
release from 49,559 to 44,663 cells at synthesis.

``WINDOW`` stays 32. It sizes only the release's scoreboard, so no value in the
accepted range of 16 to 32 brings either partition near its estimate. The design was
neither padded nor cut to reach the planned figures.

RTL freeze
----------

The RTL is frozen. Its last change was the release's round-robin fix (run record
Release round-robin order), and the whole flow, the sign-off command at every level and
the project's figure scripts have since run on it from a clean checkout (``make
signoff`` of 01:25). A later change to ``rtl/`` needs a reason from a
report, a review finding or a failing test, written in its commit message.

The outlines follow from the measured cell area of each level, as the flow derives
them at the floorplan. The figures below are from the synthesis and floorplan of the
frozen RTL, as ``make signoff`` of 01:25 rebuilt them from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Cell area at synthesis
     - Cell area sized at the floorplan
     - Target utilization
     - Outline
   * - ``aff_port``
     - 8,526
     - 1,048.9 um2, and 12,448.8 um2 of SRAM
     - 1,706.2 um2, and 12,448.8 um2 of SRAM
     - 52%
     - 100.656 x 270.540 um
   * - ``aff_release``
     - 45,727
     - 6,418.1 um2
     - 7,435.5 um2
     - 50% (sized at 49%)
     - 213.408 x 71.280 um
   * - ``mrigal_aff``, own logic
     - 6,286
     - 1,003.9 um2
     - 
     - 
     - die 467.424 x 374.220 um

The area sized at the floorplan is the synthesized netlist with every register swapped
for its scan flop (3,380 in a port, 10,105 in the release) and one ``BUFx3`` for each
signal pin.

* Port: 14,155.0 um2 at 52% is 27,221.2 um2. At the plan's aspect of 105:283 that is
  100.497 um wide, 100.656 um on four sites (0.216 um), and 27,221.2 / 100.656 =
  270.44 um tall, 270.540 um on two rows (0.540 um). The routed port fills 53.72% of
  it (cell figures of run C), within the floorplan check's -1 to +3 points.
* Release: as wide as ports 1 and 2 with the 12 um channel between them, 2 x 100.656
  + 12 = 213.312 um, 213.408 um on four sites. It is sized at 49%, a point under its
  50% target, since repair and the port buffers add about three points after the
  floorplan: 7,435.5 / 0.49 / 213.408 = 71.10 um, 71.280 um on two rows. The routed
  release fills 52.18% (run C).
* Die: the height is the north band (10 um), a port (270.540), a channel (12), the
  release (71.280) and the south band (10), 373.820 um. At 1.25:1 the width is
  467.275 um, 467.424 um on four sites; the height is 374.220 um on two rows, so the
  ratio is 1.249:1. The port row with its three 12 um channels is 438.624 um, which
  leaves about 14 um on each side. The partitions are placed on a 0.432 um grid a
  snap step inside each 12 um channel (11.580 to 11.664 um measured in run C).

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
     - Delay stage 3. The launch register captures write data, row and write enable
       on the falling edge inside this cycle
     - May register a read of the slot
   * - t+4
     - SRAM write edge, bank gate open
     - 

The three delay stages are rising-edge registers. The launch register is the only
falling-edge stage, and gives the SRAM inputs half a cycle of hold margin (see `SRAM
clocks and hold`_). The release reads the slot from cycle t+3 on, so its SRAM read edge
falls at t+5 at the earliest, one cycle after the write.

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
     - Request register, then address and chip enable into the falling-edge launch
       register
     - Request register
     - port
   * - 2
     - SRAM read edge, bank gate open
     - Freed-credit register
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

A single register holds the freed credit that a port owes. At most one read reaches a
port in a cycle, and its credit always leaves in the next cycle ahead of any init
credit, so a counter is not needed. The read loop takes 5 cycles against the
specification's limit of 7, and the credit path 4 cycles against 5. A flit sampled at
cycle t can reach ``sc_valid`` at t+8. No request ever waits for another, so these
figures are fixed. The cycle-exact rules are in Fixed latencies of the Mrigal-AFF
interface.

Storage map
~~~~~~~~~~~

Each port stores 8 micro-batches of 32 slots of 512 bits (16 KB) in four banks. A bank
is two ``fakeram7_64x256`` that share address, write enable, chip enable and one clock
gate. The low macro holds bits [255:0] and the high macro bits [511:256]. Slot s of
micro-batch m is stored at:

* bank = ``(s[1:0] + s[3:2] + m[1:0]) mod 4``
* row = ``{m, s[4:2]}`` (64 rows)

The map is one to one. The row gives m and ``s[4:2]``, and with ``s[3:2]`` known the
bank gives ``s[1:0]``. The release computes the same bank for its conflict check.

The sum makes every common stream rotate over all four banks of a port. A micro-batch
striped over four links (slot k on link k mod 4) gives each port a fixed ``s[1:0]``, so
with the bank set by ``s[1:0]`` alone every write and read of port p would land in bank
p, as R2 in Mrigal-AFF design review found. With the sum, ``s[3:2]`` moves the bank on
every write. From one slot to the next the bank moves by one, or by two where
``s[1:0]`` carries into ``s[3:2]``, so consecutive slots never share a bank. The table shows micro-batch 1 striped over four links,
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
     - 2
     - 3
     - 0
   * - Port 1 (slots 1, 5, 9, 13)
     - 2
     - 3
     - 0
     - 1
   * - Port 2 (slots 2, 6, 10, 14)
     - 3
     - 0
     - 1
     - 2
   * - Port 3 (slots 3, 7, 11, 15)
     - 0
     - 1
     - 2
     - 3

A sequential stream of micro-batch 0 on one link writes banks 0, 1, 2, 3, 1, 2, 3, 0
for slots 0 to 7 and 2, 3, 0, 1, 3, 0, 1, 2 for slots 8 to 15. An interleaved stream of
micro-batch 0 over two links gives one port the even slots, which write banks 0, 2, 1,
3, 2, 0, 3, 1. Every bank takes an equal share in each case, and no stream writes one
bank twice running. The one exception is the wrap of the window in a sequential stream
at W = 8, 11, 14, 17, 24, 27 and 30, where slot W-1 shares the bank of slot 0. The
``m[1:0]`` term starts different micro-batches in different banks.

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
  write is usually free in the next cycle, because a stream writes one bank twice
  running only across the wrap of the window (see `Storage map`_).
* With several micro-batches in flight the heads lie on different ports, and the next
  slot of each head adds a second candidate.
* Each micro-batch has at most W flits in flight per credit loop, so it carries at
  most W/20 flits a cycle. Two flits a cycle need at least 40/W micro-batches in
  flight, which is 2 at W = 32 and 3 at W = 16.
* The output queue covers the read loop (see `Output queue`_), so a stage core that
  holds ``sc_ready`` high sees no gap from the queue.

The credit loop is the time from a flit sampled in the port's input register to the
next flit that uses the same credit, 20 cycles in all. The design takes 7 of them, from
the flit at t through the read registered at t+3 to its credit on the link pin at t+7.
The upstream takes the other 13, from the credit at its pin to the next flit sampled in
the input register. The testbench's upstream model spends a credit 13 cycles after it
appears at the pin, at the earliest.

A single micro-batch on one link therefore peaks at min(1, W/20) flits a cycle, which
is 0.8 at W = 16 and 1.0 from W = 20 on. The argument above is not a proof, so the
testbench measures the rate at every window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - Measured
   * - ``release_flits_per_cycle``, four links, eight micro-batches, W = 32
     - 2.0
     - 2.000
   * - Striped, sequential and interleaved streams at W = 16, 24 and 32
     - 2.0
     - 2.000 in each
   * - Single micro-batch on one link, every W from 4 to 32
     - min(1, W/20)
     - min(1, W/20) at every W: 0.800 at W = 16, 0.850 at 17, 0.900 at 18, 0.950 at
       19 and 1.000 at 20 to 32

These come from the testbench runs ``workload``, ``streams`` and ``single_stream`` on
release 1.3's RTL (run record Release 1.3).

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

Seven pairs would do with a room count computed in the same cycle. The pipeline model
confirms this, with 7 pairs keeping both lanes busy and 6 leaving lane 1 empty in some
cycles. The count feeds the choice of both lanes and is registered to keep the
selection path short, so the queue holds 8 pairs.

The 8 pairs are built as one output register, which drives the stage-core port, and a
circular store of 7 pairs. Every arriving pair is written into the store. The oldest
stored pair, or else the arriving pair, is prepared for the output register before
``sc_ready`` is known, and ``sc_ready`` only selects between holding and loading the
output register. The store's write enables are registered a cycle ahead from the issue
record, so each store bit is a single AND-OR gate whose selects start at flops. The
first version shifted all 8 pairs, so ``sc_ready`` selected between hold and load on
every bit of the queue.

Link rule and credit splits
---------------------------

Slot s and slot s + W of one micro-batch share a scoreboard entry and a storage row.
The design is correct only if slot s + W arrives after slot s has been read. The link
rule in the Mrigal-AFF interface states this for the upstream.

Credits alone do not guarantee it. The design review's case R3 shows how. With W = 32,
link 0 holds 24 credits and carries the even slots, and link 1 holds 8 and carries the
odd ones. Link 1 is late, so slot 1 never arrives and the head waits. Link 0 spends its
24 credits on slots 0, 2, up to 46, and slot 34 arrives as slot 2 while slot 2 is still
held.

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

A flit that breaks the rule arrives as a duplicate of a held slot. On another link it
is written into its own port but never released. On the link that
holds the slot it reaches the same SRAM row 4 cycles after it arrives, and nothing at
the partition ports lets the release cancel that write. The release still delivers the
slot once, with the side-band of the held flit, but its data is that of either flit,
depending on whether the read came first. The interface states this outcome, and
``ERROR.duplicate`` is set in both cases.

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
review, case S5).

The registers that form these terms, and the drop detector, run on the ungated clock.

.. list-table::
   :header-rows: 1

   * - Ungated register
     - Purpose
   * - Port reset stage
     - Second stage of the core reset pipeline, and the reset term of the gate
   * - Link enable copy
     - Enable term of the gate, and the acceptance decision at the input register
   * - Drop detector and sticky ``st_err_drop``
     - Sees a flit on a disabled link while the gate is closed, so every drop is
       counted. A drop in the cycle of an error clear keeps the bit set
   * - Pending credit init (valid, micro-batch, count)
     - Holds a credit init for one cycle as the init term opens the gate

Bank clock gates
~~~~~~~~~~~~~~~~

Each bank has its own clock gate, enabled in any SRAM cycle in which the bank is read
or written. The enable comes from the falling-edge launch register, so it has half a
cycle to reach the gate. An ``ICGx1`` cannot drive the two macro clock pins (25 fF
each) and about 40 um of wire within its 46 fF output limit, and its slew there would
be 343 to 402 ps at TT (design review R14). Each bank gate therefore drives a
``BUFx12f``, which drives the two clock pins. The tree builder takes the gate and the
buffer as the last levels of the SRAM clock branch, so the SRAM clock pins fall into
the flop window without a tree of their own (see `SRAM clocks and hold`_).

All clock gates are ``ICGx1`` behind a wrapper. ``scan_en`` drives the test enable of
every gate, so in shift mode every gate is open.

Software order
~~~~~~~~~~~~~~

The message model found that an enable change and an upstream start can cross in the
control handshake. While a ``LINK_EN`` write that disables a link is still open, the
core still shows the link enabled. An upstream started in that window sends a flit
that reaches the port after the disable, so the flit is dropped and its credit is lost.
Software therefore follows two rules, which the interface states for the upstream.

* An upstream is started only after the ``LINK_EN`` write that enables its link has
  completed, and never while a write that disables it is open. Before a link is
  disabled, its upstream is stopped and the link is left to empty.
* After a core reset a link is enabled only when no flit sent before the upstream's
  restart is left on it. Otherwise the old flit is accepted as slot 0 of the new
  sequence.

Resets
------

Both resets are asserted asynchronously at the pins and released through a two-flop
synchronizer in their own domain. A third synchronizer of the same kind gives the APB
block its copy of ``rst_n`` (see below). The six synchronizer flops keep an asynchronous
reset and are the only flops outside the scan chains. The rest of the logic resets
synchronously, because ASAP7 scan flops have no asynchronous reset. From the
synchronizer in the west the core reset passes a register beside each partition. The
ports and the top's own logic add a second stage, the release none. Both clocks must run
while a reset is low.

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
the middle of a control transfer (second review, case S3). The core takes no command in
reset, so without the copy the APB transfer would wait for an acknowledge that never
comes, or a request still in the synchronizer would be applied after the reset. The
core's acknowledge and refusal flops have no reset. Once set they hold until the request
falls, so a write that the core has answered ends with the answer that it gave, even
where the APB side sees the acknowledge after the core has entered reset.
With the copy, the APB side ends the open transfer with ``apb_pslverr``, returns its
copies of ``LINK_EN`` and ``WINDOW`` to their reset values, and holds new control writes
in wait states until the core has left reset.

Outputs at the start of a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The synchronizer asserts the core reset at once, but the registers behind it clear
only when the reset pipeline has reached them. Until the third rising ``clk`` edge after
``rst_n`` falls, ``lnkN_crd_valid``, ``lnkN_crd_mb`` and the ``sc_*`` outputs can still
show the state from before the reset, or any state at power-up. The top's credit
register is the last to clear, two stages after the synchronizer. The testbench found
this from random start states, where the credit pins showed credits in the first
cycles of the first reset. The upstream must therefore discard every credit that it
sees before it restarts its credits, as the interface states.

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
     - The core's control acknowledge falls one ``clk`` after the dropped request has
       cleared its synchronizer (22.7 ns). The APB side sees it low two ``pclk`` edges
       later, before its own copy of the core reset can rise, and holds new control
       writes until then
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

Clock tree
~~~~~~~~~~

The die's ``clk`` pin is on the west edge at the southwest corner, where the chip spine
taps in beside the stage core's own tree. An unloaded trunk runs from the pin to a tap
point in the channel above the centre of the release. It is built of four ``BUFx24``
repeaters of the SLVT flavour at (10, 30), (60, 86.4), (145, 86.4) and (233.1, 86.4)
um, the last being the tap. The wires between them are held to M6 and M7 with a
non-default rule of double width and double spacing, which halves their resistance and
shields them. The trunk carries no sink, so it is common to every path. Every clock
buffer of the top and of the ports is of the SLVT flavour.

From the tap the tree builder balances branches to the five partition clock pins (the
south-edge centre of each port, the north-edge centre of the release) and to the top's
own sinks, the north-band credit registers and the register stations included. It
counts each partition's own insertion from the partition's timing view. In the final
layouts these were 213.0 to 272.7 ps for the port and 162.0 to 197.6 ps for the release
at SS with derates, from each partition's clock pin. The ``pclk`` tree took 138.5 to
173.4 ps at SS.

Insertion budget
~~~~~~~~~~~~~~~~

The plan put every sink between 480 and 520 ps from the die pin at SS. The spread is
40 ps, and 5% OCV on the part of a path below the trunk (about 380 ps) adds about
38 ps, so skew would stay near 78 ps against the specification's 100 ps. The latest
sink at 520 ps with 5% late derate would be about 546 ps against the limit of 600 ps.

The first routed top (run B, layouts of 18:57) missed this. Its trunk wires were
rebuffered and routed on M2 to M6 by repair, because the clock script had marked only
the tap net, so the trunk alone took 230 to 265 ps and the latest sink arrived at
647.1 ps. With the trunk held on M7 as above, the tap is reached at 154 ps and the
port clock pins at 243 to 256 ps. The partitions' SDCs now take 240 ps (port) and
260 ps (release) as their clock source latency. The flat clock figures of run C
(the final layouts) give the arrivals below, at SS with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Planned (ps)
     - Run B (ps)
     - Run C (ps)
   * - Port partition clock pin
     - 210
     - 362.1 to 369.3
     - 228.9 to 242.2
   * - Release partition clock pin
     - 300
     - 422.1
     - 268.4
   * - Every flop and SRAM clock pin
     - 480 to 520
     - 591.9 to 647.1
     - 428.2 to 488.3
   * - Skew across all levels
     - about 78
     - 55.1
     - 60.1 (50.5 at FF)
   * - Latest sink
     - about 546
     - 647.1
     - 488.3 (333.1 at FF)

Insertion, skew and the clock-pin slew (41.7 ps at SS against 60 ps in run C) meet
the specification.

Release 1.1 changes how the top's tree reaches the ports. Balanced against the ports'
timing views, the tree of run C clocked the ports' registers 23 to 35 ps after the
top's own at SS (17 to 30 ps at FF), so flits reached the link input registers that
much early. The ports' clock pins now leave the tap while the tree builder balances the
top's own registers and the release; each port then gets a chain of clock buffers
from the tap, the nearer ports small buffers beside their pins until every pin is
within 5 ps of the latest, and the root of the top's tree is held back at the tap
until the top's registers meet the ports' (``flow/mrigal_aff/clock.tcl``; the port's
final stage records its own tree for it). In run D, the figure scripts on release
1.1's layouts, the ports' clock pins lie at 226.8 to 234.8 ps and the release's at
287.7 ps (its source latency is now 300 ps), every flop and SRAM clock pin at 434.8 to
480.9 ps (323.0 ps at most at FF), with a skew of 46.1 ps (27.5 ps at FF). The ports'
registers sit 23.0 to 31.2 ps before the top's at SS and 12.6 to 14.3 ps before them
at FF, and the top's own registers about 40 ps later than in run C (mean 446.0 against
406.7 ps at SS), since the ports' own trees of about 230 ps cannot be shortened. In run
E, on the layouts with the chains ordered on the tree (DFT, below), the ports' pins lie
at 226.9 to 235.5 ps and the release's at 311.9 ps, every flop and SRAM clock pin at
436.0 to 499.0 ps (330.3 ps at most at FF), with a skew of 63.1 ps (34.4 ps at FF). The
ports' registers sit 23.2 to 32.0 ps before the top's at SS and 13.8 to 16.2 ps before
them at FF. The release's registers sit 12.3 ps after the top's at SS and 1.7 ps before
them at FF: the tree builder, which counts the release's insertion from its timing
view, put the release's pin 24 ps later than in run D once the top's placement moved
with the partitions' new views. That spared the top most of its padding on the
stage-core outputs (805 hold cells in run D, 58 in run E) and brought ``sc_ready`` to
26.6 ps before the release's mean at SS, 3.4 ps inside its -30 ps minimum; a branch of
its own that matched the release to the top's registers cost the top 1,934 hold cells
there and was dropped (run record Scan order on the clock tree). The same change cleared the flat hold misses at the ports' link
inputs (-53.2 ps in run B; flat hold over the whole chip is +28.3 ps at SS and +9.3 ps
at FF in run C), together with port buffers placed beside their pins so that flat
timing annotates the partitions' long input wires. The top's hold cells fell from
15.49% of its cell area in run B to 5.78% in run C.

Inside the port
~~~~~~~~~~~~~~~

The first cut of the plan budgeted 200 ps inside the port, and R11 of the design review
showed that the tree needs about 290 ps. The farthest port flop lies 335 um from the
clock pin at the south-edge centre (52.5 um across and 283 um up). A repeated M5 line
over that distance takes about 160 ps, and the root gate and the leaf levels add 100 to
130 ps, for 260 to 290 ps. Timed alone in run C, the routed port's clock pins lie
490.9 to 515.8 ps from the die pin at SS, its 240 ps source latency included, so 251 to
276 ps from its own clock pin, with a skew of 24.9 ps. Its SRAM clock pins arrive
3.2 ps after the mean of its flops.

SRAM clocks and hold
~~~~~~~~~~~~~~~~~~~~

An SRAM clock pin is reached through the root gate, the bank gate and the bank's clock
buffer, and the branch is balanced into the same window as the flops. In run C the
SRAM clock pins of each port arrive 7.4 to 14.3 ps after the mean of that port's flops
at SS, so the latest SRAM pin is the port's latest sink, 1.9 ps after its latest flop.
Their mean is 10.8 ps after the flops' mean in every port of the chip, and no SRAM pin
is more than 21.1 ps from any flop of its port (the port's clock report of 08:10 on
2026-12-26 holds this within the 40 ps spread used below).

The macro needs 50 ps of hold on every input at every corner. An SRAM clock that
arrives early enough to cover that at FF breaks the skew limit. Design review R10 shows
that pins 60 ps early at SS are only about 36 ps early at FF, which leaves the
write-data hold slack at wire delay minus 4 ps. The address, enables and write data are
therefore launched from the falling-edge launch register.

* Hold: the inputs change about 444 ps after the SRAM edge that they must not disturb,
  so hold slack is about 444 ps less the 50 ps hold, the 40 ps spread and the 10 ps
  uncertainty, near 340 ps.
* Setup: the path has half a cycle, 444 ps, less the macro's 50 ps setup, 30 ps
  uncertainty, 40 ps spread and the register's clock-to-output. About 260 ps remain for
  about 200 ps of wire and fanout to the 544 SRAM input nets of a port.

The placed port's worst setup paths are these nets, from the write-data launch register
to the southmost bank, with each bit fanning out over about 190 um to the four macros
of its column. The routed port met setup with +77.5 ps and hold with +9.7 ps in its
sign-off run of 18:12. In that of ``make signoff`` of 01:25 it meets them with
+17.5 ps and +10.1 ps, and its worst setup path is now a link input behind its
hold padding. The macro timing comes from a typical-only model, so every
SRAM figure here is an estimate.

Hold margin
~~~~~~~~~~~

Hold is repaired to a margin of 10 ps at FF, after the clock tree and again after the
global route, at every level. An ECO stage then extracts the routed layout and repairs
every endpoint under 5 ps, because the global route reads hold up to 14 ps better than
the extracted wires. A margin of 20 ps was tried on the port first, and its cost is
recorded in the run record Hold margin of the port partition.

.. list-table::
   :header-rows: 1

   * - Port hold margin
     - Hold cells
     - Share of cell area
     - Setup after repair
   * - 20 ps
     - 3,847
     - 14%
     - +6 ps
   * - 10 ps
     - 1,191
     - 4.7%
     - +34.9 ps

On the port's first tree, 512 of the 568 endpoints that missed hold were link inputs.
The port's input delays count
from the mean clock arrival at its registers, while the input registers sit at the
north end, 32 ps later at FF than the mean. With 10 ps and the link inputs' minimum of
-30 ps the routed port ended with 1,795 hold cells (6.7% of its cell area). Flat
timing then showed flits up to 33.2 ps early in shift mode at FF, and with a minimum
of -40 ps the port ends with 2,368 hold cells (9.31%) in run C, the release with 948
(0.71%). The port's figure is under the specification's 10%, with little room: a
further move of the link budget would have to come with a change in the clock
arrival of the north band rather than more padding in the port.

Release 1.1 made that change (Insertion budget, above). With the ports clocked with
the top's registers the flits reach them at most 8.9 ps early at FF, the link minimum
is -20 ps, and the port ends with 1,956 hold cells (7.87%) in run D and 1,758 (7.30%)
in run E, where the chains ordered on the tree took 94 from its scan links. Each link end
still takes two delay cells: against the budget's reference register, taken early,
and the capturing register, taken late (about 24 ps apart at FF), with the 10 ps hold
uncertainty and the flop's hold time, the -20 ps minimum leaves about 56 ps to pad.
The job's own target of 5.0% is missed and listed in ``signoff/pending`` (run record
Port hold cells at their cause).

Scan shift mode
~~~~~~~~~~~~~~~

In shift mode both clocks run at 10 ns. The same tree is used, every clock gate is open
through its test enable, and hold between neighbouring chain flops is closed at FF.

Floorplan
---------

The floorplan follows the data flow. Links arrive on the north edge, each over its own
port. The stage-core port leaves the south edge under the release. The APB, resets and
scan pins sit on the west edge, and ``clk`` at the southwest corner. Every outline is
derived by the flow from the measured cell area of its level (RTL freeze, above), and
the figures below are those of the final layouts (run C).

Ports
~~~~~

Each port holds eight macros of 33.25 x 46.8 um, 12,448.8 um2 in all. The plan counted
about 3,000 um2 of standard cells. Synthesis measured about 1,060 um2, and with the
port buffers the floorplan counts about 14,150 um2 of macros and cells. At the
specification's 52% utilization and the plan's aspect of 105:283 this gives an outline
of 100.656 x 270.540 um, against the planned 105 x 283 um.

The eight macros stand in two columns of four with their pin edges facing a central
logic spine, and the west column is mirrored. The low halves of the four banks fill the
west column and the high halves the east column, so each half of the 512-bit data keeps
to its own side of the port. The input register and credit logic sit at the north end
under the link pins, and the request and read-data registers at the south end. Link
and credit pins are on the port's north edge. The read data, write notices, requests
and control are on its south edge, with the clock pin at its centre.

Release
~~~~~~~

The release is as wide as ports 1 and 2 and the channel between them (2 x 100.656 +
12 um, 213.408 um on the site grid), so both ports stand fully over its north edge. Its
height follows from the measured cell area with the port buffers, which fill about
49% of the 71.280 um outline at floorplan, since buffers beside its pins add about
3 points by routing. The plan had estimated 160 x 70 um from about 11,200 um2. The
routed release fills 52.18% of its outline in run C, within 50% (-1, +3).

Ports 1 and 2 enter its north edge from directly above, port 0 its west edge and port 3
its east edge. The stage-core port leaves its south edge. A port's bus to the release
has 532 pins (513 read data, 10 write notice, 9 read request). Design review R9 showed
that the first cut's 62 um side edge could not take two such buses.

The pins alternate between two layers on every edge, M3 and M5 on the north and south
edges, M4 and M6 on the west and east. Tracks under a supply strap at the edge are left
out, so no two pins on one layer stand closer than two tracks. With pins on one layer
only, the top's router had left spacing markers beside pins that stood one or two
tracks apart.

.. list-table::
   :header-rows: 1

   * - Edge
     - Carries
     - Pins
     - Layers
     - Slots
     - Use
   * - North, 213.4 um
     - Ports 1 and 2, ``clk``, ``rst_n``, ``scan_en``
     - 1,067
     - M3, M5
     - 5,187
     - 21%
   * - West, 71.3 um
     - Port 0, window, error clears and errors, scan chains
     - 566
     - M4, M6
     - 1,280
     - 44%
   * - East, 71.3 um
     - Port 3
     - 532
     - M4, M6
     - 1,280
     - 42%
   * - South, 213.4 um
     - Stage-core port
     - 1,046
     - M3, M5
     - 5,187
     - 20%

Slots count two tracks a pin before the tracks under straps are taken out. M3 has a
36 nm pitch, M4 and M5 48 nm, and M6 64 nm.

Die
~~~

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Planned (um)
     - Built (um)
   * - Height
     - North band + port + channel + release + south band, on the row grid
     - 392
     - 374.220
   * - Width
     - 1.25 x height, on the site grid
     - 490
     - 467.424
   * - North band
     - Link input buffers and credit registers under the link pins
     - 10
     - 10
   * - Port row
     - 4 ports and 3 channels of 12 um
     - 456
     - 438.624
   * - Channel
     - Between ports, and between the port row and the release
     - 12
     - 12
   * - South band
     - A buffer for each stage-core pin
     - 17
     - 10
   * - Side bands
     - (Width - port row) / 2
     - 17
     - 13.75

The height sets the die, because the port row and its side bands are narrower than
1.25 times the height. The south band was first 5 um, and the top's router left
markers at three release pins, so it is 10 um. The die keeps its 1.25:1 ratio
(467.424 x 374.220 um in the routed top of 01:20). At placement of the earlier RTL of 17:03 the release was
66.420 um tall with a 5 um south band, and the die 455.112 x 363.960 um.

The cell figures of run B measured the channels at 11.772 to 12.048 um, because the
macro placer snaps a partition's x to 0.048 um and its y by up to 0.192 um. The
floorplan now places the partitions on a 0.432 um grid with one snap step of margin,
and the cell figures of run C measure 11.580 to 11.664 um.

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
     - M1 to M6 (clock M4 to M6)
     - M1 to M6
   * - Top
     - M1 to M7 (clock M4 to M7, trunk M6 and M7)
     - M8 and M9, joined to the partitions' M6 through M7

The top's pins are on M5 on the north and south edges and on M4 on the west edge. A
link's 549 pins over its port's 100.656 um sit on M5, each over the port pin that it
feeds.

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
drop with the workload's power at TT. In the sign-off runs of ``make signoff`` of
01:25, each port took 48.9 mW (the SRAMs counted at 4 mW each) with a drop of
0.68%, the release 33.7 mW with 0.47%, and the whole chip 238.8 mW, with a drop of
1.25% in the top.
The top's check draws each partition's whole current at one point of its supply pins
on M6; with M8 and M9 straps every 25 um that point read 2.37% at the release's centre,
and the top's M8 and M9 straps now stand every 12.5 um (run record Top static drop at
the release). Each is inside its share, and together they are under the 3% budget.

DFT
---

The design has full scan. Every flop is a scan flop except the six reset synchronizer
flops. Chains are stitched per level by location after global placement and brought
out to the top's pins without joining, as listed in Scan chains of the Mrigal-AFF
interface. A chain never mixes clock domains, and no chain exceeds 2,000 flops.

Once the clock tree is built, each chain is ordered again branch by branch
(``flow/common/scan.tcl``). Each run of flops on one clock edge is cut along the
location path into pieces of at most 200 flops; in each piece the first and last flop
keep their place, so that the scan ports, the lockup latches and the chain's last flop
keep their links, and the flops between them follow the tree: the subtrees of each
clock buffer in the order in which the location path first met them, the flops of one
leaf in their order along that path. A scan link between flops on different branches
is a hold path across the branches' skew and the derates of every clock buffer that
the two do not share; on release 1.1's first layouts 894 of the release's 987 hold
cells sat on scan inputs (run record Scan order on the clock tree). Each chain keeps
its flops and its length, and no new link runs further than its piece. The chain
rules above are checked again on every routed level (``make check-chains``).

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
   * - ``aff_port``, each
     - 2
     - 1,690
   * - ``aff_release``
     - 6
     - 1,684 or 1,685
   * - Top, ``clk``
     - 2
     - 1,184
   * - Top, ``pclk``
     - 1
     - 306

Four ports, the release and the top give 17 chains at the top's pins. ``scan_en``
drives the test enable of every clock gate and reaches every scan-enable pin through a
buffer tree.

Each port has 544 falling-edge flops, the launch registers. In each of its two chains
the 272 falling-edge flops sit in the middle, between two runs of 709 rising-edge flops,
and a ``DLLx1`` lockup latch stands in front of them. Without the latch the first
falling-edge flop would take the bit that the last rising-edge flop took in the same
cycle, and one bit would be lost in every shift. Both chains end on a rising-edge
flop, so ``scan_out`` keeps the full-cycle budget of the functional SDC.

The scan shift simulation of run C shifted a random pattern through all 17 chains of
the flat netlist, and through the chains of each partition alone, and every bit came
out as predicted. Timing repair had put one link of the release's chain 0 behind a
functional inverter, a buffer and a clock inverter (still the flop's ``QN``), which the
tracer first did not follow; it now counts clock inverters as inverters.

Verification
------------

The specification, the interface and the reference model came before the RTL. The
self-checking top-level testbench is written from these documents, apart from the
RTL. It compares the design with the reference model at the stage-core port, at the
credit outputs and in the registers.

Testbench runs
~~~~~~~~~~~~~~

You choose the run with ``test=`` and the window with ``window=``. ``make sim`` runs
every run below on the RTL, and ``make sim-starts`` runs each again from three random
register states and from all ones. Every run compares each pair, each credit and each
register read with the reference model, so the fixed latencies, the order, the
exactly-once delivery and the credit counts are checked in all of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - Four links, eight micro-batches, ``sc_ready`` high. Reports
       ``FIGURE release_flits_per_cycle`` and the bank use of every port, and gives the
       activity for power
   * - ``single``
     - One micro-batch on one link at W = 16 and 32. An isolated flit first (credit at
       t+7, pair at t+8), then a sustained stream against the single micro-batch peak,
       then a stream in slot order at every W from 4 to 32 against min(1, W/20)
   * - ``streams``
     - Striped, sequential and interleaved streams with their credit splits, each at two
       flits a cycle, with a count of bank use. It is run at W = 16, 24 and 32
   * - ``stalls``
     - ``sc_ready`` low for one cycle, for long stretches, toggling every cycle, low
       every fifth cycle, and raised only after ``sc_valid``
   * - ``resets``
     - Each reset alone and both together at 40 ns in mid-traffic, a reset in each cycle
       of a control transfer, an old flit after a core reset before its link is enabled
       again, and an access in the first cycle after each reset ends
   * - ``random_start``
     - Random registers and random flits on disabled links before the first reset, then
       normal traffic
   * - ``control``
     - Register map after reset, window limits, core state during a long core reset,
       credit init and link disable in mid-traffic, a flit on a link while the write
       that disables it is still open, and refused ``WINDOW`` and ``CREDIT_INIT`` writes
       with ``rst_n`` falling at every 0.25 ns through the transfer
   * - ``review``
     - The five cases of the second review (S1 to S5 in Mrigal-AFF design review), a
       bank conflict, and copies of a held slot three to one cycles before its read and
       at cycle 0 of it, at W = 4, 5, 8 and 32
   * - ``errors``
     - Slots outside the window, duplicates on two links and in one cycle, the uneven
       split of 17 and 15 credits at W = 32, and a flit on a disabled link
   * - ``shuffle``
     - Ten random plans of window, links per micro-batch, link rates, last flags and
       ``sc_ready`` pattern, with a core reset between them

Every run passed on release 1.3's RTL in ``make sim`` at 23:25 on 2026-12-27, in the
sign-off bench of every level (run record Release 1.3), and from three random register
states and from all ones in ``make sim-starts`` at 02:09 on 2026-12-28 (48 of 48). The
runs come from the frozen testbench with ``bench/tb.patch`` and ``bench/model.patch``
applied to a copy.

Other simulations
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Simulation
     - Result
   * - Scan shift through every chain, flat netlist and each partition (run C)
     - Passed
   * - Four-state reset check on the flat netlist, with both resets from power-up, each
       alone, both again and a shift, watching every control output after each reset
       (run C)
     - Passed in the four-state simulator and in the open event simulator (990
       samples, and 84 and 8 in the single-reset runs)
   * - Gate-level testbench of every level, synthesized and final netlists, from
       random start states (sign-off ``gatesim``, ``make signoff`` of 05:37)
     - Passed at every level. The release's run of 18:47 had failed 12 of 22 from
       random start states, on a testbench fault (run record Release sign-off and
       gate-level simulation from random starts)

Every figure script also ran on a bad input and failed on the item that it names
(``make test-checks``, ``test-check-reset-x-4state``, ``test-check-floorplan`` and
``test-abstract``, run C).

Protocol models
~~~~~~~~~~~~~~~

The ordering, credit and window rules are model-checked as described in Mrigal-AFF
protocol models. The ``make model`` run of release 1.3's models, which ended at 22:42
on 2026-12-27, took 4 min 57 s, and every model passed at its size.

.. list-table::
   :header-rows: 1

   * - Model run
     - States
     - Result
   * - ``messages`` (2 links, window 1 or 2, one core reset)
     - 602,801
     - Pass
   * - ``messages_wide`` (2 links, window 2 to 4, no reset)
     - 3,342,032
     - Pass
   * - ``release_pipe`` (2 ports, 2 banks, 2 micro-batches, W = 4, queue of 2)
     - 6,694,464
     - Pass
   * - ``release_sustained`` (4 ports, 4 banks, 2 micro-batches, W = 8, queue of 7)
     - 5,276
     - Pass
   * - ``release_sustained_one_mb`` (as above, 1 micro-batch)
     - 32
     - Pass

Each of the 14 known-wrong variants, which each remove one rule, was caught. The
design as specified gave no counterexample. The first message model gave one in the
software sequence (see `Software order`_), and the models settled these points:

* A credit init is refused when its link and micro-batch have had an applied one since
  the core left reset. A test of held slots and owed credits alone lets a repeated init through
  after a drain.
* Software starts an upstream only after the write that enables its link has
  completed, never while a write that disables it is open, and after a core reset only
  when the link has emptied of flits sent before the restart.
* ``rst_n`` stays low until the APB side has seen the reset and dropped its request,
  and the core has seen the request fall and dropped its acknowledge. The 40 ns
  minimum covers this.
* Lane 1's next eligible head continues the round robin after lane 0's micro-batch,
  and lane 0's winner alone moves the round-robin pointer.
* A duplicate on the link that holds its slot reaches the bank, and its outcome is
  stated in the interface (see `Link rule and credit splits`_). The models treat every
  duplicate as an error and do not check the data.

The models leave out error reporting, except the ``apb_pslverr`` of a control write,
the APB reset, the data width and timing in the
message model. The pipeline model is exhaustive only at its small size, so it claims
no bound on how long a head waits with 8 micro-batches. Each counterexample and
variant is a testbench case.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off runs of lock, design, bench, coverage and mutants of 08:18 (port), 08:23
(release) and 08:26 (top) on 2026-12-26 measured 100% line and 100% branch coverage at
every level. Their testbench includes the bank clock gate check of the SRAM model
(Checks in the testbench document). The mutants that they drew were caught as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (at least 85%)
     - Control logic (at least 70%)
     - Survivors
   * - ``aff_port``
     - 28 of 30
     - 14 of 20
     - 13, 31, 90, 93, 97, 98, 99, 101
   * - ``aff_release``
     - 30 of 30
     - 20 of 20
     - none
   * - ``mrigal_aff``
     - 30 of 30
     - 19 of 20
     - 98 (equivalent at the pins, see below)

The SRAM model's check caught top 17, which holds the test enable of one bank's clock
gate at 1 and so gives the macro clock edges while its chip enable is low. Every
survivor was compared with the RTL output by output and cycle by cycle over all twelve
testbench runs. Only top 98 changed a pin of ``mrigal_aff``, and only in a way that the
interface allows:

* Port 13, 90, 93, 97, 98, 99 and 101 leave the port's root clock gate open when the
  port is idle and its link disabled. The registers that the clock then reloads are read
  only together with their own valid bit, so the extra edges change nothing that the
  release uses. The port's notice fields do change while their valid is low, which is
  why the command does not prove these equivalent at the port's own pins, but the
  interface does not define those fields while they are invalid.
* Port 31 turns the chip enable of bank 3 on in every idle cycle. The macro sees its
  chip enable high at every such edge, so the SRAM model's check passes. The extra read
  reaches an output only when a read and a write meet on one bank in one SRAM cycle,
  which the release never issues.
* Top 98 takes the status snapshot in every cycle, not once per request, so a status
  read can be fresher (``ERROR`` read 0xf000 where the RTL still gave 0). APB registers
  in the Mrigal-AFF interface allows this: "The read-only status (``ERROR``,
  ``CORE_STATE``, ``LINK_STATUSN``, ``LAST_TAGN``) is a snapshot taken in the core and
  copied into the APB domain by a second handshake that runs continuously, so a read
  shows the core as it was at most about eight ``pclk`` cycles earlier." The sentence
  bounds only the snapshot's age, so the mutant is listed as equivalent at the pins, and
  no test written from the interface can fail it. The hazard that it brings, a snapshot
  that changes while the APB side samples it, is one of clock-domain crossing, which a
  zero-delay simulation cannot show.

The own clock gate checks (``make sim-gates``, Clock gate checks in the testbench
document) bind a checker onto every port and every clock gate, and hold the gates to the
rules of `Root clock gate`_ and `Bank clock gates`_. On copies of the RTL with each
survivor's change applied by hand, they fail all twelve runs for port 13, 31, 90, 93,
97, 98, 99 and 101 and for top 17. They look inside the design, which the sign-off bench
must not, so they are not part of the sign-off runs and the counts above do not include
them. The port's control draw therefore stays at the bar (14 of 20), since six of its
twenty are such clock-enable terms. The checks that catch the others stand in the
``control``, ``errors`` and ``resets`` runs of the testbench.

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
     - ``single``, ``streams`` at W = 16, 24 and 32, ``control``, ``errors``,
       ``shuffle``
   * - Credits and link rule
     - ``streams``, ``control``, ``errors``, ``review``, the message model
   * - Stage-core back-pressure
     - ``stalls``, ``shuffle``, the pipeline model
   * - Enables and clock gates
     - ``control``, ``review``, ``resets``, the SRAM model's bank gate check in every
       run, ``make sim-gates``
   * - Each reset alone, minimum length, access after reset
     - ``resets``, ``random_start``, the four-state reset check
   * - Fixed latencies
     - Every run
   * - Full scan
     - The scan shift simulation

Targets
-------

The table gives each target of the specification with its planned figure and the
latest measured one. Flat timing is the project's script that times the top with all
five partitions placed, across both levels, at both corners, and checks every
partition budget in each of the four placed port contexts.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Planned
     - Measured
     - Result
   * - Outline
     - Die area at most 27,232 um2 (port), 15,212 um2 (release) and 174,920 um2 (top)
     - The outlines of `RTL freeze`_
     - 27,231.5, 15,211.7 and 174,919 um2 (sign-off ``goals`` of each level, run record
       Outline goals at RTL freeze)
     - Met
   * - Port utilization
     - 52%
     - 52%
     - Sized at 51.98%, routed 53.72%, of which hold cells take 0.72 points, repair
       buffers 0.57, the clock tree 0.10 and taps 0.32 (run C)
     - Met
   * - Release utilization
     - 50%
     - 50% (sized at 49%)
     - Sized at 48.88%, routed 52.18%, of which hold cells take 0.37 points, repair
       buffers 2.54, the clock tree 0.52 and taps 0.31 (run C)
     - Met
   * - Channels between partitions
     - At most 12 um
     - 12 um
     - 11.580 to 11.664 um (run C)
     - Met
   * - Link input delay
     - 400 ps
     - Input register in the port
     - Setup and hold met in flat timing, and every port's link budget met (run C)
     - Met
   * - Credit output delay
     - 360 ps
     - Credit register in the north band
     - Met in flat timing (run C)
     - Met
   * - Stage-core port delay
     - 320 ps each way
     - Output register in the release
     - Met in flat timing; the release's output budget of 430 ps reads 333.3 ps at
       SS (run C)
     - Met
   * - APB delay
     - 4 ns
     - APB block in the west
     - ``pclk`` setup +619.1 ps at SS, hold +10.7 ps at FF (flat timing, run C)
     - Met
   * - Insertion delay
     - At most 600 ps
     - 480 to 520 ps
     - 436.0 to 499.0 ps at SS, up to 330.3 ps at FF (run E; 434.8 to 480.9 ps in
       run D, 428.2 to 488.3 ps in run C)
     - Met
   * - Skew
     - At most 100 ps
     - About 78 ps
     - 63.1 ps at SS, 34.4 ps at FF (run E; 46.1 and 27.5 ps in run D, 60.1 and
       50.5 ps in run C)
     - Met
   * - Setup and hold
     - Met at SS and FF
     - Falling-edge SRAM inputs
     - Flat setup +38.8 ps at SS, flat hold +29.2 ps at SS and +9.0 ps at FF, every
       partition budget met in both modes (run E; +36.3, +27.5 and +7.6 ps in run D,
       +44.7, +28.3 and +9.3 ps in run C); the sign-off runs of each level are in
       Sign-off below
     - Met
   * - Hold buffers
     - Under 10% of cell area
     - No delay cells on SRAM inputs
     - 3.42% over all levels; port 7.30%, release 0.15%, top 0.78% (run E; 4.18%,
       7.87%, 0.74% and 3.23% in run D, 5.20%, 9.31%, 0.71% and 5.78% in run C)
     - Met
   * - SLVT cells
     - At most 35%
     - LVT first
     - 5.72% of 117,071 cells (run E; 7.12% of 119,677 in run D, 10.79% of 122,784
       in run C)
     - Met
   * - Static IR drop
     - Under 3% per rail
     - 1.0% per partition, 1.95% at the top
     - Port 0.62%, release 0.53%, top 1.26% (sign-off of 21:48 to 22:27, release
       1.1; 0.68%, 0.47% and 1.25% in release 1.0)
     - Met
   * - Read loop
     - At most 7 cycles
     - 5 cycles
     - 5 cycles in every testbench run
     - Met
   * - Freed slot to credit
     - At most 5 cycles
     - 4 cycles
     - 4 cycles in every testbench run
     - Met
   * - Release rate
     - 2 flits a cycle
     - 2.0
     - 2.000 (``workload``)
     - Met

Sign-off
~~~~~~~~

Release 1.0 was signed off by ``make signoff SIGNOFF_FLAGS=--record`` of 05:37 and
08:54 on 2026-12-26 (run C) and by its release run of 09:56 from a clean checkout
of commit 9c70756 (run record Release 1.0), whose ten DRC draws read 1,294 of the top's
1,786 windows with no marker. Release 1.1's layouts (commit 2416281) were signed off by
the sign-off command with ``--record`` at every level (run E) and by the release run in
the run record Release 1.1, and release 1.2's ECO'd top by its own configuration and
its release run (run record Release 1.2). Release 1.3's first layouts (commit 63f7858)
were signed off by the sign-off command with ``--record`` at every level, port 23:58 on
2026-12-27, release 00:46 and top 01:11 on 2026-12-28, with their figures in
``runs/signoff.csv`` and the figure scripts beside them (run H). Its release layouts,
the same partitions and a top laid out again (commit 90fb506), went through ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 3e5e366 (run I,
04:31 to 06:50 on 2026-12-28): SIGNOFF PASS at every level and every figure script
passed, with the port's hold cells at 9.15% of its cell area. Its layouts of commit
ae3f43d, with hold recovery in the port and the top's hold repair padding only missed
ends, went through the same command from a clean checkout of commit 8d88e32 (run J,
15:58 to 18:08 on 2026-12-28): SIGNOFF PASS for the port and the release and every
figure script passed, but the top's run failed its ``record`` check alone, since its
cell area fell more than 2% under the figure recorded for the first top. Release 1.3
is not signed off until a clean-checkout run with the top's new recorded figures passes
(README, Status). The DRC deck reads a sample of 358 of the top's 1,786 windows in each
run, with no marker in run J that a stock block does not make too.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power at TT
     - Static drop
   * - ``aff_port``
     - SIGNOFF PASS, 28 checks (run J)
     - +41.9 ps
     - +6.0 ps
     - 49.6 mW
     - 0.55%
   * - ``aff_release``
     - SIGNOFF PASS, 27 checks (run J)
     - +31.5 ps
     - +9.9 ps
     - 34.2 mW
     - 0.40%
   * - ``mrigal_aff``
     - SIGNOFF FAIL on ``record`` alone, 28 checks passed (run J)
     - +105.3 ps
     - +5.0 ps
     - 242.2 mW, whole chip
     - 1.27%
