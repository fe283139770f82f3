Sheave-REN integration notes
============================

These notes are for you if you place ``sheave_ren`` in the core. The block is
one flat level in ASAP7 at 1.11 GHz, with eight lanes and 24 SRAM macros. The
Sheave-REN interface document specifies the behaviour at the ports. This page
covers the outline, power, clocks and timing that the core must match, what
the core must provide, and the hand-off views.

Every figure on this page comes from run release-1.2 on commit a90e735
(Sheave-REN runs, Releases, Release 1.2), from a clean clone, and each
section names the make target of its figures.

What changed in release 1.2
---------------------------

Release 1.2 keeps the outline, the pins, their layers and places, the bump
arrays and the constraints of release 1.1, and its RTL is unchanged. Its
layout is new, so every view of the hand-off changes, and so do these
figures.

- The east snapshot column stands as two abutted halves of four macros at
  the ends of its old span. The abstract is unchanged, since it blocks M1 to
  M7 over the whole block.
- The sub-trees behind clock gates start with the smallest clock buffer in
  place of BUFx16f, and the clock tree has one level more. The mean
  insertion delay of ``clk`` at SS is 411.9 ps, 94.8 ps more than in release
  1.1, and that of ``reg_clk`` 133.0 ps, 16.6 ps less. The timing models
  and the hand-off constraints carry the new arrivals, so your tree to the
  block's clock pins must allow for them.
- Under the hand-off constraints alone every port still meets timing. The
  closest is now ``dec_lane_valid[6]``, with +4.2 ps of setup slack at SS.
- Standard-cell power at full load is 44.226 mW at TT, against 46.279 mW,
  and the drop at 1.25 times full load is 1.73% on ``VDD`` and 1.77% on
  ``VSS``, against 1.74% and 1.88% (Power and IR drop, below).

What changed in release 1.1
---------------------------

Release 1.1 keeps the outline, the pins, their layers and places, the bump
arrays and the constraints of release 1.0. Its netlist and layout are new,
so every view of the hand-off changes, and so do these figures.

- The scan bypass of each reset synchroniser is an inverter and an AO22 from
  the kit, ``u_mode_inverter`` and ``u_bypass``, in place of the gates that
  synthesis had inferred. With ``scan_mode`` low, ``rst_n`` no longer
  reaches any register past its synchroniser.
- The scan chains keep their ports, lengths and flops, but each runs in a
  new order, by clock-tree leaf. Load the new chain list.
- The clock trees are new. The mean insertion delay of ``clk`` at SS is
  317.1 ps, 8.6 ps less than in release 1.0, and that of ``reg_clk``
  149.6 ps, 73.8 ps more. The timing models and the hand-off constraints
  carry the new arrivals.
- Under the hand-off constraints alone, no port now misses timing.
  ``dsp_valid``, which needed 3.5 ps more than its budget at SS, now has
  slack to spare.
- Standard-cell power at full load is 46.279 mW at TT, against 44.632 mW,
  and the drop at 1.25 times full load is 1.74% on ``VDD`` and 1.88% on
  ``VSS``, against 1.77% and 1.91% (Power and IR drop, below).

Outline and pins
----------------

