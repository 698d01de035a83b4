Link flit counters ECO
======================

Release 1.2 adds four read-only registers, ``LINK_FLITSN`` at 0x040 + 4N, which count
the flits that port N has accepted since the core last left reset (Mrigal-AFF
interface, Flit counts). Release 1.1 is signed off at every level, and the chip has
placed its top, so the change is made as a functional ECO on the released top's routed
database. The ports and the release do not change, nor does any pin, outline or
existing register of the top. This document is the plan of that ECO. Its results are
in the run record Link flit counters ECO.

Release 1.2's top came from this ECO. From release 1.3 on, every level is laid out
from the RTL, which holds the counts, and the ECO's patches, stage and sign-off
configuration stay in the tree outside the build; they run at commit c95c405.

Frozen design and patches
-------------------------

The RTL, testbench, reference model and flow scripts of release 1.1 stay as they are,
so ``make`` still rebuilds the released databases bit for bit. The change is carried by
three patches in ``eco/``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``rtl.patch``
     - ``aff_top_control``: the notice register and the counters, and the snapshot's
       new field. ``aff_top_apb``: the shadow's new field and the read decode.
       ``mrigal_aff``: the notice nets to ``u_control`` and the new status bus.
   * - ``model.patch``
     - The reference model's counts and register reads
   * - ``tb.patch``
     - Checks of every count against the model, and the address map's new registers

``make eco-sources`` copies ``rtl/``, ``tb/``, ``model/`` and ``sim/`` into
``build/eco/src`` and applies the patches there. The ECO's design description
(``eco/mrigal_aff_eco.json``) names the patched copy, and its sign-off configuration
(``signoff/mrigal_aff_eco.toml``) runs every check on it.

Logic
-----

The counts are taken in the top's core control block ``u_control`` from the ports'
write notices. A port raises ``wn_valid`` at cycle t for every flit that it accepts at
cycle t, and for no other flit, so the notice is exactly the event that the register
counts: duplicates and out-of-window flits raise it (the release judges them later),
and a drop or a flit in reset does not.

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Clock, reset
     - Function
   * - ``u_control.accept_q``
     - 4
     - ``clk``, core
     - The notices, registered once (cycle t+1)
   * - ``u_control.flits_q``
     - 128
     - ``clk``, core
     - The counts, one added at cycle t+2, modulo 2^32
   * - ``u_control.sts_flits``
     - 128
     - ``clk``, none
     - The snapshot's new field, loaded with the rest of the snapshot
   * - ``u_apb.shadow_flits_q``
     - 128
     - ``pclk``, APB
     - The shadow's new field, loaded on the same capture as the rest

Each notice net gains one flop input, so the notice paths between the ports and the
release keep their shares (partition budgets: 120 ps in the top, the port's output
budget of 550 ps). The notice register of link N is placed at the release's
``wnN_valid`` pin, the end of the notice net, so that the net gains only a stub there,
and the path from it to the counters has a full cycle. Each count is added byte by byte
with the carry into a byte taken from all lower bytes: with a plain 32-bit adder,
synthesis built a ripple carry that missed the clock by 16.8 ps on its own estimate,
and byte by byte it has 68.1 ps to spare there. Synthesis still chains the carry
terms of the lower bytes into each other, so the counter is the ECO's longest new
path.

The new snapshot field crosses into ``pclk`` like the rest of the snapshot. It is
loaded on the rising synchronized request, held while the acknowledge is high, and
captured in the APB domain on the synchronized acknowledge (crossing scheme
``qualified``, with ``u_control.sts_flits`` added to its list). The status read waits
after an APB reset exactly as for ``LAST_TAGN``, because the decode marks the new
offsets as status. The status handshake has no core reset and keeps running while the
core is in reset, so the shadow shows a count of 0 within one snapshot of the start of
a core reset.

Synthesis of the patched top (``make synth-eco``, the frozen top's script and
constraints) gives 7,750 cells against 6,286, and 3,062 registers against 2,674. Its
registers are those of release 1.1 plus the 388 above.

From netlist to database
------------------------

No tool computes a functional patch, so the ECO stage (``flow/mrigal_aff/eco_flits.tcl``,
``make eco-flits``) brings the patched logic into the routed database register by
register. ``scripts/eco_cones.py`` (``make eco-cones``) writes the edits:

1. Every net of the released top's routed netlist and of the patched synthesized
   netlist is simulated on 131,072 patterns, with the same pattern on each register
   output, top input and partition output pin in both. The patterns come in eight
   blocks whose inputs are one with a probability from 1/32 to 31/32, because a decode
   or a wide AND differs from its neighbours only where most inputs agree. A register
   is new when the routed netlist lacks it, and changed when its data input differs on
   any pattern. This finds the 388 new registers and 34 changed ones:
   ``u_apb.prdata_q``, ``u_apb.pready_q`` and ``u_apb.pslverr_q``, whose decode now
   knows the new offsets. The other 2,646 registers keep their gates. The routed
   netlist is the reference, not the frozen synthesized one, because repair rebuilt
   some of the synthesized logic under the same net names.
2. The cones of the new and changed registers are copied whole from the patched
   netlist, 1,317 gates back to registers, top inputs and partition pins. Reusing the
   routed netlist's nets that matched a cone's nets on every pattern saved 81 gates,
   but gave read data that sign-off's equivalence check refused in up to 32 bits, so
   no net is reused.
3. The stage creates the gates under new names and the 388 registers under their
   netlist names, as scan flops. A top input is joined behind its input buffer, and
   each changed register's data input moves to its new cone.
4. Gates that then drive nothing are removed, starting from the nets that the changed
   registers left and going back while a gate's every output is unloaded: 513 gates
   of the old read-data, ready and error cones.

A register that changes cell, a removed register or a changed top output or partition
input stops the script, since the stage does not handle them. The proof that the edits
are right is sign-off's own: ``equiv`` proves the ECO'd netlist equal to the patched
synthesized netlist, and ``rtl`` to the patched RTL.

Placement and clock
-------------------

Every start cell stays where it is, locked through legalization and repair, and
marked untouched during repair so that no start cell is resized. The fill cells are
taken out first. The notice registers are anchored at the release's notice pins. The
other new cells are placed by repeated averaging over their nets, kept within a strip
28 um wide along the release's west edge, beside the column of 32 leaf buffers of the
top's ``clk`` tree that stands there, and spread evenly over that strip in the order
that the averaging gave them. Left to their nets alone, they settled in the empty
southwest corner, up to 100 um from any leaf of ``clk``. Detailed placement then
legalizes them.

Every register of the released top is clocked within a few ps of 448 ps at SS
(midway between early and late), so that is the arrival that the new flops must get,
and no start flop's arrival may move. The stage builds a branch for each clock by
copying the clock buffers above the leaf buffer nearest to the new flops, each copy
driving the next. The ``clk`` branch starts on the net where the tree splits between
the partitions and the top's own registers, the output of the last trunk buffer: the
one buffer input that it adds there reaches every register alike. It copies the top's
delay line and tree levels, with one more copy of the delay buffer than the original,
since the copies stand together where the original's levels spread over the die. The
first copy stands beside its original but no higher than 12 um under the ports, the
copies down to the second level beside it, and the others at the new flops' centre;
each group of at most 16 new flops, cut by location, gets a copy of the leaf buffer at
its centre. The ``clk`` branch is 16 copies and 16 leaves. The ``pclk`` branch, whose
budgets are loose at 10 ns, starts on a second-level net and is one copy and 8 leaves.
Each notice register, alone at a release pin, is clocked from a copy of the nearest
leaf buffer beside it, at the end of a spine of six buffers on the ``clk`` branch's
copy of the second level, so that the start tree takes no load for them. The new
``clk`` flops are then clocked within about 5 ps of their neighbours, the notice
registers included (run record Link flit counters ECO).

Five other ways were tried and measured in flat timing. Copies of the nearest leaf
buffers on the leaves' own input nets put seven more loads on one net and clocked
``u_station0`` 11.5 ps later. Copies of the whole branch placed beside their originals
ran their nets alongside the originals' and clocked ``u_station0`` 4.7 ps later. Routed
on M4 and M5 alone, the copied branch reached its flops 45 ps late. A branch that
started on the tree's second level made that level's half of the top 1 to 3.5 ps later
and took port 0's read-data margin from 4.8 ps to 0.9 ps. Notice registers on copies
of leaf buffers hung on the start's sixth-level nets made each of those nets 1.9 ps
slower, and the stations' flops under them, which capture the ports' read data.
Hung on a start leaf, two notice registers 40 um away made that leaf's flops late
enough to break port 1's status hold budget by 3.7 ps.

