Sheave-REN interface
====================

Sheave-REN renames up to eight integer micro-ops a cycle. It takes a group of
micro-ops from decode, gives every architectural register a physical register
and a signed offset, and passes the renamed group to dispatch. This document
specifies what you see at the ports and registers of the block
``sheave_ren``, fully enough to verify the block from it. Where the plan
(Sheave-REN specification) and this document differ, this document rules.

All sizes below are for the parameter ``LANES`` (lanes of a group and commit
lanes), which is 8 unless the specification says otherwise. ``rdr_lane``
stays 3 bits wide for every ``LANES``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Description
   * - ``clk``
     - core
     - Core clock, 1.11 GHz (period 0.9009 ns). Every port but the register
       port and scan is sampled and driven on its rising edge.
   * - ``rst_n``
     - core
     - Core reset, active low, asynchronous to ``clk``. The unit synchronises
       its assertion and its release.
   * - ``reg_clk``
     - register port
     - Register-port clock, 200 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - register port
     - Register-port reset, active low, asynchronous to ``reg_clk``. The
       unit clears the register-port flops at the first ``reg_clk`` edge
       and synchronises the release.

Ports
-----

Vectors of lane ``i`` lie at ``[W*i +: W]`` for a field of ``W`` bits. Lane
0 is the oldest.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``dec_valid``
     - in
     - 1
     - Decode offers a group.
   * - ``dec_ready``
     - out
     - 1
     - The unit accepts a group at this edge. Driven from a flop.
   * - ``dec_lane_valid``
     - in
     - LANES
     - Lanes of the offered group that hold a micro-op.
   * - ``dec_uop``
     - in
     - 64 x LANES
     - The micro-ops (format below).
   * - ``dsp_valid``
     - out
     - 1
     - A renamed group is on the dispatch link.
   * - ``dsp_group``
     - out
     - 6
     - The group's tag.
   * - ``dsp_slot_valid``
     - out
     - LANES
     - Slot ``i`` carries lane ``i`` of the group.
   * - ``dsp_slot_kind``
     - out
     - 2 x LANES
     - Slot kind: 0 renamed, 1 folded, 2 sync (3 is never driven).
   * - ``dsp_uop``
     - out
     - 64 x LANES
     - The micro-op as decode gave it.
   * - ``dsp_dst_map``
     - out
     - 21 x LANES
     - The destination's new mapping.
   * - ``dsp_src_map``
     - out
     - 63 x LANES
     - Mappings of sources 1, 2 and 3 (source ``s`` of slot ``i`` at
       ``[63*i + 21*(s-1) +: 21]``).
   * - ``dsp_credit``
     - in
     - 1
     - Dispatch returns one credit.
   * - ``cmt_valid``
     - in
     - LANES
     - Commit lane ``i`` carries a commit record.
   * - ``cmt_write``
     - in
     - LANES
     - The record writes the retirement map.
   * - ``cmt_allocate``
     - in
     - LANES
     - The committed op took a fresh register.
   * - ``cmt_group_end``
     - in
     - LANES
     - The record is the last of its group.
   * - ``cmt_arch``
     - in
     - 5 x LANES
     - Architectural register.
   * - ``cmt_preg``
     - in
     - 9 x LANES
     - Physical register.
   * - ``cmt_offset``
     - in
     - 12 x LANES
     - Offset.
   * - ``rdr_valid``
     - in
     - 1
     - Redirect or flush.
   * - ``rdr_flush``
     - in
     - 1
     - The redirect is a flush of every group in flight.
   * - ``rdr_group``
     - in
     - 6
     - Tag of the group that holds the mispredicted op.
   * - ``rdr_lane``
     - in
     - 3
     - Lane of the mispredicted op.
   * - ``reg_req``
     - in
     - 1
     - Register-port request.
   * - ``reg_ack``
     - out
     - 1
     - Register-port acknowledge.
   * - ``reg_write``
     - in
     - 1
     - The access is a write.
   * - ``reg_addr``
     - in
     - 10
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high.
   * - ``reg_err``
     - out
     - 1
     - The access failed, valid while ``reg_ack`` is high.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Low in functional operation.
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Low in functional operation.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs.

