Scan order on the clock tree
============================

This record follows Port hold cells at their cause. Release 1.1's first layouts (commit
40cd7aa, signed off and released from a clean clone on 2026-12-26) missed two of the
release's own targets: the port's hold cells at 7.87% of its cell area against 5.0%,
and the release's at 0.74% against no more than release 1.0's 0.71%. This record finds
where most of the release's hold cells sat, changes the flow there, and gives the
figures of the layouts so built.

Where the hold cells sat
------------------------

``scripts/checks/hold_cell_ends.tcl`` (commit 003557e) counts each level's hold cells
by the pin that they pad, through any further hold cells and buffers. It was run on
the routed databases of the release run of 40cd7aa, which are byte for byte those of
release 1.1's first layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Hold cells
     - Scan inputs
     - Register data inputs
     - Ports
     - Other pins
   * - ``aff_port``
     - 1,956
     - 178
     - 1,460
     - 288
     - 30
   * - ``aff_release``
     - 987
     - 894
     - 63
     - 0
     - 30
   * - ``mrigal_aff``
     - 1,080
     - 231
     - 44
     - 805
     - 0

894 of the release's 987 hold cells padded scan links. The timer's worst hold paths
through them, at FF in the functional mode on the release alone, run from one
``u_queue.store_data`` flop's ``QN`` straight to the ``SI`` of the next flop of its
chain, where the two flops hang on different leaf buffers, often below different
branches of the second level of the tree: the launch clock is taken early and the
capture clock late over every buffer that the two do not share, about 17 ps apart at
FF, and with the 10 ps hold uncertainty and the flop's hold time of about 6.5 ps the
link's clock-to-output of about 31 ps leaves too little for the repair's 10 ps margin.

The cause is the order of the chains. They are stitched by location after global
placement (``scan_stitch`` in ``flow/common/scan.tcl``), before the tree exists, and the
tree builder later groups the flops into leaves by location in its own way: on these
layouts 74.0% of the release's 10,099 scan links joined two flops of one leaf, 87.4% of
the port's 3,374 and 83.2% and 65.6% of the top's 2,366 and 305.

The change
----------

Once the trees are built, the clock tree stage orders each chain again
(``scan_reorder_by_clock`` in ``flow/common/scan.tcl``, commits d34a77c and 2416281).
Each run of flops on one clock edge, with no lockup latch inside, is cut along the
location path into pieces of at most 200 flops (``scan_reorder_piece`` in each level's
``setup.tcl``). In each piece the first and last flop keep their place, so that the scan
ports, the lockup latches, the chain's last flop (which must not be a synchronizer's
first stage) and the joints between pieces keep their links; the flops between them
follow the tree, the subtrees of each clock buffer in the order in which the location
path first met them, and the flops of one leaf in their order along that path. A link
whose two flops were neighbours already keeps its wiring and any buffers that repair
put on it; every other link joins the ``QN`` of one flop straight to the ``SI`` of the
next, and buffers and inverters that are left without a load are removed. Each chain
keeps its flops, which the stage reads back and counts, and so its length.

The first version (d34a77c) ranked subtrees by the mean position of their flops and
cut no pieces. A fresh reading of that change, by a reviewer who had the requirements,
the plan, the design review and the change alone, found seven faults; they are U1 to
U7 of the Mrigal-AFF design review. The second version (2416281) mends U1 to U3 and
U5: on the release the longest new link fell from 84.0 um (92 um with mean ranking) to
42.9 um, at the cost of 2.7 points of links on a shared leaf (94.5% to 91.8%).

The floorplan check's chain rules (``scripts/check_floorplan.tcl``: every scan flop on
one chain, no chain mixing domains or over 2,000 flops, a lockup latch in front of
every falling-edge run, no chain ending on a synchronizer's first stage, every scan
enable behind the ``scan_en`` buffer) now also run on every routed level (``make
check-chains``), whose fill leaves the utilization unjudged there. ``make
test-check-chains`` cuts the port's chain 0 on its routed database and sees the check
fail. On release 1.1's first layouts the chain rules found one flop of the release
whose scan enable hung on the ``scan_en`` port net ahead of its buffer, put there by
the clock tree stage's repair; the clock tree and routing stages now move such
enables behind the buffer, as placement already did.

What the reorder did, from the clock tree stage's log of each level (commit 2416281):

