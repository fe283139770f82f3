Sheave-REN specification
========================

Sheave-REN is the integer register-rename unit of a server core. Each cycle
it renames a group of up to eight micro-ops from decode and passes it to
dispatch, at 1.11 GHz in ASAP7. Every architectural register maps to a
physical register and a 12-bit signed offset, so add-immediates, moves and
the stack-pointer updates of push and pop complete at rename and take no
register. The block ``sheave_ren`` is hardened as one flat level with eight
lanes, 16 ``fakeram_32x46`` snapshot macros and one ``fakeram7_64x28``
history macro per lane, 24 macros in all.

What you see at the ports and registers is specified in the Sheave-REN
interface document. This document describes how the block is built: its
pipeline, units, memories, clocks, floorplan and budgets.

Parameters and sizes
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Lanes (``LANES``)
     - 8, the only allowed count (5 to 8) at which the power ratio at four
       ops a cycle can be met
   * - Architectural registers
     - 32
   * - Physical registers
     - 384
   * - Map entry
     - 21 bits (9-bit register, 12-bit offset), 672 bits for the map
   * - Groups in flight
     - 32, one snapshot slot each
   * - Group tag
     - 6 bits
   * - Dispatch credits
     - 8

With ``LANES`` lanes, four ops a cycle are ``4 / LANES`` of full load. If
power follows the ops, the ratio at four ops is at least that share, 67% at
six lanes, whatever the idle power. At eight lanes the requirements' 60% is
met while idle power stays under about 20% of full load. Eight lanes give
about 84,000 cells at synthesis and 111,000 as placed, above the
requirements' 78,000 and under the specification's ceiling of 156,000.

The requirements quote 704 bits for the map, which would be 22 bits an
entry. No function uses a 22nd bit, so an entry is 21 bits and each 46-bit
snapshot word holds two entries with four bits unused.

Pipeline
--------

A group passes four register stages. A group accepted in cycle ``t`` is on
the dispatch link in cycle ``t + 4``, two cycles inside the six that the
requirements allow, which leaves room for a stage in the crossbar or at the
ports if physical design needs one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - IN
     - ``ren_input``
     - Two-entry skid buffer on the decode link, so ``dec_ready`` comes from
       a flop.
   * - DEP
     - ``ren_depend``
     - Dependency matrix of every source and destination against the earlier
       lanes' destinations, fold chain roots, summed immediates along each
       chain, allocation needs, and the decode of which map entries the
       group writes.
   * - REN
     - ``ren_map``, ``ren_fold``
     - 24-port map read, fold add, overflow check, sync decision, register
       allocation from the pick queues, map write. The snapshot of the map
       before the group is written in the same cycle.
   * - OUT
     - ``ren_output``
     - Source bypass from earlier lanes, slot kinds, credit check, output
       flops. The group's history row is written in this cycle.

Whether REN advances is decided from registered state only: space in OUT, a
register picked ahead for every lane, the in-flight count below its limit,
and no recovery or BIST. No combinational ready chain runs through
the pipeline. A sync never stalls it, because a sync slot takes the lane's
own picked register and the whole group leaves in one beat.

The fold loop
~~~~~~~~~~~~~

The loop runs from a map flop through its read port, one add of the chain
root's offset and the chain sum precomputed in DEP, the overflow check and the
select, and back into the map. It must close in one cycle, so that
back-to-back groups see each other's offsets. The map flops therefore have
no enable mux and no reset gate in front of them. Each of the 32 entries has
its own clock gate, enabled by the registered decode of which entries the
group writes. Reset, checkpoint restore and the recovery walk enter through
the same write select.

