#!/bin/bash
#-------------------------------------------------------------------------------
# xcheck.sh
# Icarus four-state check of control outputs after reset
#-------------------------------------------------------------------------------
# Usage: scripts/xcheck.sh [--rtl DIR] [--out DIR]

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
out_dir=$root/build/xcheck
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_dir=$2; shift 2 ;;
    --out) out_dir=$2; shift 2 ;;
    *) echo "xcheck: unknown argument $1"; exit 2 ;;
  esac
done
mkdir -p "$out_dir"

# Package first, then the other modules
sources=("$rtl_dir/ipe_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$(basename "$file")" = ipe_pkg.sv ] || sources+=("$file")
done

# Kit cells that the clock wrappers instantiate
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell
cells=()
for cell in $(grep -ho '[A-Za-z0-9]*_ASAP7_75t_[RLS]L*' "$rtl_dir"/*.sv | sort -u); do
  library=$(grep -l "^module $cell " "$kit"/*.v | head -1)
  if [ -z "$library" ]; then
    echo "XCHECK FAIL no model for kit cell $cell"
    exit 1
  fi
  cells+=("$library")
done
cells=($(printf '%s\n' "${cells[@]}" | sort -u))

# Icarus compiles no concurrent assertion. The RTL's assertions run in the
# Verilator testbench, so they are left out here.
iverilog -g2012 -gno-assertions -s ipe_xcheck_tb -o "$out_dir/xcheck.vvp" \
  "${sources[@]}" "$root"/tb/macros/*.v "${cells[@]}" "$root/tb/ipe_xcheck_tb.sv" \
  > "$out_dir/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "sorry: ifnone" "$out_dir/compile.log" | tail -20
  echo "XCHECK FAIL compile"
  exit 1
fi

vvp -n "$out_dir/xcheck.vvp" > "$out_dir/xcheck.log" 2>&1
cat "$out_dir/xcheck.log"
if grep -q "^XCHECK PASS" "$out_dir/xcheck.log"; then
  exit 0
fi
echo "XCHECK FAIL"
exit 1
