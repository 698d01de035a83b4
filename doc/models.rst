Mrigal-AFF protocol models
==========================

The ordering, credit and window rules of Mrigal-AFF are checked with two Murphi
models before the release RTL is trusted. The message model follows every message
between the upstream links, the ports, the release, the stage core and software, with
a non-deterministic delay on each channel. The pipeline model follows the release
cycle by cycle, with its tables, its bank-conflict rule and its output-queue room. Both
are written against the Mrigal-AFF interface and are checked exhaustively by rumur at
the smallest sizes at which requests collide.

Running the models
------------------

You run both models with ``make model`` from the repository root. It needs the Debian
package ``rumur`` and ``gcc``, and stops with a message if rumur is missing. Each run
generates a checker in ``build/model/``, compiles it with ``gcc -O2 -mcx16`` and runs
it with three threads (``MODEL_THREADS``). A run that gives no result within five
minutes fails. The target fails unless every correct model passes and every
known-wrong variant is caught. The full set takes about five minutes.

The models are ``model/murphi/aff_messages.m`` and ``model/murphi/aff_release_pipe.m``.
The sizes are constants at the top of each file, and a run overrides them, so one file
serves several sizes. The constant ``FAULT`` selects a known-wrong variant.

Message model
-------------

The model contains these actors and channels.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - Upstream
     - Per link and micro-batch a credit counter and the next sequence number. It
       sends only with a credit and follows the credit splits of the interface (all W
       on one link, or W/2 per link with slot k on link k mod 2).
   * - Link
     - An in-order channel per link with any delay.
   * - Port
     - Link enable, the stored flit of each slot, freed-credit and init-credit
       counters, the initialized bit of each micro-batch, and the root clock gate.
   * - Write notices
     - An in-order channel per port to the release.
   * - Release
     - Scoreboard (port of each present slot), head pointer, window and window lock.
       A read is issued only with room in the output queue, counting reads in flight.
   * - Reads and output queue
     - One in-order read path (the loop has a fixed latency) into the output queue,
       taken by the stage core at any time.
   * - Credits
     - Freed credits go ahead of init credits. A credit waits in the port's counter
       for any time before it reaches the upstream.
   * - Software
     - ``WINDOW``, ``LINK_EN`` and ``CREDIT_INIT`` writes at any time, one at a time,
       through the request and acknowledge handshake. Repeated credit inits and window
       writes after traffic are allowed on purpose.
   * - Control handshake
     - Both synchronizers follow their input after any delay and have no reset. The
       core applies or refuses a write only out of reset, and then raises its
       acknowledge with the refusal beside it. It drops both when it sees the request
       fall. The APB side ends the write with the refusal as ``apb_pslverr`` and starts
       the next write only after it has seen the acknowledge fall.
   * - Core reset
     - Clears the core state and cancels an open control transfer. It leaves the core's
       acknowledge and refusal as they are. The APB side sees the reset later, drops its
       request and resets its copy of ``LINK_EN``. The core leaves reset only after it
       has seen the request fall and dropped its acknowledge.

Each flit carries its sequence number modulo 2W as its data, so an overwrite or a
stale read shows as wrong data at the stage core. Any message that a state does not
expect stops the check with an error: a flit for a held slot, a notice for a present
slot, a slot outside the window, a read of a slot that the port does not hold, a
control request without a command, and a flit sent before the upstream restarted that
is accepted.

Software follows the interface. It stops the upstream of a link and lets the link
empty before it disables the link. After a core reset the upstream restarts its
credits and sequence, and software enables the link again only after the flits sent
before the restart have left the link.

.. list-table::
   :header-rows: 1

   * - Run
     - Links
     - Micro-batches
     - Window values
     - Reads in flight
     - Core resets
   * - ``messages``
     - 2
     - 1
     - 1 and 2 (reset value 2)
     - 1
     - 1
   * - ``messages_wide``
     - 2
     - 1
     - 2, 3 and 4 (reset value 4)
     - 1
     - none

