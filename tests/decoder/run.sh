#!/usr/bin/env bash
# Decoder unit bench in Verilator. With --mutants it also plants each bug below
# in a copy of the RTL and passes only if the bench catches every one.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/decoder}
seed=${SEED:-1}
sources=(rtl/tnl_decoder.sv rtl/tnl_decoder_copy.sv)

run_bench() {
  local name=$1
  local rtl_dir=$2
  local work=$build/$name

  mkdir -p "$work"
  rm -f "$work/obj/tb_decoder" "$work/run.log"
  if ! verilator --binary --timing -j 4 --unroll-count 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_decoder -Mdir "$work/obj" -o tb_decoder \
    "$root/tests/decoder/tb_decoder.sv" "$rtl_dir/tnl_decoder.sv" "$rtl_dir/tnl_decoder_copy.sv" \
    > "$work/build.log" 2>&1; then
    echo "$name: build failed, see $work/build.log"
    return 2
  fi
  timeout 120 "$work/obj/tb_decoder" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    > "$work/run.log" 2>&1 || true
  grep -q '^PASS$' "$work/run.log"
}

# planted bugs: file, sed expression
mutants=(
  "tnl_decoder.sv|s/5'd17:   light_offset = 5'd13;/5'd17:   light_offset = 5'd17;/"
  "tnl_decoder.sv|s/idle_guard  <= 1'b1;/idle_guard  <= 1'b0;/"
  "tnl_decoder.sv|s/assign rd_take = clk_en \& (/assign rd_take = (/"
  "tnl_decoder.sv|s/assign ivb_wmask = ivb_upper_q/assign ivb_wmask = ~ivb_upper_q/"
  "tnl_decoder_copy.sv|s/assign write  = enable \& (phase == 2'd3);/assign write  = enable \& (phase == 2'd2);/"
  "tnl_decoder.sv|s/if (step_programs \&\& derived_dirty) begin/if (step_programs \&\& derived_dirty \&\& !(lighting_en \&\& prepare_dirty)) begin/"
  "tnl_decoder.sv|s/end else if (packet_fields\[1\] \&\& stack_level != 4'd0) begin/end else if (packet_fields[1]) begin/"
)

status=0
run_bench clean "$root/rtl" || status=$?
if [[ $status -eq 0 ]]; then
  echo "bench: pass ($(grep -c ' ok ' "$build/clean/run.log") checkpoints)"
else
  echo "bench: FAIL, see $build/clean/run.log"
  exit 1
fi

if [[ "${1:-}" == "--mutants" ]]; then
  for index in "${!mutants[@]}"; do
    file=${mutants[$index]%%|*}
    expression=${mutants[$index]#*|}
    copy=$build/mutant$index/rtl
    mkdir -p "$copy"
    for source in "${sources[@]}"; do
      cp "$root/$source" "$copy/"
    done
    sed -i "$expression" "$copy/$file"
    if cmp -s "$root/rtl/$file" "$copy/$file"; then
      echo "mutant $index: pattern not found in $file"
      status=1
    else
      result=0
      run_bench "mutant$index" "$copy" || result=$?
      if [[ $result -eq 0 ]]; then
        echo "mutant $index: NOT caught ($expression)"
        status=1
      elif [[ $result -eq 2 ]]; then
        status=1
      else
        log=$build/mutant$index/run.log
        echo "mutant $index: caught, $(grep -m1 '^ERROR' "$log" || tail -1 "$log")"
      fi
    fi
  done
  exit $status
fi