Micro-op format
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:56]
     - opcode (not interpreted)
   * - [55]
     - fold: destination = source 1 + immediate
   * - [54]
     - destination valid
   * - [53:49]
     - destination
   * - [48]
     - source 1 valid
   * - [47:43]
     - source 1
   * - [42]
     - source 2 valid
   * - [41:37]
     - source 2
   * - [36]
     - source 3 valid
   * - [35:31]
     - source 3
   * - [30:28]
     - reserved, passed through
   * - [27:0]
     - immediate, two's complement

There are 32 architectural registers (0 to 31, none of them special) and 384
physical registers (0 to 383).

Mappings
--------

A mapping is 21 bits, ``{physical[8:0], offset[11:0]}``, with the offset in
two's complement. The value of an architectural register is the value of its
physical register plus the sign-extended offset. After reset, architectural
register ``r`` maps to ``{r, 0}`` in both the speculative map and the
retirement map, physical registers 0 to 31 are in use and 32 to 383 are free.

Renaming a group
----------------

Lanes are renamed in program order, lane 0 first, and every lane sees the
mappings that the earlier lanes of its group made.

A lane is *fold-eligible* when its fold bit, destination valid and source 1
valid are set, its immediate lies in -2048 to 2047, and folding is enabled
(register CONTROL). For a fold-eligible lane with source 1 mapped to
``{p, o}``, the sum ``o + immediate`` is formed.

- If the sum lies in -2048 to 2047, the slot is *folded*. The destination
  maps to ``{p, o + immediate}``. No register is taken.
- If the sum leaves that range, the slot is a *sync*. The destination maps to
  a fresh register with offset 0.
- If source 1 was last written, in the same group, by a sync slot, the slot is
  a sync whatever the sum. This keeps every mapping in program order, so a
  register is never referred to after the commit that releases it.

Every other lane with a destination is *renamed* and maps its destination to
a fresh register with offset 0. A lane without a destination is renamed and
takes no register. A fold bit on a lane that is not fold-eligible has no
effect here, so dispatch executes that op as an ordinary add.

Each slot of the dispatch group carries:

- ``dsp_src_map``: for every valid source, the source's mapping before this
  lane. The mapping of an invalid source is undefined.
- ``dsp_dst_map``: the destination's new mapping (undefined without a
  destination).
- ``dsp_slot_kind`` and ``dsp_uop``.

A fresh register is never one that is in use: it is neither referred to by
the retirement map nor allocated to an op in flight.

