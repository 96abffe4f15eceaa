#!/usr/bin/env bash
# usage: tb_partition/run.sh   (PARTITION_STREAM_DIR build folder, PARTITION_RTL_DIR sources, PARTITION_STREAM_SEED)
set -uo pipefail
cd "$(dirname "$0")/.."

out=${PARTITION_STREAM_DIR:-build/partition_stream}
rtl_dir=${PARTITION_RTL_DIR:-rtl}
seed=${PARTITION_STREAM_SEED:-1}
bench=tb_partition/partition_stream_tb.sv

fail() {
  echo "$*"
  echo "PARTITION STREAM CHECK FAIL"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"

kit="${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref"
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
units=(eoc_pkg clock_gate sync_2ff reset_sync sram_1p_256x64 sram_2p_256x32 sweeper column_queue sparsifier barrel
  concentrator eoc_partition)
for file in "${models[@]}" "$bench"; do
  [[ -f $file ]] || fail "missing $file"
done
for unit in "${units[@]}"; do
  [[ -f $rtl_dir/$unit.sv ]] || fail "missing $rtl_dir/$unit.sv"
done

# mutant: bit 28 of the bank 0 read data register of the concentrator stuck at 1
mutant=$out/mutant/rtl
rm -rf "$mutant"
mkdir -p "$mutant"
for unit in "${units[@]}"; do
  cp "$rtl_dir/$unit.sv" "$mutant/"
done
sed -i 's/^\( *\)assign held_data\[b\] = read_data_q;$/\1assign held_data[b] = read_data_q | (32'"'"'(b == 0) << 28);/' \
  "$mutant/concentrator.sv"
[[ $(diff "$rtl_dir/concentrator.sv" "$mutant/concentrator.sv" | grep -c '^>') == 1 ]] ||
  fail "the mutant patch does not apply to $rtl_dir/concentrator.sv"

# $1 sources, $2 folder
build() {
  local sources=()
  for unit in "${units[@]}"; do
    sources+=("$1/$unit.sv")
  done
  mkdir -p "$2"
  verilator --binary --timing --timescale 1ns/1ps --top-module partition_stream_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$2/obj" -o partition_stream_tb \
    "${models[@]}" "${sources[@]}" "$bench" > "$2/build.log" 2>&1
}

start=$(date +%s%N)
build "$rtl_dir" "$out/design" &
design_build=$!
build "$mutant" "$out/mutant" &
mutant_build=$!
wait $design_build
design_status=$?
wait $mutant_build
mutant_status=$?
echo "build $(( ($(date +%s%N) - start) / 1000000 )) ms"
for name in design mutant; do
  status=${name}_status
  [[ ${!status} == 0 ]] || { grep -m 5 "%Error" "$out/$name/build.log"; fail "$name build failed, see $out/$name/build.log"; }
done

# $1 folder, sets status, verdict and milliseconds
simulate() {
  local start
  start=$(date +%s%N)
  "$1/obj/partition_stream_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 +seed="$seed" > "$1/run.log" 2>&1
  status=$?
  verdict=$(grep -E "^PARTITION STREAM (PASS|FAIL)" "$1/run.log" | tail -1)
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
}

simulate "$out/design"
echo "design ${verdict:-no verdict}, exit $status, $milliseconds ms"
grep "^NOTE" "$out/design/run.log"
grep -m 20 -e "^ERROR" -e "%Error" "$out/design/run.log" | sed 's/^/    /'
design_pass=0
[[ $status == 0 && $verdict == "PARTITION STREAM PASS" ]] && ! grep -q "%Error" "$out/design/run.log" && design_pass=1

# the mutant counts as caught only on the bench's own failure verdict
simulate "$out/mutant"
echo "mutant read_data_q[28] of bank 0 stuck at 1: ${verdict:-no verdict}, exit $status, $milliseconds ms"
grep -m 3 "^ERROR" "$out/mutant/run.log" | sed 's/^/    /'
mutant_caught=0
[[ $verdict == "PARTITION STREAM FAIL"* ]] && mutant_caught=1

[[ $design_pass == 1 ]] || fail "the design fails, see $out/design/run.log"
[[ $mutant_caught == 1 ]] || fail "the mutant is not caught, see $out/mutant/run.log"
echo "PARTITION STREAM CHECK PASS"
