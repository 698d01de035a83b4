Link flit counters ECO
======================

Release 1.2 adds ``LINK_FLITSN`` (0x040 + 4N), the flits that each link has accepted
since the core last left reset, as a functional ECO on release 1.1's routed top
(Link flit counters ECO, the plan). The frozen RTL, bench, model and flow rebuild
release 1.1 bit for bit: the top's ``final.def`` of ``make gds-mrigal_aff`` keeps the
checksum of release 1.1's hand-off (``a1d92a58...``), and so do the partitions'. The
ECO is ``make eco-final`` on that database, with its sign-off configuration
``signoff/mrigal_aff_eco.toml``.

Release 1.2's figures come from the ECO'd layout of commit beeb774 (``final.def``
``2053b3b8...``): the ECO's sign-off run with ``--record`` (``mrigal_aff_eco.full``,
started 12:46 on 2026-12-27) and run G, the figure scripts on the ECO'd top (``make
eco-figures``, started 12:50). The layout of commit 8a5ffab (``final.def``
``71368a9f...``) came out of the stage twice in the working build with the same
checksum, the second time after the tools' hook file changed and make rebuilt the
port, the release and release 1.1's top with release 1.1's checksums
(``b9c42b68...``, ``c0d6b583...``, ``a1d92a58...``); its sign-off run of 11:40 failed
on three slews alone, which commit beeb774 mended, and its figure run was stopped. The
first layout of release 1.2 (commit 0d66dc9, ``final.def`` ``0c0f6e92...``) missed two
budget targets; its figures are run F's, kept below as the first layout.

The change
----------

.. list-table::
   :header-rows: 1

   * - Patch
     - Lines added
     - Lines removed
   * - ``eco/rtl.patch`` (``aff_top_control``, ``aff_top_apb``, ``mrigal_aff``)
     - 47
     - 3
   * - ``eco/model.patch``
     - 172
     - 5
   * - ``eco/tb.patch``
     - 166
     - 13

Synthesis of the patched top gives 7,750 cells against 6,286 and 388 more registers
(4 notice registers, 128 count bits, 128 snapshot bits, 128 shadow bits). Against the
released top's routed netlist, 34 registers changed (``u_apb.prdata_q``,
``u_apb.pready_q``, ``u_apb.pslverr_q``), 2,646 kept their cones.

What the stage did
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Cones copied from the patched netlist
     - 1,317 gates and 388 scan flops
   * - Dead gates removed (old read-data, ready and error cones)
     - 513
   * - Clock cells added
     - 51: a ``clk`` branch of 16 copies (the delay line with one more buffer and the
       tree's levels, from the trunk's split) and 16 leaves, a spine of 6 buffers and
       4 leaf copies for the notice registers, a ``pclk`` branch of 1 copy and 8
       leaves
   * - Scan enable buffers and notice delay cells
     - 28 scan enable buffers placed, as on the first layout, and 4 delay cells
   * - Repair (30% of the slew and a fifth of the load limit kept in hand, setup by
       sizing, hold)
     - 209 cells, 9 of them hold cells (0.7 um2)
   * - Nets routed again
     - 3,487: 2,416 new or with changed pins, and 1,071 start nets with wire on M1 or
       M2 over a new cell; 29 start clock nets among them kept their wires and were
       extended or mended
   * - Start nets held during detailed routing
     - 17,903 signal nets, given back their own wires afterwards; router markers 0
   * - Start cells moved or resized
     - 0 and 0
   * - Fill
     - 156,666 start fill cells put back under their names, 2,265 displaced

Sign-off's ``frozen`` check (run ``mrigal_aff_eco.full``, 12:46):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 136 s
           note: placement: frozen.except allows 513 changes
           note: clock_tree: frozen.except allows 439 changes
   figures: cells_added=1931 cells_removed=513 cells_resized=0 cells_moved=0 nets_rerouted=3764

Sign-off counts 277 more nets rerouted than the stage routed again (3,764 against
3,487). Which nets those are was not traced; the clock nets, which the stage does not
hold, are the ones that the router may still move.

The sign-off run (``mrigal_aff_eco.full``, 12:46 to 13:22) ended in SIGNOFF PASS with
30 checks:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 79 s
   PASS  slack        39 of 39 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  frozen       7 of 7 items passed, 136 s
   PASS  bench        16 of 16 items passed, 439 s
   PASS  ir           2 of 2 items passed, 854 s
   PASS  lvs          7 of 7 items passed, 884 s
   PASS  mutants      2 of 2 items passed, 1210 s
   PASS  drc          3 of 3 items passed, 2170 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.056412 hold_slack_ns=0.008777 ...
   SIGNOFF PASS mrigal_aff_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its worst setup path is, as on the first layout, the control write's result
``u_control.ctl_refused_q`` crossing into ``u_apb.pslverr_q`` under the 888.8 ps bound
between the clocks, whose input cone the ECO rebuilt, at +56.4 ps (+74.8 ps on the first
layout, +115.1 ps in release 1.1). The counters' carries are the longest new paths in the clock domain,
at +33.1 ps in the ECO's own extracted timing (SS, ``final_paths.rpt``; +53.9 ps on the
first layout):

