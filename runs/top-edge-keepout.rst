Top edge keep-out markers
=========================

The top's whole sign-off run of 20:02 failed ``routing`` on the release's edge, with
2,564 end-of-line keep-out markers (M4 368, M5 1,812, M6 384), every one between a top
net and ``inst:u_release``:

::

   Lef58EolKeepOut/M4: _02698_ and inst:u_release at 126.660 80.688 um
   Lef58EolKeepOut/M4: _02698_ and inst:u_release at 126.660 80.712 um

The router's own check on the same database had reported no marker, and the top's
DRC deck on the flat GDS passed.

Diagnosis
---------

The marker above sits at the inner end of the release pin ``rd0_slot[4]``, 84 nm inside
the release's west edge (the release's origin is at x = 126.576 um). The release's
abstract listed that pin as a rectangle from 0 to 0.084 um, and listed the same
rectangle again under its obstructions, since ``write_abstract_lef`` writes every
shape of the outer micron as obstruction. Where the wire behind a pin was longer than
the pin (``err_clear[1]``: pin to 0.070 um, wire to 0.083 um on M6), it stood as an
obstruction past the pin's end. The top's wire ends on the pin, so the rule check sees
a line end that faces another object's shape within the keep-out. In the flat layout
the pin, the stub and the release's wire are one piece of metal of one net, which is
why the deck passed.

A scratch session loaded the routed top of 20:00 with three versions of the release's
abstract and ran the rule check of the open router, which sign-off uses, on a window
of 2.5 x 27 um at the release's west edge and on the middle strip of the die (x from
120.3 to 346.8 um). The flow's own router build reported no marker on either.
Markers between a top net and the release:

.. list-table::
   :header-rows: 1

   * - Abstract
     - Window
     - Middle strip
   * - As written (shapes grown by one spacing)
     - 138
     - 2,586
   * - Shapes as drawn
     - 262
     - not run
   * - Shapes as drawn, and each obstruction rectangle of the outer micron that
       touches exactly one pin moved into that pin
     - 0
     - 0

The remaining markers of that session, on M2 to M6 away from the release, came from
the session's own gcell grid and do not appear in sign-off's check of the same layout.

Fix
---

The views stage writes the release's abstract with its shapes as drawn and joins each
obstruction rectangle of the outer micron that touches exactly one pin to that pin
(``flow/common/abstract.tcl``). A rectangle that touches two pins stops the stage,
since only a grown abstract can give one. ``make test-abstract`` folds a hand-written
abstract and must refuse one whose grown edge bridges two pins. The port's abstract gets
no fold: its pins stand on wide spacing and sign-off's check found no marker there.

Supply pins are not folded: a rectangle that touches only a supply pin stays
obstruction, and ``make test-abstract`` holds that case. The first version of the fold
joined the edge shapes that touch ``VDD`` to the release's supply pin, and the top's
next whole sign-off run failed ``ir`` at the release's centre. That failure turned out
to have another cause, the release's current drawn from the slivers of M1 in its
supply pins (run record Top static drop at the release), but the supply pins stay as
the abstract writer gives them apart from that record's fix.

Result
------

The top rebuilt around the new abstract (layout of 22:06) passed every rule item of
sign-off's routing check with ``--only routing``; the one failed item was the pending
row for the markers, under which nothing failed any more, and the row left
``signoff/pending``. The router again reported no marker at the top.
