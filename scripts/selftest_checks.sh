#!/usr/bin/env bash
# Runs every check of scripts/ on its test inputs, which must fail with the expected message or pass
set -uo pipefail
cd "$(dirname "$0")/.."
export PYTHONDONTWRITEBYTECODE=1

cases=tests/cases/checks
out=build/checks/selftest
platform=${PLATFORM_DIR:-build/platform/asap7}
lef_dir=$platform/lef
lib_dir=$platform/lib/NLDM
tech_lef=${TECH_LEF:-$lef_dir/asap7_tech_1x_201209.lef}
cell_lefs=${CELL_LEFS:-$(echo $lef_dir/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)}
macro_lefs=${MACRO_LEFS:-$lef_dir/fakeram_256x64.lef $lef_dir/fakeram7_64x256.lef}
lefs="$tech_lef $cell_lefs $macro_lefs"
wide_macro_lefs=${WIDE_MACRO_LEFS:-$lef_dir/fakeram7_256x256.lef $lef_dir/fakeram7_64x256.lef}
wide_lefs="$tech_lef $cell_lefs $wide_macro_lefs"

rm -rf "$out"
mkdir -p "$out"
failures=0
count=0

# expect pass|fail PATTERN COMMAND...
expect() {
    local wanted=$1 pattern=$2
    shift 2
    local log=$out/case_$count.log
    count=$((count + 1))
    "$@" > "$log" 2>&1
    local status=$?
    local verdict=ok
    if [ "$wanted" = pass ] && [ $status -ne 0 ]; then
        verdict="exit $status, expected a pass"
    elif [ "$wanted" = fail ] && [ $status -eq 0 ]; then
        verdict="passed, expected a failure"
    elif ! grep -Eq -- "$pattern" "$log"; then
        verdict="no line matches '$pattern'"
    fi
    if [ "$verdict" != ok ]; then
        failures=$((failures + 1))
        echo "selftest_checks: MISS: $* : $verdict (log $log)"
        tail -5 "$log" | sed 's/^/    /'
    fi
}

for file in $lefs $wide_macro_lefs; do
    if [ ! -r "$file" ]; then
        echo "selftest_checks: ERROR: cannot read $file (make platform builds the platform copy)"
        exit 2
    fi
done

# Generated inputs
python3 $cases/floorplan_cases.py $out/floorplan $lefs || { echo "selftest_checks: ERROR: floorplan cases"; exit 2; }
python3 $cases/gds_cases.py $out/gds || { echo "selftest_checks: ERROR: GDS cases"; exit 2; }
python3 $cases/wide_floorplan_cases.py $out/floorplan_wide $wide_lefs || \
    { echo "selftest_checks: ERROR: wide floorplan cases"; exit 2; }

# Floorplan and scan
floorplan() {
    local folder=$out/floorplan/$1
    shift
    python3 scripts/check_floorplan.py --def $folder/layout.def --synth $folder/synth.v \
        --chains $folder/chains.tsv --config $folder/config.mk --rtl $cases/floorplan_rtl --lef $lefs "$@"
}
expect pass "PASS: starting utilization 52.0%" floorplan good
expect pass "given die 511.434 x 104.220 um" floorplan good --die 511.434 104.220
expect fail "die is 511.434 x 104.220 um, the given die is 459.702 x 93.690 um" floorplan good --die 459.702 93.690
expect fail "u_ram_l0_b1_p0.u_macro is in orientation S, not N or FN" floorplan orientation
expect fail "pairs run \[1, 0, 2, 3, 4, 5, 6, 7\] west to east, not in bus order" floorplan pair_order
expect fail "pair 2 .* is not face to face" floorplan back_to_back
expect fail "u_fifo.u_ram_1.u_macro top is 1.036 um below the core's north edge, not flush" floorplan not_flush
expect fail "1 standard cells lie within the 2 um halo of a macro, such as intruder" floorplan halo
expect fail "pin fifo_valid is on the west edge, it belongs on the east" floorplan pin_side
expect fail "blk_data\[4\] is not east of blk_data\[3\]" floorplan bus_order
expect fail "signal pin ahb_hsel is on M8, above M7" floorplan signal_layer
expect fail "supply pin VDD is on \['M8'\], not only M9" floorplan supply_layer
expect fail "starting utilization is 49.6%, the target is 52% \+/- 1" floorplan utilization
expect fail "4.739:1, more than 1% from 5:1" floorplan outline
expect pass "5.001:1, width set by the north row \(row 440.20 um, from the area 431.32 um\)" floorplan row_width
expect fail "core is 437.508 um wide, narrower than the north row's 440.204 um read from the placed macros" \
    floorplan narrow
