#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# selftest_layout.sh
# Layout checks on good and damaged databases
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

build_dir=${BUILD_DIR:-build/ipe}
out_dir=${SELFTEST_DIR:-$build_dir/selftest}
threads=${THREADS:-4}
export BUILD_DIR=$build_dir KIT_DIR=${KIT_DIR:-build/kit/asap7}
mkdir -p "$out_dir"
wrong=0

# One case: the check's exit status against the expected verdict
run_case() {
  local check=$1 input=$2 expected=$3 log=$4
  shift 4
  local status
  if [ ! -e "$input" ]; then
    echo "SELFTEST $check $input expected $expected: WRONG (no input)"
    wrong=1
    return
  fi
  "$@" > "$log" 2>&1
  status=$?
  # A failure counts only with the check's own verdict line, so a crash or a
  # missing file is never taken for a caught fault.
  if { [ "$expected" = pass ] && [ $status -eq 0 ]; } ||
     { [ "$expected" = fail ] && [ $status -eq 1 ] && grep -q "${fail_text:-FAIL}" "$log"; }; then
    echo "SELFTEST $check $(basename "$input") expected $expected: ok"
  else
    echo "SELFTEST $check $(basename "$input") expected $expected: WRONG (exit $status, $log)"
    wrong=1
  fi
}

damage() {
  local kind=$1 input=$2
  if [ ! -e "$input" ]; then
    echo "SELFTEST damage $kind: WRONG (no $input)"
    wrong=1
    return 1
  fi
  BAD_KIND=$kind BAD_IN=$input BAD_OUT=$out_dir/bad_$kind.odb \
    openroad -no_init -exit -threads "$threads" scripts/bad_layout.tcl > "$out_dir/bad_$kind.log" 2>&1 \
    || { echo "SELFTEST damage $kind: WRONG (see $out_dir/bad_$kind.log)"; wrong=1; return 1; }
}

openroad_check() {
  local script=$1 database=$2
  CHECK_DB=$database openroad -no_init -exit -threads "$threads" "$script"
}

# Grid share of the M6 and M7 tracks
pdn=$build_dir/2_3_pdn.odb
run_case track_share "$pdn" pass "$out_dir/track_share_good.log" openroad_check scripts/track_share.tcl "$pdn"
damage grid "$pdn" &&
  fail_text="track_share: FAIL, the grid" run_case track_share "$out_dir/bad_grid.odb" fail "$out_dir/track_share_bad.log" \
    openroad_check scripts/track_share.tcl "$out_dir/bad_grid.odb"

# Via stacks on every rail, on the final database, where an edit after the
# grid stage could have left a rail without them
final=$build_dir/6_final.odb
run_case check_rails "$final" pass "$out_dir/check_rails_good.log" openroad_check scripts/check_rails.tcl "$final"
damage rails "$final" &&
  fail_text="check_rails: FAIL, 1 rail" run_case check_rails "$out_dir/bad_rails.odb" fail "$out_dir/check_rails_bad.log" \
    openroad_check scripts/check_rails.tcl "$out_dir/bad_rails.odb"

# Floorplan and scan targets
placed=$build_dir/3_3_place.odb
run_case check_floorplan "$placed" pass "$out_dir/floorplan_good.log" openroad_check scripts/check_floorplan.tcl "$placed"
damage floorplan "$placed" &&
  fail_text="FAIL  macro" run_case check_floorplan "$out_dir/bad_floorplan.odb" fail "$out_dir/floorplan_bad.log" \
    openroad_check scripts/check_floorplan.tcl "$out_dir/bad_floorplan.odb"
damage chain "$placed" &&
  fail_text="FAIL  chain" run_case check_floorplan "$out_dir/bad_chain.odb" fail "$out_dir/chain_bad.log" \
    openroad_check scripts/check_floorplan.tcl "$out_dir/bad_chain.odb"

# Clock skew and SRAM clock offset, on the balanced tree before repair. The
# tree's own verdict comes from make signoff, so only the damaged copy is
# judged here.
tree=$build_dir/4_1_tree.odb
damage clock "$tree" &&
  fail_text="clock_skew: FAIL (skew" run_case clock_skew "$out_dir/bad_clock.odb" fail "$out_dir/clock_skew_bad.log" \
    env CHECK_STAGE=4_1_tree CHECK_DB="$out_dir/bad_clock.odb" \
      openroad -no_init -exit -threads "$threads" scripts/clock_skew.tcl

# Scan shift through a broken chain
netlist=$build_dir/6_final.v
fail_text="SCAN FAIL the shift did not pass" run_case scan_shift "$netlist" fail "$out_dir/scan_shift_bad.log" \
  python3 scripts/scan_shift.py "$netlist" --break-chain --out "$out_dir/scan_shift" --threads "$threads"

exit $wrong
