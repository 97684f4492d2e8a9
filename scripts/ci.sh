#!/usr/bin/env bash
# runs every CI step, keeps going after a failure, and prints one summary line
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON="${PYTHON:-python3}"
jobs="${CI_JOBS:-4}"
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
start_time=$SECONDS

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name started"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        echo "pass $((SECONDS - start))" >"$log_dir/$name.result"
    else
        echo "FAIL $((SECONDS - start))" >"$log_dir/$name.result"
    fi
    echo "== $name $(cat "$log_dir/$name.result") s"
}

# a signoff run passes here when its verdict line is PARTIAL or OPEN and it exits 0
signoff_only() {
    local out=$1
    shift
    signoff run "$@" -j "$jobs" --out "$out" || return 1
    grep -Eq '"verdict": *"(PARTIAL|OPEN|PASS)"' "$out/report.json"
}

checks() {
    step lock signoff lock
    step model "$PYTHON" -m pytest tests/model -q
    step cases make cases-check PYTHON="$PYTHON"
    step lint make lint
    step bench signoff_only build/ci/signoff-bench signoff/sync_top.toml --only lock,design,bench,coverage,mutants
    step floorplan_selftest make check-floorplan-selftest
    step eco_rtl make eco-src-selftest eco-model-test eco-unit eco-unit-frozen PYTHON="$PYTHON"
    step handoff_selftest make handoff-selftest
    step faults make faults faults-before PYTHON="$PYTHON" FAULTS_JOBS="$jobs"
}

layout() {
    step pss_search_place make pss_search-place NUM_CORES="$jobs"
    step pss_search_views make pss_search-views PSS_SEARCH_ABSTRACT_SOURCE=3_place
    step flow_selftest make flow-selftest
    step eco_compare_selftest make pss_search-eco-compare-selftest
    step pss_search_early signoff_only build/ci/early-pss_search signoff/pss_search.toml \
        --early build/pss_search/results/ihp-sg13g2/pss_search/base/3_place.odb
    step sync_top_synth make sync_top-synth NUM_CORES="$jobs"
    step sync_top_early signoff_only build/ci/early-sync_top signoff/sync_top.toml \
        --early build/sync_top/results/ihp-sg13g2/sync_top/base/1_2_yosys.v
    step floorplan make check-floorplan-plan
}

# The partition's placement takes longest, so the checks that need no layout run beside it.
checks &
layout &
wait

passed=0
failed=0
failures=()
for name in lock model cases lint bench floorplan_selftest eco_rtl handoff_selftest faults \
    pss_search_place pss_search_views flow_selftest eco_compare_selftest pss_search_early sync_top_synth sync_top_early floorplan; do
    read -r verdict seconds <"$log_dir/$name.result" 2>/dev/null || verdict="FAIL" seconds="?"
    printf '%-20s %-4s %5s s\n' "$name" "$verdict" "$seconds"
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 25 "$log_dir/$name.log" 2>/dev/null | sed 's/^/   | /'
    fi
done

echo "ci: $((SECONDS - start_time)) s, failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
