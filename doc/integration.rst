Sheave-REN integration notes
============================

These notes are for you if you place ``sheave_ren`` in the core. The block is
one flat level in ASAP7 at 1.11 GHz, with eight lanes and 24 SRAM macros. The
Sheave-REN interface document specifies the behaviour at the ports. This page
covers the outline, power, clocks and timing that the core must match, what
the core must provide, and the hand-off views.

Every figure on this page comes from run release-1.3, in its release clone
at commit 42e55dd, the layout of release commit fab23da (Sheave-REN runs,
Releases, Release 1.3), unless its section names another run. Sign-off's
figures come from run signoff-14, the same layout. Each section names the
make target of its figures.

What changed after release 1.3
-------------------------------

The block now takes each reset whole at one clock edge (Sheave-REN design
review, K1). The ports behave as before in normal operation, and the
register port takes each step of an access at the edge it took before.

- The core reset is sampled on ``clk``, so the core's flops enter reset at
  the third or fourth ``clk`` edge after ``rst_n`` falls. ``dec_ready`` and
  ``dsp_valid`` still fall as ``rst_n`` falls, and ``rst_n`` must still be
  held for 16 ``clk`` cycles with the clock running.
- When ``rst_n`` falls within the setup time of a ``reg_clk`` edge,
  ``reg_ack`` may still rise at that edge with the access's own response
  (Sheave-REN interface, Resets).
- Both reset ports now drive a buffer of their own.
- The layout is new, at the same outline, pins, bumps and constraints. Its
  clock trees are built without regard to the data paths, which takes less
  power and less insertion delay (Sheave-REN design review, K2). The
  hand-off targets on it (``make handoff-power``, ``make power-classes`` and
  ``make handoff-compare`` in the build that run signoff-17 signs off) give
  the figures below. Every other figure on this page is still release 1.3's
  until the next release refreshes it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Now
   * - Standard-cell power at TT, idle, four ops and full load
     - 2.97, 25.73 and 44.15 mW
     - 2.83, 25.07 and 43.14 mW
   * - Static drop at 1.25 times full load, VDD and VSS (estimate)
     - 1.71%, 1.72%
     - 1.71%, 1.75%
   * - Clock-tree class at full load, TT
     - 9.229 mW
     - 8.361 mW
   * - Mean insertion delay of ``clk`` and ``reg_clk`` at SS
     - 411.8 ps and 135.8 ps
     - 332.5 ps and 120.7 ps
   * - Cells in the final layout, spares included
     - 110,894
     - 109,460

What changed in release 1.3
---------------------------

Release 1.3 keeps the outline, the pins, their layers and places, the bump
arrays and the constraints of release 1.2. Its RTL adds a metal revision
field and its layout a field of spare cells, so that a functional fix after
tape-out can change metal only. Every view of the hand-off but the LEF
abstract changes, and so do these figures.

- ID bits [15:8] read the metal revision, which is 0 in release 1.3, as the
  bits read before, and goes up by one with each metal-only change
  (Sheave-REN interface, Register port).
- The layout holds 160 spare groups of 15 cells, 2,400 cells and 310.3 um2
  in all, within 15 um of every logic cell outside the fold loop's tiles,
  and 12 spare clock buffers on the free-running clock trees (Spare cells
  and metal-only changes, below).
- The hand-off netlist carries the spares and the revision field's 16 tie
  cells. The spares' inputs are tied low and their outputs drive nothing.
- The clock tree is new. The mean insertion delay of ``clk`` at SS is
  411.8 ps, 0.1 ps less than in release 1.2, and that of ``reg_clk``
  135.8 ps, 2.8 ps more. The port registers spread further around the mean,
  and sign-off's port-skew check gives 39.0 ps at SS against its limit of
  45 ps, in run signoff-14 (Clocks and resets, below).
- Under the hand-off constraints alone every port still meets timing. The
  closest is now ``dec_uop[205]``, with +15.1 ps of hold slack at FF, and
  the closest in setup is ``dec_lane_valid[5]``, with +19.4 ps at SS.
