#!/usr/bin/env bash
# Checks of every landing: function at both levels, the flow at full size, early
# sign-off on the placed layouts, and the own checks of floorplan and flow.
set -u -o pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# make ci exports its own level and source list; each step names its level
unset LEVEL RTL_FILELIST

passed=0
failed=0
failures=""
step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED"
    tail -n 30 "build/ci/$name.log"
  fi
  grep -E '^(PASS|FAIL|SIGNOFF|figures:)' "build/ci/$name.log" | grep -v '^PASS ' || true
}

# function checks run beside the slice's flow
function_checks() {
  step slice_function signoff run signoff/rop_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_slice_function
  step cluster_function signoff run signoff/rop_cluster.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_cluster_function
  step reset_xcheck make xcheck xcheck-fault
  echo "$passed $failed$failures" > build/ci/function.result
}
function_checks > build/ci/function.out 2>&1 &
function_job=$!

# the slice through detailed routing, then the top as far as it goes
step slice_flow make rop_slice-route rop_slice-final rop_slice-abstract rop_slice-views-liberty
step slice_flow_check make check-flow LEVEL=rop_slice CHECK_STAGE=6_route ROUTED=1
step slice_floorplan_check make check-floorplan LEVEL=rop_slice
step slice_early signoff run signoff/rop_slice.toml --early build/rop_slice/4_place.def -j 4 --out build/signoff/ci_slice_early
step slice_equiv make equiv-slice
step slice_equiv_fault make equiv-fault
step slice_equiv_scan_fault make equiv-fault-scan
step cluster_flow make rop_cluster-route rop_cluster-final-report
step cluster_flow_check make check-flow LEVEL=rop_cluster CHECK_STAGE=6_final ROUTED=1
step cluster_floorplan_check make check-floorplan LEVEL=rop_cluster
step cluster_early signoff run signoff/rop_cluster.toml --early build/rop_cluster/4_place.def -j 4 --out build/signoff/ci_cluster_early
step cluster_equiv make equiv-cluster
step own_check_faults make check-faults

wait $function_job
cat build/ci/function.out
read function_passed function_failed function_failures < build/ci/function.result || { function_passed=0; function_failed=1; function_failures=" function_result_missing"; }
passed=$((passed + function_passed))
failed=$((failed + function_failed))
failures="$failures $function_failures"

[ "$failed" -eq 0 ] || echo "ci: failed:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
