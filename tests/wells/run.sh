#!/usr/bin/env bash
# The well check (scripts/check_wells.sh) fails on a layout that breaks NW.b1 and passes on one
# that keeps it. The layouts come from tests/cases/wells/make_gds.py.
set -euo pipefail
out=build/tests/wells
mkdir -p "$out"
klayout -b -r tests/cases/wells/make_gds.py -rd out="$(realpath "$out")"
status=0
if bash scripts/check_wells.sh "$out/wells_bad.gds" wells "$out/bad" 1 >"$out/bad.txt"; then
    echo "FAIL: the well check passed a layout with NWells 1.0 um apart"
    status=1
elif ! grep -q "NW.b1" "$out/bad.txt"; then
    echo "FAIL: the well check failed the bad layout without naming NW.b1"
    cat "$out/bad.txt"
    status=1
else
    echo "ok: bad layout fails with NW.b1"
fi
if bash scripts/check_wells.sh "$out/wells_good.gds" wells "$out/good" 1 >"$out/good.txt"; then
    echo "ok: good layout passes"
else
    echo "FAIL: the well check failed a layout with NWells 3.0 um apart"
    cat "$out/good.txt"
    status=1
fi
exit $status
