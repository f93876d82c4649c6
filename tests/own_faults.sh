#!/usr/bin/env bash
# Feeds each own check a deliberately bad input and expects it to fail.
set -u

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"
work=${OWN_FAULT_DIR:-build/own_faults}
database=${OWN_DB:-build/flow/6_final.odb}
spef=${OWN_SPEF:-build/flow/6_final.spef}
chains=${SCAN_CHAINS:-build/flow/scan_chains.txt}
placed=${PLACED_DB:-build/flow/3_place.odb}
export BUILD_DIR=${BUILD_DIR:-build/flow}
export THREADS=${THREADS:-4}
openroad=(openroad -no_init -no_splash -threads "$THREADS" -exit)
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work"
for input in "$database" "$spef" "$chains" "$placed"; do
  if [ ! -f "$input" ]; then
    echo "own faults: $input does not exist"
    echo "own faults: 0 passed, 1 failed"
    exit 1
  fi
done

# judge NAME PATTERN LOG STATUS
# The check must have exited non-zero with a FAIL line that matches PATTERN.
judge() {
  local name=$1 pattern=$2 log=$3 status=$4
  if [ "$status" -eq 0 ]; then
    echo "FAIL fault $name: the check passed on a bad input, see $log"
    failed=$((failed + 1))
  elif grep -E "^FAIL $pattern" "$log" >/dev/null; then
    echo "PASS fault $name: $(grep -E "^FAIL $pattern" "$log" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL fault $name: no FAIL line matching '$pattern', see $log"
    failed=$((failed + 1))
  fi
}

# expect_failure NAME PATTERN LOG COMMAND...
expect_failure() {
  local name=$1 pattern=$2 log=$3
  shift 3
  "$@" >"$log" 2>&1
  judge "$name" "$pattern" "$log" $?
}

# doctor NAME TCL [DATABASE]: a copy of DATABASE (the routed one by default) changed by
# TCL. The parasitics of the routed database are copied after it, so they are not older
# than the database, and nets that TCL adds have none. The flow's do-not-touch marks are
# lifted first, or the edits stop.
doctor() {
  local name=$1 script=$2 source=${3:-$database}
  cat >"$work/$name.tcl" <<EOF
source flow/setup.tcl
read_views slow
read_db $source
set block [ord::get_db_block]
foreach inst [\$block getInsts] { \$inst setDoNotTouch 0 }
foreach net [\$block getNets] { \$net setDoNotTouch 0 }
$script
write_db $work/$name.odb
EOF
  if ! "${openroad[@]}" "$work/$name.tcl" >"$work/$name.doctor.log" 2>&1; then
    echo "FAIL fault $name: the bad database was not made, see $work/$name.doctor.log"
    failed=$((failed + 1))
    return 1
  fi
  if [ "$source" = "$database" ]; then
    cp "$spef" "$work/$name.spef"
  fi
}

# clock tree: four delay cells in front of the leaf of a lane 1 register
if doctor clock '
set flop [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] u_lane1.*valid*] 0]
set clock_pin [[$block findInst $flop] findITerm CLK]
for {set stage 0} {$stage < 4} {incr stage} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [get_nets [[$clock_pin getNet] getName]] -buffer_name fault_clock_$stage
}'; then
  expect_failure clock "clock SS" "$work/clock.log" \
    env OWN_DIR="$work/clock" OWN_DB="$work/clock.odb" OWN_SPEF="$work/clock.spef" OWN_CORNER=SS \
    "${openroad[@]}" scripts/clock_report.tcl
fi

# lane window: four delay cells in front of the lane 2 clock pin
if doctor lanes '
set port [$block findBTerm lck2]
for {set stage 0} {$stage < 4} {incr stage} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [get_nets [[$port getNet] getName]] -buffer_name fault_lane_$stage
}'; then
  for corner in SS FF; do
    env OWN_DIR="$work/lanes" OWN_DB="$work/lanes.odb" OWN_SPEF="$work/lanes.spef" OWN_CORNER=$corner \
      "${openroad[@]}" scripts/lane_timing.tcl >"$work/lanes_$corner.log" 2>&1
  done
  expect_failure "lane table" "lane table" "$work/lane_table.log" env OWN_DIR="$work/lanes" tclsh scripts/lane_table.tcl
fi

