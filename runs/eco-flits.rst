Link flit counters ECO
======================

Release 1.2 adds ``LINK_FLITSN`` (0x040 + 4N), the flits that each link has accepted
since the core last left reset, as a functional ECO on release 1.1's routed top
(Link flit counters ECO, the plan). The frozen RTL, bench, model and flow rebuild
release 1.1 bit for bit: the top's ``final.def`` of ``make gds-mrigal_aff`` keeps the
checksum of release 1.1's hand-off (``a1d92a58...``), and so do the partitions'. The
ECO is ``make eco-final`` on that database, with its sign-off configuration
``signoff/mrigal_aff_eco.toml``. Run F is the figure scripts on the ECO'd top (``make
eco-figures``, started 05:40 on 2026-12-27), on the layout of commit 0d66dc9.

A clean clone of commit b6cd808 with an empty build folder rebuilt, with ``make
eco-final`` (06:49 to 06:57 on 2026-12-27), the port, the release and release 1.1's
top with the checksums of release 1.1's hand-off (``final.def`` ``b9c42b68...``,
``c0d6b583...``, ``a1d92a58...``) and the ECO'd top bit for bit as signed off here
(``final.def`` ``0c0f6e92...``).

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
     - 33: a ``clk`` branch of 4 copies and 16 leaves, a ``pclk`` branch of 1 copy
       and 8 leaves, 4 leaf copies for the notice registers
   * - Scan enable buffers and notice delay cells
     - 28 placed, 14 of them kept by repair, and 4
   * - Repair (slew and load with a fifth kept in hand, setup by sizing, hold)
     - 194 cells, 4 of them hold cells (0.2 um2)
   * - Nets routed again (new, or with changed pins)
     - 2,373; router markers 0
   * - Start cells moved or resized
     - 0 and 0
   * - Fill
     - 156,698 start fill cells put back under their names, 2,233 displaced

Sign-off's ``frozen`` check (run ``mrigal_aff_eco.full``, 05:40):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 120 s
           note: placement: frozen.except allows 513 changes
           note: clock_tree: frozen.except allows 421 changes
   figures: cells_added=1882 cells_removed=513 cells_resized=0 cells_moved=0 nets_rerouted=3528

The sign-off run (``mrigal_aff_eco.full``, 05:40 to 06:20) ended in SIGNOFF PASS with
30 checks:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 88 s
   PASS  frozen       7 of 7 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  bench        16 of 16 items passed, 365 s
   PASS  gatesim      24 of 24 items passed, 576 s
   PASS  mutants      2 of 2 items passed, 1288 s
   PASS  drc          3 of 3 items passed, 2362 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... setup_slack_ns=0.074804 hold_slack_ns=0.00848 ...
   SIGNOFF PASS mrigal_aff_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its worst setup path is the control write's result ``u_control.ctl_refused_q``
crossing into ``u_apb.pslverr_q`` under the 888.8 ps bound between the clocks, whose
input cone the ECO rebuilt, at +74.8 ps (+115.1 ps in release 1.1). The counters'
carries are the longest new paths in the clock domain, at +53.9 ps in the ECO's own
extracted timing (SS, ``final_paths.rpt``):

.. code-block:: text

   493.3 ^ u_control.flits_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   573.2 v u_control.flits_q[0]$_DFF_P_/QN
   ...
   53.9   slack (MET)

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

Before and after
----------------

