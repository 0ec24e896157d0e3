#!/usr/bin/env bash
# ==============================================================================
# check_kit.sh
# Fails on any layer or via above M7
# ==============================================================================

set -u -o pipefail

kit=${1:-build/kit/asap7}
failures=0

fail() {
  echo "FAIL  $*"
  failures=$((failures + 1))
}

if [ ! -f "$kit/lef/asap7_tech_1x_201209.lef" ]; then
  echo "FAIL  no technology LEF under $kit"
  exit 1
fi

# ------------------------------------------------------------------------------
# Names of layers, vias and via rules above M7
# ------------------------------------------------------------------------------

names='M8|M9|V7|V8|V9|VIA78|VIA89|VIA9Pad|M8_M7|M9_M8|Pad_M9|LAYER +Pad'
while IFS= read -r hit; do
  fail "names a layer above M7: $hit"
done < <(grep -rInwE "$names" "$kit" | cut -c1-160)

while IFS= read -r archive; do
  count=$(zgrep -cwE "$names" "$archive")
  [ "$count" -gt 0 ] && fail "names a layer above M7 $count times: $archive"
done < <(find "$kit" -name '*.gz')

# ------------------------------------------------------------------------------
# Technology LEF, RC rules and GDS layers by number
# ------------------------------------------------------------------------------

python3 - "$kit" <<'EOF' || failures=$((failures + 1))
import re
import sys
from pathlib import Path

kit = Path(sys.argv[1])
bad = []

text = (kit / "lef/asap7_tech_1x_201209.lef").read_text()
layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(ROUTING|CUT)", text, re.M)
names = [name for name, _ in layers]
if "M7" not in names:
    bad.append("technology LEF has no M7")
else:
    for name in names[names.index("M7") + 1:]:
        bad.append(f"technology LEF defines {name} above M7")

rules = kit / "rcx_patterns.rules"
if rules.exists():
    rcx = rules.read_text()
    count = re.search(r"^LayerCount\s+(\d+)", rcx, re.M)
    if not count or int(count.group(1)) > 7:
        bad.append(f"rcx rules: LayerCount {count.group(1) if count else 'missing'}")
    for header in re.findall(r"^Metal .*$", rcx, re.M):
        if any(int(token) > 7 for token in header.split()[1:] if token.isdigit()):
            bad.append(f"rcx rules: {header}")
            break

above = {75, 80, 85, 90, 95}
for properties in kit.rglob("*.ly[pt]"):
    for number in re.findall(r"(\d+)/\d+", properties.read_text()):
        if int(number) in above:
            bad.append(f"{properties.relative_to(kit)} maps GDS layer {number}")
            break

import klayout.db as db
for stream in kit.rglob("*.gds"):
    layout = db.Layout()
    layout.read(str(stream))
    for info in layout.layer_infos():
        if info.layer in above:
            bad.append(f"{stream.relative_to(kit)} holds GDS layer {info.layer}")

for line in bad:
    print(f"FAIL  {line}")
sys.exit(1 if bad else 0)
EOF

if [ "$failures" -gt 0 ]; then
  echo "check_kit: FAIL ($kit)"
  exit 1
fi
echo "check_kit: PASS ($kit has nothing above M7)"