.. code-block:: text

   483.3 ^ u_control.flits_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   564.3 v u_control.flits_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
  1276.1 ^ u_control.flits_q[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    33.1   slack (MET)

What it took
------------

The first layouts missed in ways that only flat timing and sign-off showed, and each
led to a change in the stage:

* Copies of the leaf buffers on the leaves' own input nets clocked the new flops
  15 ps after the start's flops, and seven copies on one net clocked ``u_station0``
  11.5 ps later: port 0's read-data hold budget failed by 9.6 ps. Copies of the whole
  branch beside their originals ran alongside them (``u_station0`` 4.7 ps later); on
  M4 and M5 alone the branch was 45 ps late. The branch now starts beside its
  original second-level buffer, and its other copies stand at the new flops.
* New nets routed up to M7 beside the clock trunk made it 3.1 ps slower, and every
  partition's clock pin with it. They are held to M2 to M5, and the new cells and the
  branch's first copy stay 12 um under the ports.
* A register name without escaped brackets left 859 nets without parasitics in
  sign-off; the names now follow the database's.
* Nets reused by name from the frozen synthesized netlist, then by value on even
  random patterns, gave wrong status bits in gate simulation and up to 32 read-data
  registers that ``equiv`` refused. The cones are now copied whole and compared on
  biased patterns against the routed netlist.
* Copied read-data cones kept in the new cells' strip ran 111 long wires to the band
  under the ports and left 1,214 router markers; they now stand beside the APB
  registers.
* A notice register hung on a start leaf made two leaves late enough to break port 1's
  status hold budget by 3.7 ps; each now has a copy of its leaf buffer, and a delay
  cell that repair keeps, for port 0's notice hold budget.

The first layout (run F) then missed port 0's read-data budget (-55.8 ps against
-55 ps) and ``sc_ready``'s margin (2.5 ps against 3.4 ps). A reading of its clock paths
at SS, with the partitions' timing views and in flat timing, showed two causes. The
trunk's segments before the split lost 2.6 fF beside the removed cones' wires, which
made every partition's clock pin and the top's delay line alike 2.1 to 2.3 ps earlier;
that is common to both ends of every budget path. Below the top's delay line, the
registers under the branch's second-level net came 3.5 to 6 ps later: 0.6 ps at that
net for the branch's input and 0.9 ps more at the next level from its slew, 1.9 ps at
each of four sixth-level nets for the notice registers' leaf copies, and 1 to 3 ps on
nets that were routed again over new cells or gained new neighbours. Each of these
changes was then measured in flat timing of the working build (layouts not kept):

* Holding the start's wires alone (every start net with a wire a special net during
  detailed routing, 350 shorts until the start's signal nets over new cells were
  routed again): port 0's read data -56.6 ps, no better, as the trunk's segments had
  not been what moved.
* The start's clock nets with changed pins kept their wires, and the router extended
  them: -56.9 ps, the second-level net still 7.6 um longer.
* The notice registers on a spine of the new branch, and placement blockages over the
  start's clock wires on M1 and M2: -54.9 ps and ``sc_ready`` 5.0 ps, but port 1's
  read data -55.3 ps and status -31.0 ps. Held as special nets, the clock nets lost
  their spacing rule, and new wires beside a fourth-level net added 3.2 fF to it.
  Giving the new signal nets the clock rule's double spacing instead left 80,580
  router markers; growing the held clock wires by the rule's extra spacing left
  3,015 markers on the grown shapes themselves.
* Clock nets left to the router, routed first and moved last: every budget met, port 0
  -53.7 ps, but the new flops 22 ps late, as the first copy drove the spine too. A
  stronger first copy and one copy fewer brought them to 449 ps; keeping new wires a
  further track from the held clock wires made port 0 -54.8 ps and setup +32.4 ps.
* The ``clk`` branch from the trunk's split, with the spine on its first copy:
  port 0 -51.7 ps, but the notice registers at 249 ps and setup +6.7 ps. With the
  copies down to the second level beside the first, the spine on the copy of the
  second level and one more delay copy, the spine of four buffers clocked the notice
  registers at 424 ps, and of six at 452 ps: the layout of commit 8a5ffab.

Before and after
----------------