expect fail "line-store pair 1 stands 1.000 um east of line-store pair 0, less than the 2 um halo" floorplan pair_gap
expect fail "CORE_UTILIZATION is 50, the target is 52" floorplan setting
expect fail "MAX_ROUTING_LAYER is M8, above M7" floorplan routing_setting
expect fail "chain 0 must hold only hclk flops" floorplan chain_domain
expect fail "chain 0 ends on synchronizer first stage u_sync.stage1" floorplan chain_sync
expect fail "clk chains run from 1 to 5 flops" floorplan chain_balance
expect fail "the target is 0 to 15" floorplan chain_missing
expect fail "ERROR: .*chains.tsv:49: cannot parse" floorplan chain_unparsed
expect fail "ERROR: .*cut short" floorplan truncated
expect pass "16 chains \(2 hclk, clk 3-3 flops\), 1 spare flops on no chain" floorplan spare_flop
expect fail "1 scan flops are in no chain, such as u_core.loose[$]_DFF_P_" floorplan spare_unchained
expect fail "chain 5 holds spare flop spare_g01_sdfh_1" floorplan spare_chained
expect fail "ERROR: cannot read" floorplan no_such_case

# Floorplan of the wide-word derivative, on its die and macro places
wide_floorplan() {
    local folder=$out/floorplan_wide/$1
    shift
    python3 scripts/check_floorplan.py --variant wide --def $folder/layout.def --synth $folder/synth.v \
        --chains $folder/chains.tsv --config $folder/config.mk --rtl $cases/floorplan_rtl_wide --lef $wide_lefs "$@"
}
wide_die="--die 459.702 93.690"
expect pass "PASS: starting utilization 52.0% .*given die 459.702 x 93.690 um.* 4\+2 macros N/FN flush north in line order" \
    wide_floorplan good $wide_die
expect fail "u_ram_l1_p1.u_macro \(line 1, buffer 1\) is in FN, buffer 1 belongs in N" wide_floorplan line_flipped $wide_die
expect fail "u_ram_l1_p1.u_macro has its pins on its east edge, buffer 1's belong on the west" \
    wide_floorplan line_flipped $wide_die
expect fail "u_ram_l0_p1.u_macro top is 5.018 um below the core's north edge, not flush" wide_floorplan line_moved $wide_die
expect fail "line 0: buffer 0 \(u_line_store.u_ram_l0_p0.u_macro\) is not west of buffer 1" \
    wide_floorplan line_swapped $wide_die
expect fail "1 standard cells lie within the 2 um halo of a macro, such as intruder" wide_floorplan halo $wide_die
expect fail "starting utilization is 57.0% on the given die, over 56%" wide_floorplan utilization $wide_die
expect pass "over 56% for the written reason: a test reason" wide_floorplan utilization $wide_die \
    --utilization-reason "a test reason"
expect fail "ERROR: the wide line store is checked on a given die" wide_floorplan good
expect fail "macro u_line_store.u_ram_l0_p0.u_macro is a fakeram7_256x256, which the floorplan has no place for" \
    python3 scripts/check_floorplan.py --def $out/floorplan_wide/good/layout.def --synth $out/floorplan_wide/good/synth.v \
    --chains $out/floorplan_wide/good/chains.tsv --config $out/floorplan_wide/good/config.mk \
    --rtl $cases/floorplan_rtl_wide --lef $wide_lefs $wide_die

