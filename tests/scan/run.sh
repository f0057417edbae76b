#!/bin/bash
# =============================================================================
# run.sh
# Scan shift simulation of a partition or top netlist
# =============================================================================
# usage: tests/scan/run.sh part  [NETLIST]
#        tests/scan/run.sh top   [NETLIST [PARTITION_NETLIST]]
#        tests/scan/run.sh fault [NETLIST]
# The top links the partition's gate-level netlist into each sft_part
# instance. fault runs the partition check on a copy of NETLIST with chain 5
# cut and one SE pin of chain 9 tied low, and exits 0 only if exactly those
# two chains fail. The last line is the verdict, and the exit status of part
# and top is 0 only for SCAN PASS.

set -u
cd "$(dirname "$0")/../.."

level=${1:-}
part_final=build/sft_part/results/asap7/sft_part/eco/6_final.v
top_final=build/sft_top/results/asap7/sft_top/retrim/6_final.v
cut_chain=5
held_chain=9

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

case "$level" in
  part)
    top=sft_part
    netlists=("${2:-$part_final}")
    ;;
  top)
    top=sft_top
    netlists=("${2:-$top_final}" "${3:-$part_final}")
    ;;
  fault)
    top=sft_part
    netlists=("${2:-$part_final}")
    ;;
  *)
    echo "usage: $0 part|top|fault [NETLIST [PARTITION_NETLIST]]"
    exit 2
    ;;
esac

out=build/scan/$level
models=$out/models
lib_dir=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
sdc=constraints/$top.shift.sdc
macros="tb/macros/fakeram_256x64.sv tb/macros/fakeram7_128x64.sv"

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
for tool in yosys verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "${netlists[@]}" "$sdc" $macros; do
  [ -f "$file" ] || fail "$file not found"
done
libs=$(ls "$lib_dir"/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL,SRAM}*_TT_nldm_211120.lib.gz \
          "$lib_dir"/asap7sc7p5t_INVBUF_{L,R,SL,SRAM}*_TT_nldm_220122.lib.gz \
          "$lib_dir"/asap7sc7p5t_SEQ_{L,R,SL,SRAM}*_TT_nldm_220123.lib 2> /dev/null)
[ "$(echo "$libs" | wc -w)" -eq 20 ] || fail "FLOW_HOME does not give the 20 ASAP7 TT Liberty files"

rm -rf "$out"
mkdir -p "$out" "$models"

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# read_liberty without -lib gives each cell its function. The clock gates
# have a statetable, which it cannot read, so they are skipped here and
# modelled in sft_scan_cells.v.
read_libs=""
for lib in $libs; do
  read_libs+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -l "$models/yosys.log" -p "$read_libs write_verilog -noattr $models/asap7_cells.v" > /dev/null 2>&1 \
  || fail "cell models from Liberty ($models/yosys.log)"

# -----------------------------------------------------------------------------
# Cut copy
# -----------------------------------------------------------------------------
netlist_args=()
if [ "$level" = fault ]; then
  python3 tests/scan/scan_chains.py --top sft_part --netlist "${netlists[0]}" \
    --cells "$models/asap7_cells.v" --cells tests/scan/sft_scan_cells.v \
    --cut $cut_chain --hold $held_chain --out "$out/fault.v" || fail "no faulty copy of ${netlists[0]}"
  netlists=("$out/fault.v")
fi
for netlist in "${netlists[@]}"; do
  netlist_args+=(--netlist "$netlist")
done

# -----------------------------------------------------------------------------
# Chains from the netlist
# -----------------------------------------------------------------------------
python3 tests/scan/scan_chains.py --top $top "${netlist_args[@]}" \
  --cells "$models/asap7_cells.v" --cells tests/scan/sft_scan_cells.v \
  $(for macro in $macros; do echo "--cells $macro"; done) \
  --sdc "$sdc" --table "$out/scan_chains.svh" --instance "$out/scan_dut.svh" \
  --report "$out/chains.txt" --empty "$out/physical_cells.v" || fail "chain tables ($out/chains.txt)"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
# The top verilates sft_part once, as a hierarchical block. Its eight copies
# took 21 minutes to verilate flat, and 6 minutes this way.
# Verilator's makefile for the hierarchical build names the block's
# verilation as one rule with two targets, so a parallel make verilates the
# block twice at once, and a compile can read its files half written. The
# top's build therefore runs one job at a time; verilation keeps three.
hierarchy=()
jobs=(-j 3)
if [ "$level" = top ]; then
  printf '`verilator_config\nhier_block -module "sft_part"\n' > "$out/hierarchy.vlt"
  hierarchy=(--hierarchical "$out/hierarchy.vlt")
  jobs=(--verilate-jobs 3 --build-jobs 1)
fi

start=$(date +%s)
if ! timeout 3600 verilator --binary --timing --timescale 1ps/1ps "${jobs[@]}" --threads 1 "${hierarchy[@]}" \
       -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
       --top-module sft_scan_tb -Mdir "$out/obj" -I"$out" \
       "$models/asap7_cells.v" tests/scan/sft_scan_cells.v "$out/physical_cells.v" $macros \
       "${netlists[@]}" tests/scan/sft_scan_tb.sv > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  fail "build ($out/build.log)"
fi
built=$(date +%s)

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------
timeout 1800 "$out/obj/Vsft_scan_tb" > "$out/run.log" 2>&1
status=$?
finished=$(date +%s)
grep -E "^chain |on no chain" "$out/run.log"
echo "build $((built - start)) s, run $((finished - built)) s, ${netlists[*]}"
verdict=$(grep -E "^SCAN (PASS|FAIL)" "$out/run.log" | tail -n 1)
[ $status -eq 0 ] || fail "simulation ended with status $status ($out/run.log)"
[ -n "$verdict" ] || fail "no verdict in $out/run.log"

if [ "$level" = fault ]; then
  failing=$(grep -E "^chain .*FAIL" "$out/run.log" | awk '{print $2}' | tr '\n' ' ')
  if [ "$failing" = "$cut_chain $held_chain " ] && [[ "$verdict" == "SCAN FAIL"* ]]; then
    echo "FAULTS FOUND: chains $cut_chain and $held_chain fail, and no other"
    exit 0
  fi
  echo "FAULTS MISSED: chains $cut_chain and $held_chain should fail alone, failing: ${failing:-none}"
  exit 1
fi

echo "$verdict"
[[ "$verdict" == "SCAN PASS"* ]]