- Setup slack is +10.5 ps and hold slack +10.9 ps over every mode and
  corner, in run signoff-14. Standard-cell power at full load is 44.148 mW
  at TT, against 44.226 mW (``make handoff-power``), and the final layout
  holds 110,894 cells, 2,412 of them spares, against 108,837 (run
  signoff-14 and ``make cell-classes``).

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
power table below: at 1.25 times full load it drops 1.71% on ``VDD`` and
1.72% on ``VSS``. The drops of the levels add, so the bumps, package and
supply above the block may take only the rest, 1.29% on ``VDD`` and 1.28%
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
     - 307.1
     - 411.8
     - 451.2
     - 113.3
     - 135.8
     - 139.8
   * - TT
     - 223.9
     - 299.2
     - 328.4
     - 83.9
     - 100.9
     - 105.4
   * - FF
     - 176.4
     - 234.9
     - 258.2
     - 67.2
     - 80.8
     - 85.5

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
     - 61.4 (38.7)
     - 41.4 (27.6)
     - 30.3 (21.6)
   * - Dispatch
     - 1,218
     - 44.5 (29.4)
     - 35.5 (21.6)
     - 30.6 (17.5)
   * - Commit and redirect
     - 260
     - 52.4 (29.0)
     - 38.5 (22.3)
     - 31.1 (18.6)
   * - Register port
     - 78
     - 7.5 (4.0)
     - 7.7 (4.5)
     - 7.6 (4.6)
   * - Scan, chains 0 to 14
     - 30
     - 50.1 (26.3)
     - 36.5 (20.7)
     - 28.7 (16.7)
   * - Scan, chain 15
     - 2
     - 6.2 (3.2)
     - 5.6 (3.1)
     - 4.7 (2.8)

Both tables come from run release-1.3, ``make handoff-compare``, in its
release clone at commit 42e55dd, the layout of release commit fab23da. Its
flat session at each corner, one corner a session, reads the final layout
with that corner's hand-off SPEF and the model constraints, and takes each
flop's clock arrival with ``get_property PIN arrival_max_rise``
(``arrival_min_rise`` for the earliest), derates included. The SRAMs' clock
pins are left out, and the port registers are found by
``find_timing_paths`` from the input ports and to the output ports.
Sign-off's own port-skew check, which counts its arrivals in its own way,
gives 39.0 ps at SS for the ``clk`` port registers in run signoff-14, the
same layout, against its limit of 45 ps.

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
     - 429.367
     - 366.767
     - 158.339
     - 135.449
   * - TT
     - 309.364
     - 267.444
     - 118.023
     - 102.683
   * - FF
     - 242.201
     - 209.684
     - 92.427
     - 80.831

At SS a decode input's 405 ps thus becomes an input delay of 834.367 ps for
setup and 366.767 ps for hold, and a dispatch output's 450 ps becomes an
output delay of 83.233 ps for setup and -429.367 ps for hold. The arrivals
and delays are those of the files that run release-1.3, ``make handoff``,
wrote in its release clone at commit 42e55dd, the layout of release commit
fab23da.

``make handoff-compare`` reads each file in a session that has neither the
helper nor any other file, and checks that every port gets the delay that
the block's own constraints give it, within 0.01 ps. It also checks that
each port's slack equals the block's own slack with the common-path credit
turned off, and that the slack of every other path is unchanged. One
difference remains, and the check reports it.

- The reference register shares the clock tree with the register that
  launches an output, so the block's own constraints give each output check
  a common-path credit that a figure cannot hold. A port's worst slack
  falls by up to 43.7 ps at SS, 28.5 ps at TT and 22.7 ps at FF without
  it, in both modes. Under the hand-off constraints alone every port still
  meets timing. The closest is ``dec_uop[205]``, with +15.1 ps of hold
  slack at FF in both modes, and the closest in setup is
  ``dec_lane_valid[5]``, with +19.4 ps at SS in ``func``. Your capture
  registers are on the core's tree, so no such credit applies at the core.

