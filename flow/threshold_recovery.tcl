# Threshold-voltage recovery by slack
# The setup repair at placement sizes every cell together and leaves SLVT cells on paths with slack
# to spare. Each one whose output keeps at least the margin goes back to the LVT cell of the same
# size and function, slackest first, and stays there only if its slack still keeps the margin.
proc recover_thresholds {margin_ps} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} continue
        set twin [string range $master 0 end-2]L
        if {[$db findMaster $twin] eq "NULL"} continue
        set slack [instance_slack $inst]
        if {$slack ne "" && $slack >= $margin_ps} {
            lappend candidates [list [$inst getName] $master $twin $slack]
        }
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 3 $candidates] {
        lassign $candidate name master twin
        set inst [$block findInst $name]
        set slack [instance_slack $inst]
        if {$slack eq "" || $slack < $margin_ps} continue
        replace_cell $name [get_lib_cells */$twin]
        set slack [instance_slack $inst]
        if {$slack eq "" || $slack < $margin_ps} {
            replace_cell $name [get_lib_cells */$master]
        } else {
            incr swapped
        }
    }
    puts "threshold recovery: $swapped of [llength $candidates] SLVT cells with $margin_ps ps or more of setup slack went to LVT"
}

# Worst setup slack at an instance's outputs, empty for an instance with none timed
proc instance_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack eq "" || $slack eq "INF" || $slack > 1e29} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
