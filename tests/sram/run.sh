#!/usr/bin/env bash
# ============================================================================
# run.sh
# Overwrite test of the SRAM wrappers
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/sram
mkdir -p "$out"
cd "$root"

models=(tb/macros/fakeram_256x64.sv tb/macros/fakeram7_128x64.sv)

# "platform" runs the test on the kit's own models, where it must fail:
# fakeram_256x64 ORs a write into the old word and fakeram7_128x64 is a stub.
if [[ ${1:-} == platform ]]; then
  models=("$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v"
          "$FLOW_HOME/platforms/asap7/verilog/fakeram7_128x64.sv")
fi

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --build-jobs 2 --top-module sft_sram_tb \
  -Mdir "$out/obj" -o sft_sram_tb \
  rtl/sft_sram_256x64.sv rtl/sft_sram_128x64.sv "${models[@]}" tests/sram/sft_sram_tb.sv \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }
"$out/obj/sft_sram_tb" | tee "$out/sft_sram_tb.log"
grep -qx "SRAM PASS" "$out/sft_sram_tb.log"
