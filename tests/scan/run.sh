#!/usr/bin/env bash
# usage: tests/scan/run.sh [NETLIST]
# Without NETLIST the netlist is written from the routed database (OWN_DB).
set -u

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
out=${OWN_DIR:-$root/build/own}
chains=${SCAN_CHAINS:-$root/build/flow/scan_chains.txt}
build=$out/scan
report=$out/scan.txt
netlist=${1:-}

fail() {
  echo "FAIL scan: $1"
  echo "FAIL scan: $1" >"$report"
  exit 1
}

mkdir -p "$build"
cd "$root"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v iverilog >/dev/null || fail "iverilog not found"
[ -f "$chains" ] || fail "$chains does not exist"

if [ -z "$netlist" ]; then
  # the chain listing must be the netlist's order, since test patterns are built from it
  if ! OWN_DIR=$out SCAN_CHAINS=$chains openroad -no_init -no_splash -threads "${THREADS:-4}" -exit \
      tests/scan/order.tcl >"$build/order.log" 2>&1; then
    reason=$(grep -m1 '^FAIL scan:' "$build/order.log" | sed 's/^FAIL scan: //')
    fail "${reason:-the order check did not run, see $build/order.log}"
  fi
  grep -q '^scan order: ' "$build/order.log" || fail "no result line in $build/order.log"
  netlist=$build/yamuna_txll.v
  OWN_DIR=$out OWN_NETLIST=$netlist openroad -no_init -no_splash -threads "${THREADS:-4}" -exit \
    tests/scan/netlist.tcl >"$build/netlist.log" 2>&1 || fail "netlist not written, see $build/netlist.log"
fi
[ -f "$netlist" ] || fail "$netlist does not exist"

# kit cell models renamed to the flavours in the netlist
# The copies give every flop 20 ps from clock to output. With zero-delay clock
# buffers a flop could otherwise take its neighbour's new value on the same edge.
cells=$build/cells
rm -rf "$cells"
mkdir -p "$cells"
for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do
  [ -f "$model" ] || fail "no kit cell models under $FLOW_HOME/platforms/asap7/verilog/stdcell"
  for flavour in L SL R; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.02) (\2, /' \
        "$model" >"$cells/${flavour}_$(basename "$model")"
  done
done

# lengths from the scan report, and each scan flop inverts
arguments=()
summary=""
count=0
while read -r _ chain _ clock _ length _; do
  arguments+=("+length$chain=$length" "+inverts$chain=$((length % 2))")
  summary+=" $chain:$clock:$length"
  count=$((count + 1))
done < <(grep -E '^chain [0-9]+ clock \S+ length [0-9]+' "$chains")
[ "$count" -eq 8 ] || fail "$chains lists $count chains, 8 expected"

iverilog -g2012 -s yamuna_txll_scan_tb -o "$build/scan.vvp" \
  "$cells"/*.v tb/models/fakeregfile_128x64.sv "$netlist" tests/scan/yamuna_txll_scan_tb.sv \
  >"$build/compile.log" 2>&1 || fail "compile failed, see $build/compile.log"
vvp -n "$build/scan.vvp" "${arguments[@]}" >"$build/sim.log" 2>&1 || fail "simulation failed, see $build/sim.log"

result=$(grep -E '^scan: [0-9]+ passed, [0-9]+ failed$' "$build/sim.log") || fail "no result line in $build/sim.log"
passed=$(echo "$result" | sed -E 's/^scan: ([0-9]+) passed.*/\1/')

{
  echo "scan shift of every chain on $netlist, chains from $chains"
  grep '^scan:' "$build/sim.log"
} >"$report"

if [ "$passed" -eq 8 ]; then
  line="PASS scan: 8 of 8 chains return the pattern after exactly their length (chain:clock:length$summary)"
else
  broken=$(grep -oE '^scan: FAIL chain [0-9]+' "$build/sim.log" | awk '{print $4}' | paste -sd ' ')
  line="FAIL scan: $passed of 8 chains return the pattern after exactly their length, failing: chain $broken (chain:clock:length$summary)"
fi
echo "$line"
echo "$line" >>"$report"
[ "$passed" -eq 8 ]
