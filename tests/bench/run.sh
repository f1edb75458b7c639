#!/bin/sh
# ============================================================================
# run.sh    Build the testbench and run every run
# ============================================================================

# tests/bench/run.sh [verilator|simulator|all] [RUN ...]
# The simulator is run as "$SIM_CMD FILELIST PLUSARGS", with SIM_CMD set by
# the tool settings. BUILD and BENCH_JOBS come from make when it calls this.

set -u
cd "$(dirname "$0")/../.."

which=${1:-all}
[ $# -gt 0 ] && shift

build=${BUILD:-build}/bench
jobs=${BENCH_JOBS:-4}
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

# The gate enable check wraps the bench in its own top, which looks inside
# the design and so stays out of the sign-off runs.
gate_top=tests/bench/tb_gate_enables.sv
{ cat "$build/files.f"; echo "$gate_top"; } > "$build/files_gates.f"

# The register gate check is built the same way around the bench.
regate_top=tests/bench/tb_register_gates.sv
{ cat "$build/files.f"; echo "$regate_top"; } > "$build/files_regates.f"

# ============================================================================
# Runs
# ============================================================================

# A run named gates_RUN is RUN under the gate enable check, and one named
# regates_RUN is RUN under the register gate check.
if [ $# -gt 0 ]; then
  runs=""
  gate_runs=""
  regate_runs=""
  for run in "$@"; do
    case $run in
      gates_*)   gate_runs="$gate_runs ${run#gates_}" ;;
      regates_*) regate_runs="$regate_runs ${run#regates_}" ;;
      *)         runs="$runs $run" ;;
    esac
  done
else
  runs="workload resets_mem resets_apb errors registers wbuf_full fifo ordering ordering_fast regions cache cache_inv_fill"
  gate_runs="ordering resets_mem"
  regate_runs="workload cache cache_inv_fill"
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

# Records a run from its simulator, name, log and seconds. A gate run must
# also show that its checks ran.
record() {
  result=$(grep -v '^- ' "$3" | grep -E 'BENCH (PASS|FAIL)' | tail -1)
  case $2 in
    gates_*)   { grep -q '^gate checks: ' "$3" && grep -q '^port gate checks: ' "$3"; } || result="" ;;
    regates_*) grep -q '^register gate checks: ' "$3" || result="" ;;
  esac
  [ "$result" = "BENCH PASS" ] || { result="BENCH FAIL"; status=1; }
  summary="$summary$(printf '%-10s %-22s %-11s %6.1f s' "$1" "$2" "$result" "$4")\n"
}

if [ "$which" = verilator ] || [ "$which" = all ]; then
  tops=""
  [ -n "$runs" ] && tops=tb_sunchales_xip
  [ -n "$gate_runs" ] && tops="$tops tb_gate_enables"
  [ -n "$regate_runs" ] && tops="$tops tb_register_gates"
  for top in $tops; do
    extra=""
    [ $top = tb_gate_enables ] && extra=$gate_top
    [ $top = tb_register_gates ] && extra=$regate_top
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
        --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
        --top-module $top -Mdir "$build/verilator_$top" \
        $kit $design $bench $extra > "$build/verilator_build_$top.log" 2>&1; then
      tail -20 "$build/verilator_build_$top.log"
      echo "verilator build of $top failed"
      exit 1
    fi
  done
  for run in $runs; do
    start=$(date +%s.%N)
    "$build"/verilator_tb_sunchales_xip/Vtb_sunchales_xip $(plusargs_of "$run") +period_ns=10 \
      > "$build/verilator_$run.log" 2>&1
    end=$(date +%s.%N)
    record verilator "$run" "$build/verilator_$run.log" "$(echo "$end - $start" | bc)"
  done
  for run in $gate_runs; do
    start=$(date +%s.%N)
    "$build"/verilator_tb_gate_enables/Vtb_gate_enables $(plusargs_of "$run") +period_ns=10 \
      > "$build/verilator_gates_$run.log" 2>&1
    end=$(date +%s.%N)
    record verilator "gates_$run" "$build/verilator_gates_$run.log" "$(echo "$end - $start" | bc)"
  done
  for run in $regate_runs; do
    start=$(date +%s.%N)
    "$build"/verilator_tb_register_gates/Vtb_register_gates $(plusargs_of "$run") +period_ns=10 \
      > "$build/verilator_regates_$run.log" 2>&1
    end=$(date +%s.%N)
    record verilator "regates_$run" "$build/verilator_regates_$run.log" "$(echo "$end - $start" | bc)"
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
    record simulator "$run" "$build/simulator_$run.log" "$(echo "$end - $start" | bc)"
  done

  # SIM_CMD names the bench's top, which the gate runs replace by theirs.
  gate_cmd=$(echo "$SIM_CMD" | sed 's/\btb_sunchales_xip\b/tb_gate_enables/')
  for run in $gate_runs; do
    start=$(date +%s.%N)
    $gate_cmd "$build/files_gates.f" $(plusargs_of "$run") +period_ns=10 > "$build/simulator_gates_$run.log" 2>&1
    end=$(date +%s.%N)
    record simulator "gates_$run" "$build/simulator_gates_$run.log" "$(echo "$end - $start" | bc)"
  done

  regate_cmd=$(echo "$SIM_CMD" | sed 's/\btb_sunchales_xip\b/tb_register_gates/')
  for run in $regate_runs; do
    start=$(date +%s.%N)
    $regate_cmd "$build/files_regates.f" $(plusargs_of "$run") +period_ns=10 > "$build/simulator_regates_$run.log" 2>&1
    end=$(date +%s.%N)
    record simulator "regates_$run" "$build/simulator_regates_$run.log" "$(echo "$end - $start" | bc)"
  done
fi

printf "$summary"
exit $status
