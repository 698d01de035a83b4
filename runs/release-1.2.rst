Release 1.2
===========

Second release run
------------------

The second release run of release 1.2 was made from commit 8970be3, which carries the
ECO'd top of commit beeb774 (``final.def`` ``2053b3b8...``). It ran from a fresh clone
of the repository beside the project's other folders, with an empty build folder, on
a machine of the same kind that held no build from earlier sessions, on 2026-12-27:

::

   make signoff SIGNOFF_FLAGS=--release      started 21:51:10, ended 00:52:48, exit 0
   make handoff                              started 00:52:48, ended 01:08:03, exit 0

The flow rebuilt every level from the RTL and the ECO from its patches. The
partitions' and release 1.1's top's ``final.def`` equal release 1.1's
(``b9c42b68...``, ``c0d6b583...``, ``a1d92a58...``), and the ECO'd top's equals the one
that the ECO's sign-off run of 12:46 read (``2053b3b8...``), so the layout of commit
beeb774 rebuilds bit for bit from a clean clone. The sign-off command ran at every
level with its release bars and without ``--record``, so its ``record`` check compared
each run's figures with ``runs/signoff.csv`` of that commit.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 61 s
   PASS  drc          3 of 3 items passed, 382 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS aff_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 186 s
   PASS  drc          3 of 3 items passed, 583 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS aff_release: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 50 s
   PASS  drc          3 of 3 items passed, 1601 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS mrigal_aff: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 66 s
   PASS  frozen       7 of 7 items passed, 93 s
   PASS  drc          3 of 3 items passed, 1904 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS mrigal_aff_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every figure script of ``make signoff`` passed on release 1.1's top and on the ECO'd
top, flat timing with every partition budget in all four port contexts among them, and
each failing case of the tests of the checks failed as it must, as did both broken
counters of ``make test-check-flits-wrap``; ``make signoff`` ended with exit 0. The
first release run's two misses, flat timing on the first layout and the stopped figure
loop, are thereby closed for the current layout.

Hand-off
~~~~~~~~

``make handoff`` wrote 62 files, whose checksums equal, file for file, those of
``runs/release-1.2-handoff.sha256``, which the working build's hand-off of 13:50 to
14:09 wrote at commit beeb774.

First release run
-----------------

The first release run of release 1.2 was made from commit aad1e85, whose ECO'd top is
the ECO's first layout (``final.def`` ``0c0f6e92...``, run F in the run record Link
flit counters ECO). Commit 8a5ffab and the commits after it changed the ECO stage, so
this run does not cover the ECO'd top of release 1.2 as it now stands; a second
release run, from the commit that carries the current layout, follows above. The
sign-off ran from a fresh clone of the repository at commit aad1e85 beside the
project's other folders, with an empty build folder, on 2026-12-27:

::

   make signoff SIGNOFF_FLAGS=--release      started 08:35:52, ended 12:19:53, exit 2
   make handoff                              started 12:19:53, ended 12:41:32, exit 0

The flow rebuilt every level from the RTL and the ECO from its patches. The partitions'
and release 1.1's top's ``final.def`` equal release 1.1's (``b9c42b68...``,
``c0d6b583...``, ``a1d92a58...``), and the ECO'd top's equals the one of the working
build that the ECO's sign-off run of 05:40 read (``0c0f6e92...``). The sign-off
command ran at every level with its release bars and without ``--record``, so its
``record`` check compared each run's figures with ``runs/signoff.csv`` of that commit.

Sign-off
~~~~~~~~

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 65 s
   PASS  drc          3 of 3 items passed, 514 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS aff_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 306 s
   PASS  drc          3 of 3 items passed, 663 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS aff_release: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 67 s
   PASS  drc          3 of 3 items passed, 2076 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS mrigal_aff: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 84 s
   PASS  frozen       7 of 7 items passed, 116 s
   PASS  drc          3 of 3 items passed, 2171 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS mrigal_aff_eco: 31 passed; not applicable: antenna, rebuilt, faults

Figure scripts
~~~~~~~~~~~~~~

On release 1.1's top every figure script of ``make signoff`` passed, each failing case
of the tests of the checks failing as it must. On the ECO'd top, flat timing failed on
port 0's read-data minimum alone (-55.8 ps against -55 ps at SS, the first layout's
miss), and the clock figures, interface timing, plain SDC and its failing case, cell
figures, scan shift and gate simulation with its bad copies passed. The loop on the
ECO'd top was stopped during its four-state reset check at 12:20, when a command that
stopped the working build's own figure run matched this run's process as well: the
four-state reset checks, the tests of the checks, the floorplan and abstract tests and
the chain rules did not run on the ECO'd top in this release run (they passed in run F
of the working build). ``make check-flits-wrap`` passed and ``make
test-check-flits-wrap`` failed on both broken counters, as it must. ``make signoff``
ended with exit 2 for these two reasons.

Hand-off
~~~~~~~~

``make handoff`` wrote 62 files, whose checksums equal, file for file, those of the
working build's hand-off of 06:46 to 07:07 at that commit, now kept as
``runs/release-1.2-first-handoff.sha256``.
