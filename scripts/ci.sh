#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
mkdir -p "$build/ci"
passed=0
failed=0
listed=0
failures=""

# rows of the project's own checks in the pending list
pending_keys=""
if [ -f signoff/pending ]; then
  pending_keys=$(grep -v '^#' signoff/pending | awk 'NF && $1 !~ /:/ {print $1}')
fi

is_pending() {
  printf '%s\n' $pending_keys | grep -qx "$1"
}

# run one check, log it, and count a listed miss apart from a failure
step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > "$build/ci/$name.log" 2>&1; then
    if is_pending "$name"; then
      echo "ci: $name passed but is still listed as pending"
      failed=$((failed + 1))
      failures="$failures $name"
    else
      echo "ci: $name passed"
      passed=$((passed + 1))
    fi
  else
    tail -n 20 "$build/ci/$name.log"
    if is_pending "$name"; then
      echo "ci: $name failed, a listed miss"
      listed=$((listed + 1))
    else
      echo "ci: $name FAILED, log in $build/ci/$name.log"
      failed=$((failed + 1))
      failures="$failures $name"
    fi
  fi
}

# tools that the checks need
step tools tools/check_tools.sh

# lint, unit tests, the bench and the four-state run in the simulator
step lint make lint
step units make units
step bench make bench
step xcheck make xcheck

# generated cases equal to their generator's output
cases_out=$(realpath -m "$build/ci/cases")
step cases bash -c "python3 model/cases.py $cases_out && diff -r -x README.rst tests/cases $cases_out"

# sign-off's function checks
step signoff_function signoff run signoff/guava_prach.toml --only lock,design,bench,coverage,mutants --out $build/signoff/ci_function -j 8

# flow through placement, its gates and sign-off's early checks
step flow make place
step floorplan_gates make flow-gates
step early make flow-early

# equivalence of the placed netlist with the RTL
step equivalence make equivalence

# scan shift through the eight chains of the placed netlist, and its check on a broken chain
scan_netlist=$build/flow/place/guava_prach.v
step scan_shift make scan-shift SCAN_NETLIST=$scan_netlist
step scan_shift_broken make scan-shift-broken SCAN_NETLIST=$scan_netlist

# the specification's targets on the placed design
for check in utilization region_density slvt_share register_fanout unit_slack; do
  step "$check" make "flow-check-$check"
done

# the layout through routing and leakage recovery, and the targets that the specification
# sets after routing: fanout and the stage-slack window among them, and the stage-slack
# check seen to fail on a narrowed window
step route make final
step final_checks make flow-final-checks
step stage_slack_test make flow-stage-slack-test

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed, $listed listed misses"
[ "$failed" -eq 0 ]
