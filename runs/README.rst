Sheave-REN runs
===============

Each row is one run of the flow on the RTL of the named commit. The stage is
the last one reached. Slack is at SS 0.63 V 100 C in ``func``, with scan
flops, clock gates, 5% derate and 27 ps setup uncertainty, and ideal clocks
before the clock tree. From the final stage on, WNS and hold are sign-off's,
the worst over both modes at SS, TT and FF on extracted wires. The eight-lane
rows before signoff-8 give the flow's own final report instead, at SS and FF.
Overflow is the global router's count of tracks over its adjusted capacity.
Cells are as placed, without fill, taps and macros. A record of each run that
decided something follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Core (um)
   * - trial-8
     - 6d56697
     - 8
     - placed
     - +14.3
     - 0
     - not timed
     - not routed
     - not routed
     - 103,771
     - 127.0 x 190.6
   * - trial-7
     - 6d56697
     - 7
     - placed
     - +16.2
     - 0
     - not timed
     - not routed
     - not routed
     - 92,473
     - 120.5 x 180.6
   * - trial-6
     - 6d56697
     - 6
     - placed
     - +13.8
     - 0
     - not timed
     - not routed
     - not routed
     - 80,827
     - 114.0 x 171.2
   * - trial-5
     - 6d56697
     - 5
     - placed
     - +29.8
     - 0
     - not timed
     - not routed
     - not routed
     - 70,177
     - 107.1 x 160.7
   * - placed
     - d264d6b
     - 6
     - placed
     - +26.3
     - 0
     - not timed
     - not routed
     - not routed
     - 81,192
     - 114.2 x 171.2
   * - first-route
     - a2da8f7
     - 6
     - final
     - +29.2
     - 0
     - +6.5
     - 3,120 (none short of tracks)
     - 0
     - 86,566
     - 114.2 x 171.2
   * - sram-clock
     - 8872f4b
     - 6
     - final
     - +25.6
     - 0
     - +8.8
     - 3,181 (none short of tracks)
     - 0
     - 86,689
     - 114.2 x 171.2
   * - routed-repair
     - d5a987e
     - 6
     - final
     - +25.6
     - 0
     - +9.5
     - 3,181 (none short of tracks)
     - 0
     - 86,712
     - 114.2 x 171.2
   * - top-grid
     - 7dd043d
     - 6
     - final
     - +32.4
     - 0
     - +9.7
     - 4,531 (none short of tracks)
     - 0
     - 87,234
     - 114.2 x 171.2
   * - idle-gating
     - side branch
     - 6
     - routed
     - -294.0
     - not recorded
     - +0.9
     - 11,660
     - 545
     - not recorded
     - 114.2 x 171.2
   * - eight-first
     - 7cc0a17
     - 8
     - final
     - +11.0
     - 0
     - +10.2
     - 2,531
     - 0
     - 110,735
     - 139.5 x 209.2
   * - eight-larger-core
     - 0182d90
     - 8
     - final
     - -55.1
     - not recorded
     - +9.1
     - 2,903
     - 0
     - 111,989
     - 141.0 x 211.7
   * - spread-columns
     - dbd2914
     - 8
     - final
     - +12.5
     - 0
     - +11.9
     - 886
     - 0
     - 111,513
     - 141.0 x 211.7
   * - gate-64-bits
     - dae5822
     - 8
     - final
     - +14.5
     - 0
     - +11.3
     - 807
     - 0
     - 110,965
     - 139.9 x 209.8
   * - lane-rows
     - d0e171c
     - 8
     - final
     - +4.3
     - 0
     - +10.5
     - 410
     - 0
     - 111,111
     - 139.9 x 209.8
   * - signoff-8
     - 0961567
     - 8
     - whole sign-off
     - +10.5
     - 0
     - +10.4
     - 410
     - 0
     - 111,111
     - 139.9 x 209.8
   * - signoff-8b
     - fd79358
     - 8
     - whole sign-off, OPEN
     - +10.5
     - 0
     - +10.4
     - 410
     - 0
     - 111,111
     - 139.9 x 209.8
   * - signoff-8c
     - 27d3999
     - 8
     - whole sign-off, OPEN
     - +10.5
     - 0
     - +10.4
     - 410
     - 0
     - 111,111
     - 139.9 x 209.8
   * - clean-8
     - 3ed5388
     - 8
     - clean rebuild, whole sign-off, OPEN
     - +10.5
     - 0
     - +10.4
     - 410
     - 0
     - 111,111
     - 139.9 x 209.8
   * - signoff-9
     - f24ebc5
     - 8
     - clean rebuild, whole sign-off, PASS
     - +9.1
     - 0
     - +9.0
     - 1,243
     - 0
     - 110,686
     - 139.9 x 209.8
   * - release-1.0
     - eb9e604
     - 8
     - clean rebuild, release sign-off, PASS
     - +9.1
     - 0
     - +9.0
     - 1,243
     - 0
     - 110,686
     - 139.9 x 209.8
   * - release-1.0.1
     - 500c110
     - 8
     - clean rebuild, release sign-off, PASS
     - +9.1
     - 0
     - +9.0
     - 1,243
     - 0
     - 110,686
     - 139.9 x 209.8
   * - trial-no-placer-repair
     - 500c110 + change
     - 8
     - final, flow report
     - +11.8
     - not read
     - +10.1
     - 3,609
     - 0
     - 107,874
     - 139.9 x 209.8
   * - trial-power-test
     - 500c110 + change
     - 8
     - final, flow report
     - -17.5
     - not read
     - +12.2
     - 851
     - 0
     - 112,748
     - 139.9 x 209.8
   * - trial-pin-edge-density
     - 500c110 + change
     - 8
     - global route
     - -17.3
     - not read
     - +8.6
     - 2,657
     - not routed
     - not counted
     - 139.9 x 209.8
   * - trial-scan-by-leaf
     - 500c110 + change
     - 8
     - final, flow report
     - +2.4
     - not read
     - +11.9
     - 1,430
     - 0
     - 109,528
     - 139.9 x 209.8
   * - trial-reset-cells-clock-split
     - 500c110 + change
     - 8
     - final, sign-off slack and electrical
     - +11.0
     - 0
     - +10.6
     - 2,137
     - 0
     - 112,022
     - 139.9 x 209.8
   * - trial-reset-cells-clock-sizing
     - 500c110 + change
     - 8
     - final, sign-off slack and electrical
     - +12.8
     - 0
     - +9.6
     - 1,236
     - 0
     - 111,346
     - 139.9 x 209.8
   * - trial-leaf-slew-70
     - 8b74665 + change
     - 8
     - final, flow report
     - +4.0
     - not read
     - +10.8
     - 1,079
     - 0
     - 110,970
     - 139.9 x 209.8
   * - trial-hold-margin-5
     - 8b74665 + change
     - 8
     - final, flow report
     - +0.8
     - not read
     - +9.8
     - 1,171
     - 0
     - 111,546
     - 139.9 x 209.8
   * - trial-reset-clock-scan
     - 8b74665 + change
     - 8
     - final, flow report
     - +1.7
     - not read
     - +12.1
     - 1,157
     - 0
     - 108,870
     - 139.9 x 209.8
   * - trial-leaf-slew-40
     - 8b74665 + change
     - 8
     - final, flow report
     - +1.5
     - not read
     - +11.8
     - 1,405
     - 0
     - 108,269
     - 139.9 x 209.8
   * - trial-recover-power
     - 8b74665 + change
     - 8
     - final, flow report
     - +5.7
     - not read
     - +12.0
     - 1,158
     - 0
     - 108,857
     - 139.9 x 209.8
   * - trial-port-skew
     - eb262b2 + change
     - 8
     - final, flow report
     - +6.4
     - not read
     - +11.9
     - 2,107
     - 0
     - 110,093
     - 139.9 x 209.8
   * - trial-snapshot-gaps
     - 8b74665 + change
     - 8
     - global route
     - -51.1 at placement
     - not read
     - not read
     - 2,378
     - not routed
     - not counted
     - 139.9 x 209.8
   * - signoff-10
     - 3ceab1b
     - 8
     - whole sign-off, FAIL (electrical)
     - +14.5
     - 0
     - +11.5
     - 2,107
     - 0
     - 110,093
     - 139.9 x 209.8
   * - release-1.1
     - 22414f1
     - 8
     - clean rebuild, release sign-off, PASS
     - +9.8
     - 0
     - +11.4
     - 1,260
     - 0
     - 106,273
     - 139.9 x 209.8
   * - trial-f7a
     - 5ef0a4c + change
     - 8
     - global route
     - -73.2 at global route
     - not read
     - not read
     - 2,126
     - not routed
     - not counted
     - 139.9 x 209.8
   * - trial-f7b
     - 5ef0a4c + change
     - 8
     - global route
     - -29.2 at global route
     - not read
     - not read
     - 2,062
     - not routed
     - not counted
     - 139.9 x 209.8
   * - trial-f7c
     - 5ef0a4c + change
     - 8
     - global route
     - -23.2 at global route
     - not read
     - not read
     - 1,306
     - not routed
     - not counted
     - 139.9 x 209.8
   * - trial-mc2
     - 5ef0a4c + change
     - 8
     - global route
     - -3.0 at global route
     - not read
     - not read
     - 441
     - not routed
     - not counted
     - 139.9 x 209.8
   * - trial-mc3
     - 5ef0a4c + change
     - 8
     - global route
     - -7.2 at global route
     - not read
     - not read
     - 598
     - not routed
     - not counted
     - 139.9 x 209.8
   * - trial-md
     - 5ef0a4c + change
     - 8
     - global route
     - -44.4 at global route
     - not read
     - not read
     - 351
     - not routed
     - not counted
     - 139.9 x 209.8
   * - trial-mc5
     - 5ef0a4c + change
     - 8
     - global route
     - -50.5 at global route
     - not read
     - not read
     - 293
     - not routed
     - not counted
     - 139.9 x 209.8
   * - trial-mc8
     - 2110fcf + change
     - 8
     - global route
     - -5.7 at global route
     - not read
     - not read
     - 349
     - not routed
     - not counted
     - 139.9 x 209.8
   * - build-30d721e
     - 30d721e
     - 8
     - final, flow report
     - +2.2
     - not read
     - +25.2
     - 435
     - not read
     - 108,835
     - 139.9 x 209.8
   * - trial-pb
     - 2110fcf + change
     - 8
     - final, flow report
     - +2.6
     - not read
     - +29.5
     - 376
     - not read
     - not counted
     - 139.9 x 209.8
   * - trial-pc
     - 2110fcf + change
     - 8
     - final, flow report
     - +1.7
     - not read
     - +29.2
     - 618
     - not read
     - not counted
     - 139.9 x 209.8
   * - signoff-12
     - 2110fcf
     - 8
     - whole sign-off, stopped after FAIL (slack)
     - -1.6
     - not read
     - not read
     - 435
     - 0
     - 108,835
     - 139.9 x 209.8
   * - signoff-13
     - 074ac7e
     - 8
     - whole sign-off with --record, PASS
     - +7.0
     - 0
     - +11.4
     - 435
     - 0
     - 108,837
     - 139.9 x 209.8
   * - release-1.2
     - a90e735
     - 8
     - clean rebuild, release sign-off, PASS
     - +7.0
     - 0
     - +11.4
     - 435
     - 0
     - 108,837
     - 139.9 x 209.8

   * - trial-spare-a2
     - 555cde0
     - 8
     - global route, spare field A2 (160 groups, tree built around them)
     - -2.1
     - not read
     - +9.9
     - 260
     - not routed
     - 98,993
     - 139.9 x 209.8
   * - trial-spare-b
     - 555cde0
     - 8
     - global route, spare field B (reach 12 um, 249 groups)
     - -6.2
     - not read
     - +9.3
     - 306
     - not routed
     - 99,015
     - 139.9 x 209.8
   * - trial-spare-c
     - 555cde0
     - 8
     - global route, spare field C (no keep-out of release 1.2's overflow)
     - +0.4
     - not read
     - +10.1
     - 328
     - not routed
     - 99,005
     - 139.9 x 209.8
   * - trial-spare-e
     - a71db38
     - 8
     - global route, spare field E (groups left out of the tree build)
     - -4.5
     - not read
     - +0.7
     - 288
     - not routed
     - 98,993
     - 139.9 x 209.8
   * - signoff-14
     - 42e55dd
     - 8
     - whole sign-off with --record, PASS, layout of a71db38
     - +10.5
     - 0
     - +10.9
     - 288
     - 0
     - 110,894
     - 139.9 x 209.8
   * - release-1.3
     - fab23da
     - 8
     - clean rebuild, release sign-off, PASS
     - +10.5
     - 0
     - +10.9
     - 288
     - 0
     - 110,894
     - 139.9 x 209.8
   * - signoff-15
     - 6b2b7fb
     - 8
     - whole sign-off, stopped after ``electrical`` failed on ``rst_n``'s port buffer; first layout of the reset mend
     - +6.0 (flow)
     - 0
     - +10.4 (flow)
     - 472
     - 0
     - not counted
     - 139.9 x 209.8
   * - trial-reset-target-0.75
     - 6b2b7fb
     - 8
     - global route, placer routability target 0.75
     - -1.5
     - not read
     - +10.2
     - 279
     - not routed
     - not counted
     - 139.9 x 209.8
   * - trial-reset-adjust
     - 6b2b7fb
     - 8
     - global route, layer adjustment given to the placer
     - +4.1
     - not read
     - +7.4
     - 1,133
     - not routed
     - not counted
     - 139.9 x 209.8
   * - trial-reset-draw-1
     - 6b2b7fb, flow of 3e712f8
     - 8
     - global route, reset port buffers, placer draw 1
     - +2.4
     - not read
     - +10.4
     - 627
     - not routed
     - not counted
     - 139.9 x 209.8
   * - trial-reset-draw-2
     - 6b2b7fb, flow of 3e712f8
     - 8
     - final, reset port buffers, placer draw 2
     - -23.2 (flow)
     - not read
     - +12.1 (flow)
     - 310
     - 0
     - not counted
     - 139.9 x 209.8
   * - trial-reset-draw-3
     - 6b2b7fb, flow of 3e712f8
     - 8
     - global route, reset port buffers, placer draw 3
     - +7.2
     - not read
     - +6.6
     - 435
     - not routed
     - not counted
     - 139.9 x 209.8
   * - signoff-16
     - 3e712f8
     - 8
     - whole sign-off with --record, PASS
     - +22.8 ps
     - 0
     - +11.5 ps
     - 435
     - 0
     - 109,084
     - 139.9 x 209.8
   * - trial-clock-aim-50
     - 794e9f4, trees without timing
     - 8
     - final, sign-off's slack and electrical
     - +11.4 ps
     - 0
     - +11.6 ps
     - 393
     - not run
     - 110,514
     - 139.9 x 209.8
   * - signoff-17
     - 46777fb
     - 8
     - whole sign-off with --record, PASS
     - +6.0 ps
     - 0
     - +12.1 ps
     - 296
     - 0
     - 109,460
     - 139.9 x 209.8

Records
-------

- Trial sizing (lanes): first synthesis count and the choice of ``LANES``.
- Placed at six lanes: the placed design at the real clock and its worst paths.
- First route and first sign-off: the routed layout, the SRAMs' clock slew and
  the first whole sign-off run.
- Denser bump layers for IR drop: M8 and M9 straps that bring the drop under 2.4%.
- Idle clock gating: a trial that cut idle power to 10.9% of full load but did
  not route, so it is not taken.
- Eight lanes: the change to eight lanes, the spread snapshot columns and the
  clock gating that meets both power ratios.
- Free-list reach: how high the free list hands out registers under legal
  traffic, and the bench runs that now check it.
- Closure: the register bridge's gate enables and the port budgets in both
  modes, which took the block from SIGNOFF OPEN to SIGNOFF PASS.
- Releases: the release runs of releases 1.0, 1.0.1, 1.1, 1.2 and 1.3 from clean
  clones, their sign-off verdicts and times, the hand-off views and
  constraints, and the power and IR reports.
- Power and cell recovery: cells and standard-cell power by class on the
  release layout, what the repair and hold buffers serve, and the trials
  toward a layout with fewer cells and less power.
- IR drop estimate for trial layouts: ``make ir-estimate`` on the release 1.1
  layout against sign-off's drops, and where the two differ.
- Lanes' path and clock tree: where release 1.1's BUFx16f stood and why,
  the clock-tree trials, the overflow by region and direction, the macro
  arrangements compared at global route, and the hold buffers behind the
  cell count of release 1.2.
- Spare field: the revision field in synthesis, the spare arrangements judged
  at global route, the clock tree's extra level behind the fixed groups, the
  cost of the reach and the layout of release 1.3.
- Resets between edges: the reset race at the register bridge and in the
  core, the reset-reach check, the placer's draws and the layout of the
  reset mend.
- Clock-tree power after the reset mend: where the mend's first layout
  spent its extra clock-tree power, the tree trials on three placer draws,
  and the trees built without timing.
