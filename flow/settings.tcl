# Sheave-REN layout settings, by stage

# Floorplan
# The core is fixed at the outline of the RTL freeze, sized then so that the final layout fills 56% of it.
# A change after freeze therefore cannot move the outline.
set core_width 139.914
set core_height 209.790
set core_margin 1.08
set floorplan_utilization 0.56
# Taps, scan flops, the clock trees and repair add about a quarter to the synthesized cell area
set floorplan_area_growth 1.29
set floorplan_aspect 1.5
set region_widths {25.0 60.0 30.0}
set macro_halo 2.0
set macro_gap 2.0
set tap_distance 25

# Pins
set pin_layers_west {M4}
set pin_layers_east {M4 M6}
set pin_layers_north {M5}
set pin_layers_south {M5}

# Routing
set min_routing_layer M2
set max_routing_layer M7
set clock_wire_layer M5

# Power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 4.856 pitch 10.8 offset 1.0}
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 16.0
set top_strap_width 2.0
# An odd fraction of twice the bump offset, so that a strap of each net passes under its own bumps
set top_strap_pitch [expr {2 * $bump_offset / 7}]

# Placement
set place_density 0.68
# At this outline the placer's draw moves the global route's overflow by hundreds of tracks and its
# setup slack by tens of picoseconds. Draw 3 meets the flow checks' bar with setup slack to spare
# (run record Resets between edges).
set place_seed 3
set setup_margin 0.0

# Spare groups
set spare_prefix spare_
# The reach is the Manhattan length of each wire that a metal-only change adds to reach a spare.
# The units that a functional change most likely touches get groups within a shorter reach.
set spare_reach 15.0
set spare_control_units {u_regport u_checkpoint u_output}
set spare_control_share 0.85

# Scan chains
set scan_core_chains 15
set scan_register_chain 15

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
# The leaves aim at 55 ps at the registers, well inside the clock-path limit. On a tree built without
# timing, fuller leaves cost less power than at 50 ps, and the registers' own power does not rise
# (run record Clock-tree power after the reset mend).
set clock_max_slew 55
set macro_clock_buffer BUFx8_ASAP7_75t_L
set hold_margin 10
set clock_ndr half
# The specification's bound on the port registers' clock at SS, 5% of the period about the mean
set port_skew_limit 45
set spare_clock_buffer BUFx4_ASAP7_75t_R
set spare_clock_register_count 2

# Global route
set clock_min_routing_layer M4
set routing_adjustment 0.25
# Tracks over capacity that the final pass of the global route may leave, judged by the flow checks
# The design review's row F4 gives the reason for the 435 tracks that the split east column leaves.
set accepted_overflow 435

# Final layout
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Repair on the routed layout
set eco_setup_margin 0
set eco_hold_margin 10
