First synthesis of every level
==============================

The first synthesis ran on the complete RTL at 0.8888 ns at the SS corner, with LVT
first and SLVT allowed, registers kept by name and polarity, and the partitions as
black boxes at the top. The constraints were interim ones of the flow, because the
committed SDCs did not exist yet.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Standard-cell area
     - Planned cells
   * - ``aff_port``
     - 8,549
     - 3,375 (2,831 rising, 544 falling)
     - 1,056 um2, plus 12,449 um2 of SRAM
     - 20,000
   * - ``aff_release``
     - 49,559
     - 10,067
     - 6,555 um2
     - 21,000
   * - ``mrigal_aff`` (own logic)
     - 6,252
     - 2,680
     - 1,002 um2
     - 12,000

As placed, the design counted 4 x 8,549 + 49,559 + 6,252 = 90,007 cells against the
planned 113,000.

Diagnosis
---------

The port is a pipeline of 512-bit registers in front of its SRAMs and holds little
logic, so it is well under its estimate. About one inverter stands beside each flop,
because the library's scan-capable flops have only an inverted output and the
registers keep their polarity. The release is over its estimate because its output
queue alone holds 8 pairs of 1,044 bits (8,376 flops) with a write multiplexer on
every bit.

Decision
--------

``WINDOW`` stays at 32. It sizes only the release's scoreboard (8 x ``WINDOW`` x 4
bits), so no value from 16 to 32 brings the port near 20,000 cells or the release
near 21,000. The design was neither padded nor cut to reach the planned figures. The
release queue was later split into an output register and a 7-entry store with
registered write enables, which brought the release to 44,663 cells at synthesis
(its configuration allows 1.5 times 42,000).
