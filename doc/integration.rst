Mrigal-AFF integration notes
============================

Mrigal-AFF is the activation receive fabric of one stage core. It takes flits from four
upstream links on its north edge and hands them in order to the stage core on its south
edge, two flits a cycle. You place one per stage core, 32 in the chip. This page gives
what you need to place it, clock it, power it, test it and bring it up. The pins and
registers are specified in the Mrigal-AFF interface, and the design itself in the
Mrigal-AFF specification.

Release 1.3
-----------

Release 1.3 keeps release 1.2's pins, their order and shapes, the outline and every
register, ``LINK_FLITSN`` (0x040 + 4N) among them. It mends three faults: a copy of a
held slot sampled one cycle before its read is a duplicate, a refused control write
ends with ``apb_pslverr`` even when ``rst_n`` falls just after the refusal, and a
single micro-batch on one link reaches min(1, W/20) flits a cycle at every window
(Mrigal-AFF interface, Flits, Resets and Bank conflicts). Every level is laid out
again from the RTL, so every view of the hand-off is new, and the arcs at the top's
pins move against release 1.2's (the interface timing table of the hand-off gives
them).

Views
-----

The Makefile builds every view from the checkout. ``make gds-LEVEL`` takes a level
through routing to its GDS, ``make views-LEVEL`` writes its abstract and timing views
from the routed database, and ``make check-data`` extracts its parasitics. LEVEL is
``aff_port``, ``aff_release`` or ``mrigal_aff``. ``make handoff`` builds all of them
and copies the views of every level, with the clock reports and the scan chain order, to
``build/handoff/LEVEL``, named after the level, with their checksums in
``build/handoff/SHA256SUMS``.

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
       spacing to the level's own. The top's abstract is described below
   * - Liberty
     - ``build/flow/LEVEL/LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing model of the functional mode at each corner, written on extracted wires.
       The top's libraries are named ``mrigal_aff_func_ss``, ``_tt`` and ``_ff``
   * - SPEF
     - ``build/checks/data/final/LEVEL.spef``
     - Parasitics extracted from the routed database
   * - SDC
     - ``build/handoff_sdc/LEVEL.MODE.CORNER.sdc`` of ``make handoff-sdc``
     - Plain SDC of each mode and corner: clocks, port budgets and exceptions with
       their reasons, every budget resolved against the routed tree (see `Hand-off
       constraints`_). The partitions' files carry the budgets of Mrigal-AFF partition
       budgets. The sources in ``constraints/`` need the sign-off installation
   * - Clock report
     - ``build/flow/LEVEL/final_clock_clk.rpt``, and ``clock_LEVEL_MODE_CORNER.txt``
       of ``make check-clocks-LEVEL`` (partitions alone) and ``make check-clocks``
       (top, across all levels)
     - Insertion delay and skew of the level's own tree, and per mode and corner the
       insertion, skew, tree depth, SRAM against flop arrival and clock-pin slew. A
       partition's report adds its clock pin as placed against its latency budget (see
       `Partition clock reports`_)
   * - Interface timing
     - ``interface_table.txt`` of ``make check-interface-timing`` (top)
     - The top's Liberty arcs beside flat timing (see `Interface timing`_)

The Liberty views leave out the source latency, driving cells, uncertainty, case
analysis and derates of the SDC, so the top's tree is counted once. The SRAM figures in
the Liberty and timing views rest on a typical-only macro model and are estimates.

The top's views are written in the same way from its functional SDC, one session a
corner, with the partitions' views of that corner. Its clocks, periods and exceptions
are those of the functional mode. Because ``scan_en`` is left free, the views also
hold the arcs of the scan ports, so that you can time the shift mode with them too.
You add your own OCV derates and uncertainty. The views carry setup and hold arcs against ``clk`` or
``pclk`` for every input that the design reads, a late and an early clock-to-output arc
for every output (the early one in the group with ``sdf_cond``), and the insertion
delay of both clock trees. ``rst_n`` and ``presetn`` have setup arcs only, as their SDC
drops the hold check. ``apb_paddr[1:0]`` and ``apb_pwdata[31:17]`` are not read and
have no arc.

