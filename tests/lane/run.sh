#!/bin/bash
# =============================================================================
# run.sh
# Lane bench: vectors from the model, Verilator build and runs
# =============================================================================
# usage: tests/lane/run.sh [CASE ...]
# Runs every case with CMULS_PER_LANE = 4 and 3, through patched copies of
# the package in build/lane/cm4 and build/lane/cm3. Two cases also run with
# Icarus as a four-state check, and one case with a corrupted expected RE
# must fail.

set -u
cd "$(dirname "$0")/../.."

out=build/lane
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" ]; then
  echo "FAIL: FLOW_HOME does not give the ASAP7 cell models"
  exit 1
fi

# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------
mkdir -p "$out"
if ! python3 tests/lane/make_vectors.py "$out/cases" "$@" > "$out/vectors.log" 2>&1; then
  cat "$out/vectors.log"
  echo "FAIL: vector generation"
  exit 1
fi
cases=$(tr "\n" " " < "$out/vectors.log")

# -----------------------------------------------------------------------------
# Builds
# -----------------------------------------------------------------------------
# The clock gate cell comes from the kit's own Verilog model.
lane_rtl="rtl/sft_lane_pkg.sv rtl/sft_cmul.sv rtl/sft_cordic_rotate.sv rtl/sft_cordic_vector.sv
  rtl/sft_sync_seq.sv rtl/sft_lane_stream.sv rtl/sft_writeback.sv rtl/sft_lane_ctrl.sv
  rtl/sft_freq_update.sv rtl/sft_lane.sv rtl/sft_clock_gate.sv rtl/sft_sram_256x64.sv
  rtl/sft_sram_128x64.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_128x64.sv
  $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

build() {
  local name=$1 package=$2
  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module sft_lane_tb --Mdir "$out/$name" -o bench \
    "$package" $lane_rtl tests/lane/sft_lane_tb.sv > "$out/$name.build.log" 2>&1
}

for variant in cm4 cm3; do
  mkdir -p "$out/$variant"
  sed "s/localparam int CMULS_PER_LANE = [34];/localparam int CMULS_PER_LANE = ${variant#cm};/" rtl/sft_pkg.sv > "$out/$variant/sft_pkg.sv"
  if ! grep -q "CMULS_PER_LANE = ${variant#cm};" "$out/$variant/sft_pkg.sv"; then
    echo "FAIL: the package copy for $variant was not made"
    exit 1
  fi
done

passed=0
failed=0

# A third argument gives the slot length that the run must report.
check() {
  local label=$1 log=$2 slots=${3:-}
  if [ -n "$slots" ] && ! grep -q ", $slots slot cycles" "$log"; then
    echo "FAIL $label: not run with $slots-cycle slots ($log)"
    failed=$((failed + 1))
  elif grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error\|Assertion failed\|ERROR" "$log"; then
    echo "PASS $label"
    passed=$((passed + 1))
  else
    echo "FAIL $label ($log)"
    grep -m 5 "ERROR\|FAIL\|rror" "$log"
    failed=$((failed + 1))
  fi
}
for variant in cm4 cm3; do
  package=$out/$variant/sft_pkg.sv
  if ! build "$variant" "$package"; then
    tail -20 "$out/$variant.build.log"
    echo "FAIL: build $variant"
    failed=$((failed + 1))
    continue
  fi

  # ---------------------------------------------------------------------------
  # Cases
  # ---------------------------------------------------------------------------
  # Two runs add a reset in the middle of the first grid: in the gap of the
  # first iteration, while the frequency update works, and in the second
  # iteration, while the ahead stream runs.
  runs="$cases"
  for extra in "track_lane3:1730" "interferer_lane2:2650"; do
    name=${extra%%:*}
    case " $cases " in *" $name "*) runs="$runs $extra" ;; esac
  done
  for run in $runs; do
    name=${run%%:*}
    args=+case="$out/cases/$name"
    label=$name
    if [ "$run" != "$name" ]; then
      args="$args +reset_slot=${run##*:}"
      label="$name.reset${run##*:}"
    fi
    log="$out/$variant.$label.log"
    "$out/$variant/bench" $args > "$log" 2>&1
    check "$variant $label" "$log" $((${variant#cm} == 4 ? 2 : 3))
  done
done

# -----------------------------------------------------------------------------
# Four-state runs
# -----------------------------------------------------------------------------
# Icarus runs two cases with the package as it stands; the bench fails on any
# unknown output after reset.
iverilog -g2012 -o "$out/four_state.vvp" -s sft_lane_tb rtl/sft_pkg.sv $lane_rtl \
  tests/lane/sft_lane_tb.sv > "$out/four_state.build.log" 2>&1
if [ ! -f "$out/four_state.vvp" ]; then
  echo "FAIL four-state build ($out/four_state.build.log)"
  failed=$((failed + 1))
else
  for name in edge_lane0 track_lane3; do
    case " $cases " in *" $name "*) ;; *) continue ;; esac
    log="$out/four_state.$name.log"
    vvp -n "$out/four_state.vvp" +case="$out/cases/$name" > "$log" 2>&1
    check "four-state $name" "$log"
  done
fi

# -----------------------------------------------------------------------------
# Corrupted expectation
# -----------------------------------------------------------------------------
first=${cases%% *}
bad="$out/cases/corrupt_$first"
rm -rf "$bad"
cp -r "$out/cases/$first" "$bad"
python3 -c '
import sys
lines = open(sys.argv[1]).read().split()
lines[699] = "%016x" % (int(lines[699], 16) ^ 1)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
' "$out/cases/$first/residual.hex" "$bad/residual.hex"
if cmp -s "$bad/residual.hex" "$out/cases/$first/residual.hex"; then
  echo "FAIL corrupt: the expected residual was not changed"
  failed=$((failed + 1))
elif "$out/cm4/bench" +case="$bad" > "$out/corrupt.log" 2>&1; grep -q "BENCH FAIL" "$out/corrupt.log"; then
  echo "PASS corrupt $first (bench failed as it must)"
  passed=$((passed + 1))
else
  echo "FAIL corrupt $first: the bench passed a wrong expectation"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
