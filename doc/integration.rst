Mrigal-AFF integration notes
============================

Mrigal-AFF is the activation receive fabric of one stage core. It takes flits from four
upstream links on its north edge and hands them in order to the stage core on its south
edge, two flits a cycle. You place one per stage core, 32 in the chip. This page gives
what you need to place it, clock it, power it, test it and bring it up. The pins and
registers are specified in the Mrigal-AFF interface, and the design itself in the
Mrigal-AFF specification.

Views
-----

The Makefile builds every view from the checkout. ``make gds-LEVEL`` takes a level
through routing to its GDS, ``make views-LEVEL`` writes its abstract and timing views
from the routed database, and ``make check-data`` extracts its parasitics. LEVEL is
``aff_port``, ``aff_release`` or ``mrigal_aff``. ``make handoff`` builds all of them
and copies the views of every level, with the clock reports, to ``build/handoff/LEVEL``,
named after the level, with their checksums in ``build/handoff/SHA256SUMS``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``build/flow/LEVEL/final.gds``
     - Full layout. The top's GDS holds both partitions' GDS. ``fakeram7_64x256`` is
       left empty as a black box, so you merge the macro's own layout
   * - DEF
     - ``build/flow/LEVEL/final.def``
     - Routed layout
   * - Netlist
     - ``build/flow/LEVEL/final.v``
     - Verilog with scan chains stitched, without taps and fill
   * - LEF
     - ``build/flow/LEVEL/LEVEL.lef``
     - Abstract with pins and blockages. The outer micron is kept as drawn, so that pins
       standing two tracks apart stay reachable, and its via cuts are listed as
       blockages on their cut layers, so that your vias on the edge pins keep their
       spacing to the partition's own
   * - Liberty
     - ``build/flow/LEVEL/LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing model of the functional mode at each corner, written on extracted wires
   * - SPEF
     - ``build/checks/data/final/LEVEL.spef``
     - Parasitics extracted from the routed database
   * - SDC
     - ``constraints/LEVEL.func.sdc``, ``constraints/LEVEL.shift.sdc``
     - Clocks, port budgets and exceptions with their reasons. The partitions' SDCs
       carry the budgets of Mrigal-AFF partition budgets
   * - Clock report
     - ``build/flow/LEVEL/final_clock_clk.rpt``, and ``clock_LEVEL_MODE_CORNER.txt``
       of ``make check-clocks-LEVEL`` (partitions alone) and ``make check-clocks``
       (top, across all levels)
     - Insertion delay and skew of the level's own tree, and per mode and corner the
       insertion, skew, tree depth, SRAM against flop arrival and clock-pin slew

The Liberty views leave out the source latency, driving cells, uncertainty, case
analysis and derates of the SDC, so the top's tree is counted once. The SRAM figures in
the Liberty and timing views rest on a typical-only macro model and are estimates.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Count
   * - ``lnk0_*`` to ``lnk3_*``
     - North, each link over its own port, link 0 at the west
     - M5
     - 549 per link
   * - ``sc_*``
     - South, under the release
     - M5
     - 1,046
   * - ``apb_*``, ``pclk``, ``presetn``, ``rst_n``
     - West
     - M4
     - 84
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - West
     - M4
     - 35
   * - ``clk``
     - West, 2 um from the southwest corner
     - M4
     - 1

The die is 467.424 x 374.220 um. The input and output budgets that your logic must meet
at these pins are in Targets of the Mrigal-AFF specification, and the SDC carries them.

Clock
-----

``clk`` enters at the southwest corner, next to the stage core's own tree. Inside, an
unloaded trunk of four SLVT ``BUFx24`` on M6 and M7 runs to a tap above the release, and
balanced branches reach every sink. Balance your tap of the chip spine against the
insertion delay from the ``clk`` pin to the sinks. The flat clock figures of run C
(the final layouts of 01:20) put every flop and SRAM clock pin 428.2 to 488.3 ps from
the pin at SS with 5% late derate, and up to 333.1 ps at FF, against the specification's
600 ps. The skew across all levels is 60.1 ps at SS and 50.5 ps at FF. Take later
figures from Targets of the Mrigal-AFF specification.

``pclk`` enters on the west edge and is asynchronous to ``clk``. Its tree took 138.5 to
173.4 ps at SS (layout of 01:20). In scan shift mode both clocks run at 100 MHz.

Power
-----

VDD and VSS run as straps on M8 and M9 across the whole die. Feed each rail from the
chip grid onto the top's M9 straps at points on a 50 um pitch or finer, and land each
feed along at least 16 um of strap. The top's share of the static drop (1.95%) assumes
these feeds. The partitions take 1.0% each below their M6, so the 3% rail budget is
counted from your feed points. Each of the 32 SRAM macros is counted at 4 mW (an
estimate). At the workload's activity and TT, the sign-off runs of the clean checkout
(``make signoff`` of 01:25) measured 48.9 mW and a drop of 0.68% for each port,
33.7 mW and 0.47% for the release, and 238.8 mW for the whole chip with 1.25% of drop
in the top, whose check
draws each partition's current at one point of its M6 supply pins. Feed the top's M9
straps, which stand every 12.5 um for each rail.

Scan
----

The design has full scan with 17 chains at the top's pins, as listed in Scan chains of
the Mrigal-AFF interface. Chains 0 to 15 shift on ``clk`` and chain 16 on ``pclk``,
both at 100 MHz with ``scan_en`` high. ``scan_en`` also opens every clock gate. The six
reset synchronizer flops are not in any chain. Hold both resets high while you shift,
and assert both resets after a scan test before functional use, because the shift
leaves every register in an arbitrary state.

