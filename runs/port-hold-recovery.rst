Port hold cells at their cause (release 1.1)
============================================

This record follows Port hold cells by endpoint group, which found the cause: the
top's tree clocked the ports' registers 17 to 30 ps after the top's own at FF, the
link budget carried that into every port as flits that may come 40 ps early, and the
top padded the same link paths into ports 0 and 1 again against the ports' timing
view. It gives the attempts that were judged and dropped, the change, its review and
the results.

Attempts judged at the clock tree and global route
---------------------------------------------------

Each attempt was a scratch run of the flow on 2026-12-26, in a separate work tree of
commit ceef5d6 with the edit below and a build folder of its own, judged on the
figures of its stages and on the hold cells by the pin that they drive
(``scripts/checks/hold_cell_ends.tcl``). None of these edits is kept; each is
described so that it can be made again.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Attempt
     - Edit
     - Result
   * - A. Link registers early in the port's tree
     - The port's clock script set a network latency of -20 ps on the clock pins of
       the 546 link input registers and had the tree builder build set latencies as
       skew.
     - The registers came 5 ps (FF) to 12 ps (SS) ahead, not 20. Hold cells after
       the tree rose from 1,803 to 2,055: 110 fewer on the link, 163 new from the
       link registers to the first write stage, 77 more on the scan chains. Dropped:
       the write pipeline follows the link registers register to register, and
       every step ahead of the mean costs padding one stage later.
   * - B. Ports clocked early by the top's tree builder
     - The top's clock script set -30 ps on the four ports' clock pins, built as skew;
       the port's source latency budget 210 ps and its link minimum -10 ps.
     - The tree builder kept the ports' pins and held back every other register by
       about 90 ps instead (the top's own registers at 526.8 ps late at SS, against
       434.8); the top then padded the stations, the stage-core outputs and the
       control block with 3,865 hold cells. Dropped: pin latency does not say how
       far to move what.
   * - C. A gradient along the port
     - -25, -19, -13 and -7 ps on the link registers and the three write stages,
       +20 ps on the read side, built as skew.
     - Reached -11.4 to +17.8 ps at FF; 2,862 hold cells in the port: the link fell
       to 1,645, but the scan chains, stitched by place across the groups, took
       552 and the write stages 534. Dropped.
   * - D. The link minimum alone
     - ``lnk_data`` minimum -25 ps (and -30 ps), ``lnk_valid`` and ``lnk_tag`` -40 ps,
       nothing else.
     - The port fell to 1,436 (1,488) hold cells, but the top, whose tree was
       unchanged, padded in its place: 899 (1,964) hold cells at its global route,
       on the link or on the stage-core outputs. Dropped: the budget only moves the
       padding while the clocks stay apart.

The change
----------

1. **The top's clock tree.** The ports' clock pins leave the tap while the tree
   builder balances the top's own registers and the release. Each port then gets a
   branch of its own from the tap: BUFx12f every 80 um at most, and BUFx6f beside
   the pins of the nearer ports until every port's pin is within 5 ps of the latest
   (estimated at SS). The root of the top's tree is then held back by BUFx12f at the
   tap until the mean late arrival of the top's own registers meets that of the
   ports' registers, the port's pin arrival plus its own tree, a figure that the
   port's final stage records (``clock_clk_ss_register_mean_ps``). The branch and
   root buffers are kept from later repair. ``flow/mrigal_aff/clock.tcl``.
2. **Budgets**, derived again in the partition budgets document from flat timing of
   the chip so built. The link minimum rises from -40 to -20 ps; the port's credit
   and status minimums fall from 0 to -30 ps, its read data's from -40 to -55 ps,
   since the top's registers are no longer clocked ahead of it; its control inputs'
   minimum rises from -15 to 0 ps; the top's share of the control inputs, other than
   the reset, rises to 600 ps. The release's source latency becomes 300 ps (its pin
   now about 300 ps at SS) and its ``sc_ready`` minimum -30 ps.
3. **Rebuild** in the order that the review asked for: the top with release 1.0's
   port (the scratch runs above), the budgets from its flat timing, then the port and
   the release against their budgets, and the top around their new abstracts.

Review
------

The plan was read by one reviewer who was given the requirements, the specification
and the plan alone. Its eight findings, with their failing cases, fixes and covering
runs, are T1 to T8 of the review table in the Mrigal-AFF design review.

Results
-------

