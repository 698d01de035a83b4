Release 1.3: hold recovery
==========================

This record follows the run record Release 1.3: partition budgets and hold cells, whose
five attempts left the port's hold cells at 9.15% of its cell area against the 7.30%
of releases 1.1 and 1.2. It gives the cause that those attempts had not looked at, the
flow change that takes the surplus back (commit ae3f43d), what that change did to the
top and the two mends there.

Every figure was read on 2026-12-28, in the working build (release 1.3's layouts of
run I, then the new ones) or in a scratch folder beside it. The probes were short
scripts in the layout tool's timer that listed, for every link end and every read
data output of the port, the hold slack at FF, the clock arrival at the capturing
register and the hold cells on the worst path; they are not kept, and each is
described where it is used.

Where the port's padding was not needed
---------------------------------------

The earlier trace asked why the port needed more padding than in release 1.2. The
probe asked how much of the padding that the routed port has it still needs. On run
I's port, on extracted wires, before the extracted-wire stage (hold at FF; margin
10 ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Ends
     - Least hold (ps)
     - Median hold (ps)
     - Ends padded
   * - Link inputs (``lnk_*``)
     - 546
     - 9.6
     - 15.0
     - 543
   * - Read data outputs (``rdd_*``)
     - 513
     - 30.3
     - 49.5
     - 228

On the global routes, where the repair ran, the link ends read 4.9 ps at least (median
11.7 ps) and the read data 40.1 ps at least. So the read data's padding, placed after
the tree against a clock estimate that the routes later moved, was mostly not needed on
the routed port: one read data path carried its inverter, a hold cell of 16.5 ps and
an output buffer turned into a delay cell (28.6 ps), and kept 40.2 ps of hold, 30 ps
over the margin.
The link ends kept a median of 5 ps over the margin, since each end takes whole delay
cells. And of the 2,382 hold cells as the cell figures count them, 630 were the port's
own input and output buffers, which repair on the global routes had turned into
delay cells for a few picoseconds each, and which count whole.

No stage of the flow took padding back once it was placed: each later stage only
added to it.

The change: hold recovery on extracted wires
--------------------------------------------

``flow/common/hold_recovery.tcl`` (commit ae3f43d) runs in the port's extracted-wire
stage, before the stage judges hold. It visits every hold cell (named ``hold<N>`` by the
repair) and every port buffer that is a delay cell, most hold slack first, and tries:

* for a hold cell, to take it out, its loads joining its input's net; else to make it
  the smallest delay cell that serves;
* for a port buffer, to make it a ``BUFx2`` of the same threshold voltage again.

A change stays only where hold through the cell, or through each of its loads, is
10 ps or more at SS and FF (``hold_recovery_margin`` in ``flow/aff_port/setup.tcl``),
and setup through the cell and through the driver of its input stays at the setup
margin or, where it was under that already, does not fall; else it is undone at once.
Each try is timed on the extracted parasitics: a new master has the same pins and every
wire stays; a removal is timed with the cell off both nets, so that the input's net has
exactly the pins that it will have, and the timer estimates its wire to the moved loads.
The stage then places the changed cells, routes the touched nets again, extracts,
and repairs only the ends that are then under the 5 ps margin.

Two faults were found on the way, in a scratch copy of run I's routed port:

* Timed while the removed cell still hung on its input's net, a removal read 12.9 ps;
  once the cell was gone the same end read 2.5 ps. The removal is now timed with the
  cell off both nets (the end then reads 17.9 ps with the chain's last cell kept).
* After routing the changed nets, some ends lay 2 to 5 ps under what recovery had
  timed, and the stage's hold repair, as called until then, added 568 cells to mend
  two or three ends under 5 ps: it also pads ends that meet the margin. The stage now
  calls it so that it pads only the ends under the margin
  (``repair_hold_missed`` in ``tools/layout_hooks.tcl``): it resized a few cells and
  added none.

On run I's routed port (scratch, then the working build): 2,380 cells tried, 1,023
changed: 322 hold cells out, 189 hold cells smaller, 511 port buffers plain again.
The changed cells' area went from 73.9 to 50.5 um2.

.. list-table::
   :header-rows: 1

   * - Port
     - Run I
     - With hold recovery
   * - Hold cells (cell figures)
     - 2,382 cells, 187.5 of 2,048.6 um2, 9.15%
     - 1,655 cells, 134.5 of 2,025.2 um2, 6.64%
   * - On link registers / read data outputs / rest
     - 1,643 / 428 / 311
     - 1,347 / 134 / 174
   * - Setup at SS, flow's final timing
     - +9.9 ps
     - +14.9 ps
   * - Hold at FF / SS, flow's final timing
     - +9.9 / +20.2 ps
     - +5.8 / +20.4 ps
   * - Sign-off's slack check (working build)
     - +34.2 / +9.4 ps
     - +41.9 / +6.0 ps

The port's least hold at FF falls from +9.4 to +6.0 ps in sign-off's slack check;
its least end now sits near the extracted-wire margin, as the top's does. The link ends still take
1,347 cells (two delay cells an end): against the -20 ps link minimum, the derated
budget reference and the 10 ps hold uncertainty they need that padding, and the
port's own target of 5.0% from release 1.1 stays open in ``signoff/pending``.

The top around the new port
---------------------------

The port's timing views change, so the top was laid out again around it, and missed
twice before it came right. Each row is the top's flow from its floorplan in the
working build, at the time that it ended; the port and the release are the same in every row, the release
bit for bit as in run I.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Time
     - Flow
     - Top
   * - 15:13
     - As in run I
     - Extracted-wire stage stopped: setup at the partition budgets -15.8 ps (port 3's
       ``scan_out[1]`` to the die's ``scan_out[7]``) and -26.6 ps (the die's
       ``scan_in[7]`` to port 3's ``scan_in[1]``), paths across the die whose real
       arcs met with room
   * - 15:23
     - The stage repairs setup with the budgets in place where it falls under 5 ps
     - Setup at the budgets repaired to +5.4 and +7.2 ps, but the stage's hold repair
       then added 5,641 hold cells (341.8 um2) where one budget end read 4.8 ps
   * - 15:26
     - That repair pads only ends under the margin
     - 0 hold cells added; after routing, setup at the inputs' budgets -1.0 ps: stopped
   * - 15:29
     - Budget setup repaired to 15 ps (``eco_budget_setup_margin``)
     - Budgets met after routing (+20.5 and +10.3 ps), but 1,187 hold cells (3.60%):
       the repair on the global routes had added 1,116 where one scan link missed the
       5 ps margin by 7.1 ps
   * - 15:43, 15:56
     - Repair after the tree and on the global routes pads only ends under the margin
       (``hold_repair_misses_only`` in ``flow/mrigal_aff/setup.tcl``)
     - 1 hold cell after the tree, 1 on the global routes, 1 on extracted wires;
       setup at the budgets +22.4 and +36.3 ps, so the budget setup repair did not run

Release 1.3's first top had added 315 hold cells on its global routes, where every
end met the margin: the top's hold cells were the repair's extra padding, not misses.
The setup misses at the budgets are the top's own long scan routes from and to the die's
pins, which its repair, timing the ports' real (faster) arcs, had no reason to buffer
harder; the stage now repairs them with the budgets in place.

Figure scripts in the working build on the layouts of the 15:43 row (the 15:56 row is
the same flow with only comments of the top's settings changed):

::

   FIGURE flat_setup_slack_ps/func/ss/clk 36.2
   FIGURE flat_hold_slack_ps/func/ss/clk 27.6
   FIGURE flat_hold_slack_ps/func/ff/clk 7.7
   flat_timing func/ff: every item passed
   PASS hold_buffers/aff_port 6.64% of 2025.2 um2 (1655 cells), limit 10%
   PASS hold_buffers/aff_release 0.16% of 7969.6 um2 (198 cells), limit 10%
   PASS hold_buffers/mrigal_aff 0.02% of 1986.7 um2 (5 cells), limit 10%

Every partition budget held, in all four port contexts and both modes; the least
margins were port 0's link minimum at FF (5.6 ps, lnk_data[113]) and port 1's at FF
(6.6 ps). Sign-off's slack check on the 15:56 top read setup +105.3 ps and hold
+5.0 ps.

Release run (run J)
-------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 8d88e32 with an
empty build folder and an empty ``HOME``, 15:58 to 18:08 on 2026-12-28. The three
layouts came out bit for bit as in the working build: DEF checksums ``cd38a5b8...``
(port), ``b998de42...`` (top) and ``3996842f...`` (release, as in run I).

::

   SIGNOFF PASS aff_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS aff_release: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  slack        39 of 39 items passed, 69 s
   PASS  mutants      2 of 2 items passed, 959 s
   PASS  drc          3 of 3 items passed, 1740 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       60 of 61 items passed, 0 s
   SIGNOFF FAIL mrigal_aff (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

The failed item: ``cell_area_um2 1986.7, recorded as 2028 (within 40.6)``. The figure
recorded in ``runs/signoff.csv`` is release 1.3's first top's, from its sign-off with
``--record``; the top is now 41.3 um2 smaller, most of it the hold cells that its repair
no longer adds at ends that meet the margin. Figures: port setup +41.9 ps, hold
+6.0 ps, 49.6 mW, drop 0.55%, mutants 29 of 30 and 14 of 20 in control logic; release
+31.5 ps, +9.9 ps, 34.2 mW, 0.40%, 29 of 30 and 20 of 20; top +105.3 ps, +5.0 ps,
242.2 mW for the chip, 1.27%, 30 of 30 and 19 of 20. The deck read 358 of the top's
1,786 windows; 212,748 markers lie in the 17 rules that stock blocks break too. The
clone stood where no folder of locked files lies beside it, so each level's ``lock``
check read N/A.

Every figure script passed, each failing case of their tests failing as it must:

::

   PASS flat_setup/func/ss/clk worst 36.2 ps
   PASS flat_hold/func/ff/clk worst 7.7 ps
   PASS budget/func/ss/u_port2/output_min/st_* 13.1 ps at st_last_tag[14], budget -30
   PASS budget/func/ff/u_release/output_min/st_* 11.6 ps at st_err_duplicate[3], budget 0
   PASS clock_insertion/mrigal_aff/func/ss 494.4 ps, limit 600
   PASS clock_skew/mrigal_aff/func/ss 32.7 ps, limit 100
   PASS hold_buffers/aff_port 6.64% of 2025.2 um2 (1655 cells), limit 10%
   PASS hold_buffers/mrigal_aff 0.02% of 1986.7 um2 (5 cells), limit 10%
   PASS slvt 8.28% of 119633 cells, limit 35%

The two budgets that run H read as missed: port 2's status minimum at SS, -30.0 ps in
run H's open timer against -30, is 13.1 ps (a margin of 43.1 ps); the release's status
minimum at FF, -0.6 ps there against 0, is 11.6 ps.

A sign-off of the top alone with ``--record`` then ran in the working build, whose
layouts are run J's bit for bit (17:34 to 18:27). It failed its ``levels`` check, since
no run of the port's own in that build had judged the new port's GDS, and so counted
the ports' power from their views alone (43.8 mW for the chip against 242.2 mW): its
figures were not kept. Sign-off with ``--record`` of each level then ran in the same
build, the port (18:30 to 18:42), the release (18:42 to 19:12) and the top (19:12 to 19:52), the lock check passing
at each: SIGNOFF PASS for the port and the release; the top passed 29 checks and ended
SIGNOFF FAIL only on ``pending/*``, since ``signoff/pending`` still listed its record
check, under which nothing failed any more (the row is removed). ``runs/signoff.csv``
holds their figures (the release's unchanged). No ``make signoff`` from a clean checkout has run with them.
``make
handoff`` in the working build wrote 62 files, checksums in
``runs/release-1.3-handoff.sha256``; 17 equal those of run I's hand-off
(``runs/release-1.3-run-i-handoff.sha256``): every file of the release, and the port's
scan chain order.