# lane change: the measured lane table with lane 3's FF hold moved by 0.6 ps
reference=${OWN_DIR:-build/own}
if [ -f "$reference/lanes_SS.tsv" ] && [ -f "$reference/lanes_FF.tsv" ]; then
  mkdir -p "$work/lane_change"
  cp "$reference/lanes_SS.tsv" "$work/lane_change/"
  awk -F'\t' -v OFS='\t' '$1 == "3" { $4 = sprintf("%.1f", $4 + 0.6) } { print }' "$reference/lanes_FF.tsv" \
    >"$work/lane_change/lanes_FF.tsv"
  expect_failure "lane change" "lane change: largest change 0.6 ps \(FF lane 3 hold\)" "$work/lane_change.log" \
    env OWN_DIR="$work/lane_change" LANE_REFERENCE="$reference" tclsh scripts/lane_compare.tcl
else
  echo "FAIL fault lane change: $reference holds no lane table to change"
  failed=$((failed + 1))
fi

# spares on the placed database: one gate set PLACED, one NAND2 input moved from its
# group's TIEHI net to the TIELO net, and the easternmost group moved into the lane strip
if doctor placed_spares '
set names [lsort [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] {^spare_\d+_\d+_}]]
[$block findInst [lsearch -inline $names *_nor0]] setPlacementStatus PLACED
set nand [$block findInst [lsearch -inline $names *_nand1]]
regexp {^(spare_\d+_\d+)_} [$nand getName] -> group
[$nand findITerm A] disconnect
[$nand findITerm A] connect [$block findNet ${group}_lo]
set east ""
foreach name $names {
    set inst [$block findInst $name]
    if {$east eq "" || [[$inst getBBox] xMax] > [[$east getBBox] xMax]} { set east $inst }
}
regexp {^(spare_\d+_\d+)_} [$east getName] -> group
set shift [expr {[[$block getCoreArea] xMax] - 3 * [$block getDbUnitsPerMicron] - [[$east getBBox] xMax]}]
foreach name [lsearch -all -inline $names ${group}_*] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
}
puts "$group moved east by [expr {$shift / 1000.0}] um"' "$placed"; then
  env CHECK_DB="$work/placed_spares.odb" "${openroad[@]}" scripts/check_floorplan.tcl >"$work/placed_spares.log" 2>&1
  status=$?
  judge "floorplan spare fixed" " spare fixed: .*_nor0 PLACED" "$work/placed_spares.log" $status
  judge "floorplan spare ties" " spare ties: [0-9]+ gate inputs .*_nand1/A" "$work/placed_spares.log" $status
  judge "floorplan spare lane strip" " spare grid: groups in the lane strip .*: 1 spare_" "$work/placed_spares.log" $status
fi

# spares on the routed database: one clk_core spare flop moved onto the leaf of a lane tap
# and another behind four delay cells, then a chain listing with a pclk spare moved from
# chain 7 into chain 0
if doctor spares '
set names [lmap inst [$block getInsts] { $inst getName }]
set flops [lsort [lsearch -all -inline -regexp $names {^spare_\d+_\d+_dff[01]$}]]
set flop [$block findInst [lindex $flops 0]]
set tap [$block findInst [lindex [lsort [lsearch -all -inline -regexp $names {^clock_lane_\d+_\d+$}]] 0]]
set leaf [[$tap findITerm Y] getNet]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $leaf
puts "[$flop getName] now on [$leaf getName]"
set late [lindex $flops end]
for {set stage 0} {$stage < 4} {incr stage} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [get_pins $late/CLK] -buffer_name fault_spare_clock_$stage
}
puts "$late behind four delay cells"'; then
  env OWN_DIR="$work/spares" OWN_DB="$work/spares.odb" OWN_SPEF="$work/spares.spef" OWN_CORNER=SS SCAN_CHAINS="$chains" \
    "${openroad[@]}" scripts/check_spares.tcl >"$work/spares.log" 2>&1
  status=$?
  judge "spares leaves" "spares SS: clock leaves .*clock_lane_" "$work/spares.log" $status
  judge "spares leaf reach" "spares SS: nearest leaf pin .*clock_lane_" "$work/spares.log" $status
  judge "spares arrivals" "spares SS: clock arrivals .*against clk_core sinks" "$work/spares.log" $status
