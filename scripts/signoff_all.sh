#!/usr/bin/env bash
# Sign-off of the built layout, then the own checks that signoff does not make, side by side;
# every result is collected in one summary and the exit code is non-zero if any of them failed
set -uo pipefail

cd "$(dirname "$0")/.."
config=${SIGNOFF_CONFIG:-signoff/notchback_ddt.toml}
flow_build=${FLOW_BUILD:-build/flow}
final=${FINAL:-7_final}
summary=${SUMMARY:-build/signoff_summary.txt}
logs=build/logs
mkdir -p "$(dirname "$summary")" "$logs"

# The layout is taken as built: make rebuilds none of it for the checks
built=(-o "$flow_build/$final.odb" -o "$flow_build/$final.gds" -o "$flow_build/$final.spef")
layout=(LAYOUT_DB="$flow_build/$final.odb" LAYOUT_GDS="$flow_build/$final.gds" LAYOUT_SPEF="$flow_build/$final.spef")
simulation=(SIM_DB="$flow_build/$final.odb" SIM_SPEF="$flow_build/$final.spef")

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/signoff_$name.log" 2>&1; then
    echo "$name: PASS ($((SECONDS - start)) s, $logs/signoff_$name.log)" > "$logs/signoff_$name.result"
  else
    echo "$name: FAIL ($((SECONDS - start)) s, $logs/signoff_$name.log)" > "$logs/signoff_$name.result"
  fi
}

# SIGNOFF_ARGS may add --record, which renews runs/signoff.csv
rm -f "$logs"/signoff_*.result
# The layout is passed to make as old (-o), so make does not rerun a check whose result is
# older than the layout: in a build folder that held an earlier layout, the typical-corner clock
# checks of that layout were reported again. Every layout and simulation check starts afresh.
rm -rf "$flow_build/logs/layout_checks" "$flow_build/sim_checks" "$flow_build/layout_checks.txt" \
  "$flow_build/sim_checks.txt"
step signoff signoff run "$config" -D flow="$flow_build" -D final="$final" ${SIGNOFF_ARGS:-} &
step reset-x make reset-x &
step layout-checks make -j4 layout-checks FLOW_BUILD="$flow_build" "${layout[@]}" "${built[@]}" &
step sim-checks make sim-checks FLOW_BUILD="$flow_build" "${simulation[@]}" "${built[@]}" &
wait

failed=0
: > "$summary"
for name in signoff reset-x layout-checks sim-checks; do
  if [[ -f "$logs/signoff_$name.result" ]]; then
    cat "$logs/signoff_$name.result" >> "$summary"
    grep -q ': PASS ' "$logs/signoff_$name.result" || failed=1
  else
    echo "$name: FAIL (no result)" >> "$summary"
    failed=1
  fi
done
grep -E '^SIGNOFF ' "$logs/signoff_signoff.log" | tail -n 1 | sed 's/^/  verdict: /' >> "$summary"
for file in "$flow_build/layout_checks.txt" "$flow_build/sim_checks.txt"; do
  if [[ -f "$file" ]]; then
    sed 's/^/  /' "$file" >> "$summary"
  fi
done
cat "$summary"
exit $failed
