#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
root=$PWD

out=${HANDOFF_DIR:?}
run=${HANDOFF_RUN:-unnamed}
jobs=${HANDOFF_JOBS:-3}
python=${PYTHON:-python3}
engine=${ENGINE_RESULTS:?}
lane=${LANE_RESULTS:?}
views=${HANDOFF_LANE_VIEWS:?}
signoff=${HANDOFF_SIGNOFF:?}
flat=${HANDOFF_FLAT:?}
bus_plan=${HANDOFF_BUS_PLAN:?}
: "${FLOW_HOME:?}"
corners="slow typical fast"
declare -A tag=([slow]=SS [typical]=TT [fast]=FF)

# FOLDER
# A folder that holds anything but an earlier hand-off is never emptied.
if [ -e "$out" ] && [ -n "$(ls -A "$out" 2>/dev/null)" ] && [ ! -e "$out/.handoff" ]; then
  echo "HANDOFF FAIL: $out holds files of another kind; name an empty or new HANDOFF_DIR"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"/{gds,lef,lib,netlist,spef,sdc,reports/flat,logs}
touch "$out/.handoff"
logs=$out/logs
stage=$(mktemp -d)
trap 'rm -rf "$stage"' EXIT
sources=$stage/sources.tsv
notes=()
: > "$logs/steps.txt"
start_all=$SECONDS

fail() {
  echo "HANDOFF FAIL: $*" | tee -a "$logs/steps.txt"
  exit 1
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    echo "=== $name: pass ($((SECONDS - start)) s)" | tee -a "$logs/steps.txt"
  else
    echo "=== $name: FAIL ($((SECONDS - start)) s)" | tee -a "$logs/steps.txt"
    echo "handoff: FAIL at $name, $((SECONDS - start_all)) s" | tee -a "$logs/steps.txt"
    exit 1
  fi
}

# One tool session, its output in logs/NAME.log
session() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "  $name: pass ($((SECONDS - start)) s)" | tee -a "$logs/steps.txt"
  else
    echo "  $name: FAIL ($((SECONDS - start)) s), see $logs/$name.log" | tee -a "$logs/steps.txt"
    grep -h "HANDOFF FAIL\|^Error\|^\[ERROR" "$logs/$name.log" | head -n 5 | sed 's/^/    /'
    return 1
  fi
}