Reset sequencing
----------------

Both resets are active low and may be asserted at any time, together or alone. Keep
both clocks running while either reset is low, because the logic resets synchronously.
Hold each reset low for at least 40 ns. The derivation is in Resets of the Mrigal-AFF
specification.

For the first three ``clk`` cycles after ``rst_n`` falls, the credit outputs and the
stage-core outputs can still show the state from before the reset, or any state at
power-up. The core leaves reset 4 or 5 ``clk`` cycles after ``rst_n`` rises, and
``CORE_STATE[12]`` shows when it is in reset. A control write made while the core is in
reset waits until it has left. A core reset alone clears the link enables and every
credit, so the upstream must restart too (see `Bring-up`_). An APB reset alone leaves
the core running with its last settings.

Bring-up
--------

Follow these steps after power-up and after every core reset.

#. Start ``clk`` and ``pclk``, hold ``rst_n`` and ``presetn`` low for at least 40 ns,
   and release them.
#. Restart the upstream of every link. It discards every credit it holds, and every
   credit it saw on ``lnkN_crd_*`` since ``rst_n`` fell, and starts each micro-batch
   again at slot 0. It does not send yet.
#. Write ``WINDOW`` if you need a window other than the ``WINDOW`` parameter (32). The
   window is locked by the first credit init, so this write must come first.
#. Write ``CREDIT_INIT`` once for each link and micro-batch in use, with its split (see
   `Window and credit splits`_). Each write that ends with ``apb_pslverr`` was refused.
#. Wait until no flit sent before the upstream's restart is left on a link, then write
   ``LINK_EN`` for the links in use.
#. Start each upstream only after the ``LINK_EN`` write has completed. A control write
   ends only when the core has applied it.

To disable a link, stop the upstream on that link first, let the link empty, then
clear its ``LINK_EN`` bit. Do not start the upstream again while that write is open,
because a flit that arrives after the disable is dropped and its credit is lost. The
port still drains, and its credits still come back. To enable it again, set the bit,
wait for the write to complete, and let the upstream resume with the credits it holds.
A second credit init for the same link and micro-batch is refused until the next core
reset.

Window and credit splits
------------------------

The window W is the number of slots per micro-batch, from 4 up to the ``WINDOW``
parameter (32). Each micro-batch uses one, two or four links, with its slots dealt out
in turn and W/n credits per link as given in Link rule of the Mrigal-AFF interface. W
must be a multiple of the number of links of the micro-batch. For example, a micro-batch
on four links at W = 24 takes 6 credits per link, and a micro-batch on one link at W =
16 takes 16. Other splits can let one link run past the window, and the lost flit shows
up as a duplicate error.

Choose W from the rates you need. A single micro-batch peaks at W/20 flits a cycle for
a 20-cycle upstream credit round trip, and at one flit a cycle on one link. For the full
two flits a cycle keep at least 40/W micro-batches in flight, two at W = 32 and three at
W = 16.

Errors
------

Every bit of ``ERROR`` is sticky and cleared by writing 1. Clearing a bit does not undo
its cause.

.. list-table::
   :header-rows: 1

   * - Bits
     - Cause
     - Effect
     - Recovery
   * - ``[3:0]`` drop
     - A flit arrived on a disabled link
     - The flit is lost and its micro-batch waits at that slot
     - Stop the upstream, reset the core and bring it up again
   * - ``[7:4]`` init refused
     - A credit init with a bad count, or for a link and micro-batch that was already
       initialized, holds a slot or owes a credit
     - No credit is given
     - Check the count and ``LINK_STATUSN``. After a repeated init nothing is needed,
       otherwise reset the core and bring it up again
   * - ``[11:8]`` window
     - A slot number at or above W
     - The flit is never released and its credit never returns
     - Reset the core and bring it up again when the lost credit matters
   * - ``[15:12]`` duplicate
     - A slot that is already held, usually from a credit split that breaks the link
       rule
     - The duplicate is never released and its credit never returns
     - Correct the split, reset the core and bring it up again
   * - ``[16]`` window write refused
     - A ``WINDOW`` write after the first credit init, or outside 4 to ``WINDOW``
     - The window is unchanged
     - Reset the core and write ``WINDOW`` before any credit init

Status
------

Every level is signed off. In ``make signoff`` of 05:37, which rebuilt every level
from a clean checkout of the frozen RTL, the whole sign-off run of each level ends in
SIGNOFF PASS, and the project's figure scripts pass. The top's GDS holds the partitions'
GDS on which their own runs passed. The deck ran on a sample of the top's windows, as
noted in Sign-off of the Mrigal-AFF specification.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off verdict (``make signoff`` of 05:37)
     - Setup at SS
     - Hold at FF
     - Power at TT
     - Static drop
   * - ``aff_port``
     - SIGNOFF PASS, 27 checks
     - +17.5 ps
     - +10.1 ps
     - 48.9 mW
     - 0.68%
   * - ``aff_release``
     - SIGNOFF PASS, 26 checks
     - +50.6 ps
     - +9.0 ps
     - 33.7 mW
     - 0.47%
   * - ``mrigal_aff``
     - SIGNOFF PASS, 29 checks
     - +122.3 ps
     - +9.5 ps
     - 238.8 mW, whole chip
     - 1.25%

Flat timing across both levels with extracted parasitics meets setup (+44.7 ps at SS)
and hold (+28.3 ps at SS, +9.3 ps at FF) in both modes, and every partition budget in
all four port contexts (run C of the Mrigal-AFF specification). The SRAM figures rest
on a typical-only macro model and are estimates; the macro's own layout is not merged.
