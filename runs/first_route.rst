First route and first sign-off
==============================

The flow went from the placed design (commit d264d6b, ``LANES`` = 6) through
scan stitching, the clock trees, global and detailed routing, fill and the GDS
at commit a2da8f7, with the sign-off configuration of commit 1baed06. Each
stage used 8 threads. The whole flow, from RTL to GDS, took 3.5 minutes, and
the whole sign-off run (``-j 4``) took 37 minutes.

Scan chains
-----------

The chains were stitched by location on the placed design. The 9,397 scan
flops of ``clk`` were cut into 30 columns of equal count, west to east, and
each of the 15 core chains runs up one column and down the next, so that both
of its ends lie near the scan pins on the south edge. The 80 scan flops of
``reg_clk`` form chain 15. Both ``ren_sync`` first stages shift straight into
their own second stages, so no chain ends on one. The longest chain holds 627
flops. The scan enable reaches its 10,580 pins through a tree of buffers and
inverters of 12 levels, at most 17 loads a net.

Routing
-------

Global routing reported no edge short of tracks, but about 3,000 tracks over
the adjusted capacity (3,036 to 3,181 in the runs of this record), nearly all
horizontal and most of them on M6. They lie at the two snapshot columns (x =
20 to 40 um and 70 to 90 um), where the crossbar's horizontal wires must cross
the macros above M4. From the first of these runs::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M4              479582        306447           63.90%             2 /  0 / 536
    M6              314919        214417           68.09%             2 /  0 / 1921
    Total          2692820       1606268           59.65%             6 /  4 / 3036
    [INFO GRT-9010] 2957 gcell edges exceed the adjusted capacity by 3036 tracks; all have free tracks.

Detailed routing then finished with no violations in five iterations, and
found no antenna violation, so the floorplan was kept.

Clock slew at the SRAMs
-----------------------

The first full sign-off run failed ``clocks`` on clock-pin slew::

    slew/func/TT: 68.162 ps (at most 60), u_freelist.partial_free[0][3]$_DFF_P_/CLK; 68 of 9485 pins over
    port_skew/func/SS/clk: 0.0566 ns (at most 0.045045), u_retire.commit_allocate_flag[5]$_DFFE_PP_/CLK at 0.3215, mean 0.2649; 11 of 1896 port registers over

The SRAMs had been hung on the nearest leaf of the register tree. Their clock
pins load 25 fF each, as much as a whole leaf of flops, so a leaf with two
history macros on it reached 93 ps at the slow corner. Each SRAM now has a
buffer of its own, driven from the same net as the nearest leaf buffer, so it
is clocked at the depth of the flops (commit 8872f4b).

.. list-table::
   :header-rows: 1

   * - Figure
     - SRAMs on leaves
     - SRAMs on own buffers
   * - Slowest clock-pin edge, flow, SS (ps)
     - 92.8
     - 56.9
   * - Slowest clock-pin edge, sign-off, TT (ps)
     - 68.2
     - 34.4
   * - Port-register skew, sign-off, SS (ps)
     - 56.6
     - 22.0
   * - Clock skew, sign-off (ps)
     - 69.0
     - 42.7
   * - Setup slack, sign-off (ps)
     - +29.2
     - +25.6
   * - Hold slack, sign-off (ps)
     - +6.5
     - +8.8

The second column is from ``--only slack,electrical,clocks`` at commit
8872f4b, in which all 16 items of ``clocks`` passed::

    PASS  clocks       16 of 16 items passed, 1614 s
    figures: period_ns=0.9009 setup_slack_ns=0.025586 hold_slack_ns=0.008763

Sign-off figures
----------------

The first run's setup slack was +29.2 ps (``func`` at SS) and its hold slack
+6.5 ps (``func`` at FF). Power on the workload was 67.9 mW, 30.2 mW of it in
the SRAMs. Lines from ``report.json``::

    setup_slack_func_SS_ns 0.029197
    hold_slack_func_FF_ns 0.006537
    clock_latency_ns 0.2649327776832252
    clock_skew_ns 0.06899100000000002
    port_skew_ns 0.056600222316774806
    clock_slew_ps 68.162
    placed_cells 86566
    utilisation_pct 69.67987022847751
    router_violations 0
    power_mw 67.91843575661105
    macro_power_mw 30.24386716040682
    ir_drop_pct 4.479142857142857

These checks passed: lock, rebuilt, placement, size, structure, grid, design,
lvs, macros, parasitics, electrical, corners, slack, equiv, coverage, routing,
bench, power, drc, rtl, exceptions and goals. These failed, each with its own
cause:

- ``ir``: VDD dropped 4.48% and VSS 2.99%, against 2.4%. VDD is fed at 18
  points and VSS at 33, because only two VDD bump columns fit in the 116 um
  width. The worst VDD drop is at the south-east corner (112.5, 4.1 um), 38 um
  from the nearest VDD bump.
- ``crossings``: ``rst_n`` reaches 1,781 registers outside the reset
  synchronisers. Synthesis built the scan bypass of ``u_core_reset`` as an
  OA222 (``_078471_``) with a redundant consensus term, (!rst_n | X), which
  keeps a structural path from ``rst_n`` even with ``scan_mode`` held at 0.
- ``clocks``: the SRAM clock slew above, now mended.
- ``constrained``: the scan ports have no input or output delay in ``func``.
- ``gatesim``: the ``regport`` run fails on the synthesized netlist and on the
  final one alike.
- ``mutants``: the testbench did not build while it was being edited.
- ``record``: no row in ``runs/signoff.csv`` yet.

Second whole run
----------------

The second whole run, on commit d5a987e with the repair on routed wires and
the SRAM clock buffers, was recorded in ``runs/signoff.csv`` with
``--record``. It took 41 minutes. Every check passed but ``ir``, apart from
the open rows of ``signoff/pending`` (``mutants``, ``sdc`` and
``constrained``). Its last line::

    SIGNOFF FAIL sheave_ren (not signed off): 25 passed; failed: ir; open: mutants, sdc, constrained; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (a2da8f7)
     - Second run (d5a987e)
   * - Setup slack (ps)
     - +29.2
     - +25.6
   * - Hold slack (ps)
     - +6.5
     - +9.5
   * - Slowest clock-pin edge, TT (ps)
     - 68.2
     - 34.4
   * - Port-register skew (ps)
     - 56.6
     - 22.0
   * - Placed cells
     - 86,566
     - 86,712
   * - Utilization (%)
     - 69.7
     - 68.6
   * - Power (mW)
     - 67.9
     - 66.5
   * - Clock power (mW)
     - 11.5
     - 10.4
   * - IR drop, VDD (%)
     - 4.48
     - 4.27
   * - IR drop, VSS (%)
     - 2.99
     - 2.93
   * - Failed checks
     - ir, crossings, clocks, constrained, gatesim, mutants, record
     - ir

The IR drop stays the one failing check, and is listed in ``signoff/pending``
with its figures. The chains in ``chains.txt`` were traced through the final
netlist from each ``scan_in`` to its ``scan_out``. All 16 match in order, and
the buffers and inverters that repair added on the scan paths invert an even
number of times.

Not checked: the idle and half-load power ratios and the scan shift simulation
through the chains, which the project's own scripts measure. The DRC deck ran
on 44 of the die's 216 windows.
