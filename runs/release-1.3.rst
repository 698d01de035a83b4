Release 1.3
===========

Release 1.3 mends three faults of release 1.2 against the Mrigal-AFF interface and the
requirements, and lays out every level again from the RTL. The mends are in ``rtl/``,
which now holds release 1.2's flit counters too, and the bench's tests and model go in
as ``bench/tb.patch`` and ``bench/model.patch`` on a copy of the frozen bench
(``make bench-sources``, ``build/bench/src``).

Faults and mends
----------------

Copy one cycle before the read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy of a held slot sampled one cycle before the slot's read set no error and was
later released as the slot's next flit, with its own side-band and data; the real next
flit was then taken as a duplicate, and the copy's link returned a credit for a flit
that its upstream never sent. The scoreboard compared the copy's notice, registered in
cycle 0 of the read, with the present bits, which the read's own edge had already
cleared, and the fill took the free entry. The scoreboard now keeps a register of the
entries freed at the last edge, which the duplicate search reads beside the present
bits and which masks the fill. The head candidates of the scheduler merge notices too:
at W = 4 the slot three after the head is the one freed last, and at W = 4 and 5 the
slots two and three after it are those freed by an advance of two, so the merge refuses
a notice for them in that cycle. A slot is held until cycle 0 of its read, as the
interface states (Flits).

Refused write cut by a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A control write that the core refused ended without ``apb_pslverr`` when ``rst_n``
fell 20.0 to 28.0 ns after the ``pclk`` edge that samples its setup phase, and a
refused ``WINDOW`` write then read back in ``CORE_STATE`` as applied. The core's reset
cleared its acknowledge and refusal flops while the APB block still saw the
synchronized acknowledge, so the APB block took ``pslverr`` from the cleared refusal
and patched its copy of the status with the refused value. Neither flop has a reset
now: a command is acknowledged only when the core takes it out of reset, and both flops
hold until the request falls. The refusal is therefore stable while the acknowledge is
high, which the qualified crossing of ``u_control.ctl_refused_q`` in the top's sign-off
configuration states.

Single-stream rate
~~~~~~~~~~~~~~~~~~

A single micro-batch on one link stayed below min(1, W/20) at W = 9 to 21, 23 and 31.
The storage map ``s[1:0] ^ s[3:2] ^ m[1:0]`` put slots 7 and 8, and 15 and 16, in one
bank, and at some windows the wrap as well. In a sequential stream those flits arrive
back to back, so the read of slot s met the write of slot s+1 in one SRAM cycle, the
release held the read a cycle by its bank rule, and the credit loop grew to 21 cycles
or more. The bank is now ``(s[1:0] + s[3:2] + m[1:0]) mod 4`` in the port and in the
release, so consecutive slots never share a bank. Only the wrap of the window at W = 8,
11, 14, 17, 24, 27 and 30 still puts slot W-1 in slot 0's bank, and the stream meets
the bound there too.

Tests
-----

Each new run fails on release 1.2's RTL and passes on release 1.3's. On release 1.2's
RTL with release 1.3's bench every run fails, because the model's bank follows the new
map; the failures below come from that RTL with the model's old bank function, so that
each run fails on its own fault.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2's RTL
     - Release 1.3's RTL
   * - ``copies`` (``+test=copies +seed=13``): copies of a held slot 3, 2 and 1 cycles
       before its read and a flit at cycle 0 of it, on the holding link and another,
       the read on time and held a cycle by a write to its bank, at W = 4, 5 and 8
     - fails 40 of 145 cases, every one a copy at cycle -1
     - passes 145 of 145
   * - ``refusals`` (``+test=refusals +seed=14``): refused ``WINDOW`` writes (2, and 16
       once the window is locked) and ``CREDIT_INIT`` writes (count 0, and a repeated
       init), ``rst_n`` falling for 40 ns at 0.25 ns steps from the setup phase to one
       ``pclk`` period past the transfer's end
     - fails, 30 to 33 steps of each sweep end without ``apb_pslverr``, all with the
       fall 20.00 to 28.00 ns after the setup edge
     - passes, every write ends with ``apb_pslverr`` and no status read shows a
       refused value
   * - ``single_stream`` (``+test=single_stream +seed=15``): one micro-batch in slot
       order on one link, the upstream spending each credit 13 cycles after it
       appears at the pin, 4,200 cycles counted after 600, every W from 4 to 32
     - fails at 15 windows, for example 0.762 flits a cycle at W = 16 against 0.796
     - passes at every window, each within 0.5% of min(1, W/20)

The lines of the first column's logs:

