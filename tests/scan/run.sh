#!/usr/bin/env bash
# Scan shift simulation of the ceq_top netlist: bash tests/scan/run.sh [NETLIST.odb|NETLIST.v]

set -uo pipefail

netlist=build/flow/results/ihp-sg13g2/ceq_top/base/3_place.odb
if [ $# -gt 0 ]; then
    netlist=$(realpath -m "$1")
fi
cd "$(dirname "$0")/../.."

# one folder for each results folder, so that two revisions can be checked side by side
work=build/scan/$(basename "$(dirname "$netlist")")
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

# Inputs and tools
[ -f "$netlist" ] || fail "no netlist at $netlist"
for file in "$kit" "$sram"; do
    [ -f "$file" ] || fail "no Liberty file at $file"
done
for tool in yosys verilator python3 timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
rm -rf "$work"
mkdir -p "$work"

# Verilog netlist
case "$netlist" in
    *.odb)
        command -v openroad >/dev/null || fail "openroad not found"
        cat > "$work/write_netlist.tcl" <<EOF
read_db {$netlist}
write_verilog $work/ceq_top.v
EOF
        timeout 600 openroad -exit -no_init -threads 1 "$work/write_netlist.tcl" > "$work/openroad.log" 2>&1 \
            || fail "openroad could not write the netlist (see $work/openroad.log)"
        verilog=$work/ceq_top.v
        ;;
    *.v)
        verilog=$netlist
        ;;
    *)
        fail "netlist $netlist is neither .odb nor .v"
        ;;
esac

# Cell models
# read_liberty turns each cell's function into a model and leaves out the clock gate, whose
# statetable it can't read. The bench brings that model, and the SRAM is a port shell only.
TMPDIR=/tmp timeout 300 yosys -q -l "$work/yosys.log" -p "
    read_liberty -ignore_miss_func -ignore_miss_dir $kit
    read_liberty -lib $sram
    write_verilog -noattr $work/cells.v
    write_verilog -noattr -blackboxes $work/sram.v
" > /dev/null 2>&1 || fail "yosys could not write the cell models (see $work/yosys.log)"

# Chain lengths from the netlist
timeout 300 python3 tests/scan/chains.py "$verilog" "$work/lengths.txt" | tee "$work/chains.log"
trace=${PIPESTATUS[0]}
[ -s "$work/lengths.txt" ] || fail "the chain trace did not finish"

# Build and shift
timeout 1800 verilator --binary --timing -j 3 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module ceq_scan_tb -Mdir "$work/obj" \
    tests/scan/ceq_scan_tb.sv "$work/cells.v" "$work/sram.v" "$verilog" \
    > "$work/verilator.log" 2>&1 || fail "verilator could not build the bench (see $work/verilator.log)"

timeout 600 "$work/obj/Vceq_scan_tb" $(cat "$work/lengths.txt") > "$work/sim.log" 2>&1
shift_result=$?
grep -E "^(chain|SCAN)" "$work/sim.log"
passed=$(grep -c -E "^chain [0-7]: [0-9]+ flops, [0-9]+ bits shifted intact" "$work/sim.log")

failures=()
if [ "$shift_result" -ne 0 ] || [ "$passed" -ne 8 ] || grep -q "SCAN FAIL" "$work/sim.log"; then
    failures+=("$passed of 8 chains shifted intact (see $work/sim.log)")
fi
if [ "$trace" -ne 0 ]; then
    failures+=("the netlist trace found broken chains")
fi
if [ ${#failures[@]} -gt 0 ]; then
    printf 'SCAN FAIL: %s\n' "${failures[@]}"
    exit 1
fi
echo "SCAN PASS"
