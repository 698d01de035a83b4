Port hold cells by endpoint group
=================================

This record is the diagnosis that comes before any change to the port's hold cells in
release 1.1. It reads the routed layouts of release 1.0 (commit 9c70756, the layouts
of run C, rebuilt bit for bit in this session), and nothing in it was changed for it.

How it was measured
-------------------

``make check-hold-groups`` runs ``scripts/checks/hold_groups.tcl`` in the timer on the
routed netlists and extracted parasitics of ``make check-data``, at FF, in both modes:

* first the port alone, with its own SDC. Every hold cell of the port (an instance
  named ``hold<N>`` or a delay cell ``HB*``, as the cell figures count them) is put in
  a group by the worst hold path through its output: ``link`` (starts at ``lnk_*``),
  ``sram`` (starts at an SRAM output), ``control`` (starts at ``rst_n``, ``link_en``,
  ``init_*``, ``err_clear`` or ``rd_*``), ``scan`` (ends on a scan input or starts at
  ``scan_in`` or ``scan_en``) and ``other``;
* then the top with every partition, flat, where the same ends are timed in each of
  the four placed ports.

For each group it gives the worst hold slack of the ends, the slack without the hold
cells' delay on that path (the padding, from the input of the first hold cell to the
output of the last, the top's own hold cells on the same path included in flat
timing), and the clock arrival of the capturing registers against the mean arrival of
the port's registers, which the port's budgets count from, and in flat timing also
against the mean of the top's own registers, which the link's budget at the die pins
counts from. Arrivals are midway between early and late unless marked late.

A second script, ``scripts/checks/hold_cell_ends.tcl``, counts the hold cells of the port
and of the top by the pin that each drives, through further hold cells and buffers, on
the routed databases. ``make test-check-hold-groups`` sees the script stop when the flat session runs
without the groups of the port alone.

The port alone
--------------

The port has 2,368 hold cells, 194.9 um2 of its 2,094.2 um2 of cells (SRAMs, taps and
fill left out): 9.31%, as the cell figures of release 1.0 give. Both modes, FF:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Area (um2)
     - Share of the port
     - Ends
     - Worst hold, func / shift (ps)
     - Without padding (ps)
     - Capture clock from the port's mean (ps)
   * - ``link``
     - 2,058
     - 175.2
     - 8.37%
     - 546
     - +10.5 / +15.8
     - -65.9 / -60.5
     - -5.8 to +7.1 midway; +5.3 to +18.8 late
   * - ``control``
     - 69
     - 5.3
     - 0.25%
     - 26
     - +21.5 / +26.8
     - -51.9 / -46.5
     - +4.4 to +10.4 midway; +14.8 to +22.7 late
   * - ``scan``
     - 223
     - 13.3
     - 0.64%
     - 201
     - +11.0 / +11.0
     - -14.2 / -13.7
     - -4.7 to +10.7 midway; +6.7 to +22.9 late
   * - ``other``
     - 18
     - 1.0
     - 0.05%
     - 15
     - +20.8 / +20.8
     - +3.1 / -2.2
     - -1.8 to +6.6 midway; +9.7 to +18.3 late
   * - ``sram``
     - 0
     -
     -
     -
     -
     -
     -

The link group is 87% of the port's hold cells, about four cells on each of its 546
ends (``in_data``, ``in_tag``, ``in_valid`` and ``drop_seen``). Its registers are not
clocked after the port's mean: midway between early and late they sit within a few
picoseconds of it. What the port pads against is the sum of its link budget and the
derates: the budget lets a flit arrive 40 ps before the mean, the reference register
that the budget counts from is taken early and the capturing register late (about
24 ps apart at FF on the port's own tree), and the hold uncertainty (10 ps) and the
flop's hold time (about 7 ps) come on top, against about 11 ps of input buffer. That
is the 66 ps that the worst link end lacks without padding, and the repair then adds
its 10 ps margin.

Flat timing, the four placed ports
----------------------------------

Flat timing at FF puts the port's registers 17.0 to 29.5 ps after the top's own
registers (mean arrivals: top 271.5 ps; ports 0 to 3 at 301.0, 298.2, 288.5 and
291.8 ps), the same in both modes. The link group:

.. list-table::
   :header-rows: 1

   * - Port
     - Port mean - top mean (ps)
     - Worst hold, func / shift (ps)
     - Without padding, func / shift (ps)
     - Padding up to (ps)
     - Capture clock, late, from the port's mean / the top's mean (ps)
   * - ``u_port0``
     - +29.5
     - +44.4 / +38.0
     - -76.3 / -82.7
     - 127.4
     - +14.4 to +28.0 / +43.9 to +57.5
   * - ``u_port1``
     - +26.8
     - +34.1 / +27.7
     - -71.4 / -77.8
     - 109.8
     - +14.3 to +27.8 / +41.0 to +54.6
   * - ``u_port2``
     - +17.0
     - +39.3 / +32.9
     - -36.7 / -43.1
     - 83.9
     - +13.5 to +27.1 / +30.5 to +44.0
   * - ``u_port3``
     - +20.4
     - +35.4 / +29.0
     - -40.1 / -46.5
     - 83.9
     - +13.9 to +27.4 / +34.3 to +47.8

The capturing link registers are clocked 30 to 58 ps (late) after the top's mean, from
which the top's link budget lets flits change at the die pins. The padding on ports 0
and 1 goes beyond the port's own 84 ps because the top pads the same paths too: of the
top's 1,714 hold cells in release 1.0, 1,506 sit on ``lnk_data`` into ports 0 and 1 and
93 on their ``lnk_tag``, by the pin that each drives (``scripts/checks/hold_cell_ends.tcl``,
part of ``make check-hold-groups``). The top pads them because it times the link
against the port's timing view, which holds the port to the -40 ps budget. Flat hold on the link
ends with all that padding is +27.7 to +44.4 ps, so the chip pads the link beyond what
the four contexts need, twice on ports 0 and 1.

The other groups are inside the port and read the same in every context (control ends
lie at +41.0 to +90.8 ps of flat hold, since the top's control block launches earlier
than the port's budget assumes).

The link minimum in flat timing
-------------------------------

The partition budget check of flat timing (``make check-flat-timing`` on the same
layouts) measures how early the flits reach each port's pins against the port's mean:
at FF, -19.3, -22.5, -12.9 and -16.3 ps in functional mode and -25.7, -28.9, -19.3
and -22.6 ps in shift mode at ports 0 to 3, the worst of them on ``lnk_valid`` and
``lnk_tag``, against the budget of -40 ps. These arrivals include the top's padding
on ports 0 and 1.

What follows
------------

* The link group alone holds the port above the 5% target; the control, scan and
  other groups together are 0.94% of the port.
* The padding that the port needs does not come from its own tree: the port's link
  registers are at its mean. It comes from the port's registers being clocked 17 to
  30 ps after the top's at FF, which the -40 ps budget carries into the port, and from
  the derated reference, which no budget removes.
* The chip pads ports 0 and 1 twice, once in the port against the budget and once in
  the top against the port's timing view.
