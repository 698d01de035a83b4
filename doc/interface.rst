Mrigal-AFF interface
====================

This document gives everything that can be seen at the pins of ``mrigal_aff`` and at
the pins of its two partitions, ``aff_port`` and ``aff_release``. You can write a
testbench or an upstream model from it alone. Cycle numbers count rising edges of
``clk``. A register "at cycle n" has captured its value at the rising edge that
starts cycle n.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``WINDOW``
     - 32 (16 to 32)
     - Slots per micro-batch that the scoreboard holds; the largest run-time window
   * - Micro-batches
     - 8
     - Fixed by the 3-bit micro-batch field of the tag
   * - Links
     - 4
     - One port partition per link
   * - Output queue depth
     - 8 pairs
     - See `Output queue`_

Top-level ports
---------------

Every input and output of the core domain is timed against ``clk``; the APB ports
against ``pclk``. Port budgets are in the specification.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - southwest corner
     - Core clock, 1.125 GHz (0.8888 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - Core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     - 
     - west
     - APB clock, 100 MHz, asynchronous to ``clk``; may stop between APB transfers while
       both resets are high; the status age counts its cycles
   * - ``presetn``
     - in
     - 1
     - async
     - west
     - APB reset, active low, asserted asynchronously
   * - ``lnkN_valid`` (N = 0 to 3)
     - in
     - 1
     - clk
     - north
     - A flit is on the link in this cycle
   * - ``lnkN_tag``
     - in
     - 32
     - clk
     - north
     - ``[2:0]`` micro-batch, ``[7:3]`` slot, ``[8]`` last, ``[31:9]`` tile
   * - ``lnkN_data``
     - in
     - 512
     - clk
     - north
     - Flit payload
   * - ``lnkN_crd_valid``
     - out
     - 1
     - clk
     - north
     - One credit is returned in this cycle
   * - ``lnkN_crd_mb``
     - out
     - 3
     - clk
     - north
     - Micro-batch of the credit
   * - ``sc_valid``
     - out
     - 1
     - clk
     - south
     - A pair is offered; lane 0 is always valid with it
   * - ``sc_ready``
     - in
     - 1
     - clk
     - south
     - The stage core takes the pair in this cycle
   * - ``sc_data``
     - out
     - 1024
     - clk
     - south
     - ``[511:0]`` lane 0, ``[1023:512]`` lane 1
   * - ``sc_lane_valid``
     - out
     - 2
     - clk
     - south
     - Lane valid; bit 0 equals ``sc_valid``
   * - ``sc_lane_mb``
     - out
     - 6
     - clk
     - south
     - ``[2:0]`` lane 0, ``[5:3]`` lane 1
   * - ``sc_lane_slot``
     - out
     - 10
     - clk
     - south
     - ``[4:0]`` lane 0, ``[9:5]`` lane 1
   * - ``sc_lane_last``
     - out
     - 2
     - clk
     - south
     - Last flag of each lane, as received in the tag
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - west
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - west
     - Byte address; bits ``[1:0]`` are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - west
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - west
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - west
     - Transfer ends in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - west
     - Transfer ends with an error
   * - ``scan_en``
     - in
     - 1
     - 
     - west
     - Scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 17
     - 
     - west
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 17
     - 
     - west
     - Scan chain outputs

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Content
   * - 0 to 7
     - clk
     - Port partitions, two chains each (``u_portN`` chain k is chain 2N+k)
   * - 8 to 13
     - clk
     - Release partition, six chains
   * - 14, 15
     - clk
     - Top-level core-domain flops
   * - 16
     - pclk
     - Top-level APB-domain flops

In RTL the partitions' chains are wired to the top-level scan ports, the top's own
scan outputs (chains 14 to 16) are driven low and its scan inputs are unread; the
chains are stitched after placement. ``scan_en`` also drives the test enable of every clock gate.

Link ports
----------

Flits
~~~~~

A flit is accepted when ``lnkN_valid`` is high at a rising edge of ``clk``, link N is
enabled (``LINK_EN`` bit N, as applied in the core), and the core is out of reset.
There is no back-pressure: the upstream holds a credit for every flit it sends.

A flit that arrives on a disabled link, with the core out of reset, is dropped and
sets ``ERROR.drop[N]``. A flit sampled from the third rising ``clk`` edge after
``rst_n`` falls until the core has left reset is ignored and sets nothing. One sampled
at the first two edges can still be accepted and show in the status until the reset
clears it.

The tag fields are used as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - ``[2:0]``
     - micro-batch m
     - Selects the micro-batch
   * - ``[7:3]``
     - slot s
     - Sequence slot, 0 to W-1
   * - ``[8]``
     - last
     - Returned on the stage-core port with the flit
   * - ``[31:9]``
     - tile
     - Not stored; the whole tag of the last accepted flit is readable in ``LAST_TAGN``

Slot numbers run modulo the run-time window W. A flit with s >= W sets
``ERROR.window[N]`` and is never released. A flit for a slot of micro-batch m that is
already held (on any link) sets ``ERROR.duplicate[N]``. A slot is held until cycle 0 of
its read (see `Fixed latencies`_), so a flit for it sampled in that cycle or later is
taken as its next flit. The scoreboard keeps the link
that holds the slot, and the slot is released once, with the side-band of the held
flit. A duplicate that arrives on another link is never released. A duplicate that
arrives on the link that holds the slot is written into the same SRAM row, so the data
released for that slot is that of either flit, depending on whether the read came
first. When several links deliver the same slot in one cycle, the lowest link number
holds it and the others are duplicates. After either error the link keeps the duplicate or out-of-window flit
counted as held until a core reset, so credit init on that link and micro-batch is
refused from then on.

Link rule
~~~~~~~~~

The upstream of micro-batch m may send slot s only while s lies less than W past the
oldest slot of m whose credit has not yet come back, counted over all links. Credits
alone do not guarantee this, because credits of one link can run ahead of another
link that is late. The rule holds for these credit splits, given by credit init:

.. list-table::
   :header-rows: 1

   * - Links used by m
     - Slot k goes on
     - Credits per link
   * - 1
     - one link
     - W
   * - 2
     - link k mod 2 of the pair (in link order)
     - W/2
   * - 4
     - link k mod 4
     - W/4

With these splits each link's credits cover exactly its own slots of the next W, so a
credit that returns late on one link can never let another link reach past the
window.

Credits
~~~~~~~

A credit names one micro-batch. It is sent for each slot freed on the link (the
release has issued the read of that slot) and for each credit given by credit init.
One credit leaves each link per cycle at most. A freed slot's credit always goes
ahead of init credits, so the freed slot reaches the pin at a fixed latency (see
`Fixed latencies`_). Init credits go out round robin over micro-batches in cycles
that carry no freed credit.

Stage-core port
---------------

The release offers one pair per cycle at most. ``sc_valid``, ``sc_data`` and the
lane side-band hold until the cycle in which ``sc_ready`` is high; the pair is taken
at that rising edge. ``sc_ready`` may be high without ``sc_valid`` and may rise after
``sc_valid``. Lane 0 is valid whenever ``sc_valid`` is; lane 1 may be empty.

Order: within one micro-batch, flits leave in slot order (modulo W, from slot 0 after
reset). Where both lanes of a pair carry the same micro-batch, lane 0 holds the
earlier slot. Between micro-batches the order is free. Every accepted flit that is
not an error leaves exactly once.

Throughput: with eight micro-batches in flight, spread evenly over the four links, W
from 16 to 32 and ``sc_ready`` high, the port delivers two flits per cycle in steady
state.

Output queue
~~~~~~~~~~~~

The release issues a read only when the output queue has room for the pair, counting
every pair still in flight, so a read is never discarded or repeated and
``sc_ready`` low only stalls the release. The queue holds 8 pairs, enough for the
5-cycle read loop plus the queue's own registered room count.

Partition ports
---------------

``aff_port`` (``u_port0`` to ``u_port3``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south centre
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - Synchronous core reset from the top's reset pipeline, active low
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - south
     - Scan chains
   * - ``lnk_valid``, ``lnk_tag[31:0]``, ``lnk_data[511:0]``
     - in
     - 
     - north
     - The link, through the top's north-band buffers
   * - ``crd_valid``, ``crd_mb[2:0]``
     - out
     - 
     - north
     - Credit register; the top registers it again in the north band
   * - ``link_en``
     - in
     - 1
     - south
     - Link enable, core domain
   * - ``init_valid``, ``init_mb[2:0]``, ``init_count[5:0]``
     - in
     - 
     - south
     - Credit init command, one cycle; sent only when ``st_init_ready`` allows it
   * - ``err_clear``
     - in
     - 1
     - south
     - Clears the port's error bits, one cycle
   * - ``wn_valid``, ``wn_mb[2:0]``, ``wn_slot[4:0]``, ``wn_last``
     - out
     - 
     - south
     - Write notice, from the input register (cycle t)
   * - ``rd_valid``, ``rd_mb[2:0]``, ``rd_slot[4:0]``
     - in
     - 
     - south
     - Read request from the release (registered there at cycle 0)
   * - ``rdd_valid``, ``rdd_data[511:0]``
     - out
     - 
     - south
     - Bank-muxed read data, registered at cycle 3
   * - ``st_held[8:0]``
     - out
     - 
     - south
     - Slots held, over all micro-batches
   * - ``st_owed[9:0]``
     - out
     - 
     - south
     - Credits owed, freed and init, over all micro-batches
   * - ``st_last_tag[31:0]``
     - out
     - 
     - south
     - Tag of the last accepted flit
   * - ``st_init_ready[7:0]``
     - out
     - 
     - south
     - Per micro-batch: no credit init applied since reset, no slot held, no credit owed
   * - ``st_err_drop``
     - out
     - 
     - south
     - Sticky: a flit arrived on the disabled link

``aff_release`` (``u_release``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - north
     - As for the port
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - west
     - Scan chains
   * - ``window[5:0]``
     - in
     - 
     - west
     - Run-time window W, core domain
   * - ``err_clear[7:0]``
     - in
     - 
     - west
     - Clears ``st_err_window`` (bits 3:0) and ``st_err_duplicate`` (bits 7:4), bit by bit
   * - ``wnN_valid``, ``wnN_mb[2:0]``, ``wnN_slot[4:0]``, ``wnN_last``
     - in
     - 
     - by port
     - Write notices of port N
   * - ``rdN_valid``, ``rdN_mb[2:0]``, ``rdN_slot[4:0]``
     - out
     - 
     - by port
     - Read requests to port N
   * - ``rddN_valid``, ``rddN_data[511:0]``
     - in
     - 
     - by port
     - Read data of port N from the top's register station
   * - ``sc_*``
     - 
     - 
     - south
     - The stage-core port, wired straight to the top's pins
   * - ``st_err_window[3:0]``, ``st_err_duplicate[3:0]``
     - out
     - 
     - west
     - Sticky notice errors per link

Port N enters the release's west edge for N = 0, the north edge for N = 1 and 2, and
the east edge for N = 3.

Fixed latencies
---------------

No request ever waits for another, so each latency below is exact.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Write path (flit at the link pin sampled at cycle t)
   * - t
     - Port input register; write notice leaves the port
   * - t+1
     - Delay stage 1; the release registers the notice
   * - t+2
     - Delay stage 2; the slot is marked present in the scoreboard
   * - t+3
     - Delay stage 3; the launch register captures the flit, its address and its
       enables on the falling edge inside cycle t+3; a read of the slot may be
       registered from cycle t+3 on
   * - t+4
     - SRAM write edge

.. list-table::
   :header-rows: 1

   * - Cycle
     - Read loop (request registered in the release at cycle 0)
   * - 0
     - Read request register in the release; the slot is freed
   * - 1
     - Port request register; address and enables captured on the falling edge
   * - 2
     - SRAM read edge
   * - 3
     - Port read-data register (bank mux)
   * - 4
     - Top register station
   * - 5
     - Release crossbar writes the pair into the output queue

.. list-table::
   :header-rows: 1

   * - Cycle
     - Credit path (read request registered in the release at cycle 0)
   * - 1
     - Port request register
   * - 2
     - Port freed-credit register (at most one freed credit is ever owed, because one
       read a cycle at most reaches a port)
   * - 3
     - Port credit register
   * - 4
     - Top credit register in the north band; the credit is on ``lnkN_crd_*``

A flit sampled at cycle t can leave on ``sc_valid`` at cycle t+8 at the earliest.

Bank conflicts
--------------

Each port has four banks. A flit of micro-batch m and slot s lives in bank
``(s[1:0] + s[3:2] + m[1:0]) mod 4``, row ``{m, s[4:2]}``. A write and a read cannot meet on
one bank in one SRAM cycle, so the release never registers a read at cycle r of a
bank that its port writes at cycle r+2 (the write notice that the release holds in
cycle r-1). Two reads never meet on one port in one cycle. Neither case stalls a
write or delays a read once issued. Should a write and a read ever meet on one bank,
which the release rules out, the write is carried out and the read returns that bank's
previous read data.

Release order
-------------

In each cycle the release may issue two reads. The candidates are, for each
micro-batch, the slot at its head pointer and the slot after it. The slot after the
head is issued only together with the head, in the other lane. A candidate is
eligible when it is present, its port is not taken by the other lane, its bank is not
written in its SRAM cycle, and the output queue has room. Lane 0 goes to the first
eligible head in round-robin order of micro-batch, starting after the micro-batch
that took lane 0 last; lane 1 goes to that micro-batch's next slot if it is eligible,
else to the next eligible head in the same order. Each head pointer advances by the
number of its slots issued and wraps at W. After a core reset the round robin starts at
micro-batch 0.

Enables and clock gating
------------------------

``LINK_EN`` stops acceptance only. A disabled port still drains: its held slots are
read, its credits are returned and its errors are reported. The port's root clock
gate runs whenever the link is enabled, the port is busy (any valid register, any
slot held, any credit owed), the core is in reset or a credit init waits for it. A
flit on a disabled link is seen by a register on the ungated clock, so the drop is
always counted.

Software stops the upstream before it disables a link, and starts an upstream only
after the ``LINK_EN`` write that enables its link has completed, never while a write
that disables it is still open. A flit that the upstream sends while the core still
shows the old enable is otherwise dropped, and its credit is lost. A flit that arrives within two
cycles of an enable change applied in the core is either accepted or dropped and
counted.

Resets
------

Both resets are asserted asynchronously and released through a two-flop synchronizer
in their own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n`` alone
     - 40 ns
     - Clears every core-domain register: scoreboard, head pointers (slot 0), output
       queue, ports' counters and initialized bits, flit counts (release 1.2), link
       enables (0), window (``WINDOW``),
       core error bits. The APB domain sees the reset through its own synchronizer: it
       ends any open control transfer with ``apb_pslverr``, sets its copies of
       ``LINK_EN`` and ``WINDOW`` to their reset values, and holds new control writes in
       wait states until the core has left reset. No flit is accepted until software
       enables the link again, so the upstream must restart its credits and slot
       sequence first.
   * - ``presetn`` alone
     - 40 ns
     - Clears the APB registers and both handshakes' APB side. The core keeps running
       with its last control values, which ``CORE_STATE`` still reports. A transfer that
       starts while the APB block is in reset is held in wait states until the reset
       ends.
   * - both
     - 40 ns
     - Both of the above.

Until the third rising ``clk`` edge after ``rst_n`` falls, ``lnkN_crd_valid``,
``lnkN_crd_mb`` and the ``sc_*`` outputs can still show the state from before the
reset, or any state at power-up, because the reset reaches their registers through the
synchronizer and the reset pipeline. The upstream discards every credit that it sees
before it restarts its credits.

The core leaves reset 4 or 5 ``clk`` cycles after ``rst_n`` rises (two synchronizer
stages and two pipeline stages). The APB side sees a core reset within two ``pclk``
edges. The 40 ns cover those two ``pclk`` periods, three ``clk`` cycles for the
request synchronizer to clear and one for the core to drop its acknowledge, and the
reset pipeline with the clock gates. For
``presetn`` they cover the core's return of its acknowledge to idle (about 34 ns).

A control write that the core applied just before ``rst_n`` fell can still end without
``apb_pslverr`` within two ``pclk`` periods of the fall. It was applied and then
cleared by the reset, so software must rewrite the control registers after every core
reset in any case. A write that the core refused ends with ``apb_pslverr``. A control
write that starts within two ``pclk`` edges of the fall of ``rst_n`` either ends with
``apb_pslverr`` or waits and is carried out after the core has left reset.

A transfer that is open when ``presetn`` falls is dropped, though a control write may
already have been applied in the core, as ``CORE_STATE`` shows; if the master still
holds it after the reset, it is carried out from the start.

APB registers
-------------

APB3, 32-bit data, 12-bit byte address. Reads have no wait states, except that reads
of the status registers wait after an APB reset until the first status snapshot has
arrived. Such a read takes its data at most seven ``pclk`` cycles after ``presetn``
rises, and ends at the next edge. Writes to the
control registers (``WINDOW``, ``LINK_EN``, ``CREDIT_INIT``, ``ERROR``) cross into the
core through a request/acknowledge handshake and end when the core has applied or
refused them, after about four ``pclk`` cycles; a following write waits until the
handshake has returned to idle. ``apb_pslverr`` is set for an unmapped address, a write
to a read-only register, a write that the core refuses and a transfer cancelled by a
core reset. Unmapped addresses read as 0. Bits outside the fields read as 0, and writes
ignore them.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CONFIG``
     - RO
     - 
     - ``[5:0]`` ``WINDOW`` parameter, ``[10:8]`` links - 1 (3), ``[14:12]`` micro-batches - 1 (7)
   * - 0x004
     - ``WINDOW``
     - RW
     - ``WINDOW``
     - ``[5:0]`` run-time window W
   * - 0x008
     - ``LINK_EN``
     - RW
     - 0
     - ``[3:0]`` link enables
   * - 0x00C
     - ``CREDIT_INIT``
     - WO
     - 
     - ``[5:0]`` count, ``[10:8]`` micro-batch, ``[13:12]`` link; reads as 0
   * - 0x010
     - ``ERROR``
     - RO, W1C
     - 0
     - ``[3:0]`` drop, ``[7:4]`` init refused, ``[11:8]`` window, ``[15:12]`` duplicate,
       ``[16]`` window write refused (bit N of each group is link N)
   * - 0x014
     - ``CORE_STATE``
     - RO
     - 
     - ``[5:0]`` window in the core, ``[11:8]`` link enables in the core, ``[12]`` core in
       reset, ``[13]`` window locked
   * - 0x020 + 4N
     - ``LINK_STATUSN``
     - RO
     - 
     - ``[8:0]`` slots held, ``[25:16]`` credits owed
   * - 0x030 + 4N
     - ``LAST_TAGN``
     - RO
     - 
     - Tag of the last flit accepted on link N
   * - 0x040 + 4N
     - ``LINK_FLITSN``
     - RO
     - 
     - ``[31:0]`` flits accepted on link N since the core last left reset, modulo 2^32
       (release 1.2)

The read-only status (``ERROR``, ``CORE_STATE``, ``LINK_STATUSN``, ``LAST_TAGN``,
``LINK_FLITSN``) is a snapshot taken in the core and copied into the APB domain by a
second handshake that runs continuously. The core takes a snapshot every six ``pclk``
cycles, and the APB block holds each for six cycles from three cycles after it was
taken. A read takes its data at the ``pclk`` edge before the one that ends it, and
shows the core as it was at most nine ``pclk`` cycles before that edge. A snapshot that
may predate a control write that ends while it is on its way is dropped, and each
dropped snapshot adds six cycles to that age: after one control write a read can show
the core as it was up to fifteen ``pclk`` cycles earlier, and control writes that end
less than twenty cycles apart can drop two snapshots in a row. A control write updates
the APB copy of the status at once, so a read that follows a write agrees with it.

Flit counts
~~~~~~~~~~~

``LINK_FLITSN`` comes with release 1.2; in releases 1.0 and 1.1 the offsets 0x040 to
0x04C are unmapped. The count of link N goes up by one for every flit that port N
accepts (Flits, above), whatever the release then makes of it: a duplicate and a flit
with s >= W are counted, since both were accepted. A flit dropped on a disabled link
(``ERROR.drop[N]``) and a flit that the core ignores in reset (Flits, above) are not
counted.
The count wraps from 2^32 - 1 to 0 and sets no error.

A core reset clears every count in the core, and counting starts again once the core
has left reset and software has enabled the link. Like the rest of the status, a read
shows the count as the core held it up to nine ``pclk`` cycles earlier (fifteen after
a control write), so a read within that time of the start of a core reset can still
return the count from before the reset, and a read soon after a short core reset as
well. An APB reset alone
leaves the counts running. After it, reads of ``LINK_FLITSN`` wait for the first
snapshot like those of the other status registers, and then return the running counts. A write to ``LINK_FLITSN`` gets
``apb_pslverr`` and changes nothing.

A flit accepted at cycle t is counted in the core at cycle t+2, so a snapshot that is
taken at cycle t+3 or later includes it. Software that has stopped its upstream and
then waited sixteen ``pclk`` cycles, with no more than one control write ending in
that time, reads the final count, which equals the number of flits that the upstream
sent on an enabled link.

Control writes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Write
     - Applied when
     - Otherwise
   * - ``WINDOW``
     - No credit init has been applied since the core left reset (``CORE_STATE[13]``
       clear) and 4 <= W <= ``WINDOW``
     - Refused: value unchanged, ``ERROR[16]`` set, ``apb_pslverr``
   * - ``LINK_EN``
     - Always
     - 
   * - ``CREDIT_INIT``
     - 1 <= count <= W, and the link and micro-batch have had no applied credit init
       since the core left reset, hold no slot and owe no credit
     - Refused: ``ERROR.init_refused[N]`` set, ``apb_pslverr``. A repeated init after
       the link has drained is refused too, because the upstream may still hold the
       first init's credits.
   * - ``ERROR``
     - Always; each bit written 1 is cleared
     - 

The first credit init that reaches the core, applied or refused, locks the window
until the next core reset.
