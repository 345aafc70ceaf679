#!/bin/sh
# Sign-off scripts on bad inputs
set -u

out=${SO_FAULTS_DIR:-build/so/faults}
lane_db=${SO_FAULT_LANE_DB:-build/menard_lane/3_place.odb}
top_db=${SO_FAULT_TOP_DB:-build/menard_top/3_place.odb}
lane_floorplan=${SO_FAULT_LANE_FLOORPLAN:-build/menard_lane/2_floorplan.odb}
python_klayout=${PYTHON_EXE:-python3}
rm -rf "$out"
mkdir -p "$out"
caught=0
missed=0

# Run a check on a bad input; it must fail and say what it found
expect() {
  name=$1
  text=$2
  shift 2
  log="$out/$name.log"
  echo "so-faults: $name: $*"
  start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    echo "so-faults: $name MISSED: the check passed a bad input (log $log)"
    missed=$((missed + 1))
  elif grep -qF -- "$text" "$log"; then
    echo "so-faults: $name caught in $(($(date +%s) - start)) s: $(grep -F -- "$text" "$log" | head -1)"
    caught=$((caught + 1))
  else
    echo "so-faults: $name MISSED: the check failed, but not with '$text' (log $log):"
    grep -E "FAIL" "$log" | head -3 | sed 's/^/    /'
    missed=$((missed + 1))
  fi
}

# Run a check on a good input; it must pass
expect_pass() {
  name=$1
  shift
  log="$out/$name.log"
  echo "so-faults: $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "so-faults: $name passed, as it must"
    caught=$((caught + 1))
  else
    echo "so-faults: $name MISSED: the check failed a good input (log $log)"
    missed=$((missed + 1))
  fi
}

for file in "$lane_db" "$top_db" "$lane_floorplan"; do
  [ -f "$file" ] || { echo "so-faults: $file is missing"; exit 1; }
done

# Scan: a stopped clock gate and a flop off its chain
mkdir -p "$out/scan"
SO_DB="$lane_db" SO_NETLIST="$out/scan/menard_lane.v" openroad -exit -no_init scripts/so_netlist.tcl > "$out/scan/netlist.log" 2>&1 \
  || { echo "so-faults: could not write the lane netlist"; exit 1; }
python3 scripts/so_faults.py stop-gate "$out/scan/menard_lane.v" "$out/scan/stopped_gate.v"
expect scan-stopped-gate "did not shift intact" \
  python3 scripts/so_scan.py lane --lane-netlist "$out/scan/stopped_gate.v" --work "$out/scan/stopped_gate"
python3 scripts/so_faults.py cut-chain "$out/scan/menard_lane.v" "$out/scan/cut_chain.v"
expect scan-cut-chain "breaks after" \
  python3 scripts/so_scan.py lane --lane-netlist "$out/scan/cut_chain.v" --work "$out/scan/cut_chain"

# Four-state: a control register without reset
python3 scripts/so_faults.py drop-reset design.json "$out/fourstate/design.json"
expect fourstate-unreset-register "unknown: out_valid" \
  python3 scripts/so_fourstate.py --design "$out/fourstate/design.json" --work "$out/fourstate/run"

# Flat timing: a loaded lane net without parasitics
mkdir -p "$out/flat"
for level in lane top; do
  eval db=\$${level}_db
  SO_DB="$db" SO_NETLIST="$out/flat/menard_$level.v" openroad -exit -no_init scripts/so_netlist.tcl > "$out/flat/netlist_$level.log" 2>&1 \
    && SO_DB="$db" SO_SPEF="$out/flat/menard_$level.spef" SO_PARASITICS=estimate openroad -exit -no_init scripts/so_spef.tcl > "$out/flat/spef_$level.log" 2>&1 \
    || { echo "so-faults: could not prepare the $level netlist and parasitics"; exit 1; }
done
python3 scripts/so_faults.py drop-net "$out/flat/menard_lane.spef" "$out/flat/lane_bad.spef"
expect flat-missing-parasitics "on net u_lane0/$(cat "$out/flat/lane_bad.spef.net") with" \
  python3 scripts/so_flat.py --source files --trial --corners slow --modes func \
    --top-netlist "$out/flat/menard_top.v" --lane-netlist "$out/flat/menard_lane.v" \
    --top-spef "$out/flat/menard_top.spef" --lane-spef "$out/flat/lane_bad.spef" --work "$out/flat/run"

# Clock slew: no tree, then a tree over a tight limit
expect clock-slew-no-tree "no clock tree" \
  python3 scripts/so_clock_slew.py lane --db "$lane_db" --corners slow --work "$out/clock_slew/no_tree"
mkdir -p "$out/clock_slew"
SO_DB="$lane_db" SO_SDC=constraints/menard_lane.sdc SO_OUT="$out/clock_slew/lane_tree.odb" \
  openroad -exit -no_init -threads 2 scripts/so_fault_tree.tcl > "$out/clock_slew/tree.log" 2>&1 \
  || { echo "so-faults: could not build the scratch tree"; exit 1; }