# Withdrawn macro
withdrawn=scripts/check_withdrawn_macro.py
expect pass "PASS: no fakeram_256x128 in 3 file" python3 $withdrawn $cases/clean.v $cases/clean.def $out/gds/clean.gds
expect fail "withdrawn_instance.v:12: instance" python3 $withdrawn $cases/clean.v $cases/withdrawn_instance.v
expect fail "withdrawn_module.v:3: module definition" python3 $withdrawn $cases/withdrawn_module.v
expect fail "withdrawn_component.def:8: component" python3 $withdrawn $cases/withdrawn_component.def
expect fail "reference fakeram_256x128" python3 $withdrawn $out/gds/withdrawn_reference.gds
expect fail "cell fakeram_256x128" python3 $withdrawn $out/gds/withdrawn_cell.gds
expect fail "ERROR: .*truncated.gds has no ENDLIB" python3 $withdrawn $out/gds/truncated.gds
expect fail "ERROR: .*truncated.def has no DESIGN or no END DESIGN" python3 $withdrawn $cases/truncated.def
expect fail "ERROR: .*not_a_netlist.v defines no module" python3 $withdrawn $cases/not_a_netlist.v
expect fail "ERROR: cannot read" python3 $withdrawn $cases/no_such_file.v
expect fail "ERROR: .*is not a netlist" python3 $withdrawn $cases/clock_tree.sdc
expect fail "ERROR: usage" python3 $withdrawn
# Both line-store macros that the wide-word derivative leaves out
both="--macro fakeram_256x128 --macro fakeram_256x64"
expect pass "PASS: no fakeram_256x128 or fakeram_256x64 in 3 file" \
    python3 $withdrawn $both $cases/clean_wide.v $cases/clean_wide.def $out/gds/clean_wide.gds
expect fail "fakeram_256x64 found, .*withdrawn_line_bank.v:29: instance" \
    python3 $withdrawn $both $cases/clean_wide.v $cases/withdrawn_line_bank.v
expect pass "PASS: no fakeram_256x128 in 1 file" python3 $withdrawn $cases/withdrawn_line_bank.v
expect fail "fakeram_256x64 found, .*clean.def:8: component" python3 $withdrawn $both $cases/clean.def
expect fail "fakeram_256x64 found, .*clean.gds: reference fakeram_256x64" python3 $withdrawn $both $out/gds/clean.gds
expect fail "fakeram_256x128 found, .*withdrawn_module.v:3: module definition" \
    python3 $withdrawn $both $cases/withdrawn_module.v
expect fail "ERROR: usage" python3 $withdrawn --macro

# SLVT share
vt=scripts/check_vt_share.py
expect pass "PASS: SLVT 1 of 4 cells = 25.0%" python3 $vt $cases/vt_share_low.v
expect fail "SLVT is 3 of 5 cells, 60.0%, over 32%" python3 $vt $cases/vt_share_high.v
expect fail "SLVT is 2 of 3 cells, 66.7%, over 32%" python3 $vt $cases/vt_share_high.def
expect fail "ERROR: .*INVX1_OTHERLIB is neither" python3 $vt $cases/vt_share_unknown.v
expect fail "ERROR: cannot read" python3 $vt $cases/no_such_file.def

# Clock tree, on two flops with and without eight buffers between their clocks
clock_tree() {
    CLOCK_TREE_DB=$1 FUNC_SDC=$cases/clock_tree.sdc RC_TCL=${RC_TCL:-$platform/setRC.tcl} \
        TECH_LEF=$tech_lef CELL_LEFS="$cell_lefs" MACRO_LEFS="$macro_lefs" \
        SLOW_LIBS="$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
        openroad -no_splash -exit -threads 1 scripts/report_clock_tree.tcl
}
expect pass "report_clock_tree: PASS: clk insertion delay" clock_tree $cases/clock_tree_balanced.def
expect fail "report_clock_tree: FAIL: 2 port registers lie more than 47.2 ps from the mean" \
    clock_tree $cases/clock_tree_skewed.def
expect fail "report_clock_tree: ERROR: cannot read" clock_tree $cases/no_such_file.def

