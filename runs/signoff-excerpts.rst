Sign-off runs
=============

Excerpts of the whole sign-off runs of each level. Each run read the level's layout as
it stood at its start. The release runs are in the run records Release 1.0, Release
1.1 and Release 1.2.

Sign-off with --record, release 1.3
-----------------------------------

``signoff run signoff/LEVEL.toml -j 8 --record --out build/signoff/LEVEL.full`` at
every level on release 1.3's layouts of commit 63f7858, as ``make signoff`` runs it,
on 2026-12-27 and 28 (run record Release 1.3).

Port (``aff_port``), 23:58 to 00:08:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 64 s
   PASS  slack        36 of 36 items passed, 65 s
   PASS  bench        15 of 15 items passed, 359 s
   PASS  ir           2 of 2 items passed, 370 s
   PASS  drc          3 of 3 items passed, 553 s
   PASS  mutants      2 of 2 items passed, 616 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS aff_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +34.2 ps, hold +9.4 ps at FF, power 49.6 mW, IR drop 0.55%, mutants 29
of 30 and 14 of 20 in control logic.

Release (``aff_release``), 00:46 to 01:11:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 151 s
   PASS  slack        30 of 30 items passed, 153 s
   PASS  bench        15 of 15 items passed, 598 s
   PASS  drc          3 of 3 items passed, 690 s
   PASS  mutants      2 of 2 items passed, 864 s
   PASS  ir           2 of 2 items passed, 890 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS aff_release: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Figures: setup +31.5 ps, hold +9.9 ps at FF, power 34.2 mW, IR drop 0.40%, die area
15,212 um2, mutants 29 of 30 and 20 of 20 in control logic. An earlier run of 00:08,
on the release's first outline of 15,442 um2, failed ``goals`` alone.