The die is 142.074 um wide and 211.950 um tall (30,112.6 um2), with the core
1.08 um inside each edge. The abstract is a block of that size whose pins lie
on its edges. It blocks M1 to M7 over the whole block and leaves M8 and M9 to
the supplies, whose straps are the pins ``VDD`` and ``VSS`` on both layers.
Route nothing of the core over the block on M1 to M7, and only the supply on
M8 and M9.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layers
     - Order
   * - Decode
     - ``dec_*``
     - west
     - M4
     - ``dec_valid`` and ``dec_ready`` at the north end, then lane 0 to
       lane 7 from north to south
   * - Dispatch
     - ``dsp_*``, ``dsp_credit``
     - east
     - M4 and M6, alternating
     - ``dsp_valid``, ``dsp_credit`` and ``dsp_group`` at the north end,
       then lane 0 to lane 7 from north to south
   * - Commit and redirect
     - ``cmt_*``, ``rdr_*``
     - north
     - M5
     - commit lane 0 to lane 7 from west to east, the redirect ports
       between lanes 3 and 4
   * - Register port
     - ``reg_*``, with ``reg_clk`` and ``reg_rst_n``
     - south, west half
     - M5
     - ``reg_clk`` and ``reg_rst_n`` at the west end
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - south, middle
     - M5
     - ``clk`` at x = 70.5 um, ``rst_n`` at 71.5 um
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south, east half
     - M5
     - ``scan_en`` and ``scan_mode``, then the pairs ``scan_in[i]`` and
       ``scan_out[i]`` from chain 0 to chain 15, west to east
   * - Supplies
     - ``VDD``, ``VSS``
     - over the block
     - M8 and M9
     - straps 2 um wide, each net every 7.14 um, the two nets 3.57 um
       apart, M9 running north to south and M8 east to west

Power
-----

The grid expects the bumps of each net on a 50 um array, the two arrays offset
by 25 um in x and y, with pads 16 um across. Each bump lands on an M9 strap of
its own net. Sign-off's feed points, three on each bump's strap at its
centre and 8 um to either side, put the bump centres at these places.

.. list-table::
   :header-rows: 1

   * - Net
     - Bump columns (x)
     - Bump rows (y)
     - Bumps
   * - ``VDD``
     - 27.866, 77.867 and 127.868 um
     - 33, 83, 133 and 183 um
     - 12
   * - ``VSS``
     - 2.866, 52.867 and 102.868 um
     - 8, 58, 108, 158 and 208 um
     - 15

The requirements allow 3% static drop at 1.25 times full-load power. The
block's own grid, from these bumps down to the cells, takes the share in the
power table below: at 1.25 times full load it drops 1.74% on ``VDD`` and
1.88% on ``VSS``. The drops of the levels add, so the bumps, package and
supply above the block may take only the rest, 1.26% on ``VDD`` and 1.12%
on ``VSS`` at the block's bumps. These figures count the SRAM power, which
rests on the typical-only SRAM models, so they are estimates.

Clocks and resets
-----------------

``clk`` runs at 1.11 GHz and ``reg_clk`` at 200 MHz, asynchronous to each
other. Drive both from the core's trees with no gating in front of the block.
The block balances its own registers and macros to its clock pin, so the
timing models hold its insertion delay.

.. list-table:: Insertion delay at the flops, in ps
   :header-rows: 1

   * - Corner
     - ``clk`` earliest
     - ``clk`` mean
     - ``clk`` latest
     - ``reg_clk`` earliest
     - ``reg_clk`` mean
     - ``reg_clk`` latest
   * - SS
     - 312.0
     - 411.9
     - 440.5
     - 111.2
     - 133.0
     - 136.7
   * - TT
     - 230.0
     - 300.9
     - 320.7
     - 82.6
     - 98.9
     - 102.1
   * - FF
     - 183.3
     - 237.4
     - 255.8
     - 66.4
     - 79.3
     - 82.0

The port registers are the flops at the end of a path from an input port or
at the start of a path to an output port. Their skew is the spread of their
clock arrival. The figure in brackets is the largest distance of one of them
from the mean arrival of all flops of the clock, which the port budgets count
from.

.. list-table:: Skew at the port registers, in ps
   :header-rows: 1

   * - Interface
     - Flops
     - SS
     - TT
     - FF
   * - Decode
     - 1,045
     - 45.7 (25.5)
     - 31.1 (16.3)
     - 23.0 (12.4)
   * - Dispatch
     - 1,218
     - 37.6 (22.3)
     - 25.6 (17.3)
     - 20.5 (15.1)
   * - Commit and redirect
     - 260
     - 36.5 (19.2)
     - 29.5 (18.6)
     - 27.1 (18.5)
   * - Register port
     - 78
     - 6.6 (3.7)
     - 5.9 (3.2)
     - 5.0 (2.7)
   * - Scan, chains 0 to 14
     - 30
     - 33.9 (17.6)
     - 22.6 (13.0)
     - 17.9 (12.3)
   * - Scan, chain 15
     - 2
     - 4.8 (2.7)
     - 4.4 (2.4)
     - 3.8 (2.1)

