Sign-off runs
=============

Excerpts of the whole sign-off runs of each level. Each run read the level's layout as
it stood at its start.

Release, run of 20:58 on the routed layout of 19:53
---------------------------------------------------

Every check but ``record`` passed. The run was not made with ``--record``, so
``runs/signoff.csv`` still has no row for the release.

::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL aff_release (not signed off): 26 passed; failed: record

Figures: setup slack +29.7 ps, hold slack +8.8 ps, power 33.8 mW (estimate: SRAM
power is counted at 4 mW a macro), IR drop 0.40%, clock skew at the port registers
12.2 ps, clock-pin slew 24.0 ps, 45,780 synthesized and 54,621 placed cells,
utilization 52.2%.

Top, run of 20:02 on the routed layouts of 20:00
------------------------------------------------

::

   PASS  slack        39 of 39 items passed
   PASS  clocks, electrical, drc, lvs, equiv, power, ir, bench, gatesim, coverage, mutants
   FAIL  structure    17 unread inputs not listed (apb_paddr[1:0], apb_pwdata[31:17])
   FAIL  crossings    263 crossings with no [[crossing]] entry
   FAIL  routing      rules/Lef58EolKeepOut/M4 368, M5 1812, M6 384
   FAIL  levels       no run of its own has judged this GDS (aff_port, aff_release)
   ERROR record       runs/signoff.csv has no row for mrigal_aff
   SIGNOFF FAIL mrigal_aff (not signed off): 25 passed

Figures: setup slack +127.3 ps, hold slack +7.5 ps, power 9.3 mW of the top's own
cells, IR drop 0.92%. The unread APB bits and the crossings were then listed in the
top's configuration, and ``--only structure,crossings`` passed both. The routing
markers lie where top wires end beside the release's edge pins, which the router did
not see in the release's abstract. They are open.

Port, run of 18:12 on the routed layout of 18:04
------------------------------------------------

Every layout, timing and deck group passed (slack: setup +77.5 ps, hold +9.7 ps). The
bench still failed on the release order that the signed compare caused, so bench,
coverage, mutants, gatesim, power and ir failed with it. The port's layout has been
rebuilt since, and its whole run on the latest layout has not been made.
