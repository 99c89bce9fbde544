# Worst paths and electrical margins of one mode and corner, on the sign-off run's own layout
# database and extraction, for the run records. A report only: the sign-off checks decide.
# openroad -exit scripts/report_worst.tcl with SIGNOFF_OUT (the run's folder), SIGNOFF_MODE
# (func or shift), SIGNOFF_CORNER (SS or FF) and LIBS (the corner's Liberty files).

foreach setting {SIGNOFF_OUT SIGNOFF_MODE SIGNOFF_CORNER LIBS} {
    if {![info exists ::env($setting)] || $::env($setting) eq ""} {
        puts "report_worst: ERROR: $setting is not set"
        exit 2
    }
}
set out $::env(SIGNOFF_OUT)
set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
foreach file [list $out/layout/final.odb $out/parasitics/$corner.spef constraints/pme_$mode.sdc] {
    if {![file exists $file]} {
        puts "report_worst: ERROR: $file is missing"
        exit 2
    }
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $out/layout/final.odb
read_spef $out/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc constraints/pme_$mode.sdc

proc worst {title args} {
    puts "== $title"
    report_checks {*}$args -group_path_count 1 -format end -digits 4
}

if {$corner eq "SS"} {
    worst "setup, every group" -path_delay max -group_path_count 5
} else {
    worst "hold, every group" -path_delay min -group_path_count 5
}

# Scan ports and scan_en against the tester timing
if {$mode eq "shift"} {
    set side [expr {$corner eq "SS" ? "max" : "min"}]
    worst "scan_in" -path_delay $side -from [get_ports scan_in*]
    worst "scan_out" -path_delay $side -to [get_ports scan_out*]
    worst "scan_en" -path_delay $side -from [get_ports scan_en]
}

puts "== slew and capacitance margins"
report_check_types -max_slew -max_capacitance -max_count 5 -digits 4
