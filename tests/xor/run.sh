#!/usr/bin/env bash
# The XOR check (scripts/check_xor.py) passes an identical copy and a metal-only change, and fails a
# moved cell, a widened gate, a missing file and a missing kit. The layouts come from
# tests/cases/xor/make_gds.py.
set -uo pipefail
out=build/tests/xor
mkdir -p "$out"
if ! python3 tests/cases/xor/make_gds.py "$out"; then
    echo "FAIL: test layouts not written"
    exit 1
fi
status=0

# run_case NAME EXPECTED_EXIT PATTERN BASE RESPIN
run_case() {
    local name=$1 expected=$2 pattern=$3
    python3 scripts/check_xor.py "$4" "$5" >"$out/$name.txt" 2>&1
    local result=$?
    if [ "$result" -ne "$expected" ]; then
        echo "FAIL: $name exited $result, expected $expected"
        cat "$out/$name.txt"
        status=1
    elif ! grep -Eq "$pattern" "$out/$name.txt"; then
        echo "FAIL: $name output without /$pattern/"
        cat "$out/$name.txt"
        status=1
    else
        echo "ok: $name: $(tail -1 "$out/$name.txt")"
    fi
}

run_case same 0 "^PASS xor" "$out/base.gds" "$out/same.gds"
run_case metal 0 "^PASS xor" "$out/base.gds" "$out/metal.gds"
run_case moved 1 "^Activ.drawing +1/0 +16 +16 +4$" "$out/base.gds" "$out/moved.gds"
run_case poly 1 "^GatPoly.drawing +5/0 +8 +8 +16$" "$out/base.gds" "$out/poly.gds"
run_case missing 1 "^FAIL xor: .*not read" "$out/base.gds" "$out/none.gds"
PDK_ROOT="$out/none" run_case no_kit 1 "^FAIL xor: layer tables not read" "$out/base.gds" "$out/same.gds"
exit $status