A fold chain inside a group (a fold whose source is an earlier fold of the
same group) is resolved from its root in parallel. Once a link of a chain
overflows, every later link of that chain is a sync too. The sync then reads
its own fold op's source mapping, which is the previous link's final
mapping, so every mapping follows program order. Resolving a later link from
the root after an earlier link had synced would let it refer to a register
that the earlier link's commit releases.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Content
   * - ``ren_input``
     - Skid buffer and lane valids.
   * - ``ren_depend``
     - Dependency matrix, chain roots and chain sums, write decode.
   * - ``ren_map``
     - 32 x 21 map flops, 24 read ports, write select, per-entry clock gates.
   * - ``ren_fold``
     - Fold adders, overflow check, sync decision and each lane's new
       mapping.
   * - ``ren_freelist``
     - 384-bit free vector, picking from the whole vector into per-lane pick
       queues, allocation tags and valid bits, release and recovery returns.
   * - ``ren_retire``
     - Retirement map (32 x 21), eight commits a cycle, release of replaced
       registers by reference.
   * - ``ren_checkpoint``
     - Group tags, in-flight count, snapshot and history macros, recovery.
   * - ``ren_output``
     - Source bypass, slot kinds, credit counter, output flops.
   * - ``ren_regport``
     - Register-port domain, request/acknowledge bridge, policy and status
       registers, counters, debug reads.
   * - ``ren_mbist``
     - March C- controller for all macros in parallel, per-macro fail flags.
   * - Wrappers
     - ``ren_snapshot_ram``, ``ren_history_ram``, ``ren_clock_gate`` (ICG),
       ``ren_sync`` (two-flop synchroniser), ``ren_reset_sync``.

Free list
~~~~~~~~~

The free list picks from the whole 384-bit vector, so any free register can
refill any lane's pick queue. A fixed map of vector segments to lanes would
let one lane starve while hundreds of registers are free elsewhere. With 32
groups of eight in flight, 256 registers are allocated, the retirement map
holds at most 32 and the pick queues a few more, which leaves at least 88 of
the 384 free, so allocation never waits.

Each pick takes the lowest free register of a segment, lowest groups first.
With at most 288 registers live, the registers above about p352 are
therefore handed out rarely or never, and stay free as a reserve.

Each physical register keeps the tag of the group that allocated it and an
allocation valid bit. The bit clears when the allocating op commits and on
every return to the free vector, so a second redirect or a flush never
returns a register twice.

Freeing by reference
~~~~~~~~~~~~~~~~~~~~

After folds, several map entries can share one physical register. A register
returns to the free list when a commit replaces it and no entry of the
retirement map, after that cycle's commits, still refers to it. Any later
reference derives from the retirement map at that point, because commit is in
order and every mapping, syncs included, derives from the previous one in
program order. A register replaced twice in one cycle is released once.

Checkpoints and recovery
~~~~~~~~~~~~~~~~~~~~~~~~

Each renamed group writes the map as it stood before the group into snapshot
slot ``tag mod 32``. Macro ``m`` holds entries ``2m`` and ``2m + 1`` at the
slot's address, so one cycle writes a whole snapshot. The group also writes
its lanes' new mappings (write flag, allocate flag, architectural register,
physical register, offset: 28 bits) into history row ``tag`` of each lane's
macro. Row ``t`` holds the last group renamed with tag ``t``, also one that
a redirect or flush cancelled, and the debug read returns it while the unit
is idle.

A redirect reads the branch group's snapshot and history row, restores the
snapshot and applies the row's lanes up to and including the branch lane
through the map's write select. Registers allocated by younger groups, and by
the branch group's lanes after the branch, return to the free vector. A flush
restores the map from the retirement map and returns every uncommitted
allocation. Commits of the redirect's cycle are applied first.

Register port and BIST
~~~~~~~~~~~~~~~~~~~~~~

The register port runs on ``reg_clk``. Requests and acknowledges cross
through ``ren_sync`` pairs. The held address, write data and read data sit in
flops without reset, which change only while their request or acknowledge is
low. Only the handshake and state flops are reset, so a reset of one domain
alone never changes data that the other domain is sampling.

A BIST start drops ``dec_ready``, waits until the pipeline is empty and no
group is in flight, and then runs March C- on every macro in parallel at the
core clock. A BIST that started while a just-accepted group was still in IN
or DEP would let that group write its snapshot during the test.

Clocks and resets
-----------------

``clk`` feeds one tree of about 11,000 flops, about 640 clock gates (most of
them inferred by synthesis from register enables, at most 64 register bits a
gate) and the 24 macro clock pins. The macros hang on the register tree, not
on a tree of their own, each behind a buffer of its own beside the nearest
leaf buffer, because one macro's clock pin loads as much as a whole leaf of
flops. ``reg_clk`` has a small tree of its own. There are no generated or
divided clocks. The port registers lie within 45 ps (5% of the period) of
the mean arrival at SS, from which the port budgets count. The integration
notes give the insertion of the released tree (Sheave-REN integration notes,
Clocks and resets). The clock-pin slew limit of the SDC holds at
every corner, so the tree is built to meet it at the slow corner.