.. list-table::
   :header-rows: 1

   * - Level
     - Links
     - Relinked
     - On a shared leaf, before and after
     - Link wire, before and after (um)
     - Longest link, before and after (um)
   * - ``aff_port``
     - 3,374
     - 402
     - 87.4% and 95.6%
     - 7,877 and 8,048
     - 197.8 and 260.7
   * - ``aff_release``
     - 10,099
     - 2,581
     - 74.0% and 91.8%
     - 14,338 and 19,841
     - 31.5 and 42.9
   * - ``mrigal_aff``, ``clk``
     - 2,366
     - 329
     - 83.2% and 92.7%
     - 4,605 and 5,138
     - 344.1 and 358.4
   * - ``mrigal_aff``, ``pclk``
     - 305
     - 103
     - 65.6% and 92.5%
     - 2,262 and 1,553
     - 142.3 and 142.3

Link lengths are from cell centre to cell centre, without routing detours. The
release's chains gained 5.5 mm of scan wire; no link of the release is longer than
42.9 um. The port's longest link grew from 197.8 to 260.7 um and the top's from 344.1
to 358.4 um; which flops they join was not examined.

A dropped attempt
-----------------

With the chains ordered, the top's tree builder, which counts the release's insertion
from its timing view, put the release's clock pin at 311.9 ps (SS) against 287.7 ps on
release 1.1's first layouts, since the top's placement moved with the partitions' new
views: the release's registers now sit 12.3 ps after the top's at SS (flat timing) and
1.7 ps before them at FF, against 8.6 and 14.0 ps before them on the first layouts.
One run gave the release a branch of its own from the tap, like a port's, with buffers
until its registers met the top's at SS (pin 288.6 ps estimated). The top then padded
the stage-core outputs at the die pins with 1,934 hold cells, 7.19% of its cell area
against 0.78%, and the run was dropped; the release keeps the tree builder's branch.

Results
-------

Run E is the project's figure scripts on the layouts of commit 2416281 (port 21:35,
release 21:43, top 22:07 on 2026-12-26; the top rebuilt from its floorplan at 22:09
bit for bit, after the dropped attempt), started at 22:09. The sign-off command ran
with ``--record`` on the same layouts: port 21:48, release 21:57, top 22:27. Run D and
release 1.0's figures are those of the run record Port hold cells at their cause.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0
     - Release 1.1, first layouts (run D)
     - Release 1.1 (run E)
   * - Port hold cells (cell figures)
     - 2,368, 9.31%
     - 1,956, 7.87%
     - 1,758, 7.30% (target 5.0%: missed)
   * - Port hold cells on scan inputs, data inputs, ports, other pins
     - 
     - 178, 1,460, 288, 30
     - 84, 1,376, 272, 26
   * - Release hold cells
     - 948, 0.71%
     - 987, 0.74%
     - 189, 0.15% (target no higher than 0.71%: met)
   * - Release hold cells on scan inputs, data inputs, ports, other pins
     - 
     - 894, 63, 0, 30
     - 96, 63, 0, 30
   * - Top hold cells
     - 1,714, 5.78%
     - 1,080, 3.23%
     - 236, 0.78%
   * - Top hold cells on scan inputs, data inputs, ports, other pins
     - 
     - 231, 44, 805, 0
     - 24, 154, 58, 0
   * - Hold cells in all
     - 5.20%
     - 4.18%
     - 3.42% (target below 5.20%: met)
   * - Flat setup, SS
     - +44.7 ps
     - +36.3 ps
     - +38.8 ps
   * - Flat hold, SS and FF
     - +28.3 and +9.3 ps
     - +27.5 and +7.6 ps
     - +29.2 and +9.0 ps
   * - Partition budgets in flat timing, four port contexts, both modes, SS and FF
     - every item passed
     - every item passed
     - every item passed; smallest margin 3.4 ps (``sc_ready``, SS)
   * - Earliest flit at a port, FF (budget)
     - -28.9 ps (-40)
     - -8.9 ps (-20)
     - -1.9 ps (-20)
   * - Clock insertion, SS and FF
     - 428.2 to 488.3 ps; 333.1 ps
     - 434.8 to 480.9 ps; 323.0 ps
     - 436.0 to 499.0 ps; 330.3 ps
   * - Clock skew, SS and FF
     - 60.1 and 50.5 ps
     - 46.1 and 27.5 ps
     - 63.1 and 34.4 ps
   * - Port clock pins as placed, SS (budget 240)
     - 228.9 to 242.2 ps
     - 226.8 to 234.8 ps
     - 226.9 to 235.5 ps
   * - Release clock pin, SS (budget)
     - 268.4 ps (260)
     - 287.7 ps (300)
     - 311.9 ps (300)
   * - Port sign-off setup and hold
     - +17.5 and +10.1 ps
     - +35.5 and +9.3 ps
     - +19.7 and +9.3 ps
   * - Release sign-off setup and hold
     - +50.6 and +9.0 ps
     - +50.4 and +7.4 ps
     - +31.8 and +9.7 ps
   * - Top sign-off setup and hold
     - +122.3 and +9.5 ps
     - +117.7 and +9.1 ps
     - +115.1 and +8.8 ps
   * - Static IR drop, port, release, top
     - 0.68%, 0.47%, 1.25%
     - 0.61%, 0.53%, 1.25%
     - 0.62%, 0.53%, 1.26%
   * - SLVT cells
     - 10.79% of 122,784
     - 7.12% of 119,677
     - 5.72% of 117,071
   * - Release's routed wire (sign-off)
     - 
     - 535,117 um
     - 541,548 um
   * - Throughput, latencies (sign-off bench)
     - 2.000 flits a cycle, 5 and 4 cycles
     - unchanged
     - unchanged: the RTL and the testbench are those of release 1.0

