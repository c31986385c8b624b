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
# runs beside the others and is collected at the end, as is the function check of the
# late change, which runs on the patched copy of the sources.
background_names=()
background_pids=()
background_starts=()
background() {
    local name=$1
    shift
    echo "== $name: $* (in the background)"
    background_names+=("$name")
    background_starts+=("$(date +%s)")
    bash -c "$*" > "$log_dir/$name.log" 2>&1 &
    background_pids+=($!)
}

# patched copies of the sources for the late change and the metal-only change, made before
# anything reads them
step eco_sources make eco-designs
step metal_sources make metal-designs

background top_function signoff run signoff/demap_top.toml --only lock,design,bench,mutants,coverage -j 4 \
    --out build/ci/signoff_top
background eco_function signoff run signoff/demap_slice_eco.toml -D eco_edits=signoff/demap_slice_eco.function.toml \
    --only lock,design,bench,mutants,coverage -j 4 \
    --out build/ci/signoff_slice_eco

background metal_function signoff run signoff/demap_top_metal.toml --only lock,design,bench -j 2 \
    --out build/ci/signoff_top_metal

step model_tests python3 -m pytest -q tests/model
step model_cases python3 model/gen_cases.py --check
step eco_model_tests python3 -m pytest -q build/eco/src/tests/model
step codebook_package make check-codebook-package
step slice_function signoff run signoff/demap_slice.toml --only lock,design,bench,mutants,coverage -j 4 \
    --out build/ci/signoff_slice
step slice_layout make slice-place
step slice_floorplan make slice-check-floorplan
step slice_equivalence make equiv-slice
step slice_early make early-slice
step top_early make early-top

for index in "${!background_pids[@]}"; do
    name=${background_names[$index]}
    echo "== $name (started first)"
    if wait "${background_pids[$index]}"; then
        passed=$((passed + 1))
        echo "   passed in $(( $(date +%s) - ${background_starts[$index]} )) s"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        echo "   FAILED in $(( $(date +%s) - ${background_starts[$index]} )) s; last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/   | /'
    fi
done

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