Release 1.1 figures are those of run E and its sign-off runs; release 1.2 figures are
run F and the ECO's sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Top's own cells, cell area
     - 14,460, 1,851.6 um2
     - 15,829, 2,081.8 um2
   * - Top sign-off setup, hold
     - +115.1 ps, +8.8 ps
     - +74.8 ps, +8.5 ps
   * - Flat setup (SS), hold (SS, FF)
     - +38.8, +29.2, +9.0 ps
     - +38.9, +29.2, +8.7 ps
   * - Clock insertion, skew (SS)
     - 436.0 to 499.0 ps, 63.1 ps
     - 433.3 to 497.0 ps, 63.8 ps
   * - The release's clock pin (SS)
     - 311.9 ps
     - 309.3 ps
   * - Ports' clock pins (SS)
     - 226.9 to 235.5 ps
     - 224.2 to 233.0 ps
   * - ``sc_ready`` at the release, minimum (SS, budget -30 ps)
     - -26.6 ps
     - -27.5 ps
   * - Port 0 read data, minimum (SS, budget -55 ps)
     - -50.2 ps
     - -55.8 ps
   * - Write notices, minimum (SS, port 0 to 3, budget 0)
     - 38.8 to 53.4 ps (FF 27.5 to 47.4)
     - 36.5 to 52.9 ps (FF 20.9 to 47.2)
   * - Mean clock arrival of the stations and the control block (SS, midway between
       early and late)
     - 446.4 to 448.6 ps
     - 447.2 to 450.0 ps; the new flops 461.1 to 462.4 ps, the notice registers
       440.7 ps
   * - Top's hold cells, SLVT share (all levels)
     - 0.78% (236 cells), 5.72% of 117,071 cells
     - 0.72% (245 cells), 5.76% of 118,440 cells
   * - Static IR drop at the top
     - 1.26%
     - 1.26%
   * - Scan chains 14, 15, 16
     - 1,184, 1,184, 306 flops
     - 1,442, 1,186, 434 flops

Run F ran every figure script of ``make signoff`` on the ECO'd top: clock figures,
interface timing, plain SDC with its failing case, cell figures, the scan shift of all
17 chains, the clock-gate checks on the patched RTL with their bad copies, the
four-state reset checks, the tests of the checks, the floorplan and abstract tests and
the chain rules, and all passed but flat timing, which fails on port 0's read-data
minimum alone. The cell figures and the plain SDC ran again at 06:37, after a make
variable that named the plain SDC's folder reached the script under the name of its own
input, and the cell figures had read release 1.1's top. ``make check-flits-wrap``
passes, and ``make test-check-flits-wrap`` fails on both broken counters.

``make handoff`` (06:46 to 07:07, working build) wrote 62 files: release 1.2's top
from ``build/flow/mrigal_aff_eco`` with its scan chain order, and the partitions'
views, whose checksums equal release 1.1's. The checksums are in
``runs/release-1.2-handoff.sha256``.

What failed or went unchecked
-----------------------------

* Two budget figures moved the wrong way, by the router's moves of start wires: the
  router rerouted the trunk segment ``clk_trunk_26124`` and others beside the nets that
  it routed again, every partition's clock pin came 2 to 3 ps earlier, and port 0's
  read-data minimum fell to -55.8 ps against -55 ps while ``sc_ready``'s margin fell
  from 3.4 to 2.5 ps. Three changes (the strip clear of the trunk, the branch's first
  copy under it, the new nets on M2 to M5) brought them from -64.6 ps and -28.9 ps to
  these figures; holding the start's wires while the new nets are routed was not
  tried. Both stand in ``signoff/pending``.
* The new flops are clocked 13 ps after the start's registers, not at their arrival:
  the copied branch drives its 16 leaves over the strip, where the original's drive
  theirs over a shorter span. Their paths meet timing (hold +8.7 ps at FF in flat
  timing), and the top's mean arrival, which the top's port budgets count from,
  moved from 447.7 to 449.9 ps.
* The release run from a clean clone with ``--release`` was not made for release 1.2.
  The port (07:28) and release 1.1's top (07:38) ran sign-off again on this checkout
  and ended in SIGNOFF PASS with 29 and 30 checks; the release was not run again, its
  layout being release 1.1's bit for bit.
* Two control writes less than twenty ``pclk`` cycles apart, which can drop two
  snapshots in a row, are not exercised by the bench.