The top's abstract is meant for a chip that routes over the top on M8 and M9 alone.
Inside the outer micron, M1 to M7 are closed, and the outer micron keeps its shapes
as drawn, with its V1 to V6 cuts. M8 and M9 carry nothing but the supply pins, which
are the top's straps, each 1.6 um wide on a 12.5 um pitch per rail:

.. list-table::
   :header-rows: 1

   * - Pin
     - M8, across the die
     - M9, across the die
   * - ``VDD``
     - 30 straps, y = 8.65 to 10.25 um and every 12.5 um after it
     - 37 straps, x = 8.65 to 10.25 um and every 12.5 um after it
   * - ``VSS``
     - 30 straps, y = 5.45 to 7.05 um and every 12.5 um after it
     - 37 straps, x = 5.45 to 7.05 um and every 12.5 um after it

Note that the M9 straps stand 9 nm beyond the north and south edges, as they are
drawn. The 3,362 signal pins lie on the edges and layers listed under `Pins`_. The
views step holds the abstract's pins to the routed DEF (names, directions, edges,
layers and shapes) and reads the abstract back, and fails if either check fails.
OpenROAD read the abstract of 08:28 without a warning.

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

Interface timing
----------------

The table gives, for each interface, the pin with the largest setup or hold arc and
the one with the latest or earliest clock-to-output in the top's Liberty views, beside
the same figure from flat timing of the path through that pin. Setup is how long before
the clock edge at the ``clk`` or ``pclk`` pin the data must reach the pin, so a
negative value lets it arrive after the edge. Hold is how long after the edge it must
stay. Clock-to-output counts from the edge at the clock pin to the output pin. The
views are read at the slews that flat timing gives (the SDC's ``BUFx4`` driver) and at
the SDC's load of 4 fF. Flat timing reads both levels with their extracted parasitics,
the wires of the nets across the partitions' edges joined, and 5% OCV, as the project's
flat timing does, and its figures leave the uncertainty out, as the views do. Tables
before release 1.3's run I came from a timer that left those nets without wires. Most of the difference between the two is that derate, which the
views leave to you. Each pin is chosen at the corner that binds its check, SS for setup
and the latest output, FF for hold and the earliest output.

.. list-table:: Worst pins, in ps (``make check-interface-timing`` of run J, release 1.3)
   :header-rows: 1

   * - Interface
     - Check
     - Pin
     - View, SS
     - Flat, SS
     - View, FF
     - Flat, FF
   * - Links (estimate)
     - setup
     - ``lnk3_data[508]``
     - -210.5
     - -178.5
     - -185.2
     - -165.4
   * - Links (estimate)
     - hold
     - ``lnk0_data[291]``
     - 295.3
     - 323.9
     - 231.9
     - 251.4
   * - Credits (estimate)
     - latest output
     - ``lnk3_crd_mb[2]``
     - 595.9
     - 635.8
     - 380.7
     - 404.9
   * - Credits (estimate)
     - earliest output
     - ``lnk1_crd_mb[0]``
     - 515.6
     - 490.8
     - 337.0
     - 320.9
   * - Stage-core port (estimate)
     - setup
     - ``sc_ready``
     - -57.3
     - -16.5
     - -73.8
     - -48.9
   * - Stage-core port (estimate)
     - hold
     - ``sc_ready``
     - 291.2
     - 321.8
     - 208.4
     - 227.7
   * - Stage-core port (estimate)
     - latest output
     - ``sc_data[452]``
     - 772.2
     - 811.5
     - 460.2
     - 483.3
   * - Stage-core port (estimate)
     - earliest output
     - ``sc_data[768]``
     - 564.4
     - 536.7
     - 353.4
     - 336.1
   * - APB
     - setup
     - ``apb_paddr[7]``
     - 746.6
     - 797.4
     - 387.2
     - 415.8
   * - APB
     - hold
     - ``apb_pwdata[0]``
     - 33.1
     - 47.0
     - 39.4
     - 48.2
   * - APB
     - latest output
     - ``apb_prdata[30]``
     - 544.0
     - 573.6
     - 313.3
     - 330.2
   * - APB
     - earliest output
     - ``apb_prdata[12]``
     - 325.1
     - 309.8
     - 194.5
     - 185.4

Rows marked estimate have an SRAM on their flat path, so they rest in part on the
SRAM's typical-only view. In the links' setup path, the one read here, the SRAM is
where the clock reference of the budget ends, at a bank's clock pin.

The top holds the root of its tree back so that its registers meet the ports' (Clock,
below). Against the ``clk`` pin the top's registers therefore capture and launch late:
the links' largest hold arc is 295.3 ps at SS and 231.9 ps at FF, and the stage-core
outputs' earliest clock-to-output 564.4 ps at SS (run J). Balance the link blocks' and
the stage core's clocks against these arcs, which move with every layout of the top.

