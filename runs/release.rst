Releases
========

Release 1.3
-----------

Release 1.3 adds the metal revision field in ID and the spare field to
release 1.2's design at the same outline, pins, constraints and locked bench
and model (Sheave-REN design review, H1 to H7; run record Spare field). Its
layout is that of commit a71db38. The whole run signoff-14 on commit 42e55dd,
the same layout, passed with ``--record``, 29 checks, ``lock`` among them,
and wrote ``runs/signoff.csv``, which the release commit b806107 holds.

The release was built from a clean clone of commit 42e55dd, beside the
specification's locked folder as in CI's checkout, with an empty build
folder and an empty home directory, at eight threads. The hand-off targets
ran in that clone beside run signoff-14. The clone then moved to b806107,
which adds only the record, the run record and documents, and ``make final
gds`` rebuilt nothing. The sign-off command ran at ``-j 4``. While it ran,
run signoff-14's own checks showed that the clock-slew check stopped at the
spare clock buffers' open outputs, and before the release run's own checks
began the clone moved to fab23da, the release commit, which changes only
that check. Every input that sign-off lists in its report has the same
content at both commits.

Run
~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make final gds`` at 42e55dd
     - final layout, byte for byte that of the build of commit a71db38 in
       the working folder that run signoff-14 signed off
     - 5 min 25 s
   * - ``make handoff`` at 42e55dd
     - every view, and the constraints of both modes at three corners
     - 39 s
   * - ``make handoff-compare`` at 42e55dd
     - models and flat timing compared at SS and FF, every hand-off port
       delay equal to the project's, and the bad case failed
     - 40 s
   * - ``make handoff-power`` at 42e55dd
     - 2.965, 25.730 and 44.148 mW of standard-cell power at idle, four ops
       and full load, and 1.71% and 1.72% of drop at 1.25 times full load
     - 27 min 9 s
   * - ``make cell-classes`` and ``make power-classes`` at 42e55dd
     - 110,894 cells, and a clock-tree class of 9.229 mW at full load
     - 31 s and 5 min 44 s
   * - ``make signoff SIGNOFF_FLAGS=--release``, from b806107, own checks
       at fab23da
     - SIGNOFF PASS, 30 passed, ``lock`` and ``record`` among them, and the
       own checks 8 of 8
     - 81 min 14 s, 68 min 42 s of it the sign-off command

The record check found all 19 figures equal to those that run signoff-14
wrote on the same layout. The ``lock`` check compared the locked bench,
model and limits with the specification's locked folder beside the clone
and found none of its 9 files missing or changed. The timing audit of
``func`` at SS ended at 4,149 s.

Own checks of the release run::

    CHECK power_ratio PASS idle=6.8%,half=58.4%
    CHECK utilization PASS 56.44%, freeze 56.0%
    CHECK slvt_share PASS 20.39%
    CHECK clock_slew PASS 67.6ps
    CHECK scan_shift PASS 16/16
    CHECK reset_x PASS 0/236
    CHECK gate_idle PASS 0/103 gated clocks pulsed in 3179 idle cycles
    CHECK spare_report PASS final: 160 groups, farthest 14.1 of 15 um (inverter_1), 0 changes, 8/8 revision pairs

The layout files have these SHA-256 hashes, the same as the working
folder's build that run signoff-14 signed off.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``final.def``
     - ``553a933ab49ad57b24218e0b8aa32c2cc23e49c16993429d2a7fc43fce260606``
   * - ``final.odb``
     - ``731372bdfe90d10192d4864cc5d3bf7fca82ee9166e8815b658134700053ffa6``
   * - ``final.v``
     - ``d5a18b63e8371f24b4c558efb549f7b0b0793be9e49336cfe481995b3a592c3b``
   * - ``final.gds``
     - ``ec505cb290fd7a50f5297a0b4e913be1b3b0f8b32bb41fc873c280c10ffe4046``