What the figures show:

* The release's target is met: 189 hold cells, 0.15% of its cell area, of which 96
  still pad scan links; where each of them sits was not examined. In scratch runs of
  the release's clock tree stage, chains ordered without pieces left 35 hold cells at
  that stage, with pieces of 200 flops 79, and of 100 and 50 flops 118 and 223; the
  longest link was 84.0 um without pieces and 42.9 um with pieces of 200.
* The port's target is missed at 7.30%. The chains took 94 hold cells from its scan
  links (178 to 84). The cells on register data inputs, most of them the link's (run
  record Port hold cells at their cause), went from 1,460 to 1,376 with the link's
  budget and tree unchanged. ``make check-hold-groups`` of run E puts 1,295 hold cells
  (5.85% of the port's cell area) in the link group: its worst end lacks 51.9 ps without
  padding in the port alone at FF and ends at +12.5 ps, while in flat timing the same
  ends lack 29.1 to 31.7 ps without padding and end at +32.2 ps or more in each placed
  port. The port pads about 20 ps more a link end than the chip needs, which is what
  the budget's reference, taken early against a capture taken late without the
  common clock path that flat timing credits, costs.
* The top's hold cells fell from 1,080 to 236, but most of that fall is not the
  chains': the stage-core outputs at the die pins took 805 hold cells in run D and 58
  in run E, because the release's registers now sit 12.3 ps after the top's at SS
  (8.6 ps before them in run D), so its outputs reach the die pins later. The release's
  pin is where the tree builder put it from the release's timing view, 11.9 ps over
  its 300 ps budget and within the 20 ps room. The dropped attempt above shows the other
  side: with the release matched to the top's registers the top padded those outputs
  with 1,934 cells.
* The same later release brings ``sc_ready`` to 26.6 ps before the release's mean at
  SS, 3.4 ps inside its -30 ps minimum, the smallest margin of any budget item (4.2 ps
  was the smallest on the first layouts), and widens the skew across the levels from
  46.1 to 63.1 ps at SS, against 100.
* The port's sign-off setup fell from +35.5 to +19.7 ps, still above release 1.0's
  +17.5 ps. Its worst path runs from ``lnk_tag[0]`` to its input register through the
  link's hold padding, which hold repair built here from the port's input buffer sized
  to a delay cell, a second delay cell and inverters (207 ps of data path at SS); the
  same padding costs setup on every link end, as in release 1.0.
* The release's sign-off setup fell from +50.4 to +31.8 ps. Its worst path runs from
  ``wn1_mb[0]`` to ``u_sched.ready_ahead[16]`` through a ``BUFx4`` that hold repair put
  on the input's stem (32 ps at SS). In flat timing every path into the release has
  +92.6 ps or more at SS.
* Flat setup is +38.8 ps, on the same kind of path as in run D: inside port 1, from a
  falling-edge write-data register to an SRAM data pin over 167 ps of wire.