Both tables come from run release-1.2, ``make handoff-compare`` at commit
a90e735. Its flat session at each corner, one corner a session, reads the
final layout with that corner's hand-off SPEF and the model constraints, and
takes each flop's clock arrival with ``get_property PIN arrival_max_rise``
(``arrival_min_rise`` for the earliest), derates included. The SRAMs' clock
pins are left out, and the port registers are found by
``find_timing_paths`` from the input ports and to the output ports.
Sign-off's own port-skew check, which counts its arrivals in its own way,
gives 22.0 ps at SS for the ``clk`` port registers in the same run, against
its limit of 45 ps.

Both resets are asynchronous inputs with their own synchronisers. Hold
``rst_n`` low for at least 16 ``clk`` cycles and ``reg_rst_n`` for at least 4
``reg_clk`` cycles (Sheave-REN interface, Resets). The reorder buffer and
dispatch must be reset with ``rst_n``, because the block returns its credits
and tags to their reset values.

Timing at the ports
-------------------

Port budgets count from the mean clock arrival at the block's registers. The
block takes decode inputs 405 ps into the cycle, commit and redirect inputs
495 ps into it and the credit 450 ps into it, and it drives dispatch outputs
and ``dec_ready`` 450 ps before the next edge. The register port uses 40% of
the ``reg_clk`` period in each direction. In ``func`` the scan ports have 40%
of the period of their chain's clock, and in ``shift`` every port has 40% of
the 10 ns shift period (Sheave-REN interface, Scan and test).

At the core you time the block with its timing models. Their arcs count from
the clock edge at the block's clock pins and hold the block's insertion
delay, so your tree's latency to those pins is all that the core adds. The
setup and hold arcs also hold the block's derates. The clock-to-output arcs
carry none, so your timer's derate applies to them as the block's own
constraints apply it to its cells. Each model has a late and an early
clock-to-output arc, so hold at the core's registers sees the block's early
outputs.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The block's own constraints count each port budget from the clock arrival at
one reference register near the mean, which a helper of the sign-off
installation finds on the layout. The hand-off constraints hold the same
delays as figures from the clock edge at the block's clock port, so you need
nothing but the file. Since the arrival differs by corner, there is one file
for each mode and corner. Each file names its two reference registers and
their arrivals in its heading, and holds the clocks, margins, derates,
exceptions, case analysis, drivers and loads of the block's constraints.

.. list-table:: Reference registers' clock arrival, the same in both modes, in ps
   :header-rows: 1

   * - Corner
     - ``clk`` late
     - ``clk`` early
     - ``reg_clk`` late
     - ``reg_clk`` early
   * - SS
     - 425.164
     - 366.801
     - 156.233
     - 133.505
   * - TT
     - 309.288
     - 268.039
     - 111.747
     - 95.870
   * - FF
     - 243.359
     - 211.575
     - 90.950
     - 79.532

At SS a decode input's 405 ps thus becomes an input delay of 830.164 ps for
setup and 366.801 ps for hold, and a dispatch output's 450 ps becomes an
output delay of 83.199 ps for setup and -425.164 ps for hold.

``make handoff-compare`` reads each file in a session that has neither the
helper nor any other file, and checks that every port gets the delay that
the block's own constraints give it, within 0.01 ps. It also checks that
each port's slack equals the block's own slack with the common-path credit
turned off, and that the slack of every other path is unchanged. One
difference remains, and the check reports it.

- The reference register shares the clock tree with the register that
  launches an output, so the block's own constraints give each output check
  a common-path credit that a figure cannot hold. A port's worst slack
  falls by up to 26.6 ps at SS, 25.3 ps at TT and 22.6 ps at FF without
  it. Under the hand-off constraints alone every port still meets timing,
  the closest being ``dec_lane_valid[6]`` with +4.2 ps of setup slack at SS in
  ``func``. Your capture registers are on the core's tree, so no such
  credit applies at the core.

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

