#!/usr/bin/env bash
# The project's tests: lock, design, bench, mutants and coverage, reference model, design review cases,
# flow through placement with its early sign-off and the floorplan check, the merge cone proof on the
# synthesized netlist, and the well and XOR checks on their test layouts
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build

passed=0
failed=0
record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "== $1: pass"
  else
    failed=$((failed + 1))
    echo "== $1: FAIL"
  fi
}

# The mutant runs take longest, so they go on beside the flow.
make ci-signoff > build/ci-signoff.log 2>&1 &
signoff_job=$!

/usr/bin/python3 model/test_model.py
record "reference model" $?

make review-cases
record "estimator against the true channel (design review cases)" $?

make xcheck
record "four-state reset check" $?

make ci-place > build/ci-place.log 2>&1
status=$?
tail -40 build/ci-place.log
record "flow through placement" $status

make ci-early
record "early sign-off on the placed database" $?

bash tests/cone/run.sh build/flow/results/ihp-sg13g2/ceq_top/base/1_2_yosys.v
record "merge estimate cone proof on the synthesized netlist" $?

make ci-floorplan
record "floorplan and scan targets" $?

make wells-test
record "well check on its two test layouts" $?

make xor-test
record "XOR check below Metal1 on its test layouts" $?

wait $signoff_job
status=$?
cat build/ci-signoff.log
record "sign-off lock, design, bench, mutants, coverage" $status

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
