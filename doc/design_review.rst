Mrigal-AFF design review
========================

Before any design work the plan was reviewed by reviewers who had no part in it and
were given only the requirements and the plan. Their findings are R1 to R14, and a
second review of the revised plan added S1 to S5. F1 to F5 were found later, by the
protocol models, the testbench and the project's figure scripts. T1 to T8 come from a
review of the plan for release 1.1's clock and budget change (run record Port hold
cells at their cause) by one reviewer who was given the requirements, the
specification and that plan alone; run D is the figure scripts on release 1.1's
first layouts. U1 to U7 come from a reading of the first scan-order change (commit
d34a77c, run record Scan order on the clock tree) by one reviewer who was given the
requirements, the plan, this review and the change, and who read the code and the
placed and clock-tree DEFs of that build; run E is the figure scripts on the layouts of
commit 2416281. V1 to V12 come from a reading of the Link flit counters ECO plan for
release 1.2 by one reviewer who was given the requirements, the specification, the
Mrigal-AFF interface and that plan alone; V13 and V14 were found by the testbench of the
patched copy; V15 and V16 were found by flat timing of run F, the figure scripts on
the ECO'd top's first layout, and run G is the figure scripts on its layout of commit
8a5ffab. W1 to W3 were found on release 1.2's RTL by tests against the Mrigal-AFF
interface and the requirements, and W4 to W6 by flat timing and by sign-off's
electrical and goals checks on release 1.3's first layouts; run H is the figure scripts on release 1.3's
layouts (run record Release 1.3). W7 to W9 were found when the misses of run H were
traced (run record Release 1.3: partition budgets and hold cells); run I is the figure
scripts of ``make signoff`` from a clean checkout of commit 3e5e366. W10 to W12 were
found by probing the end slacks of run I's port and laying out the top around the
mended port (run record Release 1.3: hold recovery); run J is ``make signoff`` from a
clean checkout of commit 8d88e32. The table keeps each
failing case with its fix, as the Mrigal-AFF specification and the Mrigal-AFF
interface now state it, and the runs that cover it with their result.

