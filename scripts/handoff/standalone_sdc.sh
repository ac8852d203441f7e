#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

out=${HANDOFF_DIR:?}
engine=${ENGINE_RESULTS:?}
lane=${LANE_RESULTS:?}
levels=${HANDOFF_SDC_LEVELS:-mee_engine mee_lane}
# A session of the top holds a few GB, so no more than two run at once.
jobs=${HANDOFF_SDC_JOBS:-2}
: "${FLOW_HOME:?}"
corners="slow typical fast"
declare -A tag=([slow]=SS [typical]=TT [fast]=FF)
declare -A results=([mee_engine]=$engine [mee_lane]=$lane)

rm -rf "$out/sdc/standalone" "$out"/logs/standalone_*.log
mkdir -p "$out/sdc/standalone" "$out/reports" "$out/logs"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
report=$out/reports/standalone_sdc.txt
: > "$report"
status=0

# One OpenROAD session, its output in logs/NAME.log
session() {
  local name=$1 script=$2
  shift 2
  local start=$SECONDS
  if env -u ENGINE_MODE -u ENGINE_SCAN_EN -u ENGINE_ABSTRACT -u LANE_MODE -u LANE_ABSTRACT "$@" \
      openroad -no_init -no_splash -threads 1 -exit "$script" > "$out/logs/$name.log" 2>&1; then
    echo "  $name: pass ($((SECONDS - start)) s)"
  else
    echo "  $name: FAIL ($((SECONDS - start)) s), see $out/logs/$name.log"
    grep -h "HANDOFF FAIL\|^Error\|^\[ERROR" "$out/logs/$name.log" | head -n 5 | sed 's/^/    /'
    return 1
  fi
}

pool() {
  local result=0 pids=() command
  for command in "$@"; do
    if [ ${#pids[@]} -ge "$jobs" ]; then
      wait "${pids[0]}" || result=1
      pids=("${pids[@]:1}")
    fi
    eval "$command" &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || result=1
  done
  return $result
}

design() {
  local level=$1 corner=$2
  echo "FLOW_HOME=$FLOW_HOME HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_ODB=${results[$level]}/6_final.odb" \
    "HANDOFF_SPEF=$out/spef/${level}_${tag[$corner]}.spef HANDOFF_LANE_LIB=$out/lib/mee_lane_$corner.lib"
}

modes_of() {
  local file
  for file in "$out"/sdc/mode_"$1"_*.sdc; do
    [ -f "$file" ] && basename "$file" .sdc | sed "s/^mode_$1_//"
  done
}

# REFERENCE SESSIONS
# Each reads the mode as sign-off does, with the helper, and writes the standalone SDC from it.
sessions=()
for level in $levels; do
  modes=$(modes_of "$level")
  [ -n "$modes" ] || { echo "HANDOFF FAIL: no mode SDC of $level in $out/sdc"; exit 1; }
  for mode in $modes; do
    for corner in $corners; do
      folder=$work/${level}_${mode}_${tag[$corner]}
      sessions+=("session standalone_reference_${level}_${mode}_${tag[$corner]} scripts/handoff/standalone_sdc.tcl \
        $(design "$level" "$corner") HANDOFF_MODE_SDC=$out/sdc/mode_${level}_$mode.sdc \
        HANDOFF_STANDALONE=$folder/standalone.sdc HANDOFF_REFERENCE=$folder")
    done
  done
done
pool "${sessions[@]}" || status=1
grep -h "^HANDOFF " "$out"/logs/standalone_reference_*.log >> "$report"
[ $status -eq 0 ] || { echo "HANDOFF FAIL: a reference session failed"; exit 1; }

# ONE FILE A MODE, OR ONE A CORNER
# The helper picks its reference pin at each corner anew. Where the three picks agree, one file
# serves every corner; otherwise each corner has its own.
declare -A handed
for level in $levels; do
  for mode in $(modes_of "$level"); do
    first=$work/${level}_${mode}_SS/standalone.sdc
    if cmp -s "$first" "$work/${level}_${mode}_TT/standalone.sdc" && cmp -s "$first" "$work/${level}_${mode}_FF/standalone.sdc"; then
      cp "$first" "$out/sdc/standalone/${level}_$mode.sdc"
      for corner in $corners; do
        handed[${level}_${mode}_$corner]=$out/sdc/standalone/${level}_$mode.sdc
      done
      line="$level $mode: sdc/standalone/${level}_$mode.sdc serves SS, TT and FF, with the same reference pins at each"
    else
      for corner in $corners; do
        cp "$work/${level}_${mode}_${tag[$corner]}/standalone.sdc" "$out/sdc/standalone/${level}_${mode}_${tag[$corner]}.sdc"
        handed[${level}_${mode}_$corner]=$out/sdc/standalone/${level}_${mode}_${tag[$corner]}.sdc
      done
      line="$level $mode: one file a corner (sdc/standalone/${level}_${mode}_SS.sdc and so on), since the reference pins differ between corners"
    fi
    echo "  $line"
    echo "HANDOFF $line" >> "$report"
  done
done

# READ-BACK
# Each standalone file in a session that never sources the helper, against its reference session.
sessions=()
for level in $levels; do
  for mode in $(modes_of "$level"); do
    for corner in $corners; do
      sessions+=("session standalone_readback_${level}_${mode}_${tag[$corner]} scripts/handoff/sdc_readback.tcl \
        $(design "$level" "$corner") HANDOFF_SDC=${handed[${level}_${mode}_$corner]} \
        HANDOFF_REFERENCE=$work/${level}_${mode}_${tag[$corner]}")
    done
  done
done
pool "${sessions[@]}" || status=1
grep -h "^HANDOFF " "$out"/logs/standalone_readback_*.log >> "$report"
grep -c "^HANDOFF PASS" "$report" | sed 's/^/  read back and passing: /'
exit $status
