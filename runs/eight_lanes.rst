Eight lanes
===========

These runs took the block from six lanes to eight, with the clock gating of
the record Idle clock gating, and then worked on routing congestion and the
power ratio at four ops a cycle. Every run is the whole flow from synthesis
to the final layout at 8 threads, and every power figure comes from the own
check ``power_ratio`` on that final layout with extracted parasitics.

Cause
-----

At six lanes the final layout drew 76.3% of full-load standard-cell power at
four ops a cycle, against the requirements' 60%. With ``LANES`` lanes, four
ops are ``4 / LANES`` of the full load, so the ratio cannot fall below 67% at
six lanes however small the idle power is. At eight lanes it can. The change
costs cells (83,824 at synthesis against 67,463) and brings the macro count
to the 24 that the requirements name.

First run at eight lanes
------------------------

The first run (RTL of commit 7cc0a17, core sized from 1.26 times the
synthesized cell area) routed with no router violations and met setup by
+11.0 ps. Idle power was 9.3% of full load, but four ops were 62.5%, and the
final layout filled 57.4% of the core.

A second run with the core sized from 1.29 times the synthesized area (commit
0182d90) lost 510 ps at global route before repair and ended at -55.1 ps on
the final layout. The worst paths ran from the DEP stage's read addresses
into the map entries and the output stage, with long wires at 200 ps of
slew::

    12   46.4  200.4   59.1  618.1 v rebuffer13602/Y (INVx2_ASAP7_75t_SL)
     1   38.1  215.7   50.5  957.1 ^ rebuffer46730/Y (INVx2_ASAP7_75t_SL)
                            -280.5   slack (VIOLATED)

Global routing overflowed in both runs along the west side of the east
snapshot column (x of 99 to 110 um, y of 40 to 90 um)::

    M6              469392        287788           61.31%             3 /  0 / 1074
    Total          4078500       2187807           53.64%             8 /  5 / 2903
    Tightest area (99.2, 77.5) (101.5, 79.8) um: 138% of what detailed routing can fill; 22.1% of the die is above 100%.

The snapshot macros block M1 to M4. The east column stood 104 um tall
between the map and the output stage, so the lanes' 1,200 wires from the map
to OUT could cross it only on M6, and the wires that could not went round its
ends.

Fix
---

The floorplan now spreads each snapshot column over the height below the
history macros, with gaps of about 10.9 um between the macros (commit
dbd2914). Overflow fell from 2,903 to 886 tracks and the detours went away.

The power ratio at four ops then came down in three steps:

- Synthesis puts up to 64 register bits behind an inferred clock gate
  (commit dae5822). It had chosen about six a gate, so 1,365 gates hung on
  the free-running tree and the output stage's gate fed 443 of them through
  214 buffers, 1.7 mW at half and at full load alike.
- The DEP stage's source rows (read addresses, writers and chain roots) and
  the output stage's writer rows load per lane, so an empty lane keeps its
  old row and takes no clock edge.
- The last writer of each map entry loads only when the group writes that
  entry, and each pick queue loads on a rename of its own lane rather than on
  its allocation, which comes from the fold too late for a clock gate.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Overflow
     - Idle / full
     - Four ops / full
     - Utilization
   * - First, 7cc0a17
     - +11.0
     - +10.2
     - 2,531
     - 9.3%
     - 62.5%
     - 57.37%
   * - Larger core, 0182d90
     - -55.1
     - +9.1
     - 2,903
     - not run
     - not run
     - 56.95%
   * - Spread columns, dbd2914
     - +12.5
     - +11.9
     - 886
     - not run
     - not run
     - 55.99%
   * - 64 bits a gate, dae5822
     - +14.5
     - +11.3
     - 807
     - 7.5%
     - 60.5%
     - 56.25%
   * - Lane rows only, on dae5822
     - +5.0
     - +11.1
     - 949
     - 7.8%
     - 58.8%
     - 56.83%
   * - Rows, entries and queues, d0e171c
     - +4.3
     - +10.5
     - 410
     - 6.5%
     - 57.5%
     - 56.38%

Slack is the worst over both modes at SS and FF from the flow's final report,
and overflow is the global router's first pass. The last run's worst path
runs from a DEP micro-op flop through the chain sum, the overflow check and
the sync select into a map entry, with the map's gated clock 51 ps ahead of
the DEP stage's::

                      415.9  415.9   clock network delay (propagated)
                      364.9 1265.8   clock network delay (propagated)
                               4.3   slack (MET)

Not checked in these runs: sign-off's own timing, crossings, IR drop, DRC and
LVS. Those come from the whole sign-off run in the runs table.

Whole sign-off run
------------------