fi
awk 'NR == FNR {
       if ($1 == "chain") chain = $2
       else if (chain == 7 && moved == "" && $2 ~ /^spare_pclk/) moved = $2
       next
     }
     $1 == "chain" {
       chain = $2
       position = 0
       if (chain == 0) $6 += 1
       if (chain == 7) $6 -= 1
       print
       next
     }
     NF == 2 && $2 == moved { next }
     NF == 2 {
       printf "  %d %s\n", position++, $2
       if (chain == 0 && position == 5) printf "  %d %s\n", position++, moved
       next
     }
     { print }' "$chains" "$chains" >"$work/spares_chains.txt"
if grep -q '^  5 spare_pclk' "$work/spares_chains.txt"; then
  expect_failure "spares chains" "spares SS: chains .*spare_pclk" "$work/spares_chains.log" \
    env OWN_DIR="$work/spares_chains" OWN_DB="$database" OWN_SPEF="$spef" OWN_CORNER=SS SCAN_CHAINS="$work/spares_chains.txt" \
    "${openroad[@]}" scripts/check_spares.tcl
else
  echo "FAIL fault spares chains: $chains lists no pclk spare in chain 7"
  failed=$((failed + 1))
fi

# cells and outline: a third of the LVT and RVT cells gone, half the rest SLVT, a wider
# die, and an RTL copy with a header queue depth outside the accepted range. RVT cells
# count too: after the flavour step most cells are RVT.
if doctor design '
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_[LR]$} [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    incr count
    if {$count % 3 == 0} {
        odb::dbInst_destroy $inst
    } elseif {$count % 2 == 0} {
        set twin [[ord::get_db] findMaster [regsub {_[LR]$} [$master getName] _SL]]
        if {$twin ne "NULL"} { $inst swapMaster $twin }
    }
}
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] * 11 / 10}] [$die yMax]]'; then
  sed -E 's/(parameter\s+int\s+HDR_QUEUE_DEPTH\s*=\s*)[0-9]+/\132/' rtl/yamuna_txll.sv >"$work/yamuna_txll.sv"
  env OWN_DIR="$work/design" OWN_DB="$work/design.odb" OWN_RTL="$work/yamuna_txll.sv" \
    "${openroad[@]}" scripts/check_design.tcl >"$work/design.log" 2>&1
  status=$?
  for item in "slvt share" "die outline" "die aspect ratio" "request queue entries" "placed instances"; do
    judge "design $item" "$item" "$work/design.log" $status
  done
fi

# routed utilisation and outline at the frozen aspect ratio: flops added until they fill
# 2,500 um2 more than the block does (from 49.9% to over 62% of the frozen core), and a
# die grown by a tenth in both directions, so its aspect ratio stays 2.2:1. The design
# check has no utilisation floor since the outline is frozen, so the case above no
# longer fails utilisation.
if doctor design_full '
set master [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set added 0.0
set count 0
while {$added < 2500.0} {
    odb::dbInst_create $block $master fault_fill_$count
    incr count
    set added [expr {$added + $area}]
}
puts "added $count flops, $added um2"
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dx] * 11 / 10}] [expr {[$die yMin] + [$die dy] * 11 / 10}]]'; then
  env OWN_DIR="$work/design_full" OWN_DB="$work/design_full.odb" \
    "${openroad[@]}" scripts/check_design.tcl >"$work/design_full.log" 2>&1
  status=$?
  for item in utilisation "die outline"; do
    judge "design $item at 2.2:1" "$item" "$work/design_full.log" $status
  done
fi

# xprop_fault NAME PATTERN RTL_FILE WHAT SED_SCRIPT
# Runs the four-state check with one RTL file edited by SED_SCRIPT.
xprop_fault() {
  local name=$1 pattern=$2 file=$3 what=$4 script=$5
  local dir="$work/${name// /_}"
  mkdir -p "$dir/rtl"
  sed "$script" "$file" >"$dir/rtl/$(basename "$file")"
  if cmp -s "$file" "$dir/rtl/$(basename "$file")"; then
    echo "FAIL fault $name: $what was not found in $file"
    failed=$((failed + 1))
  else
    expect_failure "$name" "$pattern" "$dir.log" env OWN_DIR="$dir" tests/xprop/run.sh "$dir/rtl"
  fi
}

# four-state simulation: the core copy of tx_enable left out of the reset
xprop_fault xprop xprop rtl/txll_apb_regs.sv "the reset of ctrl_tx_enable" \
  '/if (!rst_n) begin/,/end else/{/ctrl_tx_enable <= CTRL_RESET\[0\];/d}'

