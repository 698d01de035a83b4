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

The Makefile builds every view from the checkout, and the README lists its targets.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Content
   * - GDS
     - ``mrigal_aff``, ``aff_port``, ``aff_release``
     - Full layout. The top's GDS has both partitions and the SRAM macros merged in
   * - LEF
     - All three
     - Abstract with pins, blockages on every layer used, and the M8 and M9 straps of
       the top
   * - Liberty
     - All three, SS and FF
     - Timing model of the functional mode at each corner
   * - Netlist
     - All three
     - Verilog with scan chains stitched
   * - SPEF
     - All three, SS and FF
     - Parasitics extracted from the final layout
   * - SDC
     - All three, ``func`` and ``shift``
     - Clocks, port budgets and exceptions with their reasons. The partitions' SDC
       carries the budgets of Mrigal-AFF partition budgets
   * - Clock report
     - ``aff_port``, ``aff_release``, ``mrigal_aff``
     - Insertion delay and skew at every sink

The SRAM figures in the Liberty and timing views rest on a typical-only macro model and
are estimates.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
     - Count
   * - ``lnk0_*`` to ``lnk3_*``
     - North, each link over its own port, link 0 at the west
     - M5, M7
     - 549 per link
   * - ``sc_*``
     - South, under the release
     - M5, M7
     - 1,046
   * - ``apb_*``, ``pclk``, ``presetn``, ``rst_n``
     - West
     - M4, M6
     - 84
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - West
     - M4, M6
     - 35
   * - ``clk``
     - Southwest corner
     - 
     - 1

The input and output budgets that your logic must meet at these pins are in Targets of
the Mrigal-AFF specification, and the SDC carries them.

Clock
-----

``clk`` enters at the southwest corner, next to the stage core's own tree. Inside, an
unloaded trunk runs to a tap above the release and balanced branches reach every sink.
Balance your tap of the chip spine against the insertion delay from the ``clk`` pin to
the sinks. It is planned at 480 to 520 ps at SS and may not exceed 600 ps, and the
measured figure is in the top's clock report and the README.

``pclk`` enters on the west edge and is asynchronous to ``clk``. In scan shift mode both
clocks run at 100 MHz.

Power
-----

VDD and VSS run as straps on M8 and M9 across the whole die. Feed each rail from the
chip grid onto the top's M9 straps at points on a 50 um pitch or finer, and land each
feed along at least 16 um of strap. The top's share of the static drop (1.95%) assumes
these feeds. The partitions take 1.0% each below their M6, so the 3% rail budget is
counted from your feed points. Each of the 32 SRAM macros is counted at 4 mW (an
estimate). The measured power and drop at the workload's activity are in the README.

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

The core leaves reset 4 or 5 ``clk`` cycles after ``rst_n`` rises, and ``CORE_STATE[12]``
shows when it is in reset. A control write made while the core is in reset waits until
it has left. A core reset alone clears the link enables and every credit, so the
upstream must restart too (see `Bring-up`_). An APB reset alone leaves the core running
with its last settings.

Bring-up
--------

Follow these steps after power-up and after every core reset.

#. Start ``clk`` and ``pclk``, hold ``rst_n`` and ``presetn`` low for at least 40 ns,
   and release them.
#. Restart the upstream. It discards every credit it holds and starts each
   micro-batch again at slot 0.
#. Write ``WINDOW`` if you need a window other than the ``WINDOW`` parameter (32). The
   window is locked by the first credit init, so this write must come first.
#. Write ``CREDIT_INIT`` once for each link and micro-batch in use, with its split (see
   `Window and credit splits`_). Each write that ends with ``apb_pslverr`` was refused.
#. Write ``LINK_EN`` for the links in use. A control write ends only when the core has
   applied it, so the upstream may send from then on.

To disable a link, stop the upstream on that link first, then clear its ``LINK_EN``
bit. The port still drains, and its credits still come back. To enable it again, set
the bit, and the upstream resumes with the credits it holds. A second credit init for
the same link and micro-batch is refused until the next core reset.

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

Mrigal-AFF is not yet signed off. The figures in this page are planned values. The
README carries the measured figures and the items that are still open.