# Scan chain order, on two short chains
chain_order() {
    python3 scripts/scan_chain_order.py --netlist $cases/$1 --stitched $cases/$2 \
        --liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib --header "test order" --out $out/scan_chains.tsv
}
chain_order_table() {
    chain_order "$@" && diff $out/scan_chains.tsv $cases/scan_chains_order.tsv && echo "order as expected"
}
expect pass "order as expected" chain_order_table scan_chains.v scan_chains.tsv
expect fail "chain 0 position 1: the link from fabric.state\[0\] does not trace" chain_order scan_chains_cut.v scan_chains.tsv
expect fail "the link from core.state\[0\] branches to core.state\[1\], core.state\[2\]" \
    chain_order scan_chains_branch.v scan_chains.tsv
expect fail "position 1: the netlist has core.state\[1\], the stitched order core.state\[2\]" \
    chain_order scan_chains.v scan_chains_swapped.tsv
expect pass "order as expected" chain_order_table scan_chains_spare.v scan_chains.tsv
expect pass "5 flops \(1 spare flops on no chain\)" chain_order scan_chains_spare.v scan_chains.tsv
expect fail "1 scan flops are in no chain, such as core.loose" chain_order scan_chains_loose.v scan_chains.tsv
expect fail "ERROR: .*not_a_netlist.v defines no module" chain_order not_a_netlist.v scan_chains.tsv
expect fail "ERROR: cannot read" chain_order no_such_file.v scan_chains.tsv

# Constraints read on the chain netlists: a spare flop's tied clock is let through, another
# register without a clock is not
sdc_read() {
    READ_SDC=$cases/scan_chains.sdc READ_NETLIST=$cases/$1 READ_TOP=scan_pair \
        READ_LIBS="$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" sta -no_splash -exit scripts/read_views_sdc.tcl
}
expect pass "check_setup: 1 clock pins of spare flops on a tie-low, not counted" sdc_read scan_chains_spare.v
expect fail "^  core.loose/CLK" sdc_read scan_chains_loose.v

# Spare cells, on three groups of the release 1.3 plan beside a flop and three gates
spare_cases=tests/cases/spares
spare_cells="inv:INVx2:2 buf:BUFx2:1 nand2:NAND2x1:2 nor2:NOR2x1:2 and2:AND2x2:1 or2:OR2x2:1 aoi22:AOI22x1:1
    oai22:OAI22x1:1 xor2:XOR2x1:1 sdfh:SDFHx1:2 tielo:TIELOx1:1 tiehi:TIEHIx1:1"
spares() {
    local layout=$1
    shift
    python3 scripts/check_spares.py --def $layout --lef $lefs "$@" --groups 3 --cells "$spare_cells" --max-distance 30
}
expect pass "PASS: 48 spares in 3 groups of 16" spares $spare_cases/good.def
expect fail "spare spare_g01_nand2_1 has an output load: Y drives eco_fix" spares $spare_cases/output_load.def
expect fail "spare_g02_low has an output load beyond the spares: u_core.nand/B" spares $spare_cases/low_load.def
expect fail "spare_g02_high has an output load beyond the spares: u_core.nand/B" spares $spare_cases/high_load.def
expect fail "spare spare_g02_aoi22_1 input B1 is untied: unconnected" spares $spare_cases/untied.def
expect fail "spare flop spare_g01_sdfh_2 has a clock: CLK is on clk" spares $spare_cases/clocked.def
expect fail "spare flop spare_g03_sdfh_1 sits on a chain: SI is on scan_in" spares $spare_cases/chained.def
expect fail "group g02 is missing" spares $spare_cases/missing_group.def
expect fail "group g01 is incomplete: 15 of 16 cells, no spare_g01_inv_2" spares $spare_cases/incomplete.def
expect fail "spare_g01_nand2_2 is a NOR2x1_ASAP7_75t_SL, the plan has NAND2x1" spares $spare_cases/wrong_cell.def
expect fail "logic cell u_core.buf at \(135.13, 1.76\) um is 35.54 um from the nearest group g03" \
    spares $spare_cases/far.def
