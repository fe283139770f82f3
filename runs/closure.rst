Closure
=======

The whole run signoff-8c on commit 27d3999 ended in SIGNOFF OPEN, with
``sdc`` and ``constrained`` on rows of the pending list. Run signoff-9 on
commit f24ebc5, from a clean clone with an empty build folder and an empty
home directory, ends in SIGNOFF PASS. This record gives the two causes, the
fixes and the figures before and after.

Before
------

Run signoff-8c, sign-off 1.6d, on the layout of commit 0961567::

    OPEN  constrained  15 of 19 items passed, 2112 s
            fail endpoints/func: 8 endpoints are unconstrained: scan_out[2], scan_out[3], scan_out[4], scan_out[5], ...
            fail endpoints/shift: 4 endpoints are unconstrained: scan_out[2], scan_out[3], scan_out[4], scan_out[5]
    OPEN  sdc          21 of 23 items passed, 2113 s
    SIGNOFF OPEN sheave_ren (not signed off): 28 passed; open: sdc, constrained

The other failing items were ``sdc`` input and output delays in ``shift``
and ``constrained`` input and output delays in ``func``.

Causes
------

The register bridge's command and response gates took ``scan_mode`` in
their functional enables (review finding L1). Both enables were therefore 0
in every test mode. The 76 registers behind the gates shifted through the
test enable but never captured, and the timer took each gate as shut in
``shift``. The chains that start or end in those registers read as
unconstrained, which is the fault that the two ``tool:`` rows had blamed on
the command.

The specification's limits gave the functional ports no budget in ``shift``
and the scan ports none in ``func`` (review finding L2). The constraints
could not give every port a delay in every mode without a delay that no
limit named.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 4b48751
     - The specification's limits give every functional port 40% of the
       shift period in ``shift``, the scan ports 40% of their clock's period
       in ``func``, and a goal of at most 30,113 um2 for ``die_area_um2``.
   * - 4b85ff2
     - The bridge's gate enables no longer take ``scan_mode``. The state
       registers still hold the handshake idle in test.
   * - b245d74
     - The floorplan fixes the core at the freeze outline, 139.914 um by
       209.790 um, instead of sizing it from synthesis.
   * - c4b730b
     - The flow checks fail a clock gate whose functional enable is constant
       in either mode. On the RTL before 4b85ff2 the check names the two
       bridge gates in ``shift``, and it fails its bad case.
   * - 20f429c
     - The functional constraints give the scan ports 40% of their chain's
       clock period. Every pending row but the flow check's
       ``unstitched_scan`` row goes.
   * - f24ebc5
     - The own check ``shift_gates``, which stood in for the ``tool:`` rows,
       goes with its case.

A run of ``sdc`` and ``constrained`` alone, on the tree that commit 20f429c
holds, passed both (19 of 19 and 23 of 23 items, 46 minutes).

After
-----

Run signoff-9, ``make signoff SIGNOFF_FLAGS=--record`` on commit f24ebc5::

    PASS  slack        39 of 39 items passed, 582 s
    PASS  ir           2 of 2 items passed, 1197 s
    PASS  mutants      2 of 2 items passed, 2698 s
    PASS  clocks       16 of 16 items passed, 2813 s
    PASS  constrained  19 of 19 items passed, 2813 s
    PASS  sdc          23 of 23 items passed, 2814 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sheave_ren: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own-checks: 7 passed, 0 failed

``make signoff`` took 54 minutes, 47 of them in the command at ``-j 4`` and
the rest in the own checks. ``make final`` before it, at eight threads, took
6 minutes 32 seconds, and its final DEF and synthesized
netlist are byte for byte those of a build in a working checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8c, 27d3999
     - signoff-9, f24ebc5
   * - Verdict
     - OPEN, 28 passed
     - PASS, 29 passed
   * - Setup slack (ps)
     - +10.5
     - +9.1
   * - Hold slack (ps)
     - +10.4
     - +9.0
   * - Clock-pin slew at TT (ps)
     - 35.3
     - 36.4
   * - Port skew at SS (ps)
     - 28.2
     - 31.6
   * - IR drop, VDD and VSS
     - 1.31%, 1.49%
     - 1.33%, 1.46%
   * - Power at full load (mW)
     - 78.1
     - 77.2
   * - SRAM power (mW)
     - 32.4
     - 32.5
   * - Synthesized cells
     - 83,632
     - 83,027
   * - Placed cells
     - 111,111
     - 110,686
   * - Utilization (own check)
     - 56.38%
     - 55.72%
   * - SLVT share (own check)
     - 21.62%
     - 19.35%
   * - Clock-pin slew at SS (own check, ps)
     - 84.5
     - 91.3
   * - Idle and four ops over full load (own check)
     - 6.5%, 57.5%
     - 6.5%, 58.1%

The die stays at 142.074 um by 211.950 um (30,112.6 um2). The worst setup
path moved from the DEP micro-op flop and the chain sum to a history
macro's read data into a map entry (``u_checkpoint.g_history[7]`` to
``u_map.g_entry[22]``), at +9.1 ps at SS. The worst hold path is a decode
input into the skid buffer at FF, at +9.0 ps. Global routing ended with an
overflow of 1,243 tracks, mostly on M6, and detailed routing with no
violation. The flow's own final report gave setup +5.7 ps at SS and hold
+11.6 ps at FF.

The idle run's gated clocks are now checked by the own check ``gate_idle``
(0 of 103 pulsed in 3,179 idle cycles), which fails each of the surviving
mutants 1, 95 and 99. Sign-off's mutant figures are unchanged at 26 of 30
and 17 of 20.

Unchecked
---------

The sign-off command found no antenna rules in the kit, froze nothing, and
had no hardened block or planted fault to judge. Its DRC deck ran on 66 of
the die's 330 windows, and 72,925 markers lie in rules that stock blocks
also break. Equivalence rests on 20,000 random cycles for 1,342 of its 35,344
compare points. SRAM timing, power and IR drop rest on typical-only models.
