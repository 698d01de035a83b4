Top static drop at the release
==============================

The top's whole sign-off run in ``make signoff`` of 23:57 (top run started at 00:38,
from a clean checkout) failed ``ir``:

::

   FAIL  ir           1 of 2 items passed, 698 s
           fail drop/VDD: 2.367 % (at most 1.95), 16.6 mV at u_release (233.28, 46.297)

The top's run of 20:02 had read 0.903%.

Diagnosis
---------

The check takes a hardened block's power from the block's own whole run on the same
GDS, and draws it at one point of the block's supply pins. In the run of 20:02, and in
the first checks with ``--only ir`` on the main build, no release run had judged that
GDS, so the release counted 0 W (the script that the check wrote lists
``"u_release" "0.0"``). The clean checkout had just run the release whole, so its
33.8 mW (48 mA) was drawn at the release's centre. The check's report gives the node
on M1: the abstract's supply pins held slivers of the M1 rails and M2 straps in the
outer micron besides the M6 straps.

Two changes, each judged with ``--only ir`` on the top with the clean checkout's
partition runs copied in, so that the release counted its 33.8 mW:

.. list-table::
   :header-rows: 1

   * - Top
     - Supply pins in the abstracts
     - M8 and M9 strap pitch
     - Worst drop
   * - 00:38 (clean checkout)
     - All layers of the outer micron
     - 25 um
     - 2.367% VDD at ``u_release``
   * - 00:55
     - M6 alone
     - 25 um
     - 2.367% VDD at ``u_release`` (node now on an M6 strap)
   * - 01:08
     - M6 alone
     - 12.5 um
     - 0.982% VDD, 1.249% VSS at ``u_release``

With the node on an M6 strap the drop stayed where it was: the point draw concentrates
48 mA into the few vias near the release's centre, and the M8 and M9 mesh above spreads
it. Halving the M8 and M9 pitch halves that mesh's resistance; M8 and M9 carry no
signals, so it costs no routing. The real release draws its current over its whole
area through its own grid, whose own drop its run measures (0.53%), so the point draw
at the top is the pessimistic reading.

Fix
---

- The views stage keeps each partition's supply pins on M6, where the top's M7 straps
  join them, and lists the other shapes as obstruction (``supply_pins_on_layer`` in
  ``flow/common/abstract.tcl``, held by ``make test-abstract``).
- The top's M8 and M9 straps stand every 12.5 um.
- The earlier commit that blamed the first fold of supply shapes for this failure was
  wrong about the cause; the fold still leaves supply pins alone.

The whole runs of ``make signoff`` of 01:25 give the final figures (run record Sign-off
runs).