The whole sign-off run on the final layout of commit 0961567 (the RTL of
d0e171c) ended in FAIL on two checks, and passed every other::

    FAIL  crossings    6 of 7 items passed, 159 s
            fail unlisted/func: 45 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_output.u_stage_gate.u_cell.ENA (clk).
    FAIL  constrained  15 of 19 items passed, 2750 s
            fail endpoints/func: 8 endpoints are unconstrained: scan_out[2], scan_out[3], scan_out[4], scan_out[5], u_regport.u_bridge.command_wdata[17]$_DFF_P_/SI and 3 more
            fail endpoints/shift: 4 endpoints are unconstrained: scan_out[2], scan_out[3], scan_out[4], scan_out[5]
    PASS  slack        39 of 39 items passed, 831 s
    PASS  ir           2 of 2 items passed, 1055 s
    PASS  mutants      2 of 2 items passed, 1415 s

The crossings came from the core reset's scan bypass, which at eight lanes
also reaches the stage valid bits of IN, DEP and OUT, the credit counter and
the output stage's gate enable through the same consensus term as the other
units. The reset's crossing entry now names those stages, and a crossings
run on the same layout passes.

The unconstrained endpoints come from the register bridge's command and
response gates. In shift their enable is held at 0 by case analysis and their
test enable at 1, and sign-off's timer takes their output as constant 0,
although the gate passes the clock. The chains that start or end in the 76
registers behind them then read as unconstrained. This is listed as a fault
of the command in the pending list, and the own check ``shift_gates`` times
those registers at SS and FF instead (setup +699.8 ps and +806.8 ps, hold
+35.4 ps and +12.7 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Six lanes, f2a2286
     - Eight lanes, 0961567
   * - Setup slack (ps)
     - +32.4
     - +10.5
   * - Hold slack (ps)
     - +9.7
     - +10.4
   * - Clock-pin slew at TT (ps)
     - 39.6
     - 35.3
   * - Port skew (ps)
     - 24
     - 28.2
   * - IR drop, VDD and VSS
     - 1.77%, 1.54%
     - 1.31%, 1.49%
   * - Power at full load (mW)
     - 67.6
     - 78.1
   * - Placed cells
     - 87,190
     - 111,111
   * - Utilization
     - 70.5%
     - 56.38%
   * - Idle and four ops over full load
     - 21.5%, 76.3%
     - 6.5%, 57.5%

The own checks ran on the same layout after the command: power_ratio,
utilization, slvt_share (21.62%), clock_slew (84.5 ps at SS), scan_shift
(16 of 16 chains) and reset_x (0 of 236 unknown) all passed.

A second whole run on commit fd79358, on the same layout with the crossing
entry, the pending rows and the own check ``shift_gates`` in place, ended in
SIGNOFF OPEN with every figure as above::

    PASS  crossings    7 of 7 items passed, 379 s
    OPEN  constrained  15 of 19 items passed, 2591 s
    OPEN  sdc          21 of 23 items passed, 2600 s
    SIGNOFF OPEN sheave_ren (not signed off): 27 passed; open: sdc, constrained

The own checks after it all passed, ``shift_gates`` among them.

Sign-off 1.6d
-------------

Sign-off 1.6d times the registers behind a clock gate whose enable or test
enable is held at 1, which the flow's timer leaves unclocked. A third whole
run on commit 27d3999, on the same layout, tried the two rows of the pending
list that name a fault of the command again. It ended in SIGNOFF OPEN with
every figure as above, and ``goals`` now passes as well::

    OPEN  constrained  15 of 19 items passed, 2112 s
            fail endpoints/func: 8 endpoints are unconstrained: scan_out[2], scan_out[3], scan_out[4], scan_out[5], ...
            fail endpoints/shift: 4 endpoints are unconstrained: scan_out[2], scan_out[3], scan_out[4], scan_out[5]
    OPEN  sdc          21 of 23 items passed, 2113 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN sheave_ren (not signed off): 28 passed; open: sdc, constrained

The register bridge's command and response gates have their enable held at 0
in shift and their test enable at 1. That case is still taken as a shut gate,
so both rows stay in the pending list and the own check ``shift_gates`` still
stands in for them. A run of ``constrained`` alone gave the same four and
eight endpoints.

Rebuild from a clean checkout
-----------------------------

A fresh clone of commit 3ed5388, with an empty build folder and an empty
home directory, ran ``make final`` at eight threads in 4 minutes 14 seconds
and then ``make signoff`` in 50 minutes. The final DEF and the synthesized
netlist are byte for byte those of the layout above, and the run gave the
same verdict and figures::

    figures: ... setup_slack_ns=0.010482 hold_slack_ns=0.010395 ... power_mw=78.085 ...
    SIGNOFF OPEN sheave_ren (not signed off): 28 passed; open: sdc, constrained
    own-checks: 7 passed, 0 failed

The flow's own final report in that run read setup +4.3 ps at SS and hold
+10.5 ps at FF in ``func``, and a clock-pin slew of 50.4 ps.
