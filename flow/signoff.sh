#!/usr/bin/env bash
# Sign-off of every level and the project's own checks

cd "$(dirname "$0")/.."
passed=()
failed=()

# Run one named step, go on when it fails
step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "--- $name passed"
    passed+=("$name")
  else
    echo "--- $name FAILED"
    failed+=("$name")
  fi
}

# Sign-off of each level
step "llr_member signoff" signoff run signoff/llr_member.toml
step "llr_port signoff" signoff run signoff/llr_port.toml

# Scan shift on the routed levels, the partition first since the top reuses its run
step "llr_member scan shift" make check-scan LEVEL=llr_member SCAN_DB=build/llr_member/final.odb
step "llr_port scan shift" make check-scan LEVEL=llr_port SCAN_DB=build/llr_port/final.odb

# Reset from unknown flip-flops on the routed netlists
step "llr_member reset" make check-reset LEVEL=llr_member RESET_NETLIST=build/llr_member/final.v
step "llr_port reset" make check-reset LEVEL=llr_port RESET_NETLIST=build/llr_port/final.v \
  RESET_PARTITION=build/llr_member/final.v

# SLVT share of each routed level
step "llr_member SLVT share" make check-slvt LEVEL=llr_member SLVT_INPUT=build/llr_member/final.odb
step "llr_port SLVT share" make check-slvt LEVEL=llr_port SLVT_INPUT=build/llr_port/final.odb

# Reserved M7 tracks in the top's GDS
step "reserved M7 tracks" make check-m7 LEVEL=llr_port M7_GDS=build/llr_port/final.gds

# Flat timing and IR drop over both levels, from the sign-off runs above
step "flat timing" make flat-timing LEVEL=llr_port SIGNOFF_DIR=build/signoff
step "IR drop over both levels" make check-ir LEVEL=llr_port SIGNOFF_DIR=build/signoff

# Each own check refuses a known bad input
step "own checks refuse bad inputs" make checks-refuse LEVEL=llr_member SCAN_DB=build/llr_member/final.odb

# Report every step, fail at the end
echo "${#passed[@]} passed, ${#failed[@]} failed"
for name in "${failed[@]}"; do
  echo "FAILED: $name"
done
[ "${#failed[@]}" -eq 0 ]
