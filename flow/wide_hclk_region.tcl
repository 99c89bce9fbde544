# The wide-word derivative's hclk band
# Every register on hclk goes into the band west of the line pairs, beside the AHB-Lite pins.
# Legalization keeps every other cell out of the band. Left free, the placer put the register file and the synchronizers into
# the line pairs' channels, among the macros' pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

if {$::env(WIDE_HCLK_REGION) ne "on"} {
    if {$::env(WIDE_HCLK_REGION) ne "off"} { error "WIDE_HCLK_REGION is '$::env(WIDE_HCLK_REGION)', not on or off" }
    return
}

set band_east ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(LINE_MACRO)} continue
    set west [[$inst getBBox] xMin]
    if {$band_east eq "" || $west < $band_east} { set band_east $west }
}
if {$band_east eq ""} { error "no $::env(LINE_MACRO) is placed" }
set band_east [expr {$band_east - $halo}]

# The port whose clock reaches a clock pin, through clock gates, buffers and inverters
proc hclk_register {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { return 0 }
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [expr {[$bterm getName] eq "hclk"}] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return 0 }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$gate findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set iterm [$gate findITerm A]
        } else {
            return 0
        }
    }
    return 0
}

set region [odb::dbRegion_create $block hclk_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $band_east [$core yMax]
set group [odb::dbGroup_create $region hclk_band]
set members 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} continue
    if {[hclk_register $inst]} {
        $group addInst $inst
        incr members
    }
}
if {$members == 0} { error "no register on hclk was found for the hclk band" }
puts [format "hclk band: %.2f to %.2f um, %d registers and clock gates on hclk" \
    [expr {double([$core xMin]) / $dbu}] [expr {double($band_east) / $dbu}] $members]