Clock gating
~~~~~~~~~~~~

Idle power must stay under 15% of full-load standard-cell power, and four ops
a cycle under 60%, so a register takes a clock edge only when it may change.
Every gate's enable comes from a register of the cycle before, and every gate
opens while the core reset is asserted, so that reset reaches the flops
behind it. The pipeline registers of each lane are gated by that lane's valid
bit, so an empty lane keeps its old payload and takes no edge. Synthesis
infers those gates from the register enables. The units' own gates are these:

.. list-table::
   :header-rows: 1

   * - Gate
     - Open while
   * - Map entry, one each
     - the group writes the entry, reset, restore or recovery walk
   * - Retirement-map entry, one each
     - a commit writes the entry, reset
   * - Free-list group of 16 registers
     - an allocation, commit, release or return touches the group, reset
   * - Picker, pick queues
     - a pick is due, a queue has room, renaming may allocate, reset
   * - Free count
     - three cycles after the free vector or a queue may have changed
   * - Release stages
     - a commit record or a release is in the stages, reset
   * - Group tags and in-flight count
     - a rename, a group-end commit, a redirect or flush, reset
   * - Output stage
     - a group enters, waits or leaves, reset
   * - Counters and policy registers
     - an event was seen, a register write, reset
   * - Bridge command and response copies
     - a command is accepted, a response is taken
   * - BIST controller
     - a start, a test in progress, reset

Some registers take an input in the same cycle that it arrives, so they stay
on the free-running clock. These are the commit-lane registers (the commit
inputs arrive 495 ps into the cycle, too late for a gate near the root), the
redirect capture, ``dec_ready``, the credit counter, the stall event, the
request and acknowledge synchronisers and the reset synchronisers.

Resets
~~~~~~

Each reset port enters two-flop reset synchronisers in its own domain.
Functional flops reset synchronously from a synchroniser's output, because
the kit's scan flops have no asynchronous reset. ``u_core_reset`` samples
``rst_n`` on ``clk`` for assertion and release alike, so every core flop
enters and leaves reset at the same edge. Three synchronisers clear at once
and release after two edges, for what must follow a reset before the next
edge: ``u_port_reset`` drops ``dec_ready`` and ``dsp_valid`` as ``rst_n``
falls, ``u_register_reset`` clears the register-port flops at the first
``reg_clk`` edge, and the bridge's ``u_core_reset_sync`` keeps ``reg_ack``
from rising once ``rst_n`` is low.

A reset that falls between edges reaches some flops inside their setup time
and others outside it, and two flops that take it can then decide
differently at one edge. Every flop that such a signal reaches is therefore
one that the reset clears, except ``reg_ack``, which alone takes
``u_core_reset_sync``. The bridge loads its held command, drops its request
and loads its response on ``reg_clk`` flops alone, so an access is performed
whole or not at all. ``make reset-reach`` checks this rule on the netlist.
With ``scan_mode`` high the synchronisers pass the reset ports through.

Timing budget
-------------

At SS, 0.63 V and 100 C the period is 901 ps. Setup uncertainty takes 27 ps,
the 5% derate about 45 ps, and an LVT scan flop about 105 ps of clock to
output and setup, which leaves about 725 ps for logic and wire. The fold loop
tallies about 790 ps in LVT (map fan-out, 32:1 read, wire to the lane, 15-bit
add and overflow, select, fan-out and write select). The map flops and the
loop's offset path are therefore SLVT from synthesis on, about 13% of the
cells. The rest is LVT and RVT, and further SLVT comes only from a swap driven
by slack. The SLVT share must stay under 25% of cells.

Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``dec_*`` in
     - 405 ps
   * - ``dec_ready`` out, ``dsp_*`` out, ``dsp_credit`` in
     - 450 ps
   * - ``cmt_*``, ``rdr_*`` in
     - 495 ps
   * - Register port
     - 40% of the ``reg_clk`` period
   * - ``scan_*`` in ``shift``
     - 40% of the shift period
   * - Functional ports in ``shift``
     - 40% of the shift period
   * - ``scan_in``, ``scan_out`` in ``func``
     - 40% of the period of the chain's clock, ``reg_clk`` for chain 15
       and ``clk`` for the rest

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 900.9 ps, ``reg_clk`` 5 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - both 10 ns from their ports
     - ``scan_en`` = 1, ``scan_mode`` = 1

