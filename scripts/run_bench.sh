#!/usr/bin/env bash
# Top-level testbench runner

set -euo pipefail
cd "$(dirname "$0")/.."

PERIOD_NS=8.695
JOBS=3
RUNS_DEFAULT=(
  "+test=workload"
  "+test=idle"
  "+test=backpressure +seed=1"
  "+test=backpressure +seed=2"
  "+test=ahb"
  "+test=merge"
  "+test=limits"
  "+test=slot_timer"
  "+test=malformed"
  "+test=abort"
  "+test=reset +seed=1"
  "+test=reset +seed=2"
  "+test=gaps"
  "+test=restart"
)

# pick the kits (ihp, sky130, both, or random for ihp from random starts) and the runs (plusargs strings)
TECHS=${1:-ihp}
shift || true
RANDOM_START=0
if [ "$TECHS" = random ]; then
  RANDOM_START=1
  TECHS=ihp
fi
if [ "$TECHS" = both ]; then
  TECHS="ihp sky130"
fi
if [ $# -gt 0 ]; then
  RUNS=("$@")
elif [ $RANDOM_START = 1 ]; then
  RUNS=("+test=ahb" "+test=workload")
else
  RUNS=("${RUNS_DEFAULT[@]}")
fi

# A random start fills every register, latch and memory with random values at power-up, as a
# netlist simulation does, and runs each entry once for each Verilator seed.
X_FLAGS=()
SEEDS=("")
if [ $RANDOM_START = 1 ]; then
  X_FLAGS=(--x-initial unique --x-assign unique)
  read -r -a SEEDS <<< "${START_SEEDS:-1 2 3 4 5 6 7 8 9 10}"
fi

# list the kit models
IHP_REF=$PDK_ROOT/ihp-sg13g2/libs.ref
SKY_REF=$PDK_ROOT/sky130A/libs.ref

kit_models() {
  local tech=$1
  local work=$2
  if [ "$tech" = ihp ]; then
    echo "$IHP_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    echo "$IHP_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$IHP_REF/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    echo "$IHP_REF/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$IHP_REF/sg13g2_stdcell/verilog/sg13g2_udp.v"
    # The kit's reset flops take their reset from the delayed net of a $recrem check, which Verilator
    # leaves undriven, so a copy is made here that takes it from the pin.
    sed 's/(int_fwire_r, delayed_RESET_B)/(int_fwire_r, RESET_B)/' \
      "$IHP_REF/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_reset.v"
    echo "$work/sg13g2_stdcell_reset.v"
  else
    # The OpenRAM model prints every access unless VERBOSE is 0, so a quiet copy is made here.
    sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
      "$SKY_REF/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$work/sky130_sram_quiet.v"
    echo "$work/sky130_sram_quiet.v"
    echo "$SKY_REF/sky130_fd_sc_hd/verilog/primitives.v"
    echo "$SKY_REF/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  fi
}

# list the RTL from the design description, with the chosen kit's wrappers
# RTL_DIR points the build at a copy of rtl/ (a planted mutant, for example).
RTL_DIR=${RTL_DIR:-rtl}

rtl_files() {
  local tech=$1
  python3 -c 'import json; print("\n".join(json.load(open("designs/tmb_top.json"))["files"]))' |
    sed "s#^rtl/tech/ihp/#rtl/tech/$tech/#; s#^rtl/#$RTL_DIR/#"
}

any_failed=0
for tech in $TECHS; do
  work=${BENCH_WORK:-build/bench}/$tech
  if [ $RANDOM_START = 1 ]; then
    work=${work}_random
  fi
  mkdir -p "$work"
  echo "== build $tech in $work"
  mapfile -t models < <(kit_models "$tech" "$work")
  if [ "$tech" = ihp ] && ! grep -q "(int_fwire_r, RESET_B)" "$work/sg13g2_stdcell_reset.v"; then
    echo "== the copy of the kit's cell models takes no reset from a pin"
    exit 1
  fi
  mapfile -t rtl < <(rtl_files "$tech")

  # build, unless SKIP_BUILD reuses the last binary
  if [ -z "${SKIP_BUILD:-}" ]; then
    verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style "${X_FLAGS[@]}" \
      --timescale 1ns/1ps +define+FUNCTIONAL +define+UNIT_DELAY= +define+KIT_${tech^^} \
      --top-module tmb_tb -Mdir "$work/obj" -o tmb_tb \
      "${models[@]}" "${rtl[@]}" tb/tmb_tb.sv tb/tmb_gate_check.sv tb/tmb_port_check.sv \
      > "$work/build.log" 2>&1 || {
        tail -30 "$work/build.log"
        echo "== build of $tech failed, see $work/build.log"
        exit 1
      }
  fi


  # run each entry and keep its FIGURE lines
  : > "$work/figures.txt"
  failed=0
  for run in "${RUNS[@]}"; do
    for seed in "${SEEDS[@]}"; do
      name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
      start_args=""
      if [ -n "$seed" ]; then
        name=$name,start=$seed
        start_args="+verilator+seed+$seed +verilator+rand+reset+2"
      fi
      log=$work/$name.log
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      timeout 600 "$work/obj/tmb_tb" $run $start_args +period_ns=$PERIOD_NS > "$log" 2>&1 || true
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      # Verilator closes every run with its own report lines, which begin with "- ".
      last=$(grep -v '^- ' "$log" | tail -n 1)
      if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
        verdict=PASS
      else
        verdict=FAIL
        failed=1
        any_failed=1
      fi
      printf '%-28s %-4s %6.1f s\n' "$name" "$verdict" "$seconds"
      if [ $verdict = FAIL ]; then
        grep -m 3 "BENCH FAIL\|%Error" "$log" | sed 's/^/    /'
      fi
      grep "^FIGURE" "$log" | sed "s/^/$name /" >> "$work/figures.txt" || true
    done
  done
  echo "== $tech: $([ $failed = 0 ] && echo all runs pass || echo some runs fail)"
done

# fail on any failed run or seed
if [ $any_failed = 1 ]; then
  echo "== some runs fail"
  exit 1
fi

# compare the cycle counts of both mappings
if [ "$TECHS" = "ihp sky130" ]; then
  if diff "${BENCH_WORK:-build/bench}/ihp/figures.txt" "${BENCH_WORK:-build/bench}/sky130/figures.txt"; then
    echo "== figures match between ihp and sky130"
  else
    echo "== figures differ between ihp and sky130"
    exit 1
  fi
fi