Release 1.0's figures are those of its release run and run C; release 1.1's are those
of run D, the figure scripts on the layouts built at 16:40 on 2026-12-26 from commit
5c20440, and of ``make signoff SIGNOFF_FLAGS=--record`` of 16:53 on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Port hold cells (cell figures)
     - 2,368, 9.31% of 2,094.2 um2
     - 1,956, 7.87% of 1,979.8 um2 (target 5.0%: missed)
   * - Release hold cells
     - 948, 0.71%
     - 987, 0.74% (target no higher: missed)
   * - Top hold cells
     - 1,714, 5.78%
     - 1,080, 3.23%
   * - Hold cells in all
     - 5.20%
     - 4.18%
   * - Top's hold cells on the ports' link inputs (``hold_cell_ends.tcl``)
     - 1,599
     - 0
   * - Port's hold cells on its read-data and status outputs
     - 3
     - 284 (181 read data, 103 status)
   * - Top's hold cells on the stage-core outputs and the stations' inputs
     - 1 and 90
     - 805 and 199
   * - Flat setup, SS
     - +44.7 ps
     - +36.3 ps
   * - Flat hold, SS and FF
     - +28.3 and +9.3 ps
     - +27.5 and +7.6 ps
   * - Partition budgets in flat timing, four port contexts, both modes, SS and FF
     - every item passed
     - every item passed
   * - Port mean - top mean, FF (flat)
     - +17.0 to +29.5 ps
     - -14.3 to -12.6 ps
   * - Earliest flit at a port, FF
     - -28.9 ps (budget -40)
     - -8.9 ps (budget -20)
   * - Clock insertion, SS and FF
     - 428.2 to 488.3 ps; 333.1 ps
     - 434.8 to 480.9 ps; 323.0 ps
   * - Clock skew, SS and FF
     - 60.1 and 50.5 ps
     - 46.1 and 27.5 ps
   * - Port clock pins as placed, SS (budget)
     - 228.9 to 242.2 ps (240)
     - 226.8 to 234.8 ps (240)
   * - Release clock pin, SS (budget)
     - 268.4 ps (260)
     - 287.7 ps (300)
   * - Port sign-off setup and hold
     - +17.5 and +10.1 ps
     - +35.5 and +9.3 ps
   * - Release sign-off setup and hold
     - +50.6 and +9.0 ps
     - +50.4 and +7.4 ps
   * - Top sign-off setup and hold
     - +122.3 and +9.5 ps
     - +117.7 and +9.1 ps
   * - Static IR drop, port, release, top
     - 0.68%, 0.47%, 1.25%
     - 0.61%, 0.53%, 1.25%
   * - SLVT cells
     - 10.79% of 122,784
     - 7.12% of 119,677
   * - Utilization, port and release
     - 53.72% and 52.18%
     - 53.30% and 52.51%
   * - Die areas (goals 27,232, 15,212 and 174,920 um2)
     - 27,231.5, 15,211.7 and 174,919 um2
     - unchanged outlines, goals passed in sign-off
   * - Throughput, latencies (sign-off bench)
     - 2.000 flits a cycle, 5 and 4 cycles
     - unchanged: the RTL and the testbench are those of release 1.0

What the figures show:

* The cause is gone where it was: no port is clocked after the top's registers, the
  flits reach the ports at most 8.9 ps early, and the top pads no link path.
* The padding that the ports' late clock used to spare moved in part to the outputs
  that the top now captures after the ports' mean: 284 cells in each port on read data
  and status, 109 more at the stations. The release sits 14 ps before the top's
  registers at FF, so the top pads the stage-core outputs at the die pins with 805
  cells; the top's own share still falls.
* ``make check-hold-groups`` on release 1.1's layouts: the link group is 1,378 of the
  port's 1,956 hold cells (6.08% of its area, from 8.37%), its worst end lacks 51.4 ps
  without padding in the port alone at FF (65.9 in release 1.0), and in flat timing the
  link registers capture -0.5 to +11.6 ps (late) from the top's mean, against +30.5 to
  +57.5 ps in release 1.0.
* The port's 5.0% target is missed. Each link end still takes two delay cells: the
  budget's reference register is taken early and the capturing register late (about
  24 ps apart at FF on the port's own tree), with 10 ps of hold uncertainty and about
  7 ps of flop hold time against 11 ps of input buffer, so at -20 ps the worst end lacks
  about 46 ps and the repair adds its 10 ps margin. A third attempt at the port's own
  tree (A and C above) only moved the padding to the write stages and the scan chains.
  The item stands in ``signoff/pending`` as ``port_hold_cells``.
* The release's share rose by 0.03 points when it was rebuilt against its new source
  latency and ``sc_ready`` minimum (987 hold cells against 948, most in its output
  queue); it stands in ``signoff/pending`` as ``release_hold_cells``.
* Flat setup fell from +44.7 to +36.3 ps. The worst path is inside port 1, from a
  falling-edge write-data register to an SRAM data pin (168.5 ps of wire), a path of
  the rebuilt port's placement; the port's own sign-off setup rose from +17.5 to
  +35.5 ps, since its link inputs carry no more padding. Flat hold at FF fell from
  +9.3 to +7.6 ps, the release's sign-off hold from +9.0 to +7.4 ps.
* The top's own registers, and the reference of the die's port budgets with them, now
  sit about 40 ps later at SS than in release 1.0 (mean 446.0 against 406.7 ps). The
  die's budgets are met against it; the interface timing of the integration notes gives
  every arc against the die's clock pin.

Afterwards
----------

The figures above are those of release 1.1's first layouts, from which a first
release run was made (run record Release 1.1). The run record Scan order on the clock
tree then found 894 of the release's 987 hold cells on scan links and ordered the
chains on the built tree; the release's share fell to 0.15% and its target was met,
while the port's stands at 7.30% (run E). Release 1.1 is now made from those layouts.