``make check-interface-timing`` reruns the table from the routed data and the views. It
writes each corner's figures and path reports to ``build/checks/interface``, and the
table to ``interface_table.txt`` there. It fails on a missing file, a view pin that is
not a port of the netlist, an input without arcs that flat timing still times, and any
line of a view or a path report that it can't read.

Hand-off constraints
--------------------

The SDC files in ``constraints/`` count every port budget from the mean clock arrival
at the level's own registers. They source a helper of the sign-off installation, which
measures the routed tree in the session that reads them, so your timer can't read them
as they are. ``make handoff-sdc`` reads each of them on its routed layout with the
parasitics of ``make check-data``, one corner a session, and writes a plain SDC for
every level, mode and corner to ``build/handoff_sdc/LEVEL.MODE.CORNER.sdc`` (MODE is
``func`` or ``shift``, CORNER ``ss``, ``tt`` or ``ff``). The top is read as its
sign-off reads it, with the partitions' Liberty views of the same corner.

Each file keeps the source's order and comments. It holds the clocks and their
uncertainty, the partitions' source latency at the clock port (240 ps at ``aff_port``,
300 ps at ``aff_release``), the derates, the case analysis, the driving cell and load,
and the top's exceptions with their reasons, all as written in the source. Each port
budget becomes one ``set_input_delay`` or ``set_output_delay`` for each port bit and
side, under the comment of its interface.

A budget counts from the clock arrival at the clock pin of one register, given by
``-reference_pin``. That register is the one nearest the mean arrival of the clock at
the file's corner, and the header of each file names it. It differs from corner to
corner, so time each corner with its own file. The files of one level and mode differ
in that pin alone. Timing the release at FF with its SS file moved port slacks by up to
1.1 ps. The reference pins lie inside the level, so a partition's file serves timing of
its netlist, not of its Liberty view, and the clocks must be propagated, as the files
set them.

.. list-table::
   :header-rows: 1

   * - Command
     - Use
   * - ``current_design``
     - The level
   * - ``create_clock``, ``set_clock_uncertainty``, ``set_propagated_clock``
     - ``clk`` and, at the top, ``pclk``
   * - ``set_clock_latency -source``
     - The top's tree up to a partition's clock port
   * - ``set_timing_derate``
     - 5% on cells and nets, and 10% on the SRAM at the port
   * - ``set_case_analysis``
     - ``scan_en`` in both modes, and both resets in the top's shift mode
   * - ``set_driving_cell``, ``set_load``
     - ``BUFx4_ASAP7_75t_L`` on every input, 4 fF on every output
   * - ``set_input_delay``, ``set_output_delay``
     - Port budgets, with ``-clock``, ``-max`` or ``-min``, ``-add_delay`` and
       ``-reference_pin``. The top's ``rst_n`` and ``presetn`` count from the clock
       edge and have no reference pin
   * - ``set_max_delay -ignore_clock_latency``, ``set_false_path -hold``
     - The top's resets and clock crossings

Besides these commands the files use only the object queries ``get_ports``,
``get_pins``, ``get_clocks``, ``get_lib_cells``, ``all_inputs``, ``all_outputs`` and
``all_clocks``, and no Tcl variables, loops or sourced files. The reference pins'
names hold ``$`` and brackets, so they stand in braces.

The partitions' shift files hold ``scan_en`` at 1 on the port. If your timer passes no
clock edge through a clock gate whose test enable is held at 1, as OpenSTA does, hold
the scan flops' ``SE`` pins at 1 instead, or every register behind the port's root
gate goes untimed. ``make check-handoff-sdc`` does that in both of its sessions.

``make check-handoff-sdc`` writes the files again and times every level with each
plain file and with its source. It fails unless setup WNS and TNS, the worst hold slack
and every port's worst setup and hold slack are equal, unless the timer holds the same
constraints after both, and unless each file holds plain SDC alone. The run record
Plain constraints for the hand-off gives its figures.

