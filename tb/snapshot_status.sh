#!/usr/bin/env bash
# usage: tb/snapshot_status.sh [--rtl FILE]... [--seeds "N ..."] [+resets=N]
# --rtl FILE simulates FILE in place of the rtl/ file of the same name
set -uo pipefail
cd "$(dirname "$0")/.."

work=${BENCH_OUT:-build/bench}/snapshot_status
mkdir -p "$work"

fail() {
  echo "FAIL $*"
  echo "SNAPSHOT STATUS FAIL"
  exit 1
}

replacements=()
plusargs=()
seeds="1 2"
while [[ $# -gt 0 ]]; do
  case "$1" in
    --rtl)
      [[ $# -ge 2 && -f $2 ]] || fail "--rtl needs an existing file"
      replacements+=("$2")
      shift 2
      ;;
    --seeds)
      [[ $# -ge 2 && $2 =~ ^[0-9]+( [0-9]+)*$ ]] || fail "--seeds needs a list of numbers"
      seeds=$2
      shift 2
      ;;
    +*)
      plusargs+=("$1")
      shift
      ;;
    *) fail "unknown argument $1" ;;
  esac
done

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
# Icarus 12 leaves the delayed signals of the cell timing checks undriven, so no clock gate opens
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p' | head -1)
[[ -n $version && $version -ge 13 ]] || fail "Icarus Verilog 13 or later needed, $(command -v iverilog) is version ${version:-unknown}"

kit="${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref"
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for model in "${models[@]}"; do
  [[ -f $model ]] || fail "missing $model"
done

rtl=(rtl/eoc_pkg.sv)
for file in rtl/*.sv; do
  [[ $file == rtl/eoc_pkg.sv ]] || rtl+=("$file")
done
for replacement in "${replacements[@]}"; do
  found=0
  for i in "${!rtl[@]}"; do
    if [[ $(basename "${rtl[$i]}") == $(basename "$replacement") ]]; then
      rtl[$i]=$replacement
      found=1
      echo "simulating $replacement in place of rtl/$(basename "$replacement")"
    fi
  done
  [[ $found == 1 ]] || fail "no rtl/$(basename "$replacement") to replace"
done

start=$(date +%s)
rm -f "$work"/*.log "$work"/*.status "$work/snapshot_status.vvp"
if ! timeout 300 iverilog -g2012 -o "$work/snapshot_status.vvp" -s snapshot_status_tb \
  "${models[@]}" "${rtl[@]}" tb/snapshot_status_tb.sv > "$work/compile.log" 2>&1; then
  grep -v -e "ifnone with an edge-sensitive path" -e "constant selects in always_\* processes" \
    -e "procedural continuous assignments are not yet fully supported" "$work/compile.log" | head -20
  fail "compile, see $work/compile.log"
fi
compiled=$(date +%s)

# every test and seed at once, four runs at a time
runs=()
for seed in $seeds; do
  for test in handshake status; do
    runs+=("$test.$seed")
  done
done
for run in "${runs[@]}"; do
  while [[ $(jobs -rp | wc -l) -ge 4 ]]; do
    wait -n
  done
  (cd "$work" && timeout 240 vvp -n snapshot_status.vvp "+test=${run%.*}" "+seed=${run#*.}" "${plusargs[@]}" \
     > "$run.log" 2>&1
   echo $? > "$run.status") &
done
wait
finished=$(date +%s)
echo "compile $((compiled - start)) s, simulation $((finished - compiled)) s"

failed=0
for run in "${runs[@]}"; do
  log=$work/$run.log
  status=$(cat "$work/$run.status" 2> /dev/null || echo missing)
  echo "$run:"
  grep -m 20 "^ERROR at" "$log"
  grep -m 10 -A 1 "^ERROR: " "$log"
  grep "^NOTE" "$log"
  if [[ $status == 124 ]]; then
    echo "$run: simulation timed out, see $log"
    failed=1
  elif [[ $status != 0 ]]; then
    echo "$run: vvp ended with $status, see $log"
    failed=1
  # assertions in the rtl report as ERROR too
  elif ! grep -q "^RESULT errors 0$" "$log" || grep -q "^ERROR" "$log" || ! grep -q "^NOTE ${run%.*}" "$log"; then
    echo "$run: FAIL, see $log"
    failed=1
  else
    echo "$run: pass"
  fi
done
if [[ $failed == 0 ]]; then
  echo "SNAPSHOT STATUS PASS"
  exit 0
fi
echo "SNAPSHOT STATUS FAIL"
exit 1