Top (``mrigal_aff``), 01:11 to 01:41:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 48 s
   PASS  slack        39 of 39 items passed, 48 s
   PASS  bench        16 of 16 items passed, 382 s
   PASS  ir           2 of 2 items passed, 594 s
   PASS  lvs          7 of 7 items passed, 614 s
   PASS  mutants      2 of 2 items passed, 960 s
   PASS  drc          3 of 3 items passed, 1824 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mrigal_aff: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +112.9 ps, hold +8.5 ps at FF (timed by the partitions' Liberty views),
power 242.4 mW for the whole chip, IR drop 1.27% (VSS, at the release), die area
174,919 um2, mutants 30 of 30 and 19 of 20 in control logic.

Sign-off with --record, release 1.2's top (the ECO)
---------------------------------------------------

``signoff run signoff/mrigal_aff_eco.toml -j 8 --record --out
build/signoff/mrigal_aff_eco.full`` at commit beeb774, 12:46 to 13:22 on 2026-12-27,
on the ECO'd top of run G (run record Link flit counters ECO). The partitions and
release 1.1's top are those of the runs below, bit for bit.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 79 s
   PASS  slack        39 of 39 items passed, 85 s
   PASS  frozen       7 of 7 items passed, 136 s
         note: placement: frozen.except allows 513 changes
         note: clock_tree: frozen.except allows 439 changes
   PASS  bench        16 of 16 items passed, 439 s
   PASS  ir           2 of 2 items passed, 854 s
   PASS  lvs          7 of 7 items passed, 884 s
   PASS  mutants      2 of 2 items passed, 1210 s
   PASS  drc          3 of 3 items passed, 2170 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mrigal_aff_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Recorded figures: setup +56.4 ps, hold +8.8 ps, IR drop 1.42%, cells added 1,931,
removed 513, moved 0, nets rerouted 3,764.

The same command at commit 8a5ffab (11:40 to 12:18) ended in SIGNOFF FAIL on
``electrical`` alone: three pins over the 0.32 ns slew limit at SS (``eco_cell_161/A1``
0.340 ns, ``eco_cell_99/A1`` 0.333 ns, ``eco_cell_640/A`` 0.322 ns), on two outputs of
new shadow registers, which commit beeb774 mended. At commit 0d66dc9 (05:40 to 06:20),
on the ECO's first layout, it ended in SIGNOFF PASS with 30 checks: setup +74.8 ps,
hold +8.5 ps, IR drop 1.26%, cells added 1,882, removed 513, moved 0, nets rerouted
3,528.

Sign-off with --record, release 1.1's layouts with the chains ordered on the tree
---------------------------------------------------------------------------------

The sign-off command with ``--record`` at every level on 2026-12-26, level by level as
``make signoff SIGNOFF_FLAGS=--record`` runs it (``signoff run signoff/LEVEL.toml -j 8
--record --out build/signoff/LEVEL.full``), in the working build at commit 2416281, on
the layouts that the figure scripts of run E read (run record Scan order on the clock
tree): port 21:48, release 21:57, top 22:27 to 22:59. Each level's run wrote its
figures to ``runs/signoff.csv``.

::

   PASS  slack        36 of 36 items passed, 82 s
   PASS  power        3 of 3 items passed, 288 s
   PASS  ir           2 of 2 items passed, 456 s
   PASS  drc          3 of 3 items passed, 524 s
   PASS  mutants      2 of 2 items passed, 535 s
   SIGNOFF PASS aff_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        30 of 30 items passed, 219 s
   PASS  drc          3 of 3 items passed, 765 s
         note: the deck ran on 36 of the die's 176 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 785 s
   PASS  ir           2 of 2 items passed, 997 s
   SIGNOFF PASS aff_release: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  slack        39 of 39 items passed, 62 s
   PASS  ir           2 of 2 items passed, 663 s
   PASS  mutants      2 of 2 items passed, 887 s
         note: survivor 98 (control): rtl/aff_top_control.sv:193: 'sts_req_sync && !sts_ack_q' stuck at 1 as the condition of 'if (sts_req_sync && !sts_ack_q) begin', in the logic of u_control.sts_last_tag
   PASS  drc          3 of 3 items passed, 1921 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mrigal_aff: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Recorded figures against release 1.0's: port setup +19.7 ps (+17.5), hold +9.3 ps
(+10.1), power 48.5 mW (48.9), IR drop 0.62% (0.68%); release setup +31.8 ps (+50.6),
hold +9.7 ps (+9.0), IR drop 0.53% (0.47%), routed wire 541,548 um; top setup +115.1 ps
(+122.3), hold +8.8 ps (+9.5), power 237.3 mW (238.8), IR drop 1.26% (1.25%).

make signoff of 16:53, release 1.1's layouts
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on 2026-12-26 at commit 5c20440, in the working
build, on the layouts that the figure scripts of run D read (run record Port hold cells
at their cause). Its loop of figure scripts was stopped once the three sign-off runs had
ended, since the same scripts had already passed beside them in run D. Each level's run
wrote its figures to ``runs/signoff.csv``.

::

   PASS  slack        36 of 36 items passed, 57 s
   PASS  drc          3 of 3 items passed, 447 s
   PASS  mutants      2 of 2 items passed, 449 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS aff_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        30 of 30 items passed, 342 s
   PASS  drc          3 of 3 items passed, 721 s
   PASS  mutants      2 of 2 items passed, 749 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS aff_release: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  slack        39 of 39 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 897 s
         note: survivor 98 (control): rtl/aff_top_control.sv:193: 'sts_req_sync && !sts_ack_q' stuck at 1 as the condition of 'if (sts_req_sync && !sts_ack_q) begin', in the logic of u_control.sts_last_tag
   PASS  drc          3 of 3 items passed, 1987 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mrigal_aff: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Recorded figures against release 1.0's: port setup +35.5 ps (+17.5), hold +9.3 ps
(+10.1), power 48.5 mW (48.9), IR drop 0.61% (0.68%); release setup +50.4 ps (+50.6),
hold +7.4 ps (+9.0), IR drop 0.53% (0.47%); top setup +117.7 ps (+122.3), hold +9.1 ps
(+9.5), power 237.7 mW (238.8), IR drop 1.25%. Mutants as in release 1.0: port 28 of 30
and 14 of 20 with the same eight survivors, release 30 and 20, top 30 and 19 of 20.

make signoff of 08:54, with the outline goals
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on 2026-12-26 at commit fd6ff0c, in the working
build, whose layouts are those of run C. It is the first run with the outline goals of
the limits (``die_area_um2`` at every level) and with the SRAM model's bank clock gate
check in the testbench. Each level's run wrote its figures to ``runs/signoff.csv``,
which came out unchanged.

::

   PASS  mutants      2 of 2 items passed, 505 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS aff_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 678 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS aff_release: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  slack        39 of 39 items passed, 41 s
   PASS  mutants      2 of 2 items passed, 660 s
         note: survivor 98 (control): rtl/aff_top_control.sv:193: 'sts_req_sync && !sts_ack_q' stuck at 1 as the condition of 'if (sts_req_sync && !sts_ack_q) begin', in the logic of u_control.sts_last_tag
   PASS  drc          3 of 3 items passed, 1485 s
         note: the deck ran on 358 of the die's 1786 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS mrigal_aff: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals read ``die_area_um2 27231 (at most 27232)`` at the port, ``15212 (at most
15212)`` at the release, and ``1.7492e+05 (at most 1.7492e+05)`` with
``bench_release_flits_per_cycle 2 (at least 2)`` at the top. Mutants: port 28 of 30 and
14 of 20, release 30 and 20, top 30 of 30 and 19 of 20. The top's mutant 17, a survivor
in every earlier run, now fails on the SRAM model's check. Setup, hold, power and IR
drop equal those of the run of 05:37 below.

