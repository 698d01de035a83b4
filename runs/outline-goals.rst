Outline goals at RTL freeze
===========================

The specification's limits now bound each level's die area by the outline that the
utilization targets gave at RTL freeze (RTL freeze in the specification). The goals
were checked on the routed layouts of run C (port 22:14, release 01:18, top 03:21),
with the layout checks of each level, on 2026-12-26 at 08:00 to 08:40:

::

   signoff run signoff/aff_port.toml --only goals,layout -j 2 --out build/signoff/aff_port.goals
   signoff run signoff/aff_release.toml --only goals,layout -j 2 --out build/signoff/aff_release.goals
   signoff run signoff/mrigal_aff.toml --only goals,layout -j 2 --out build/signoff/mrigal_aff.goals
   signoff run signoff/mrigal_aff.toml --only bench,placement,goals -j 2 --out build/signoff/mrigal_aff.goals_bench

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Goal on ``die_area_um2``
     - Measured
     - Result
   * - ``aff_port``
     - 100.656 x 270.540 um
     - at most 27,232
     - 27,231.5
     - Pass
   * - ``aff_release``
     - 213.408 x 71.280 um
     - at most 15,212
     - 15,211.7
     - Pass
   * - ``mrigal_aff``
     - 467.424 x 374.220 um
     - at most 174,920
     - 174,919
     - Pass

Every layout check that ran passed as well (placement, macros, grid, routing, power and
IR drop; the kit has no antenna rules, and the release holds no macro). The top's goal
on the release rate is measured by the testbench, so its first run reported that goal
as not measured (``ERROR goals 1 of 2 items passed``). The second run added the
testbench and passed both goals:

::

   PASS  bench        16 of 16 items passed, 60 s
   PASS  goals        2 of 2 items passed, 0 s

The outlines sit on the limits with less than 1 um2 to spare, since the limits were
taken from these outlines. A floorplan that grows by one row or one site column fails
the goal.