expect fail "spare spare_g02_xor2_1 is not placed" spares $spare_cases/unplaced.def
expect fail "ERROR: .*cannot parse the connections of net" spares $spare_cases/unparsed.def
expect fail "ERROR: TIEHIx1_ASAP7_75t_SL pin H has direction INOUT" spares $spare_cases/good.def \
    --lef $lefs $spare_cases/inout_pin.lef
# With the list of used spares that a metal-only change writes
expect pass "PASS: 48 spares in 3 groups of 16, 1 used as listed" spares $spare_cases/used.def \
    --used $spare_cases/used.txt
expect fail "spare spare_g01_nand2_1 has an output load: Y drives eco_fix, and the list of used spares does not name it" \
    spares $spare_cases/used.def --used $spare_cases/used_none.txt
expect fail "listed spare spare_g02_and2_1 is still tied: A is on spare_g02_low" spares $spare_cases/used.def \
    --used $spare_cases/used_tied.txt
expect fail "the list of used spares names spare_g09_and2_1, which is no spare of the plan" spares $spare_cases/good.def \
    --used $spare_cases/used_unknown.txt
expect fail "ERROR: .*cannot read the list of used spares" spares $spare_cases/good.def --used $spare_cases/absent.txt
expect fail "ERROR: .*truncated.def has no END DESIGN" spares $cases/truncated.def
expect fail "ERROR: .*clean.def has no PINS section" spares $cases/clean.def
expect fail "ERROR: cannot parse the group cell 'inv:INVx2'" python3 scripts/check_spares.py --def $spare_cases/good.def \
    --lef $lefs --groups 3 --cells inv:INVx2 --max-distance 30

# Workload power by group, on a clock buffer, a clock gate, two flops, two gates and a macro
python3 $cases/power_cases.py $out/power || { echo "selftest_checks: ERROR: power cases"; exit 2; }
power_groups() {
    TYPICAL_LIBS="$lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
        $lib_dir/fakeram_256x64.lib" FUNC_SDC=$cases/power_groups.sdc POWER_DB=$cases/power_groups.def \
        POWER_SPEF=$out/power/layout.spef POWER_SAIF=$1 POWER_SAIF_SCOPE=${2:-bench/dut} POWER_MIN_ANNOTATED_PCT=95 \
        POWER_TABLE=$out/power/table.tsv TECH_LEF=$tech_lef CELL_LEFS="$cell_lefs" MACRO_LEFS="$macro_lefs" \
        openroad -no_splash -exit -threads 1 scripts/report_power_groups.tcl
}
power_report() {
    python3 scripts/power_groups.py --table $1 --limits ${2:-signoff/pme.limits.toml} --layout $cases/power_groups.def \
        --parasitics $out/power/layout.spef --activity $out/power/activity.saif --out $out/power/report.txt
}
expect pass "report_power_groups: wrote" power_groups $out/power/activity.saif
cp $out/power/table.tsv $out/power/good.tsv
grep -v $'^group\t\tMacro' $out/power/good.tsv > $out/power/no_macro_group.tsv
expect pass "Total with the estimate: 4.21 mW" power_report $out/power/good.tsv
expect fail "ERROR: .*no row for the group Macro" power_report $out/power/no_macro_group.tsv
expect fail "ERROR: .*gives no \[power\] macro_mw" power_report $out/power/good.tsv signoff/pme.toml
expect fail "ERROR: cannot read" power_report $out/power/no_such_table.tsv
expect fail "ERROR: only 23.81% of the connected pins have activity" power_groups $out/power/ports_only.saif
expect fail "ERROR: only 0.00% of the connected pins have activity" power_groups $out/power/activity.saif other/dut
expect fail "report_power_groups: ERROR: cannot read" power_groups $out/power/no_such_file.saif

# Scan order behind the clock tree, on two short chains over two and four clock leaves
scan_order() {
    python3 flow/scan_order.py --flops $cases/scan_order_flops.tsv --tree $cases/$1 --skew-cost 3 --allowance 5 \
        --out $out/scan_order.tsv --report $out/scan_order.txt
}
scan_order_table() {
    scan_order "$@" && diff $out/scan_order.tsv $cases/scan_order_expected.tsv && echo "order as expected"
}
expect pass "order as expected" scan_order_table scan_order_tree.tsv
expect fail "ERROR: clock net leaf_e does not trace to a clock port" scan_order scan_order_tree_cut.tsv

