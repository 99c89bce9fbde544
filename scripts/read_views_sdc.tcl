# One mode's written constraints read command by command on the block's netlist

set sdc $::env(READ_SDC)

proc fail {message} {
    puts "read_views_sdc: FAIL: $message"
    exit 1
}

# The written constraints must stand alone, so nothing of the sign-off command may be sourced.
rename source source_file
proc source {args} {
    if {[string match /opt/signoff* [lindex $args end]]} {
        error "source [lindex $args end]: the constraints call on the sign-off command"
    }
    uplevel 1 [list source_file {*}$args]
}

foreach lib $::env(READ_LIBS) {
    read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)

# Each command is run on its own, and anything it reports counts against it.
if {[catch {open $sdc} file]} {
    fail "cannot read $sdc"
}
set text [read $file]
close $file
set command ""
set number 0
set start 1
set count 0
set faults {}
foreach line [split [string trimright $text "\n"] "\n"] {
    incr number
    append command $line "\n"
    if {![info complete $command] || [string index $line end] eq "\\"} continue
    set trimmed [string trim $command]
    set command ""
    set first $start
    set start [expr {$number + 1}]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} continue
    incr count
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $trimmed} message]
    set said [string trim [sta::redirect_string_end]]
    if {$failed} {
        lappend faults "line $first: $message"
    } elseif {$said ne ""} {
        lappend faults "line $first: $said"
    }
}
if {[string trim $command] ne ""} {
    lappend faults "line $start: the last command is not complete"
}
if {!$count} {
    fail "$sdc holds no command"
}
puts "read_views_sdc: $sdc: $number lines, $count commands, [llength $faults] with an error or a message"
foreach fault [lrange $faults 0 9] {
    puts "read_views_sdc:   $fault"
}

puts "read_views_sdc: clocks [lmap clock [all_clocks] { get_name $clock }]"
sta::redirect_string_begin
check_setup -verbose
set report [string trim [sta::redirect_string_end]]

# Spare flip-flops have their clock pins tied low, so check_setup lists them as unclocked. Those
# pins, where a tie-low cell drives them, are counted and left out, and every other line stays a
# finding. The heading of the unclocked list is kept only when a pin of another register follows.
proc tied_low {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { return 0 }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} { return 0 }
    string match TIELO* [get_property [get_cells -of_objects $drivers] ref_name]
}

set spare_pins 0
set findings {}
set unclocked 0
set heading ""
foreach line [split $report "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> what]} {
        set unclocked [string match "unclocked register/latch pin*" $what]
        set heading $line
        if {!$unclocked} { lappend findings $line }
        continue
    }
    if {$unclocked && [regexp {^  (spare_g\d+_[a-z0-9]+_\d+/CLK)$} $line -> name] && [tied_low $name]} {
        incr spare_pins
        continue
    }
    if {$unclocked && $heading ne ""} {
        lappend findings $heading
        set heading ""
    }
    lappend findings $line
}
if {[llength $findings]} {
    puts [join $findings "\n"]
    lappend faults "check_setup"
}
puts "read_views_sdc: check_setup -verbose: [expr {[llength $findings] ? "findings above" : "nothing found"}]"
if {$spare_pins} {
    puts "read_views_sdc: check_setup: $spare_pins clock pins of spare flops on a tie-low, not counted"
}

if {[llength $faults]} {
    fail "$sdc: [llength $faults] faults"
}
puts "read_views_sdc: PASS: $sdc, every command read without a message, check_setup clean"
