Idle clock gating
=================

The first routed layout drew 21.0% of full-load standard-cell power at idle,
against the requirements' 15% (own check ``power_ratio`` on the final layout
of commit a2da8f7). Of the 7.78 mW at idle, 5.28 mW went into the clock
network and 2.30 mW into flops whose clock still toggled::

    Group                    Internal    Switching      Leakage        Total
    Sequential           2.298493e-03 1.020383e-07 2.565848e-05 2.324253e-03   3.0%
    Clock                2.119634e-03 3.154083e-03 9.356749e-06 5.283074e-03   6.9%

Cause
-----

Synthesis gates a register's clock only where its enable is plain. About
1,500 flops have an enable that also carries a synchronous reset or a late
term, so they were clocked every cycle: the free list's state, tags, picker
and pick queues, the release stages of the retirement map, the group tags,
the event counters, the register block and bridge, and the BIST controller.
The output stage's 326 inferred gates also hung on the free-running tree,
so the tree above them toggled at idle.

Fix
---

Two RTL changes, built on a side branch that is not merged, put these registers behind ``ren_clock_gate``
instances enabled from registered activity: one gate for each group of 16
physical registers, one each for the picker, the pick queues and the free
count, one for the release stages, the tags, the counters, the policy and
event registers, the bridge's command and response copies and BIST, and one
above the output stage, open while a group enters, waits or leaves. The map
and retirement-map entry gates stay as they were, and the fold loop gains no
multiplexer. The commit-lane registers stay on the free-running clock,
because the commit inputs arrive too late for a gate near the root (a trial
that gated them missed setup by 39.9 ps after the tree).

Results
-------

With the clock tree built and placement parasitics, on the bench's idle,
half-load and full-load runs:

.. list-table::
   :header-rows: 1

   * - Variant
     - Idle (mW)
     - Full load (mW)
     - Idle / full
     - Half / full
   * - Before
     - 7.01
     - 32.81
     - 21.4%
     - 76.5%
   * - Unit gates
     - 4.19
     - 30.99
     - 13.5%
     - 75.7%
   * - Unit gates and output stage
     - 3.42
     - 31.53
     - 10.9%
     - 76.1%

A further trial that also gated the input stage, the dependency stage and the
free list's tags reached 5.7% at idle, but full load rose by 1.2 mW from the
larger root buffers and hold buffers of the gated nets, so it was dropped.

The bench passed all twelve runs with line and branch coverage on both
changes, the four-state reset check passed, and the placed netlist was proved
equivalent to the RTL. Placed setup slack at SS stayed positive (+28.8 ps).

The half-load ratio stays near 76%, against 60%. With six lanes, four ops a
cycle are two thirds of full load, so even power in exact proportion to the
ops would give 67% before any fixed part. The requirements' figure fits eight
lanes, where four ops are half the load.

Routing
-------

The gated design was then taken through the whole flow in a fresh clone, as
CI runs it. Global routing overflowed about four times as much as the
ungated layout, most of it on M6 across the snapshot columns, and the
detailed router left violations that the routed repair did not clear::

    M6              307701        231926           75.37%             3 /  0 / 6441
    Total          2617801       1828780           69.86%            10 / 10 / 11660
    report: router_violations 545
    report: setup_wns_func_slow_ps -294.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Ungated (main)
     - Gated
   * - Global-route overflow (tracks)
     - about 3,000
     - 11,660
   * - Router violations after repair
     - 0
     - 545
   * - Setup slack at SS after routing (ps)
     - +15.5
     - -294.0

The gating is therefore not taken into the design yet. The new gates add
clock nets and large root buffers in a core that already runs at 67% after
placement, above the 56% that the requirements set for the crossbar's
wiring. The next attempt should come with the larger outline that 56% of the
placed area gives (see the README), and should gate fewer, larger groups.

Not checked in these runs: routed power, crossings and gate-level simulation
of the gated design.