# Runs the commands given, at most $jobs at a time, and fails if any of them fails
pool() {
  local status=0 pids=() command
  for command in "$@"; do
    if [ ${#pids[@]} -ge "$jobs" ]; then
      wait "${pids[0]}" || status=1
      pids=("${pids[@]:1}")
    fi
    eval "$command" &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  return $status
}

take() {
  cp "$1" "$out/$2" || return 1
  printf '%s\t%s\n' "$2" "$1" >> "$sources"
}

written() {
  printf '%s\t%s\n' "$1" "$2" >> "$sources"
}

# INPUTS
# Every input is named before anything is made, and a missing one stops the hand-off.
inputs() {
  local missing=0 file
  for file in "$engine"/6_final.{odb,gds,v,spef} "$lane"/6_final.{odb,gds,v,spef} \
      "$views"/mee_lane.lef "$views"/mee_lane_{slow,typical,fast}.lib "$bus_plan" "$flat/summary.txt" \
      "$flat"/{slow,fast}_{func,shift}/{summary.txt,setup.rpt,hold.rpt}; do
    if [ ! -s "$file" ]; then
      echo "  missing: $file"
      missing=1
    fi
  done
  # A corner and mode without a failing endpoint leaves its list empty.
  for file in "$flat"/{slow,fast}_{func,shift}/failing_endpoints.txt; do
    if [ ! -f "$file" ]; then
      echo "  missing: $file"
      missing=1
    fi
  done
  [ $missing -eq 0 ] || fail "inputs missing, see above"

  # Sign-off's extractions serve when they are of this netlist, the flow's final one otherwise.
  local level results
  for level in mee_engine mee_lane; do
    results=$([ $level = mee_engine ] && echo "$engine" || echo "$lane")
    local found=0
    for corner in SS TT FF; do
      [ -s "$signoff/$level/parasitics/$corner.spef" ] && found=$((found + 1))
    done
    if [ $found -eq 3 ]; then
      cmp -s "$signoff/$level/layout/final.v" "$results/6_final.v" \
        || fail "$signoff/$level/parasitics are extracted from another netlist than $results/6_final.v (compared with $signoff/$level/layout/final.v)"
      for corner in SS TT FF; do
        printf -v "spef_${level}_$corner" '%s' "$signoff/$level/parasitics/$corner.spef"
      done
      notes+=("$level SPEF: sign-off's extraction at SS, TT and FF from $signoff/$level/parasitics")
      if cmp -s "$signoff/$level/parasitics/SS.spef" "$signoff/$level/parasitics/TT.spef" \
          && cmp -s "$signoff/$level/parasitics/SS.spef" "$signoff/$level/parasitics/FF.spef"; then
        notes+=("$level SPEF: sign-off's SS, TT and FF extractions are byte for byte the same")
        echo "  ${notes[-2]}"
      fi
    elif [ $found -eq 0 ]; then
      for corner in SS TT FF; do
        printf -v "spef_${level}_$corner" '%s' "$results/6_final.spef"
      done
      notes+=("$level SPEF: no sign-off extraction in $signoff/$level/parasitics, so the flow's $results/6_final.spef stands for SS, TT and FF")
    else
      fail "$signoff/$level/parasitics holds $found of the SS, TT and FF extractions"
    fi
    echo "  ${notes[-1]}"
  done

  # Reports older than the database they describe are from another build.
  [ "$bus_plan" -nt "$engine/6_final.odb" ] || fail "$bus_plan is older than $engine/6_final.odb: run make engine-bus-plan"
  grep -q "^lane \+bus \+pins" "$bus_plan" || fail "$bus_plan holds no bus plan table: run make engine-bus-plan"
  [ "$flat/summary.txt" -nt "$engine/6_final.odb" ] || fail "$flat/summary.txt is older than $engine/6_final.odb: run make flat-timing"
  [ "$flat/summary.txt" -nt "$lane/6_final.odb" ] || fail "$flat/summary.txt is older than $lane/6_final.odb: run make flat-timing"
  [ "$views/mee_lane.lef" -nt "$lane/6_final.odb" ] || fail "$views is older than $lane/6_final.odb: run make lane-abstract"

  # Constraints and sign-off settings come from the commit, not from the work tree.
  commit=$(git rev-parse HEAD) || fail "no commit: $root is not a git checkout"
  [ -z "$(git status --porcelain)" ] || commit="$commit dirty"
  git archive HEAD constraints signoff | tar -x -C "$stage" || fail "git archive HEAD constraints signoff"
  grep -q "ENGINE_ABSTRACT" "$stage/constraints/mee_engine_func.sdc" \
    || fail "constraints/mee_engine_func.sdc of commit ${commit%% *} has no ENGINE_ABSTRACT guard, so the engine's views would carry its driving cell"
  notes+=("constraints and sign-off settings from commit ${commit%% *} itself, not from the work tree")
  echo "  commit $commit, run $run"
}

# COPIES
copies() {
  take "$engine/6_final.gds" gds/mee_engine.gds &&
  take "$lane/6_final.gds" gds/mee_lane.gds &&
  take "$views/mee_lane.lef" lef/mee_lane.lef &&
  take "$engine/6_final.v" netlist/mee_engine.v &&
  take "$lane/6_final.v" netlist/mee_lane.v || return 1
  local corner level
  for corner in $corners; do
    take "$views/mee_lane_$corner.lib" "lib/mee_lane_$corner.lib" || return 1
  done
  for level in mee_engine mee_lane; do
    for corner in SS TT FF; do
      local name="spef_${level}_$corner"
      take "${!name}" "spef/${level}_$corner.spef" || return 1
    done
  done
  local design
  for design in mee_engine mee_lane; do
    (cd "$stage" && "$python" "$root/scripts/handoff/modes.py" "signoff/$design.toml" $design "$out/sdc") > "$stage/modes_$design.tsv" || return 1
    sed "s|^$out/||; s|\t|\tcommit ${commit%% *}: |" "$stage/modes_$design.tsv" | sort -u >> "$sources"
  done
  sed -n '/^lane \+bus \+pins/,$p' "$bus_plan" > "$out/reports/bus_plan.txt" && written reports/bus_plan.txt "$bus_plan, from its table on" || return 1
  take "$flat/summary.txt" reports/flat/summary.txt || return 1
  local folder file
  for folder in "$flat"/{slow,fast}_{func,shift}; do
    mkdir -p "$out/reports/flat/$(basename "$folder")"
    for file in summary.txt setup.rpt hold.rpt failing_endpoints.txt; do
      take "$folder/$file" "reports/flat/$(basename "$folder")/$file" || return 1
    done
  done
  notes+=("flat timing runs at the slow and fast corners only (make flat-timing), so no typical flat report is handed off")
  "$python" scripts/handoff/flat_excerpt.py --run "$run" "$flat" > "$out/reports/flat/excerpt.txt" && written reports/flat/excerpt.txt "scripts/handoff/flat_excerpt.py on $flat"
}

# LAYOUT
layout() {
  pool "session gds $python scripts/handoff/check_gds.py $out/gds/mee_engine.gds $out/gds/mee_lane.gds" \
    "session engine_lef env HANDOFF_ENGINE_ODB=$engine/6_final.odb HANDOFF_LEF=$out/lef/mee_engine.lef \
       openroad -no_init -no_splash -threads 1 -exit scripts/handoff/engine_lef.tcl" || return 1
  cp "$logs/gds.log" "$out/reports/gds_check.txt" && written reports/gds_check.txt "scripts/handoff/check_gds.py on the two GDS" &&
  written lef/mee_engine.lef "write_abstract_lef -bloat_occupied_layers on $engine/6_final.odb" &&
  "$python" scripts/handoff/lef_pins.py "$out/lef/mee_engine.lef" > "$out/reports/mee_engine_lef_pins.txt" || {
    grep "HANDOFF FAIL" "$out/reports/mee_engine_lef_pins.txt"; return 1; }
  written reports/mee_engine_lef_pins.txt "scripts/handoff/lef_pins.py on lef/mee_engine.lef"
  grep "^PIN V\|^  M9" "$out/reports/mee_engine_lef_pins.txt" | sed 's/^/  /'
}

# TIMING VIEWS
engine_view() {
  local corner=$1
  session "engine_view_$corner" env -u ENGINE_MODE -u ENGINE_SCAN_EN ENGINE_ABSTRACT=1 FLOW_HOME="$FLOW_HOME" \
    HANDOFF_CORNER=$corner HANDOFF_VIEWS="$out/lib" HANDOFF_LANE_LIB="$out/lib/mee_lane_$corner.lib" \
    HANDOFF_ENGINE_ODB="$engine/6_final.odb" HANDOFF_SPEF="$out/spef/mee_engine_${tag[$corner]}.spef" \
    HANDOFF_SDC="$stage/constraints/mee_engine_func.sdc" \
    openroad -no_init -no_splash -threads 1 -exit scripts/handoff/engine_views.tcl || return 1
  written "lib/mee_engine_$corner.lib" "write_timing_model on $engine/6_final.odb, spef/mee_engine_${tag[$corner]}.spef, lib/mee_lane_$corner.lib, func SDC with ENGINE_ABSTRACT=1"
  grep "^worst slack\|^tns\|port budgets of" "$logs/engine_view_$corner.log" | sed "s/^/    $corner: /"
}
timing_views() {
  pool "engine_view slow" "engine_view typical" "engine_view fast"
}

# PORT BUDGETS
budget() {
  session "budgets_$1" env LANE_MODE=$1 FLOW_HOME="$FLOW_HOME" HANDOFF_BUDGETS="$stage/budgets_$1.tsv" \
    HANDOFF_LANE_NETLIST="$out/netlist/mee_lane.v" HANDOFF_LANE_SDC="$stage/constraints/mee_lane.sdc" \
    sta -no_splash -threads 1 -exit scripts/handoff/port_budgets.tcl
}
budgets() {
  pool "budget func" "budget shift" || return 1
  "$python" scripts/handoff/port_budgets.py --source "constraints/mee_lane.sdc of commit ${commit%% *} on netlist/mee_lane.v" \
    func="$stage/budgets_func.tsv" shift="$stage/budgets_shift.tsv" > "$out/reports/lane_port_budgets.txt" || return 1
  written reports/lane_port_budgets.txt "scripts/handoff/port_budgets.tcl in sta, then scripts/handoff/port_budgets.py"
  tail -n 1 "$out/reports/lane_port_budgets.txt" | sed 's/^#/ /'
}

# STANDALONE CONSTRAINTS
# The mode SDCs source the sign-off helper, which an integrator lacks. Each mode is also written
# with the helper's reference pins as literals and read back against a session with the helper.
standalone_sdcs() {
  HANDOFF_DIR="$out" ENGINE_RESULTS="$engine" LANE_RESULTS="$lane" FLOW_HOME="$FLOW_HOME" \
    HANDOFF_SDC_JOBS=$((jobs < 2 ? jobs : 2)) bash scripts/handoff/standalone_sdc.sh || return 1
  local file name level mode
  for file in "$out"/sdc/standalone/*.sdc; do
    name=$(basename "$file" .sdc)
    level=$(echo "$name" | grep -o "^mee_[a-z]*")
    mode=${name#"${level}_"}
    mode=${mode%%_*}
    written "sdc/standalone/$name.sdc" "scripts/handoff/standalone_sdc.tcl on sdc/mode_${level}_$mode.sdc, $([ "$level" = mee_engine ] && echo "$engine" || echo "$lane")/6_final.odb and the handed-off SPEF"
  done
  written reports/standalone_sdc.txt "scripts/handoff/standalone_sdc.sh, the result lines of its reference and read-back sessions"
}

# READ-BACK
readback() {
  local name=$1 check=$2 level=$3 corner=$4
  shift 4
  session "readback_$name" env -u ENGINE_MODE -u ENGINE_SCAN_EN -u ENGINE_ABSTRACT -u LANE_MODE FLOW_HOME="$FLOW_HOME" \
    HANDOFF_CHECK=$check HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner \
    HANDOFF_LANE_LEF="$out/lef/mee_lane.lef" HANDOFF_ENGINE_LEF="$out/lef/mee_engine.lef" \
    HANDOFF_LANE_LIB="$out/lib/mee_lane_$corner.lib" HANDOFF_ENGINE_LIB="$out/lib/mee_engine_$corner.lib" \
    HANDOFF_NETLIST="$out/netlist/$level.v" "$@" \
    openroad -no_init -no_splash -threads 1 -exit scripts/handoff/readback.tcl
}
readbacks() {
  local sessions=() corner level mode
  for corner in $corners; do
    sessions+=("readback views_$corner views mee_engine $corner")
  done
  for level in mee_engine mee_lane; do
    for mode in func shift; do
      sessions+=("readback sdc_${level}_$mode sdc $level slow HANDOFF_SDC=$out/sdc/mode_${level}_$mode.sdc")
    done
  done
  for corner in $corners; do
    sessions+=("readback spef_mee_lane_$corner spef mee_lane $corner HANDOFF_SPEF=$out/spef/mee_lane_${tag[$corner]}.spef")
  done
  pool "${sessions[@]}" || return 1
  grep -h "^HANDOFF " "$logs"/readback_*.log > "$out/reports/readback.txt"
  written reports/readback.txt "scripts/handoff/readback.tcl, every session's result lines"
}

# MANIFEST
manifest() {
  local arguments=()
  for note in "${notes[@]}"; do
    arguments+=(--note "$note")
  done
  "$python" scripts/handoff/manifest.py "$out" --sources "$sources" --commit "$commit" --run "$run" "${arguments[@]}"
}

step inputs inputs
step copies copies
step layout layout
step timing-views timing_views
step port-budgets budgets
step standalone-sdc standalone_sdcs
step readback readbacks

# The steps' record is closed before the manifest takes its checksum.
echo "handoff: PASS before the manifest, $((SECONDS - start_all)) s" | tee -a "$logs/steps.txt"
start=$SECONDS
manifest || { echo "handoff: FAIL at the manifest"; exit 1; }
echo "=== manifest: pass ($((SECONDS - start)) s), $(grep -vc "^#" "$out/manifest.tsv") files in $out/manifest.tsv"
