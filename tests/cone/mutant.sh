#!/usr/bin/env bash
# The cone proof must fail on a netlist with one gate in front of estimate[79] swapped: bash tests/cone/mutant.sh [NETLIST.v]

set -uo pipefail

netlist=build/flow/results/ihp-sg13g2/ceq_top/base/6_final.v
if [ $# -gt 0 ]; then
    netlist=$(realpath -m "$1")
fi
cd "$(dirname "$0")/../.."

mutant=build/cone/mutant.v
mkdir -p build/cone
[ -f "$netlist" ] || { echo "CONE MUTANT FAIL: no netlist at $netlist"; exit 1; }
timeout 300 python3 tests/cases/cone/mutate.py "$netlist" "$mutant" \
    || { echo "CONE MUTANT FAIL: no mutant was made"; exit 1; }

bash tests/cone/run.sh "$mutant" | tee build/cone/mutant.log
result=${PIPESTATUS[0]}
rm -f "$mutant"

# Only two counterexamples count here, because a run that could not decide proves nothing.
if [ "$result" -eq 1 ] && [ "$(grep -c "^counterexample, " build/cone/mutant.log)" -eq 2 ]; then
    echo "CONE MUTANT PASS: the swapped gate was caught"
    exit 0
fi
echo "CONE MUTANT FAIL: the proof gave exit $result on the mutant"
exit 1