This table compares the timing models with flat timing of the final layout at
SS and FF. Each value is the worst over the interface's ports. Setup and hold
are what the model's arc must give for the slack that flat timing finds, and
clock to output is the arrival at the port from the edge at ``clk``. The
model is timed in a wrapper under the same constraints that it was written
from, and the difference is the model's value less the flat one.

.. list-table:: Models against flat timing, in ps
   :header-rows: 1

   * - Interface
     - Quantity
     - SS model
     - SS flat
     - SS difference
     - FF model
     - FF flat
     - FF difference
   * - Decode
     - setup
     - 42.3
     - 42.3
     - +0.0
     - 26.6
     - 26.6
     - +0.0
   * - Decode
     - hold
     - 283.2
     - 283.2
     - +0.0
     - 172.7
     - 172.7
     - +0.0
   * - Decode
     - clock to output, late
     - 654.2
     - 653.7
     - +0.5
     - 373.8
     - 373.5
     - +0.3
   * - Decode
     - clock to output, early
     - 550.8
     - 550.8
     - +0.0
     - 317.4
     - 317.4
     - +0.0
   * - Dispatch
     - setup
     - -117.6
     - -117.6
     - +0.0
     - -84.4
     - -84.4
     - +0.0
   * - Dispatch
     - hold
     - 241.5
     - 241.5
     - +0.0
     - 152.8
     - 152.8
     - +0.0
   * - Dispatch
     - clock to output, late
     - 738.1
     - 737.4
     - +0.7
     - 417.7
     - 417.4
     - +0.3
   * - Dispatch
     - clock to output, early
     - 483.4
     - 483.9
     - -0.5
     - 265.9
     - 266.1
     - -0.2
   * - Commit and redirect
     - setup
     - -50.9
     - -50.9
     - +0.0
     - -46.5
     - -46.5
     - +0.0
   * - Commit and redirect
     - hold
     - 290.1
     - 290.1
     - +0.0
     - 168.1
     - 168.1
     - +0.0
   * - Register port
     - setup
     - 72.9
     - 72.9
     - +0.0
     - 24.1
     - 24.1
     - +0.0
   * - Register port
     - hold
     - 68.5
     - 68.5
     - +0.0
     - 47.4
     - 47.4
     - +0.0
   * - Register port
     - clock to output, late
     - 360.0
     - 359.8
     - +0.2
     - 184.7
     - 184.6
     - +0.1
   * - Register port
     - clock to output, early
     - 253.1
     - 253.2
     - +0.0
     - 136.2
     - 136.2
     - +0.0
   * - Scan, chains 0 to 14
     - setup
     - -97.2
     - -97.2
     - +0.0
     - -87.5
     - -87.5
     - +0.0
   * - Scan, chains 0 to 14
     - hold
     - 269.7
     - 269.7
     - +0.0
     - 165.3
     - 165.3
     - +0.0
   * - Scan, chains 0 to 14
     - clock to output, late
     - 646.4
     - 645.9
     - +0.5
     - 353.5
     - 353.0
     - +0.5
   * - Scan, chains 0 to 14
     - clock to output, early
     - 475.3
     - 475.4
     - -0.1
     - 267.2
     - 267.2
     - +0.0
   * - Scan, chain 15
     - setup
     - 12.3
     - 12.3
     - +0.0
     - -6.0
     - -6.0
     - +0.0
   * - Scan, chain 15
     - hold
     - 49.5
     - 49.5
     - +0.0
     - 42.1
     - 42.1
     - +0.0
   * - Scan, chain 15
     - clock to output, late
     - 408.5
     - 408.0
     - +0.5
     - 204.0
     - 203.8
     - +0.2
   * - Scan, chain 15
     - clock to output, early
     - 337.7
     - 337.9
     - -0.2
     - 174.8
     - 174.9
     - -0.1

