#!/usr/bin/env bash
# usage: tests/xprop/run.sh [DIRECTORY]
# Files in DIRECTORY stand in for the RTL files of the same name.
set -u

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
out=${OWN_DIR:-$root/build/own}
replacements=${1:-}
build=$out/xprop
report=$out/xprop.txt

fail() {
  echo "FAIL xprop: $1"
  echo "FAIL xprop: $1" >"$report"
  exit 1
}

mkdir -p "$build"
cd "$root"
command -v iverilog >/dev/null || fail "iverilog not found"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl[@]} -gt 0 ] || fail "design.json lists no RTL"
sources=(tests/unit/cells_sim.sv tb/models/fakeregfile_128x64.sv)
for file in "${rtl[@]}"; do
  if [ -n "$replacements" ] && [ -f "$replacements/$(basename "$file")" ]; then
    sources+=("$replacements/$(basename "$file")")
  else
    sources+=("$file")
  fi
done
sources+=(tests/xprop/yamuna_txll_xprop_tb.sv)

iverilog -g2012 -s yamuna_txll_xprop_tb -o "$build/xprop.vvp" "${sources[@]}" >"$build/compile.log" 2>&1 ||
  fail "compile failed, see $build/compile.log"
vvp -n "$build/xprop.vvp" >"$build/sim.log" 2>&1 || fail "simulation failed, see $build/sim.log"

# Icarus reports a failed immediate assertion as an ERROR line and still exits 0.
if grep -qE '^(ERROR|FATAL)' "$build/sim.log"; then
  fail "$(grep -cE '^(ERROR|FATAL)' "$build/sim.log") assertion or error lines in $build/sim.log, first: $(grep -m1 -E '^(ERROR|FATAL)' "$build/sim.log")"
fi
result=$(grep -E '^xprop: [0-9]+ passed, [0-9]+ failed$' "$build/sim.log") || fail "no result line in $build/sim.log"
figures=$(grep -E '^xprop: flits [0-9]+' "$build/sim.log" | sed 's/^xprop: //')
failed=$(echo "$result" | sed -E 's/.* ([0-9]+) failed$/\1/')

{
  echo "four-state simulation from an all-X start, $(basename "${sources[-1]}")"
  [ -n "$replacements" ] && echo "RTL files replaced from $replacements"
  grep '^xprop:' "$build/sim.log"
} >"$report"

if [ "$failed" -eq 0 ]; then
  line="PASS xprop: no unknown control output after reset and no unknown lane data while valid ($figures)"
else
  line="FAIL xprop: $failed samples with unknown control outputs or lane data, 0 allowed ($figures)"
fi
echo "$line"
echo "$line" >>"$report"
[ "$failed" -eq 0 ]
