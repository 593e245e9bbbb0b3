#!/usr/bin/env bash
# Sign-off of every level from its sources, then the own checks. A failed
# step does not stop the next; the run fails at the end if any did.
set -u -o pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff/logs

# make signoff exports its own level and source list; each step names its level
unset LEVEL RTL_FILELIST

failed=""
step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "build/signoff/logs/$name.log" 2>&1; then
    echo "signoff: $name passed"
  else
    failed="$failed $name"
    echo "signoff: $name FAILED"
    tail -n 20 "build/signoff/logs/$name.log"
  fi
  grep -E '^(FAIL|SIGNOFF)' "build/signoff/logs/$name.log" || true
}

# SIGNOFF OPEN exits 0 too; only PASS counts here
verdict() {
  grep -q '^SIGNOFF PASS' "build/signoff/logs/$1.log" || {
    failed="$failed $1_verdict"
    echo "signoff: $1 did not give SIGNOFF PASS"
  }
}

# The slice comes first: the top takes its views and GDS, and its own
# sign-off checks the slice's whole run.
step slice_build make rop_slice-handoff rop_slice-ir
step slice_signoff signoff run signoff/rop_slice.toml --release -j 4 --out build/signoff/rop_slice
verdict slice_signoff
step cluster_build make rop_cluster-handoff rop_cluster-ir-floorplan
step cluster_signoff signoff run signoff/rop_cluster.toml --release -j 4 --out build/signoff/rop_cluster
verdict cluster_signoff

# own checks of the targets that sign-off does not measure
step slice_floorplan make check-floorplan LEVEL=rop_slice
step cluster_floorplan make check-floorplan LEVEL=rop_cluster
step reset_xcheck make xcheck
step own_checks make own-checks
step flat_timing make own-flat-timing
step clock_report make own-clock
step handoff_check make handoff-check
step slice_hold_correlation make own-hold-correlation HOLD_LEVEL=rop_slice
step cluster_hold_correlation make own-hold-correlation HOLD_LEVEL=rop_cluster
step own_faults make own-faults own-fault-flat-timing own-fault-clock check-faults xcheck-fault handoff-check-fault equiv-fault-scan
step slice_hold_correlation_fault make own-fault-hold-correlation HOLD_LEVEL=rop_slice
step cluster_hold_correlation_fault make own-fault-hold-correlation HOLD_LEVEL=rop_cluster

if [ -n "$failed" ]; then
  echo "signoff: failed:$failed"
  exit 1
fi
echo "signoff: every step passed"
