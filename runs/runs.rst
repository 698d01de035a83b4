Runs
====

One row for each run of a level that was read, oldest first. Times are those of the
run's database on 2026-12-25, or on 2026-12-26 where the row says so. WNS and TNS are
setup at SS, hold is the worst hold slack at FF, both with 5% OCV and the
specification's uncertainty. Until routing the clocks are ideal; after it the wires are
extracted. Area is standard-cell area without the SRAM macros. Overflow is
global-routing overflow in gcell edges, DRC the router's markers. Records of the runs
that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um2
     - Record
   * - 16:25
     - all
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,056 / 6,555 / 1,002
     - First synthesis of every level
   * - 16:40
     - ``aff_port``
     - placement
     - +107.7
     - 0
     - 
     - 
     - 
     - 1,856.5
     - 
   * - 17:03
     - ``aff_release``
     - placement
     - -137.0
     - -2,641.7
     - 
     - 
     - 
     - 
     - Release placement missed setup on the write notices
   * - 17:17
     - ``aff_port``
     - final, signed off in part
     - +46.2
     - 0
     - +5.3
     - 0
     - 0
     - 1,956.1
     - Hold margin of the port partition
   * - 17:24
     - ``aff_release``
     - placement
     - +26.7
     - 0
     - 
     - 0
     - 
     - 
     - Release placement missed setup on the write notices
   * - 18:12
     - ``aff_port``
     - sign-off
     - +77.5
     - 0
     - +9.7
     - 0
     - 0
     - 
     - Release order against the testbench
   * - 18:47
     - ``aff_release``
     - sign-off
     - +56.7
     - 0
     - +8.2
     - 0
     - 0
     - 
     - Release sign-off and gate-level simulation from random starts
   * - 18:50
     - ``mrigal_aff``
     - final
     - +102.9
     - 0
     - +9.6
     - 0
     - 2
     - 2,583 (estimate)
     - Chip clock insertion
   * - 19:53
     - ``aff_release``
     - final
     - +26.6
     - 0
     - +8.6
     - 0
     - 0
     - 7,893.6
     - 
   * - 20:00
     - ``aff_port``
     - final
     - +23.0
     - 0
     - +5.9
     - 0
     - 0
     - 2,023.8
     - 
   * - 20:01
     - ``mrigal_aff``
     - final
     - +112.7
     - 0
     - +7.2
     - 0
     - 0
     - 1,907.8
     - Chip clock insertion
   * - 20:58
     - ``aff_release``
     - sign-off
     - +29.7
     - 0
     - +8.8
     - 0
     - 0
     - 7,893.6
     - Sign-off runs
   * - 22:06
     - ``aff_port``
     - final
     - +16.4
     - 0
     - +8.7
     - 0
     - 0
     - 
     - Partition budget revision
   * - 22:06
     - ``aff_release``
     - final
     - +41.0
     - 0
     - +9.1
     - 0
     - 0
     - 
     - Top edge keep-out markers
   * - 22:06
     - ``mrigal_aff``
     - final
     - +91.3
     - 0
     - +7.8
     - 0
     - 0
     - 
     - Top edge keep-out markers
   * - 22:14
     - ``aff_port``
     - final
     - +10.8
     - 0
     - +10.4
     - 0
     - 0
     - 2,094.2
     - Partition budget revision
   * - 22:15
     - ``aff_release``
     - final
     - +52.1
     - 0
     - +7.9
     - 0
     - 0
     - 7,918.0
     - 
   * - 22:16
     - ``mrigal_aff``
     - final
     - +158.1
     - 0
     - +8.2
     - 0
     - 0
     - 1,843.0
     - Partition budget revision
   * - 00:56
     - ``mrigal_aff``
     - final
     - +88.1
     - 0
     - +8.7
     - 0
     - 0
     - 
     - Top static drop at the release
   * - 01:08
     - ``mrigal_aff``
     - final
     - +87.6
     - 0
     - +8.7
     - 0
     - 0
     - 
     - Top static drop at the release
   * - 01:18
     - ``aff_release``
     - final
     - +40.0
     - 0
     - +9.2
     - 0
     - 0
     - 7,890.4
     - Partition budget revision
   * - 01:20
     - ``mrigal_aff``
     - final
     - +122.1
     - 0
     - +9.8
     - 0
     - 0
     - 1,878.9
     - Partition budget revision
   * - 03:21 (2026-12-26)
     - ``mrigal_aff``
     - final
     - +122.1
     - 0
     - +9.8
     - 0
     - 0
     - 1,878.9
     - Top cut spacing at the release's edges
   * - 16:40 (2026-12-26)
     - ``aff_port``
     - final, release 1.1
     - +29.5
     - 0
     - +9.8
     - 0
     - 0
     - 1,979.8
     - Port hold cells at their cause
   * - 16:40 (2026-12-26)
     - ``aff_release``
     - final, release 1.1
     - +45.8
     - 0
     - +7.7
     - 0
     - 0
     - 7,940.6
     - Port hold cells at their cause
   * - 16:40 (2026-12-26)
     - ``mrigal_aff``
     - final, release 1.1
     - +123.0
     - 0
     - +9.5
     - 0
     - 0
     - 1,967.1
     - Port hold cells at their cause
   * - 21:35 (2026-12-26)
     - ``aff_port``
     - final, chains ordered on the tree
     - +15.4
     - 0
     - +9.6
     - 0
     - 0
     - 1,976.3
     - Scan order on the clock tree
   * - 21:43 (2026-12-26)
     - ``aff_release``
     - final, chains ordered on the tree
     - +26.6
     - 0
     - +9.7
     - 0
     - 0
     - 7,895.3
     - Scan order on the clock tree
   * - 22:07 (2026-12-26)
     - ``mrigal_aff``
     - final, chains ordered on the tree
     - +117.8
     - 0
     - +9.0
     - 0
     - 0
     - 1,851.6
     - Scan order on the clock tree
   * - 22:04 (2026-12-26)
     - ``mrigal_aff``
     - final, release on a branch of its own (dropped)
     - +101.8
     - 0
     - +8.9
     - 0
     - 0
     - 
     - Scan order on the clock tree
   * - 03:33 (2026-12-27)
     - ``mrigal_aff`` ECO
     - final, copies of leaf buffers on their parents (dropped)
     - +63.2
     - 0
     - +8.9
     - 
     - 0
     - 
     - Link flit counters ECO
   * - 04:48 (2026-12-27)
     - ``mrigal_aff`` ECO
     - final, cones with reused nets (dropped: equivalence refused 32 registers)
     - +33.6
     - 0
     - +9.0
     - 
     - 0
     - 
     - Link flit counters ECO
   * - 05:02 (2026-12-27)
     - ``mrigal_aff`` ECO
     - final, cones copied whole, all kept in the strip (dropped)
     - +32.2
     - 0
     - +9.0
     - 
     - 1,214
     - 
     - Link flit counters ECO
   * - 05:36 (2026-12-27)
     - ``mrigal_aff`` ECO
     - final, release 1.2's first layout (replaced: two budget figures missed)
     - +53.9
     - 0
     - +8.7
     - 
     - 0
     - 2,081.8
     - Link flit counters ECO
   * - 08:40 (2026-12-27)
     - ``mrigal_aff`` ECO
     - final, start wires held during detailed routing (dropped: port 0's read data
       -56.6 ps in flat timing)
     - 
     - 
     - 
     - 
     - 0
     - 
     - Link flit counters ECO
   * - 09:43 (2026-12-27)
     - ``mrigal_aff`` ECO
     - final, notice spine, clock wires kept clear, clock nets routed first (dropped:
       new flops 22 ps late)
     - 
     - 
     - 
     - 
     - 0
     - 
     - Link flit counters ECO
   * - 11:27 (2026-12-27)
     - ``mrigal_aff`` ECO
     - final, branch from the trunk's split (dropped: three slews over the limit in
       sign-off)
     - +41.6
     - 0
     - +9.0
     - 
     - 0
     - 2,085.9
     - Link flit counters ECO
   * - 12:31 (2026-12-27)
     - ``mrigal_aff`` ECO
     - final, release 1.2's top
     - +33.1
     - 0
     - +9.0
     - 
     - 0
     - 2,087.3
     - Link flit counters ECO
   * - 22:07 (2026-12-27)
     - port / release / top (release 1.3)
     - final, first layout from the mended RTL (dropped: the write notices' budget in
       port 1's context, -9.5 ps against 0)
     - +10.8 / +39.4 / +122.2
     - 0
     - +10.1 / +9.3 / +10.0
     - 
     - 0
     - 2,036.0 / 7,972.4 / 2,103.4
     - Release 1.3
   * - 22:19 (2026-12-27)
     - port / release / top (release 1.3)
     - final, notices' minimum at -30 ps (dropped: 18 of the port's pins over the slew
       limit in sign-off)
     - +13.5 / +39.4 / +103.7
     - 0
     - +10.1 / +9.3 / +9.6
     - 
     - 0
     - 2,047.5 / 7,972.4 / 2,093.2
     - Release 1.3
   * - 23:20 (2026-12-27)
     - port / release / top (release 1.3)
     - final, design repair with margins and again after timing repair (dropped: three
       scan enables over the slew limit, port 2's status budget -30.9 ps against -30)
     - +12.0 / +40.8 / +103.5
     - 0
     - +7.9 / +9.5 / +9.2
     - 
     - 0
     - 2,051.8 / 7,972.6 / 2,032.1
     - Release 1.3
   * - 23:44 (2026-12-27)
     - port / release / top (release 1.3)
     - final, design repair with ``scan_en`` free, release 1.3's layouts
     - +9.9 / +40.3 / +113.5
     - 0
     - +9.9 / +9.5 / +9.9
     - 
     - 0
     - 2,048.6 / 7,972.8 / 2,018.2
     - Release 1.3
   * - 15:06 (2026-12-28)
     - ``aff_port`` (release 1.3, scratch)
     - extracted-wire stage with hold recovery, from run I's routed port (dropped: the
       stage's hold repair then added 568 cells for two or three ends)
     - +14.9
     - 0
     - +3.2
     - 
     - 
     - 
     - Release 1.3: hold recovery
   * - 15:13 (2026-12-28)
     - ``mrigal_aff`` (release 1.3)
     - extracted-wire stage, stopped: setup at the budgets -15.8 and -26.6 ps
     - 
     - 
     - 
     - 0
     - 
     - 
     - Release 1.3: hold recovery
   * - 15:19 (2026-12-28)
     - ``aff_port`` (release 1.3)
     - final, hold recovery; hold cells 6.64%
     - +14.9
     - 0
     - +5.8
     - 0
     - 0
     - 2,025.2
     - Release 1.3: hold recovery
   * - 15:23 (2026-12-28)
     - ``mrigal_aff`` (release 1.3)
     - final, budget setup repaired to 5 ps (dropped: 5,641 hold cells added on extracted
       wires)
     - 
     - 
     - 
     - 0
     - 0
     - 2,394.4
     - Release 1.3: hold recovery
   * - 15:26 (2026-12-28)
     - ``mrigal_aff`` (release 1.3)
     - extracted-wire stage, stopped: setup at the inputs' budgets -1.0 ps after routing
     - 
     - 
     - 
     - 0
     - 
     - 
     - Release 1.3: hold recovery
   * - 15:29 (2026-12-28)
     - ``mrigal_aff`` (release 1.3)
     - final, budget setup repaired to 15 ps (dropped: 1,187 hold cells, 3.60%)
     - +98.9
     - 0
     - +7.7
     - 0
     - 0
     - 2,054.0
     - Release 1.3: hold recovery
   * - 15:43 (2026-12-28)
     - ``mrigal_aff`` (release 1.3)
     - final, hold repair pads only missed ends; hold cells 0.02%
     - +105.8
     - 0
     - +7.7
     - 0
     - 0
     - 1,986.7
     - Release 1.3: hold recovery