These figures come from run release-1.3, ``make handoff-compare``, in its
release clone at commit 42e55dd, the layout of release commit fab23da.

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
     - 28.2
     - 28.2
     - +0.0
     - 4.5
     - 4.5
     - +0.0
   * - Decode
     - hold
     - 313.1
     - 313.1
     - +0.0
     - 182.2
     - 182.2
     - +0.0
   * - Decode
     - clock to output, late
     - 718.4
     - 717.9
     - +0.5
     - 412.2
     - 411.9
     - +0.3
   * - Decode
     - clock to output, early
     - 593.2
     - 593.5
     - -0.2
     - 339.7
     - 339.8
     - -0.1
   * - Dispatch
     - setup
     - -119.7
     - -119.7
     - +0.0
     - -90.9
     - -90.9
     - +0.0
   * - Dispatch
     - hold
     - 268.0
     - 268.0
     - +0.0
     - 167.9
     - 167.9
     - +0.0
   * - Dispatch
     - clock to output, late
     - 745.5
     - 746.0
     - -0.5
     - 411.7
     - 411.4
     - +0.3
   * - Dispatch
     - clock to output, early
     - 471.1
     - 471.3
     - -0.2
     - 260.6
     - 260.6
     - -0.1
   * - Commit and redirect
     - setup
     - -72.8
     - -72.8
     - +0.0
     - -53.1
     - -53.1
     - +0.0
   * - Commit and redirect
     - hold
     - 303.4
     - 303.4
     - +0.0
     - 175.9
     - 175.9
     - +0.0
   * - Register port
     - setup
     - 75.3
     - 75.3
     - +0.0
     - 25.1
     - 25.1
     - +0.0
   * - Register port
     - hold
     - 73.0
     - 73.0
     - +0.0
     - 50.0
     - 50.0
     - +0.0
   * - Register port
     - clock to output, late
     - 367.1
     - 366.9
     - +0.2
     - 189.5
     - 189.4
     - +0.1
   * - Register port
     - clock to output, early
     - 257.1
     - 257.2
     - +0.0
     - 137.9
     - 138.0
     - -0.1
   * - Scan, chains 0 to 14
     - setup
     - -143.0
     - -143.0
     - +0.0
     - -101.0
     - -101.0
     - +0.0
   * - Scan, chains 0 to 14
     - hold
     - 278.4
     - 278.4
     - +0.0
     - 172.7
     - 172.7
     - +0.0
   * - Scan, chains 0 to 14
     - clock to output, late
     - 642.9
     - 642.4
     - +0.5
     - 348.1
     - 347.6
     - +0.5
   * - Scan, chains 0 to 14
     - clock to output, early
     - 473.9
     - 474.0
     - -0.1
     - 261.8
     - 261.9
     - -0.2
   * - Scan, chain 15
     - setup
     - 6.1
     - 6.1
     - +0.0
     - -8.5
     - -8.5
     - +0.0
   * - Scan, chain 15
     - hold
     - 54.4
     - 54.4
     - +0.0
     - 44.3
     - 44.3
     - +0.0
   * - Scan, chain 15
     - clock to output, late
     - 399.8
     - 399.3
     - +0.5
     - 202.2
     - 202.0
     - +0.2
   * - Scan, chain 15
     - clock to output, early
     - 334.2
     - 334.4
     - -0.2
     - 173.8
     - 174.0
     - -0.1

