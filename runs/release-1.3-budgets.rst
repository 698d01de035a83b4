Release 1.3: partition budgets and hold cells
=============================================

This record follows the run record Release 1.3, whose layouts (commit 63f7858) missed
two partition budgets in flat timing and left hold cells above the figures stated
before: the port's at 9.15% of its cell area against 7.30%, the top's at 1.05% against
1.0%. It finds why the budgets were missed, gives the flow the means to hold every
budget, traces the port's hold cells, and gives the attempts that were judged.

Every figure below was read on 2026-12-28, from the working build of release 1.3's
layouts, or from scratch runs of the flow in separate work trees of commits 64e6028
to 7749196, each with the edit that its row gives and a build folder of its own.
Release 1.2's figures come from the build of its second release run (clean clone of
commit 8970be3). The scratch scripts are not kept; each edit is described so that it
can be made again.

Why flat timing missed two budgets
----------------------------------

The figure scripts that time the chip flat (flat timing, the clock figures, the
interface timing and the hold groups) read each partition's parasitics under its
instance with ``read_spef -path`` and the top's beside them. The open timer that they
ran in annotates a net that crosses a partition's edge in part and then times it with
no wire at all: on release 1.3's layouts its parasitic report counted 7,806 such
drivers, every net across a partition's edge, the partitions' clock pins among them.
Two examples from the same data:

* Port 2's status output ``st_last_tag[9]`` leaves the port through ``output1138``
  (BUFx3) and runs to ``_14140_`` at the control block. The routed net holds 13.2 fF
  of wire, which the layout tool's timer reads; the open timer gave it 0.0 fF.
* The top's clock reaches port 2's clock buffer ``clkbuf_0_clk`` at 203.9 ps in the
  open timer (SS, early), 10 ps before the top's own timing of the pin, since the top's
  wire to the pin and the port's wire behind it carry nothing.

So the open timer took every partition's clock early, and every output across an edge
as fast as an unloaded buffer: both status minimums that run H missed (port 2 at SS
and the release at FF) are of this kind. The layout tool's timer joins the two parts of
such a net (0 drivers annotated in part) and took 4.6 s for the same flat read. The
figure scripts now run in it, and each fails where a driver is annotated in part
(commit f5e50a6); the flat timing test runs the open timer once and sees that verdict
fail (7,806 drivers), and with it the old miss at port 2's status (-30.0 ps).