python3 scripts/so_faults.py limit-sdc constraints/menard_lane.sdc 0.05 "$out/clock_slew/func_tight.sdc"
python3 scripts/so_faults.py limit-sdc constraints/menard_lane_shift.sdc 0.05 "$out/clock_slew/shift_tight.sdc"
expect clock-slew-over-limit "pins over the limit" \
  python3 scripts/so_clock_slew.py lane --db "$out/clock_slew/lane_tree.odb" --corners slow \
    --sdc "func=$out/clock_slew/func_tight.sdc" --sdc "shift=$out/clock_slew/shift_tight.sdc" --work "$out/clock_slew/tight"
python3 scripts/so_faults.py limit-sdc constraints/menard_lane.sdc 1.0 "$out/clock_slew/func_loose.sdc"
python3 scripts/so_faults.py limit-sdc constraints/menard_lane_shift.sdc 1.0 "$out/clock_slew/shift_loose.sdc"
expect_pass clock-slew-under-limit \
  python3 scripts/so_clock_slew.py lane --db "$out/clock_slew/lane_tree.odb" --corners slow \
    --sdc "func=$out/clock_slew/func_loose.sdc" --sdc "shift=$out/clock_slew/shift_loose.sdc" --work "$out/clock_slew/loose"

# TopMetal2: two planted pairs, and the same sample with both moved clear
mkdir -p "$out/tm2"
"$python_klayout" scripts/so_tm2_sample.py --out "$out/tm2/bad.gds" > "$out/tm2/bad_sample.log" 2>&1
expect tm2-planted-pairs "FAIL 2 TM2.bR violations" "$python_klayout" scripts/so_tm2.py --gds "$out/tm2/bad.gds"
"$python_klayout" scripts/so_tm2_sample.py --clean --out "$out/tm2/clean.gds" > "$out/tm2/clean_sample.log" 2>&1
expect_pass tm2-clean-sample "$python_klayout" scripts/so_tm2.py --gds "$out/tm2/clean.gds"

# Antenna: a kit deck that the edits no longer fit, a gate whose diode is
# joined only at Metal4, and the same gate with its diode joined at Metal1
mkdir -p "$out/antenna"
"$python_klayout" scripts/so_antenna_sample.py --out "$out/antenna/late.gds" > "$out/antenna/late_sample.log" 2>&1
"$python_klayout" scripts/so_antenna_sample.py --clean --out "$out/antenna/early.gds" > "$out/antenna/early_sample.log" 2>&1
sed 's/area(d) > 0.16 ? 1 : 0/area(d) >= 0.16 ? 1 : 0/' \
  "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc" > "$out/antenna/changed_kit.drc"
expect antenna-changed-deck "FAIL edit 'diode flag off'" \
  "$python_klayout" scripts/so_antenna.py --deck "$out/antenna/changed_kit.drc" \
    --lane-gds "$out/antenna/late.gds" --top-gds "$out/antenna/late.gds" \
    --lane-cell antenna_sample --top-cell antenna_sample --work "$out/antenna/changed_deck"
expect antenna-late-diode "FAIL lane: 1 gates over the limit (315.2); top: 1 gates over the limit (315.2)" \
  "$python_klayout" scripts/so_antenna.py --lane-gds "$out/antenna/late.gds" --top-gds "$out/antenna/late.gds" \
    --lane-cell antenna_sample --top-cell antenna_sample --work "$out/antenna/late"
expect_pass antenna-early-diode \
  "$python_klayout" scripts/so_antenna.py --lane-gds "$out/antenna/early.gds" --top-gds "$out/antenna/early.gds" \
    --lane-cell antenna_sample --top-cell antenna_sample --work "$out/antenna/early"

# Figures: a wide channel and drops beyond each share
mkdir -p "$out/figures"
SO_DB="$top_db" SO_OUT="$out/figures/top_wide_channel.odb" openroad -exit -no_init scripts/so_fault_lane.tcl > "$out/figures/move.log" 2>&1 \
  || { echo "so-faults: could not move the lane"; exit 1; }
python3 scripts/so_faults.py ir-reports "$out/figures/signoff"
expect figures-wide-channel "missed: channel u_lane2 to u_lane3" \
  python3 scripts/so_figures.py --lane-floorplan "$lane_floorplan" --lane-db "$lane_db" --top-db "$out/figures/top_wide_channel.odb" \
    --signoff-dir "$out/figures/signoff" --flat "$out/figures/none"
expect figures-ir-share "IR drop, top, worst, IR drop, both levels, worst" \
  python3 scripts/so_figures.py --lane-floorplan "$lane_floorplan" --lane-db "$lane_db" --top-db "$top_db" \
    --signoff-dir "$out/figures/signoff" --flat "$out/figures/none"

# Coder loops: the lane timed at a 2 ns period
loops_db=${SO_FAULT_LOOPS_DB:-build/menard_lane/6_final.odb}
loops_spef=${SO_FAULT_LOOPS_SPEF:-build/signoff/menard_lane/parasitics/slow_1p08V_125C.spef}
mkdir -p "$out/loops"
sed 's/-period 8.5/-period 2.0/' constraints/menard_lane.sdc > "$out/loops/short_period.sdc"
expect loops-short-period "misses one cycle" \
  env SO_LOOPS_DB="$loops_db" SO_LOOPS_SPEF="$loops_spef" SO_LOOPS_SDC="$out/loops/short_period.sdc" \
  openroad -threads 2 -exit -no_init scripts/so_loops.tcl

echo "so-faults: $caught demonstrations as expected, $missed not"
[ "$missed" -eq 0 ]
