#!/usr/bin/env bash
# Runs each continuous-integration step, keeps going after a failure, and ends with
# one summary line. A step passes only on exit status 0.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=()

step() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "== $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "   FAILED in $(( $(date +%s) - start )) s; last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/   | /'
    fi
}

# The top's function check is the longest step (its mutants take about 20 minutes), so it
# runs beside the others and is collected at the end.
top_function_start=$(date +%s)
signoff run signoff/demap_top.toml --only lock,design,bench,mutants -j 4 --out build/ci/signoff_top \
    > "$log_dir/top_function.log" 2>&1 &
top_function_pid=$!

step model_tests python3 -m pytest -q tests/model
step model_cases python3 model/gen_cases.py --check
step codebook_package make check-codebook-package
step slice_function signoff run signoff/demap_slice.toml --only lock,design,bench,mutants -j 4 --out build/ci/signoff_slice
step slice_layout make slice-place
step slice_floorplan make slice-check-floorplan
step slice_equivalence make equiv-slice
step slice_early make early-slice
step top_early make early-top

echo "== top_function: signoff run signoff/demap_top.toml --only lock,design,bench,mutants (started first)"
if wait "$top_function_pid"; then
    passed=$((passed + 1))
    echo "   passed in $(( $(date +%s) - top_function_start )) s"
else
    failed=$((failed + 1))
    failed_steps+=("top_function")
    echo "   FAILED in $(( $(date +%s) - top_function_start )) s; last lines of $log_dir/top_function.log:"
    tail -n 25 "$log_dir/top_function.log" | sed 's/^/   | /'
fi

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
