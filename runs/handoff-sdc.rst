Plain constraints for the hand-off
==================================

``make handoff`` copied the SDC files of ``constraints/`` as they are. Every one of
them sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which turns each port
budget into ``-clock clk -reference_pin PIN``, for the register nearest the mean clock
arrival measured on the routed tree in the session that reads the file. A chip team's
timer has neither the helper nor that measurement, so it could not read the files.

Fix
---

``make handoff-sdc`` (``scripts/handoff``) loads each routed level in OpenROAD, one
corner a session, as sign-off's timing does: the routed DEF, the parasitics of
``make check-data``, and at the top the partitions' Liberty views of that corner (the
setup of the top's sign-off timing, not the project's flat timing). It reads the
source SDC with the tree built, writes it back with ``write_sdc`` and builds
``build/handoff_sdc/LEVEL.MODE.CORNER.sdc`` from the two, for both modes at SS, TT and
FF. ``make check-handoff-sdc`` then times every level again with each written file and
compares it with its source.

``write_sdc`` keeps every constraint that the timer uses. Read back alone, its file of
the port's functional mode at SS timed exactly as the source in a scratch session. It
loses the form and the reasons, which the written file takes from the source:

.. list-table::
   :header-rows: 1

   * - Constraint
     - ``write_sdc``
     - Written file
   * - Clocks, uncertainty, the partitions' source latency (240 and 260 ps)
     - Kept
     - Copied from the source
   * - Propagated clocks, which the helper sets once the tree is built
     - Kept
     - Taken from ``write_sdc``
   * - Derates
     - Kept, but the cell and net lines merged into one untyped line each way, and the
       SRAM's lib cell named with its library
     - Copied from the source
   * - Case analysis
     - Kept, without its reason
     - Copied with its comment
   * - Driving cell and load
     - Kept, as one line for every port
     - Copied from the source, two lines
   * - Port budgets
     - Resolved to ``-clock`` and ``-reference_pin``, one line for every port bit and
       side
     - Taken from ``write_sdc``, grouped under the source's comment of each interface
   * - The top's ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``
     - Kept, without their reasons
     - Copied with their comments
   * - Comments
     - None
     - As in the source, where the commands below them remain, under a title and a
       header that names the reference pins

The register that a budget counts from depends on the corner loaded (at the port's
functional mode ``u_launch.sram_wdata_fall[324]$_DFF_N_/CLK`` at SS, ``[274]`` at TT
and ``[371]`` at FF), so every corner gets its own file. Timing FF with the SS file
(scratch sessions of 08:45) moved every port's slack:

::

   FAIL handoff_sdc/figures/aff_port/func/ff 2326 figures, 0 missing, 2320 different
   FIGURE setup_wns_ps/aff_port/func/ff source 127.285 written 127.110
   FAIL handoff_sdc/figures/aff_release/func/ff 6428 figures, 0 missing, 6421 different
   FIGURE setup_wns_ps/aff_release/func/ff source 159.857 written 158.723

The largest change of a port's slack was 0.17 ps at the port, 1.14 ps at the release
and 0.21 ps at the top.

In the partitions' shift mode, ``scan_en`` = 1 is held on the scan flops' ``SE`` pins
rather than at the port, in both sessions, as the project's flat timing does. OpenSTA
passes no clock edge through a clock gate whose test enable is held at 1. With the case
analysis at the port, 1,144 of the port's 1,159 ports were untimed, and the helper
picked its register among the ungated ones (``u_control.drop_seen`` at SS). The
written file keeps the source's ``set_case_analysis 1 [get_ports scan_en]``.

Checks
------

``scripts/handoff/compare_sdc.py`` fails a case on any of these:

- a figure of the two sessions that differs or is missing: setup WNS and TNS, the worst
  hold slack and hold TNS, the worst setup and hold slack of every port, and the counts
  of ports and of drivers without parasitics
- a constraint that the timer holds after one SDC and not after the other, command for
  command from ``write_sdc`` of both sessions
- a command in the written file that is not SDC, a Tcl variable, or a bracket that is
  not an object query
