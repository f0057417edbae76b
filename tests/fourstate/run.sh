#!/bin/bash
# =============================================================================
# run.sh
# Four-state power-on simulation of sft_top with Icarus
# =============================================================================
# usage: tests/fourstate/run.sh [RTL_FOLDER]
# RTL_FOLDER replaces rtl/ for every design file, so that a changed copy of
# the RTL can be run. The exit status is 0 only for FOURSTATE PASS.

set -u
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
out=build/fourstate/$(basename "$rtl")
cell_models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
if [ ! -f "$cell_models" ]; then
  echo "FAIL: FLOW_HOME does not give the ASAP7 sequential cell models"
  exit 1
fi
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/sft_top.json"))["files"]))') || {
  echo "FAIL: designs/sft_top.json gives no file list"
  exit 1
}
files=${files//rtl\//$rtl/}
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file not found"
    exit 1
  fi
done

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
# The clock gate cell takes the kit's own model, read in place.
rm -rf "$out"
mkdir -p "$out"
if ! iverilog -g2012 -o "$out/fourstate.vvp" -s sft_fourstate_tb \
     $files tb/macros/fakeram_256x64.sv tb/macros/fakeram7_128x64.sv "$cell_models" \
     tests/fourstate/sft_fourstate_tb.sv > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "FAIL: build ($out/build.log)"
  exit 1
fi

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
timeout 600 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1
status=$?
grep "^FOURSTATE" "$out/run.log" | head -n 30
if [ $status -ne 0 ]; then
  echo "FAIL: vvp ended with status $status ($out/run.log)"
  exit 1
fi
if ! grep -qx "FOURSTATE PASS" "$out/run.log" || grep -q "FOURSTATE FAIL\|ERROR\|Assertion" "$out/run.log"; then
  echo "FAIL: four-state run ($out/run.log)"
  exit 1
fi
echo "PASS: no unknown control output after reset ($rtl)"