The table comes from run release-1.2, ``make handoff-compare`` at commit
a90e735, and is in ``handoff/compare/table_SS.txt`` and ``table_FF.txt``. The
models follow flat timing to within 0.7 ps, the late clock-to-output arcs
being the slightly pessimistic ones.

Test
----

In scan shift, drive both clocks at 100 MHz from their ports, with
``scan_en`` and ``scan_mode`` high and both resets held inactive. There are
16 chains. Chain 15 holds the ``reg_clk`` domain, 80 flops, and is clocked
by ``reg_clk``. Chains 0 to 14 are clocked by ``clk``: chains 0, 5 and 10
hold 730 flops and the others 731, so a full load takes 731 shifts. The kit's
scan flop has only an inverting output, so a chain's output is the
complement of what was shifted in wherever its length is odd, which is every
chain of 731 flops. The hand-off's chain list gives each flop's chain,
position and inversion. For capture, drop ``scan_en`` with ``scan_mode``
still high, which passes the reset ports straight through the synchronisers
and holds the register port's handshake idle (Sheave-REN interface, Scan and
test).

Memory BIST runs in functional mode. You start it by writing 1 to
CONTROL[1] over the register port. ``dec_ready`` then falls, the groups in
flight must commit, and March C- runs on every macro for about 700 cycles.
You read the result in STATUS and BIST_FAIL (Sheave-REN interface, Memory
BIST and Register port).

What the core must provide
--------------------------

- Both clocks, ungated, and both resets for their minimum lengths, with the
  reorder buffer and dispatch reset with ``rst_n`` (Sheave-REN interface,
  Resets).
- Decode holds an offered group stable until it is accepted (Sheave-REN
  interface, Decode link).
- Dispatch returns one credit for every group that it takes off the link,
  including groups that it discards after a redirect, and the block starts
  with eight (Sheave-REN interface, Dispatch link and credits).
- The reorder buffer commits in program order with the records and the
  group-end marks that the interface document gives (Sheave-REN interface,
  Commit).
- A redirect names the mispredicted op by group tag and lane, or is a flush,
  and may arrive in any cycle (Sheave-REN interface, Redirect and flush, and
  Where requests meet).
- The register port follows the four-phase handshake (Sheave-REN interface,
  Register port).
- Scan and BIST follow the sequences above, with the tester holding the
  resets inactive during shift.

Hand-off views
--------------