Clock
-----

``clk`` enters at the southwest corner, next to the stage core's own tree. Inside, an
unloaded trunk of four SLVT ``BUFx24`` on M6 and M7 runs to a tap above the release, and
balanced branches reach the top's registers and the release. Each port's clock pin has
a branch of its own from the tap, and the root of the top's tree is held back at the
tap until the top's registers meet the ports'. Balance your tap of the chip spine
against the insertion delay from the ``clk`` pin to the sinks. The flat clock figures
of run J (release 1.3) put every flop and SRAM clock pin 461.7 to 494.4 ps from the pin
at SS with 5% late derate, and up to 335.9 ps at FF, against the specification's
600 ps. The skew across all levels is 32.7 ps at SS and 26.4 ps at FF.

``pclk`` enters on the west edge and is asynchronous to ``clk``. Its tree takes 137.1 to
162.7 ps at SS on release 1.3's top (flow figures of commit ae3f43d). In scan shift mode both clocks run at 100 MHz.

Partition clock reports
~~~~~~~~~~~~~~~~~~~~~~~

If you place a partition yourself, its clock report (``clock_LEVEL_MODE_CORNER.txt`` of
``make check-clocks-LEVEL``) tells you what its clock pin needs and what its tree does.
It holds four tables for each mode at SS and at FF, all with late arrivals and the 5%
derate:

* The partition timed alone from its SDC, in ps from the die pin, as the top's report
  gives each level.
* The own tree, counted from the first cell inside the clock pin, for the flops, the
  SRAM clock pins and all sinks.
* The SRAM clock pins against the mean of the flops, and the widest gap between any
  SRAM clock pin and any flop. The gap must stay within 40 ps, the clock spread with
  which the SRAM's setup and hold margins were derived (SRAM clocks and hold in the
  Mrigal-AFF specification).
* The top's arrival at the clock pin of each placed instance, measured by
  ``make check-clocks`` in the same mode and corner, against the source latency of the
  partition's SDC. At SS it must lie within 20 ps of that budget, which is about the
  room left between the planned skew across the levels (78 ps) and the 100 ps limit.
  The budget is stated at SS, so the FF arrivals are listed without a verdict.

The script fails where one of these figures is missing, where the top's arrivals are
missing or have a line it can't read, and where a limit is missed. The clock figure
runs of run E on release 1.1's layouts gave the figures below, the same in both modes,
in ps; release 1.3's are in the hand-off's clock reports (run J: the ports' clock pins
at 239.4 to 252.2 ps and the release's at 306.5 ps at SS, every instance passing).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``aff_port``
     - ``aff_release``
   * - Clock pin as placed, SS (budget)
     - 226.9 to 235.5 (240), every instance passes
     - 311.9 (300), passes
   * - Clock pin as placed, FF
     - 160.6 to 163.1
     - 214.8
   * - Own tree alone, SS
     - 215.8 to 237.6, skew 21.8
     - 179.6 to 192.6, skew 13.0
   * - Own tree alone, FF
     - 138.7 to 162.5, skew 23.8
     - 101.1 to 112.5, skew 11.3
   * - Own tree as placed, SS
     - 209.1 to 231.6
     - 174.1 to 187.1
   * - SRAM clock pins from the flops' mean, SS and FF
     - +5.2 to +11.6 and -2.8 to +1.8
     - no SRAM
   * - Widest gap between an SRAM and a flop, SS and FF
     - 21.8 and 18.0, limit 40
     - 

Note that a partition timed alone reaches its first clock cell later than the top
does, because the SDC's input driver adds its delay after the source latency (20.4 ps
at the port and 10.7 ps at the release, at SS). At FF the SDC still gives 240 ps and
300 ps of source latency where the top needs 160.6 to 214.8 ps, so the insertion of a
partition alone at FF is about 80 to 100 ps later than in the chip.

Power
-----