Release 1.1 figures are those of run E and its sign-off runs. The first layout's are
run F and the ECO's sign-off run of 05:40; release 1.2's are run G and the ECO's
sign-off run of 12:46. Mean arrivals were read from run G's extracted data (and run
E's) with the flat timing script's loading, in a session of their own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - First layout
     - Release 1.2
   * - Top's own cells, cell area
     - 14,460, 1,851.6 um2
     - 15,829, 2,081.8 um2
     - 15,878, 2,087.3 um2
   * - Top sign-off setup, hold
     - +115.1 ps, +8.8 ps
     - +74.8 ps, +8.5 ps
     - +56.4 ps, +8.8 ps
   * - Flat setup (SS), hold (SS, FF)
     - +38.8, +29.2, +9.0 ps
     - +38.9, +29.2, +8.7 ps
     - +33.7, +29.2, +9.0 ps
   * - Clock insertion, skew (SS)
     - 436.0 to 499.0 ps, 63.1 ps
     - 433.3 to 497.0 ps, 63.8 ps
     - 434.3 to 497.3 ps, 63.0 ps
   * - The release's clock pin (SS)
     - 311.9 ps
     - 309.3 ps
     - 310.2 ps
   * - Ports' clock pins (SS)
     - 226.9 to 235.5 ps
     - 224.2 to 233.0 ps
     - 225.3 to 234.1 ps
   * - ``sc_ready`` at the release, minimum (SS, budget -30 ps)
     - -26.6 ps
     - -27.5 ps
     - -25.1 ps
   * - Port read data, minimum (SS, ports 0 to 3, budget -55 ps)
     - -50.2, -45.9, -42.8, -49.3 ps
     - -55.8 ps at port 0
     - -51.3, -48.0, -44.7, -49.7 ps
   * - Smallest budget margin (flat timing, SS and FF)
     - 3.4 ps, ``sc_ready``
     - -0.8 ps, port 0's read data
     - 3.7 ps, port 0's read data
   * - Write notices, minimum (SS, port 0 to 3, budget 0)
     - 38.8 to 53.4 ps (FF 27.5 to 47.4)
     - 36.5 to 52.9 ps (FF 20.9 to 47.2)
     - 27.8 to 53.1 ps (FF 12.6 to 47.4)
   * - Mean clock arrival (SS, midway between early and late)
     - stations 447.8 ps, control block's status registers 448.8 ps
     - stations and control block 447.2 to 450.0 ps; new flops 461.1 to 462.4 ps,
       notice registers 440.7 ps
     - stations 447.2 ps, status registers 448.0 ps; new ``clk`` flops 450.5 and
       452.5 ps, notice registers 450.8 ps; new ``pclk`` flops 162.6 ps against
       158.3 ps
   * - Top's hold cells, SLVT share (all levels)
     - 0.78% (236 cells), 5.72% of 117,071 cells
     - 0.72% (245 cells), 5.76% of 118,440 cells
     - 0.75% (252 cells), 5.79% of 118,489 cells
   * - Static IR drop at the top
     - 1.26%
     - 1.26%
     - 1.42%, worst beside the ``clk`` branch's copies and spine at the trunk's split
   * - Scan chains 14, 15, 16
     - 1,184, 1,184, 306 flops
     - 1,442, 1,186, 434 flops
     - 1,442, 1,186, 434 flops

Run G ran every figure script of ``make signoff`` on the ECO'd top: flat timing, clock
figures, interface timing, plain SDC with its failing case, cell figures, the scan shift
of all 17 chains, gate simulation and the clock-gate checks with their bad copies, the
four-state reset checks, the tests of the checks, the floorplan and abstract tests and
the chain rules. Every one passed (12:50 to 13:46), and each test of the checks failed on its bad input as it must. Run F had passed every one but flat timing on the
first layout.

``make handoff`` (13:50 to 14:09, working build) wrote 62 files: release 1.2's top from
``build/flow/mrigal_aff_eco`` with its scan chain order, and the partitions' views,
whose checksums equal release 1.1's. The checksums are in
``runs/release-1.2-handoff.sha256``; those of the first layout's hand-off are in
``runs/release-1.2-first-handoff.sha256``, and only the top's files and the partitions'
clock reports in the top's context differ between the two.

What failed or went unchecked
-----------------------------

* Port 0's read-data margin is 3.7 ps, the smallest of any budget item, 0.3 ps above
  release 1.1's smallest (``sc_ready``, 3.4 ps), and 1.1 ps below its own margin in
  release 1.1 (4.8 ps). Where those 1.1 ps come from was not traced on this layout.
* The release's clock pin stays 10.3 ps after the 300 ps that its budgets assume (the
  SDC's room is 20 ps), as in release 1.1.
* The new ``pclk`` flops are clocked 4.3 ps after their neighbours (162.6 ps against
  158.3 ps at SS); ``pclk``'s budgets are loose at 10 ns, and its branch starts on a
  second-level net.
* The clock tree's slew reaches 71.6 ps at SS at the input of a notice register's leaf
  copy, at the end of the spine's net (56.2 ps in release 1.1); every clock pin of a
  register stays under the 60 ps limit (41.3 ps), and the SDC sets no limit on the
  tree's inner pins.
* The stage's result repeated bit for bit for the layout of commit 8a5ffab; that of
  commit beeb774 was built once in the working build and has not been rebuilt from a
  clean clone.
* The release run from a clean clone with ``--release`` was made for commit aad1e85,
  the first layout (run record Release 1.2), not for the current layout; its figure
  loop on the ECO'd top was stopped during the four-state reset check.
* Two control writes less than twenty ``pclk`` cycles apart, which can drop two
  snapshots in a row, are not exercised by the bench.
