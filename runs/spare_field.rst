Spare field
===========

This record covers the layout of release 1.3, which adds a metal revision
field to the RTL and a spare field to the layout, and the arrangements of
spare groups that were judged at global route before one was kept. The
decisions and their reasons are in the Sheave-REN specification (Floorplan,
Spare cells and the revision field). All trials start from the same
synthesized netlist of commit faac32c and ran from the floorplan to the
global route, each in a build folder of its own, at four or eight threads.

The revision field in synthesis
-------------------------------

Flat synthesis kept both tie cells of each pair with ``keep`` on the cells,
but the read logic still saw the ties' values. A netlist built with
``REVISION`` at 1 then had 81,679 cells against 81,930 at 0, so a change of
revision would have rebuilt logic far from the field. With the wrapper a
black box in the block's synthesis and synthesized apart, the two netlists
differ only where they must. ``make revision-compare`` gave this on the
synthesized netlist of the kept layout::

   revision_compare: 82096 and 82096 cells
   revision_compare: differs: u_regport.u_block.u_revision.g_bit[0].u_high/H on u_regport.u_block.u_revision.g_bit[0].high and u_regport.u_block.revision[0]
   revision_compare: differs: u_regport.u_block.u_revision.g_bit[0].u_low/L on u_regport.u_block.revision[0] and u_regport.u_block.u_revision.g_bit[0].low
   CHECK revision_compare PASS 2 connections differ, all on the tie cells of 1 flipped bits

The synthesized netlist holds all 16 tie cells and 21 cells of the read
multiplexer in the fan-out of the eight bit nets, which reach the register
bridge's ``held_rdata[8]`` to ``held_rdata[15]`` (``make spare-report
SPARE_STAGE=synth`` and ``make cell-classes``). Release 1.2 built those bits
as constant 0.

Arrangements at global route
----------------------------

Each arrangement changes one thing. Overflow is the router's final figure and
must stay at or under the 435 tracks of release 1.2. Setup is the worst
``func`` slack at SS by the flow's own report at global route. Hold buffers
and cells are counted in the global route's DEF, without the spares, taps and
macros.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Groups
     - Overflow (H / V)
     - Setup (ps)
     - Hold buffers
     - Cells
     - Levels of the clk tree
   * - A. Reach 15 um, control units at 0.85 of it, clear of release 1.2's overflowed gcells
     - 160
     - 394 (302 / 92)
     - -0.9
     - not counted
     - not counted
     - not counted
   * - A2. A, with the revision pairs placed beside their readers
     - 160
     - 260 (193 / 67)
     - -2.1
     - 6,052
     - 108,906
     - 12
   * - B. A2 at a reach of 12 um
     - 249
     - 306 (240 / 66)
     - -6.2
     - 4,771
     - 107,165
     - 12
   * - C. A2 without the keep-out of overflowed gcells
     - 160
     - 328
     - +0.4
     - 5,457
     - 109,038
     - 12
   * - E. A2 with the groups left out of the tree build
     - 160
     - 288 (221 / 67)
     - -4.5
     - 4,119
     - 107,267
     - 11

Every arrangement stays under 435 tracks. Overflow moves by more than 100
tracks between A and A2, which differ only in 16 tie cells, so the router's
scatter is larger than the effect of the keep-out (A2 against C). The keep-out
stays, since it costs nothing and the review's row H5 asks for it.

A reach of 12 um needs 249 groups, 484 um2 and 1.6 points of utilization,
against 160 groups and 1.1 points at 15 um, and saves only about 6 ps of the
cost of a spare (Reach and its cost, below).

The clock tree's extra level
----------------------------

A2 finished with 7,315 hold buffers and 110,172 cells besides the spares,
against 7,000 and 108,837 in release 1.2. The cells grew in the clock-tree
stage: 105,810 after it against 104,338. Its log gave a tree of 12 levels for
``clk``, where release 1.2 had 11, and the port registers' mean clock arrival
at placement estimate was 486.4 ps against 435.6 ps, so every input path to a
port register needed more hold delay. B and C had 12 levels too.

A session ran the clock-tree stage of A2 on its stitched database with the
spares removed first. It built 11 levels. The tree builder keeps its cells
clear of fixed cells, and the 160 fixed groups made it route around them. In
the kept flow the groups stand as placed cells while the tree is built, go
back to their recorded places right after (76 had been moved aside), and are
fixed again before the legalization that follows. Arrangement E is A2 with
that change, on a placed DEF identical to A2's. Its tree has 11 levels, the mean arrival is 431.3 ps, and the
hold buffers at global route fell from 6,052 to 4,119.

Reach and its cost
------------------

``make wire-delay`` on release 1.2's final layout (run release-1.2, layout of
commit 074ac7e) at SS, before the 5% late derate:

.. list-table::
   :header-rows: 1

   * - Reach r (um)
     - INVx1 (ps)
     - NAND2x1 (ps)
     - AOI22x1 (ps)
     - BUFx2 (ps)
     - AND2x2 (ps)
   * - 10
     - 31.5
     - 38.0
     - 38.7
     - 41.6
     - 44.2
   * - 15
     - 42.3
     - 48.9
     - 48.9
     - 49.4
     - 51.8
   * - 20
     - 53.3
     - 60.1
     - 59.5
     - 57.4
     - 59.6

Each figure is the delay that a spare adds with r um of wire in and r um out.
The wires themselves cost 0.05 to 0.1 ps per um (median 0.054 ps per um over
18,489 routed two-pin nets), so nearly all of the cost is the gate driving
the wire's capacitance. The figures leave out the change in the driver's own
delay, crosstalk and any detour of the change's route.

The kept layout
---------------

Arrangement E is the layout of release 1.3, built by ``make final gds`` at
commit a71db38 and eight threads. Its whole sign-off run is signoff-14
(Sheave-REN runs).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 layout
   * - Cells besides the spares (final)
     - 108,837
     - 108,482
   * - Hold buffers
     - 7,000
     - 5,354
   * - Spare groups, cells, clock buffers
     - none
     - 160, 2,400, 12
   * - Overflow at global route
     - 435
     - 288
   * - Farthest logic cell from a spare (final)
     - none
     - 14.1 um of 15
   * - Spares moved, resized or untied (final)
     - none
     - 0

The spare report on the final layout ends::

   CHECK spare_report PASS final: 160 groups, farthest 14.1 of 15 um (inverter_1), 0 changes, 8/8 revision pairs

What was not checked
--------------------

No metal-only change was made on the layout, so the wiring of a spare into a
path, a spare flop's clock and scan connection and the ``frozen`` check with
the base layers kept were not tried. The cost of the reach was measured on
release 1.2's layout, not on this one. Arrangement A's hold buffers and
cells were not counted before its build folder was reused.
