# Global placement and scan stitching by location

source flow/common.tcl
open_stage $build/3_1_scan.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A build may add placement regions of its own here (the wide-word derivative's hclk band).
if {$::env(GLOBAL_PLACE_HOOK) ne ""} {
    source $::env(GLOBAL_PLACE_HOOK)
}

# The timing-driven passes repair the netlist only virtually, to weight the nets. Kept, the
# buffers of the first pass were sized for its rough placement, most of them on data nets of 17
# to 64 loads that end with slack to spare, and placement could not take them out again.
# Placement repairs the netlist on the final places instead.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0

# Scan chains
# Chain 0 holds the hclk flops. The clk flops are cut by x into equal strips west to east, one for
# each of chains 1 to 15, and each chain snakes through its strip in bands of ten rows.
set block [ord::get_db_block]

# The port whose clock reaches a pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set domains {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan flop [$inst getName] is clocked from '$port', not clk or hclk"
    }
    set box [$inst getBBox]
    dict lappend domains $port [list $inst [$box xCenter] [$box yCenter]]
}

# Serpentine order through a set of flops: bands from south to north, alternate bands east
# to west.
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc snake {flops} {
    global band
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set chains [list [snake [dict get $domains hclk]]]
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [snake [lrange $core_flops $first $last]]
}

# Stitching
# scan_in[i] drives the first SI of chain i, each QN the next SI, and the last QN drives
# scan_out[i]. The RTL's constant drivers of scan_out are removed.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set old_nets {}
set index 0
foreach chain $chains {
    set net [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        lappend old_nets [$old getName]
    }
    $bterm connect $net
    incr index
}

# Buffers and tie cells left driving nothing
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || [$net getBTermCount]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    if {$driver ne ""} {
        if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
            error "scan_out was driven by [$driver getName], not a constant"
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} { lappend old_nets [$input getName] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}

# Chain report: SDFH has only QN, so every flop inverts the shifted bit.
proc netlist_name {inst} {
    string map {\\\[ \[ \\\] \]} [$inst getName]
}
set report [open $reports/3_2_scan_chains.txt w]
set order [open $build/3_2_scan_chains.tsv w]
puts $report [format "%-6s %-5s %6s %10s  %-s" chain clock flops inversions "first / last flop"]
puts $order "chain\tposition\tinstance"
set index 0
foreach chain $chains {
    set clock [expr {$index == 0 ? "hclk" : "clk"}]
    set length [llength $chain]
    puts $report [format "%-6d %-5s %6d %10d  %s / %s" $index $clock $length $length \
        [netlist_name [lindex $chain 0]] [netlist_name [lindex $chain end]]]
    set position 0
    foreach inst $chain {
        puts $order "$index\t$position\t[netlist_name $inst]"
        incr position
    }
    incr index
}
close $report
close $order

check_constraints
check_supplies
check_macros
write_stage 3_2_gplace
write_def $build/3_2_gplace.def
write_verilog $build/3_2_gplace.v
