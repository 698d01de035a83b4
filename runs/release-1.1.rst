Release 1.1
===========

Second release run
------------------

Release 1.1 is the change of commits 5c20440 (the top's clock branches for the ports
and the budgets derived again) and 2416281 (the chains ordered on the clock tree), with
the documents and records of commit cca3a03, from which the release run started. The
run records Port hold cells at their cause and Scan order on the clock tree give the
changes and their figures against release 1.0. The sign-off ran from a fresh clone of
the repository at commit cca3a03 beside the project's other folders, with an empty
build folder, on 2026-12-26 and 2026-12-27:

::

   make signoff SIGNOFF_FLAGS=--release      started 23:25:35, ended 02:04:24 (2026-12-27), exit 0
   make handoff                              started 02:04:24, ended 02:21:24, exit 0

The flow rebuilt every level from the RTL. Its DEF, netlists and GDS equal, byte for
byte, those of the working build that run E and the sign-off runs with ``--record`` of
21:48 to 22:59 read. The sign-off command ran at every level with its release bars and
without ``--record``, so its ``record`` check compared each run's figures with
``runs/signoff.csv``, and ``lock`` compared the project's testbench, models and limits
with the locked ones. ``signoff/pending`` holds one row under the project's own key
(``port_hold_cells``), which the command does not judge.

A first attempt at this run, from a clone in a folder of its own outside the project's
tree (23:03), was stopped after its port level: with no locked limits beside it, its
``lock`` check was not applicable. The run below started again from a clone beside
them and an empty build folder.

Sign-off
~~~~~~~~

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 68 s
   PASS  drc          3 of 3 items passed, 524 s
   PASS  mutants      2 of 2 items passed, 534 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS aff_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 485 s
   PASS  drc          3 of 3 items passed, 851 s
   PASS  ir           2 of 2 items passed, 997 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS aff_release: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 80 s
   PASS  clocks       16 of 16 items passed, 528 s
   PASS  gatesim      24 of 24 items passed, 506 s
   PASS  ir           2 of 2 items passed, 750 s
   PASS  lvs          7 of 7 items passed, 841 s
   PASS  mutants      2 of 2 items passed, 1082 s
         note: survivor 98 (control): rtl/aff_top_control.sv:193: 'sts_req_sync && !sts_ack_q' stuck at 1 as the condition of 'if (sts_req_sync && !sts_ack_q) begin', in the logic of u_control.sts_last_tag
   PASS  drc          3 of 3 items passed, 2392 s
         note: the deck ran on 358 of the die's 1786 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS mrigal_aff: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off runs ended at 01:00 on 2026-12-27 with SIGNOFF PASS at every level.
``make signoff`` then ran the project's figure scripts one after another on this clone,
from 01:00 to 02:04, and every one passed: flat timing (setup +38.8 ps at SS, hold
+29.2 ps at SS and +9.0 ps at FF, every partition budget in all four port contexts),
the clock figures of every level and both partitions' clock reports, the interface
timing, the plain SDC check, the cell figures (hold cells 7.30%, 0.15% and 0.78%, 3.42%
in all), the scan shift of all 17 chains, the clock-gate checks, the four-state reset
checks, the chain rules on every routed level, and the failing case of each script,
each of which failed as expected.

Hand-off
~~~~~~~~

``make handoff`` ran its own prerequisites again on this clone: the clock figures, both
partitions' clock reports, the top's interface timing, whose table equals that of run E
in the integration notes, and the plain SDC files with their check (every item
passed). It wrote 59 files to ``build/handoff``: for every level its GDS, DEF, netlist,
SPEF, LEF, Liberty at SS, TT and FF, plain SDC for both modes at SS, TT and FF and clock
reports, and the top's interface timing table. Their checksums are in
``runs/release-1.1-handoff.sha256``, a copy of the ``SHA256SUMS`` that ``make handoff``
wrote.

DRC windows
~~~~~~~~~~~

The top's default draw reads the same 358 windows in every run. One more draw of
release 1.1's top, ``signoff run signoff/mrigal_aff.toml --only drc --seed 11 -j 4``
in the working build (23:47 to 00:49, beside the release run), passed with no marker
and read 202 windows that the default draw does not; ``make check-drc-windows`` counts
560 of the 1,786 windows read on release 1.1's top, and 1,226 not read.