The table comes from run release-1.3, ``make handoff-compare``, in its
release clone at commit 42e55dd, the layout of release commit fab23da, and
is in ``handoff/compare/table_SS.txt`` and ``table_FF.txt``. The models
follow flat timing to within 0.5 ps. The late clock-to-output arcs are the
slightly pessimistic ones, but for the dispatch outputs at SS, where the
model gives 0.5 ps less than flat timing.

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
flight must commit, and March C- runs on every macro (Sheave-REN interface,
Memory BIST gives its length). You read the result in STATUS and BIST_FAIL (Sheave-REN interface, Memory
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
       three files of 6.9 million lines differ only in 19 nets, in 84 lines
       of the TT file and 226 of the FF file against the SS file. Every net
       has the same total capacitance in all three, and the same resistance
       to within 0.01%, but for ``net32500``, which has 5.1% less in the FF
       file.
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
     - ``make handoff-power``, after ``make handoff``, about 27
       minutes in run release-1.3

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
     - 2.965 mW
     - 0.000 mW
     - 2.965 mW
     - 6.7%
     - 3.9%
     - 3.52 mV, 0.50%
     - 3.73 mV, 0.53%
   * - Four ops a cycle
     - 25.730 mW
     - 32.000 mW
     - 57.730 mW
     - 58.3%
     - 75.8%
     - 8.47 mV, 1.21%
     - 7.70 mV, 1.10%
   * - Full load
     - 44.148 mW
     - 32.000 mW
     - 76.148 mW
     - 100%
     - 100%
     - 9.59 mV, 1.37%
     - 9.65 mV, 1.38%
   * - 1.25 times full load, scaled
     - 55.185 mW
     - 40.000 mW
     - 95.185 mW
     -
     -
     - 11.99 mV, 1.71%
     - 12.06 mV, 1.72%

The table comes from run release-1.3, ``make handoff-power``, in its
release clone at commit 42e55dd, the layout of release commit fab23da.
Figures marked as estimates rest on the typical-only SRAM models. The
requirements' ratios are those of standard-cell power. The drop at 1.25
times full load is the full-load drop times 1.25, since static drop is
linear in current. These are the project's own figures for the core's
budgets. Sign-off computes its own power and drop, and those judge the
limits.

The spares themselves draw little. By run release-1.3,
``make power-classes``, in the same clone, the 2,400 cells of the spare
groups draw under 0.001 mW at every load, and the 12 spare clock buffers
0.021 mW, since their inputs switch with the clock.

Spare cells and metal-only changes
----------------------------------

From release 1.3 the layout holds spare cells and a metal revision field, so
that a fix after tape-out can keep the base layers and change metal only.
This section gives what the field holds, how a change uses it and what the
change must pass. The Sheave-REN specification (Spare cells and the revision
field) gives the reasons for each choice.

Spare groups
~~~~~~~~~~~~

A group holds 15 cells of the R flavour in three rows 2.48 um wide,
1.94 um2 in all: an INVx1, INVx2, BUFx2, BUFx4, NAND2x1, NOR2x1, AND2x2,
OR2x2, XOR2x1, XNOR2x1, AOI22x1 and OAI22x1, an ICGx1 clock gate, an SDFHx1
scan flop and the group's TIELOx1. The cells of group ``NNN`` are named
``spare_NNN_TYPE``, for example ``spare_042_nand2``. Every input of the
other 14 cells is on the net ``spare_NNN_low`` that the group's tie cell
drives, the flop's ``CLK``, ``D``, ``SI`` and ``SE`` and the clock gate's
``CLK``, ``ENA`` and ``SE`` included, and every output is open. The groups
are FIXED and dont_touch.

The layout of run signoff-14 holds 160 groups, 2,400 cells and 310.3 um2. 132 groups put
every logic cell within reach, and 28 more stand beside the register block,
the checkpoint and in-flight control and the output stage, which have them
within 0.85 of the reach. No group stands on a gcell that overflowed in
release 1.2's global route. The table counts them by region in run
signoff-14 (``make spare-report``). A group or buffer counts in the first
box that holds it, so the boxes of the west snapshot column and of the
history macros come before the logic regions around them. The south region
is the strip of about 2 um along the south edge, below the snapshot columns.

.. list-table:: Spares by region
   :header-rows: 1

   * - Region
     - Logic cells, exempt cells aside
     - Groups
     - Spare cells
     - Spare clock buffers on ``clk``
     - Spare clock buffers on ``reg_clk``
   * - West snapshot column
     - 2,035
     - 7
     - 105
     - 0
     - 0
   * - History macros
     - 606
     - 3
     - 45
     - 2
     - 0
   * - North
     - 11,660
     - 28
     - 420
     - 0
     - 0
   * - South
     - 312
     - 8
     - 120
     - 2
     - 0
   * - West
     - 21,967
     - 27
     - 405
     - 2
     - 0
   * - East
     - 23,041
     - 34
     - 510
     - 2
     - 0
   * - Middle
     - 35,552
     - 53
     - 795
     - 2
     - 2
   * - All
     - 95,173
     - 160
     - 2,400
     - 10
     - 2

Reach and its cost
~~~~~~~~~~~~~~~~~~

Every logic cell but the exempt ones has a spare of each type within 15 um,
as a Manhattan distance between cell centres, for each leg of the wire that
the change adds. In run signoff-14 the farthest logic cell is 14.1 um from
its nearest spare. The fold-loop cells, and every cell in a 5 um tile where
they are at least half of the cells, are exempt: 92 tiles and about 12,000
cells when the groups are placed, which the spare report names. No path
there has the slack for a spare, so a fix there must resize or reuse cells
in place.

The reach costs more in the gate than in the wire. On the final layout of
run release-1.2 at SS (``make wire-delay``), the wire costs 0.05 to 0.1 ps
per um, and each um of reach adds about 2 ps, nearly all of it in the gate
driving the wire. The table gives the delay that a spare gate with r um of
wire in and r um of wire out adds to a path at r = 15 um, before the 5% late
derate. At r = 10 um the same gates add 31.5 to 44.2 ps.

.. list-table:: Delay of a spare gate at r = 15 um, SS
   :header-rows: 1

   * - Cell
     - Added delay
   * - INVx1
     - 42.3 ps
   * - NAND2x1
     - 48.9 ps
   * - AOI22x1
     - 48.9 ps
   * - BUFx2
     - 49.4 ps
   * - AND2x2
     - 51.8 ps

Spare clock buffers
~~~~~~~~~~~~~~~~~~~

Twelve BUFx4 spare clock buffers hang on the free-running trees, each with
its input on a tree net and its output open. ``spare_clock_clk_00`` to
``spare_clock_clk_09`` stand on nets of the ``clk`` tree ahead of every
clock gate, two for each of the five logic regions, and
``spare_clock_reg_clk_00`` and ``spare_clock_reg_clk_01`` on the ``reg_clk``
tree beside the register port. The spare report gives each group's distance
to the nearest buffer of each clock and to the nearest gated clock net.

Revision field
~~~~~~~~~~~~~~

ID bits [15:8] read the metal revision. For each bit ``i`` a TIEHIx1
``u_regport.u_block.u_revision.g_bit[i].u_high`` and a TIELOx1
``u_regport.u_block.u_revision.g_bit[i].u_low`` stand side by side, within
about 1.3 um of the gates that read the bit, fixed and dont_touch. The bit's
net ``u_regport.u_block.revision[i]`` is on the cell that the parameter
``REVISION`` of ``rtl/ren_revision.sv`` names, which in release 1.3 is
``u_low`` for every bit. The other cell drives a net of its own that
nothing reads.

To flip a bit, move its net from ``u_low`` to ``u_high``, or back, in metal.
Since the pair stands side by side, that is a via and a short jog on M1 and
M2. Set ``REVISION`` to the new value and synthesize. That netlist differs
from release 1.3's only in the output nets of the flipped bits' tie cells
(``make revision-compare``), and sign-off's ``equiv`` compares the changed
layout with it. The locked bench of release 1.3 expects revision 0, so the
first metal-only change lifts the lock on the bench and its model, makes the
bench take the expected revision from ``REVISION``, and sets the lock again
at its release (Sheave-REN design review, H3).

Using a spare
~~~~~~~~~~~~~

To use a spare gate, cut its inputs from the group's net ``spare_NNN_low``
and wire them to their new drivers. Its output then drives the new loads.

A spare flop must take the clock of the unit whose state it joins, which is
gated for most units. Take it from the nearest net of that unit's gated
sub-tree. The spare report gives each group's nearest gated clock net and
its distance, but that net may belong to another unit. Where none of the
unit's nets is within reach, or the flop needs a clock of its own, feed the
group's clock gate from the nearest spare clock buffer of the clock, take
the gate's ``SE`` from the scan-enable tree as the block's other clock gates
do, and clock the flop from the gate. A flop of the ``reg_clk`` domain takes
one of the two ``reg_clk`` spare buffers. Do not take the nearest clock-tree
leaf by distance alone, since near the register port it may carry ``clk``
rather than ``reg_clk`` (Sheave-REN design review, H4).

To put the flop on a scan chain, cut its ``SI`` and ``SE`` from the tie net,
take ``SI`` from the ``QN`` of a neighbouring flop of the chain and ``SE``
from the scan-enable tree, and move the ``SI`` of the flop that followed the
neighbour onto the spare's ``QN``. The chain grows by one flop and the
inversion of every later flop changes, so the change comes with a new chain
list. A flop left off the chains is listed as unscanned.

Checks of a change
~~~~~~~~~~~~~~~~~~

A metal-only change must pass these checks on its own layout.

- Sign-off's ``frozen`` check, with ``start`` the final DEF of release 1.3 and
  ``keep = ["logic", "pins", "outline"]``, so that the base layers, pins and
  outline are those of release 1.3.
- ``equiv`` against the netlist synthesized from the changed RTL, and
  ``rtl`` and ``structure``.
- The whole sign-off run.
- The spare report on the changed layout. It reports every spare that the
  change used as changed, so the change lists them.
- The own check ``scan_shift``.

Known weaknesses
----------------

- ``reg_ack`` takes the fall of ``rst_n`` between edges, so that no
  acknowledge rises once the core is in reset. It is a single flop with a
  full ``reg_clk`` period to settle before anything samples it, and no
  failure rate for it has been computed.
- The free list picks the lowest free registers and at most 288 are live,
  so no bench run hands out a register above p352, and no legal traffic that
  was tried does. The allocation of p353 to p383 is therefore never
  exercised. The stall run checks that every register up to p336 is handed
  out, a reach measured on this RTL rather than derived from the
  specification. Lone commits reach the clock gates of 22 of the 24 groups
  of 16 registers, every group up to p351.
- Seven mutants survive sign-off's mutant check in run signoff-14, the
  same seven as in release 1.2. Three hold a free-list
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
