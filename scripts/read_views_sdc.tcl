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
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
    puts $findings
    lappend faults "check_setup"
}
puts "read_views_sdc: check_setup -verbose: [expr {$findings eq "" ? "nothing found" : "findings above"}]"

if {[llength $faults]} {
    fail "$sdc: [llength $faults] faults"
}
puts "read_views_sdc: PASS: $sdc, every command read without a message, check_setup clean"
