# Flow checks of a stage: constraints, clock gates, macros, supplies, routing, overflow and slack

source [file dirname [info script]]/setup.tcl
set stage $::env(CHECK_STAGE)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$run_dir/$stage.odb"}]
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : $constraints_dir}]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set modes {func shift}
set corners {SS TT FF}
set clock_tree_stages {cts global_route routed eco final}
set global_routed_stages {global_route routed eco final}
set routed_stages {routed eco final}
set router_log [expr {[info exists ::env(CHECK_ROUTER_LOG)] ? $::env(CHECK_ROUTER_LOG) : "$run_dir/logs/global_route.log"}]
set region_table [expr {[info exists ::env(CHECK_REGION_TABLE)] ? $::env(CHECK_REGION_TABLE) : "$run_dir/reports/congestion_regions.txt"}]

# Read the pending list
# A row's first word is its key. An item NAME:CHECK:ITEM of this check is pending under a row keyed
# NAME:CHECK or NAME:CHECK:ITEM, which sign-off reads too, or under the same key behind "flow/", which
# only this check reads. In NAME and ITEM, * stands for any text and nothing else is a wildcard.
# Rows behind "early/" belong to sign-off's early run and cover nothing here.
set pending_rows {}
set flow_rows {}
if {![file readable $pending_file]} { error "no pending list $pending_file" }
set handle [open $pending_file]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set key [lindex [regexp -inline {^\S+} $line] 0]
    if {[string match early/* $key]} continue
    set flow_only [regsub {^flow/} $key {} key]
    lappend pending_rows $key
    if {$flow_only} { lappend flow_rows $key }
}
close $handle
set used_rows {}

proc wildcard {pattern} { string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern }
proc pending_row {item} {
    lassign [split $item :] name check detail
    foreach row $::pending_rows {
        set parts [split $row :]
        if {[llength $parts] < 2 || [llength $parts] > 3} continue
        lassign $parts row_name row_check row_detail
        if {![string match [wildcard $row_name] $name] || $row_check ne $check} continue
        if {[llength $parts] == 3 && ![string match [wildcard $row_detail] $detail]} continue
        return $row
    }
    return ""
}

set passed 0
set failed 0
set pended 0
proc verdict {item ok detail {shown 0}} {
    set item "$::design:$item"
    if {$ok} { incr ::passed; puts "PASS     $item[expr {$shown ? ": $detail" : ""}]"; return }
    set row [pending_row $item]
    if {$row ne ""} {
        incr ::pended
        dict set ::used_rows $row 1
        puts "PENDING  $item: $detail (listed as $row)"
    } else {
        incr ::failed
        puts "FAIL     $item: $detail"
    }
}
proc some {names} {
    set count [llength $names]
    if {$count <= 3} { return [join $names ", "] }
    return "[join [lrange $names 0 2] ", "] and [expr {$count - 3}] more"
}

# Read the kit, every corner's libraries and the stage
foreach file $lef_files { read_lef $file }
set read_libraries {}
foreach corner $corners {
    foreach file $libraries($corner) {
        if {$file ni $read_libraries} { read_liberty $file; lappend read_libraries $file }
    }
}
read_db $database
set block [ord::get_db_block]

# Judge routing on a routed stage, or on any stage that holds signal wires
set signal_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} { incr signal_wires }
}
set routed [expr {$stage in $routed_stages || $signal_wires > 0}]
puts "stage: $stage, from $database, [expr {$routed ? "routed" : "not routed"}] ($signal_wires signal nets with wires)"

# Read each mode's constraints, capturing what the reader prints, and time it at every corner
# A constraint that matches nothing only warns, so such warnings count as faults, as do errors.
set unmatched {not found|there is no |does nothing|matches nothing|no objects}
if {$stage in $clock_tree_stages} { set ::clock_tree_built 1 }
foreach mode $modes {
    utl::teeStringBegin
    set status [catch {read_sdc -mode $mode $sdc_dir/sheave_ren_$mode.sdc} message]
    set printed [utl::teeStringEnd]
    set complaints {}
    foreach line [split $printed \n] {
        if {[regexp {^\[(ERROR|CRITICAL)} $line] || ([regexp {^\[WARNING} $line] && [regexp $unmatched $line])} {
            lappend complaints $line
        }
    }
    if {$status} { lappend complaints "read_sdc stopped: $message" }
    verdict sdc:read/$mode [expr {![llength $complaints]}] "[llength $complaints] complaints: [some $complaints]"
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
    }
}

# Wire values: extracted once routed, else estimated from the placement
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {$stage in $routed_stages} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# Open scan inputs and scan ports that drive nothing wait for the chains
set open_scan_pins {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} { dict set open_scan_pins "[string map {\\ {}} [$inst getName]]/SI" 1 }
}
set idle_scan_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[string match scan_in* [$bterm getName]] && ($net eq "NULL" || ![llength [$net getITerms]])} {
        dict set idle_scan_ports [$bterm getName] 1
    }
}

# Run one kind of check_setup and list the objects that it names
proc setup_findings {option} {
    utl::teeStringBegin
    check_setup -verbose $option
    set printed [utl::teeStringEnd]
    set names {}
    foreach line [split $printed \n] {
        if {[regexp {^\s*$} $line] || [regexp {^Warning: There (is|are) \d+ } $line] || [regexp {^\[WARNING STA-1556\]} $line]} continue
        if {[regexp {^  (\S.*)$} $line -> name]} { lappend names [string trim $name]; continue }
        error "check_setup $option printed a line that this check does not read: $line"
    }
    return $names
}

# Constraints in each mode: every endpoint and port timed
# Scan pins that no chain reaches yet, and the scan ports with the scan inputs of flops, are kept
# apart in items of their own.
foreach mode $modes {
    set_mode $mode
    foreach {kind option} {
        unconstrained_endpoints -unconstrained_endpoints no_input_delay -no_input_delay
        no_output_delay -no_output_delay no_clock -no_clock multiple_clock -multiple_clock
        loops -loops generated_clocks -generated_clocks clock_gating -clock_gating
    } {
        set found {unstitched_scan {} scan_paths {} spare_flops {} others {}}
        foreach name [setup_findings $option] {
            if {[regexp "^${spare_prefix}\\d+_flop/CLK\$" $name]} {
                dict lappend found spare_flops $name
            } elseif {[dict exists $open_scan_pins $name] || [dict exists $idle_scan_ports $name]} {
                dict lappend found unstitched_scan $name
            } elseif {[regexp {^scan_(in|out)\[\d+\]$|/SI$} $name]} {
                dict lappend found scan_paths $name
            } else {
                dict lappend found others $name
            }
        }
        set others [dict get $found others]
        verdict constrained:$kind/$mode [expr {![llength $others]}] "[llength $others]: [some $others]"

        # Pass the spare flops' clock pins only while each stays on its group's tie net
        # A spare flop is no register of the design: its clock is tied low until a metal change uses it.
        if {$kind eq "no_clock"} {
            set untied {}
            foreach name [dict get $found spare_flops] {
                regexp {^(\S+)_flop/CLK$} $name -> group
                set net [[[$block findInst ${group}_flop] findITerm CLK] getNet]
                if {$net eq "NULL" || [$net getName] ne "${group}_low"} { lappend untied $name }
            }
            verdict constrained:spare_flops/$mode [expr {![llength $untied]}] \
                "[llength $untied] of [llength [dict get $found spare_flops]] spare flops' clocks off their tie nets: [some $untied]"
        }
        if {$kind ni {unconstrained_endpoints no_input_delay no_output_delay}} continue
        foreach {group description} {unstitched_scan "scan pins and ports that no chain reaches yet" scan_paths "scan ports and scan inputs of flops"} {
            set names [dict get $found $group]
            verdict constrained:$group/$kind/$mode [expr {![llength $names]}] "[llength $names] $description: [some $names]"
        }
    }
}

# Clock gates: a functional enable that varies in each mode
# The test enable SE is constant in each mode by design, so only ENA is judged. An ENA that case
# analysis or a tie cell holds shuts or opens its registers for the whole mode.
set clock_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} { lappend clock_gates [$inst getName] }
}
verdict clock_gates:count [expr {[llength $clock_gates] > 0}] "[llength $clock_gates] clock gates" 1
foreach mode $modes {
    set_mode $mode
    set constant {}
    foreach gate $clock_gates {
        set value [sta::pin_sim_logic_value [get_pins $gate/ENA]]
        if {$value ni {0 1 X}} { error "ENA of $gate holds $value, which this check does not read" }
        if {$value ne "X"} { lappend constant "[string map {\\ {}} $gate] at $value" }
    }
    verdict clock_gates:enable/$mode [expr {![llength $constant]}] "[llength $constant] of [llength $clock_gates] with ENA constant: [some $constant]"
}

# Macros: pins on their layer's tracks, inside the core, apart and fixed
# FIRM, which the database writes to DEF as FIXED, counts as fixed.
set core [$block getCoreArea]
set grid_step [[[ord::get_db] getTech] getManufacturingGrid]
set tracks {}
foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set across [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    foreach coordinate $across { dict set tracks [$layer getName] $coordinate 1 }
}
proc off_track_pins {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [$geometry getTechLayer]
        set box [$iterm getBBox]
        set centre [expr {[$layer getDirection] eq "HORIZONTAL" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {![dict exists $::tracks [$layer getName] $centre]} { incr count }
    }
    return $count
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set off_grid {}
set outside {}
set loose {}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    set off_track [off_track_pins $inst]
    if {$x % $grid_step || $y % $grid_step || $off_track} { lappend off_grid "[$inst getName] ($off_track pins off track)" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
    if {![$inst isFixed]} { lappend loose "[$inst getName] ([$inst getPlacementStatus])" }
}
set overlapping {}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlapping "[[lindex $macros $first] getName] with [[lindex $macros $second] getName]"
        }
    }
}
verdict macros:count [expr {[llength $macros] > 0}] "no macro in the design"
verdict macros:off_grid [expr {![llength $off_grid]}] "[llength $off_grid] off the manufacturing grid or the tracks: [some $off_grid]"
verdict macros:outside_core [expr {![llength $outside]}] "[llength $outside] outside the core: [some $outside]"
verdict macros:overlap [expr {![llength $overlapping]}] "[llength $overlapping] overlaps: [some $overlapping]"
verdict macros:fixed [expr {![llength $loose]}] "[llength $loose] not FIXED: [some $loose]"

# Supplies: each grid in one piece reaching every cell, and every supply pin on its net
foreach net_name {VDD VSS} {
    set status [catch {check_power_grid -net $net_name} message]
    verdict grid:$net_name [expr {!$status}] $message
}
set unconnected {}
set wrong_net {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[$net getName] ne $wanted} {
            lappend wrong_net "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
        }
    }
}
verdict grid:supply_pins [expr {![llength $unconnected] && ![llength $wrong_net]}] \
    "[llength $unconnected] supply pins on no net ([some $unconnected]) and [llength $wrong_net] on the wrong one ([some $wrong_net])"

# Routing: every signal net routed, no open, and no violation of the router's rules
if {$routed} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    verdict routing:unrouted [expr {![llength $unrouted]}] "[llength $unrouted] signal nets without wires: [some $unrouted]"
    set opens [check_wiring]
    verdict routing:opens [expr {$opens == 0}] "check_wiring found $opens faults"
    set report $run_dir/reports/[file rootname [file tail $database]]_drc.rpt
    drt::check_drc -output_file $report
    set violations {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*violation type:\s*(.*\S)} $line -> type]} { dict incr violations $type }
    }
    close $handle
    set count [tcl::mathop::+ 0 {*}[dict values $violations]]
    verdict routing:drc [expr {$count == 0}] "$count violations ([join [lmap {type number} $violations {list $number $type}] ", "]), listed in $report"
} else {
    puts "NOTE     routing checks wait for a routed stage; $stage is not routed"
}

# Global-route overflow: the router's final figure within the accepted one, shown by region and direction
# The figure is the last overflow line of the global-route log. The region table must add up to it.
if {$stage in $global_routed_stages || [info exists ::env(CHECK_ROUTER_LOG)]} {
    set problems {}
    set overflow ""
    if {![info exists ::env(ROUTER_OVERFLOW)]} {
        lappend problems "no pattern of the router's overflow line in ROUTER_OVERFLOW"
    } elseif {![file readable $router_log]} {
        lappend problems "no log $router_log"
    } else {
        set handle [open $router_log]
        foreach line [split [read $handle] \n] {
            if {[regexp $::env(ROUTER_OVERFLOW) $line -> tracks]} {
                if {![string is digit -strict $tracks]} { lappend problems "unparsed overflow line: $line" }
                set overflow $tracks
            }
        }
        close $handle
        if {$overflow eq ""} { lappend problems "no overflow line in $router_log" }
    }

    # Read the table's rows: region, then tracks and gcells horizontal, vertical and in all
    set rows {}
    if {![file readable $region_table]} {
        lappend problems "no region table $region_table"
    } else {
        set handle [open $region_table]
        foreach line [split [read $handle] \n] {
            if {[regexp {^(\S+)\s+(\d+)\s+\d+\s+(\d+)\s+\d+\s+(\d+)\s+\d+$} $line -> name horizontal vertical total]} {
                dict set rows $name [list $horizontal $vertical $total]
            }
        }
        close $handle
        if {![dict exists $rows core]} {
            lappend problems "no core row in $region_table"
        } elseif {$overflow ne "" && [lindex [dict get $rows core] 2] != $overflow} {
            lappend problems "$region_table sums to [lindex [dict get $rows core] 2] tracks, the log to $overflow"
        }
    }
    if {[llength $problems]} {
        verdict global_route:overflow 0 [join $problems "; "]
    } else {
        lassign [dict get $rows core] horizontal vertical
        set regions [lmap {name figures} [dict remove $rows core] { format "%s %d/%d" $name {*}[lrange $figures 0 1] }]
        verdict global_route:overflow [expr {$overflow <= $accepted_overflow}] \
            "final overflow $overflow tracks, $accepted_overflow accepted; horizontal $horizontal, vertical $vertical;\
            horizontal/vertical by region: [join $regions ", "]" 1
    }
} else {
    puts "NOTE     overflow check waits for a global route; $stage has none"
}

# Slack in every mode at every corner
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        foreach {kind side} {setup -max hold -min} {
            set slack [worst_slack $side -scene $scene]
            verdict slack:$kind/$mode/$corner [expr {$slack >= 0}] [format "worst slack %.1f ps" $slack] 1
        }
    }
}

# Rows for this check alone that covered nothing
foreach row $flow_rows {
    if {![dict exists $used_rows $row]} { puts "NOTE     pending row flow/$row covered nothing at this stage" }
}

puts "$passed passed, $failed failed, $pended pending"
if {$failed} { exit 1 }
