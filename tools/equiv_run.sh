#!/usr/bin/env bash
# One eqcheck step: bash tools/equiv_run.sh FOLDER JOB. It runs in the real
# folder, since eqcheck refuses a path through a symbolic link and inputs in
# its working folder; the inputs lie in FOLDER/in. Only exit 0 is a proof:
# 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input
# or a tool that could not run.
set -u -o pipefail
folder=$(readlink -f "$1")
job=$2
name=$(basename "$job" .yaml)
budget=$(awk '$1 == "budget_wall_s:" { print $2 }' "$folder/$job")

cd "$folder"
mkdir -p out
start=$(date +%s)
timeout $((budget + 300)) ${EQUIV:-eqcheck} --config "$job" > "out/$name.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -m 1 -o 'Verdict: .*' "out/$name.out" | cut -c 1-400)
[ -n "$verdict" ] || verdict="no verdict (exit $status), see out/$name.out"
[ $status -eq 124 ] && verdict="stopped after $((budget + 300)) s"
echo "equiv $name: exit $status, $seconds s: $verdict"
grep -m 8 -e 'Found difference' -e 'diagnosis: suspect' "out/$name.out" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /  /' | cut -c 1-300 || true
exit $status
