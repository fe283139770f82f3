Power and cell recovery
=======================

This record is the basis for recovering standard-cell power and cells at the
release 1.0 outline. It reads the final layout of release 1.0, rebuilt byte
for byte from commit 500c110 by ``make final gds`` at eight threads, with
``make cell-classes``, ``make power-classes`` and a timing session on the
clock-tree stage.

Cells by class
--------------

``make cell-classes`` sorts the cells of a netlist by what they do. Its total
leaves taps and macros aside, as sign-off's count of placed cells does, and
gives sign-off's 110,686 cells and 14,401.3 um2 for the final netlist.

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesized
     - Final layout
     - Area of the final layout (um2)
   * - Clock tree buffers
     - 0
     - 1,787
     - 266.0
   * - Clock gates
     - 641
     - 641
     - 168.2
   * - Registers
     - 11,050
     - 11,050
     - 4,070.0
   * - Hold buffers
     - 0
     - 7,733
     - 615.2
   * - Repair inverters
     - 0
     - 11,857
     - 659.8
   * - Repair buffers
     - 0
     - 7,097
     - 617.7
   * - Port buffers
     - 16
     - 1,879
     - 148.7
   * - Scan-enable tree
     - 0
     - 827
     - 69.3
   * - Other logic
     - 71,320
     - 67,815
     - 7,786.4
   * - All
     - 83,027
     - 110,686
     - 14,401.3

The clock tree holds the tree builder's 1,763 buffers and the 24 SRAM clock
buffers of the clock-tree stage. The scan-enable tree is found by its
connections, since its buffers share the ``rebuffer`` prefix of the repair
cells. Of the hold buffers, 3,275 drive a scan-in pin, 1,306 a D pin, 521 an
output port, 26 an SRAM input and 2,312 another hold buffer. They form 5,320
chains, 1,709 of them two to five buffers long.

Power by class
--------------

``make power-classes`` splits the standard-cell power of ``make
handoff-power`` by the same classes, on the final layout at TT with the
hand-off parasitics and the bench's activity. Its totals equal those of
``make handoff-power`` in run release-1.0.

.. list-table:: Standard-cell power at TT, in mW
   :header-rows: 1

   * - Class
     - Idle
     - Four ops
     - Full load
   * - Clock tree
     - 2.270
     - 6.593
     - 9.455
   * - Clock gates
     - 0.237
     - 0.408
     - 0.510
   * - Registers
     - 0.107
     - 7.674
     - 13.275
   * - Hold buffers
     - 0.001
     - 0.905
     - 2.055
   * - Repair inverters
     - 0.017
     - 2.290
     - 4.560
   * - Repair buffers
     - 0.040
     - 2.775
     - 4.835
   * - Port buffers
     - 0.001
     - 0.627
     - 1.511
   * - Other logic
     - 0.177
     - 4.603
     - 8.431
   * - All
     - 2.850
     - 25.876
     - 44.632

At full load 21.906 mW is internal power, 22.431 mW switching and 0.295 mW
leakage. The repair cells take 9.4 mW at full load and 5.1 mW at four ops,
the clock tree 9.5 and 6.6 mW. Both classes spend at four ops, so cutting
them helps the four-op ratio as well as full load.

What the repair cells serve
---------------------------

``scripts/repair_roots.py`` follows each repair tree back to the net that it
buffers. The 18,954 repair cells serve 7,315 such nets. Half hang on
register outputs and 43% on gates. By the unit of the driving register or
gate, the retirement map takes 22.3%, the map table 20.5%, dependency
checking 17.3%, the free list 9.6% and checkpoints 9.4%.

The map table's read crossbar is the largest single cause but not most of
the cells. Each map bit feeds about 32 read multiplexers that lead to the
output stage, over a mean span of 148 um on a core 140 um wide. The
retirement map has the same shape. The largest single trees are the core
reset (2,719 loads, 252 cells, through the OA222 of the synchroniser's scan
bypass), two checkpoint restore enables (1,634 and 1,218 loads) and the BIST
mode and compare nets (about 930 loads each).

