Resets between edges
====================

This record covers the mend of a reset race at the register bridge and in
the core, the check that finds such races in a netlist, and the new layout
that the mend needed. The design's rule is in the Sheave-REN specification
(Clocks and resets, Resets), and the finding is row K1 of the design review.

Cause
-----

A reset port can fall at any time. Where its fall reaches flops between
clock edges, it arrives inside the setup time of some and outside that of
others, so that flops which belong to one step can take different decisions
at the same edge. A zero-delay simulation evaluates the fall on one side of
the edge for every flop at once, so the bench never showed it.

Release 1.3 had three such places.

- In the register bridge, ``core_running`` falls as ``rst_n`` falls and fed
  ``finish``, which loaded ``request``, ``reg_ack``, ``reg_rdata`` and
  ``reg_err``. With ``rst_n`` falling just before the finishing ``reg_clk``
  edge, ``reg_ack`` could rise while ``request`` stayed up. The agent's next
  access was then never captured and was acknowledged with the response of
  the one before.
- ``register_active`` falls as ``reg_rst_n`` falls and fed ``start``, which
  loaded ``request`` and the held command. With ``reg_rst_n`` falling just
  before a starting edge, ``request`` could rise over the previous command
  for one ``reg_clk`` period, and the core performed that command again.
- ``core_reset_n`` was asserted asynchronously and opened five clock gates
  (output stage, free-list queue, picker and count, release stages) whose
  data registers it does not clear.

Fix
---

``u_core_reset`` now samples ``rst_n`` on ``clk`` for assertion as well as
release, so no core flop sees a reset change between edges. The
synchronisers that still clear at once serve only what must follow a reset
before the next edge: ``u_port_reset`` drops ``dec_ready`` and
``dsp_valid``, ``u_register_reset`` clears the register-port flops, and the
bridge's ``u_core_reset_sync`` keeps ``reg_ack`` from rising once ``rst_n``
is low. In the bridge, ``start`` no longer takes ``register_active``, and
the request falls and the response loads on ``request`` and the synchronised
acknowledge alone. Only ``reg_ack`` takes ``finish``. The stall event counts
against the input stage's ready flop rather than ``dec_ready``.

A first version dropped the request one edge after ``reg_ack``. It passed
every check of the race but moved each register access by a cycle, and the
locked bench's stall and flush runs then missed their free-list reach goals
(``2 registers below p336 were never handed out``). The kept version takes
every step at the edge it took before, and ``make register-access`` gives the
same histogram on both RTLs.

The check
---------

``make reset-reach`` follows each reset port through logic and asynchronous
clear pins, with ``scan_mode`` and ``scan_en`` at 0, and lists every flop
whose next state or clock gate such a net reaches and which the reset does
not clear. ``reg_ack`` is the one allowed sampler of ``rst_n``. On the
synthesized netlists::

    release 1.3:  CHECK reset_reach FAIL rst_n 3329 reg_rst_n 43 - rst_n reaches 3329 uncleared flops in 29 registers and 0 macro pins, reg_rst_n reaches 43 uncleared flops in 3 registers and 0 macro pins
    mended RTL:   CHECK reset_reach PASS rst_n 0 reg_rst_n 0

A first version of the check counted an input as reaching a cell's output
wherever the output was unknown, and so found ``rst_n`` in the whole core
through the synchroniser's bypass AO22, whose other term ``scan_mode`` holds
at 0. It now asks whether the input can change the output for some value of
the other unknown inputs.

Layout
------

Every trial below starts from the synthesized netlist of commit 6b2b7fb,
81,867 cells against release 1.3's 82,072, and ran from the floorplan or the
placement to the global route at four or eight threads. A draw gave the same
figures at both thread counts.

The first layout kept release 1.3's flow. Its global route ended at 472
tracks of overflow, over the flow checks' bar of 435, with a horizontal hot
spot of 275 tracks where the map flops meet their read ports (x 64 to 82 um,
y 54 to 86 um). The box holds fewer cells than in release 1.3 (2,641 against
3,042). The map flops lie in a rounder block, and their wires to the read
ports cross a shorter edge. The run signoff-15 on that layout passed every
check it reached but one::

    FAIL  electrical   12 of 13 items passed, 2077 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

``u_core_reset``'s first stage takes ``rst_n`` at its data pin now, and
repair's slew buffer took only part of the port's loads, since port
buffering leaves the dont_touch bypass cells alone. The placement stage now
puts a buffer on each reset port by hand. Run signoff-15 was stopped there.