# Port timing of a timing model from flow/timing_model.tcl against its flat table
views_cases=tests/cases/views
mkdir -p $out/bounds
head -5 $views_cases/pme_ports_slow.tsv > $out/bounds/short_line.tsv
head -6 $views_cases/pme_ports_slow.tsv | tail -1 | cut -f1-5 >> $out/bounds/short_line.tsv
grep -v $'^ahb_\\*\toutput' $views_cases/model_slow.tsv > $out/bounds/model_no_ahb_out.tsv
{ echo "# generated by make views from the routed layout; do not edit"; tail -n +2 $views_cases/pme_ports_slow.tsv; } \
    > $out/bounds/other_writer.tsv
awk -F'\t' -v OFS='\t' 'NR > 2 { swap = $5; $5 = $6; $6 = swap } { print }' $views_cases/pme_ports_slow.tsv \
    > $out/bounds/swapped_references.tsv
bounds() {
    python3 scripts/read_views_bounds.py check --table $1 --model $2 --corner $3 --check $4
}
expect pass "PASS: slow setup, every interface within \+5 and -15 ps" \
    bounds $views_cases/pme_ports_slow.tsv $views_cases/model_slow.tsv slow setup
expect pass "PASS: fast hold, every interface within \+5 and -15 ps" \
    bounds $views_cases/pme_ports_fast.tsv $views_cases/model_fast.tsv fast hold
expect fail "fifo_\* in +clk +55.93 +63.03 +\+7.10  more than 5 ps above the flat timing" \
    bounds $views_cases/pme_ports_slow_changed.tsv $views_cases/model_slow.tsv slow setup
expect fail "blk_\* out +clk +124.96 +104.89 +-20.07  more than 15 ps below the flat timing" \
    bounds $views_cases/pme_ports_slow_changed.tsv $views_cases/model_slow.tsv slow setup
expect fail "ahb_\* in negative where the flat timing meets the budget" \
    bounds $views_cases/pme_ports_fast.tsv $views_cases/model_fast_negative.tsv fast hold
expect fail "ERROR: .*short_line.tsv:6: cannot parse" \
    bounds $out/bounds/short_line.tsv $views_cases/model_slow.tsv slow setup
expect fail "ERROR: the parent read no port of ahb_\* out" \
    bounds $views_cases/pme_ports_slow.tsv $out/bounds/model_no_ahb_out.tsv slow setup
expect pass "^reference clk 259.31 221.48 240.38$" \
    python3 scripts/read_views_bounds.py reference --table $views_cases/pme_ports_slow.tsv --liberty views/release-1.3/pme_slow.lib
expect fail "ERROR: .*clock hclk's mean arrival 83.58 ps is not between the reference register's early 91.41 and late 75.76 ps" \
    python3 scripts/read_views_bounds.py reference --table $out/bounds/swapped_references.tsv --liberty views/release-1.3/pme_slow.lib
expect fail "ERROR: .*other_writer.tsv:1: the header does not name flow/timing_model.tcl" \
    python3 scripts/read_views_bounds.py reference --table $out/bounds/other_writer.tsv --liberty views/release-1.2/pme_slow.lib

# The same port by port, on part of a table written with PORT_TABLE_DETAIL=port
grep -v $'\tpix_ready$' $views_cases/model_slow_port.tsv > $out/bounds/model_port_no_pix_ready.tsv
awk -F'\t' -v OFS='\t' '$6 == "blk_data[2]" { $5 = $5 + 8 } { print }' $views_cases/model_slow_port.tsv \
    > $out/bounds/model_port_raised.tsv
expect pass "PASS: slow setup, every port within \+5 and -15 ps" \
    bounds $views_cases/pme_ports_slow_port.tsv $views_cases/model_slow_port.tsv slow setup
expect fail "pix_data\[3\] \(pix_\* in\): flat 210.93 ps, model 189.67 ps, more than 15 ps below the flat timing" \
    bounds $views_cases/pme_ports_slow_port_changed.tsv $views_cases/model_slow_port.tsv slow setup
