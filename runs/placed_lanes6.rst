Placed at six lanes
===================

This run took the 6-lane RTL of commit d264d6b from synthesis through
placement at the real clock (run ``placed``, 8 threads). Timing is at SS
0.63 V 100 C in ``func`` with scan flops, clock gates, the 5% derate and
27 ps of setup uncertainty, with ideal clocks. The fold loop is closed in one
cycle: no map-to-map path is among the twenty worst.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 67,699 (SLVT 12.8%, LVT 15.6%, RVT 71.6%)
   * - Placed cells (taps and macros aside)
     - 81,192
   * - Core
     - 114.2 um x 171.2 um, 56.0% at the floorplan
   * - Utilization after placement
     - 67%
   * - SLVT share as placed
     - 11.4%
   * - WNS, TNS
     - +26.3 ps, 0

The worst endpoints, from the placement report::

    slack_ps  units                        endpoint
    26.3      u_depend -> u_map            u_map.g_entry[20].entry[10]$_SDFF_PP0_/D
    26.9      u_retire -> u_checkpoint     u_checkpoint.rename_allow$_SDFF_PP0_/D
    27.1      u_freelist -> u_freelist     u_freelist.queue_entry[5][0][0]$_DFFE_PP_/D
    27.4      u_freelist -> u_freelist     u_freelist.queue_entry[4][1][0]$_DFFE_PP_/D
    28.9      u_depend -> u_map            u_map.g_entry[8].entry[10]$_SDFF_PP0_/D
    31.2      u_freelist -> u_freelist     u_freelist.queue_entry[0][0][0]$_DFFE_PP_/D

The three families are the map write select fed from DEP, the in-flight
limit decision fed from the registered group-end flags, and the free list's
picker into the pick queues. Each has about 3% of the period left before the
clock tree and routing. The picture is in the README.

Not checked in this run: hold, clock trees, routing and extracted timing.