Dispatch executes a sync slot as two ops. It inserts the sync micro-op, which
writes ``value(p) + o + immediate`` into the destination's fresh register
(``p`` and ``o`` from source 1's mapping in ``dsp_src_map``), immediately
ahead of the fold op, which then completes like a folded slot.

Decode link
-----------

A group is accepted at a rising edge of ``clk`` where ``dec_valid`` and
``dec_ready`` are both high. ``dec_lane_valid`` selects its lanes. A group
with no lane valid is accepted and dropped. Decode holds the offered group
stable until it is accepted, except that after a redirect it may withdraw or
replace a group that has not been accepted.

``dec_ready`` is low during reset and for exactly as long as one of the
following holds: the input buffer is full, a redirect or flush is being
recovered, or BIST has been requested or is running. The input buffer fills
only when dispatch credits or the in-flight limit stop renaming. A sync never
holds ``dec_ready`` low.

Dispatch link and credits
-------------------------

``dsp_valid`` shows one renamed group for one cycle. Dispatch has a buffer of
eight groups. The unit starts with eight credits after reset, spends one for
every cycle with ``dsp_valid`` high, and gets one back for every cycle with
``dsp_credit`` high. It never drives ``dsp_valid`` without a credit. A group that waits for a
credit may already be renamed, and it then counts as in flight.
``dsp_credit`` is registered at the port, so a credit returned in cycle ``t``
can be spent from cycle ``t + 2``.
Dispatch returns one credit for every group it takes off the link, including
groups that it discards after a redirect.

Tags count up by one for every renamed group, modulo 64, from 0 after reset.

Latency
-------

A group accepted in cycle ``t`` is shown on ``dsp_valid`` in cycle ``t + 4``
when credits are available and renaming is not held by the in-flight limit.
The latency of a group is the number of cycles from its acceptance to its
cycle on ``dsp_valid``, less the cycles in which it or a group ahead of it
waited for a credit (counted as above) or for the in-flight limit.
The requirements allow at most six cycles for a group that needs no sync. The
unit sustains one group a cycle with eight ops, eight commits and a
checkpoint in every cycle.

Commit
------

The reorder buffer commits ops in program order, up to ``LANES`` a cycle, in
commit lanes 0 (oldest) to ``LANES - 1``. Records of several groups may share
a cycle. The unit applies the valid records of a cycle in lane order.

.. list-table::
   :header-rows: 1

   * - Slot kind
     - ``cmt_write``
     - ``cmt_allocate``
     - ``cmt_arch``, ``cmt_preg``, ``cmt_offset``
   * - renamed, with destination
     - 1
     - 1
     - destination and its mapping
   * - renamed, without destination
     - 0
     - 0
     - don't care
   * - folded
     - 1
     - 0
     - destination and its mapping
   * - sync
     - 1
     - 1
     - destination and its mapping (fresh register, offset 0)

A sync slot commits as one record in one commit lane, and only after the sync
micro-op has written its register. It takes no commit lane of its own.

``cmt_group_end`` is set on the last surviving record of each group. After a
redirect to lane ``k`` of group ``b``, that is the record of lane ``k``, also
when it commits in the cycle of the redirect. The unit counts a group as in
flight from its renaming until its group-end record commits.

A write record replaces the architectural register's mapping in the
retirement map. The replaced physical register becomes free once no entry of
the retirement map, after the cycle's commits, refers to it. A register
replaced twice in one cycle is freed once. Registers freed this way return to
allocation within a few cycles. An allocate record marks its register as
committed, so recovery no longer returns it.

Redirect and flush
------------------

``rdr_valid`` with ``rdr_flush`` low names a mispredicted op by
``rdr_group`` and ``rdr_lane``. Every op younger than it is cancelled: the
later lanes of its group and every younger group. The speculative map is
restored to the mappings just after the mispredicted op, and every register
that the cancelled ops took becomes free. The next group renamed takes tag
``rdr_group + 1``.

``rdr_valid`` with ``rdr_flush`` high cancels every group in flight. The
speculative map is restored from the retirement map, and every register that
an uncommitted op took becomes free. ``rdr_group`` and ``rdr_lane`` are then
ignored. Tags continue after the last group renamed, so the groups that a
flush discards before they are shown leave their tags unused.

The rules where a redirect meets other traffic are these:

- Commit records in the cycle of ``rdr_valid`` are applied first.
- Every group accepted from decode in or before the cycle of ``rdr_valid``
  and not yet shown on ``dsp_valid`` is discarded.
- A group shown on ``dsp_valid`` in the cycle of ``rdr_valid`` is cancelled.
  Dispatch discards it and returns its credit. No cancelled group is shown
  in any later cycle.
- ``dec_ready`` is low from the cycle after ``rdr_valid`` until recovery
  ends, and high again by the eighth cycle after the cycle of ``rdr_valid``
  unless another condition of the Decode link holds it. Decode offers the
  correct path once ``dec_ready`` is high again.
- A redirect may arrive in any cycle, also while an earlier one is being
  recovered. It then names an op older than the earlier one, or is a flush,
  and recovery starts again from it.

In-flight limit
---------------

At most 32 groups are in flight, and at most the value of register
GROUP_LIMIT. A group waits in the unit, without being renamed, while the
limit is reached. A group-end record committed in cycle ``t`` makes room for a
group renamed in cycle ``t + 2``, which is shown on ``dsp_valid`` in cycle
``t + 4`` at the earliest. Lowering the limit below the number in flight cancels
nothing, so renaming waits until enough groups have committed.

Register port
-------------

The port is synchronous to ``reg_clk`` and uses a four-phase handshake.

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``,
   and hold them stable until ``reg_ack`` rises.
2. The unit raises ``reg_ack`` with ``reg_rdata`` and ``reg_err``, which stay
   stable while ``reg_ack`` is high.
3. You drop ``reg_req``.
4. The unit drops ``reg_ack``. You raise the next ``reg_req`` only after you
   have seen ``reg_ack`` low.

Every register lies in the core domain, and an access crosses to it through
synchronisers. ``reg_ack`` rises at most eight ``reg_clk`` cycles after
``reg_req`` while both domains are out of reset. The port never acknowledges
while the core domain is in reset.

.. list-table:: Registers (word addresses; bits not listed read 0)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - CONTROL
     - read/write
     - [0] fold_enable, reset 1. [1] bist_start: writing 1 starts BIST,
       reads 0.
   * - 0x001
     - GROUP_LIMIT
     - read/write
     - [5:0] in-flight group limit, reset 32. A write whose data word is
       outside 1 to 32 ends with ``reg_err`` high and changes nothing.
   * - 0x002
     - STATUS
     - read
     - [0] BIST running: March C- is in progress, which excludes the wait
       for groups in flight. [1] BIST done. [2] a BIST fail in any macro.
       [3] the pipeline holds no group. [4] idle: the pipeline holds no
       group and no group is in flight.
   * - 0x003
     - BIST_FAIL
     - read
     - [15:0] snapshot macro ``m`` failed. [16 + l] history macro of lane
       ``l`` failed.
   * - 0x004
     - FREE_COUNT
     - read
     - [8:0] registers that are free or picked ahead for allocation.
   * - 0x005
     - INFLIGHT
     - read
     - [5:0] groups in flight.
   * - 0x006
     - GROUPS
     - read
     - Groups renamed, 32 bits, wrapping.
   * - 0x007
     - SYNCS
     - read
     - Sync slots renamed.
   * - 0x008
     - RECOVERIES
     - read
     - Redirects and flushes.
   * - 0x009
     - STALLS
     - read
     - Cycles with ``dec_valid`` high and ``dec_ready`` low. Whether it
       counts the cycles before ``dec_ready`` first rises after a core reset
       is free.
   * - 0x00A
     - ID
     - read
     - [31:16] 0x5245. [15:8] metal revision, 0 in release 1.3 and raised
       by each metal-only change. [7:0] LANES. The revision tells software
       which metal version of the layout it runs on.
   * - 0x020 + r
     - SPEC_MAP r
     - read
     - [20:12] physical register and [11:0] offset of architectural
       register ``r`` in the speculative map.
   * - 0x040 + r
     - RETIRE_MAP r
     - read
     - The same in the retirement map.
   * - 0x200 + 64 l + row
     - HISTORY l, row
     - read
     - [27:0] history row ``row`` of lane ``l``: [27] write, [26]
       allocate, [25:21] architectural register, [20:12] physical
       register, [11:0] offset. Row ``t`` holds the last group renamed with
       tag ``t``, also one that a redirect or flush cancelled. A lane without
       an op or without a destination reads write and allocate 0, its other
       bits undefined. Only while idle and ``l < LANES``.

A write to a read-only or unlisted address, a read of an unlisted address,
and a read of HISTORY while the unit is not idle end with ``reg_err`` high,
``reg_rdata`` zero and no effect. Counters return to 0 at core reset.

At drain (idle, after every group has committed), FREE_COUNT equals 384 less
the number of distinct physical registers in the retirement map. It is not
compared with its reset value, because folds leave registers shared.

Memory BIST
-----------

Writing 1 to CONTROL[1] requests BIST. ``dec_ready`` is low by the time
``reg_ack`` rises for the write. The unit lets the groups already accepted go
through, waits until none is in flight, and then runs March C- on all
16 + ``LANES`` macros in parallel at the core clock. March C- takes 640
cycles, and ``dec_ready`` rises at most 650 cycles after the later of the
write's ``reg_ack`` and the unit becoming idle. STATUS then shows done,
BIST_FAIL the failing macros, and renaming resumes. The macros' contents are
undefined afterwards, which is harmless because no group is in flight. A
request while BIST is requested or runs is ignored. A new request clears done
and the fail flags.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - Returns the core domain to its reset state: mappings, free
       registers, tags, credits, policy registers, counters and the BIST
       result. Every group in the unit is lost. ``dec_ready`` and
       ``dsp_valid`` fall as ``rst_n`` falls, and commits, redirects and
       credits are ignored. A register access waits without acknowledge
       and is performed after the core leaves reset.
   * - ``reg_rst_n`` alone
     - 4 ``reg_clk`` cycles
     - Returns the register-port domain to idle. ``reg_ack`` falls at the
       first ``reg_clk`` edge of the reset. An access in progress is either
       performed whole by the core or not at all. The core domain keeps
       running.
   * - both
     - each its own length
     - Both of the above. They may start and end in any order.

The dispatch link, decode link, commit and redirect ports belong to the core
domain and stay idle in reset. The reorder buffer and dispatch are reset with
the core, so they hold no group and no credit across ``rst_n``.

An access that is already performed when ``rst_n`` falls, but not yet
acknowledged, is performed again after reset. When ``rst_n`` falls within
the setup time of a ``reg_clk`` edge, ``reg_ack`` may still rise at that edge
with the access's own response. Every register write is
idempotent, so the outcome is that of one write. A BIST start repeated this
way runs BIST again.

The register port accepts an access in the first ``reg_clk`` cycle after
either reset ends, and acknowledges it once both domains are out of reset.
``dec_ready`` rises at most four ``clk`` cycles after ``rst_n`` rises. Decode
may offer a group from the first cycle, and it is accepted when ``dec_ready``
rises.

Scan and test
-------------

``scan_en`` and ``scan_mode`` are low in functional operation. With
``scan_mode`` high, the reset synchronisers pass the reset ports straight
through and the register-port bridge's handshake is held idle, so that no
access starts or completes. The bridge's command and response registers
still capture in a capture cycle, under the scanned-in handshake state. With
``scan_en`` high, every flop shifts along one of the 16 chains (the
register-port domain on a chain of its own) and every clock gate is open.
Until the chains are stitched, ``scan_out`` is driven low.

Every port is timed in both modes. In ``shift`` the scan ports and the
functional ports each have 40% of the 10 ns shift period. In ``func`` the
functional ports have the budgets of the Sheave-REN specification (Timing
budget), and ``scan_in`` and ``scan_out`` have 40% of their chain's clock
period, ``reg_clk`` for chain 15 and ``clk`` for chains 0 to 14. The core's
logic that drives ``scan_in`` and takes ``scan_out`` has the rest of each
period.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two commit records write one architectural register in a cycle
     - The later lane's mapping stays. The earlier lane's register is
       freed if nothing else refers to it.
   * - Commit and redirect or flush in one cycle
     - The commits are applied first.
   * - Redirect and a group shown on ``dsp_valid`` in one cycle
     - The group is cancelled and dispatch discards it.
   * - Redirect and a group accepted from decode in one cycle
     - The group is discarded.
   * - Redirect while an earlier one is recovered
     - The later one, which names an older op or flushes, is recovered.
   * - Credit return and ``dsp_valid`` in one cycle
     - Both count.
   * - BIST start while groups are in the unit or in flight
     - BIST waits until none is in flight. Decode is held from the start.
   * - BIST start while BIST is requested or runs
     - Ignored.
   * - Write of GROUP_LIMIT or fold_enable while groups are renamed
     - The new value applies from some cycle between the write reaching
       the core and its acknowledge. Which group sees it first is free.
   * - Debug read of a map entry while groups are renamed or commit
     - Returns the entry as it stood in one cycle of the access. Which cycle
       is free.
   * - HISTORY read while not idle
     - ``reg_err`` high.
   * - HISTORY read while the unit becomes idle or busy
     - The row or ``reg_err``, as the unit stood in one cycle of the
       access.
   * - ``rst_n`` or ``reg_rst_n`` during a register access
     - As in the section on resets.