Memory BIST runs in ``func``.

Floorplan
---------

The core follows from 56% utilization (standard cells, taps and macros over
the core, on the final layout) at an aspect of two wide by three tall. That
figure holds at RTL freeze, where the outline was fixed. A later layout in the
same outline may hold fewer cells, and fills at most 57% of the core, the
freeze figure and one point of wiring room kept for the crossbar. Scan
flops, taps, the clock trees and repair add about 29% to the synthesized cell
area, so the floorplan sizes the core from 1.29 times that area plus the
1,792 um2 of macros. At eight lanes this gives a core of about 140 um by
210 um.

Data flows from west to east. The regions are sized from their areas: about
25 um for IN and DEP, 60 um for the rename core and 30 um for OUT.

- The west region holds IN and DEP, with lane payloads in horizontal bands,
  lane 0 at the top, in the order of the ``dec_`` pins.
- The middle region holds the map table, crossbar, fold and allocation. The
  16 snapshot macros stand in two columns of eight on either side of it, with
  their pins (all on the macro's left edge, on M4) facing the map, so the
  west column is mirrored. A macro blocks M1 to M4.
- The west column is spread over the height below the history macros, about
  11 um apart, so that the lanes' wires from IN to the map pass between its
  macros.
- The east column spans the same height but stands as two abutted halves of
  four at its ends, 2 um apart. The map and its read ports lie across the
  lower middle of the core, and their wires to OUT cross the column's x in
  the cleared middle of its span.
- The history macros form two columns north of the map beside the recovery
  logic, pins facing the map.
- The east region holds OUT, with the ``dsp_`` pins on M4 and M6 in the same
  lane order.
- The retirement map, commit pipeline and free list lie in a band along the
  north edge under the ``cmt_`` and ``rdr_`` pins, and the register port and
  BIST controller along the south edge, with ``reg_`` and ``scan_`` pins and
  ``clk`` and ``rst_n`` near the middle.

Macro halos are 2 um, and rows beside a macro are kept full height for taps.

Spare cells and the revision field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 the layout holds a spare field and a metal revision field,
so that a functional fix after tape-out can change metal only. The Sheave-REN
integration notes describe how such a change uses them. Each decision below
comes with its reason.

- **Mix.** A group holds an INVx1, INVx2, BUFx2, BUFx4, NAND2x1, NOR2x1,
  AND2x2, OR2x2, XOR2x1, XNOR2x1, AOI22x1 and OAI22x1, one ICGx1 clock gate,
  one SDFHx1 scan flop and its own TIELOx1, 15 cells and 1.94 um2 in three
  rows 2.48 um wide. These are the smallest sizes that the flow's dont-use
  list allows, all of the R flavour, so that the spares add the least area
  and leakage and no SLVT share. Three short rows keep the tie net short and
  put every cell within 1.7 um of the group's centre.
- **Ties and names.** Every input of a group, the flop's clock, data, scan
  input and scan enable and the clock gate's clock and enables included, is
  tied low through the group's own tie cell, and the outputs stay open, so a
  change frees a spare by cutting it from one local net. Every spare's name
  starts with ``spare_``. Spares are FIXED and dont_touch, and scan
  stitching, the chain checks, the restitch, the clock-gate sizing and the
  flow checks leave them out by that prefix.
- **Reach.** Every logic cell has a group within 15 um, counted as a
  Manhattan distance per leg, since an inserted gate needs a wire in and a
  wire out. Measured on release 1.2's final layout at SS (``make
  wire-delay``), the wire costs only 0.05 to 0.1 ps per um, but the gate
  driving it costs about 2 ps per um of reach: a NAND2x1 with 15 um in and
  15 um out adds 48.9 ps to a path, an INVx1 42.3 ps and an AND2x2 51.8 ps,
  before the 5% late derate. A shorter reach saves little delay and costs
  many groups: at 12 um the cover took 249 groups and 1.6 points of
  utilization against 160 groups and 1.1 points at 15 um (run record Spare
  field). Paths with less slack need a change that resizes or reuses cells
  in place.
