#!/usr/bin/env bash
# Bench runs of a design file (design.json unless given) on a copy of the RTL built with another TAPS
set -euo pipefail

usage() {
  echo "usage: $0 [--design FILE] TAPS [BUILD_DIR]   (TAPS from 8 to 16, FILE defaults to design.json," >&2
  echo "       BUILD_DIR to build/tap_range)" >&2
  exit 2
}

design=design.json
if [ $# -ge 1 ] && [ "$1" = --design ]; then
  [ $# -ge 2 ] || usage
  design=$2
  shift 2
fi
[ $# -ge 1 ] && [ $# -le 2 ] || usage
taps=$1
case $taps in
  '' | *[!0-9]*) usage ;;
esac
taps=$((10#$taps))
if [ "$taps" -lt 8 ] || [ "$taps" -gt 16 ]; then
  echo "tap_range: TAPS $taps is outside 8 to 16" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
case $design in
  */* | '' | *[!A-Za-z0-9_.-]* | .*) echo "tap_range: $design is not a file name in the project's root" >&2; exit 2 ;;
esac
[ -f "$root/$design" ] || { echo "tap_range: no $design in $root" >&2; exit 1; }
build=${2:-$root/build/tap_range}
mkdir -p "$build"

# design.json keeps the folder name of earlier runs, another file adds its own name
suffix=
[ "$design" = design.json ] || suffix=_${design%.json}
out=$(cd "$build" && pwd)/taps$taps$suffix
parallel=${JOBS:-4}
run_limit=${RUN_SECONDS:-600}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || { echo "tap_range: missing tool $tool" >&2; exit 1; }
done

# Copy of the sources
rm -rf "$out"
mkdir -p "$out/logs"
cp -r "$root/rtl" "$root/tb" "$root/model" "$root/$design" "$out/"
commit=$(git -C "$root" rev-parse --short HEAD 2> /dev/null || echo unknown)
changed=$( (git -C "$root" status --porcelain -- rtl tb model "$design" 2> /dev/null || true) | awk '{ print $2 }' | xargs)

# Correlator length
package=$out/rtl/nueces_pkg.sv
if [ "$(grep -cE '^ *localparam int TAPS = [0-9]+;' "$package")" -ne 1 ]; then
  echo "tap_range: no single TAPS localparam in rtl/nueces_pkg.sv" >&2
  exit 1
fi
sed -i -E "s/^( *localparam int TAPS = )[0-9]+;/\1$taps;/" "$package"
grep -qE "^ *localparam int TAPS = $taps;" "$package" || { echo "tap_range: TAPS not set to $taps" >&2; exit 1; }

# Bench description
# The macros use the kit's functional models, and the two kit cells the function-only models in tb/cells.
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
(
  cd "$out"
  KIT=$kit DESIGN=$design python3 - << 'EOF'
import glob
import json
import os
kit = os.environ["KIT"]
design = json.load(open(os.environ["DESIGN"]))
bench = design["bench"]
options = ["+incdir+" + path for path in design.get("inc", []) + bench.get("inc", [])]
options += ["-D" + name for name in design.get("defines", []) + bench.get("defines", [])]
models = [f"{kit}/sg13g2_sram/verilog/{macro}.v" for macro in design["macros"]]
models += [f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
           f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
models += sorted(glob.glob("tb/cells/*.v"))
with open("files.f", "w") as listing:
    listing.write("\n".join(options + models + design["files"] + bench["files"]) + "\n")
with open("plusargs.txt", "w") as runs:
    runs.write("\n".join(bench["plusargs"]) + "\n")
with open("bench.txt", "w") as settings:
    settings.write(f'{bench["top"]} {bench.get("timescale", "1ns/1ps")} {design["clocks"][0]["period_ns"]}\n')
EOF
)
read -r bench_top timescale period < "$out/bench.txt"

# Build
echo "tap_range: TAPS $taps, $design, commit $commit${changed:+, uncommitted changes in $changed}"
echo "tap_range: building $bench_top in $out"
build_start=$(date +%s)
if ! (cd "$out" && verilator --binary --timing -Wno-fatal -DFUNCTIONAL --x-initial unique --x-assign unique \
        -j "$parallel" --timescale "$timescale" --top-module "$bench_top" --Mdir obj -f files.f) > "$out/logs/build.log" 2>&1; then
  tail -n 30 "$out/logs/build.log"
  echo "TAP RANGE FAIL taps=$taps: the bench does not build"
  exit 1
fi
echo "tap_range: built in $(( $(date +%s) - build_start )) s"

# Runs
run_one() {
  local plusargs=$1 name=$2 start status
  start=$(date +%s.%N)
  set +e
  (cd "$out" && timeout "$run_limit" "./obj/V$bench_top" $plusargs "+period_ns=$period") > "$out/logs/$name.log" 2>&1
  status=$?
  set -e
  echo "$status $(awk -v from="$start" -v to="$(date +%s.%N)" 'BEGIN { print to - from }')" > "$out/logs/$name.status"
}

names=()
while IFS= read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  names+=("$name")
  run_one "$plusargs" "$name" &
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n || true
  done
done < "$out/plusargs.txt"
wait

if [ "${#names[@]}" -eq 0 ]; then
  echo "TAP RANGE FAIL taps=$taps $design: it lists no bench run"
  exit 1
fi

# Verdicts
# A run passes as the sign-off bench check reads it: exit 0, the bench's last line BENCH PASS, and
# no BENCH FAIL, error, failed assertion or time-out. Lines from the simulator's own report start
# with "- " and are not the bench's.
failed=0
printf '%-48s %-6s %8s  %s\n' run result seconds detail
for name in "${names[@]}"; do
  log=$out/logs/$name.log
  read -r status seconds < "$out/logs/$name.status" || { status=255; seconds=0; }
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1 || true)
  trouble=$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed|Segmentation|Aborted' "$log" || true)
  figure=$(grep -m 1 '^FIGURE' "$log" || true)
  if [ "$status" -eq 124 ]; then
    result=FAIL
    detail="time-out after $run_limit s"
  elif [ "$status" -ne 0 ] || [ -n "$trouble" ] || [ "$last" != "BENCH PASS" ]; then
    result=FAIL
    detail=${trouble:-"exit $status, last line: $last"}
  else
    result=PASS
    detail=$figure
  fi
  [ "$result" = PASS ] || failed=$((failed + 1))
  printf '%-48s %-6s %8.1f  %s\n' "$name" "$result" "$seconds" "$detail"
done

if [ "$failed" -gt 0 ]; then
  echo "TAP RANGE FAIL taps=$taps $design: $failed of ${#names[@]} runs failed, logs in $out/logs"
  exit 1
fi
echo "TAP RANGE PASS taps=$taps $design: ${#names[@]} runs"