# four-state simulation: a header queue assertion that fires on every push
xprop_fault "xprop assertion" "xprop: [0-9]+ assertion" rtl/txll_hdr_queue.sv "the push assertion" \
  's/assert (!(push \&\& settled == COUNT_BITS.(DEPTH)));/assert (!push);/'

# scan: chain 3 bypasses its tenth flop
chain_flop() {
  awk -v wanted="$1" '/^chain 3 /{found=1; next} found && /^chain /{exit} found && $1 == wanted {print $2}' "$chains"
}
if SKIPPED=$(chain_flop 9) FOLLOWING=$(chain_flop 10) doctor scan '
set skipped [$block findInst $::env(SKIPPED)]
set following [$block findInst $::env(FOLLOWING)]
set input [[$skipped findITerm SI] getNet]
[$following findITerm SI] disconnect
[$following findITerm SI] connect $input
puts "[$following getName] now takes the scan input of [$skipped getName]"'; then
  env OWN_DIR="$work/scan" OWN_DB="$work/scan.odb" OWN_NETLIST="$work/scan/yamuna_txll.v" \
    "${openroad[@]}" tests/scan/netlist.tcl >"$work/scan_netlist.log" 2>&1
  expect_failure scan scan "$work/scan.log" env OWN_DIR="$work/scan" SCAN_CHAINS="$chains" \
    tests/scan/run.sh "$work/scan/yamuna_txll.v"
fi

# scan order: a chain listing with two neighbours of chain 3 swapped
awk '/^chain 3 /{found=1} found && $1 == 9 {held=$0; next} found && $1 == 10 {print; print held; found=0; next} {print}' \
  "$chains" >"$work/scan_order_chains.txt"
expect_failure "scan order" "scan: chain 3 position 9" "$work/scan_order.log" env OWN_DIR="$work/scan_order" \
  SCAN_CHAINS="$work/scan_order_chains.txt" OWN_DB="$database" tests/scan/run.sh

# hand-off views: an abstract without the lane0_valid pin and the SS model standing as
# the FF one, then an FF model with the lane clock arcs as write_timing_model writes them
views=${HANDOFF_DIR:-build/handoff}
mkdir -p "$work/views/check" "$work/views_raw/check"
if [ ! -f "$views/yamuna_txll.lef" ] || [ ! -f "$views/yamuna_txll_ss.lib" ] || [ ! -f "$views/logs/yamuna_txll_ff_raw.lib" ]; then
  echo "FAIL fault views: the views in $views are not there, make handoff first"
  failed=$((failed + 1))
else
  awk '/^  PIN lane0_valid$/{skip=1} !skip{print} /^  END lane0_valid$/{skip=0}' "$views/yamuna_txll.lef" >"$work/views/yamuna_txll.lef"
  sed 's/^library (yamuna_txll_ss)/library (yamuna_txll_ff)/' "$views/yamuna_txll_ss.lib" >"$work/views/yamuna_txll_ff.lib"
  cp "$views/yamuna_txll.lef" "$work/views_raw/"
  cp "$views/logs/yamuna_txll_ff_raw.lib" "$work/views_raw/yamuna_txll_ff.lib"
  if env HANDOFF_DIR="$work/views" VIEWS_STEP=flat VIEWS_CORNER=FF VIEWS_DB="$database" VIEWS_SPEF="$spef" \
      "${openroad[@]}" scripts/check_views.tcl >"$work/views_flat.log" 2>&1; then
    cp "$work/views/check/flat_FF.tsv" "$work/views_raw/check/"
    env HANDOFF_DIR="$work/views" VIEWS_STEP=views VIEWS_CORNER=FF "${openroad[@]}" scripts/check_views.tcl >"$work/views.log" 2>&1
    status=$?
    judge "views abstract" "views FF: abstract pins against" "$work/views.log" $status
    judge "views corner" "views FF: tl_d2h_req_ready clock to output" "$work/views.log" $status
    expect_failure "views lane clocks" "views FF: lane2_data\[77\] lane clock" "$work/views_raw.log" \
      env HANDOFF_DIR="$work/views_raw" VIEWS_STEP=views VIEWS_CORNER=FF "${openroad[@]}" scripts/check_views.tcl
  else
    echo "FAIL fault views: flat timing of the block did not run, see $work/views_flat.log"
    failed=$((failed + 1))
  fi
fi

echo "own faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
