Release 1.0
===========

Release 1.0 is the layout of commit eb9e604, built and signed off from a
clean clone with an empty build folder and an empty home directory, at eight
threads for the flow and ``-j 4`` for the sign-off command.

Run
---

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
-------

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
---------

The run checks what signoff-9 checks and leaves out the same: the kit has no
antenna rules, the DRC deck ran on 66 of the die's 330 windows, and SRAM
timing, power and IR drop rest on typical-only models. The hand-off GDS holds
empty SRAM cells, since the kit ships no layout for them.