A notice register clocked at its neighbours' arrival needs the notice about 29 ps
later than port 0's budget gives it at SS, so each takes its notice through one delay
cell, which repair may not remove.

New cells are kept off the start's clock wires on M1 and M2: placement blockages over
the free sites under those wires stand while the new cells are legalized and repaired.
A clock net over a new cell must be routed again there, and four sixth-level nets so
routed came 1 to 3 ps slower.

Scan
----

The new flops of a branch are spliced into the chain of a chained flop on the leaf
whose branch was copied, ahead of that flop: the flop's scan input net feeds the first
new flop, and the last new flop feeds the chained flop. The new flops run group by
group along a nearest-neighbour path that ends beside that leaf, and their scan
enables come from the chained flop's enable net through a buffer for every 16 flops.
Each notice register is spliced in the same way ahead of a chained flop of its own
leaf. The ``clk`` flops join chains 14 and 15 and the ``pclk`` flops chain 16, every
chain stays under 2,000 flops, no scan port is added and no chain ends on a
synchronizer. The scan shift simulation flushes a pattern through every chain of the
ECO'd top, and ``make check-chains`` holds the chains to the rules of the rest.

Repair and routing
------------------

Repair runs on the placement's estimate at both corners: design rules with 30% of each
slew limit and a fifth of each load limit kept in hand for the routes, setup by sizing
only, then hold. With a fifth of the slew limit, two outputs of new shadow registers,
routed around the held start wires over 115 to 128 um, came to 0.333 and 0.340 ns
against the 0.32 ns limit.
A second round of design repair on the global routes added 2,733 cells and missed setup
by 20.4 ps, because the global router holds no routes for the start nets, so it was
dropped in favour of the margin.

The nets that are new or whose pins changed, and the start's signal nets with a wire
on M1 or M2 over a new cell, lose their wires and are routed again, globally and in
detail, the signal nets on M2 to M5 only: routed up to M7 as well, they ran beside the
clock trunk on M6 and M7 and made it 3.1 ps slower, and every partition's clock pin
with it. A start clock net among them keeps its wire, which the router extends to its
new pin or mends where a new cell stands under it. Routed anew, the second-level net
that an earlier branch joined took 7.8 um more wire.

Left to move, the router moved the start's wires beside the nets that it routed, a
clock trunk segment among them. During detailed routing the start's signal nets are
therefore held: each becomes, for that step, a special net whose shapes are those of
its wire, and gets its own wire back, unchanged, afterwards. The clock nets stay with
the router, routed first and moved last, so that their spacing rule holds against the
new wires: held as special nets, they lost that rule, and new wires beside a
fourth-level net added 3.2 fF to it and made the control block's flops under it 5 ps
later. Sign-off's ``frozen`` check counts the nets whose wires changed
(``nets_rerouted``). The start's fill is put back under its own names wherever its
sites are still free, and the gaps get new fill. The stage writes ``eco.odb``, and the
frozen flow's final stage, views and GDS scripts write the rest in
``build/flow/mrigal_aff_eco``.

Targets
-------

The ECO'd top keeps every target of release 1.1. The ECO's own targets are goals of its
sign-off configuration:

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
   * - Start cells moved
     - 0
   * - Cells added
     - at most 2,000
   * - Start cells removed
     - only dead gates of replaced cones and displaced fill
   * - Smallest budget margin (``sc_ready`` at the release, 3.4 ps in release 1.1)
     - not smaller
   * - Top's sign-off setup slack (+115.1 ps in release 1.1)
     - lower only by a new path that the run record explains

The release's clock pin is 311.9 ps from the clock at SS in release 1.1. The ECO touches
no cell on the path to it, and the run record gives its arrival before and after.

Risks
-----

* The counters' carries are the longest new paths, so the top's setup slack falls from
  +115.1 ps at sign-off.
* The top's hold cells may take at most 1.0% of its cell area (0.78% in release 1.1).
  New scan links join flops of one branch, and the new crossing paths are bounded by the
  crossing scheme, not by hold padding.
* The ``pclk`` groups stand up to 71 um from the nearest ``pclk`` leaf, whose copies
  drive them over that wire, so the new ``pclk`` flops are clocked later than their
  neighbours. At 10 ns this costs no setup, and hold at their inputs is repaired.
