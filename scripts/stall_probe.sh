#!/usr/bin/env bash
# stall_probe.sh [SEED]
# Builds the bench as sign-off builds it (signoff run --only bench), adds
# tb/ipe_lane_stall_probe.sv to the same Verilator command, and runs the
# workload test once, printing its figures and each lane's PROBE line.
# A measurement, not a check: it fails only if a step cannot run.
set -euo pipefail
cd "$(dirname "$0")/.."
seed=${1:-0}
out=build/stall-probe
signoff run signoff/ipe.toml --only bench --out "$out/signoff" >/dev/null || true
cmd=$(cat "$out/signoff/bench/build.log.cmd")
[[ -n $cmd ]] || { echo "stall_probe: no bench build command in $out/signoff" >&2; exit 1; }
obj=$(realpath -m "$out/obj")
cmd=${cmd//"$(realpath -m "$out/signoff/bench/obj")"/$obj}
bash -c "$cmd $(pwd)/tb/ipe_lane_stall_probe.sv" >"$out/build.log" 2>&1
make -s -C "$obj" -f Vbench.mk -j 4 >>"$out/build.log" 2>&1
"$obj/bench" +verilator+seed+1 +test=workload +seed="$seed" +period_ns=1.176 \
  | grep -E '^(FIGURE|BENCH|PROBE)' | tee "$out/workload.log"
grep -q '^PROBE' "$out/workload.log" || { echo "stall_probe: no PROBE line" >&2; exit 1; }
