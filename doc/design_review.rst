Sheave-REN design review
========================

The plan was reviewed against the requirements before design work began, by
readings that worked concrete cases through it by hand. Later readings added
rows as the design went on.

- A second reading of the plan added cases S1 to S5.
- A review of the change to eight lanes with clock gating added R13 to R17.
- A review of the first sign-off runs on the final layout added L1 and L2.
- A reading of release 1.0 and a sign-off run from a clean clone on a slower
  machine added F0 to F5.
- A reading of release 1.1 added F6, F7 and G1 to G5, and the first whole
  sign-off run of release 1.2 added F8.
- The release review of 1.2 added F9 and F10.
- A review of the plan for release 1.3, which adds spare cells and a metal
  revision field, added H1 to H7.
- A reading of the resets at the register port after release 1.3 added K1.

Each row gives the failing case, its severity, the fix that the
specification now carries, and the bench run (``test=NAME``) or layout run
that covers it. The state of each run is in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Fold chains resolved from the root let a later link refer to a
       register that an earlier link's commit releases. The stack pointer at
       ``(P, -2044)``: lane 0 adds -8 and syncs to ``Q``, lane 3 adds +8 and
       maps back to ``(P, -2044)``, and lane 0's commit releases ``P``.
     - serious
     - Once a link overflows, every later link of its chain syncs and reads
       its own fold op's source mapping.
     - ``test=fold``: stack pointer crossing -2048 inside a group with
       commits held back lane by lane, and the chain ``r2 = r1 + 2000``,
       ``r1 = load``, ``r3 = r2 - 2000``.
   * - R2
     - 32 snapshot slots for 64 groups in flight leave a branch without a
       snapshot after a long miss.
     - serious
     - At most 32 groups in flight, each with its own snapshot slot.
     - ``test=redirect``: redirects at every lane with 32 groups in flight,
       and in the cycle the branch's group commits.
   * - R3
     - A group with syncs left in two beats, which pushed a later group past
       six cycles and halved throughput.
     - serious
     - The sync is a slot kind that dispatch expands. Every group leaves in
       one beat.
     - ``FIGURE latency_cycles`` in every run, ``test=fold`` with a sync in
       every group, ``FIGURE groups_per_cycle`` in ``test=workload``.
   * - R4
     - A register returned by a redirect kept its allocation valid bit, so a
       second redirect or a flush returned it again.
     - serious
     - The valid bit clears on every return.
     - ``test=redirect``: two redirects in a row, the second to an older lane
       of the same group, then a flush, with the live-register check.
   * - R5
     - BIST could start with a just-accepted group still in IN or DEP, which
       then wrote its snapshot during the test.
     - serious
     - A start drops ``dec_ready`` and waits until the pipeline is empty and
       no group is in flight.
     - ``test=regport``: BIST started one cycle after a group is accepted,
       then traffic and a redirect.
   * - R6
     - Sign-off would add the macro power figure to the fakeram Liberty's
       placeholder power, about 107 mW against 32 mW.
     - serious
     - Sign-off reads a copy of the macros' Liberty without power groups.
     - Full sign-off run: macro power near 32 mW and the drop against 2.4%.
   * - R7
     - 60 ps of flop overhead was assumed where an LVT scan flop at SS takes
       about 105 ps, so the fold loop missed by about 65 ps in LVT.
     - serious
     - Map flops and the loop's offset path SLVT from synthesis on.
     - Placed timing at SS of the trial netlist, and the SLVT share script.
   * - R8
     - Equal thirds of the width left no room for the map between the
       snapshot columns.
     - serious
     - Regions sized from their areas, history macros north of the map.
     - Placed layout picture and the floorplan check in CI.
   * - R9
     - The drain check compared the free count with its reset value, which
       folds change.
     - serious
     - At drain, the free registers are those that no retirement-map entry
       refers to.
     - The drain check in every run, seen to fail on a planted leak.
   * - R10
     - The group limit held only ``dec_ready``, so accepted groups could be
       renamed with live tags.
     - minor
     - REN advances only below the limit, from registered state.
     - ``test=stall``: commit held until 32 groups are in flight.
   * - R11
     - The clock-slew target was stated at the typical corner only.
     - minor
     - The tree meets the SDC's limit at the slow corner, and an own script
       reads every corner and mode.
     - Clock-slew script on the final layout.
   * - R12
     - The flop count was taken as 9,000 where the state comes to about
       10,000.
     - minor
     - The die is set from the first synthesis and again at freeze.
     - First-synthesis count in the runs table, utilization script at
       freeze.
   * - S1
     - How a sync commits was undefined. If only the fold commits, it can
       release the sync's source register before the sync reads it. If both
       commit apart, a flush between them loses the sync's register.
     - serious
     - A sync and its fold commit as one record in one lane, with write and
       allocate set, after the sync has written its register.
     - ``test=fold`` with sync records held back, and a flush while a sync
       record waits (``test=flush``).
   * - S2
     - After a redirect the group-end flag stayed on the group's last lane,
       so the in-flight count leaked until renaming hung.
     - serious
     - The group-end flag is on the last surviving record, the branch's
       after a redirect, also when it commits in the redirect's cycle.
     - ``test=redirect``: 40 redirects without a flush, then the in-flight
       count and a full-limit run.
   * - S3
     - A wrong-path group could reach dispatch in the cycle after the
       redirect, with no rule for who discards it or for its credit.
     - serious
     - ``rdr_valid`` clears the output flops at its edge. A group shown in
       the redirect's cycle is discarded by dispatch, which returns its
       credit.
     - ``test=redirect``: the scoreboard fails on any cancelled group shown
       after the redirect's cycle, and on a lost credit.
   * - S4
     - A reset of one domain cleared held address and data while the other
       domain still sampled them, so a write could land partly cleared.
     - serious
     - Held address, write data and read data sit in flops without reset,
       changed only while their request or acknowledge is low.
     - ``test=reset_reg`` and ``test=reset_core``: a reset in each cycle of
       a GROUP_LIMIT write, which must land whole or not at all.
   * - S5
     - Segmented free-list picking let one lane starve with hundreds of
       registers free.
     - serious
     - The picker refills every lane from the whole free vector.
     - ``test=stall``: lane-0-only groups writing all 32 registers with
       commit stopped.
   * - R13
     - At six lanes four ops a cycle are two thirds of full load, so if power
       follows the ops the ratio at four ops is at least 67% for any idle
       power, against 60%.
     - serious
     - Eight lanes, with 24 macros as the requirements count. The ratio then
       fits while idle power stays under about 20% of full load.
     - Own check ``power_ratio`` on the final layout.
   * - R14
     - A flop behind a closed clock gate cannot take its synchronous reset.
       With enables from traffic alone, a reset from a random state leaves
       ``dsp_valid`` high, GROUP_LIMIT and the tags at stale values, and a
       release stage that frees a register which reset has mapped again.
     - serious
     - Every gate in the core domain opens while the core reset is asserted,
       the retirement-map entry gates included.
     - ``test=reset_core`` and ``test=reset_both`` from a random start state,
       and the four-state reset check.
   * - R15
     - A register that takes an input in its own cycle cannot sit behind a
       gate enabled from registered state. A redirect in a quiet unit, with
       32 groups in flight and no commits, would not be captured.
     - serious
     - The redirect capture, ``dec_ready``, the credit counter, the stall
       event, the commit lanes and the synchronisers stay on the
       free-running clock.
     - ``test=redirect`` with redirects at the group limit and decode idle.
   * - R16
     - The plan gave no enable terms. An enable from changes of the free
       vector alone misses a commit that clears an allocation valid bit, a
       flush with decode idle, and releases that leave the pick queues full.
     - serious
     - The specification lists each gate's enable terms.
     - ``test=flush``: lone commits with decode idle in 22 of the 24 groups
       of 16 registers (every group up to p351), then a flush or redirect, with the live-register and
       drain checks. ``test=stall``: the in-flight limit at 32, 31 and 2.
   * - R17
     - One gate for the whole output stage would clock every lane's data
       flops at four ops a cycle, which takes up most of the margin of the
       60% ratio.
     - minor
     - Each lane's payload is gated by its own valid bit behind the stage
       gate, and a gate takes at most 64 register bits.
     - Own check ``power_ratio`` on the final layout.
   * - L1
     - The register bridge's command and response gates took ``scan_mode``
       in their functional enables, which were therefore 0 in every test
       mode. The 76 registers behind them shifted through the test enable
       but never captured, which lost their stuck-at coverage, and the timer
       found them unclocked in ``shift`` (``scan_out[2]`` to
       ``scan_out[5]``).
     - serious
     - The bridge's state registers hold the handshake idle in test, and
       neither gate's enable takes ``scan_mode``. No clock gate's functional
       enable may be constant in either mode.
     - Flow check ``clock_gates:enable`` in both modes, ``constrained`` in
       the whole sign-off run signoff-9, and ``test=regport``,
       ``test=reset_reg``, ``test=reset_core`` and ``test=reset_both`` on the
       RTL and netlists in the same run.
   * - L2
     - The specification gave the functional ports no budget in ``shift``
       and the scan ports none in ``func``, yet every port needs a delay in
       every mode to be constrained.
     - minor
     - Every port has a budget in both modes, 40% of the period of the
       clock that it is timed to (Timing budget).
     - ``sdc`` and ``constrained`` in the whole sign-off run signoff-9.
   * - F0
     - The whole sign-off run did not repeat on a slower machine. Its timing
       audit of ``func`` at SS, one single-threaded session that ``clocks``,
       ``sdc``, ``constrained`` and ``exceptions`` share, ran past the
       default time-out of an hour, so those four checks failed.
     - serious
     - The configuration multiplies every time-out by four (``patience``).
       The README gives the audit's time and the whole run's.
     - Release run release-1.0.1, from a clean clone.
   * - F1
     - The scan bypass of the core reset synchroniser was an inferred
       multiplexer. Synthesis built it as an OA222 with a redundant
       consensus term, so ``rst_n`` reached the core registers past the
       synchroniser, and sign-off listed an ``other`` crossing that it
       cannot verify.
     - serious
     - The bypass is an inverter and an AO22 from the kit, instantiated in
       the synchroniser and kept by synthesis and layout, as the clock gate
       is. With ``scan_mode`` at 0 the port reset is blocked, and the
       ``reset`` scheme alone describes the crossing.
     - ``crossings`` without the ``other`` entry, the reset runs on the final
       netlist and own check ``reset_x``, in the whole sign-off run
       signoff-10 and the release run release-1.1.
   * - F2
     - The hand-off constraints sourced the sign-off installation's helper
       by its path to set the port budgets' reference, so the core could not
       read them without that installation.
     - serious
     - The hand-off constraints hold every port delay as a figure, one file
       for each mode and corner (integration notes, Hand-off constraints).
     - Own check ``handoff_sdc`` in ``make handoff-compare``, run
       release-1.0.1.
   * - F3
     - The worst clock-pin slew at SS, 91.3 ps against 100 ps, was at a
       leaf below a clock gate whose ICGx1 drove one root buffer for
       registers spread over up to 140 um. The clock pins of 11 snapshot
       macros stood 12 to 36 um from their leaf buffer.
     - minor
     - After the tree's repair, each gated clock net slower than 60 ps at
       SS gets a larger driver, and one still slow at BUFx12f is split into
       groups of 40 um, each with a copy of the driver. The macros' clock
       buffers stay: they see 36 to 39 ps of slew, and every SRAM path of
       release 1.0 keeps at least 67 ps of setup and 73 ps of hold slack
       (run record Power and cell recovery, Trials).
     - Own check ``clock_slew`` at every corner, in the whole sign-off run
       signoff-10 and the release run release-1.1.
   * - F4
     - Global routing of the release build ended with 1,243 overflowing
       tracks in release 1.0 and 1,260 in release 1.1, 602 of them
       horizontal in the east snapshot column, and detailed routing went
       ahead.
     - minor
     - Open at 435 tracks. The map's flops lie in the lower middle of the
       core and their read ports and fold logic spread east across the east
       column, so the column stood inside the densest horizontal traffic. The
       column is now split into two abutted halves at the ends of its span.
       Seven arrangements went to global route and none ended without
       overflow. The halves gave the fewest tracks at a setup slack no worse
       than release 1.1's (run record Lanes' path and clock tree, Macro
       arrangements). What remains is horizontal, 206 tracks across the
       cleared middle of the column's span and over the map, 129 at the two
       halves and 25 at the west column. The flow checks accept 435 tracks
       (``accepted_overflow``) and fail one more.
     - Flow check ``global_route:overflow``, the overflow table by region,
       router violations, DRC and ``routing`` in the release run
       release-1.2.
   * - F5
     - The README did not say what sign-off leaves unchecked: random
       simulation for part of equivalence, the DRC windows and the reset's
       ``other`` crossing.
     - minor
     - The README's open list names them.
     - Run release-1.0.1, whose report shows all three.

   * - F6
     - ``runs/signoff.csv`` held the figures of run signoff-10 on commit
       3ceab1b, a layout with 3,820 more cells, so release 1.1's record check
       compared it with another layout, within its tolerance.
     - minor
     - The record is written by a whole ``--record`` run on the layout of
       the release commit, and committed before the release run.
     - The record check of the release run release-1.2, against the figures
       of run signoff-13 on the same layout.
   * - F7
     - Release 1.1 spent 1.65 mW more standard-cell power at full load than
       release 1.0, 1.79 mW of it in the clock tree, whose 571 BUFx16f stood
       where release 1.0 had 2. The cause was not traced before the release.
     - serious
     - The tree builder starts every sub-tree behind a clock gate with the
       root cell. Release 1.0 lost them to a repair round that its estimates
       let it keep, and release 1.1 kept them when the same round was undone.
       The clock-tree stage now gives those roots the smallest clock buffer
       after the build, and sizes up the ones whose edges turn slow (run
       record Lanes' path and clock tree, Where the BUFx16f cells stand).
     - ``make power-classes`` and ``make port-skew`` in the release run
       release-1.2.
   * - F8
     - The whole run signoff-12 on the first layout of release 1.2 missed
       setup at SS by 1.65 ps, from ``dec_uop[454]`` to its input register,
       where the flow's final report gave +2.2 ps. The repair on the routed
       layout read the constraints before extraction, so their port
       reference register was not sign-off's, and the decode inputs had
       8.3 ps more in the flow.
     - serious
     - The repair on the routed layout and the final report extract first
       and read the constraints again, so that they pick the reference on
       the extracted wires (run record Lanes' path and clock tree, The port
       budgets' reference register).
     - ``slack`` in the whole run signoff-13 and the release run
       release-1.2.
   * - G1
     - The plan's first draft blamed the map's read crossbar for all 17,897
       repair cells. By driving unit the retirement map takes 22.3%, the map
       table 20.5%, dependency checking 17.3%, the free list 9.6% and
       checkpoints 9.4%. The clock tree and crossbar together cannot reach
       40.2 mW.
     - serious
     - The plan names the repair cells by unit, release 1.1's recovery
       targets stay listed as missed, and release 1.2 must spend no more
       standard-cell power at full load than release 1.0.
     - Repair report by unit and power by class of each candidate (run
       record Lanes' path and clock tree) and of the release run
       release-1.2.
   * - G2
     - A macro move can shift the overflow rather than remove it. Vertical
       overflow lies east of the column too, and the lanes' bands fill the
       full height, so no column position is clear of every lane.
     - serious
     - Arrangements are judged by the router's overflow by region and
       direction over the whole core, not by a count of crossing nets.
     - Global route of each candidate, by region and direction (run record
       Lanes' path and clock tree, Macro arrangements).
   * - G3
     - Compacting the snapshot macros puts more SRAM current into fewer
       bump cells, with 1.45% of drop against 2.4% at full load.
     - serious
     - Each candidate's static drop at the specification's macro power is
       estimated before it is chosen (``make ir-estimate``), and only
       orientations that the macro grid connects are used.
     - IR estimate of each candidate and sign-off's ``ir`` in the release
       run release-1.2.
   * - G4
     - A register copy of the map for each group of lanes must still take
       every lane's write in the same cycle, so it moves the long wire into
       the one-cycle fold loop, and a 672-bit copy takes most of the 446 um2
       left under 57% utilization.
     - serious
     - Copies are weighed only outside the fold loop, against utilization,
       SLVT share and clock power. At global route of the chosen
       arrangement only five endpoints miss setup, all in the fold loop or
       at a clock gate's enable, so no copy was made.
     - Failing endpoints at global route (run record Lanes' path and clock
       tree, Register copies) and own checks ``utilization`` and
       ``slvt_share`` in the release run release-1.2.
   * - G5
     - Removing the BUFx16f could bring back the late, wide tree that put
       port registers 44.3 ps before their mean against the 45 ps limit.
     - serious
     - Each tree is judged on its tree, delay and hold buffers together and
       on the port-register skew at SS by a kept script
       (``make port-skew``), on the clock-tree and global-route stages and
       on the final layout.
     - ``make port-skew`` on each tree (run record Lanes' path and clock
       tree) and ``clocks`` in the release run release-1.2.

Release review of 1.2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F9
     - The release run release-1.2 ran in a clone with no locked
       specification folder beside it, so sign-off's ``lock`` check reported
       itself not applicable.
     - serious
     - The release runs from a clean clone with the specification's locked
       folder beside it, as in CI's checkout, and the release record gives
       the result of ``lock``.
     - ``lock`` in the release run release-1.3.
   * - F10
     - The release run's own checks were stopped before they ended, and the
       README's figures of the own checks came from a build in the working
       folder.
     - minor
     - The release record takes its own checks from the release run itself.
     - The own checks in the release run release-1.3.

Review of the plan for release 1.3
----------------------------------

The plan adds a field of spare cells and a metal revision field in ID, so
that a functional fix after tape-out can change metal only.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - A spare scan flop with its clock tied low stops the flow. Scan
       stitching stops on ``some scan flops are on neither clock`` and the
       restitch on ``the chains do not hold every scan flop once``. The
       floorplan check's ``scan_chains`` fails on the flops outside any
       chain, and a dont_touch flop stops the tree builder.
     - serious
     - Every spare's name starts with ``spare_``. Scan stitching, the
       restitch, the chain checks, the clock-gate sizing, the flow checks
       and the tree builder leave the spares out by that prefix.
     - ``make final`` with the spare flops, the flow checks and the
       floorplan check in CI, and the whole run signoff-14.
   * - H2
     - Synthesis flattens the wrapper and removes every TIEHI whose output
       nothing reads. A change of revision would then need a new cell, which
       sign-off's ``frozen`` check with the base layers kept rejects, and the
       repair could rebuild the logic that reads the bits.
     - serious
     - Both cells of each pair and the bit nets are kept. The wrapper is
       synthesized apart and stays a black box in the block's synthesis. The
       cells are dont_touch in the layout and are counted in the synthesized
       netlist and at every stage.
     - The spare report on ``synth.v`` and on every stage, its bad case with
       one TIEHI missing, and ``make revision-compare``.
   * - H3
     - The locked bench expects ID to read {0x5245, 0x00, LANES} in four
       places, so the first metal revision fails ``bench`` and ``gatesim``
       on its own RTL and netlists.
     - serious
     - The metal-only change after release 1.3 lifts the lock on the bench
       and model and sets it again at its release. The bench then takes the
       expected revision from the RTL parameter.
     - The release run of that change, not yet run.
   * - H4
     - A spare flop joined to the nearest clock-tree leaf takes whatever
       gated clock runs there, and near the register port the nearest leaf
       may carry ``clk`` rather than ``reg_clk``.
     - serious
     - Each group has its own clock gate, and spare clock buffers stand on
       the free-running tree of each clock. The spare report gives each
       group's distance to them and to the nets of each gated sub-tree.
     - The spare report on the final layout in the whole run signoff-14.
   * - H5
     - The flow checks accept 435 tracks of global-route overflow and fail
       one more. The tie nets add horizontal demand on M2, and fixed cells
       shift the placement.
     - serious
     - The groups stay out of the gcells that overflowed in release 1.2's
       global route, and each arrangement of groups is judged at global
       route.
     - Global route of each arrangement, by region and direction (run record
       Spare field).
   * - H6
     - The plan stated the reach per axis. An inserted gate needs a wire in
       and a wire out, and a reach for every standard cell cannot hold with
       the map flops left out.
     - minor
     - The reach is a Manhattan distance per leg, and its cost is 2r of wire
       and the gate that drives it. The exempt cells are named.
     - ``make wire-delay`` and the spare report.
   * - H7
     - The plan's bound on cells left out the 16 tie cells and the read gates
       for ID bits [15:8].
     - minor
     - The bound counts them, and ``make cell-classes`` counts them apart.
     - ``make cell-classes`` in the release run release-1.3.
   * - K1
     - A reset that falls just before a ``reg_clk`` edge reaches some bridge
       flops inside their setup time and others outside it. With ``rst_n``,
       ``reg_ack`` can rise while the request stays up, so the next access is
       never captured and is acknowledged with the previous one's response.
       With ``reg_rst_n``, the request can rise while the held command keeps
       the previous access, which the core then performs again. No
       zero-delay simulation shows either.
     - serious
     - ``u_core_reset`` samples ``rst_n`` on ``clk``. Only ``reg_ack`` takes
       the bridge's asynchronously cleared core-reset synchroniser, and the
       command, request and response follow ``reg_clk`` flops alone. Every
       other flop that a reset reaches between edges is one that it clears.
     - ``make reset-reach`` on the synthesized and final netlists, which
       fails the netlist of release 1.3, ``make register-access``, and the
       whole run signoff-16 on the new layout.
   * - K2
     - The layout of the reset mend drew 9.726 mW in the clock-tree class at
       full load, over the bar of 9.455 mW that releases 1.2 and 1.3 met. The
       tree builder and its repair weighed data paths that miss setup by
       about 300 ps before repair, so the placer's draw decided which
       sub-trees got larger buffers and which repair round was kept, as in
       F7.
     - serious
     - Both trees are built and repaired without timing, and their leaves
       aim at 55 ps. The own check ``clock_tree_power`` holds every layout
       to the bar (run record Clock-tree power after the reset mend).
     - The own check ``clock_tree_power``, which fails the layout of 3e712f8,
       on the new layout in run signoff-17.
