#!/usr/bin/env bash
# ==============================================================================
# check_selftest.sh
# Project checks run on known bad and good inputs
# ==============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PYTHON_EXE=${PYTHON_EXE:-python3}
stock_kit=$FLOW_HOME/platforms/asap7
kit=build/kit/asap7

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
wrong=0

# ------------------------------------------------------------------------------
# Case verdicts
# ------------------------------------------------------------------------------

# A bad input must end in the check's own failure message, not in a crash,
# so each case also names the line that the verdict must print.
expect() {
  local check=$1 input=$2 outcome=$3 verdict=$4
  shift 4
  local log=$work/$check.$input.log
  local status=0 seen=pass
  "$@" > "$log" 2>&1 || status=$?
  [ "$status" -ne 0 ] && seen=fail
  if [ "$seen" = "$outcome" ] && grep -qE "$verdict" "$log"; then
    echo "SELFTEST $check $input expected $outcome: ok"
  else
    echo "SELFTEST $check $input expected $outcome: WRONG"
    tail -n 5 "$log" | sed 's/^/  | /'
    wrong=$((wrong + 1))
  fi
}

cannot_run() {
  echo "SELFTEST $1 $2 expected $3: WRONG"
  echo "  | $4"
  wrong=$((wrong + 1))
}

# ------------------------------------------------------------------------------
# check_slvt.py
# ------------------------------------------------------------------------------

# NAME SLVT TOTAL writes a netlist of TOTAL inverters, SLVT of them SLVT,
# and one tap cell that the share leaves out
netlist() {
  local path=$work/$1.v flavour n
  {
    echo "module selftest (input a, output y);"
    for ((n = 0; n < $3; n++)); do
      if ((n < $2)); then flavour=SL; else flavour=R; fi
      echo "  INVx1_ASAP7_75t_$flavour u_inv_$n (.A(a), .Y(y));"
    done
    echo "  TAPCELL_ASAP7_75t_R u_tap ();"
    echo "endmodule"
  } > "$path"
  echo "$path"
}

# 8 of 25 cells is 32%, and 7 of 25 exactly the 28% limit
expect check_slvt bad fail "check_slvt: FAIL, SLVT 32\.00%" \
  "$PYTHON_EXE" scripts/check_slvt.py "$(netlist slvt_bad 8 25)"
expect check_slvt good pass "check_slvt: PASS, SLVT 28\.00%" \
  "$PYTHON_EXE" scripts/check_slvt.py "$(netlist slvt_good 7 25)"

# ------------------------------------------------------------------------------
# Reduced kit
# ------------------------------------------------------------------------------

kit_ready=1
make --no-print-directory -s kit > "$work/kit.log" 2>&1 || kit_ready=0

# ------------------------------------------------------------------------------
# check_gds_layers.py
# ------------------------------------------------------------------------------

# NAME NUMBER... writes a GDS with one box on each layer number
gds() {
  "$PYTHON_EXE" - "$work/$1.gds" "${@:2}" <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("selftest")
for offset, number in enumerate(sys.argv[2:]):
    layer = layout.layer(int(number), 0)
    top.shapes(layer).insert(db.Box(offset * 1000, 0, offset * 1000 + 500, 500))
layout.write(sys.argv[1])
EOF
}

# M1 to M7 and M8 by GDS number, as the ASAP7 layer map gives them
lower_metals=(19 20 30 40 50 60 70)
m8=80

if [ "$kit_ready" -eq 0 ]; then
  cannot_run check_gds_layers bad fail "make kit failed, see its log"
  cannot_run check_gds_layers good pass "make kit failed, see its log"
elif ! gds gds_bad "${lower_metals[@]}" "$m8" > "$work/gds_bad.log" 2>&1 ||
     ! gds gds_good "${lower_metals[@]}" > "$work/gds_good.log" 2>&1; then
  cannot_run check_gds_layers bad fail "no test GDS written with $PYTHON_EXE"
  cannot_run check_gds_layers good pass "no test GDS written with $PYTHON_EXE"
else
  expect check_gds_layers bad fail "check_gds_layers: FAIL, 1 shapes above M7" \
    "$PYTHON_EXE" scripts/check_gds_layers.py "$work/gds_bad.gds" --kit "$kit" --stock "$stock_kit"
  expect check_gds_layers good pass "check_gds_layers: PASS" \
    "$PYTHON_EXE" scripts/check_gds_layers.py "$work/gds_good.gds" --kit "$kit" --stock "$stock_kit"
fi

# ------------------------------------------------------------------------------
# check_kit.sh
# ------------------------------------------------------------------------------

expect check_kit bad fail "check_kit: FAIL" scripts/check_kit.sh "$stock_kit"
if [ "$kit_ready" -eq 0 ]; then
  cannot_run check_kit good pass "make kit failed, see its log"
else
  expect check_kit good pass "check_kit: PASS" scripts/check_kit.sh "$kit"
fi

if [ "$wrong" -gt 0 ]; then
  echo "check_selftest: FAIL, $wrong cases wrong or not run"
  exit 1
fi
echo "check_selftest: PASS"