The small run covers every control case. The wide run gives each link two credits
under the striped split, so one link can run a whole stripe ahead of a late one, and
checks the window of 3 that is not a power of two. It has no core reset, because with
one the state count no longer fits in five minutes.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - A slot is held by at most one port
     - Invariant
   * - A present slot is held by the port that the scoreboard names
     - Invariant
   * - A stored flit is never overwritten before it is read
     - Error in the port
   * - The released flit is the one sent for its slot, in slot order per micro-batch
     - Error at the stage core
   * - No credit is lost or made (credits held by the upstream, on the link, in slots
       and in the port's counters add up to the credits granted by init)
     - Invariant
   * - A micro-batch never has more than W credits
     - Invariant
   * - A cancelled control write is never applied after the core reset
     - Error in the core
   * - A control write that ends on the acknowledge gets ``apb_pslverr`` exactly when
       the core refused it
     - Error in the APB block
   * - From every state, every flit can be released and every credit can return
     - Liveness
   * - From every state, every control write can end
     - Liveness
   * - The repeated credit init after a drain, the window write after traffic, the core
       reset during an enable write, a refused write still acknowledged in a core reset
       and the credit init to a disabled idle port are reached
     - Cover

Rumur checks a liveness property as "from every reachable state a state where it holds
is reachable". A core reset would satisfy the first one trivially, so the small run
allows one core reset and every state after it is checked without that escape. The
wide run has no core reset, and its two covers of a reset hold trivially. The runs use
rumur's stuck-state check as well.

Release pipeline model
----------------------

The model is one rule per clock edge. Its inputs in each cycle are the flits that
arrive on each link and ``sc_ready``. Everything else follows the cycle numbering of
the interface (Fixed latencies).

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - Port write path
     - Input register (cycle t), three delay stages, bank write at the edge of t+4.
       The release's notice register holds the same flit as delay stage 1.
   * - Scoreboard
     - Present bit and port of each slot, set at the edge of t+2, cleared when the
       read is registered. The slot stays held until cycle 0 of its read, so a notice
       for a present slot or for one freed at the last edge is a duplicate.
   * - Head pointers
     - One per micro-batch, with the head and the slot after it as candidates.
   * - Read selection
     - Two reads a cycle at most, one per port. Lane 0 takes the first eligible head in
       round-robin order after the last lane-0 winner. Lane 1 takes the slot after that
       head, else the next eligible head. A candidate is not eligible when its bank is
       written at its SRAM edge (the notice register of its port holds a flit of the
       same bank) or the queue has no room.
   * - Read loop
     - Request register (0), port request register (1), SRAM read edge (2), port data
       register (3), register station (4), queue write (5).
   * - Output queue
     - Room counts every pair in the loop and in the queue. The stage core takes the
       head pair when ``sc_ready`` is high.
   * - Upstream
     - Striped over the links. A credit returns at the edge at which its read is
       registered, earlier than the real path, so the model allows every arrival time
       that the design allows.

The bank is ``(slot[1:0] + slot[3:2] + mb[1:0]) mod 4`` with four banks, and the same
form one bit wide (``(slot[0] + slot[1] + mb[0]) mod 2``) with two. The data of a flit is the phase bit
of its sequence number, which with the slot names the sequence modulo 2W.

.. list-table::
   :header-rows: 1

   * - Run
     - Ports and banks
     - Micro-batches
     - W
     - Credits per link and micro-batch
     - Queue (pairs)
     - ``sc_ready``
   * - ``release_pipe``
     - 2 ports, 2 banks
     - 2
     - 4
     - 1
     - 2
     - any
   * - ``release_sustained``
     - 4 ports, 4 banks
     - 2
     - 8
     - 2
     - 7
     - high
   * - ``release_sustained_one_mb``
     - 4 ports, 4 banks
     - 1
     - 8
     - 2
     - 7
     - high

The design has 4 ports, 8 micro-batches, a window of 16 to 32 and a queue of 8 pairs.
In ``release_pipe`` two micro-batches are the fewest that can meet on one bank of one
port, and two ports the fewest that give lane 1 a choice. One credit per link and
micro-batch keeps the state count inside five minutes. The queue of 2 pairs is smaller
than the loop, which exercises the room rule on every read, and the loop keeps its
real five cycles because the bank rule depends on them. In the sustained runs every
link sends whenever it holds a credit and ``sc_ready`` stays high, so the only choice
left is which micro-batch a link sends next.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - No slot is read before its flit is written to the bank
     - Error at the SRAM edge
   * - No bank sees a write and a read at one edge
     - Error at the SRAM edge
   * - No port gets two reads in one cycle
     - Error at the SRAM edge
   * - No stored flit is overwritten before it is read, and no notice is a duplicate
     - Error
   * - Every pair is delivered exactly once, in slot order per micro-batch, with the
       data of its slot
     - Error at the stage core
   * - The output queue never overflows
     - Error
   * - A present head waits at most 2 cycles while the queue has room
     - Error (bounded progress)
   * - Under sustained traffic both lanes issue in every cycle after 24 cycles
     - Invariant (sustained runs)
   * - A full queue, lane 1 on the slot after the head, and lane 1 on another micro-batch
       are reached
     - Cover

Progress is checked with a bound, not with a liveness property, because rumur's
liveness pass did not finish on the pipeline's state space. A head that is present and
has room is held back only by a bank conflict or by losing the round robin, and the
model shows that this lasts at most 2 cycles at its size. A flit reaches the
scoreboard 2 cycles after it arrives and the loop has a fixed length, so every flit
is delivered as long as ``sc_ready`` is high often enough.

Results
-------

These are the results of one ``make model`` run with three threads on a busy
machine.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``messages``
     - 602,801
     - 2,752,858
     - 10
     - Pass
   * - ``messages_wide``
     - 3,342,032
     - 17,510,450
     - 85
     - Pass
   * - ``release_pipe``
     - 6,694,464
     - 30,188,864
     - 133
     - Pass
   * - ``release_sustained``
     - 5,276
     - 6,571
     - 0
     - Pass
   * - ``release_sustained_one_mb``
     - 32
     - 32
     - 0
     - Pass

Every property above holds in these runs, and every cover is reached. Covers that
cannot apply to a run hold trivially there (the reset covers in ``messages_wide``, the
full queue in the sustained runs and lane 1 on another micro-batch with one
micro-batch).

Known-wrong variants
~~~~~~~~~~~~~~~~~~~~

Each variant removes one rule of the interface. ``make model`` runs each and fails if
the checker does not stop with an error.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule removed
     - The checker reports
     - Design review finding
   * - ``messages_repeated_init``
     - Credit init checks only that the link holds no slot and owes no credit
     - A micro-batch has more than W credits
     - S1
   * - ``messages_window_unlocked``
     - No window lock after the first credit init
     - A flit outside the window
     - S2
   * - ``messages_short_reset``
     - The core may leave reset before the APB side has seen it
     - A cancelled control write is applied after the reset
     - S3
   * - ``messages_reset_ack``
     - The core reset clears the acknowledge and the refusal
     - A refused control write ends without ``apb_pslverr``
     - None
   * - ``messages_gated_init``
     - A waiting credit init is not a term of the root clock gate enable
     - A credit is lost
     - S5
   * - ``messages_uneven_split``
     - Striped slots with W/2 + 1 credits on link 0 and W/2 - 1 on link 1
     - A stored flit is overwritten before it is read
     - R3
   * - ``messages_early_enable``
     - Software enables the link after a core reset while an old flit is on it
     - A flit sent before the upstream restarted is accepted
     - R7
   * - ``release_no_bank_check``
     - No bank-conflict check
     - A bank sees a write and a read at one edge
     - None
   * - ``release_early_present``
     - The slot is present from the input register (cycle t)
     - A slot is read before its flit is written
     - None
   * - ``release_room_queue_only``
     - Room counts the queue but not the pairs in the loop
     - The output queue overflows
     - R1
   * - ``release_same_port``
     - Lane 1 may use the port of lane 0
     - Two reads reach one port in one cycle
     - None
   * - ``release_heads_only``
     - Only heads are candidates (sustained traffic)
     - Lane 1 stays empty in some cycles
     - S4
   * - ``release_heads_only_one_mb``
     - Only heads are candidates (sustained traffic, one micro-batch)
     - Lane 1 stays empty in some cycles
     - S4
   * - ``release_short_queue``
     - A queue of 6 pairs (sustained traffic)
     - Lane 1 stays empty in some cycles
     - R1

Counterexamples and test cases
------------------------------

The design as specified gave no counterexample. The message model gave two while it
still lacked a rule, one in the software sequence and one in the length of the core
reset, and each known-wrong variant gives one. Each is a testbench case, written
below in the design's own sizes.

Upstream started while a disable is open
  Software stops link 0's upstream, waits for the link to empty and writes
  ``LINK_EN`` to disable it. While that write is still in the handshake the core still
  shows the link enabled, so the upstream is started again and sends a flit, which
  reaches the port after the disable is applied. The flit is dropped and its credit is
  gone. The fix is in software, which starts the upstream of a link only after the
  write that enables it has completed, and never while a write that disables it is
  open. The testbench's upstream model must wait for the end of the ``LINK_EN``
  transfer, and a case that sends during an open disable expects ``ERROR.drop`` and
  no release of that flit.

Credit init repeated after a drain
  ``CREDIT_INIT`` gives link L and micro-batch m its W credits. All of them come back
  to the upstream, so the link holds no slot and owes no credit. A second
  ``CREDIT_INIT`` for L and m must end with ``apb_pslverr`` and set
  ``ERROR.init_refused[L]``, and no further credit may appear on ``lnkL_crd_*``.
  Without the initialized bit it is applied and the upstream holds 2W credits.

Window write after traffic
  Credit init for a striped micro-batch at W = 32, then a write of ``WINDOW`` = 16. The
  write must end with ``apb_pslverr`` and set ``ERROR[16]``, and ``CORE_STATE`` must
  still show 32. Slots 16 to 31 are then sent and must be released in order. In the
  variant the window shrinks and the next slot at or above the new window is lost.

Core reset during a control transfer
  A control write starts and ``rst_n`` is asserted while its request is in the
  synchronizer, then released before the APB side has seen the reset. The core's
  synchronizer samples the request, which is still high, and applies the write after
  the reset. The write found was a ``CREDIT_INIT``. A ``LINK_EN`` write is the same
  case, and brings the enable back before the upstream has restarted. The test asserts
  ``rst_n`` at its 40 ns minimum in each cycle of a ``LINK_EN`` and of a
  ``CREDIT_INIT`` transfer. The transfer ends with ``apb_pslverr``, and after the
  reset ``CORE_STATE`` shows every link disabled and ``LINK_STATUSN`` shows no credit
  owed.

Refused write cut by a core reset
  A ``CREDIT_INIT`` locks the window and a ``WINDOW`` write of 16 follows, which the
  core refuses. The core raises its acknowledge with the refusal, and ``rst_n`` falls
  before the APB block has taken the synchronized acknowledge. The write must end with
  ``apb_pslverr``, and no later ``CORE_STATE`` read may show a window of 16. The test
  steps the fall of ``rst_n`` through a ``pclk`` period after the refusal, for this
  write and for a ``CREDIT_INIT`` with a count of 0. In the variant the reset clears
  the refusal under an acknowledge that the APB block still sees, and the write ends
  without ``apb_pslverr``.

Next write after a reset that cut an acknowledged write
  A control write is applied and acknowledged, and ``rst_n`` falls before the APB
  block has seen the acknowledge. The core keeps its acknowledge until it sees the
  request fall. If the core left reset before dropping it, the APB block could see the
  reset end before the old acknowledge, start the next write and end it on that old
  acknowledge, though the core never applied it. The 40 ns of ``rst_n`` cover the
  few ``clk`` cycles in which the core drops its acknowledge. The test asserts
  ``rst_n`` at its minimum in each cycle of an applied ``LINK_EN`` transfer, writes
  ``WINDOW`` as soon as the APB block allows, and expects ``CORE_STATE`` to show the
  new window.

Credit init to a disabled idle port
  After a core reset link L is disabled and its port is idle, so the root gate is
  closed. ``CREDIT_INIT`` for L must still give its credits, one per cycle on
  ``lnkL_crd_*``, before the link is enabled.

Uneven split
  W = 32, striped over two links with 17 credits on link 0 and 15 on link 1. Link 0
  sends slots 0, 2 and so on up to 32 before slot 0 is read, and slot 32 (tag slot 0)
  lands on the held slot 0 of the same port. The release must set
  ``ERROR.duplicate[0]``. See the decisions below for the data that is released.

Link enabled again before the old flits have gone
  The upstream holds a credit, a core reset occurs, and the upstream sends one flit
  after the reset. The upstream then restarts, and software enables the link while
  that flit is still on the link. The old flit is accepted as slot 0 of the new
  sequence. The test checks that after a core reset a flit in flight on a disabled
  link is dropped, counted in ``ERROR.drop`` and never released.

Bank conflict
  Four links striped, so port 0 carries slots 0, 4, 8 and so on. Micro-batch 1 slot 0
  (bank 1) is present on port 0, and micro-batch 0 slot 4 (bank 1) arrives on port 0
  at cycle t. The release must not register a read of micro-batch 1 slot 0 at cycle
  t+2, because that read's SRAM edge is the write edge of slot 4. The testbench
  asserts that no bank of any port sees a write and a read in one cycle, under streams
  that put two micro-batches on one port.

Early read
  A read of a slot is registered at cycle t+3 at the earliest for a flit sampled at
  cycle t. The testbench checks every ``rdN_valid`` against the write notice of the
  same slot.

Queue room
  With ``sc_ready`` low for long stretches and all links active, the queue must never
  hold more than 8 pairs and every pair must be delivered exactly once.

Same port
  A pair never has both lanes on one port. The testbench checks that every read
  returns its data and that both lanes of every pair are delivered.

Throughput
----------

Finding S4 of the Mrigal-AFF design review shows that choosing only among head slots
loses lanes that cannot be recovered. The sustained runs check the fix for the
release's choice of reads. With head and head+1 candidates and the round-robin order,
both lanes issue in every cycle after the first 24 cycles, on every path of the
sustained four-link striped traffic, with two micro-batches and with one. With only
heads as candidates, lane 1 stays empty in some cycles with one striped micro-batch
and with two.

The room rule sets the queue depth. The model counts used entries exactly, and then 7
pairs keep both lanes busy (a pair occupies its entry for 6 cycles from issue to the
stage core), while 6 pairs do not. The interface's 8 pairs leave one more entry for a
room count that is registered.

The model does not show the delivered rate of the real design. Its credit returns at
the read, 4 cycles before the next read of that stream can be registered, where the
design's round trip is about 20 cycles. The rate with real credits, 8 micro-batches and
W = 32 is left to the testbench's sustained workload, and a single micro-batch there
peaks at W over the round trip, not at two flits a cycle.

Decisions
---------

These choices had to be made to write the models and belong in the specification.

* A credit init is refused when the link and micro-batch have had an applied one since
  the core left reset. Checking for held slots and owed credits alone lets a repeated init
  through after a drain.
* Software starts the upstream of a link only after the ``LINK_EN`` write that enables
  it has completed, never while a write that disables it is open, and after a core
  reset only when the link has emptied of flits sent before the restart.
* ``rst_n`` must stay low until the APB side has seen the reset and dropped its
  request, and the core has seen the request fall and dropped its acknowledge. The
  interface's 40 ns minimum is meant to cover this. The model checks the order of these
  events, not their times.
* The core's acknowledge and refusal have no reset and hold until the core sees the
  request fall, so the refusal is stable whenever the APB side can see the
  acknowledge. The APB side's view of the core reset passes three ``pclk`` flops and
  its acknowledge synchronizer two, so it sees an acknowledge that fell in the reset
  before it sees the reset end. The message model takes this order as given.
* Lane 1's "next eligible head in the same order" continues the round robin after
  lane 0's micro-batch, and lane 0's winner alone moves the round-robin pointer. The
  order between micro-batches is free, so either choice meets the interface.
* A duplicate or out-of-window flit on the link that holds the slot reaches the port's
  bank 4 cycles after it arrives, and nothing in the partition ports lets the release
  cancel that write. The interface therefore says that the data released for such a
  slot is that of either flit. The models treat every duplicate as an error and do not
  check the data.

What the models leave out
-------------------------

* Error reporting, apart from the ``apb_pslverr`` of a control write. The error bits,
  ``err_clear``, status snapshots and ``LAST_TAGN`` are not modelled, and the upstream
  never breaks the link rule except in the uneven split variant.
* Duplicates at the edge of the hold in the pipeline model. Its upstream sends the
  next flit of a slot at cycle 1 of that slot's read at the earliest, so the runs
  show that no flit on a credit is taken for a duplicate. A flit in the cycle before
  the read, or in cycle 0, is left to the testbench.
* The APB reset. Only a core reset alone is modelled.
* Timing in the message model. The write delay, the fixed read loop and the credit
  path latency are replaced by any delay, and the pipeline model checks the timing.
* More than one micro-batch in the message model, more than two links, and windows
  above 4. The credit splits over four links are covered in the pipeline model's
  striping only.
* Core resets in the wide message run and in the pipeline model.
* The last flag, the tile field and the data width.
* The design's real sizes in the pipeline model's exhaustive run (2 ports, 2 banks,
  2 micro-batches, W = 4, one credit per link and micro-batch, a queue of 2 pairs).
  A head waits at most 2 cycles at that size. With 8 micro-batches the round robin
  alone can hold a head longer, so no bound for the design is claimed.
* Delivered throughput with the real credit round trip.
