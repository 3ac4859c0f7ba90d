#!/usr/bin/env bash
# Checks run on every landing

cd "$(dirname "$0")/.."
passed=0
failed=0

# Run one named check and count its outcome
run() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "--- $name passed"
    passed=$((passed + 1))
  else
    echo "--- $name FAILED"
    failed=$((failed + 1))
  fi
}

# Expect a check to fail on a bad input
refuse() {
  ! "$@"
}

# Expect a check to fail on a bad input, with the named miss among its failures
refuse_for() {
  local pattern=$1
  shift
  local out status
  out=$("$@" 2>&1)
  status=$?
  grep -E "^(FAIL|OPEN|pass):" <<<"$out"
  [ "$status" -ne 0 ] && grep -q -- "FAIL: $pattern" <<<"$out"
}

# Treat an empty test collection as a failure, since nothing was tested
run_pytest() {
  python3 -m pytest -q tests/
  local status=$?
  if [ "$status" -eq 5 ]; then
    echo "pytest collected no tests"
  fi
  return "$status"
}

# Sources and benches
run "llr_member sources and bench" signoff run signoff/llr_member.toml --only lock,design,bench
run "llr_port sources and bench" signoff run signoff/llr_port.toml --only lock,design,bench

# Partition flow through global placement, with its own checks
# Timing-driven placement repairs the whole netlist on every pass and can take hours on the full
# partition, so CI places for wire length only; the constraint checks after it are the same.
run "llr_member flow to global placement" make global LEVEL=llr_member GLOBAL_TIMING_DRIVEN=0

# Constraints and taps before routing
run "llr_member early sign-off" signoff run signoff/llr_member.toml --early build/llr_member/6_global.odb
run "llr_port synthesis" make synth LEVEL=llr_port
run "llr_port early sign-off" signoff run signoff/llr_port.toml --early build/llr_port/1_synth.v

# Floorplan and scan targets, which must also refuse a known bad input
run "llr_member floorplan targets" env LEVEL=llr_member DB=build/llr_member/6_global.odb SETTINGS=flow/llr_member.mk \
  openroad -python -exit tests/check_floorplan.py
run "floorplan check refuses bad settings" refuse env LEVEL=llr_member DB=build/llr_member/6_global.odb \
  SETTINGS=tests/cases/llr_member_wrong_layers.mk openroad -python -exit tests/check_floorplan.py
run "floorplan check refuses an unlisted utilization miss" refuse_for "floorplan sized for 53% utilization" env LEVEL=llr_member DB=build/llr_member/6_global.odb \
  SETTINGS=tests/cases/llr_member_low_utilization.mk PENDING=tests/cases/pending_none openroad -python -exit tests/check_floorplan.py

# Reference model
run "reference model tests" run_pytest

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
