# Setup of the edge-12 compare and of the worst paths, and the worst hold, before and after the ECO
proc report_compare {name} {
    global reports
    set report [open $reports/$name.txt w]
    foreach {label args} [list "edge-12 compare into win" [list -to [get_pins u_coder.u_decision.win*/D]] \
                               "worst path, clk" [list -path_group clk] "worst path, hclk" [list -path_group hclk]] {
        set paths [find_timing_paths -path_delay max -corner slow {*}$args -group_path_count 1]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $report [format "%-28s setup slack at slow %8s ps" $label $slack]
    }
    set paths [find_timing_paths -path_delay min -corner fast -group_path_count 1]
    puts $report [format "%-28s hold slack at fast  %8.1f ps" "worst path" [get_property [lindex $paths 0] slack]]
    close $report
    report_checks -path_delay max -corner slow -to [get_pins u_coder.u_decision.win*/D] \
        -fields {fanout capacitance slew} >> $reports/$name.txt
    set handle [open $reports/$name.txt]
    puts [read $handle]
    close $handle
}

