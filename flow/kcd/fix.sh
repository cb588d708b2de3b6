#!/bin/bash
# The top's ECO stage: rounds of extraction, a check with each revision's pipeline views, and a
# repair of what either check listed, from the route stage's database to 5_3_fix.odb. It fails when
# a miss or a route marker remains after FIX_ROUNDS repairs.
set -euo pipefail
: "${BUILD_DIR:?}" "${FIX_ROUNDS:?}" "${FIX_THREADS:?}"
flow=$(dirname "$0")
dir=$BUILD_DIR/fix
logs=$BUILD_DIR/logs
mkdir -p "$dir" "$logs"
rm -f "$dir"/* "$BUILD_DIR/5_3_fix.odb"
session() { openroad -no_init -no_splash -exit -threads "$1" -log "$2" "$flow/fix.tcl"; }
input=${FIX_START:-$BUILD_DIR/5_route.odb}
for ((round = 0; ; round++)); do
  start=$(date +%s)
  FIX_STEP=extract FIX_IN=$input FIX_SPEF=$dir/round_$round.spef session 1 "$logs/5_3_fix_${round}_extract.log" > /dev/null
  pids=()
  for views in base eco; do
    FIX_STEP=check FIX_VIEWS=$views FIX_IN=$input FIX_SPEF=$dir/round_$round.spef FIX_REPORT=$dir/check_${round}_$views.txt \
      session $((FIX_THREADS / 2)) "$logs/5_3_fix_${round}_check_$views.log" > /dev/null &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid"
  done
  grep -h '^fix:' "$logs"/5_3_fix_${round}_check_{base,eco}.log
  misses=$(cat "$dir"/check_${round}_{base,eco}.txt | grep -c '^miss' || true)
  listed=$(cat "$dir"/check_${round}_{base,eco}.txt | grep -c . || true)
  echo "fix: round $round: $misses misses, $listed misses and near misses in both revisions ($(( $(date +%s) - start )) s)"
  if ((listed == 0)) || ((round == FIX_ROUNDS)); then
    break
  fi
  start=$(date +%s)
  console=$logs/5_3_fix_${round}_repair.out
  FIX_STEP=repair FIX_IN=$input FIX_SPEF=$dir/round_$round.spef FIX_OUT=$dir/round_$((round + 1)).odb \
    FIX_REPORTS="$dir/check_${round}_base.txt $dir/check_${round}_eco.txt" FIX_CHANGES=$dir/changes_$round.txt \
    FIX_DRC=$dir/drc_$round.rpt FIX_CONSOLE=$console session "$FIX_THREADS" "$logs/5_3_fix_${round}_repair.log" > "$console"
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
  grep -h '^miss' "$dir"/check_${round}_{base,eco}.txt | head -20
  exit 1
fi
cp "$input" "$BUILD_DIR/5_3_fix.odb"