make signoff of 05:37, from a clean checkout
--------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the repository at commit
a54ac7c (2026-12-26), with an empty build folder. The flow rebuilt every level from the
RTL; its DEF, netlists and GDS equal, byte for byte, those of the final layouts of
22:14 (port) and 01:18 (release) on 2026-12-25 and 03:21 (top) on 2026-12-26, whose
partition abstracts carry the via cuts of their outer micron (run record Top cut
spacing at the release's edges). Each level's run wrote its figures to
``runs/signoff.csv``.

Port and release, with the same checks and figures as in the run of 01:25 below apart
from the mutants that the new testbench checks catch:

::

   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS aff_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS aff_release: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The port caught 28 of 30 mutants over all modules and 14 of 20 in control logic, the
release 30 and 20. Top (``mrigal_aff``):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  parasitics   3 of 3 items passed, 75 s
   PASS  electrical   13 of 13 items passed, 76 s
   PASS  corners      11 of 11 items passed, 77 s
   PASS  slack        39 of 39 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  placement    4 of 4 items passed, 86 s
   PASS  grid         7 of 7 items passed, 194 s
   PASS  bench        16 of 16 items passed, 304 s
   PASS  crossings    7 of 7 items passed, 329 s
   PASS  rtl          6 of 6 items passed, 456 s
   PASS  power        4 of 4 items passed, 472 s
   PASS  coverage     3 of 3 items passed, 492 s
   PASS  macros       11 of 11 items passed, 492 s
   PASS  clocks       16 of 16 items passed, 541 s
   PASS  gatesim      24 of 24 items passed, 541 s
   PASS  exceptions   3 of 3 items passed, 542 s
   PASS  constrained  19 of 19 items passed, 542 s
   PASS  sdc          21 of 21 items passed, 553 s
   PASS  routing      6 of 6 items passed, 681 s
   PASS  ir           2 of 2 items passed, 764 s
   PASS  lvs          7 of 7 items passed, 826 s
   PASS  mutants      2 of 2 items passed, 1011 s
         note: survivor 17 (all): rtl/lib/aff_clock_gate.sv:9: u_port0.g_bank[0].u_bank.u_gate.test_enable stuck at 1 at pin SE of u_port3.g_bank[3].u_bank.u_gate.u_icg
         note: survivor 98 (control): rtl/aff_top_control.sv:193: 'sts_req_sync && !sts_ack_q' stuck at 1 as the condition of 'if (sts_req_sync && !sts_ack_q) begin', in the logic of u_control.sts_last_tag
   PASS  drc          3 of 3 items passed, 2193 s
         note: the deck ran on 358 of the die's 1786 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS mrigal_aff: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup slack +122.3 ps, hold slack +9.5 ps at FF (timed by the partitions'
Liberty views), power 238.8 mW for the whole chip with each partition counted by its own
run, IR drop 1.25% on VSS, 29 of 30 and 19 of 20 mutants caught. The survivors are
discussed in Coverage and mutants of the specification. The same layouts had passed in
``make signoff`` of 03:49 at commit 449f120, with the testbench before its mutant
checks.

make signoff of 01:25, from a clean checkout
--------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the repository at commit
763469d, with an empty build folder. The flow rebuilt every level from the RTL; its
DEF, netlists and GDS equal, byte for byte, those of the final layouts of 22:14
(port), 01:18 (release) and 01:20 (top). Each level's run wrote its figures to
``runs/signoff.csv``, so ``record`` reads N/A in these runs.

Port (``aff_port``):

::

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  macros       7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  power        3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS aff_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures: setup slack +17.5 ps, hold slack +10.1 ps at FF, power 48.9 mW (SRAMs counted at
4 mW each), IR drop 0.68% on VDD, 13,399 placed cells, utilization 53.7%, mutants 90%,
lines and branches 100%.