First release run
-----------------

The first release run of release 1.1 was made from the layouts of commit 5c20440. It
signed off every level, but two of the job's own targets were missed on those layouts,
and the release's was met only by the chains ordered on the clock tree (run record Scan
order on the clock tree); the second release run above replaces it. Its record follows
as it was written.

Release 1.1's first release run is the change of commit 5c20440 (the top's clock branches for the ports and
the budgets derived again) with the documents and records of commit 40cd7aa, from which
the release run started. The run record Port hold cells at their cause gives the change
and its figures against release 1.0. The sign-off ran from a fresh clone of the
repository at commit 40cd7aa with an empty build folder, on 2026-12-26:

::

   make signoff SIGNOFF_FLAGS=--release      started 18:17:18, stopped 20:07:26 in its figure scripts, see below
   make handoff                              started 20:07:26, ended 20:20:38, exit 0

The flow rebuilt every level from the RTL. Its DEF, netlists and GDS equal, byte for
byte, those of the working build that run D and ``make signoff`` of 16:53 read. The
sign-off command ran at every level with its release bars and without ``--record``, so
its ``record`` check compared each run's figures with ``runs/signoff.csv``, and ``lock``
compared the project's testbench, models and limits with the locked ones.
``signoff/pending`` holds two rows under the project's own keys (``port_hold_cells``
and ``release_hold_cells``), which the command does not judge.

Sign-off
~~~~~~~~

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 619 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS aff_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 860 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS aff_release: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 67 s
   PASS  clocks       16 of 16 items passed, 522 s
   PASS  gatesim      24 of 24 items passed, 528 s
   PASS  ir           2 of 2 items passed, 747 s
   PASS  lvs          7 of 7 items passed, 830 s
   PASS  mutants      2 of 2 items passed, 1108 s
         note: survivor 98 (control): rtl/aff_top_control.sv:193: 'sts_req_sync && !sts_ack_q' stuck at 1 as the condition of 'if (sts_req_sync && !sts_ack_q) begin', in the logic of u_control.sts_last_tag
   PASS  drc          3 of 3 items passed, 2384 s
         note: the deck ran on 358 of the die's 1786 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS mrigal_aff: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off runs ended at 19:57 with SIGNOFF PASS at every level. ``make signoff``
then starts the project's figure scripts one after another; of them the flat timing
(every item passed at SS and FF in both modes: setup +36.3 ps at SS, hold +27.5 ps at
SS and +7.6 ps at FF), the clock figures of every level and both partitions' clock
reports (every item passed) ran before the loop was stopped at 20:07, in its
interface timing, so that the release could land within the session. The scripts that
did not run in the release run (interface timing, which ``make handoff`` runs again,
the plain SDC check, cell figures, scan shift, the clock-gate and four-state reset
checks and the failing cases of every script) had passed in run D on layouts that are
byte for byte those of this run; they were not run again on this clone.

Hand-off
~~~~~~~~

``make handoff`` ran its own prerequisites again on this clone: the clock figures, both
partitions' clock reports (the port's new tree and branches included), the top's
interface timing, whose table equals that of run D in the integration notes, and the
plain SDC files with their check (every item passed). It wrote 59 files to
``build/handoff``: for every level its GDS, DEF, netlist, SPEF, LEF, Liberty at SS, TT
and FF, plain SDC for both modes at SS, TT and FF and clock reports, and the top's
interface timing table. Their checksums are in ``runs/release-1.1-first-handoff.sha256``, a
copy of the ``SHA256SUMS`` that ``make handoff`` wrote.

Unchecked
~~~~~~~~~

* The port's hold cells take 7.87% of its cell area against this release's own target
  of 5.0%, and the release's 0.74% against 0.71% (``signoff/pending``).
* The DRC deck read 358 of the top's 1,786 windows in the release run; no further draw
  has read release 1.1's top.
* The items of release 1.0 that stay open are those under Open and unchecked in the
  README.