expect fail "blk_data\[2\] \(blk_\* out\): flat 197.07 ps, model 204.72 ps, more than 5 ps above the flat timing" \
    bounds $views_cases/pme_ports_slow_port.tsv $out/bounds/model_port_raised.tsv slow setup
expect fail "ERROR: the parent read no slack of 1 port of the table: pix_ready" \
    bounds $views_cases/pme_ports_slow_port.tsv $out/bounds/model_port_no_pix_ready.tsv slow setup
expect fail "ERROR: .*model_slow.tsv:4: port pix_sos has no row in .*pme_ports_slow_port.tsv" \
    bounds $views_cases/pme_ports_slow_port.tsv $views_cases/model_slow.tsv slow setup
expect pass "^detail port$" \
    python3 scripts/read_views_bounds.py reference --table $views_cases/pme_ports_slow_port.tsv --liberty views/release-1.3/pme_slow.lib

# The parent's reading of release 1.4's slow model, port by port and with a detail it does not know
python3 scripts/read_views_budgets.py signoff/pme.toml > $out/bounds/budgets.txt
python3 scripts/read_views_bounds.py reference --table views/release-1.4/pme_ports_slow.tsv \
    --liberty views/release-1.4/pme_slow.lib >> $out/bounds/budgets.txt
{ cat $out/bounds/budgets.txt; echo "detail port"; } > $out/bounds/budgets_port.txt
{ cat $out/bounds/budgets.txt; echo "detail pins"; } > $out/bounds/budgets_pins.txt
views_timing() {
    READ_CORNER=slow READ_VIEWS=views/release-1.4 READ_PARENT=$views_cases/pme_parent.v READ_BUDGETS=$1 \
        READ_RESULTS=$out/bounds/model_port.tsv READ_LIBS=$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
        TECH_LEF=$tech_lef CELL_LEFS="$cell_lefs" openroad -no_splash -exit -threads 1 scripts/read_views_timing.tcl
}
views_timing_ports() {
    views_timing "$@" && echo "$(tail -n +3 $out/bounds/model_port.tsv | wc -l) rows of slack per port"
}
expect pass "^804 rows of slack per port$" views_timing_ports $out/bounds/budgets_port.txt
expect fail "FAIL: the budgets ask for detail 'pins', not group or port" views_timing $out/bounds/budgets_pins.txt

# Timing model from a model of one input and one output, written with derates and without. The
# check arcs must come from the derated model and the delay arcs from the other, unchanged, also
# when the derated model's delay arcs differ.
compose() {
    python3 flow/timing_model.py --derated $1 --nominal $2 \
        --header "expected output of flow/timing_model.py on model_nominal.lib and model_derated.lib" \
        --out $out/bounds/model.lib
}
compose_model() {
    compose "$@" && diff $out/bounds/model.lib $views_cases/model_expected.lib && echo "model as expected"
}
sed 's/"240,260"/"252,273"/' $views_cases/model_derated.lib > $out/bounds/model_derated_delays.lib
sed '/sdf_cond/d' $views_cases/model_nominal.lib > $out/bounds/model_no_early.lib
echo 'library (empty) { }' > $out/bounds/model_no_cell.lib
expect pass "model as expected" compose_model $views_cases/model_derated.lib $views_cases/model_nominal.lib
expect pass "model as expected" compose_model $out/bounds/model_derated_delays.lib $views_cases/model_nominal.lib
expect fail "model_expected.lib differ|^[<>] " compose_model $views_cases/model_nominal.lib $views_cases/model_nominal.lib
expect fail "ERROR: the two models do not have the same timing groups" \
    compose $views_cases/model_derated.lib $out/bounds/model_no_early.lib
expect fail "ERROR: 0 cells, not one" compose $out/bounds/model_no_cell.lib $out/bounds/model_no_cell.lib

if [ $failures -ne 0 ]; then
    echo "selftest_checks: FAIL: $failures of $count cases did not behave as expected"
    exit 1
fi
echo "selftest_checks: PASS: $count cases, every check failed on its bad inputs and passed on its good ones"
