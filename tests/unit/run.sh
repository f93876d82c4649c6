#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
build=${UNIT_BUILD_DIR:-$root/build/unit}
threads=${UNIT_THREADS:-2}
passed=0
failed=0

for tool in verilator iverilog vvp; do
  if ! command -v "$tool" >/dev/null; then
    echo "unit: $tool not found"
    echo "unit: 0 passed, 1 failed"
    exit 1
  fi
done

cd "$root"
rm -rf "$build"
mkdir -p "$build"

# Icarus reports a failed assertion and carries on, so both simulators' logs
# are searched for the report as well.
# assertion_in LOG [FILE]
assertion_in() {
  local file=${2:-[A-Za-z0-9_]*.sv}
  file=${file//./\\.}
  grep -Eq "(%Error|ERROR): ([^ ]*/)?$file:[0-9]+:" "$1"
}

# run_test NAME SOURCES...
run_test() {
  local name=$1
  shift
  local sources=("$@")
  local top=${name}_test
  local log

  log=$build/$name.verilator.log
  if verilator --binary --timing --timescale 1ps/1ps -j "$threads" \
       --top-module "$top" --Mdir "$build/$name.verilator" -o "$top" \
       "${sources[@]}" >"$log" 2>&1 &&
     "$build/$name.verilator/$top" >>"$log" 2>&1 &&
     grep -q "^$name: [0-9]* passed, 0 failed$" "$log" &&
     ! assertion_in "$log"; then
    echo "PASS $name (verilator)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (verilator), see $log"
    failed=$((failed + 1))
  fi

  log=$build/$name.icarus.log
  if iverilog -g2012 -s "$top" -o "$build/$name.vvp" "${sources[@]}" >"$log" 2>&1 &&
     vvp -n "$build/$name.vvp" >>"$log" 2>&1 &&
     grep -q "^$name: [0-9]* passed, 0 failed$" "$log" &&
     ! assertion_in "$log"; then
    echo "PASS $name (icarus)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (icarus), see $log"
    failed=$((failed + 1))
  fi
}

# run_random_start NAME SEEDS SOURCES...
# Verilator with every variable's start value drawn from the seed, for state that the
# reset leaves alone.
run_random_start() {
  local name=$1 seeds=$2
  shift 2
  local sources=("$@")
  local top=${name}_test
  local log=$build/$name.random.log
  local missed=()
  if ! verilator --binary --timing --timescale 1ps/1ps -j "$threads" --x-assign unique --x-initial unique \
       --top-module "$top" --Mdir "$build/$name.random" -o "$top" "${sources[@]}" >"$log" 2>&1; then
    echo "FAIL $name (verilator, random start), see $log"
    failed=$((failed + 1))
    return
  fi
  for seed in $seeds; do
    local run=$build/$name.random.$seed.log
    if ! "$build/$name.random/$top" +verilator+rand+reset+2 +verilator+seed+$seed >"$run" 2>&1 ||
       ! grep -q "^$name: [0-9]* passed, 0 failed$" "$run" || assertion_in "$run"; then
      missed+=("$seed")
    fi
  done
  if [ ${#missed[@]} -eq 0 ]; then
    echo "PASS $name (verilator, random start, seeds $seeds)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (verilator, random start), seeds ${missed[*]}, see $build/$name.random.<seed>.log"
    failed=$((failed + 1))
  fi
}

run_test txll_crc \
  "$root/rtl/txll_crc.sv" \
  "$root/tests/unit/txll_crc_test.sv"

run_test txll_apb_regs \
  "$root/rtl/txll_sync.sv" \
  "$root/rtl/txll_reset_sync.sv" \
  "$root/rtl/txll_apb_regs.sv" \
  "$root/tests/unit/txll_apb_regs_test.sv"

run_test txll_sram_2p \
  "$root/rtl/txll_sram_2p.sv" \
  "$root/tb/models/fakeregfile_128x64.sv" \
  "$root/tests/unit/txll_sram_2p_test.sv"

smoke_sources=(
  "$root/tests/unit/cells_sim.sv"
  "$root/tb/models/fakeregfile_128x64.sv"
  "$root/rtl/txll_pkg.sv"
  "$root/rtl/txll_sync.sv"
  "$root/rtl/txll_reset_sync.sv"
  "$root/rtl/txll_clock_gate.sv"
  "$root/rtl/txll_lane_clock.sv"
  "$root/rtl/txll_lane_tx.sv"
  "$root/rtl/txll_crc.sv"
  "$root/rtl/txll_sram_2p.sv"
  "$root/rtl/txll_apb_regs.sv"
  "$root/rtl/txll_hdr_queue.sv"
  "$root/rtl/txll_ingress.sv"
  "$root/rtl/txll_data_buffer.sv"
  "$root/rtl/txll_stage.sv"
  "$root/rtl/txll_credit.sv"
  "$root/rtl/txll_scheduler.sv"
  "$root/rtl/txll_packer.sv"
  "$root/rtl/yamuna_txll.sv"
  "$root/tests/unit/yamuna_txll_smoke_tb.sv"
)
run_test yamuna_txll_smoke "${smoke_sources[@]}"
run_random_start yamuna_txll_smoke "1 2 3 4 5 6 7 8 9 21 31 44 56" "${smoke_sources[@]}"

run_test txll_checks \
  "$root/tests/unit/cells_sim.sv" \
  "$root/tb/models/fakeregfile_128x64.sv" \
  "$root/rtl/txll_sync.sv" \
  "$root/rtl/txll_reset_sync.sv" \
  "$root/rtl/txll_clock_gate.sv" \
  "$root/rtl/txll_sram_2p.sv" \
  "$root/rtl/txll_hdr_queue.sv" \
  "$root/tests/unit/txll_checks_test.sv"

# checks from random register values
for seed in 1 2 3 4 5 6; do
  log=$build/txll_checks.random$seed.log
  if "$build/txll_checks.verilator/txll_checks_test" +verilator+rand+reset+2 +verilator+seed+$seed >"$log" 2>&1 &&
     grep -q "^txll_checks: [0-9]* passed, 0 failed$" "$log" &&
     ! assertion_in "$log"; then
    echo "PASS txll_checks from random values, seed $seed (verilator)"
    passed=$((passed + 1))
  else
    echo "FAIL txll_checks from random values, seed $seed (verilator), see $log"
    failed=$((failed + 1))
  fi
done

# each violation after reset must trip its check
# expect_assertion VIOLATION FILE
expect_assertion() {
  local violation=$1
  local file=$2
  local log

  log=$build/txll_checks.$violation.verilator.log
  "$build/txll_checks.verilator/txll_checks_test" +violate=$violation >"$log" 2>&1
  if assertion_in "$log" "$file"; then
    echo "PASS txll_checks: $violation trips $file (verilator)"
    passed=$((passed + 1))
  else
    echo "FAIL txll_checks: $violation does not trip $file (verilator), see $log"
    failed=$((failed + 1))
  fi

  log=$build/txll_checks.$violation.icarus.log
  vvp -n "$build/txll_checks.vvp" +violate=$violation >"$log" 2>&1
  if assertion_in "$log" "$file"; then
    echo "PASS txll_checks: $violation trips $file (icarus)"
    passed=$((passed + 1))
  else
    echo "FAIL txll_checks: $violation does not trip $file (icarus), see $log"
    failed=$((failed + 1))
  fi
}

expect_assertion collision txll_sram_2p.sv
expect_assertion overflow txll_hdr_queue.sv
expect_assertion underflow txll_hdr_queue.sv

grep -h "^txll_crc vector" "$build/txll_crc.verilator.log" 2>/dev/null
echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
