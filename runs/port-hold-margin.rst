Hold margin of the port partition
=================================

The first clock tree of ``aff_port`` left -41.5 ps of hold at FF on 568 endpoints, 512
of them on ``lnk_data``. The port's inputs count from the mean clock arrival at its
registers, while the input registers sit at the north end of the port, 32 ps later at
FF than the mean, so the link inputs carry the whole derate spread.

.. list-table::
   :header-rows: 1

   * - Hold margin at FF
     - Hold cells
     - Share of cell area
     - Setup after repair
   * - 20 ps
     - 3,847
     - 14%
     - +6 ps
   * - 10 ps
     - 1,191
     - 4.7%
     - +34.9 ps

A margin of 20 ps broke the specification's 10% hold-buffer limit, so the flow keeps
10 ps after the tree and again after global routing. An ECO stage on the extracted
routed layout then repairs any endpoint under 5 ps, because the port's final hold
read -3.7 ps at ``lnk_tag[19]`` after the global route had read +10.0 ps. The final
port has 1,795 hold cells (6.7% of its cell area) and signs off hold at +9.7 ps.
