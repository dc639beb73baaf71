#!/usr/bin/env bash
# Sign-off of the routed layout, then the own checks that signoff does not make; every result
# is collected in one summary and the exit code is non-zero if any of them failed
set -uo pipefail

cd "$(dirname "$0")/.."
config=${SIGNOFF_CONFIG:-signoff/notchback_ddt.toml}
flow_build=${FLOW_BUILD:-build/flow}
summary=${SUMMARY:-build/signoff_summary.txt}
mkdir -p "$(dirname "$summary")" build/logs
: > "$summary"
failed=0

step() {
  local name=$1
  shift
  local log=build/logs/signoff_$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "$name: PASS ($((SECONDS - start)) s, $log)" | tee -a "$summary"
  else
    echo "$name: FAIL ($((SECONDS - start)) s, $log)" | tee -a "$summary"
    failed=1
  fi
}

# SIGNOFF_ARGS may add --record, which renews runs/signoff.csv
step signoff signoff run "$config" -D flow="$flow_build" ${SIGNOFF_ARGS:-}
grep -E '^SIGNOFF ' build/logs/signoff_signoff.log | tail -n 1 | sed 's/^/  verdict: /' | tee -a "$summary"
step reset-x make reset-x
step layout-checks make layout-checks FLOW_BUILD="$flow_build"
step sim-checks make sim-checks FLOW_BUILD="$flow_build"

exit $failed
