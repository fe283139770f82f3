IR drop estimate for trial layouts
==================================

Trials that move the 16 snapshot SRAMs into new arrangements concentrate
their supply current, and each arrangement must stay under 2.4% static drop
at full load. Sign-off measures the drop only after a whole run, and ``make
handoff-power`` needs the routed layout, its parasitics and the bench's
activity. ``make ir-estimate`` gives the figure from a saved stage in a few
seconds, so that you can judge an arrangement at placement or global route.

Method
------

``scripts/ir_estimate.tcl`` reads the stage that ``IR_STAGE`` names
(``global_route`` unless you set it) in the layout tool with the TT
libraries, wires estimated from placement and the functional constraints. It
gives every signal net the same activity, with duty 0.5, and scales that
activity until the standard cells draw ``IR_CELL_POWER_MW`` (46.3 mW, the
full-load power of release 1.1 from ``make handoff-power``). The clocks run
at their own rate whatever the activity. Each SRAM draws the specification's
power when enabled every cycle, which the limits file of sign-off gives as
``macro_mw``: 1.5 mW for a ``fakeram_32x46`` and 1.0 mW for a
``fakeram7_64x28``, 32 mW in all. The power TOML of sign-off holds only the
feed points. The grid is fed at the bump points of the run's
``power_sources.toml``, the supply is the TT libraries' 0.7 V, and M8 and M9
take the same resistance as in the hand-off IR report.

The script writes ``ir_estimate_STAGE.txt``, the source files and the node
voltages of each net into ``IR_REPORT_DIR`` (``build/sheave_ren/reports``
unless you set it), and ends in one line with the worst drop of each net and
its place. It fails over 2.4%, and also when a feed point misses its net's M9
strap, when the grid's load differs from the set power by more than 1%, or
when the grid analysis warns. Cells that the clock-tree stage adds by hand
have no supply pins connected until the final stage, so the script connects
them first, as the final stage does.

Calibration on release 1.1
--------------------------

``make ir-estimate`` at commit fee2f5c ran on the layout of run release-1.1
(commit 22414f1) with ``IR_REPORT_DIR`` in a scratch folder, on four
threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD drop
     - VSS drop
     - Worst place (um)
     - Wall time
   * - Sign-off, final layout, workload activity
     - 1.31%
     - 1.45%
     - SRAM ``g_snapshot[7]`` (34.5, 10.6), ``output1229`` (140.8, 86.9)
     - 66 min for the whole command
   * - Hand-off IR report, full load
     - 1.39%
     - 1.50%
     - the same two places
     - 27 min with the bench
   * - Estimate, stage ``final``
     - 1.57%
     - 1.36%
     - SRAMs ``g_snapshot[7]`` (34.5, 10.6) and ``g_snapshot[1]`` (34.5, 141.3)
     - 5.5 s
   * - Estimate, stage ``global_route``
     - 1.57%
     - 1.36%
     - the same two SRAMs
     - 4.0 s
   * - Estimate, stage ``placed``
     - 1.83%
     - 1.66%
     - cells at (40.6, 31.6) and (95.6, 130.7)
     - 3.8 s

The lines of the global-route run::

    ir_estimate: global_route: standard cells 46.300 mW at activity 0.0877 a clock cycle, 30.403 mW of it with quiet signals
    CHECK ir_estimate PASS global_route VDD=1.57% at (34.5220, 10.5600), VSS=1.36% at (34.5220, 141.2640), limit 2.4%

From global route on, the estimate reads 0.26 points over sign-off on VDD and
0.09 points under it on VSS. No factor is applied to match. Three one-off
sessions on the final layout show where the gap comes from. The first two
read the same input, the activity at 0.087 without wire estimates and the
SRAMs at 32 mW. The third reads the bench's full-load VCD from ``make
handoff-power`` with wires estimated from placement, which gives the
standard cells 42.9 mW.

.. list-table::
   :header-rows: 1

   * - Session
     - VDD drop
     - VSS drop
     - Worst VSS drop east of x = 130 um
   * - Layout tool, uniform activity
     - 10.90 mV, 1.56%
     - 9.40 mV, 1.34%
     - 6.59 mV
   * - OpenROAD, uniform activity
     - 9.57 mV, 1.37%
     - 7.97 mV, 1.14%
     - 6.35 mV
   * - Layout tool, the bench's activity
     - 10.91 mV, 1.56%
     - 9.36 mV, 1.34%
     - 9.36 mV

The worst VDD drop lies at an SRAM of the snapshot columns in every
analysis, and the layout tool's grid analysis reads about 1.3 mV (0.2 points)
more there than OpenROAD's, which sign-off runs. That accounts for most of
the 0.26 points on VDD. Sign-off's worst VSS drop lies instead at the output
buffers on the east edge, which the workload keeps busy and the uniform
activity leaves about 3 mV cooler. The estimate's VSS figure comes from the
SRAM columns and, with the same 0.2 points added there, lands just under
sign-off's figure. The estimate therefore follows the SRAM columns, which the
trials move, and reads them about 0.2 points high. It does not see the
workload's VSS hot spot at the east edge, which an SRAM arrangement does not
change. At the placed stage there is no clock tree, so the set power needs
twice the activity and puts more current on the logic, and the figures there
are 0.2 to 0.5 points high.

OpenROAD's grid analysis took about 4.5 minutes a net on four threads in
these sessions, against under a second for the layout tool's. Read with the kit's fakeram Liberty, OpenROAD
gave 3.85% on VDD even with the SRAM powers set by hand. The copy without
power groups that sign-off and ``make handoff-power`` read gave the 1.37%
above. The layout tool gives the same figures with either Liberty.

Bad case
--------

``make ir-estimate-case`` feeds the grid only from the south-west bump of
each net (``tests/cases/ir_estimate_corner_bumps.power.toml``) and passes
only when the estimate fails over the limit::

    CHECK ir_estimate FAIL VDD=16.65%,VSS=27.23% global_route: over the 2.4% limit: VDD at (79.2970, 204.0000), VSS at (51.7860, 210.0600)
    CASE ir_estimate PASS the check failed its bad case for the right reason

Unchecked
---------

The estimate was calibrated on one layout only, the release 1.1 arrangement
of the SRAMs. No trial arrangement has been run through both the estimate
and sign-off, so the offsets above may differ for another arrangement. The
drop at 1.25 times full load is not reported, and the estimate takes the
full-load standard-cell power of release 1.1 for every trial.
