Link flit counters ECO
======================

Release 1.2 adds four read-only registers, ``LINK_FLITSN`` at 0x040 + 4N, which count
the flits that port N has accepted since the core last left reset (Mrigal-AFF
interface, Flit counts). Release 1.1 is signed off at every level, and the chip has
placed its top, so the change is made as a functional ECO on the released top's routed
database. The ports and the release do not change, nor does any pin, outline or
existing register of the top. This document is the plan of that ECO. Its results are
in the run record Link flit counters ECO.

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
budget of 550 ps). The notice register sits beside the net, and the path from it to
the counters has a full cycle. Each count is added byte by byte with the carry into a
byte taken from all lower bytes at once: with a plain 32-bit adder, synthesis built a
ripple carry that missed the clock by 16.8 ps on its own estimate, and byte by byte it
has 68.1 ps to spare there.

The new snapshot field crosses into ``pclk`` like the rest of the snapshot. It is
loaded on the rising synchronized request, held while the acknowledge is high, and
captured in the APB domain on the synchronized acknowledge (crossing scheme
``qualified``, with ``u_control.sts_flits`` added to its list). The status read waits
after an APB reset exactly as for ``LAST_TAGN``, because the decode marks the new
offsets as status.

Synthesis of the patched top (``make synth-eco``, the frozen top's script and
constraints) gives 7,750 cells against 6,286, and 3,062 registers against 2,674. Its
registers are those of release 1.1 plus the 388 above.

From netlist to database
------------------------

No tool computes a functional patch, so the ECO stage (``flow/mrigal_aff/eco_flits.tcl``,
``make eco-mrigal_aff``) brings the patched logic into the routed database register by
register:

1. Every register of the patched netlist is compared with the frozen top's synthesized
   netlist by the structure of its input cone, traced back to registers, ports and
   partition pins. A register is new when the frozen netlist lacks it, and changed
   when its cone differs. The rest keep the gates of the routed database.
2. The cone of each new or changed register is taken from the patched netlist. Its
   gates are created in the database under new names, its inputs are joined to the
   database's nets (a register's output by the register's name, a top input behind the
   port's input buffer, a partition's output pin on the pin's net), and each changed
   register's data input is moved to the new cone.
3. Gates of the database that then drive nothing are removed, repeatedly, and listed.
4. The new flops become scan flops, with their enable on the scan enable's buffer tree.

The proof that this is right is sign-off's own: ``equiv`` proves the ECO'd netlist
equal to the patched synthesized netlist, and ``rtl`` to the patched RTL.

Placement and clock
-------------------

Every cell of the released top stays where it is. The fill cells are taken out, the
new cells are placed by global placement with every start cell locked and then
legalized, and each fill cell whose place is still free is put back under its name.
Gaps left by a removed fill cell get new fill. The start's fill cells that new cells
displace are the only start cells removed besides the dead gates, and sign-off's
``frozen`` check lists them under ``except``.

Each new flop is clocked from a leaf net of the existing tree of its own clock: the
leaf whose sinks lie nearest to the flop, so that the flop gets the arrival of its
neighbours. A leaf takes at most eight new sinks, so that no leaf buffer's load grows
by more than a few flop pins. No clock buffer moves or is resized. Should a flop find
no leaf with room within reach, a clock buffer is added beside it on the nearest leaf's
driver, and listed under ``except`` in the ``frozen`` table.

Scan
----

The new ``clk`` flops join the top's chains 14 and 15, and the ``pclk`` flops chain 16,
as their own flops do now. Each group of new flops on one leaf net is spliced into a
chain after a flop of the same chain on that leaf, ordered along the location path, so
that every new link joins two flops of one leaf and only one existing link per group is
broken. The chains stay under 2,000 flops, no new scan port is added, and no chain ends
on a synchronizer. The scan shift simulation flushes a pattern through every chain of
the ECO'd top.

Repair and routing
------------------

Start cells are marked don't-touch during repair, so that setup, slew and hold repair
size only new cells and add only new buffers. Repair runs at both corners on the
placed estimate, then on the incremental global route, then on extracted wires after
detailed routing, like the frozen flow's last stage. Only nets that are new, lost a
pin or gained one are routed again. Fill and the supply connections are redone, and
the stage writes its database, DEF, netlist, GDS and views beside the frozen top's, in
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

* The counters' carries are the longest new paths. Synthesis's estimate puts them
  68 ps inside the clock, so the top's setup slack can fall from +115.1 ps.
* The top's hold cells may take at most 1.0% of its cell area (0.78% in release 1.1,
  about 4 um2 of room). New scan links join flops of one leaf, and the new crossing
  paths are bounded by the crossing scheme, not by hold padding.
* The status read decode changes the cones of ``u_apb.prdata_q``, ``u_apb.pslverr_q``
  and ``u_apb.pready_q``. These are copied whole, so their old gates go dead and are
  removed.
