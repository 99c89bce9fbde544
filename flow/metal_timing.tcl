# Timing of the metal-only change, before and after: the changed registers, the nets that gain or
# lose a pin, the worst path of each clock, and every endpoint's slack

# Worst slack of the paths that find_timing_paths gives for args, or "none"
proc worst_slack {delay corner args} {
    set paths [find_timing_paths -path_delay $delay -corner $corner {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return none
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

proc report_metal_timing {name registers nets} {
    global reports
    set report [open $reports/$name.txt w]
    puts $report [format "%-64s %10s %10s" "" "setup SS" "hold FF"]
    foreach register $registers {
        set pin [get_pins [escaped $register]/D]
        puts $report [format "%-64s %10s %10s" "to $register/D" [worst_slack max slow -to $pin] \
            [worst_slack min fast -to $pin]]
    }
    foreach net $nets {
        set found [get_nets -quiet [escaped $net]]
        if {![llength $found]} {
            puts $report [format "%-64s %10s %10s" "through $net" "no net" "no net"]
            continue
        }
        puts $report [format "%-64s %10s %10s" "through $net" [worst_slack max slow -through $found] \
            [worst_slack min fast -through $found]]
    }
    foreach clock {clk hclk} {
        puts $report [format "%-64s %10s %10s" "worst path, $clock" [worst_slack max slow -path_group $clock] \
            [worst_slack min fast -path_group $clock]]
    }
    close $report
    foreach register $registers {
        report_checks -path_delay max -corner slow -to [get_pins [escaped $register]/D] \
            -fields {fanout capacitance slew} >> $reports/$name.txt
        report_checks -path_delay min -corner fast -to [get_pins [escaped $register]/D] \
            -fields {fanout capacitance slew} >> $reports/$name.txt
    }
    set handle [open $reports/$name.txt]
    puts [read $handle]
    close $handle
}

# Setup at the slow and hold at the fast corner of every register input and output port, so that
# the two runs can be compared endpoint by endpoint
proc write_endpoint_slacks {path} {
    set out [open $path w]
    puts $out "endpoint\tsetup_slow_ps\thold_fast_ps"
    set endpoints [concat [all_registers -data_pins] [all_outputs]]
    foreach pin $endpoints {
        set setup [worst_slack max slow -to $pin]
        set hold [worst_slack min fast -to $pin]
        if {$setup eq "none" && $hold eq "none"} continue
        puts $out "[get_full_name $pin]\t$setup\t$hold"
    }
    close $out
}