The testbench runs named in the last column passed on the RTL at 19:47, from reset and
from random start states. The models passed in the ``make model`` run of 17:33, which
also caught every known-wrong variant. Run A and run B are the routed runs of the
figure scripts (flat timing, clock figures, cell figures, scan shift and the four-state
reset check) on the layouts of 18:26 and 18:57, and run C is that of the final layouts
(port 22:14, release 01:18, top 01:20), the latest. Sign-off runs are named by level
and start time; those of ``make signoff`` of 01:25 ran from a clean checkout of the
frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The output holds slots 0 and 1 of micro-batch 0 and ``sc_ready`` is low for one
       cycle. The reads in flight are discarded and reading restarts at the head, so
       both slots leave twice and two extra credits overrun the window. With
       ``sc_ready`` low every fifth cycle nothing is ever delivered.
     - Serious
     - No replay. A read issues only when the 8-pair output queue has room for every
       pair in flight, valid and data hold until taken, and a slot is freed at read
       issue.
     - ``stalls``, ``shuffle`` and the pipeline model (``release_pipe``, and the
       ``release_room_queue_only`` variant caught). Passed
   * - R2
     - With the bank taken from ``slot[1:0]``, a micro-batch striped over four links
       puts every write and read of port p in bank p. Two flits a cycle becomes a hard
       ceiling, and a burst of 8 flits per link blocks every read until SRAM cycle 12.
     - Serious
     - Bank = ``s[1:0] ^ s[3:2] ^ m[1:0]``, row = ``{m, s[4:2]}``. The release's
       conflict check uses the same function.
     - ``streams`` at W = 16, 24 and 32 (2.000 flits a cycle in each) and
       ``workload`` with its bank-use count. Passed
   * - R3
     - Credits bound the flits in flight, not the span of slot numbers. At W = 32 with
       24 credits on link 0 (even slots) and 8 on link 1 (odd slots), link 1 is late,
       link 0 sends slots 0 to 46, and slot 34 lands on slot 2 before it is read.
     - Serious
     - The link rule is stated for the upstream with the credit splits that guarantee
       it (W, W/2 or W/4 per link). An out-of-window or duplicate slot sets an error
       bit.
     - ``streams`` with each split, ``errors`` (the 17 and 15 split sets
       ``ERROR.duplicate``), the message model (``messages_uneven_split`` caught).
       Passed
   * - R4
     - At W = 24 with slot numbers taken modulo 32, the head at 16 makes slots 24 to 31
       and 0 to 7 share scoreboard entries.
     - Minor
     - Slot numbers run modulo the run-time window, and each head pointer wraps there.
     - ``streams`` at W = 16, 24 and 32, ``control``, ``shuffle``. Passed
   * - R5
     - Link 2 is disabled while port 2 holds slots 8 to 11 and slot 12 is in its delay
       stages. The root gate closes, slot 12 is never written, the station samples a
       frozen read register, a held credit repeats every cycle, and the head of
       micro-batch 0 waits forever.
     - Serious
     - The enable stops acceptance only. The root gate runs while the port is busy, and
       a flit on a disabled link is dropped and counted.
     - ``control`` (link disabled with slots and credits in the port) and the
       credit check in every run. Passed
   * - R6
     - Link 1 is disabled and ``rst_n`` is pulsed alone. Port 1 sees no clock edge, so
       its valids, counters and credit register keep stale values. A random start with
       the enable flop at 0 does the same.
     - Serious
     - Core reset is a term of the root gate enable, clock-side enables reset to 0, and
       the minimum reset length covers the synchronizer, the reset pipeline and the
       gate.
     - ``resets``, ``random_start`` and every run from random start states passed on
       the RTL. The four-state reset check passed on the routed netlists in both
       simulators (run C), and the gate-level runs from random start states passed at
       every level (``make signoff`` of 01:25). Passed
   * - R7
     - At W = 32 the upstream has sent slots 0 to 16, slots 0 to 9 are taken and it
       holds 5 unused credits. A core reset alone is followed by 8 new credits per link,
       37 in all for 32 slots, and sequence 49 overwrites sequence 17.
     - Serious
     - No flit is accepted after a core reset until the link is enabled again, and the
       upstream restarts its credits and slot sequence first. Credit init is applied
       only to a quiescent link and micro-batch, and is otherwise refused with an error
       bit.
     - ``resets``, ``control``, the message model (``messages_early_enable``
       caught). Passed
   * - R8
     - Init credits share the one-a-cycle credit port. After 64 init credits sent round
       robin, a slot freed at cycle 30 leaves at cycle 65.
     - Minor
     - Freed credits go ahead of init credits.
     - The credit timing check in every run, ``control``. Passed
   * - R9
     - The release's west and east edges of 62 um each take two ports' buses, about
       1,072 pins, which need 95% of the M4 and M6 slots at two tracks a pin.
     - Serious
     - Ports 1 and 2 enter the north edge from directly above, port 0 the west edge and
       port 3 the east edge. The release is shaped to fit.
     - The floorplan check passed at every level. The release routed without
       overflow, and the top passed sign-off's routing check once the release's
       abstract joined the stub behind each edge pin to its pin (run record Top edge
       keep-out markers). Passed
   * - R10
     - SRAM clock pins 60 ps early at SS are only about 36 ps early at FF, so the hold
       slack at a write-data pin is the wire delay less 4 ps. An offset large enough for
       margin breaks the 100 ps skew limit.
     - Serious
     - SRAM clock pins sit in the flop window, and the SRAM inputs launch from
       falling-edge registers. Delay cells are the fallback and count as hold buffers.
     - Sign-off slack of ``aff_port`` (hold +9.7 ps at FF, 18:12; +10.1 ps in ``make
       signoff`` of 01:25) and its clocks group passed. In run B and run C the SRAM
       clock pins lie in their port's flop window. Passed
   * - R11
     - The port's internal clock latency was budgeted at 200 ps. The farthest flop is
       335 um from the clock pin and needs 260 to 290 ps, so with the top at 300 ps far
       flops land near 600 ps with derate.
     - Serious
     - The port clock pin is at about 210 ps from the die pin and the port tree takes
       about 290 ps. Every sink lies between 480 and 520 ps.
     - The port's own tree measures 251 to 276 ps from its clock pin (run C), as
       planned. After F5 the top reaches the port clock pins at 228.9 to 242.2 ps, and
       every sink lies between 428.2 and 488.3 ps at SS (run C). Passed
   * - R12
     - The top's IR share rested on a feed pitch that nothing stated. At about 1.35
       W/mm2, one point feed every 50 um gives about 2.3%, over the 1.95% share.
     - Serious
     - Each rail is fed on a 50 um pitch, each feed a 16 um strap segment, for about
       1.1%.
     - Sign-off IR passed at every level in ``make signoff`` of 01:25: port 0.68%,
       release 0.47%, top 1.25%, with the top's M8 and M9 straps every 12.5 um.
       Passed
   * - R13
     - The ports sit flush with the die's north edge with only vertical M7 over them,
       leaving no top area for the credit registers and link input buffers.
     - Minor
     - A north band of about 10 um above the ports.
     - The floorplan check of the band passed. Flat hold of the link inputs is met
       (run C), and every port closes hold against flits 40 ps early (run record
       Partition budget revision). Passed
   * - R14
     - A bank clock gate drives two 25 fF macro clock pins and about 40 um of wire,
       over the ``ICGx1`` limit of 46 fF. Even at 46 fF its output slew is 343 to 402 ps
       at TT against the 60 ps clock-pin limit.
     - Serious
     - A ``BUFx12f`` or larger follows each bank gate and is counted in the SRAM clock
       branch when it is balanced into the flop window.
     - Sign-off electrical and clocks of ``aff_port`` passed (18:12), and the
       clock-pin slew is 42.3 ps at SS against 60 ps (run B). Passed
   * - S1
     - Link 0 of micro-batch 0 gets a credit init of 8 at W = 32. Before the upstream
       sends anything the port has sent all 8, so it holds no slot and owes no credit,
       and a repeated init passes the quiescence test. The upstream then holds 16
       credits for 8 slots of the window, and its slot 32 lands on slot 0.
     - Serious
     - Credit init is applied once per link and micro-batch after each core reset. A
       repeated init is refused with ``ERROR.init_refused`` and ``apb_pslverr``.
     - ``review`` case 1, the message model (``messages_repeated_init`` caught).
       Passed
   * - S2
     - At W = 32 micro-batch 0 holds slots 20 to 25 when software writes W = 16. The
       held slots fall outside the new window and the head lies past the new wrap
       point, so they are never released, their credits never return and the upstream
       stalls.
     - Serious
     - ``WINDOW`` is applied only before the first credit init after a core reset, and
       only for 4 to ``WINDOW`` slots. Otherwise the write is refused with ``ERROR[16]``
       and ``apb_pslverr``.
     - ``review`` case 2, ``control`` (window limits), the message model
       (``messages_window_unlocked`` caught). Passed
   * - S3
     - A ``LINK_EN`` write is in the control handshake when ``rst_n`` falls. The core
       clears its side, so the APB transfer waits for an acknowledge that never comes,
       or the request still in the synchronizer is applied after the reset and enables
       a link whose upstream has not restarted.
     - Serious
     - The APB side sees the core reset through its own synchronizer. It ends the open
       transfer with ``apb_pslverr``, resets its copies of ``LINK_EN`` and ``WINDOW``,
       and holds new control writes in wait states until the core has left reset.
     - ``review`` case 3, ``resets`` (a core reset in each cycle of a control
       transfer), the message model (``messages_short_reset`` caught). Passed
   * - S4
     - One micro-batch is striped over four links and the others are idle. With only the
       heads as candidates there is one candidate a cycle, lane 1 stays empty and the
       release delivers one flit a cycle, although the next slot waits on another port.
     - Serious
     - Each micro-batch offers its head and the slot after it. Lane 1 takes the next
       slot of lane 0's micro-batch when eligible, else the next eligible head.
     - ``review`` case 4 (2.000 flits a cycle at W = 16 and 32), the pipeline
       model (``release_heads_only`` caught). Passed
   * - S5
     - Link 2 is disabled and port 2 is idle, so its root gate is closed. A credit init
       for link 2 reaches a port with no clock and is lost, and a stray flit on the
       link is never sampled, so ``ERROR.drop`` stays clear.
     - Serious
     - A waiting credit init is a term of the root gate enable, and the drop is
       detected by a register on the ungated clock.
     - ``review`` case 5, the message model (``messages_gated_init`` caught).
       Passed
   * - F1
     - A duplicate arrives on the link that holds its slot. It reaches the bank of the
       held slot 4 cycles later, and nothing at the partition ports lets the release
       cancel the write, so the held flit cannot be kept as the one that is
       released.
     - Minor
     - The interface states the outcome. The slot is released once with the side-band
       of the held flit, its data is that of either flit depending on whether the read
       came first, and ``ERROR.duplicate`` is set.
     - ``errors`` (the 17 and 15 split puts slot 32 on held slot 0 of the same link).
       Passed. The models do not check the data
   * - F2
     - Software disables link 0 and starts its upstream again while the ``LINK_EN``
       write is still in the handshake. The core still shows the link enabled, the
       flit reaches the port after the disable, and it is dropped with its credit.
     - Serious
     - An upstream is started only after the write that enables its link has
       completed, never while a write that disables it is open, and after a core reset
       only when the link holds no flit sent before the restart.
     - The message model (``messages`` with the rule, ``messages_early_enable``
       caught), ``control`` (a flit during an open disable expects ``ERROR.drop``),
       ``resets`` (an old flit after a core reset). Passed
   * - F3
     - Micro-batches 0 and 1 are both eligible at cycle 1295 of ``workload`` after
       micro-batch 0 won lane 0. The RTL gives lane 0 to micro-batch 0 again, because
       the round-robin distance was a signed 3-bit compare and the order after winner
       w ran w+5, w+6, w+7, w, w+1.
     - Serious
     - The two distances are held in unsigned 3-bit variables before the compare.
     - A unit test of the pick (14,400 errors in 16,640 vectors before, none after),
       and every testbench run (run record Release order against the testbench).
       Passed on the RTL. The port's sign-off has not been repeated since
   * - F4
     - From a random start state the credit pins show credits in the first cycles of
       the first core reset, because the top's credit register clears two stages after
       the synchronizer. An upstream that counts them holds credits it does not own.
     - Serious
     - The interface states that the credit and stage-core outputs can show any state
       until the third rising ``clk`` edge after ``rst_n`` falls, and the upstream
       discards every credit seen before it restarts its credits.
     - ``random_start``, ``resets`` and every run from random start states on the RTL,
       passed. The four-state reset check passed in both simulators (run C), and the
       gate-level runs from random start states passed at every level (``make
       signoff`` of 01:25). Passed
   * - F5
     - The top's tree reaches the port clock pins at 362.1 to 369.3 ps at SS, not at
       210 ps, because the trunk alone takes about 230 to 265 ps. Port 0's registers
       land at 647.1 ps, over the 600 ps limit, and every link input misses hold (down
       to -53.2 ps) because the port's input registers clock after the top's.
     - Serious
     - The trunk's wires are held to M6 and M7 with a rule of double width and
       spacing and driven by SLVT ``BUFx24`` repeaters, and the partitions' clock
       source latencies and budgets were derived again (run record Chip clock
       insertion).
     - Clock figures and flat timing (run C: insertion 488.3 ps, skew 60.1 ps, flat
       hold +9.3 ps at FF). Passed
   * - T1
     - With the ports clocked with the top's registers, the read data that each port
       launches reaches its register station, a few microns away, with the margin
       that the ports' late clock gave gone: 4 x 513 ends that could need padding as
       the link's 4 x 546 stop needing it, in the port or in the top, where the targets
       would not show it.
     - Serious
     - The hold cells of the port and of the top are counted by the pin that each
       drives (``make check-hold-groups``) for release 1.0 and 1.1 side by side, and
       the read-data minimum is set from flat timing (-55 ps).
     - Run D: the port pads 181 read-data outputs (from 3) and the top 199 station
       inputs (from 90), and the top now pads the stage-core outputs with 805 cells
       (from 1), since the release sits 14 ps before the top's registers at FF; the
       port's share falls from 9.31% to 7.87% and the top's from 5.78% to 3.23% (run
       record Port hold cells at their cause). Passed
   * - T2
     - The balance is estimated at SS with late arrivals while hold fails at FF, and the
       held-back root is cell delay against the ports' wire-heavy branches and trees,
       so a chip balanced at SS can leave the ports late at FF, the release 1.0 fault.
     - Serious
     - Flat timing reports each level's mean arrival at SS and FF, and every budget is
       derived at both corners in both modes.
     - Run D: the ports sit 12.6 to 14.3 ps before the top's registers at FF and 23.0
       to 31.2 ps before them at SS, never after; flat hold +7.6 ps at FF. Passed
   * - T3
     - The die's budgets count from the top's own registers, which the held-back root
       moves later; the link then looks later against a reference that moved, and the
       die's outputs leave later against the clock pin.
     - Moderate
     - The record states the shift (top mean 406.7 to 446.0 ps at SS) and how much of
       the link's gain it gives; the integration notes' interface timing gives every
       arc against the die's clock pin for the chip.
     - ``make check-interface-timing`` on release 1.1 and the interface table in the
       integration notes. Passed
   * - T4
     - The plan's own figures put the port near 6% at the derived link minimum: the
       derated reference, the uncertainty and the flop's hold time still ask about
       56 ps of each link end, two delay cells, so the 5.0% target does not follow.
     - Moderate
     - The expected share is stated before the rebuild, and a missed target stands in
       ``signoff/pending`` under a project key with its best figure and what limits it.
     - Cell figures, run D: 7.87%; run E, with the chains ordered on the tree: 7.30%,
       listed as ``port_hold_cells`` in ``signoff/pending``. Open
   * - T5
     - The tolerances (half a buffer at the tap, 20 ps in the clock report) are wider
       than the link budget's margin, so a port clocked 15 ps late passes its own
       checks while its flits break the budget or the top pads into it again.
     - Moderate
     - The ports' pins are evened out with small buffers to within 5 ps, and flat
       timing holds every budget in every context after each build.
     - Run D: ports' clock pins at 226.8 to 234.8 ps (SS), flat timing passes every
       item at SS and FF in both modes, the top pads no link path. Passed
   * - T6
     - The held-back root also delays the release, whose clock pin then misses its
       source latency (260 ps) by more than the 20 ps tolerance, and whose read
       requests to the ports lose setup.
     - Moderate
     - The release's source latency is derived again (300 ps), its ``sc_ready`` minimum
       too, the release is rebuilt and signed off, and flat timing checks its paths to
       the ports.
     - Run D: the release's pin at 287.7 ps against 300; flat timing of the request
       and notice paths passes in every context. Passed
   * - T7
     - The branches and the held-back root are built after the tree builder, so timing
       and hold repair can size or buffer them and the router can move them, and each
       port's arrival drifts after the balance was set.
     - Moderate
     - The branch and root buffers are placed firm and kept from repair with their
       nets, which are clock nets; the tree's slew is checked at every stage.
     - Sign-off ``clocks`` at every level and the clock figures of run D (worst slew on
       the tree 55.5 ps against 60). Passed
   * - T8
     - The budgets come from a chip that the new port does not yet stand in, and
       nothing requires the final flat timing to give back the budgets that were built
       in.
     - Minor
     - The order is the top first with release 1.0's port, then the budgets, then the
       port and the release, then the top; the final flat timing checks every budget
       again.
     - Run D, flat timing of the final layouts: every item passed. Passed
   * - U1
     - Subtrees ranked by the mean position of their flops: a subtree that spans both
       strips of an out-and-back chain ranks near the middle wherever it lies, so the
       release's chain 0 jumped 92 um from ``u_queue.out_data[18]`` to
       ``u_sched.rd_slot[9]``, and the release's scan links grew from 14.3 to 20.1 mm.
     - Moderate
     - Subtrees follow the first position at which the path meets them, and each run
       is cut along the path into pieces of at most 200 flops with their end flops
       fixed, so no new link runs further than its piece.
     - Clock tree stage of commit 2416281: the release's longest link 42.9 um (84.0 um
       without pieces, 31.5 before the reorder), its links 19.8 mm. Passed
   * - U2
     - A link whose flops stayed neighbours was still joined again, straight from
       ``QN``, because its scan input's net was not the ``QN`` net: the buffers and
       inverters that placement repair had put on 19, 123 and 86 such links of the
       port, the release and the top were stripped.
     - Minor
     - A link is joined again only where the flop before it changed; the others keep
       their wiring.
     - Commit 2416281: 402, 2,581 and 432 links joined again of 3,374, 10,099 and
       2,671. Passed
   * - U3
     - The lockup latch was known by its first master name only, while repair may
       resize it (``DLLx2`` in the port's clock tree database).
     - Minor
     - Any ``DLLx`` master counts as a lockup latch.
     - Run E: the port's chains pass the chain rules of ``make check-chains``, a
       lockup latch in front of each falling-edge run. Passed
   * - U4
     - The fixed end flops and the lockup latch stay off the tree order: the latch's
       links in the port keep their hold cells (``HB2xp67`` and ``HB1xp67`` on
       ``scan_lockup_0``'s).
     - Minor
     - Not changed: three or four hold cells a port.
     - Open
   * - U5
     - The chain rules were checked on the placed database only, before the reorder,
       and the scan shift check predicts a lost bit rather than refusing it, so a
       reorder that broke a rule would pass.
     - Serious
     - The floorplan check's chain rules run on every routed level (``make
       check-chains``), its tracer follows clock inverters, and ``make
       test-check-chains`` must see it fail on a cut chain.
     - Run E: every level passes; the cut chain fails. The check found one release
       flop's scan enable on the ``scan_en`` port net ahead of its buffer, on release
       1.1's first layouts too, now moved behind the buffer by the clock tree and
       routing stages. Passed
   * - U6
     - The specification cited a run record that did not exist yet, and the top's
       figures in the first commit message came from a scratch run, not the layouts.
     - Minor
     - The run record Scan order on the clock tree gives the figures of one build, and
       the second commit message names the layouts' own figures.
     - Run record Scan order on the clock tree. Passed
   * - U7
     - Where two subtrees meet, the order ignores which one is clocked earlier, so a
       link that launches early and captures late still needs padding.
     - Minor
     - Not changed.
     - Open
   * - V1
     - A core reset clears the counts, but the APB copy is loaded only by a snapshot, so
       a read soon after a core reset began can return the count from before it, while
       the register table gave a reset value of 0.
     - Major
     - The status handshake has no core reset and keeps running, so the copy shows 0
       within one snapshot. The interface now gives no reset value for the register and
       states that a read within the snapshot's age of a core reset can show the count
       from before it, as for the other status registers. The specification's reset
       table said that both acknowledges fall with the core reset; only the control
       acknowledge does.
     - Bench run ``resets`` of the patched copy: a count read starts in the first APB
       cycle after each of four core resets, four APB resets and both together.
       Passed
   * - V2
     - A new flop hung on the nearest leaf could land on a partition's clock pin net or
       beside a synchronizer, moving the release's clock pin and ``sc_ready``'s margin.
     - Major
     - New flops are clocked from a branch of their own, which starts where the tree
       splits between the partitions and the top's registers; the notice registers
       hang on a spine of that branch, and no start leaf takes a new sink.
     - Run G: the release's clock pin at 310.2 ps (311.9 ps in release 1.1, SS), and
       the ports' 0.9 to 1.6 ps earlier; ``sc_ready``'s margin 4.9 ps (3.4 ps in
       release 1.1). Passed
   * - V3
     - Placed by its nets, the notice register could sit far from the notice net and
       leave a long stub on the port-to-release notice path.
     - Moderate
     - Each notice register is anchored at the release's notice pin, and takes its
       notice through a delay cell for the port's hold budget.
     - Run G: every port's write-notice budgets in flat timing at SS and FF, the least
       12.6 ps at FF against 0. Passed
   * - V4
     - Copying whole cones could push the added cells past 2,000.
     - Moderate
     - Setup repair only sizes cells, the gates of the changed read-data cones stand
       beside the APB block's registers, where they need fewer repair buffers, and the
       goal counts cells as sign-off's ``frozen`` check does, without fill.
     - The ECO's sign-off run: 1,882 cells added. Passed
   * - V5
     - Fill put back before repair leaves repair no sites, and fill redone afterwards
       loses the start's names.
     - Moderate
     - Fill stays out through repair and routing and is put back by name at the end.
     - The ECO's sign-off run: ``frozen`` passes with fill left out of its count. Passed
   * - V6
     - A sweep of every cell that drives nothing would remove taps and fill.
     - Moderate
     - The sweep starts only from the nets that the changed registers left.
     - The ECO stage's list of removed cells: 513, every one a gate of the old
       read-data, ready or error cones. Passed
   * - V7
     - A fallback clock buffer would make its flops late and their scan links cross
       branches.
     - Moderate
     - Every group has its own leaf copy on the new branch, and no fallback exists.
     - Run G: insertion at most 497.3 ps and skew 63.0 ps at SS. Passed
   * - V8
     - Eight more sinks on a start leaf would make its start flops later, against the
       top's hold of +8.8 ps at FF.
     - Moderate
     - No start leaf takes a new flop: the notice registers hang on a spine of the
       new branch, and the branch adds one buffer input on the trunk's split, which
       reaches every register alike.
     - Run G's data: the stations' mean arrival 447.2 ps and the control block's
       status registers' 448.0 ps at SS (447.8 ps and 448.8 ps in release 1.1, run
       record Link flit counters ECO). Passed
   * - V9
     - New flops under new names would not pair with the RTL's registers in the
       equivalence check.
     - Moderate
     - New registers keep the synthesized netlist's names, brackets escaped as in the
       rest of the database.
     - The ECO's sign-off run: ``equiv`` and ``rtl``. Passed
   * - V10
     - A carry into the upper bytes needs 65,536 flits, and the wrap 2^32, beyond any
       run of the bench.
     - Moderate
     - A proof on the patched RTL: each count's next value is the count plus its notice
       modulo 2^32, the wrap included, and a reset clears it.
     - ``make check-flits-wrap`` passes; ``make test-check-flits-wrap`` fails it on
       two broken counters. Passed
   * - V11
     - The plan's 68.1 ps for the byte-wise carry did not agree with its own ripple
       figures.
     - Minor
     - Synthesis chains the lower bytes' carry terms into each other, so the counter
       stays the ECO's longest new path in the clock domain; the run record names it
       with its slack.
     - The ECO's sign-off run: setup +56.4 ps, on the rebuilt cone of
       ``u_apb.pslverr_q``; the counters at +33.1 ps in the ECO's own timing. Passed
   * - V12
     - The chains grow, and the checks of chain length and order must hold the new ones.
     - Moderate
     - The plan states the new chain lengths, and the chain rules run on the ECO'd top.
     - Run G: the scan shift simulation passes on chains 14, 15 and 16 (1,442, 1,186 and
       434 flops) and every other chain; ``make check-chains`` passes. Passed
   * - V13
     - The interface gave the status snapshot's age as about eight ``pclk`` cycles. A
       snapshot dropped after a control write makes it up to fifteen, and two control
       writes less than twenty cycles apart up to twenty-one; the bench's ten-cycle rule
       failed on the final netlist.
     - Moderate
     - The interface now gives the age exactly: at most nine cycles, six more for each
       dropped snapshot, and the status wait after an APB reset at most seven cycles.
       The design is unchanged from release 1.1.
     - Bench run ``resets`` of the patched copy: 48 ``LINK_EN`` rewrites at random
       phases, each followed by count reads. Passed; two writes closer than twenty
       cycles are not exercised
   * - V14
     - The cones first reused nets of the frozen synthesized netlist by name, which
       repair had rebuilt, and then nets that matched on even random patterns only:
       the final netlist returned wrong status bits in gate simulation.
     - Serious
     - Registers are compared against the routed database's own netlist, on patterns
       whose inputs lean towards one or zero as well, and the cones are copied whole,
       with no net reused.
     - The ECO's sign-off run: ``gatesim``, ``equiv`` and ``rtl``. Passed
   * - V15
     - On the first layout, port 0's read-data minimum was -55.8 ps against -55 ps and
       ``sc_ready``'s margin 2.5 ps against 3.4 ps (run F). The partitions' clock pins
       came 1.6 to 2.3 ps earlier, as the removed cones' wires left the trunk's side,
       while the top's registers under the branch's second-level net came up to 6 ps
       later: the branch's input there, copies of leaf buffers for the notice
       registers on four sixth-level nets, clock nets routed again over new cells, and
       new wires beside held clock wires.
     - Serious
     - The ``clk`` branch starts at the trunk's split, the notice registers hang on a
       spine of it, new cells keep off the start's clock wires on M1 and M2, the
       start's signal wires are held during detailed routing and the clock nets are
       routed first and moved last, with their spacing rule.
     - Run G: port 0's read-data minimum -51.3 ps at SS, ``sc_ready``'s margin 4.9 ps,
       and the smallest budget margin 3.7 ps (port 0's read data) against release
       1.1's 3.4 ps. Passed
   * - V16
     - The new flops were clocked 13 ps after their neighbours (run F), where the
       issue asks for the arrival that the tree gives them.
     - Moderate
     - The branch copies the delay line and tree levels with one more delay buffer,
       its copies down to the second level stand together beside the first, and the
       notice registers' spine is six buffers long.
     - Run G's data: the new ``clk`` flops at 450.5 and 452.5 ps and the notice
       registers at 450.8 ps (means, SS) against their neighbours' 447.2 to 448.0 ps;
       the new ``pclk`` flops 4.3 ps after theirs. Passed
   * - W1
     - A copy of a held slot sampled one cycle before the slot's read set no error and
       was released later as the slot's next flit, with the copy's data; its link then
       returned a credit for a flit that its upstream never sent.
     - Serious
     - The scoreboard keeps a register of the entries freed at the last edge, which
       counts as held in the duplicate search and blocks the fill, and the head
       candidates refuse a notice for a slot just freed at W = 4 and 5.
     - Review run (its copies): 145 cases at windows 4, 5, 8 and 32, the copy on the
       holding link and another, the read on time and delayed. Passed; 40 failed on
       release 1.2's RTL
   * - W2
     - A refused control write ended without ``apb_pslverr`` when ``rst_n`` fell just
       after the refusal, and a refused ``WINDOW`` write then read back as applied,
       because the core reset cleared the acknowledge and refusal flops while the APB
       block still saw the acknowledge.
     - Serious
     - Neither flop has a reset. A command is acknowledged only when taken out of reset,
       and both flops clear when the request falls.
     - Control run (its refusals): every step of ``rst_n``'s fall through four kinds of
       refused write. Passed; 30 to 33 steps a sweep failed on release 1.2's RTL. The
       message model's variant with the old flops is caught
   * - W3
     - A single micro-batch on one link stayed under min(1, W/20) at W = 9 to 21, 23 and
       31, because the storage map put slots 7 and 8, and 15 and 16, in one bank.
     - Major
     - The bank is ``(s[1:0] + s[3:2] + m[1:0]) mod 4`` in the port and the release.
     - Single run: every W from 4 to 32 at min(1, W/20). Passed; 15 windows failed on
       release 1.2's RTL
   * - W4
     - With the flit counts in the top's RTL, the control block's notice registers
       capture the ports' write notices, and on release 1.3's first layout their hold
       requirement lay 9.5 ps after port 1's mean against the notices' minimum of 0.
     - Moderate
     - The notices' minimum is -30 ps, as for the status outputs that go to the same
       block.
     - Run H: the notices' budgets met in all port contexts, the least margin 25.2 ps
       (port 1, FF). Passed; two status minimums of the same block read as missed by
       -0.6 ps and less, which W7 explains
   * - W5
     - The port's extracted slews exceeded the 0.32 ns limit on 18 pins at SS (0.349 ns),
       on buffers that setup repair added after design repair.
     - Moderate
     - Design repair at the routing stage keeps 30% of the slew limit in hand and runs
       again after timing repair.
     - Sign-off ``electrical`` of every level on release 1.3's layouts. Passed
   * - W6
     - The release's floorplan sized its height from the synthesized area, so the added
       scoreboard register grew the outline to 15,442 um2 against its goal of 15,212.
     - Moderate
     - The release keeps the 71.280 um height fixed at RTL freeze, and the floorplan
       stops if the cells would fill more than 52% of it.
     - Sign-off ``goals`` of the release: 15,212 um2. Passed
   * - W7
     - Flat timing, the clock figures, the interface timing and the hold groups ran in
       an open timer that left every net across a partition's edge annotated in part
       and timed it with no wire (7,806 nets on release 1.3's layouts, the partitions'
       clock pins among them). It took each partition's clock early and each output
       across an edge as fast as an unloaded buffer, and read two status budgets as
       missed that the layouts met by 18.6 ps and more.
     - Serious
     - The figure scripts run in the layout tool's timer, which joins the two parts of
       such a net, and each fails where a driver is annotated in part.
     - Run I: 0 drivers annotated in part at every mode and corner, every partition
       budget met. The flat timing test runs the open timer and sees the new verdict
       fail (7,803 drivers in run I). Passed
   * - W8
     - The top's repair timed each partition from its timing views, whose arcs are the
       partitions' real delays, so nothing in the flow held the top to the budgets that
       the partitions were closed against.
     - Major
     - The top's repair on extracted wires times every partition output, then every
       input, at its budget wherever that is stricter than the real arc, and repairs
       hold where either falls short of its 5 ps margin (``flow/common/budgets.tcl``).
     - Run I's top: the budgets read 8.0 ps or more (hold) and 5.4 ps (setup) in the
       top's timing, within about 2 ps of flat timing's margins or under them but for
       the die's own pins (run record Release 1.3: partition budgets and hold cells).
       A scratch run with the margin at 9.5 ps repaired them to 10.9 ps or more.
       Passed
   * - W9
     - The top's hold cells took 1.05% of its cell area on release 1.3's layouts, over
       the 1.0% that release 1.2 held, since the top repaired hold to 10 ps after the
       tree and on the global routes, which read hold within 0.1 ps of its extracted
       wires.
     - Minor
     - The top repairs hold to the extracted-wire stage's 5 ps at every stage.
     - Cell figures of run I: 0.95% of the top's cell area (322 cells). Passed
   * - W10
     - The port's repairs after the tree and on the global routes padded hold against a
       clock and wires that the routed port no longer had, and turned 630 port buffers
       whole into delay cells; no later stage took padding back. On release 1.3's
       routed port the read data kept 30 to 94 ps of hold at FF against a 10 ps
       margin, and the port's hold cells took 9.15% of its cell area against the 7.30%
       stated before.
     - Moderate
     - The port's extracted-wire stage takes out or shrinks each hold cell, and makes
       each port buffer that repair turned into a delay cell plain again, wherever hold
       stays at 10 ps or more at SS and FF and setup does not fall under its margin,
       then routes the changed nets and repairs the ends then under 5 ps
       (``flow/common/hold_recovery.tcl``).
     - Cell figures of run J: 6.64% of the port's cell area (1,655 cells); sign-off of
       the port in run J: hold +6.0 ps, setup +41.9 ps. Passed; release 1.1's own 5.0%
       stays open
   * - W11
     - The top's hold repair after the tree and on the global routes also padded ends
       that met its margin: 315 hold cells on release 1.3's top, where every end met
       it, and 1,116 on a top laid out around the port of W10, where one scan link
       missed it by 7.1 ps (3.60% of the top's cell area).
     - Moderate
     - The top's repair at those stages pads only the ends under the margin
       (``hold_repair_misses_only``), and the extracted-wire stage's repair does so at every
       level.
     - Cell figures of run J: 0.02% of the top's cell area (5 cells); flat hold at FF
       +7.7 ps; sign-off of the top in run J: hold +5.0 ps. Passed
   * - W12
     - The top's extracted-wire stage stopped where setup missed a partition budget
       (-15.8 and -26.6 ps on a top laid out around the port of W10, both on port 3's
       scan links across the die), since the top's earlier repairs time the ports'
       real arcs, which such paths met with room.
     - Moderate
     - The stage repairs setup with the budgets in place where it falls under 15 ps,
       and stops only where a miss remains, before or after routing.
     - Scratch runs of the working build (run record Release 1.3: hold recovery): the
       two budgets repaired to +20.5 and +10.3 ps after routing. Run J's top: the
       budgets' setup read +22.4 ps or more and the repair did not run. Passed