``make handoff`` builds every view but the power reports into the run
folder's ``handoff/``, from the final layout. Use ``THREADS=4`` and the
``RUN`` of your build.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Merged GDS
     - ``sheave_ren.gds``
     - ``make handoff``, from ``make gds``. The SRAM cells are empty, since
       the kit ships no layout for them; merge their layouts in the core.
   * - LEF abstract
     - ``sheave_ren.lef``
     - ``make handoff``, in the TT session
   * - Timing models at SS, TT and FF
     - ``sheave_ren_SS.lib``, ``sheave_ren_TT.lib``, ``sheave_ren_FF.lib``
     - ``make handoff``, each in a session with one corner loaded, timed on
       the SPEF of that corner and the functional constraints without
       ``set_driving_cell``, which are kept in ``model_sdc/``
   * - Parasitics at SS, TT and FF
     - ``sheave_ren_SS.spef``, ``sheave_ren_TT.spef``,
       ``sheave_ren_FF.spef``
     - ``make handoff``. The kit has one set of extraction rules, so the
       three files agree but for 89 of their 7.1 million lines, which
       differ by under 2%.
   * - Scan-inserted netlist of the final layout
     - ``sheave_ren.v``
     - ``make handoff``, the same netlist as ``final.v``, without fill
   * - Scan chain list
     - ``sheave_ren_chains.txt``
     - ``make handoff``, in the order that the clock-tree stage gives the
       chains, by clock-tree leaf
   * - Constraints of ``func`` and ``shift`` at SS, TT and FF
     - ``sheave_ren_func_SS.sdc`` to ``sheave_ren_shift_FF.sdc``, six files
     - ``make handoff``, one session for each mode and corner, on that
       corner's SPEF. Each file stands alone, with every port delay as a
       figure (Hand-off constraints, above).
   * - Models against flat timing, clock arrival
     - ``compare/table_*.txt``, ``compare/clocks_*.txt``
     - ``make handoff-compare``, after ``make handoff``
   * - Power and IR-drop reports
     - ``power/*_power.txt``, ``power/*_VDD.txt``, ``power/*_VSS.txt``,
       ``power/summary.txt``
     - ``make handoff-power``, after ``make handoff``, about 21
       minutes

Power and IR drop
~~~~~~~~~~~~~~~~~

``make handoff-power`` simulates the bench's idle, half-load (four ops a
cycle) and full-load runs on the final netlist, and reads their activity on
the final layout at TT with the hand-off TT parasitics. Each SRAM draws the
specification's power, 1.5 mW for a ``fakeram_32x46`` and 1.0 mW for a
``fakeram7_64x28`` when enabled every cycle, scaled by the share of cycles
that its enable is high. The grid analysis feeds each net from the bump
points above.

.. list-table:: Power and static drop at TT
   :header-rows: 1

   * - Load
     - Standard cells
     - SRAMs (estimate)
     - Total (estimate)
     - Cells over full load
     - Total over full load (estimate)
     - Drop of ``VDD`` (estimate)
     - Drop of ``VSS`` (estimate)
   * - Idle
     - 2.716 mW
     - 0.000 mW
     - 2.716 mW
     - 6.1%
     - 3.6%
     - 4.16 mV, 0.59%
     - 3.85 mV, 0.55%
   * - Four ops a cycle
     - 25.553 mW
     - 32.000 mW
     - 57.553 mW
     - 57.8%
     - 75.5%
     - 8.46 mV, 1.21%
     - 8.13 mV, 1.16%
   * - Full load
     - 44.226 mW
     - 32.000 mW
     - 76.226 mW
     - 100%
     - 100%
     - 9.70 mV, 1.39%
     - 9.91 mV, 1.42%
   * - 1.25 times full load, scaled
     - 55.283 mW
     - 40.000 mW
     - 95.283 mW
     -
     -
     - 12.12 mV, 1.73%
     - 12.38 mV, 1.77%

The table comes from run release-1.2, ``make handoff-power``, commit
a90e735. Figures marked as estimates rest on the typical-only SRAM
models. The requirements' ratios are those of standard-cell power. The drop
at 1.25 times full load is the full-load drop times 1.25, since static drop
is linear in current. These are the project's own figures for the core's
budgets. Sign-off computes its own power and drop, and those judge the
limits.

Known weaknesses
----------------

- The free list picks the lowest free registers and at most 288 are live,
  so no bench run hands out a register above p352, and no legal traffic that
  was tried does. The allocation of p353 to p383 is therefore never
  exercised. The stall run checks that every register up to p336 is handed
  out, a reach measured on this RTL rather than derived from the
  specification. Lone commits reach the clock gates of 22 of the 24 groups
  of 16 registers, every group up to p351.
- Seven mutants survive sign-off's mutant check. Three hold a free-list
  group's clock gate open, which only the project's check ``gate_idle``
  shows, by the gated clocks that pulse while the block is idle. Two change
  BIST-only state that no port shows, one removes a synchroniser reset that
  a legal reset has already cleared, and one forces an in-flight term that
  GROUP_LIMIT already implies.
- The SRAM models are typical only, so SRAM power, total power and every IR
  drop are estimates, and the SRAM timing at SS and FF is the typical view
  with twice the derate.
- The SRAM cells of the GDS are empty.
- The timing models give ``rst_n`` and ``reg_rst_n`` setup arcs to the
  clocks, where the block bounds both resets by ``set_max_delay`` and
  releases them through its synchronisers. Bound them at the core as
  asynchronous inputs rather than timing them to an edge.
- The timing models are of ``func`` alone. Time scan shift at the core with
  the ``shift`` constraints on the flat netlist and SPEF.
