#!/bin/bash
# CI steps. Each step runs to its end and leaves its status; the last line
# counts them, and a step that did not leave a status counts as failed.
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci
cores=${NUM_CORES:-8}
steps=()

step() {
    local name=$1
    shift
    steps+=("$name")
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "passed $((SECONDS - start))" > "build/ci/$name.status"
    else
        echo "failed $((SECONDS - start))" > "build/ci/$name.status"
    fi
}

# Function checks of both levels run beside the channel's flow
step bench_sacc_top signoff run signoff/sacc_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/signoff_sacc_top -v &
step bench_sacc_channel signoff run signoff/sacc_channel.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/signoff_sacc_channel -v &
steps+=(bench_sacc_top bench_sacc_channel)

step model_cases python3 tests/test_model.py
step floorplan_check_rejects_bad_case make --no-print-directory test-floorplan-check
step checks_reject_bad_cases make --no-print-directory test-checks test-utilization
step four_state make --no-print-directory four-state
step place_sacc_channel make --no-print-directory place-channel NUM_CORES=$cores
step early_sacc_channel signoff run signoff/sacc_channel.toml --early build/flow/sacc_channel/results/ihp-sg13g2/sacc_channel/base/3_place.odb -j 4 --out build/ci/early_sacc_channel
step synth_sacc_top make --no-print-directory synth-top NUM_CORES=$cores CHANNEL_VIEW_STAGE=placed
step early_sacc_top signoff run signoff/sacc_top.toml --early build/flow/sacc_top/results/ihp-sg13g2/sacc_top/base/1_2_yosys.v -j 4 --out build/ci/early_sacc_top
step reset_domains_sacc_channel make --no-print-directory reset-domains LEVEL=sacc_channel
step reset_domains_sacc_top make --no-print-directory reset-domains LEVEL=sacc_top
wait

passed=0
failed=0
for name in "${steps[@]}"; do
    status=$(cut -d' ' -f1 "build/ci/$name.status" 2>/dev/null || echo missing)
    seconds=$(cut -d' ' -f2 "build/ci/$name.status" 2>/dev/null || echo -)
    echo "-- $name: $status ($seconds s)"
    grep -hE "^SIGNOFF |FIGURE |^(FAIL|OPEN|PENDING)" "build/ci/$name.log" 2>/dev/null | head -n 40 | sed 's/^/   /'
    if [ "$status" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -n 25 "build/ci/$name.log" 2>/dev/null | sed 's/^/   | /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
