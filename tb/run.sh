#!/bin/sh
# ============================================================================
# run.sh    Build the testbench and run every run
# ============================================================================

# tb/run.sh [verilator|simulator|all] [RUN ...]
# The simulator is run as "$SIM_CMD FILELIST PLUSARGS", with SIM_CMD set by
# the tool settings.

set -u
cd "$(dirname "$0")/.."

which=${1:-all}
[ $# -gt 0 ] && shift

build=build/bench
mkdir -p "$build"

# ============================================================================
# Sources
# ============================================================================

design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench="tb/xip_tb_pkg.sv tb/ahb_master.sv tb/apb_master.sv tb/hyperram_phy_model.sv
       tb/flash_phy_model.sv tb/tb_sunchales_xip.sv"
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
kit="$sram/sky130_sram_2kbyte_1rw1r_32x512_8.v $sram/sky130_sram_1kbyte_1rw1r_32x256_8.v
     $cells/primitives.v $cells/sky130_fd_sc_hd.v"

{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  for file in $kit $design $bench; do echo "$file"; done
} > "$build/files.f"

# ============================================================================
# Runs
# ============================================================================

if [ $# -gt 0 ]; then
  runs=$*
else
  runs="workload resets_mem resets_apb errors registers wbuf_full fifo ordering ordering_fast regions cache"
fi

plusargs_of() {
  case $1 in
    ordering_fast) echo "+test=ordering +seed=2 +latency=6" ;;
    *)             echo "+test=$1" ;;
  esac
}

# ============================================================================
# Verilator
# ============================================================================

status=0
summary=""

if [ "$which" = verilator ] || [ "$which" = all ]; then
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
      --top-module tb_sunchales_xip -Mdir "$build/verilator" \
      $kit $design $bench > "$build/verilator_build.log" 2>&1; then
    tail -20 "$build/verilator_build.log"
    echo "verilator build failed"
    exit 1
  fi
  for run in $runs; do
    start=$(date +%s.%N)
    ./"$build"/verilator/Vtb_sunchales_xip $(plusargs_of "$run") +period_ns=10 \
      > "$build/verilator_$run.log" 2>&1
    end=$(date +%s.%N)
    result=$(grep -v '^- ' "$build/verilator_$run.log" | grep -E 'BENCH (PASS|FAIL)' | tail -1)
    [ "$result" = "BENCH PASS" ] || { result="BENCH FAIL"; status=1; }
    summary="$summary$(printf '%-10s %-14s %-11s %6.1f s' verilator "$run" "$result" \
      "$(echo "$end - $start" | bc)")\n"
  done
fi

# ============================================================================
# Project simulator
# ============================================================================

if [ "$which" = simulator ] || [ "$which" = all ]; then
  if [ -z "${SIM_CMD:-}" ]; then
    echo "SIM_CMD is not set"
    exit 1
  fi
  for run in $runs; do
    start=$(date +%s.%N)
    $SIM_CMD "$build/files.f" $(plusargs_of "$run") +period_ns=10 > "$build/simulator_$run.log" 2>&1
    end=$(date +%s.%N)
    result=$(grep -E 'BENCH (PASS|FAIL)' "$build/simulator_$run.log" | tail -1)
    [ "$result" = "BENCH PASS" ] || { result="BENCH FAIL"; status=1; }
    summary="$summary$(printf '%-10s %-14s %-11s %6.1f s' simulator "$run" "$result" \
      "$(echo "$end - $start" | bc)")\n"
  done
fi

printf "$summary"
exit $status