Report lines of the release run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  rtl          7 of 7 items passed, 2120 s
    PASS  clocks       16 of 16 items passed, 4147 s
    PASS  sdc          23 of 23 items passed, 4149 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sheave_ren: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table:: Figures against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup slack
     - +7.0 ps
     - +10.5 ps
   * - Hold slack
     - +11.4 ps
     - +10.9 ps
   * - Worst clock-pin slew at SS (own check)
     - 69.4 ps
     - 67.6 ps
   * - Clock-pin slew at TT
     - 39.0 ps
     - 40.5 ps
   * - Port-register skew at SS
     - 22.0 ps
     - 39.0 ps
   * - Static drop at full load, VDD and VSS
     - 1.31%, 1.36%
     - 1.30%, 1.32%
   * - Sign-off's power at full load
     - 76.7 mW
     - 76.7 mW
   * - Cells in the final layout
     - 108,837
     - 110,894, 2,412 of them spares
   * - Idle and four ops over full load
     - 6.2%, 57.9%
     - 6.8%, 58.4%

Unchecked
~~~~~~~~~

Equivalence with the RTL proves 34,008 of 35,344 compare points, and the
other 1,336 rest on 20,000 random cycles. The DRC deck ran on 66 of the
die's 330 windows. No metal-only change was tried on the layout.

Release 1.2
-----------