The only design rule that calls for buffering is the constraints' 200 ps
transition limit. A placement rerun to the same stage showed that 14,041 of
the final repair cells come from the repair passes inside timing-driven
global placement, and setup repair added the rest (1,262 at placement, 1,950
at the clock tree and 1,701 at global route).

Hold paths after the clock tree
-------------------------------

A copy of the clock-tree stage, stopped before hold repair, times func at FF.
Skew here is the capture clock's arrival less the launch clock's.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Launched from
     - Under 10 ps
     - Under 0 ps
     - Worst (ps)
     - Mean skew (ps)
   * - Scan-in
     - register
     - 1,997
     - 476
     - -25.6
     - 29.2
   * - D pin
     - input port
     - 729
     - 604
     - -38.5
     -
   * - D pin
     - register
     - 142
     - 2
     - -3.4
     - 31.8
   * - SRAM input
     - register
     - 29
     - 9
     - -13.9
     - 38.1

The scan chains are stitched by location before any tree exists, so a shift
path often joins flops behind different clock gates, whose latencies differ
by 20 to 50 ps. The worst, ``u_depend.depend_read_address[34]`` into
``u_input.skid_uop[238]``, launches at 174.6 ps under ``clockgate$_69`` and
captures at 218.6 ps under ``clockgate$_51``. The D-pin paths that need hold
buffers start almost all at input ports with no minimum delay and end in the
input stage (495) or the retirement map's ``commit_preg`` (190). The
clock-tree stage adds 4,872 hold buffers, global route 1,627 and the repair
on the routed layout 1,234.

Trials
------

Each trial changes the flow of commit 500c110, runs from the
stage that it changes to the final layout, and is judged on the flow's own
final report, the cell classes and an estimate of full-load power. The
estimate is the router's power profile of the final layout at TT, with its
own extraction, played from the bench's full-load run at the ports
(``test=workload`` on the RTL, 3,000 cycles). It reads 41.1 mW for release
1.0, where ``make handoff-power`` gives 44.6 mW, and serves only to compare
layouts.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
     - Hold buffers
     - Repair cells
     - Setup, func SS (ps)
     - Overflow
     - Power estimate (mW)
   * - Release 1.0
     - 110,686
     - 7,733
     - 18,954
     - +5.7
     - 1,243
     - 41.1
   * - No repair inside global placement
     - 107,874
     - 6,817
     - 7,976
     - +11.8
     - 3,609
     - 44.1
   * - Power priced by the full-load test
     - 112,748
     - 8,562
     - 19,963
     - -17.5
     - 851
     - 43.0
   * - Half density at the east column's pins
     - not routed
     - not routed
     - not routed
     - -17.3 at global route
     - 2,657
     - not routed
   * - Scan chains ordered by clock leaf
     - 109,528
     - 6,796
     - 17,900
     - +2.4
     - 1,430
     - 41.9
   * - Reset bypass from fixed cells, split clock roots
     - 112,022
     - 9,386
     - 19,033
     - +11.0 by sign-off
     - 2,137
     - 43.6
   * - The same, slow clock nets sized, then split
     - 111,346
     - 9,623
     - not counted
     - +12.8 by sign-off
     - 1,236
     - 42.4
   * - The same, leaves of the tree aimed at 70 ps
     - 110,970
     - 9,234
     - 18,596
     - +4.0
     - 1,079
     - 43.1
   * - The same, hold margin of 5 ps
     - 111,546
     - 8,963
     - 18,565
     - +0.8
     - 1,171
     - 42.5
   * - The same, scan chains ordered by clock leaf
     - 108,870
     - 6,851
     - 18,623
     - +1.7
     - 1,157
     - 41.8
   * - Scan order by leaf, leaves aimed at 40 ps
     - 108,269
     - 6,363
     - 18,142
     - +1.5
     - 1,405
     - 42.6
   * - Scan order by leaf, power recovered at global route
     - 108,857
     - 6,837
     - 18,623
     - +5.7
     - 1,158
     - 41.8
   * - Scan order by leaf, port registers' leaves delayed
     - 110,093
     - 6,385
     - 19,031
     - +6.4
     - 2,107
     - 42.2
   * - The last, with the scan_mode chain (release 1.1)
     - 106,273
     - 5,032
     - 17,897
     - +3.5
     - 1,260
     - not run
   * - The reset and clock-net changes, logic kept out of the snapshot gaps
     - not routed
     - not routed
     - not routed
     - -51.1 at placement
     - 2,378
     - not routed

