# Timing model and parasitics of one corner (VIEW_PART slow or fast), with the flat port timing that
# a parent reads it against. flow/views.tcl writes the other views.

source flow/common.tcl
set views $::env(VIEW_DIR)
file mkdir $views
set part $::env(VIEW_PART)
set design $::env(DESIGN)
set ::clock_tree_built 1

# Every file of this writer names it in its header, so that a reader can tell its models from
# those of flow/views.tcl.
set header $::env(VIEW_HEADER)
if {![string match *flow/timing_model.tcl* $header]} {
    set header "$header (model by flow/timing_model.tcl)"
}

switch $part {
    slow { set libs $::env(SLOW_LIBS); set check setup }
    fast { set libs $::env(FAST_LIBS); set check hold }
    default { error "VIEW_PART is '$part', not slow or fast" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $build/6_final.odb

# Parasitics and the flat port timing, with the clocks' mean arrivals and the reference
# registers' arrivals, as the sign-off gives them
set ::env(VIEW_HEADER) $header
file delete $views/${design}_$part.spef $views/${design}_ports_$part.tsv
puts [exec openroad -no_splash -exit -threads $::env(THREADS) flow/port_timing.tcl 2>@1]
if {![file exists $views/${design}_ports_$part.tsv]} {
    error "flow/port_timing.tcl wrote no port table"
}
read_spef $views/${design}_$part.spef

# Constraints without the drivers, which the model would count into every arc
read_constraints $::env(VIEW_SDC)

# Timer settings of the models (VIEW_MODEL_SETUP)
if {[info exists ::env(VIEW_MODEL_SETUP)] && $::env(VIEW_MODEL_SETUP) ne ""} {
    source $::env(VIEW_MODEL_SETUP)
}

# Derates of the sign-off constraints, one command a line
set file [open $::env(FUNC_SDC)]
set derate_lines {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_timing_derate\s} $line]} { lappend derate_lines $line }
}
close $file
set early_derate ""
set late_derate ""
foreach line $derate_lines {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+-net_delay\s+([0-9.]+)\s*$} $line -> side value]} {
        set ${side}_derate $value
    }
}
if {$early_derate eq "" || $late_derate eq ""} {
    error "$::env(FUNC_SDC) sets no early and late derate on cells and nets"
}

# Two models of the same session
# A check arc takes the derates of the constraints, which a parent's cell derate does not reach.
# A delay arc is taken from the model without derates, for the parent's derate to scale.
set derated $reports/${design}_${part}_derated.lib
set nominal $reports/${design}_${part}_nominal.lib
write_timing_model -library_name ${design}_$part -cell_name $design $derated
foreach line $derate_lines {
    if {![regsub {\s[0-9.]+(\s*(\[.*\])?\s*)$} $line { 1.0\1} unit]} {
        error "cannot take the factor out of '$line'"
    }
    eval $unit
}
write_timing_model -library_name ${design}_$part -cell_name $design $nominal

# The model, with the header and how a parent reads it in comments
set note "Read with cell and net derates of $early_derate early and $late_derate late, and with each port\
budget counted from its reference register's late clock arrival for a max delay and its early arrival\
for a min delay, as ${design}_ports_$part.tsv gives them."
puts [exec python3 flow/timing_model.py --derated $derated --nominal $nominal --header $header --note $note \
    --out $views/${design}_$part.lib]
