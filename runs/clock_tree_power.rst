Clock-tree power after the reset mend
=====================================

This record covers why the layout of the reset mend (commit 3e712f8, run
signoff-16) drew 0.50 mW more clock-tree power at full load than release
1.3, the change to the clock-tree stage that removes the cause, and the
layout that follows from it. The bar is 9.455 mW for the clock-tree class of
``make power-classes`` at full load and TT, and the own check
``clock_tree_power`` now holds every layout to it.

Where the extra cells stand
---------------------------

A census by instance name after each step of the clock-tree stage was taken
on the stitched databases of release 1.3 (layout of a71db38) and of
3e712f8, and each ended with the sizes of its final layout. The BUFx16f
cells at gated roots count as BUFx4 from the step that resizes them. Weight
is the sum of BUFx4 = 1, BUFx8 = 2 and BUFx12f = 3.

.. list-table:: Clock buffers after each step, BUFx4 / BUFx8 / BUFx12f
   :header-rows: 1

   * - After
     - Release 1.3
     - Weight
     - 3e712f8
     - Weight
   * - the builder, gated roots resized
     - 1,209 / 237 / 395
     - 2,868
     - 1,187 / 219 / 417
     - 2,876
   * - ``repair_clock_tree``
     - 1,440 / 329 / 96
     - 2,386
     - 1,245 / 438 / 164
     - 2,613
   * - the whole stage
     - 1,427 / 321 / 141
     - 2,492
     - 1,235 / 427 / 214
     - 2,731

The builder made trees of the same weight on both placements. The extra
cells come from the tree's repair, which keeps or undoes each round as a
whole. On release 1.3 it kept two rounds, and the skew of ``clk`` went from
172.3 ps to 140.0 ps and 126.8 ps. On 3e712f8 it kept the first (186.9 ps
to 147.2 ps) and undid the second (159.1 ps), so 68 more BUFx12f stayed.

Each clock buffer of release 1.3 was then priced at the power that its size
draws in its own sub-tree on 3e712f8, measured per instance with the
activity of the full-load run. That puts the difference in two places. The
free tree, which runs every cycle, gained 0.29 mW (98 BUFx12f against 47).
The output stage's gate, whose 49 nested gates lie over the east half of the
core, gained 0.28 mW (85 buffers against 44). The other gated sub-trees
gained 0.90 mW and lost 0.80 mW between them.

What the placement changes
--------------------------

The builder and its repair weigh the data paths by default. At this stage
setup misses by about 300 ps before any repair, so the tree spends buffers
on paths that setup repair meets later in any case, and the placer's draw
decides which paths those are and which round the repair keeps. The same
gate then gets very different sub-trees. Gate ``clockgate$_21`` clocks 49
bits of ``dsp_uop``. On draw 3 its registers lie in two groups from x = 77
to 137 um, and it drives them through 4 buffers. On draw 1 a third group
lies at x = 25 um, and it takes 20 BUFx4, several of them in fan-out-1
pairs that only add delay.

Trials
------

Each trial ran the clock-tree stage from a stitched database of the mended
RTL at two threads and stopped after the gated-net step. Draws 1, 3 and 5
are placements with ``place_seed`` 1, 3 and 5, and draw 3 is that of
3e712f8. The figure is the power of the clock-tree cells at TT on that
database, with placement parasitics and the activity of the full-load run on
the final netlist of 3e712f8. On the whole clock-tree stage of 3e712f8 it
reads 9.545 mW, where ``make power-classes`` gives 9.726 mW on the final
layout, so it ranks trees and is no class figure. Trials on the release 1.3 database are left out,
since its netlist takes that activity only in part.

.. list-table:: Clock-tree cells at TT, mW
   :header-rows: 1

   * - Tree
     - Draw 1
     - Draw 3
     - Draw 5
   * - The flow of 3e712f8, aim 50 ps, weighing the data paths
     - 9.410
     - 9.571
     - 9.237
   * - Aim 55 ps, weighing the data paths
     - 9.318
     - 8.644
     - 8.648
   * - Aim 60 ps, weighing the data paths
     - not run
     - 8.829
     - 8.766
   * - Aim 70 ps, weighing the data paths
     - not run
     - 9.342
     - not run
   * - Aim 50 ps, without timing
     - 8.889
     - 8.963
     - 8.155
   * - Aim 55 ps, without timing
     - 8.627
     - 8.154
     - 8.220

Three trials on draw 3 gave the flow's own tree. Judging the repair's rounds
by skew alone or allowing it up to four rounds changed nothing, since the
second round lost on skew too, and the builder made no copies of gates when
``-clone_clock_gates`` allowed them.
Two further trials on draw 3, with the gated roots built as BUFx4 and with
the roots sized for 50 ps before the repair, were priced per buffer as above
rather than measured, at 9.42 and 9.97 mW against 9.73 mW for 3e712f8.

A higher aim alone helped draws 3 and 5, and draw 1 by only 0.09 mW.
Leaving timing out helped every draw, and with the aim at 55 ps the worst of
the three fell from 9.571 to 8.627 mW.

Two layouts of draw 3 were then taken to the final stage at four threads,
with the trees built and repaired without timing, at aims of 50 and 55 ps.
Own checks ``power_ratio`` and ``clock_tree_power`` ran on each, and
sign-off's ``slack`` and ``electrical`` on the first.

