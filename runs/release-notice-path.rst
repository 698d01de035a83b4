Release placement missed setup on the write notices
===================================================

The release's RTL of 17:03 placed at -137.0 ps worst slack and -2,641.7 ps TNS over
67 endpoints at the SS corner with ideal clocks.

Failing paths
-------------

Every failing path started at a ``wnN_slot`` input, which arrives 608.8 ps into the
cycle by its partition budget, and went through the bank XOR of the slot and
micro-batch and the merge logic of the scheduler into
``u_sched.candidate_ready``, ``u_notice.notice_repeat`` and
``u_notice.notice_in_window``: 10 to 12 cell levels in about 280 ps. The notices of
ports 0 and 3 also enter on the west and east edges, about 100 um from the
scheduler.

Fix
---

Two changes went in together. The release RTL of 17:15 computes a ready bit for each
micro-batch's head and the three slots after it in one registered stage from the
incoming notices, with a bypass for notices registered in the same cycle, so the pick
reads flops only. The notice path was also split again between the levels: 308.8 ps
inside the port, 120 ps of top wire and 430 ps inside the release, so the release's
input delay fell from 608.8 ps to 428.8 ps.

.. list-table::
   :header-rows: 1

   * - Release RTL and budget
     - Worst setup at placement
     - TNS
   * - 17:03, input delay 608.8 ps
     - -137.0 ps
     - -2,641.7 ps
   * - 17:24, input delay 428.8 ps
     - +26.7 ps
     - 0