Release 1.2 is a new layout at the outline, pins and RTL of release 1.1. The
sub-trees behind clock gates start with the smallest clock buffer, the east
snapshot column stands as two abutted halves at the ends of its span, and
the repair on the routed layout picks the port budgets' reference register
on extracted wires (Sheave-REN design review, F4, F7 and F8; run record
Lanes' path and clock tree). The whole run signoff-12 on commit 2110fcf
failed ``slack`` by 1.65 ps at one decode input and was stopped. The whole
run signoff-13 on commit 074ac7e passed with ``--record``, 28 checks, and
wrote ``runs/signoff.csv``, which commit a90e735 holds.

The release was built from a clean clone of commit c0ff30b with an empty
build folder and an empty home directory, at eight threads. That commit has
the same flow, constraints and RTL as a90e735, which adds only the record and
documents, and the clone was moved to a90e735 before anything else ran. The
sign-off command ran at ``-j 4``, with the hand-off targets beside it.

Run
~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make final gds``
     - final layout, byte for byte that of the builds of commit 074ac7e in
       the working folder and in run signoff-13
     - 6 min 47 s
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 29 passed; the own checks were stopped, as described
       below
     - 85 min 29 s for the sign-off command
   * - ``make handoff``
     - every view, and the constraints of both modes at three corners
     - 41 s
   * - ``make handoff-compare``
     - models within 0.7 ps of flat timing, every hand-off port delay equal
       to the project's, and the bad case failed
     - 42 s
   * - ``make handoff-power``
     - 2.716, 25.553 and 44.226 mW of standard-cell power at idle, four ops
       and full load
     - 28 min 57 s
   * - ``make cell-classes`` and ``make power-classes``
     - 108,837 cells, and a clock-tree class of 9.125 mW at full load
     - 32 s and 6 min 14 s

The record check found all 19 figures equal to those that run signoff-13
wrote on the same layout. The sign-off command took 85 min 29 s, most of it
in the timing audit of ``func`` at SS, which ended at 5,129 s. The ``lock``
check had no lock to compare in the clean clone and reported itself not
applicable.

The project's own checks also ran on the build of commit 074ac7e in the
working folder, the same layout byte for byte, and passed 7 of 7.

::

    CHECK power_ratio PASS idle=6.2%,half=57.9%
    CHECK utilization PASS 55.25%, freeze 56.0%
    CHECK slvt_share PASS 19.97%
    CHECK clock_slew PASS 69.4ps
    CHECK scan_shift PASS 16/16
    CHECK reset_x PASS 0/236
    CHECK gate_idle PASS 0/103 gated clocks pulsed in 3179 idle cycles

The release run's own checks, which ``make signoff`` starts after the
sign-off command, were stopped before they ended, so the figures above come
from the working folder's build.

The layout files have these SHA-256 hashes.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``final.def``
     - ``16b35ec5ff6897f41d036bf82692bf3eb3ce2e8a6daf0361dcfa3fc0573a245f``
   * - ``final.odb``
     - ``e45d745b189489e6ac67df0cd1721add7644178f60993f19eb8318cfbfd45643``
   * - ``final.v``
     - ``33152de6b64049818a487a1154d7fc490f6e1e616a1e46ed642e9746dd8e66ed``
   * - ``final.gds``
     - ``3963028d73e4e3517cdf14bcdccbbf91f673e7075432dffe677cd3e2cc3434e7``

Report lines of the release run::

    PASS  slack        39 of 39 items passed, 1329 s
    PASS  mutants      2 of 2 items passed, 3586 s
    PASS  clocks       16 of 16 items passed, 5127 s
    PASS  sdc          23 of 23 items passed, 5129 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sheave_ren: 29 passed; not applicable: lock, frozen, antenna, levels, faults

.. list-table:: Figures against releases 1.0 and 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Setup slack
     - +9.1 ps
     - +9.8 ps
     - +7.0 ps
   * - Hold slack
     - +9.0 ps
     - +11.4 ps
     - +11.4 ps
   * - Worst clock-pin slew at SS (own check)
     - 91.3 ps
     - 88.1 ps
     - 69.4 ps
   * - Clock-pin slew at TT
     - not read
     - 31.3 ps
     - 39.0 ps
   * - Port-register skew at SS
     - 31.6 ps
     - 24.5 ps
     - 22.0 ps
   * - Static drop at full load, VDD and VSS
     - not read
     - 1.31%, 1.45%
     - 1.31%, 1.36%
   * - Sign-off's power at full load
     - 77.152 mW
     - 78.9 mW
     - 76.7 mW
   * - Cells as placed
     - 110,686
     - 106,273
     - 108,837
   * - Idle and four ops over full load
     - 6.5%, 58.1%
     - 7.3%, 58.8%
     - 6.2%, 57.9%

Unchecked
~~~~~~~~~

Sign-off reports two things as unchecked: 1,341 of the 35,344 compare
points of equivalence rest on 20,000 random cycles, and the DRC deck ran on
66 of the die's 330 windows. Global routing overflowed by 435 tracks before
detailed routing cleared it (Sheave-REN design review, F4). The cell count is
over release 1.2's own target.


Release 1.1
-----------

Release 1.1 is a new layout at the outline and pins of release 1.0. The
reset synchronisers' scan bypass is built from kit cells (Sheave-REN design
review, F1), the slow clock nets behind clock gates get larger or split
drivers (F3), and the scan chains run in clock-tree leaf order. The
clock-tree stage also delays the leaves of early port registers, which this
layout did not need (run record Power and cell recovery, Trials). The whole
run signoff-10 on commit 3ceab1b wrote ``runs/signoff.csv`` with the new
figures, but failed ``electrical`` on the ``scan_mode`` net of the reset
bypasses, which commit 22414f1 buffers. Its own check ``scan_shift`` failed
too, because the next build rewrote the chain list while the check ran. The
check passed on that layout's trial build and passes in this release. The
release was then built and signed off from a clean clone of commit 22414f1
with an empty build folder and an empty home directory, at eight threads for
the flow and ``-j 4`` for the sign-off command. The hand-off targets ran
beside the sign-off command, and other jobs shared the machine.