**No repair inside global placement.** Timing-driven global placement ran
with ``-keep_resize_below_overflow 0``, so that its repair passes left the
netlist alone. The repair cells fell from 18,954 to 7,976, but the repair
after placement and setup repair put in nearly as many under other names
(other logic rose from 67,815 to 76,455 cells, 5,549 of them buffers). The
estimate rose by 7%, most of it in the clock tree, and global routing
overflowed three times as much. Ruled out.

**Power priced by the full-load test.** Every layout step priced power by the
full-load port test (``set_power_test``), with registers lined up by their
clock (``-area_per_power 1``) and spare slack given to area and power
(``-spend_slack 1``). Setup ended 17.5 ps short, the tree grew by 237
buffers and the estimate rose by 4.5%. Ruled out.

**Half density at the east column's pins.** The overflow of release 1.0 lies
at the pin edge of the east snapshot column: 754 of its 1,243 tracks are
horizontal, between x = 93 um and 105 um and y = 30 um and 100 um, and 349
vertical in the dispatch region east of the column. A soft blockage of half
density, 6 um wide along the column's pin edge, doubled the overflow to
2,657 tracks and cost 8.5 ps of setup at global route. The crowding comes
from the lanes' wires that cross the column, not from cells at its pins.
Ruled out at global route.

**Scan chains ordered by clock leaf.** After the tree is built, each chain
keeps its flops and is ordered by clock leaf, then by place, with a step into
another clock gate priced as 20 um of wire. Shift paths that change leaf fell
from 7,207 to 2,223 and those that change clock gate from 6,585 to 1,608, at
the same scan wire length, and all 16 chains shift (own check
``scan_shift``). Hold buffers on scan-in pins fell from 3,275 to 855, but
those on functional paths rose by about 1,900, so the layout holds 937
fewer hold buffers in all. Setup repair at the clock-tree stage ended worse
(-2,496 ps TNS against -90 ps), and global route then added 2,600 hold
buffers against 1,625. The remaining scan hold buffers sit on paths between
clock gates, where the derate on the two unshared gated subtrees gives 27
to 33 ps of skew that common-path removal cannot take back. Kept for a
later attempt together with stitching by gated subtree.

**Reset bypass from fixed cells with split clock roots.** Two findings of the
release review change the netlist and the tree, and were tried together.
The synchroniser's scan bypass is an inverter and an AO22 that synthesis and
layout keep, so that with ``scan_mode`` at 0 the port reset is blocked and
the ``other`` crossing of ``rst_n`` goes. That alone changed synthesis
(82,008 cells) and left setup 7.1 ps short with five clock pins over the
100 ps limit behind ``clockgate$_112``. The slow clock nets of both layouts
have one cause: below a clock gate, one buffer drives leaves spread over up
to 140 um, and slew rises with that spread (95.7 ps extracted at the worst
leaf of release 1.0). After the tree, each such net whose loads spread over
80 um is split into groups of 40 um with a copy of its driver, and a gate
that drives copies becomes an ICGx4. Sign-off's ``crossings`` (6 of 6,
without the ``other`` entry), ``slack`` (+11.0 ps setup, +10.6 ps hold) and
``electrical`` passed, equivalence passed and the worst clock-pin slew at SS
fell from 91.3 ps to 62.6 ps. But the layout holds 112,022 cells, 9,386 of
them hold buffers, and the power estimate rose by 6%, 1.6 mW of it in the
clock tree. A second form sizes a slow net's driver up first (clock
buffers up to BUFx12f, gates up to ICGx4) and splits only the nets still
over 60 ps at SS by placement estimate, after the tree's own repair, with
copies of the driver's size. It split 17 nets with 43 copies and sized 18 of
the 642 gates. The worst clock-pin slew at SS was 72.6 ps (55.5 ps at TT),
sign-off's ``crossings``, ``slack`` (+12.8 ps setup, +9.6 ps hold) and
``electrical`` passed, and the estimate read 42.35 mW, 0.33 mW of the rise over release 1.0 in the clock tree.
The layout holds 111,346 cells and 9,623 hold buffers. With the same netlist
and no split at all, the clock-tree stage already adds about 1,130 more hold
buffers than release 1.0, so most of the rise comes from the reset change
and its new tree, not from the split. The second form is taken. The SRAM clock
buffers, 12 to 36 um from the leaf net that feeds them, see 36 to 39 ps of
slew and keep at least 67 ps of setup and 73 ps of hold slack on every SRAM
path of release 1.0, so that distance does no harm.

