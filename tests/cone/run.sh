#!/usr/bin/env bash
# Netlist logic in front of u_merge.estimate[2] against the RTL's saturated sum: bash tests/cone/run.sh [NETLIST.v]

set -uo pipefail

netlist=build/flow/results/ihp-sg13g2/ceq_top/base/6_final.v
if [ $# -gt 0 ]; then
    netlist=$(realpath -m "$1")
fi
cd "$(dirname "$0")/../.."

work=build/cone/$(basename "$(dirname "$netlist")")_$(basename "$netlist" .v)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
rtl=(rtl/ceq_pkg.sv rtl/ceq_decoupler.sv rtl/ceq_merge.sv rtl/ceq_clock_gate.sv rtl/ceq_sram_512x64.sv)

# A check that could not decide exits with 2, so that the mutant test can tell it from a
# netlist that differs (exit 1).
undecided() {
    echo "CONE FAIL: $*"
    exit 2
}

# Inputs and tools
[ -f "$netlist" ] || undecided "no netlist at $netlist"
for file in "$kit" "$sram" "${rtl[@]}" tests/cone/cone_check.sv; do
    [ -f "$file" ] || undecided "no file at $file"
done
for tool in yosys python3 timeout; do
    command -v $tool >/dev/null || undecided "$tool not found"
done
rm -rf "$work"
mkdir -p "$work"
echo "netlist: $netlist"

# Flat netlist with pin directions
# keep_hierarchy is cleared so that the synthesized netlist flattens as well.
timeout 600 yosys -q -l "$work/netlist.log" -p "
    read_liberty -lib $kit
    read_liberty -lib $sram
    read_verilog $netlist
    hierarchy -top ceq_top
    setattr -mod -unset keep_hierarchy
    flatten
    write_json $work/netlist.json
" > /dev/null 2>&1 || undecided "yosys could not read the netlist (see $work/netlist.log)"

# Cone between the registers
timeout 300 python3 tests/cone/cone.py "$work/netlist.json" "$kit" "$work/cone.v" | tee "$work/cone.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || undecided "the cone could not be cut out (see $work/cone.log)"
rm -f "$work/netlist.json"

# Proofs against the RTL and the saturated sum
# The RTL is read against blackbox cells, and the cell functions are loaded over them
# afterwards, because read_liberty leaves out the clock gate that the RTL instantiates. A few
# decoupler flops and its assertion lie outside the cone, stay unexposed, and have no SAT model,
# so they are deleted. Their outputs would then be free inputs, which could only make the proof
# fail.
shown="-show estimate_1_i -show estimate_1_q -show kept_add_i -show kept_add_q -show netlist_i -show netlist_q"
timeout 600 yosys -l "$work/proof.log" -p "
    read_liberty -lib $kit
    read_liberty -lib $sram
    read_slang --threads 1 ${rtl[*]} --top ceq_merge
    hierarchy -top ceq_merge
    proc
    flatten
    expose -evert-dff -sep _
    read_liberty -overwrite -ignore_miss_func $kit
    read_verilog $work/cone.v
    read_verilog -sv tests/cone/cone_check.sv
    hierarchy -top cone_check
    flatten
    opt_clean -purge
    delete t:\$dff t:\$aldff t:\$adff t:\$dffe t:\$adffe t:\$aldffe t:\$check
    opt_clean -purge
    select -assert-none t:sg13g2_* t:RM_*
    tee -o $work/rtl.txt sat -prove rtl_differs 0 $shown -show rtl_i -show rtl_q
    tee -o $work/sum.txt sat -prove sum_differs 0 $shown -show sum_i -show sum_q
" > /dev/null 2>&1 || undecided "yosys stopped before the proofs ended (see $work/proof.log)"

status=0
for reference in rtl sum; do
    result=$work/$reference.txt
    if grep -q "SAT proof finished - no model found: SUCCESS" "$result"; then
        echo "proved: netlist = $reference on both rails"
    elif grep -q "SAT proof finished - model found: FAIL" "$result"; then
        echo "counterexample, netlist against $reference:"
        grep -E '^ +\\[a-z0-9_]+ +[0-9]+ +[0-9a-f]+ +[01]+$' "$result" \
            | awk '{ sub(/^\\/, "", $1); printf "  %-13s 0x%s\n", $1, $3 }'
        status=1
    else
        undecided "the proof against $reference did not finish (see $result)"
    fi
done

if [ $status -ne 0 ]; then
    echo "CONE FAIL: the netlist differs (see $work/proof.log)"
    exit 1
fi
echo "CONE PASS: estimate[2] D = saturate16(estimate[1] + kept_add) on both rails"
