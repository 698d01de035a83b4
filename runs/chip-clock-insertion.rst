Chip clock insertion
====================

The first routed top (layouts of 18:57) met skew but not insertion. The flat clock
figures put every sink of the chip between 591.9 and 647.1 ps from the die's ``clk``
pin at SS with the 5% late derate, against the specification's 600 ps:

::

   FIGURE clock_insertion_ps/mrigal_aff/func/ss 647.1
   FAIL clock_insertion/mrigal_aff/func/ss 647.1 ps, limit 600

Flat timing of the same layouts failed hold by -53.2 ps at SS and -44.4 ps at FF on
every port's link inputs, and the top's hold cells took 15.49% of its cell area.

Diagnosis
---------

The trunk from the southwest pin to the tap above the release took 230 to 265 ps, where
the plan counted about 120 ps for its 338 um. The clock script meant to hold the
trunk's inner wires on the upper layers but never reached them. Each repeater that
``insert_buffer`` adds hands the loads' net on to its own output, so the script
recorded the tap net four times. The inner wires had no layer range, no non-default
rule and no don't-touch, so repair after global routing put a ``BUFx3`` into each and
they routed on M2 to M6.

The flat hold misses were mostly a matter of annotation. Placement had put each port
input buffer next to its register, 164 um from the ``lnk_tag[3]`` pin for one, and that
long wire then belonged to the net that crosses the partition's edge, which flat
timing annotates only in part. It counted 20 ps where the port's own extraction gives
88 ps.

Fix
---

The script now finds the trunk wires at the repeaters' inputs, holds them to M6 and M7
with a rule of double width and spacing, and uses ``BUFx24`` repeaters of the SLVT
flavour; every clock buffer of the top and the ports is SLVT. Port buffers are placed
beside their pins in both partitions. The partition budgets were derived again from
flat timing with about 20 ps of margin, with clock source latencies of 240 ps (port)
and 260 ps (release).

.. list-table::
   :header-rows: 1

   * - Figure (flat, SS unless stated)
     - Layouts of 18:57
     - Layouts of 20:00
   * - Latest sink
     - 647.1 ps
     - 487.0 ps
   * - Skew across all levels
     - 55.1 ps
     - 43.0 ps
   * - Port clock pins
     - 362.1 to 369.3 ps
     - 233.3 to 247.8 ps
   * - Flat hold, func
     - -53.2 ps (-44.4 ps at FF)
     - +20.7 ps (+7.2 ps at FF)
   * - Partition budget items missed, func SS
     - 23
     - 6
   * - Hold cells in the top
     - 15.49%
     - 4.49%

Clock report of the final layouts, func mode, in ps from the die pin (SRAM columns are
the SRAM clock pins; FF in the second table):

::

   group        pins      min     mean      max   skew  depth sram_min sram_max
   top          2370    450.0    458.6    463.9   13.9     16        -        -
   u_port0      3390    459.4    469.1    487.0   27.6     16    477.5    487.0
   u_port1      3390    448.3    458.0    475.9   27.6     16    466.4    475.9
   u_port2      3390    444.0    453.6    471.5   27.6     16    462.1    471.5
   u_port3      3390    454.4    464.1    482.0   27.6     16    472.5    482.0
   u_release   10105    452.7    456.4    461.0    8.2     13        -        -

   group        pins      min     mean      max   skew  depth sram_min sram_max
   top          2370    298.6    308.3    315.2   16.6     16        -        -
   u_port0      3390    310.7    317.7    332.6   21.8     16    318.7    325.2
   u_port1      3390    300.4    307.4    322.3   21.8     16    308.4    314.9
   u_port2      3390    300.4    307.4    322.3   21.8     16    308.4    314.9
   u_port3      3390    311.4    318.4    333.3   21.8     16    319.4    325.9
   u_release   10105    287.5    293.4    298.7   11.2     13        -        -

Still open: six partition budget items (the minimum output delay of ``rdd_*`` on every
port, ``st_*`` of ``u_port3`` by 1.1 ps, the release's stage-core outputs), and the
top's sign-off routing check, which finds 2,564 end-of-line keep-out markers where top
wires meet the release's edge pins. Nothing in the flow yet enforces that the top's own
registers land in the ports' window; the tree builder balanced them to it in this
build.