.. list-table:: Global route of each trial
   :header-rows: 1

   * - Trial
     - Overflow (tracks)
     - Setup at SS (ps)
     - Wire (um)
   * - release 1.3's flow
     - 472
     - +9.9
     - 1,377,033
   * - routability target 0.75
     - 279
     - -1.5
     - 1,494,553
   * - routability target 0.85
     - 553, before repair
     - +0.1, before repair
     - 1,491,170
   * - routability target 0.9
     - 332, before repair
     - +18.2, before repair
     - 1,420,148
   * - layer adjustment given to the placer
     - 1,133
     - +4.1
     - 1,377,347
   * - reset port buffers, draw 1
     - 627
     - +2.4
     - 1,414,023
   * - reset port buffers and target 0.9, draw 1
     - 1,174, before repair
     - not read
     - 1,527,521
   * - reset port buffers, draw 2
     - 310
     - -40.6
     - 1,357,790
   * - reset port buffers, draw 3
     - 435
     - +7.2
     - 1,356,689
   * - reset port buffers, draw 4
     - 420, before repair
     - -16.7, before repair
     - 1,357,616
   * - reset port buffers, draw 5
     - 575, before repair
     - -22.2, before repair
     - 1,376,199

The placer's routability target moved the hot spot rather than removing it,
and cost up to 8% more wire. Given the global route's layer adjustment, the
placer swelled cells by the reduced capacity and the route overflowed three
times as much. ``-routability_driven`` gave the same placement, byte for
byte. The draw decides where the lanes' wires crowd, which is the cause that
review row F4 gives. Draw 2 ended its detailed routing with -23.2 ps of
setup, and draw 3 met the bar with setup to spare, so the flow fixes draw 3
(``place_seed``). Its overflow lies in the middle region (194 horizontal
and 89 vertical tracks) and at the east column (107), and detailed routing
cleared it.

Figures
-------

The whole run signoff-16 on commit 3e712f8, with ``--record``, signed off
the new layout in 132 minutes, most of them in its timing audits of both
modes at SS beside a CI run and the hand-off targets. The own checks ran as
``make own-checks`` on the same build while the audits finished, and the
own-check phase of the run's ``make signoff`` was stopped. That phase had
begun ``power_ratio`` in the same folder for a minute, so ``power_ratio``
ran once more alone and gave the same figures. The hand-off targets ran in the same
folder. Report lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  crossings    6 of 6 items passed, 338 s
    PASS  equiv        6 of 6 items passed, 1364 s
    PASS  electrical   13 of 13 items passed, 2258 s
    PASS  slack        39 of 39 items passed, 2261 s
    PASS  rtl          7 of 7 items passed, 3970 s
    PASS  ir           2 of 2 items passed, 4294 s
    PASS  drc          3 of 3 items passed, 4903 s
    PASS  sdc          23 of 23 items passed, 7877 s
    SIGNOFF PASS sheave_ren: 29 passed; not applicable: frozen, antenna, levels, faults, record

Own checks::

    CHECK power_ratio PASS idle=7.2%,half=58.7%
    CHECK utilization PASS 56.32%, freeze 56.0%
    CHECK slvt_share PASS 20.67%
    CHECK clock_slew PASS 71.5ps
    CHECK scan_shift PASS 16/16
    CHECK reset_x PASS 0/236
    CHECK gate_idle PASS 0/103 gated clocks pulsed in 3179 idle cycles
    CHECK spare_report PASS final: 162 groups, farthest 14.6 of 15 um (buffer_4), 0 changes, 8/8 revision pairs
    CHECK register_access PASS 4..5 cycles over 8000 accesses
    CHECK reset_reach PASS rst_n 0 reg_rst_n 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Signoff-16
   * - Setup and hold slack
     - +10.5 ps, +10.9 ps
     - +22.8 ps, +11.5 ps
   * - Port-register skew at SS
     - 39.0 ps
     - 27.1 ps
   * - Clock-pin slew at TT, and at SS by the own check
     - 40.5 ps, 67.6 ps
     - 40.0 ps, 71.5 ps
   * - Static drop at full load, VDD and VSS
     - 1.30%, 1.32%
     - 1.29% VDD, 1.27% VSS
   * - Sign-off's power at full load
     - 76.7 mW
     - 77.0 mW
   * - Standard-cell power at idle, four ops and full load, TT
     - 2.97, 25.73 and 44.15 mW
     - 3.16, 26.03 and 44.44 mW
   * - Clock-tree class at full load, TT
     - 9.229 mW
     - 9.726 mW
   * - Cells in the final layout, and hold buffers
     - 110,894 and 5,354
     - 109,084 and 5,274
   * - Global-route overflow
     - 288
     - 435
   * - Utilization and SLVT share
     - 56.44%, 20.39%
     - 56.32%, 20.67%

The clock-tree class rose by 0.50 mW over release 1.3 and is over release
1.2's bar of 9.455 mW. On the new placement the tree builder used 427 BUFx8
and 214 BUFx12f, against 321 and 141. Standard-cell power as a whole stays
0.19 mW under its bar of 44.63 mW.

Unchecked
---------

No simulation with delays or metastability was run, so ``reg_ack``'s
settling after a fall of ``rst_n`` inside its setup time rests on the
argument in the specification, with no failure rate computed.
``make reset-reach`` judges assertion only, and follows a reset in three
values across cells, so it can list flops that no value could reach. The
register-access bench runs on the RTL with idle traffic and no resets during
an access. The figures of the integration notes other than those of its
section on what changed after release 1.3 are still release 1.3's.
