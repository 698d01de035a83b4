Release 1.0
===========

Release 1.0 is commit 9c70756. Its sign-off ran from a fresh clone of the repository at
that commit with an empty build folder, on 2026-12-26:

::

   make signoff SIGNOFF_FLAGS=--release      started 09:56:54, ended 11:48:05, exit 0
   make handoff                              started 11:48:05, ended 11:59:21, exit 0

The flow rebuilt every level from the RTL. Its DEF, netlists and GDS equal, byte for
byte, those of the final layouts of 22:14 (port) and 01:18 (release) on 2026-12-25 and
03:21 (top) on 2026-12-26. The sign-off command ran at every level with its release
bars and without ``--record``, so its ``record`` check compared each run's figures with
``runs/signoff.csv``, and ``lock`` compared the limits with the locked ones.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 417 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS aff_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 643 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS aff_release: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top (``mrigal_aff``):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 45 s
   PASS  parasitics   3 of 3 items passed, 47 s
   PASS  electrical   13 of 13 items passed, 49 s
   PASS  slack        39 of 39 items passed, 49 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  corners      11 of 11 items passed, 53 s
   PASS  crossings    7 of 7 items passed, 58 s
   PASS  rtl          6 of 6 items passed, 130 s
   PASS  grid         7 of 7 items passed, 187 s
   PASS  bench        16 of 16 items passed, 228 s
   PASS  power        4 of 4 items passed, 318 s
   PASS  gatesim      24 of 24 items passed, 319 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  macros       11 of 11 items passed, 339 s
   PASS  clocks       16 of 16 items passed, 362 s
   PASS  exceptions   3 of 3 items passed, 362 s
   PASS  constrained  19 of 19 items passed, 363 s
   PASS  sdc          21 of 21 items passed, 372 s
   PASS  routing      6 of 6 items passed, 492 s
   PASS  ir           2 of 2 items passed, 506 s
   PASS  lvs          7 of 7 items passed, 597 s
   PASS  mutants      2 of 2 items passed, 716 s
         note: survivor 98 (control): rtl/aff_top_control.sv:193: 'sts_req_sync && !sts_ack_q' stuck at 1 as the condition of 'if (sts_req_sync && !sts_ack_q) begin', in the logic of u_control.sts_last_tag
   PASS  drc          3 of 3 items passed, 1814 s
         note: the deck ran on 358 of the die's 1786 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS mrigal_aff: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure script then passed with the figures of run C: flat setup +44.7 ps at SS,
flat hold +28.3 ps at SS and +9.3 ps at FF, insertion up to 488.3 ps at SS and 333.1 ps
at FF, skew 60.1 and 50.5 ps, utilization 53.72% and 52.18%, hold cells 5.20% in all,
SLVT 10.79%, every scan chain shifted through. The checks added for this release passed
too: each partition's clock report (clock pin as placed within its budget), the
interface timing of the top's views, the plain SDC files (60 items, every figure equal
to its source's), and the clock-gate checks (12 runs). Each of their failing cases
failed as expected.

Hand-off
--------

``make handoff`` wrote 58 files to ``build/handoff``: for every level its GDS, DEF,
netlist, SPEF, LEF, Liberty at SS, TT and FF, plain SDC for both modes at SS, TT and FF
and clock reports, and the top's interface timing table. Their checksums are in
``runs/release-1.0-handoff.sha256``, a copy of the ``SHA256SUMS`` that ``make handoff``
wrote. The layouts, netlists, LEF and Liberty of every level, two of the plain SDC files
and the interface table were compared with those of the working build and are equal
byte for byte. The other files were not compared.

DRC windows
-----------

The deck reads 358 of the top's 1,786 windows in a run. While the release ran, the
top's ``drc`` ran alone under further seeds, each with its own ``--out``, on the same
layout:

.. list-table::
   :header-rows: 1

   * - Draw
     - Run
     - Markers
     - Windows not read by an earlier draw
   * - Default
     - sign-off of this release
     - 0
     - 358
   * - ``--seed 2``, ``3``, ``4``
     - run record Top cut spacing at the release's edges
     - 0
     - 198, 152 and 128
   * - ``--seed 5``
     - 09:26 to 10:04
     - 0
     - 105
   * - ``--seed 6``
     - 10:07 to 11:06
     - 0
     - 81
   * - ``--seed 7``
     - 11:12 to 12:03
     - 0
     - 79
   * - ``--seed 8``
     - 11:13 to 12:05
     - 0
     - 62
   * - ``--seed 9``
     - 15:14 to 15:45, after the release
     - 0
     - 73
   * - ``--seed 10``
     - 15:14 to 15:45, after the release
     - 0
     - 58

``make check-drc-windows`` counts the distinct windows of these draws: after the eight
draws of the release, 1,163 of the die's 1,786 had been read; with ``--seed`` 9 and 10,
run on the same layout after the release, 1,294 have been read and 492 have not. The draws overlap more than
independent ones would, and each new seed adds fewer windows, so the deck has never read
the rest of the die. Two draws held a window whose shapes equal those of another, which
is counted once.

Unchecked
---------

* 623 of the top's 1,786 DRC windows had not been read by the deck at the release; 492 after
  the two later draws.
* The port's control mutants stand at the 70% bar, with eight survivors that change no
  pin of the design. The own clock-gate checks catch them on mutated copies but are not
  part of sign-off (Coverage and mutants in the specification).
* The SRAM's figures rest on its typical-only view, and its layout is not merged.
* The top's Liberty views leave out the clock-crossing bounds, the abstract has not
  been read by a chip's own router, and the plain SDC files were read by OpenROAD alone.
