#!/usr/bin/env bash
# Well rules on the flow's own GDS: the NWell and nBuLay tables of the kit's KLayout DRC deck,
# with the SRAMs' own layout in place.
# The sign-off run's well deck reads its own copy of the layout, in which each SRAM is replaced by
# a stand-in whose NWell strips carry no taps, and finds NW.b1 between those strips (README,
# "Sign-off gaps"). This check stands in for that deck until the tool reads the SRAMs' wells.
# usage: check_wells.sh GDS TOP_CELL OUT_DIR [THREADS]
# Passes only when the deck ran to its end, wrote its report, and the report holds no marker.
set -euo pipefail
if [ $# -lt 3 ]; then
    echo "usage: check_wells.sh GDS TOP_CELL OUT_DIR [THREADS]" >&2
    exit 2
fi
gds=$1
top=$2
out=$3
threads=${4:-4}
deck="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc"
for file in "$gds" "$deck"; do
    if [ ! -f "$file" ]; then
        echo "FAIL wells: $file not found"
        exit 1
    fi
done
if ! command -v klayout >/dev/null; then
    echo "FAIL wells: klayout not found"
    exit 1
fi
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out/wells.lyrdb" "$out/wells.log"
if ! klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd report="$out/wells.lyrdb" \
        -rd topcell="$top" -rd top_cell="$top" -rd thr="$threads" -rd threads="$threads" \
        -rd run_mode=deep -rd log=/dev/null -rd no_recommended=false -rd no_feol=true \
        -rd no_beol=true -rd no_offgrid=true -rd no_angle=true -rd no_pin=true \
        -rd no_forbidden=true -rd 'tables=nwell nbulay' >"$out/wells.log" 2>&1; then
    echo "FAIL wells: klayout stopped; see $out/wells.log"
    exit 1
fi
if ! grep -q "DRC run for tables 'nwell nbulay' completed" "$out/wells.log"; then
    echo "FAIL wells: the deck did not report its end; see $out/wells.log"
    exit 1
fi
python3 - "$out/wells.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as ET

try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    print(f"FAIL wells: report not read: {error}")
    sys.exit(1)
if root.find("categories") is None or root.find("items") is None:
    print("FAIL wells: report without categories or items")
    sys.exit(1)
rules = [c.findtext("name") for c in root.iter("category")]
counts = {}
for item in root.find("items").findall("item"):
    rule = (item.findtext("category") or "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
print(f"wells: {len(rules)} rule categories in the report")
for rule, count in sorted(counts.items()):
    print(f"  {rule}: {count} markers")
if counts:
    print(f"FAIL wells: {sum(counts.values())} markers")
    sys.exit(1)
print("PASS wells: no marker")
PY