The next trials start from the second form, at four threads, from the
stage that each changes.

**Leaves of the tree aimed at other slews.** The tree builder aims its
leaves at 50 ps at the registers. Aimed at 70 ps, it built 1,359 buffers in
place of 1,748 (1,079 leaves in place of 1,481), but the estimate rose to
43.1 mW, the clock group alone from 9.5 to 10.8 mW. Slower edges raise the
internal power of every flop and gate on the tree by more than the fewer
buffers save. Aimed at 40 ps, on the layout with scan chains ordered by
leaf, the tree grew to 1,943 buffers and the clock group to 10.2 mW. The
aim stays at 50 ps.

**Hold margin of 5 ps.** Hold repair at the clock tree, at global route and
on the routed layout aimed at 5 ps in place of 10 ps. It saved 660 hold
buffers and no power (42.5 mW), and would have halved the hold slack that
sign-off reads. Not taken.

**Scan chains ordered by clock leaf, with the reset and clock-net
changes.** The order by leaf, applied after the slow gated nets are split,
cut the hold buffers from 9,623 to 6,851 and the cells from 111,346 to
108,870. The estimate fell from 42.35 to 41.8 mW, and setup at SS ended at
+1.7 ps in the flow's report. Every chain keeps its length. Taken.

**Power recovered at global route.** ``repair_timing -recover_power 100``
after hold repair at the global-route stage, on the layout with scan chains
ordered by leaf, left the netlist almost as it was: 13 fewer cells and the
same estimate. No path had slack beyond the margin for it to give. Ruled
out.

**Logic kept out of the snapshot gaps.** At the clock-tree stage of the
second form, the seven gaps of the west snapshot column hold 77 to 203
cells each and those of the east column 156 to 264, in the channels that
the lanes' wires need to cross the columns. With soft blockages over the 14
gaps, the placer moved those cells into the map region. Setup at placement
fell from +12.6 to -51.1 ps, and global routing overflowed by 2,378 tracks,
with the hot spot moved to the map at (67 um, 85 um). Ruled out at global
route. A probe of global routing alone on the clock-tree database, with
signals allowed on M8, cut the overflow from 1,093 to 919 tracks. The bump
straps leave M8 a routing capacity of 19,221 against 473,106 on M6, so it
adds little. Not taken.

The overflow therefore comes from the number of lanes' wires that cross
the east column between the map and the output stage, more than its gaps
and M6 over its macros carry at this outline. Neither fewer cells at the
column nor another layer removes it, and detailed routing clears it in
every trial.

**Port-register skew of the combined layout.** The layout with the reset
bypass, the second form of the clock-net fix and the scan order by leaf
passed its flow checks and equivalence, but flat timing at SS on its
extracted wires put the clock of the 2,533 port registers of ``clk`` from
44.3 ps before to 35.9 ps after their mean, against the specification's
45 ps (release 1.0: 29.7 ps before, by the same script). The earliest were
the output stage's ``dsp_src_map`` registers behind two clock gates. The
new netlist's tree is about 46 ps later on average and spreads wider, so
the clock-tree stage now delays the leaves that clock port registers more
than 25 ps early by placement estimate, with a copy of the leaf's driver
ahead of all its loads. Three passes put in 42 buffers and left the port
registers from 29.6 ps before to 31.6 ps after their mean at SS. The layout
then held 110,093 cells, 6,385 of them hold buffers, setup ended at +6.4 ps
in the flow's report, global routing overflowed by 2,107 tracks and the
estimate read 42.2 mW. The whole run signoff-10 judged this layout.