Run
~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make final gds``
     - final layout, byte for byte that of a build of the same commit in
       the working folder
     - 6 min 28 s
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 30 passed, own checks 7 passed, 0 failed
     - 80 min 53 s
   * - ``make handoff``
     - every view, and the constraints of both modes at three corners
     - 39 s
   * - ``make handoff-compare``
     - models within 0.6 ps of flat timing, then a failure of the hand-off
       constraint check on ``dsp_valid`` at SS, described below
     - 11 s
   * - ``make handoff-compare`` at commit 04607e1, in the same folder
     - models within 0.6 ps of flat timing, every hand-off port delay equal
       to the project's, and the bad case failed
     - 35 s
   * - ``make handoff-power``
     - 3.315, 27.145 and 46.279 mW of standard-cell power at idle, four ops
       and full load
     - 26 min 45 s
   * - ``make cell-classes`` and ``make power-classes``
     - 106,273 cells, and classes that add up to the power reports
     - 27 s and 5 min 3 s

The sign-off command took 66 min 13 s of ``make signoff``, and its timing
audit of ``func`` at SS ran for about 46 minutes. The record check found all 19
figures within 2% of those that run signoff-10 wrote on the layout before
the scan_mode chain (a slack within 2% of the period).

The first ``make handoff-compare`` failed its hand-off constraint check on
one row. At SS in ``func``, ``dsp_valid`` had 52.584 ps of setup slack under
the hand-off constraints, where the check expected 59.977 ps, the project's
69.638 ps less the 9.661 ps of common-path credit of its worst path. Without
the credit, another launch register becomes that port's worst, and the
project's constraints give it exactly 52.584 ps. The check had derived the
expected slack from the wrong path, so commit 04607e1 times the ports a
second time with the credit off and compares with that. The constraint
files were right, and ``make handoff-compare`` at that commit, on the same
build, passed.

The layout files have these SHA-256 hashes. Sign-off's ``electrical`` and
``slack`` alone had passed on the build in the working folder before the
release run started.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``final.def``
     - ``e00add5bc18433271fbcf24236172462fd943d1d0b6828cc1415433c66e01126``
   * - ``final.odb``
     - ``a9cde13677dddc064816464127f16dc651a3e28a48fc5e6f33f329c824fbce60``
   * - ``final.v``
     - ``f372ad921052eb4e8dbc7071d2c00aeae786a814de1d6fb178e2badf026fdb03``
   * - ``final.gds``
     - ``ca9343c8441aec43f7c7c17f531d12dde9173e01d2a6935a941a0ebb9684682d``

Report lines of the release run::

    PASS  mutants      2 of 2 items passed, 3467 s
    PASS  clocks       16 of 16 items passed, 3971 s
    PASS  sdc          23 of 23 items passed, 3973 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sheave_ren: 30 passed; not applicable: frozen, antenna, levels, faults
    CHECK power_ratio PASS idle=7.3%,half=58.8%
    CHECK clock_slew PASS 88.1ps
    CHECK scan_shift PASS 16/16
    own-checks: 7 passed, 0 failed

.. list-table:: Figures against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack
     - +9.1 ps
     - +9.8 ps
   * - Hold slack
     - +9.0 ps
     - +11.4 ps
   * - Worst clock-pin slew at SS (own check)
     - 91.3 ps, below a clock gate
     - 88.1 ps, at the root buffer's input
   * - Port-register skew at SS
     - 31.6 ps
     - 24.5 ps
   * - Sign-off's power at full load
     - 77.152 mW
     - 78.9 mW
   * - Cells as placed
     - 110,686
     - 106,273
   * - Idle and four ops over full load
     - 6.5%, 58.1%
     - 7.3%, 58.8%

The final netlist is equivalent to the RTL of release 1.0 (commit 500c110)
with ``scan_mode`` and ``scan_en`` held low. The equivalence check proved
it on the final netlist of the working folder's build, with these hashes,
and its reference written from that RTL in place of the current one.

Unchecked
~~~~~~~~~

Sign-off reports two things as unchecked: 1,339 of the 35,344 compare
points of equivalence rest on 20,000 random cycles, and the DRC deck ran on
66 of the die's 330 windows. Global routing overflowed by 1,260 tracks
before detailed routing cleared it (Sheave-REN design review, F4).
The equivalence to the RTL of release 1.0 was run once, by hand, and is no
make target.