Release (``aff_release``):

::

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          5 of 5 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   SIGNOFF PASS aff_release: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Figures: setup slack +50.6 ps, hold slack +9.0 ps at FF, power 33.7 mW, IR drop 0.47%,
54,240 placed cells, utilization 52.2%, lines and branches 100%.

Top (``mrigal_aff``):

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 5 items passed
           fail rule/V4.S.1-2-3: 154 of 'Min. spacing between V4 : 33nm' at (157.07, 81.78) in mrigal_aff, (157.98, 81.78) in mrigal_aff, (149.39, ...
           fail rule/V5.S.1-2-3: 92 of 'Min. spacing between V5 : 33nm' at (126.61, 65.10) in mrigal_aff, (126.61, 65.49) in mrigal_aff, (126.61, 6...
   PASS  levels       2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF FAIL mrigal_aff (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup slack +122.3 ps, hold slack +9.5 ps at FF (timed by the partitions'
Liberty views), power 238.8 mW for the whole chip with each partition counted by its own
run, IR drop 1.25% on VSS. The ``drc`` failure is open (``signoff/pending``, README
Status).

make signoff of 23:57, from a clean checkout
--------------------------------------------

The same at commit 3064a7b, on the layouts of 22:14 (port), 22:15 (release) and 22:16
(top). The port and the release passed; the top's run failed ``ir`` (2.367% at the
release, run record Top static drop at the release) and was stopped before its end.

Port (``aff_port``), 6.6 minutes:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aff_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures: setup slack +17.5 ps (``lnk_data[83]`` to its input register), hold slack
+10.1 ps at FF, power 48.9 mW (SRAMs counted at 4 mW each), IR drop 0.68% on VDD,
clock-pin slew 30.8 ps, skew at the port registers 12.1 ps, 13,399 placed cells,
utilization 53.7%, mutants 90%, lines and branches 100%.

Release (``aff_release``), 28.7 minutes, the last 15 in the single-threaded timing
audits:

::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aff_release: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Figures: setup slack +54.7 ps, hold slack +7.4 ps at FF, power 33.8 mW, IR drop 0.53%
on VSS (0.50% on VDD), clock-pin slew 24.2 ps, skew at the port registers 4.3 ps,
54,531 placed cells, utilization 52.4%, mutants 93.3%, lines and branches 100%.


Earlier runs
------------

These judged layouts that have since been rebuilt.

Release, run of 20:58 on the routed layout of 19:53
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check but ``record`` passed. The run was not made with ``--record``, so
``runs/signoff.csv`` still has no row for the release.

::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL aff_release (not signed off): 26 passed; failed: record

Figures: setup slack +29.7 ps, hold slack +8.8 ps, power 33.8 mW (estimate: SRAM
power is counted at 4 mW a macro), IR drop 0.40%, clock skew at the port registers
12.2 ps, clock-pin slew 24.0 ps, 45,780 synthesized and 54,621 placed cells,
utilization 52.2%.

Top, run of 20:02 on the routed layouts of 20:00
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   PASS  slack        39 of 39 items passed
   PASS  clocks, electrical, drc, lvs, equiv, power, ir, bench, gatesim, coverage, mutants
   FAIL  structure    17 unread inputs not listed (apb_paddr[1:0], apb_pwdata[31:17])
   FAIL  crossings    263 crossings with no [[crossing]] entry
   FAIL  routing      rules/Lef58EolKeepOut/M4 368, M5 1812, M6 384
   FAIL  levels       no run of its own has judged this GDS (aff_port, aff_release)
   ERROR record       runs/signoff.csv has no row for mrigal_aff
   SIGNOFF FAIL mrigal_aff (not signed off): 25 passed

Figures: setup slack +127.3 ps, hold slack +7.5 ps, power 9.3 mW of the top's own
cells, IR drop 0.92%. The unread APB bits and the crossings were then listed in the
top's configuration, and ``--only structure,crossings`` passed both. The routing
markers lie where top wires end beside the release's edge pins, which the router did
not see in the release's abstract. They are open.

Port, run of 18:12 on the routed layout of 18:04
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every layout, timing and deck group passed (slack: setup +77.5 ps, hold +9.7 ps). The
bench still failed on the release order that the signed compare caused, so bench,
coverage, mutants, gatesim, power and ir failed with it. The port's layout has been
rebuilt since, and its whole run on the latest layout has not been made.