**The reset bypasses' scan_mode net.** Run signoff-10 failed only
``electrical``: the net from the ``scan_mode`` port buffer to the bypass
cells of the three reset synchronisers, which stand up to 120 um apart,
had 305 ps of slew at SS against 200 ps. Case analysis holds ``scan_mode``
constant in both modes, so no repair had buffered it, and the port buffer
had been sized down to BUFx2. Placement now gives each synchroniser a BUFx4
beside it, fed from the one before, and keeps the chain and the port buffer
from resizing. That change at placement moved everything after it: the
clock tree came out 65 ps earlier on average, no port register needed a
delayed leaf, and the layout holds 106,273 cells, 5,032 of them hold
buffers. This is the layout of release 1.1.

Release 1.1 against release 1.0
-------------------------------

The layout of release 1.1 holds the reset bypass from kit cells, the second
form of the clock-net fix, the scan order by leaf and the scan_mode chain.
The step that delays early port registers' leaves ran and found none.
``make cell-classes`` and ``make power-classes`` in run release-1.1 read it
as they read release 1.0, on the same machine and at TT.

.. list-table:: Cells by class
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
   * - Clock tree buffers
     - 1,787
     - 1,843
   * - Clock gates
     - 641
     - 642
   * - Registers
     - 11,050
     - 11,050
   * - Hold buffers
     - 7,733
     - 5,032
   * - Repair inverters
     - 11,857
     - 10,760
   * - Repair buffers
     - 7,097
     - 7,137
   * - Port buffers
     - 1,879
     - 1,847
   * - Scan-enable tree
     - 827
     - 838
   * - Other logic
     - 67,815
     - 67,124
   * - All
     - 110,686
     - 106,273

.. list-table:: Standard-cell power at full load, TT, in mW
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
   * - Clock tree
     - 9.455
     - 11.244
   * - Clock gates
     - 0.510
     - 0.631
   * - Registers
     - 13.275
     - 13.436
   * - Hold buffers
     - 2.055
     - 1.519
   * - Repair inverters
     - 4.560
     - 4.073
   * - Repair buffers
     - 4.835
     - 4.999
   * - Port buffers
     - 1.511
     - 1.481
   * - Other logic
     - 8.431
     - 8.897
   * - All
     - 44.632
     - 46.279

Four ops a cycle take 27.145 mW (58.7% of full load) and idle 3.315 mW
(7.2%), against 25.876 mW and 2.850 mW. The layout holds 4,413 fewer cells,
2,701 of them hold buffers and 1,057 repair cells, but spends 1.647 mW more
at full load. The clock tree alone takes 1.789 mW more: its 1,843 cells
cover 394.5 um2 against 266.0 um2, and 571 of them are BUFx16f against 2
in release 1.0 (BUFx8 846 to 251). All 571 stand in the clock-tree stage's
database. A rerun of the tree builder alone, with the flow's settings, on
the stitched database of release 1.1 put 411 BUFx16f into the tree, the
cell that the flow names for its root. The tree builder thus used the root
cell at inner levels in this layout, and the rest of the stage added 160
more. Why the same settings gave release 1.0 only two was not traced. Naming
a smaller root cell, or none, is the next trial for the clock tree's power. Neither
recovery target is met, and the README lists both with these figures and
what limits them.

Unchecked
---------

The placement and clock-tree reruns behind the stage counts and the hold
table were one-off sessions on copies of the stage databases. They are not
part of the flow, and their scripts are not kept. The trials were judged on
the flow's own reports and the power estimate. None had a whole sign-off
run, and only the reset and clock-net trials had sign-off's crossings, slack
and electrical checks. The later trials were judged on one run each at four
threads, with no second draw. The port-register skew figures come from a
one-off flat session at SS on the extracted wires, and the count of root
cells from a one-off rerun of the tree builder, neither of which is kept.
Neither the power estimate nor ``make power-classes`` was run on the trial
of scan order for four ops or idle.
