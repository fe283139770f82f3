Sheave-REN integration notes
============================

These notes are for you if you place ``sheave_ren`` in the core. The
Sheave-REN interface document specifies the behaviour at the ports. This page
covers what the core around the block must provide.

Placement and pins
------------------

The block is about 142 um wide and 212 um tall. Decode connects on the west
edge, dispatch on the east edge, commit and redirect on the north edge, and the
register port, scan, ``clk`` and ``rst_n`` on the south edge, with ``clk`` and
``rst_n`` near its middle. Lane pins follow lane order, lane 0 at the north
end of the west and east edges. Signals use M1 to M7. M8 and M9 carry only
power, so route nothing of the core over the block on those layers.

Power
-----

Feed VDD and VSS from bumps on a 50 um array over the block, the two nets
offset by 25 um. The block's grid ends in wide M8 and M9 straps under the
bumps. The requirements allow 3% static drop at 1.25 times full-load power,
which the block meets on its own grid with its own bumps. In a hierarchy the
drop of the levels adds, so give the block its share of the core's budget.

Clocks and resets
-----------------

``clk`` runs at 1.11 GHz and ``reg_clk`` at 200 MHz, asynchronous to each
other. Drive both from the core's trees with no gating in front of the block.
The block balances its own registers and macros to its clock pin.

Both resets are asynchronous inputs with their own synchronisers. Hold
``rst_n`` low for at least 16 ``clk`` cycles and ``reg_rst_n`` for at least 4
``reg_clk`` cycles. The reorder buffer and dispatch must be reset with
``rst_n``, because the block returns its credits and tags to their reset
values.

Timing at the ports
-------------------

Port budgets count from the mean clock arrival at the block's registers. The
block takes decode inputs 405 ps into the cycle, commit and redirect inputs
495 ps into it and the credit 450 ps into it, and it drives dispatch outputs
and ``dec_ready`` 450 ps before the next edge. The register port uses 40% of
the ``reg_clk`` period in each direction.

Test
----

In scan shift, drive both clocks at 100 MHz with ``scan_en`` and
``scan_mode`` high. There are 16 chains. Chain 15 holds the ``reg_clk``
domain and is clocked by ``reg_clk``, the others by ``clk``. The kit's scan
flop has only an inverting output, so a chain's output is the complement of
what was shifted in wherever its length is odd. Memory BIST runs in functional
mode through register CONTROL.

Hand-off views
--------------

``make handoff`` builds the views that chip integration uses: the GDS, the
LEF abstract, Liberty at each corner, the scan-inserted netlist, SPEF and the
SDC of each mode. ``make handoff-power`` adds power and static IR-drop reports
at idle, half and full load, from the testbench's activity on the final
layout at TT. The IR-drop figures rest on the block's own bumps and the
specification's SRAM power, so they are estimates for the block alone.

The reports of ``make handoff-power`` on the final layout of commit 0961567,
run from commit ea718bb, give these figures.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - SRAMs (mW)
     - Worst drop, VDD
     - Worst drop, VSS
   * - Idle
     - 2.9
     - 0.0
     - 0.53%
     - 0.53%
   * - Four ops a cycle
     - 57.6
     - 32.0
     - 1.20%
     - 1.09%
   * - Full load
     - 76.6
     - 32.0
     - 1.38%
     - 1.54%

These are the project's own figures at TT. Sign-off's own power figure for
the full-load workload is 78.1 mW, and its IR check reads 1.31% and 1.49%.