::

   BENCH FAIL 1206.102 ns: W 4, on-time read alone, copy of slot 0 on link 1 (other link) at cycle -1: slot 0 left 2 times in the first pass, expected 1
   BENCH FAIL 18578.137 ns: WINDOW write of 2, rst_n falling 20.00 ns after the setup edge: no pslverr
   BENCH FAIL 18608.137 ns: WINDOW write of 2, rst_n falling 20.00 ns after the setup edge: CORE_STATE 0x00000002 after the reset
   BENCH FAIL 59041.206 ns: single stream at window 16: 0.762 flits a cycle, below 0.796

.. list-table:: ``FIGURE single_stream_flits_per_cycle_wW``
   :header-rows: 1

   * - W
     - min(1, W/20)
     - Release 1.2's RTL
     - Release 1.3's RTL
   * - 4 to 8
     - W/20
     - W/20
     - W/20
   * - 12
     - 0.60
     - 0.571
     - 0.600
   * - 16
     - 0.80
     - 0.762
     - 0.800
   * - 17
     - 0.85
     - 0.773
     - 0.850
   * - 18
     - 0.90
     - 0.835
     - 0.900
   * - 19
     - 0.95
     - 0.905
     - 0.950
   * - 20
     - 1.00
     - 0.952
     - 1.000
   * - 21
     - 1.00
     - 0.919
     - 1.000
   * - 22, 24 to 30, 32
     - 1.00
     - 1.000
     - 1.000
   * - 23 and 31
     - 1.00
     - 0.920 and 0.934
     - 1.000

The bench changed in three more places. The checker now lets the model predict a
cycle's releases before it takes that cycle's flits, so a flit sampled at cycle 0 of
its slot's read is the slot's next flit, as the interface states, and not a duplicate.
The bench's clock places each edge at its own rounded time, so it runs at 0.8888 ns; it
ran at 0.888 ns before, because each half period rounded to 0.444 ns at the bench's
1 ps precision. The ``single`` run's bound rose from 94% to 99.5% of min(1, W/20).

Layout
------

Every level is laid out from the RTL by the flow of release 1.1, on commit 63f7858;
the flow's scripts changed in three places, each found on the first layouts.

* The control block's flit counts capture the ports' write notices. On the first
  layout their hold requirement lay 9.5 ps after port 1's mean clock at SS, where the
  port's write-notice minimum was 0, so flat timing failed that budget in port 1's
  context; the real hold slack of the path was +106.8 ps. The notices now have the
  status outputs' minimum of -30 ps, since they go to the same block (Mrigal-AFF
  partition budgets).
* Sign-off's electrical check read the port's slews over the 0.32 ns limit at SS: 18
  pins up to 0.349 ns on the first layout, then 12 and 3 scan enable pins at 0.3208 and
  0.3206 ns, every one behind a BUFx2 that setup repair had added on a net of 22 scan
  enables. The functional mode holds ``scan_en`` at 0, so the flow never timed those
  nets' slews. Design repair at the routing stage now keeps 30% of the slew limit and
  20% of the load limit in hand, runs again after timing repair, and frees ``scan_en``
  while it repairs; the extracted-wire stage repairs too where a slew comes within 10%
  of its limit, which did not happen on the released layouts.
* The release's floorplan sized its height from the synthesized area, so the added
  scoreboard register took it to 72.360 um, 15,442 um2 against the outline goal of
  15,212, and the release's sign-off failed ``goals``. The outline is now the 71.280 um
  height fixed at RTL freeze; the cells and port buffers fill 49.5% of it at the
  floorplan.

With the release back at its outline, the top's layout changed again, and two status
budgets of the partitions are missed in flat timing by less than a picosecond:
port 2's status minimum is -30.0 ps against -30 ps at SS (``st_last_tag[9]``), and the
release's is -0.6 ps against 0 at FF (``st_err_duplicate[0]``). Both capture in the
control block's status snapshot registers, which the top's tree clocks about 55 ps
after the ports' mean at SS. The real hold slack of those paths in flat timing is
+45.1 ps or more at SS and +13.8 ps or more at FF. The top's hold repair times the
partitions' real outputs from their timing views, not their budgets, so nothing in the
flow holds these paths to the budgets; earlier layouts of release 1.3 had the same
margins between -0.9 and +7.7 ps. They stand as misses of release 1.3 (README, Open
and unchecked).

