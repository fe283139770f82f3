# Verdict lines of the project's own checks

# Print a progress line under the check's name
proc progress {message} {
    puts "$::check_name: $message"
    flush stdout
}

proc check_pass {figure} {
    puts "CHECK $::check_name PASS $figure"
    exit 0
}

proc check_fail {figure reason} {
    puts "CHECK $::check_name FAIL $figure $reason"
    exit 1
}

# Take a file from the environment, failing when it is missing
proc input_file {variable} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        check_fail - "$variable is not set"
    }
    set path $::env($variable)
    if {![file isfile $path]} {
        check_fail - "missing $path"
    }
    return $path
}

# Run the check's body, so that any error ends in a failed verdict
proc run_check {name body} {
    set ::check_name $name
    if {[catch {uplevel 1 $body} message]} {
        check_fail - "error: [lindex [split $message \n] 0]"
    }
    check_fail - "the script ended without a verdict"
}

# Read the kit's views and a layout
proc read_layout {def_file {corner TT}} {
    foreach file $::lef_files { read_lef $file }
    foreach file $::libraries($corner) { read_liberty $file }
    read_def $def_file
    progress "read $def_file with the $corner libraries"
}

# List the driver pins that the parasitics leave out, wholly or in part
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> whole]} { error "unparsed parasitic annotation" }
    if {![regexp {Found (\d+) partially unannotated drivers} $text -> part]} { error "unparsed parasitic annotation" }
    set count [expr {$whole + $part}]
    # A partly annotated driver may be followed by its bare loads, indented one space further
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^ (\S+)$} $line -> pin]} { lappend pins $pin }
    }
    if {[llength $pins] != $count} { error "the annotation report lists [llength $pins] of $count unannotated drivers" }
    return $pins
}

# Tell fill, decap and taps from cells
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}