.. list-table:: Layouts of draw 3
   :header-rows: 1

   * - Figure
     - 3e712f8
     - Aim 50, without timing
     - Aim 55, without timing
   * - Clock-tree class at full load, TT (mW)
     - 9.726
     - 9.132
     - 8.361
   * - Clock-tree cells
     - 1,878
     - 1,759
     - 1,465
   * - Standard-cell power at full load, TT (mW)
     - 44.436
     - 43.984
     - 43.136
   * - Registers' power at full load, TT (mW)
     - 13.311
     - 13.302
     - 13.292
   * - Cells in the final layout
     - 109,084
     - 110,514
     - 109,460
   * - Idle and four ops over full load
     - 7.2%, 58.7%
     - 6.7%, 58.4%
     - 6.7%, 58.2%
   * - Global-route overflow (tracks)
     - 435
     - 393
     - 296
   * - Setup at SS in the flow's final report (ps)
     - +16.1
     - +9.8
     - +3.9
   * - Worst clock-pin slew in the flow's final report (ps)
     - 57.5
     - 57.6
     - 58.0

The aim of 55 ps was taken (commit 46777fb). It keeps 1.09 mW below the bar
on draw 3. The trials, which read about 0.2 mW under the class figure, leave
some 0.6 mW on draw 1 and 1.0 mW on draw 5. The
registers' power does not rise with the slower leaves, and the worst
clock-pin slew stays where the gated-net step puts it. An earlier trial on
release 1.0 (run record Power and cell recovery) found a higher aim costly,
but it weighed the data paths and priced every net at the tool's default
activity.

Layout
------

Commit 46777fb rebuilt the layout from the floorplan at eight threads, and
its final DEF equals that of the four-thread trial byte for byte. The whole
run signoff-17 on it, with ``--record``, ended in SIGNOFF PASS::

    PASS  electrical   13 of 13 items passed, 3222 s
    PASS  slack        39 of 39 items passed, 3224 s
    PASS  clocks       16 of 16 items passed, 7870 s
    figures: ... power_mw=75.734 period_ns=0.9009 setup_slack_ns=0.005996 hold_slack_ns=0.012106 ...
    SIGNOFF PASS sheave_ren: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks passed 11 of 11 in the same build, and the hand-off targets
gave the power figures::

    CHECK clock_tree_power PASS 8.361mW
    CHECK power_ratio PASS idle=6.7%,half=58.2%
    CHECK clock_slew PASS 92.9ps
    clock_tree             1465        2.193        5.921        8.361

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 3e712f8 (signoff-16)
     - 46777fb (signoff-17)
     - Target
   * - Clock-tree class at full load, TT
     - 9.726 mW
     - 8.361 mW
     - at most 9.455 mW
   * - Clock-tree cells, BUFx4 / BUFx8 / BUFx12f / BUFx16f
     - 1,235 / 427 / 214 / 2
     - 957 / 341 / 165 / 2
     -
   * - Standard-cell power at full load, TT
     - 44.44 mW
     - 43.14 mW
     - at most 44.63 mW
   * - Sign-off's power at full load
     - 77.0 mW
     - 75.7 mW
     - at most 77.2 mW
   * - Setup and hold slack
     - +22.8 ps, +11.5 ps
     - +6.0 ps, +12.1 ps
     - not negative
   * - Port-register skew at SS
     - 27.1 ps
     - 29.4 ps
     - at most 45 ps
   * - Clock-pin slew at TT
     - 40.0 ps
     - 41.4 ps
     - at most 60 ps
   * - Worst clock-tree pin at SS (own check ``clock_slew``)
     - 71.5 ps
     - 92.9 ps
     - at most 100 ps
   * - Mean insertion of ``clk`` at SS (``make handoff-compare``)
     - 346.0 ps
     - 332.5 ps
     -
   * - Global-route overflow
     - 435
     - 296
     - at most 435
   * - Hold buffers
     - 5,274
     - 6,427
     - at most 7,000
   * - Cells in the final layout
     - 109,084
     - 109,460
     - at most 111,288
   * - Idle and four ops over full load
     - 7.2%, 58.7%
     - 6.7%, 58.2%
     - at most 15%, 60%
   * - Utilization and SLVT share
     - 56.32%, 20.67%
     - 56.19%, 20.80%
     - at most 57%, 25%
   * - Static drop at 1.25 times full load (estimate)
     - 1.70% VDD, 1.67% VSS
     - 1.71% VDD, 1.75% VSS
     - at most 3%

The worst clock-tree pin at SS moved from the root's input to
``clkbuf_leaf_7_clk/A`` on the free tree, where a BUFx8 drives eight
BUFx12f over 73 um. The clock-tree stage's slew step sizes only nets behind
clock gates. The hold buffers rose by 1,153, within their bar.

Unchecked
---------

- The new flow was taken to the final layout on draw 3 only. Draws 1 and 5
  were judged at the clock-tree stage by the ranking figure above, which is
  no class figure and no routed layout.
- Sign-off's ``slack`` and ``electrical`` ran on the aim-50 layout, but
  not the whole run.
- Why the trees without timing need more hold buffers was not traced.
- The release 1.3 database was not tried with the new flow.