Run H, the figure scripts of ``make signoff`` on the released layouts, started at 00:55
on 2026-12-28. Against release 1.2 (run G and its sign-off runs):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Flat setup at SS, hold at SS and FF
     - +33.7, +29.2, +9.0 ps
     - +40.1, +26.7, +1.9 ps
   * - Least partition budget margin
     - 3.7 ps (port 0's read data)
     - -0.6 ps (the release's status at FF) and -0.0 ps (port 2's status at SS);
       the rest 1.2 ps or more
   * - ``sc_ready`` at the release, SS (budget -30 ps)
     - -25.1 ps
     - -25.2 ps
   * - Clock insertion and skew at SS
     - 434.3 to 497.3 ps, 63.0 ps
     - 440.0 to 487.7 ps, 47.7 ps
   * - Cells, SLVT, hold buffers
     - 118,489, 5.79%, 3.42%
     - 121,520, 8.43%, 4.31%
   * - Hold buffers of the port, the release and the top
     - 7.30%, 0.15%, 0.75%
     - 9.15%, 0.16%, 1.05%
   * - Scan chains
     - 17, 434 to 1,690 flops
     - 17, 434 to 1,727 flops
   * - Release's outline, top's die
     - 15,211.7 and 174,919 um2
     - 15,211.7 and 174,919 um2

The release's clock pin is reached 307.9 ps after the die's pin at SS (310.2 ps in
release 1.2, against its 300 ps budget and 20 ps room), the ports' 224.0 to 233.1 ps.

Run H passed every figure script but two. Flat timing failed on the two status
minimums above and passed every other item. ``make check-chains`` stopped on the
release, whose settings no longer name the utilization that the floorplan check reads;
with the check reading a fixed outline (commit d8b3ed5), the chain rules passed on every
routed level at 01:39. Each failing case of the tests of the checks failed as it must,
and so did the three bad copies of ``make test-sim-gates`` and both broken counters of
``make test-check-flits-wrap``.

::

   FAIL budget/func/ss/u_port2/output_min/st_* -30.0 ps at st_last_tag[9], budget -30
   FAIL budget/func/ff/u_release/output_min/st_* -0.6 ps at st_err_duplicate[0], budget 0
   PASS clock_insertion/mrigal_aff/func/ss 487.7 ps, limit 600
   PASS clock_skew/mrigal_aff/func/ss 47.7 ps, limit 100
   PASS hold_buffers 4.31% of 18192.1 um2 (10087 cells), limit 10%
   PASS slvt 8.43% of 121520 cells, limit 35%
   scan_flush: mrigal_aff, every chain shifts
   reset_x: every run passed

Sign-off
--------

The sign-off command with ``--record`` ran at every level on these layouts, level by
level as ``make signoff`` runs it: the port from 23:58 on 2026-12-27 (SIGNOFF PASS, 28
checks, setup +34.2 ps, hold +9.4 ps), the release from 00:46 (27 checks, +31.5 ps,
+9.9 ps) and the top from 01:11 (29 checks, +112.9 ps, +8.5 ps, IR drop 1.27%) on
2026-12-28. The bench of every level ran the new cases (``bench`` 15 of 15 at the
partitions, 16 of 16 at the top). The release's first run, at 00:08 on its first
outline, failed ``goals`` alone. The excerpts are in the run record Sign-off runs.
``make ci`` on a clean clone of commit 63f7858 with an empty ``HOME`` (01:04 to 01:21)
ended ``5 passed, 0 failed``, and so did it on commit 0e82ec8 (01:45 to 02:04).

Hand-off
--------

``make handoff`` in the working build (01:45 to 02:04 on 2026-12-28) wrote 62 files:
GDS, DEF, netlist, SPEF, LEF, Liberty at SS, TT and FF, plain SDC for each mode and
corner, scan chain order and clock reports of every level, and the top's interface
timing table. Their checksums are ``runs/release-1.3-first-handoff.sha256`` (renamed
when the top was laid out again). Every file differs from release 1.2's, since every
level was laid out again.

What failed or went unchecked
-----------------------------

* Two status minimums of the partitions, by -0.6 ps and less (above).
* The port's hold cells, 9.15% of its cell area against release 1.1's 7.30% and its
  target of 5.0%: 1,591 cells on the link ends (1,295 in release 1.1) and 525 on the
  read data's outputs. Why the new placement needs more has not been traced.
* The top's hold cells take 1.05% of its cell area, over the 1.0% that release 1.2
  held.
* No release run of release 1.3 from a clean clone has been made.
* The release's mutant 25 (``window_last[1]`` stuck at 1 in the scheduler's test for
  W = 4) survives; it differs only at W = 2, which the core refuses.

Afterwards
----------

The run record Release 1.3: partition budgets and hold cells traced the misses above.
The two status minimums were never missed: the figure scripts' open timer left every
net across a partition's edge without its wires, and in the layout tool's timer, which
the scripts now run in, the layouts of commit 63f7858 meet every partition budget (least
margin 4.9 ps). The top's repair now times the partitions at their budgets, and repairs
hold to 5 ps at every stage, which took its hold cells to 0.95%; the top is the only
level laid out again (commit 90fb506). The port's hold cells stay at 9.15%, with their
cause traced and five attempts judged. ``runs/release-1.3-first-handoff.sha256`` keeps
the checksums of the hand-off above, which the new top replaces.
