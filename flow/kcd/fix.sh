#!/bin/bash
# The top's ECO stage: rounds of extraction, four checks (each revision with its pipeline views, and
# each revision flat at both corners in both modes), and a repair of what any check listed, from the
# route stage's database to 5_3_fix.odb. It fails when a miss or a route marker remains after
# FIX_ROUNDS repairs, or when a check cannot run.
set -euo pipefail
: "${BUILD_DIR:?}" "${FIX_ROUNDS:?}" "${FIX_THREADS:?}" "${LIB_DIR:?}"
flow=$(dirname "$0")
root=$(cd "$flow/../.." && pwd)
dir=$BUILD_DIR/fix
logs=$BUILD_DIR/logs
mkdir -p "$dir" "$logs"
rm -rf "$dir"/* "$BUILD_DIR/5_3_fix.odb"

# A miss is over sign-off's limit. The repair also takes near misses, which sign-off's own timer
# may read a little worse: setup within 5 ps of its budget (the two timers agreed within 0.4 ps on
# the output path of the run of commit ce74a24) and hold within 3 ps.
export FIX_SETUP_MARGIN=5.0 FIX_HOLD_MARGIN=3.0
session() { openroad -no_init -no_splash -exit -threads "$1" -log "$2" "$flow/fix.tcl"; }
flat() {
  LEVEL=$1 CORNER=$2 MODE=$3 BUILD_DIR=$(dirname "$BUILD_DIR") LIB_DIR=$LIB_DIR REPORT_DIR=$dir/flat_${round}_$1 \
    TOP_NETLIST=$dir/round_$round.v TOP_SPEF=$dir/round_$round.spef FLAT_LIST=$dir/check_${round}_flat_$1_$2_$3.txt \
    SETUP_MARGIN=$FIX_SETUP_MARGIN HOLD_MARGIN=$FIX_HOLD_MARGIN \
    sta -no_init -no_splash -exit -threads 1 "$root/scripts/flat_timing/flat_timing.tcl" > "$logs/5_3_fix_${round}_flat_$1_$2_$3.log" 2>&1
}
input=${FIX_START:-$BUILD_DIR/5_route.odb}
for ((round = 0; ; round++)); do
  start=$(date +%s)
  FIX_STEP=extract FIX_IN=$input FIX_SPEF=$dir/round_$round.spef FIX_NETLIST=$dir/round_$round.v \
    session 1 "$logs/5_3_fix_${round}_extract.log" > /dev/null

  # the view checks take a quarter of the threads each, the eight flat ones one each
  pids=()
  for views in base eco; do
    FIX_STEP=check FIX_VIEWS=$views FIX_IN=$input FIX_SPEF=$dir/round_$round.spef FIX_REPORT=$dir/check_${round}_$views.txt \
      session $((FIX_THREADS / 4)) "$logs/5_3_fix_${round}_check_$views.log" > /dev/null &
    pids+=($!)
  done
  for level in kcd kcd_eco; do
    for corner in slow fast; do
      for mode in func shift; do
        flat $level $corner $mode &
        pids+=($!)
      done
    done
  done
  failed=0
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=$((failed + 1))
  done
  if ((failed)); then
    echo "fix: round $round: $failed of ${#pids[@]} checks did not run to the end"
    grep -h '^FAIL\|^Error\|^\[ERROR' "$logs"/5_3_fix_${round}_{check,flat}_*.log | head -20
    exit 1
  fi
  grep -h '^fix:' "$logs"/5_3_fix_${round}_check_{base,eco}.log "$logs"/5_3_fix_${round}_flat_*.log
  checks=("$dir"/check_${round}_*.txt)
  if ((${#checks[@]} != 10)); then
    echo "fix: round $round wrote ${#checks[@]} check lists, not 10"
    exit 1
  fi
  misses=$(cat "${checks[@]}" | grep -c '^miss' || true)
  listed=$(cat "${checks[@]}" | grep -c . || true)
  echo "fix: round $round: $misses misses, $listed misses and near misses in all checks ($(( $(date +%s) - start )) s)"
  if ((listed == 0)) || ((round == FIX_ROUNDS)); then
    break
  fi
  start=$(date +%s)
  console=$logs/5_3_fix_${round}_repair.out
  FIX_STEP=repair FIX_IN=$input FIX_SPEF=$dir/round_$round.spef FIX_OUT=$dir/round_$((round + 1)).odb \
    FIX_REPORTS="${checks[*]}" FIX_CHANGES=$dir/changes_$round.txt \
    FIX_DRC=$dir/drc_$round.rpt session "$FIX_THREADS" "$logs/5_3_fix_${round}_repair.log" > "$console"
  grep -h '^fix:' "$console"
  echo "fix: round $round repaired in $(( $(date +%s) - start )) s"
  input=$dir/round_$((round + 1)).odb
  if [[ -s $dir/drc_$round.rpt ]] && grep -q 'violation type' "$dir/drc_$round.rpt"; then
    echo "fix: $(grep -c 'violation type' "$dir/drc_$round.rpt") route markers in $dir/drc_$round.rpt"
    exit 1
  fi
  if tail -1 "$dir/changes_$round.txt" | grep -q 'nets routed again 0$'; then
    echo "fix: round $round changed nothing"
    break
  fi
done
for changes in "$dir"/changes_*.txt; do if [[ -e $changes ]]; then cat "$changes"; fi; done | awk '/^cells added/ {a += $3; r += $5; m += $7; d += $9; n += $13}
  END {printf "fix: in all rounds, cells added %d resized %d moved %d removed %d, nets routed again %d\n", a, r, m, d, n}'
if ((misses)); then
  echo "fix: $misses misses remain:"
  grep -h '^miss' "${checks[@]}" | head -20
  exit 1
fi
cp "$input" "$BUILD_DIR/5_3_fix.odb"