VDD and VSS run as straps on M8 and M9 across the whole die. Feed each rail from the
chip grid onto the top's M9 straps at points on a 50 um pitch or finer, and land each
feed along at least 16 um of strap. The top's share of the static drop (1.95%) assumes
these feeds. The partitions take 1.0% each below their M6, so the 3% rail budget is
counted from your feed points. Each of the 32 SRAM macros is counted at 4 mW (an
estimate). At the workload's activity and TT, release 1.3's sign-off runs measured
49.6 mW and a drop of 0.55% for each port, 34.2 mW and 0.40% for the release, and
242.4 mW for the whole chip with 1.27% of drop in the top, whose check draws each
partition's current at one point of its M6 supply pins. Feed the top's M9
straps, which stand every 12.5 um for each rail.

Scan
----

The design has full scan with 17 chains at the top's pins, as listed in Scan chains of
the Mrigal-AFF interface. Chains 0 to 15 shift on ``clk`` and chain 16 on ``pclk``,
both at 100 MHz with ``scan_en`` high. ``scan_en`` also opens every clock gate. The six
reset synchronizer flops are not in any chain. In release 1.3, the port's chains hold
1,690 flops each, the release's 1,727, chains 14 and 15 1,314 each and chain 16 434;
the order of every chain is the hand-off's
``LEVEL.scan_chains.txt``. Hold both resets high while you shift,
and assert both resets after a scan test before functional use, because the shift
leaves every register in an arbitrary state.

Reset sequencing
----------------

Both resets are active low and may be asserted at any time, together or alone. Keep
both clocks running while either reset is low, because the logic resets synchronously.
Hold each reset low for at least 40 ns. The derivation is in Resets of the Mrigal-AFF
specification.

Until the third rising ``clk`` edge after ``rst_n`` falls, the credit outputs and the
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
A second credit init for the same link and micro-batch, after one that was applied, is
refused until the next core reset.

From release 1.2, ``LINK_FLITSN`` counts the flits that link N has accepted since the
core left reset. To compare it with the upstream's count, stop the upstream, wait
sixteen ``pclk`` cycles with at most one control write in that time, and read it; a
flit dropped on a disabled link is not counted, and ``ERROR.drop[N]`` shows it
(Flit counts in the Mrigal-AFF interface).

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
a 20-cycle upstream credit round trip, and at one flit a cycle on one link, so 40/W
micro-batches in flight (two at W = 32, three at W = 16) are the fewest that can carry
two flits a cycle. Eight spread evenly over the links give it at every W from 16 to 32.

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
     - After a bad count, write ``CREDIT_INIT`` again with a good one. After a repeated
       init nothing is needed; otherwise check ``LINK_STATUSN``, reset the core and bring
       it up again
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

Release 1.3's layouts are those of commit ae3f43d. In run J, ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 8d88e32 (15:58 to 18:08 on
2026-12-28), the port and the release ended in SIGNOFF PASS with the release bars and
every figure script of the project passed; the top's run failed its ``record`` check
alone, since its cell area fell more than 2% under the figure recorded for release
1.3's first top, and passed its 28 other checks. The top's GDS holds the partitions'
GDS on which their own runs passed. The deck ran on a sample of each level's windows,
as noted in Sign-off of the Mrigal-AFF specification. Release 1.3 is not signed off
until a clean-checkout run with the top's new recorded figures passes (README,
Status); release 1.2 (commit 8970be3) and release 1.1 stay signed off by their release
runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off verdict (release 1.3)
     - Setup at SS
     - Hold at FF
     - Power at TT
     - Static drop
   * - ``aff_port``
     - SIGNOFF PASS, 28 checks (run J)
     - +41.9 ps
     - +6.0 ps
     - 49.6 mW
     - 0.55%
   * - ``aff_release``
     - SIGNOFF PASS, 27 checks (run J)
     - +31.5 ps
     - +9.9 ps
     - 34.2 mW
     - 0.40%
   * - ``mrigal_aff``
     - SIGNOFF FAIL on ``record`` alone, 28 checks passed (run J)
     - +105.3 ps
     - +5.0 ps
     - 242.2 mW, whole chip
     - 1.27%

Flat timing across both levels with extracted parasitics, the wires of the nets across
the partitions' edges joined, meets setup (+36.2 ps at SS) and hold (+27.6 ps at SS,
+7.7 ps at FF) in both modes, and every partition budget in all four port contexts, the
least margin 5.6 ps (port 0's link minimum at FF) (run J, run record Release 1.3: hold
recovery). The SRAM figures rest on a typical-only macro model and are estimates; the
macro's own layout is not merged.