- **Exempt cells.** The map flops' core and the fold loop hold no group,
  since no path there has the slack for a spare. The fold-loop cells and every
  cell in a 5 um tile where they are at least half of the cells are exempt,
  and the spare report names them.
- **Placement.** The placement stage places the groups after global placement,
  by query on the placed cells. Groups go first on a lattice of diamonds of
  the reach, turned by 45 degrees, each on the nearest legal place, and more
  groups cover what the moved places leave out, so the regions get groups in
  proportion to their logic cells. The register block, the checkpoint and
  in-flight control (``u_checkpoint``) and the output stage get more groups,
  within 0.85 of the reach. No group stands on a gcell that overflowed in
  release 1.2's global route, since each tie net adds horizontal wire on M2.
- **Clock taps.** A spare flop needs its unit's clock, which is gated for
  most units and free-running for the commit lanes, redirect capture,
  credits and synchronisers. Each group therefore has its clock gate, and the
  clock-tree stage hangs two BUFx4 spare clock buffers on nets of the
  free-running ``clk`` tree in each logic region that holds such a net and
  two on the free-running ``reg_clk`` tree beside the register port, with
  open outputs.
- **Clock tree.** The tree builder keeps its cells clear of fixed cells, and
  with the groups fixed the ``clk`` tree got a twelfth level on the same
  placement, which clocked the port registers later and cost hold buffers.
  The groups therefore stand as placed cells while the tree is built and are
  fixed again before anything moves.
- **Revision field.** ID bits [15:8] read the metal revision, 0 in release
  1.3. ``ren_revision`` holds a TIEHI and a TIELO for each bit with the bit's
  net on the cell that ``REVISION`` names. Synthesis builds the wrapper apart
  and leaves it a black box in the block, so that no logic depends on the
  tie values and a netlist of another revision differs only in the bit nets'
  connections (``make revision-compare``). The placement stage puts each
  pair side by side beside the bit's readers, fixed and dont_touch, so that a
  flip is a short jog in metal.

Power
-----

Signals route on M1 to M7. The grid has M1 and M2 followpins, M5 and M6
straps over rows and macros (the macros' supply pins are on M4), M7 straps,
and wide M8 and M9 straps that carry only power from the bumps. VDD and VSS
bumps each lie on a 50 um array, offset from each other by 25 um.

The requirement is 3% static drop at 1.25 times full-load power. Static drop
scales with current, so that is 2.4% at the full-load workload that sign-off
measures. Full load is about 80 mW, 32 mW of it in macros, in about
0.03 mm2, so the upper grid is much denser than the kit's stock grid, and the
snapshot macros are the hot spot. The east column's halves put four macros,
6 mW at full load, within about 50 um of height each.

Macro power is the requirements' figure: 1.5 mW per ``fakeram_32x46`` and
1.0 mW per ``fakeram7_64x28`` when enabled every cycle. The kit's fakeram
Liberty carries placeholder clock energy and leakage, about 3.1 mW a macro at
this clock, so sign-off reads a run-time copy of that Liberty with its power
groups removed and its timing unchanged. Figures that rest on these
typical-only SRAM models are estimates.

Idle power (clock running, no traffic) must stay under 15% of full-load
standard-cell power, and four ops a cycle under 60%. The clock gating that
meets them is described under Clocks and resets. The testbench's load at
four ops a cycle is a group of four ops (lanes 0 to 3) every cycle, with four
commits a cycle.

Test
----

Full scan uses the kit's scan flops in 16 chains, the ``reg_clk`` domain on a
chain of its own. ``scan_mode`` holds the reset synchronisers and the
register-port bridge in a defined state, and every clock gate takes
``scan_en`` on its test enable. No chain ends on a synchroniser's first
stage. Memory BIST runs at speed in ``func``.

In the bridge, ``scan_mode`` holds the handshake idle at its state registers
(``request``, ``reg_ack``, ``busy``, ``acknowledge`` and ``command_valid``),
and does not enter the enables of the command and response clock gates.
These enables follow the scanned-in state, so in a capture cycle the
command and response registers capture like every other flop. No clock
gate's functional enable is constant in either mode.