- files of one level and mode that differ in more than their reference pins

``make test-check-handoff-sdc`` (09:05) moves the port's first link budget at SS from
570 to 575 ps and expects the comparison to fail:

::

   > set_input_delay 575.0000 ... [get_ports {lnk_data[0]}]
   == plain SDC comparison with one link budget moved: expected to fail
   FAIL handoff_sdc/figures/aff_port/func/ss 2326 figures, 0 missing, 1 different
   == plain SDC comparison with one link budget moved failed as expected

``lnk_data[0]``'s setup slack fell from 27.518 to 22.518 ps while the setup WNS
(19.081 ps), TNS and worst hold stayed equal, which is why every port's slack is
compared. A comparison against a folder without the written session's figures failed
with ``no complete figures of the written session``.

Result
------

``make check-handoff-sdc`` of 08:58 (7 min 47 s for 18 writing and 18 timing sessions,
three at a time with one thread each) passed all 60 items. It read the final layouts
(port 22:14, release 01:18, top 03:21), the parasitics of ``make check-data`` of the
same layouts, and at the top the partitions' views of 08:35. The figures below are equal
to the last digit (ps, three decimals) between the source and the written file. TT was
compared as well and is equal too.

.. list-table:: Setup WNS, setup TNS and worst hold slack in ps (source and written alike)
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Worst hold
   * - ``aff_port``
     - func
     - SS
     - 19.081
     - 0
     - 31.803
   * - ``aff_port``
     - func
     - FF
     - 127.285
     - 0
     - 10.427
   * - ``aff_port``
     - shift
     - SS
     - 3,664.904
     - 0
     - 31.804
   * - ``aff_port``
     - shift
     - FF
     - 3,962.116
     - 0
     - 10.427
   * - ``aff_release``
     - func
     - SS
     - 45.665
     - 0
     - 28.335
   * - ``aff_release``
     - func
     - FF
     - 159.857
     - 0
     - 9.250
   * - ``aff_release``
     - shift
     - SS
     - 4,052.364
     - 0
     - 28.335
   * - ``aff_release``
     - shift
     - FF
     - 4,234.771
     - 0
     - 9.250
   * - ``mrigal_aff``
     - func
     - SS
     - 124.905
     - 0
     - 31.567
   * - ``mrigal_aff``
     - func
     - FF
     - 305.869
     - 0
     - 9.756
   * - ``mrigal_aff``
     - shift
     - SS
     - 5,020.995
     - 0
     - 31.567
   * - ``mrigal_aff``
     - shift
     - FF
     - 5,449.520
     - 0
     - 9.756

The 18 files use these commands (counts over all of them): ``current_design`` 18,
``create_clock`` 24, ``set_clock_uncertainty`` 36, ``set_clock_latency`` 12,
``set_propagated_clock`` 24, ``set_timing_derate`` 84, ``set_case_analysis`` 21,
``set_driving_cell`` 18, ``set_load`` 18, ``set_input_delay`` 59,190,
``set_output_delay`` 33,552, ``set_max_delay`` 15 and ``set_false_path`` 15, with the
object queries ``get_ports``, ``get_pins``, ``get_clocks``, ``get_lib_cells``,
``all_inputs``, ``all_outputs`` and ``all_clocks``. Scratch runs of the writer on the
port's shift mode at FF, the release's functional mode at TT and the top's functional
mode at SS wrote the same files byte for byte.

Unchecked
---------

- No timer other than OpenROAD's read the files. ``-reference_pin`` is standard SDC,
  but whether another timer takes the same early and late arrival at the reference pin,
  and the same pessimism removal against it, is not known.
- The budgets resolve on the project's extraction. Sign-off extracts its own, so its
  reference registers and figures can differ by a few ps (the port's setup at SS reads
  19.1 ps here and +17.5 ps in ``make signoff`` of 05:37).
- The partitions' shift figures rest on ``scan_en`` held at the scan flops, as above.
  At the top it stays at the port, where the partitions are Liberty views.
- ``make handoff`` has not yet run with the written files, and the project's flat
  timing still reads the source SDCs.
