Lanes' path and clock tree
==========================

This record traces the two faults that release 1.1 kept, the clock tree's
BUFx16f cells and the global route's overflow, and the trials that removed
them. Its basis is the layout of release 1.1, run release-1.1 on commit
22414f1, and the layout of release 1.0, rebuilt from commit 500c110. Trials
ran at four threads from the trial's own worktree and build folder, each from
the floorplan to the global route.

Where the BUFx16f cells stand
-----------------------------

The final netlist of release 1.1 holds 599 BUFx16f. A census of
``final.odb`` by instance name places them as follows.

.. list-table::
   :header-rows: 1

   * - Place
     - Cells
   * - Root of ``clk`` (``clkbuf_0_clk``)
     - 1
   * - Root of ``reg_clk``
     - 1
   * - First cell of a sub-tree behind a clock gate (``clkbuf_0_`` and the gate's net)
     - 559
   * - Copies made by the gated-net split in the clock-tree stage
     - 10
   * - Repair cells on signal nets (``rebuffer``), outside the clock-tree class
     - 28

The 571 cells of the clock-tree class are therefore not delay buffers inside
the tree. The builder builds one tree for each clock gate's output and starts
each of them with the root cell that ``-root_buf`` names, just as it starts
the tree of ``clk``. The gated sub-trees are balanced against the free tree by
where the builder taps each gate, and the root cell is part of the delay that
it balances.

A one-off session ran the builder alone, with the flow's settings, on the
stitched databases of both releases. It gave 571 BUFx16f at gated roots on
release 1.0's database and 562 on release 1.1's, with latencies of 330.3 to
352.9 ps and 331.7 to 355.4 ps. The builder treats both netlists alike.

The difference comes one step later, from ``repair_clock_tree``. It proposes
one round of changes to the whole tree and keeps the round only if the
estimates do not get worse.

.. list-table::
   :header-rows: 1

   * - Release
     - Round 1 proposed
     - Skew of clk (ps)
     - Hold slack (ps)
     - Verdict
     - Gated roots after the stage
   * - 1.0
     - 926 cells
     - 178.8 to 176.7
     - -355.6 to -356.0
     - kept
     - 575 BUFx8, 17 BUFx12f, 2 BUFx16f
   * - 1.1
     - 970 cells
     - 152.7 to 150.0
     - -352.2 to -393.2
     - undone
     - 561 BUFx16f, 14 BUFx12f

In release 1.0 the kept round resized the gated roots down. In release 1.1 the
same kind of round made estimated hold 41 ps worse before hold repair, so it
was undone and every gated root kept its BUFx16f. A second one-off session
repeated the builder and the repair on both stitched databases and gave the
same verdicts. The small roots of release 1.0 came from that verdict, not from
its netlist.

On the clock-tree database of release 1.1 the gated roots' cell delay at SS is
30.2 ps on mean and 39.7 ps at most. With BUFx4 in their place it is 39.3 ps
on mean and 71.5 ps at most, so each gated sub-tree arrives 9.1 ps later on
mean (median 4.6 ps, most 33.4 ps) by placement estimate.

Clock-tree trials
-----------------

Tree power is the report's clock group on the clock-tree database at TT, with
placement parasitics and the tool's default activity on every net, so gated
sub-trees toggle at the clock's rate. It ranks trees and is not the class
figure of ``make power-classes``. Port skew comes from ``make port-skew`` at
the stage named. Setup is at SS in ``func``.

.. list-table::
   :header-rows: 1

   * - Tree
     - Gated roots
     - Tree power (mW)
     - Setup after CTS repair (ps)
     - Setup at global route (ps)
     - Port skew at global route (ps)
     - Overflow (tracks)
   * - Release 1.0
     - resized by the kept round
     - 6.33
     - -14.7
     - not run
     - not run
     - 1,243
   * - Release 1.1
     - BUFx16f
     - 7.70
     - -7.9
     - -8.5
     - 24.6
     - 1,260
   * - f7a, no root cell named
     - the builder's own sizes
     - 6.19
     - -51.6
     - -73.2
     - not run
     - 2,126
   * - f7b, gated roots set to BUFx4 after the build
     - BUFx4, sized up where slow
     - 6.56
     - -16.3
     - -29.2
     - 42.2
     - 2,062
   * - f7c, gated roots set to BUFx8 after the build
     - BUFx8, sized up where slow
     - 6.67
     - not read
     - -23.2
     - 35.3
     - 1,306

With no root cell named, the builder sizes each root for its load and then
clocks every gate earlier to make up for the slower sub-trees. The gates'
enable paths lost that time, and 585 endpoints failed after repair. f7b keeps
the tree that the builder balanced with the root cell, and gives each gated
root the smallest clock buffer after the build. The gated-net step of the
clock-tree stage sizes up the roots whose edges then exceed 60 ps, and the
port-register step delays the early leaves. f7b took 53 resizes and 24 port
delay buffers. It costs less tree power than f7c and was taken in 9f9b4a7.

Port-register skew
------------------

``make port-skew`` measures the spread of the port registers' clock arrival
about the mean of all flops of ``clk`` at SS, on any stage from the clock
tree on. The routed stages are extracted with the kit's rules. On the final
layout of release 1.1 it gives 24.62 ps over 2,534 registers, against
sign-off's 24.55 ps. On the clock-tree and global-route stages of the same
layout it gives 24.87 ps and 24.61 ps. ``make port-skew-case`` delays the
earliest port register's clock by four buffers, and the check fails it at
68.42 ps.

Congestion
----------

The global-route stage now writes the overflow by region and direction, and
the flow checks fail a global route that overflows by more than
``accepted_overflow``. The regions follow the floorplan, and each group of
snapshot macros gets its own box with its halo. Release 1.1 overflowed as
follows.

.. list-table::
   :header-rows: 1

   * - Region
     - Horizontal (tracks)
     - Vertical (tracks)
   * - West, IN and DEP
     - 0
     - 0
   * - West snapshot column
     - 17
     - 2
   * - Middle, the map
     - 122
     - 210
   * - East snapshot column
     - 602
     - 3
   * - East, OUT
     - 3
     - 300
   * - History macros
     - 0
     - 1
   * - North and south bands
     - 0
     - 0
   * - Core
     - 744
     - 516

The placement picture by unit shows why the east column is the hot spot. The
map's flops lie in the lower middle of the core, and the logic that the map
feeds on its way to OUT, its read ports and the fold, spreads from the map
east across the column to x = 108 um. The column therefore stands inside the
densest horizontal traffic of the block. The vertical overflow lies in the map
and at OUT's east edge near mid-height.

.. image:: ../doc/images/congestion_release_1_1.png
   :width: 100%

.. image:: ../doc/images/placement_units_release_1_1.png
   :width: 70%

Macro arrangements
------------------

Each arrangement moves only the snapshot macros, keeps the history macros
and every orientation, and went from the floorplan to the global route. The
first three ran on tree f7a and the rest on tree f7b, so compare overflow and
setup within each group and against the control of the same tree. The IR
figures are ``make ir-estimate`` at full load on the global-route database,
whose offsets from sign-off on release 1.1 are in the run record IR drop
estimate for trial layouts. Repair cells are counted by
``scripts/repair_roots.py`` on the global-route netlist. mc7 and mc8 ran
after the choice, from commit 2110fcf.

.. list-table::
   :header-rows: 1

   * - Arrangement and reason
     - Tree
     - Overflow, horizontal / vertical (tracks)
     - Setup at global route (ps)
     - IR, VDD / VSS
     - Repair cells
   * - Spread columns of release 1.1 (control)
     - f7a
     - 1,034 / 1,092
     - -73.2
     - 1.57% / 1.35%
     - 18,249
   * - ma: east column abutted under the history macros, to clear the map's
       height below it
     - f7a
     - 460 / 521
     - -27.9
     - 1.57% / 1.35%
     - 18,467
   * - mb: both columns as four abutted pairs with wide channels, to trade
       halo strips for fewer, wider channels
     - f7a
     - 668 / 425
     - +7.3
     - 1.65% / 1.37%
     - 18,053
   * - mc: east column as two abutted halves at the ends of its span, to
       clear its middle
     - f7a
     - 250 / 17
     - -39.4
     - 1.58% / 1.34%
     - 18,158
   * - Spread columns of release 1.1 (control)
     - f7b
     - 1,049 / 1,013
     - -29.2
     - 1.58% / 1.35%
     - 17,793
   * - mc2: the halves of mc
     - f7b
     - 441 in all
     - -3.0
     - not kept
     - not kept
   * - mc3: halves of five and three, to clear the map's lower rows
     - f7b
     - 283 / 315
     - -7.2
     - 1.57% / 1.35%
     - 18,188
   * - mc4: the northern half raised beside the history macros
     - f7b
     - 273 / 304
     - -15.2
     - 1.57% / 1.34%
     - 18,006
   * - mc5: the southern half as a row under the map, pins into 8 um
       channels
     - f7b
     - 219 / 74
     - -50.5
     - 1.99% / 1.52%
     - 18,816
   * - md: six beside and below the history macros, two at the south edge
     - f7b
     - 134 / 217
     - -44.4
     - 1.56% / 1.35%
     - 17,546
   * - mc7: both halves moved west of the map, beside the west column,
       pins facing the map, to leave nothing between the map and OUT
     - f7b
     - 1,014 / 19
     - -38.6
     - 1.75% / 1.72%
     - 17,883
   * - mc8: only the southern half moved beside the west column
     - f7b
     - 258 / 91
     - -5.7
     - 1.72% / 1.69%
     - 17,486

mc2's global-route database was overwritten before its IR and repair figures
were read, so they come from the build of commit 30d721e, which carries the
same arrangement and tree (next section).

Splitting the east column is what moves the overflow. Every arrangement that
clears part of the column's span cut the horizontal overflow at the column by
more than half. Where the macros go instead decides the cost. Groups far from
the map (md, mc5) lengthened the restore path from the snapshots into the map
and the free list's paths, and lost 40 to 50 ps of setup. The row under the
map also raised the estimated drop to 1.99%. Raising the northern half beside
the history macros (mc4) or shifting the split (mc3) moved vertical overflow
into OUT and the map. Moving both halves west of the map (mc7) put 440 horizontal tracks on the
west column instead, since the lanes' wires from IN then had to cross two
columns. Moving only the southern half there (mc8) gave 349 tracks against the
halves' 435, at 2.5 ps less setup and 0.14 and 0.35 points more estimated
drop. The same halves gave 267 and 441 tracks on two trees, so that
difference lies within what the tree alone moves, and the layout kept the
halves. The halves at the ends of the span (mc,
mc2) gave the fewest tracks at a setup slack no worse than release 1.1's,
and were taken in 30d721e.

No arrangement ended global routing without overflow. The remaining tracks are
horizontal traffic from the map and its read ports to OUT, which also
overflows where no macro stands, across the cleared middle of the column's
span. Reaching zero would take less traffic across that line, not another
place for the macros.

The chosen layout
-----------------

``make final gds`` at eight threads on commit 30d721e took 6 min 39 s. Its
global route ends at 435 tracks.

.. list-table::
   :header-rows: 1

   * - Region
     - Horizontal (tracks)
     - Vertical (tracks)
   * - West, IN and DEP
     - 0
     - 0
   * - West snapshot column
     - 25
     - 0
   * - Middle, the map, and the cleared span of the east column
     - 206
     - 41
   * - East snapshot halves
     - 129
     - 0
   * - East, OUT
     - 29
     - 5
   * - History macros, north and south bands
     - 0
     - 0
   * - Core
     - 389
     - 46

The pictures show this global route's overflow and the placed cells by unit,
drawn from the layout of release 1.2, whose stages up to the global route are
those of commit 30d721e.

.. image:: ../doc/images/congestion.png
   :width: 100%

.. image:: ../doc/images/placement_units.png
   :width: 70%

Setup at SS is -3.2 ps at global route, -0.5 ps after the repair on the
routed layout and +2.2 ps in the flow's final report, against +3.5 ps for
release 1.1. Port-register skew is 22.02 ps on the final layout
(``make port-skew``) and the IR estimate reads 1.58% on VDD and 1.34% on VSS.
The global route holds 17,960 repair cells, against 17,897 in release 1.1.

.. list-table::
   :header-rows: 1

   * - Unit of the root driver
     - Release 1.1
     - Commit 30d721e
   * - Retirement map
     - 3,889
     - 3,803
   * - Map table
     - 3,630
     - 3,768
   * - Dependency checking
     - 2,893
     - 3,047
   * - Checkpoints
     - 2,001
     - 1,982
   * - Free list
     - 1,715
     - 1,767
   * - OUT
     - 1,615
     - 1,518

Register copies
---------------

At global route of commit 30d721e five endpoints miss setup at SS: three
from ``dec_valid`` to clock-gate enables, one from the map to the map and one
from dependency checking to the map, which is the fold loop. No path of the
retirement map or of dependency checking outside the loop misses. A copy of
its registers for a group of lanes would add flops, their clock pins and
their share of the tree to buy slack that those paths do not need, so no copy
was made and the RTL is unchanged.

Hold buffers and the cell count
-------------------------------

``make cell-classes`` on the build of commit 30d721e counts 108,835 cells,
2,562 more than release 1.1, and 1,964 of them are hold buffers (6,996
against 5,032). Walking each hold-buffer chain back from the register that
it feeds shows where they went. The buffer counts below add up the chain
length of every path, so a chain shared by two registers counts twice.

.. list-table::
   :header-rows: 1

   * - Registers fed, and pin
     - Release 1.1
     - Commit 30d721e
   * - IN, ``D``
     - 961
     - 2,180
   * - OUT, ``D``
     - 788
     - 1,219
   * - Retirement map, ``D``
     - 729
     - 1,123
   * - Other registers' ``D``, output ports and other loads
     - 954
     - 1,307
   * - Scan inputs of all units
     - 1,345
     - 1,328

The scan chains kept their share. The growth is on the input and output
paths of the port registers, whose hold needs grow with the clock latency at
the register, since the port budgets count from the clock at the pin. With
the split column the builder made a tree of 11 levels where the spread
column gave 10, with latencies of 374.2 to 399.5 ps against 331.7 to
355.4 ps, and the smaller gated roots add their own delay. The port
registers' mean arrival at SS after the clock-tree stage is 435.6 ps,
against 357.9 ps in release 1.1.

Two trials ran to the final stage after the choice, each keeping the root
cell on the three gated sub-trees that clock port registers.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (tracks)
     - Setup at global route (ps)
     - Setup at the final stage, flow's report (ps)
     - Hold buffers in the final layout
   * - Commit 30d721e (halves)
     - 435
     - -3.2
     - +2.2
     - 6,996
   * - pb: the halves, port sub-trees kept
     - 376
     - -25.4
     - +2.6
     - 6,812
   * - pc: the groups of five and three of mc3, port sub-trees kept
     - 618
     - -6.9
     - +1.7
     - 5,966

The groups of mc3 build a tree of 10 levels and save about 1,000 hold
buffers, which still leaves the layout about 1,500 cells over release 1.1,
at 183 more tracks of overflow. Neither trial reaches the cell target, so
the release keeps the halves and lists the target as missed.

The port budgets' reference register
------------------------------------

The whole run signoff-12, with ``--record`` on commit 2110fcf, failed
``slack``. One endpoint missed setup in ``func`` at SS.

::

    fail setup/func/SS: -0.001653 ns (at least 0), dec_uop[454] to u_input.input_uop[454]$_DFFE_PP_/D; 1 of 23690 endpoints miss

The run was stopped there. The constraints count every port budget from the
clock arrival at one reference register, the register nearest the mean
arrival, and pick it when they are read. The repair on the routed layout and
the final report read them on a database without parasitics, so they picked
a register whose arrival on the extracted wires was 416.1 ps, where
sign-off's pick arrives at 424.4 ps. The decode input thus had 8.3 ps more in
the flow than at sign-off, and eight hold buffers on its path left it 1.65 ps
short. A flat timing session with sign-off's extraction gave the same
-1.65 ps on that endpoint, and on the flow's own extraction the path read
+7.9 ps before the constraints were read again and -0.5 ps after.

Commit 074ac7e extracts the routed layout and reads the constraints again
before the repair, and the final report does the same. Only the repair and
final stages change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 2110fcf
     - Commit 074ac7e
   * - Setup at SS in ``func``, flow's final report
     - +2.2 ps
     - +2.4 ps
   * - Setup at SS in ``func``, flat session on sign-off's extraction
     - -1.65 ps
     - +7.0 ps
   * - Hold at FF in ``func``, flat session on sign-off's extraction
     - not read
     - +11.4 ps
   * - Cells (``make cell-classes``)
     - 108,835
     - 108,837

The stages before the repair still read the constraints before any
parasitics exist. Their choice of reference changes which registers' hold the
repair fixes, and it may be part of the hold buffers on the input paths
above. That was not tried.