Release 1.0.1
-------------

Release 1.0.1 is the layout of release 1.0 with three fixes that leave it as
it is (Sheave-REN design review, F0, F2 and F5). Sign-off's tools get four
times their time-out (``patience = 4``), the hand-off constraints hold every
port delay as a figure and need nothing else, and the README lists what
sign-off leaves unchecked. The merged GDS is now written without time
stamps. The release was built and signed off from a clean clone of commit
500c110 with an empty build folder and an empty home directory, at eight
threads for the flow and ``-j 4`` for the sign-off command. Other jobs ran on
the machine beside it, so its times are on the long side.

Run
~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make final gds``
     - final layout, byte for byte that of release 1.0
     - 11 min 6 s
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 30 passed, own checks 7 passed, 0 failed
     - 110 min 1 s
   * - ``make handoff``
     - every view, and the constraints of both modes at three corners
     - 43 s
   * - ``make handoff-compare``
     - models within 1.1 ps of flat timing, every hand-off port delay equal
       to the project's, and the bad case failed
     - 32 s

The sign-off command took 95 min 42 s of ``make signoff`` and the own checks
the rest. Its longest part is the timing audit of ``func`` at SS, one
single-threaded session that ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` wait for. It ran for 65 min 16 s, from 30 minutes into the
run. The audit traces each of the 2,105 ports on its own, once before the
exceptions and once after, with a path search from or to that port, and
every pair of clocks. On this machine that took about 30 minutes for each
pass. The project sets neither the number of searches nor their form, so
nothing it can change shortens the audit without leaving ports or exceptions
unchecked. With the time-outs at four times the default, the audit may take
four hours, about twice what a slower machine needed.

The layout files have these SHA-256 hashes. The DEF, database and netlist
equal those of a rebuild of eb9e604 on the same machine. That rebuild's GDS
differed only in the time stamps of its records, and ``strmcmp`` found the
two layouts equal.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``final.def``
     - ``791a29e7e2089b4997853db906ca491ae9d3ad862c51f3f48843569d73bb6593``
   * - ``final.odb``
     - ``fb54c7d1a2b5a2c861dae889abe92cfc3335639976e8720a96f3b49db95f24b3``
   * - ``final.v``
     - ``4a9eb5ff6f8c52dc8ad62c4cd63854cbc80207634bd7f938bc5fb0e0e0e1e2fd``
   * - ``final.gds``
     - ``d77d431ec0639bf5a31e0bab20c0dafe9f8a93362e29364db2bccd4499009f1d``

Report lines of the release run::

    PASS  mutants      2 of 2 items passed, 3831 s
    PASS  clocks       16 of 16 items passed, 5740 s
    PASS  exceptions   3 of 3 items passed, 5740 s
    PASS  constrained  19 of 19 items passed, 5740 s
    PASS  sdc          23 of 23 items passed, 5742 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sheave_ren: 30 passed; not applicable: frozen, antenna, levels, faults
    own-checks: 7 passed, 0 failed
    CHECK handoff_sdc PASS func SS 8414 rows, delays equal, credit up to 9.7 ps
    CASE handoff_sdc PASS the check failed its bad case for the right reason

Every sign-off figure and own-check figure equals that of release 1.0:
setup +9.1 ps, hold +9.0 ps, 77.152 mW, 110,686 cells, and the 19 figures of
the record check agree with ``runs/signoff.csv``.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

``make handoff`` wrote six constraint files, with 4,198 port delays in
``func`` and 4,202 in ``shift``. ``make handoff-compare`` read each in a
session without sign-off's helper and found every port delay equal to the
project's within 0.01 ps, and every other slack unchanged. The outputs lose
the common-path credit that the reference pin gives, up to 9.7 ps at SS,
12.5 ps at TT and 20.1 ps at FF, which leaves ``dsp_valid`` at -3.5 ps of
setup slack at SS under the hand-off constraints alone. The check failed the
bad case, a copy that sources the helper, for that reason. A copy that
sources the helper inside an ``if`` and a copy with one port delay 1 ps off
also failed, by hand, before the release run.

Unchecked
~~~~~~~~~

The run leaves out what release 1.0 leaves out. Sign-off reports three
things as unchecked: 1,342 of the 35,344 compare points of equivalence rest
on 20,000 random cycles, the DRC deck ran on 66 of the die's 330 windows, and
the ``other`` crossing of ``rst_n`` is listed with a reason and not
verified. ``make handoff-power`` was not run, since the layout is that of
release 1.0. CI on commit 500c110 passed 11 steps in 28 min 1 s, on the same
shared machine.

Release 1.0
-----------

Release 1.0 is the layout of commit eb9e604, built and signed off from a
clean clone with an empty build folder and an empty home directory, at eight
threads for the flow and ``-j 4`` for the sign-off command.

Run
~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make final``
     - final layout, byte for byte that of run signoff-9
     - 4 min 54 s
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 30 passed, own checks 7 passed, 0 failed
     - 68 min 34 s
   * - ``make handoff``
     - every view, each timing model in a session of its own
     - 25 s
   * - ``make handoff-compare``
     - models within 1.1 ps of flat timing at SS and FF
     - 8 s
   * - ``make handoff-power``
     - power and IR reports at three loads and at 1.25 times full load
     - 22 min 47 s

The release bars allow nothing open, and the record check compared 19
figures with ``runs/signoff.csv`` from run signoff-9::

    PASS  slack        39 of 39 items passed, 850 s
    PASS  ir           2 of 2 items passed, 1478 s
    PASS  drc          3 of 3 items passed, 2011 s
    PASS  mutants      2 of 2 items passed, 2798 s
    PASS  clocks       16 of 16 items passed, 3432 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sheave_ren: 30 passed; not applicable: frozen, antenna, levels, faults
    CHECK power_ratio PASS idle=6.5%,half=58.1%
    CHECK gate_idle PASS 0/103 gated clocks pulsed in 3179 idle cycles
    own-checks: 7 passed, 0 failed

Figures
~~~~~~~

Every sign-off figure equals that of run signoff-9, which the README's
targets table gives: setup +9.1 ps, hold +9.0 ps, clock-pin slew 36.4 ps at
TT, port skew 31.6 ps at SS, IR drop 1.33% on VDD and 1.46% on VSS, power
77.2 mW with 32.5 mW in the SRAMs, 110,686 cells and no DRC, LVS or routing
fault. The own checks gave the same figures as after run signoff-9. The
comparison tables and clock arrivals of ``make handoff-compare`` are byte for
byte those in the integration notes.

The power reports, on the final layout at TT with the hand-off parasitics,
gave these figures, the same as the integration notes give. SRAM power, the
totals and the drops rest on the typical-only SRAM models and are estimates.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells (mW)
     - SRAMs (mW)
     - Cells over full load
     - Drop of VDD
     - Drop of VSS
   * - Idle
     - 2.850
     - 0.000
     - 6.4%
     - 0.71%
     - 0.55%
   * - Four ops a cycle
     - 25.876
     - 32.000
     - 58.0%
     - 1.22%
     - 1.10%
   * - Full load
     - 44.632
     - 32.000
     - 100%
     - 1.41%
     - 1.52%
   * - 1.25 times full load, scaled
     - 55.790
     - 40.000
     -
     - 1.77%
     - 1.91%

The drop at 1.25 times full load is the full-load drop times 1.25, since
static drop is linear in current.

Unchecked
~~~~~~~~~

The run checks what signoff-9 checks and leaves out the same: the kit has no
antenna rules, the DRC deck ran on 66 of the die's 330 windows, and SRAM
timing, power and IR drop rest on typical-only models. The hand-off GDS holds
empty SRAM cells, since the kit ships no layout for them.
