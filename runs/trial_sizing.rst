Trial sizing (lanes)
====================

The first synthesis of the full RTL, at commit 6d56697 with ``LANES`` = 8,
gave 86,144 cells and 11,047 registers, against about 78,000 cells in the
requirements. The flow then took the same RTL through placement at each
allowed lane count to compare the count as placed, which is what the
requirements fix. Each run used 8 threads and repeated exactly.

Synthesis of the 8-lane RTL reported, before any repair::

    cells 86168
    registers 11047
    worst slack -291.4324

The placed counts below leave out 3,800 to 4,900 tap cells and the macros.
Placement adds about a fifth to the synthesized count, mostly buffers on the
map's read fan-out and repair of the free list's picker.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Placed cells
     - Off 78,000
     - WNS (ps)
     - Core (um)
   * - 8
     - 86,144
     - 103,771
     - +33%
     - +14.3
     - 127.0 x 190.6
   * - 7
     - 76,205
     - 92,473
     - +19%
     - +16.2
     - 120.5 x 180.6
   * - 6
     - 67,463
     - 80,827
     - +3.6%
     - +13.8
     - 114.0 x 171.2
   * - 5
     - 58,291
     - 70,177
     - -10%
     - +29.8
     - 107.1 x 160.7

Six lanes come nearest, so ``LANES`` is 6. The block then has 16 snapshot
macros and six history macros, 22 in all. Eight lanes, as planned, would
place 33% over the requirements' size.

The worst placed paths at 8 lanes were in the free list's picker
(``u_freelist`` to ``u_freelist``, +14.3 ps) and from DEP into the map entries
(``u_depend`` to ``u_map``, +20.7 ps). The fold loop itself, map to map, was
not among the twenty worst.

Not checked in these runs: hold, the clock tree, routing and congestion beyond
the placer's own estimate, which read 1.18 of its target on the worst 1% of
the die at 8 lanes.
