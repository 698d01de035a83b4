Top cut spacing at the release's edges
======================================

The top's whole sign-off run in ``make signoff`` of 01:25 failed ``drc`` on two rules,
with every marker within 1.5 um of the release's north, south or west edge:

::

   fail rule/V4.S.1-2-3: 154 of 'Min. spacing between V4 : 33nm' at (157.07, 81.78) in mrigal_aff, (157.98, 81.78) in mrigal_aff, ...
   fail rule/V5.S.1-2-3: 92 of 'Min. spacing between V5 : 33nm' at (126.61, 65.10) in mrigal_aff, (126.61, 65.49) in mrigal_aff, ...

The deck ran on 358 of the die's 1,786 windows. The router had reported no marker on
the same layout, and the top's routing check passed.

Diagnosis
---------

The release stands at x = 126.576 um, and its north edge lies at y = 81.78 um, so the
first V4 marker sits on the north edge and the first V5 marker 34 nm inside the west
edge. ``write_abstract_lef`` writes the routing layers of the outer micron and no cut
layer, so the release's abstract held no via. Where the top's router dropped a via onto
an edge pin, it could not see the release's own via on the stub behind that pin, and
the two cuts stood closer than 33 nm in the merged GDS. The fix for the keep-out
markers (run record Top edge keep-out markers) had joined those stubs to the pins,
which gave the router more pin metal to land on next to the release's vias.

The port's abstract had no cut layer either. No marker lay near a port, since its pins
stand on wide spacing, but the same gap applied.

Fix
---

The views stage now lists every via cut of a routed partition within 1 um of its edge,
on signal and supply nets, and writes it into the abstract as an obstruction on its cut
layer (``flow/common/abstract.tcl``). An abstract with no such cut stops the stage. The
release's abstract gained 78,590 cut rectangles (V1 64,969, V2 5,743, V3 3,708, V4
3,267, V5 903) and the port's 47,246. Most V1 cuts are the supply rails' vias along
the north and south edges.

Result
------

The top was routed again around the new abstracts (layout of 03:21 on 2026-12-26),
with the partitions unchanged. ``make signoff`` of 03:49 and of 05:37 rebuilt it bit
for bit from clean checkouts, and their whole top runs passed ``drc``:

::

   PASS  drc          3 of 3 items passed, 2095 s
           note: the deck ran on 358 of the die's 1786 windows; --seed draws others
           note: 206187 markers lie in 15 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 01:20
     - Layout of 03:21
   * - Router markers
     - 0
     - 0
   * - Setup at SS, flow figure
     - +122.1 ps
     - +122.1 ps
   * - Hold at FF, flow figure
     - +9.8 ps
     - +9.8 ps
   * - ``drc``, default draw of 358 windows
     - 154 V4 and 92 V5 markers
     - no marker
   * - ``drc``, draws of ``--seed`` 2, 3 and 4, 358 windows each
     - not run
     - no marker
   * - ``routing`` check
     - pass
     - pass
   * - Whole top run in ``make signoff``
     - SIGNOFF FAIL on ``drc`` (01:25)
     - SIGNOFF PASS, 29 checks (03:49 and 05:37)

The seeded draws read the GDS of the working build, which equals the clean runs' byte
for byte. The four draws cover at most 1,432 of the 1,786 windows, so at least 354 windows of the
die have not been seen by the deck. Which windows a draw takes, and how far the draws
overlap, was not read.