On the same layouts of commit 63f7858 the corrected flat timing reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Open timer (run H)
     - Layout tool's timer
   * - Flat setup at SS, hold at SS and FF
     - +40.1, +26.7, +1.9 ps
     - +36.2, +30.7, +8.8 ps
   * - Partition budgets
     - two missed (-0.6 and -0.0 ps)
     - every one met, least margin 4.9 ps (the release's stage-core maximum at SS)
   * - Port 2 status minimum at SS, release status minimum at FF (margins)
     - 0.0 and -0.6 ps
     - +33.4 and +18.6 ps
   * - Mean register arrival at FF: ports, release, top
     - 282.7 to 288.9, 292.7, 300.7 ps
     - 297.8 to 304.7, 302.4, 300.7 ps

The last row matters beyond these two budgets: with the wires counted, the ports'
registers sit 3 to 4 ps after the top's at FF, not 12 to 18 ps before. Earlier figures
of flat timing, the clock figures and the interface table in the run records (runs C to
H) came from the open timer and carry the same fault; they are not measured again
here, and the budgets that were derived from them stand as they are.

Holding the budgets in the top's repair
---------------------------------------

With a faithful flat timer the two misses were the timer's, but the cause that run H
named stands too: the top's repair timed the partitions from their timing views, whose
arcs are the partitions' real delays, so nothing in the flow held the top to the
budgets. ``flow/common/budgets.tcl`` (commit 7749196) writes an SDF file for each
corner that sets every partition output's clock-to-output arc, and then every input's
setup and hold check, to what its budget allows wherever that is stricter than the real
arc. It takes the clock pin's early and late arrival at that corner from the top's own
timing, the mean of the partition's registers from its clock port (each partition's
views stage now writes it at an ideal clock edge and at a 40 ps slew, and the top
takes it at the pin's slew), the top's uncertainties and its derates, which the timer
applies to an SDF arc too. Outputs and inputs are timed apart, as flat timing judges
each budget against the real partition on the other side of a path between two
partitions. An input fed only by the die's ports is held exactly; an input fed by
clocked logic allows for the whole early-to-late spread at its pin, since the top's
check credits the common part of the two clock paths and flat timing does not.

The top's repair on extracted wires now repairs hold where either side falls short of
its 5 ps margin, and stops where setup misses a budget. ``make report-budget-timing``
prints the same slacks for each group of partition pins on the routed top.

Against the corrected flat timing on the layouts of commit 63f7858, the flow's budget
slacks came within about 2 ps of flat timing's margins, or under them:

.. list-table::
   :header-rows: 1

   * - Budget
     - Flat timing, margin
     - Top's repair, slack with the budgets
   * - Port 2 status minimum, SS
     - +33.4 ps
     - +35.2 ps
   * - Port 1 status minimum, FF
     - +28.9 ps
     - +28.6 ps
   * - Release status minimum, FF
     - +18.6 ps
     - +18.0 ps
   * - Port 3 read data minimum, SS
     - +32.1 ps
     - +28.9 ps
   * - Release read data minimum (port 2's data), FF
     - +10.6 ps
     - +9.0 ps
   * - Port 1 link minimum, SS
     - +11.3 ps
     - +12.3 ps
   * - Release ``sc_ready`` minimum, SS
     - +7.9 ps
     - +9.0 ps

The paths to and from the die's own pins are the exception: the die's SDC counts their
delays from the register nearest the mean, which flat timing picks among all the
chip's registers (a port's link register) and the top among its own (a station's), and
the two differed by up to 18 ps on the release's stage-core maximum (4.9 ps in flat
timing, 23.0 ps in the top's). Before the inputs were held apart by their feed, the
release's read data minimum read 34.6 ps in the top against 10.6 ps flat, which is
how that rule was found.

The repair branch ran once in a scratch run of the top's extracted-wire stage with the
margin raised to 9.5 ps, just over the worst budget slack: the real repair padded one
end (113 cells), the outputs held, and the inputs repaired three ends (651 cells, 551
resized), after which every budget slack was 10.9 ps or more. With 12 ps, the inputs
took over 6,000 cells and stopped at the repair's cell cap. On release 1.3's layouts,
at 5 ps, no repair was needed and the layouts rebuilt bit for bit. The setup stop fired
on the top rebuilt around the port of the fifth attempt below (-29.0 ps).

Port hold cells: where they came from
-------------------------------------

Hold cells, as the cell figures count them (cells that hold repair names ``hold<N>``
and every delay cell), in each stage's database of the port:

.. list-table::
   :header-rows: 1

   * - Port database
     - Release 1.2
     - Release 1.3
   * - After the tree and its repair (``cts``)
     - 1,231 cells, 112.8 um2
     - 1,536 cells, 135.9 um2
   * - After repair on the global routes (``grt``)
     - 1,533 cells, 130.9 um2
     - 2,382 cells, 187.5 um2
   * - Routed and repaired on extracted wires (``final``)
     - 1,758 cells, 144.3 um2 (7.30%)
     - 2,382 cells, 187.5 um2 (9.15%)

``scripts/checks/hold_cell_ends.tcl`` gives the pins that they pad:

.. list-table::
   :header-rows: 1

   * - Port database, ``cts`` / ``grt`` / ``final``
     - Link registers (``u_write``)
     - Read data outputs (``rdd_data``)
     - Rest
   * - Release 1.2
     - 1,115 / 1,229 / 1,339
     - 0 / 50 / 148
     - 116 / 254 / 271
   * - Release 1.3
     - 1,127 / 1,643 / 1,643
     - 195 / 428 / 428
     - 214 / 311 / 311

Two causes, both of the new placement; the port's RTL changed only in the bank map (an
adder of three 2-bit fields where release 1.2 had an exclusive-or), behind the request
registers and no link register:

* **The read data registers sit nearer their pins.** At FF after the tree, the path
  from a read data register through its inverter and port buffer to ``rdd_data`` takes
  32 + 13 + 33 ps on release 1.3's layout against 39 + 21 + 44 ps on release 1.2's;
  the registers are clocked about 25 ps before the budget's reference register in
  both. Against the read data minimum of -55 ps, the 10 ps hold uncertainty and the
  10 ps margin, release 1.3's outputs need padding at the tree (195 cells) where
  release 1.2's needed none.
* **Global routing moved the port's clock further from its estimate.** From the tree's
  database with the same SDC, global routing moved the mean late arrival of the port's
  registers at SS by +14.2 ps on release 1.3 (+7.6 ps on release 1.2), and the link
  registers' by +11.4 ps (+4.6 ps); the link ends' hold slack changed by -1.4 ps on
  average (+5.6 ps on release 1.2), and 100 of the 545 link ends fell under the 10 ps
  margin (1 on release 1.2). Setup on the global routes read -81.8 ps before repair
  (-8.9 ps on release 1.2), on the read select's fan-out to the read data registers.
  Hold repair on the global routes then found 87 ends under the margin, turned 537
  cells into delay cells and added 329 (release 1.2: 6 ends, 213 and 103). Most of the
  turned cells are the port's own input and output buffers: 381 input and 249 output
  buffers are delay cells on release 1.3's port, 126 and 109 on release 1.2's, and each
  counts whole as a hold cell.

Design repair's 30% slew margin on the global routes, added in release 1.3, is not a
cause: the routing stage run again from release 1.3's tree database with margins of
0% and 10% gave 2,371 and 2,370 hold cells (186.7 um2), against 2,382 with 30%.

Port hold cells: attempts
-------------------------

Each attempt is a scratch run of the port's whole flow (four threads), judged on the
final database's hold cells as the cell figures count them.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Attempt
     - Edit
     - Result
   * - 1. Margins
     - ``route_hold_margin`` 5 ps (``flow/aff_port/setup.tcl``); then ``hold_margin``
       5 ps too; then ``hold_margin`` 15 and 20 ps with the fifth attempt's budgets
     - 9.15% (187.4 of 2,048.5 um2); 9.34% (192.9 of 2,064.8 um2); 8.00% (15 ps) and a
       stop at the repair's cell cap (20 ps). The global routes read hold within 1.5 ps
       of the extracted wires on release 1.3's port, so the margins are not what pads.
   * - 2. Larger delay cells
     - ``hold_delay_cells`` HB2 to HB4 only; then HB3 and HB4 only
     - 8.94% (182.4 of 2,039.4 um2); 8.02% (167.7 of 2,090.2 um2), with 463 BUFx2 as
       hold cells and the port's cell area up 41.6 um2
   * - 3. Read data registers clocked later
     - After the tree (``flow/aff_port/clock.tcl``), the read data registers' clock
       pins of each leaf net behind a BUFx4f (25 buffers)
     - 8.70% (174.8 of 2,010.1 um2), cell area down 38.5 um2 and setup +12.9 ps, but
       the port's clock spread at SS rose from 56.0 to 85.0 ps and 290 cells still pad
       the read data
   * - 4. Attempts 2 (HB3 and HB4) and 3 together
     - Both edits
     - 8.23% (172.2 of 2,092.9 um2), cell area up 44.3 um2, spread 85.5 ps at SS
   * - 5. Budgets derived again from the corrected flat timing
     - The port's read data minimum -55 to -35 ps and its status minimum -30 to -15 ps
       (the corrected flat timing reads -25.1 and -2.9 ps at worst); then with HB3 and
       HB4 alone as well
     - 7.50% (152.2 of 2,028.0 um2); 5.98% (122.5 of 2,049.9 um2, setup +40.9 ps). But
       the top rebuilt around that port padded the earlier read data itself: 1,421 hold
       cells on its global routes (86.8 um2) against 348 (20.5 um2), and its stage-core
       outputs took so much padding that the top's repair stopped on the release's
       stage-core maximum (-29.0 ps). With the top's 5 ps margins of commit 90fb506 it
       still padded 1,108 cells (70.0 um2) on its global routes and stopped at -26.6 ps

No attempt brings the port to 7.30% without moving its padding into the top, whose own
figure is held at 1.0%. The link group alone takes 6.46% of the port's cell area: each
of its 543 ends lacks up to 54 ps at FF without padding, against the -20 ps link
minimum, the derated budget reference, the 10 ps hold uncertainty and the flop's hold
time (run record Port hold cells at their cause), and the corrected flat timing leaves
only 8.3 ps between that minimum and the earliest flit on the layouts of commit 63f7858
(-11.7 ps at FF). The item stays
in ``signoff/pending`` as ``port_hold_cells``; release 1.3's port is unchanged.
A sixth change, which takes back the padding that the routed port does not need,
follows in the run record Release 1.3: hold recovery.

Top hold cells
--------------

The top repaired hold to 10 ps after the tree and on the global routes, as the
partitions do, and 5 ps on extracted wires. Its global routes read hold within 0.1 ps
of its extracted wires (10.1 against 10.0 ps at FF on release 1.3's top), so the first
two margins only padded ends that the last stage would not have. Scratch runs of the
top's stages around release 1.3's partitions:

.. list-table::
   :header-rows: 1

   * - Top's margins and delay cells
     - Hold cells
   * - 10 / 10 / 5 ps, every delay cell (release 1.3)
     - 361 cells, 21.3 of 2,028.0 um2, 1.05%
   * - HB3 and HB4 alone
     - 297 cells, 22.7 of 2,031.5 um2, 1.12%
   * - 10 / 7 / 5 ps
     - 348 cells, 20.6 of 2,027.3 um2, 1.02%
   * - 10 / 5 / 5 ps; with HB2 to HB4 alone
     - 343 cells, 20.4 of 2,027.1 um2, 1.01%; 305 cells, 22.2 um2, 1.09%
   * - 5 / 5 / 5 ps
     - 322 cells, 19.1 of 2,023.1 um2, 0.94%

The top now repairs to 5 ps at every stage (commit 90fb506). Its layout is the only one
that changes; on it the flow's final timing reads setup +111.3 ps and hold +8.4 ps at
FF, and the budgets in the top's repair hold by 8.0 ps or more (hold) and 5.4 ps
(setup). The corrected flat timing reads setup +36.2 ps at SS and hold +31.0 and
+8.4 ps, every partition budget met with a least margin of 6.6 ps (the release's
stage-core maximum at SS), and clock skew 42.2 ps at SS; the cell figures read 0.95%
of the top's cell area (322 cells). The sign-off command's slack, electrical, clocks, routing, placement and
grid checks passed on it in the working build (setup +112.8 ps, hold +8.3 ps).

Release run (run I)
-------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 3e5e366 with an
empty build folder and an empty ``HOME``, 04:31 to 06:50 on 2026-12-28. A first try,
from commit db13c62 at 04:24, stopped at the port's design check, since ``make
signoff`` did not build the patched bench copy that every level's design file names
(``build/bench/src``); commit 3e5e366 makes it do so. ``make ci`` had built the copy
through its own step, so CI had passed on clean checkouts all along.

The run rebuilt every level from the RTL; the port and the release came out bit for
bit as on release 1.3's first layouts (their DEF and GDS checksums equal those of
``runs/release-1.3-first-handoff.sha256``), and the top as in the working build of
commit 90fb506.

::

   SIGNOFF PASS aff_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aff_release: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  slack        39 of 39 items passed, 81 s
   PASS  bench        16 of 16 items passed, 741 s
   PASS  ir           2 of 2 items passed, 914 s
   PASS  mutants      2 of 2 items passed, 1471 s
   PASS  drc          3 of 3 items passed, 2632 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS mrigal_aff: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Figures: port setup +34.2 ps, hold +9.4 ps, 49.6 mW, drop 0.55%, mutants 29 of 30 and
14 of 20 in control logic; release +31.5 ps, +9.9 ps, 34.2 mW, 0.40%, 29 of 30 and 20 of
20; top +112.8 ps, +8.3 ps, 242.3 mW for the chip, 1.27%, 30 of 30 and 19 of 20. The
clone stood where no folder of locked files lies beside it, so each level's ``lock``
check read N/A; ``signoff lock`` on the working checkout, whose locked files the clone
holds unchanged, passed (0 of 14 locked files missing or changed). The deck read 358 of
the top's 1,786 windows, its default draw.

Every figure script of ``make signoff`` passed after the sign-off runs, each failing
case of their tests failing as it must (the open timer's run among them, at 7,803
drivers annotated in part on this top):

::

   PASS parasitics/func/ss 0 drivers with parasitics in part
   PASS flat_setup/func/ss/clk worst 36.2 ps
   PASS flat_hold/func/ff/clk worst 8.4 ps
   PASS clock_skew/mrigal_aff/func/ss 42.2 ps, limit 100
   PASS hold_buffers/mrigal_aff 0.95% of 2023.1 um2 (322 cells), limit 10%
   PASS hold_buffers/aff_port 9.15% of 2048.6 um2 (2382 cells), limit 10%
   reset_x: every run passed
   signoff rc=0

``make handoff`` in run I's build then wrote the hand-off (07:03 to 07:11, 62 files,
checksums in ``runs/release-1.3-run-i-handoff.sha256``). Against release 1.3's first hand-off,
33 files are equal: every file of the partitions' layouts, views and plain SDC. The
other 29 differ: every file of the top, its interface table, and the partitions' clock
reports, which the clock figures now time with the wires across the partitions' edges
and the top's new tree.

After run I, commit 2682e73 gave the parasitic verdicts of the clock figures, the
interface timing and the hold groups a failing case each, a run in the open timer. They
ran in the working build on run I's layouts (07:33 to 07:37) and each failed as it
must (7,803 drivers annotated in part); run I itself ran only flat timing's.
