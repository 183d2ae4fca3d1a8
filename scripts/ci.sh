#!/usr/bin/env bash
set -u

# GROUPS
# Each group of make ci runs on its own, so that every group runs and is
# counted. The function checks of both levels and the flow run side by side
# and share no target. The top is built on views of the partition after its
# clock tree, because routing the partition takes longer than CI allows.
parallel=(ci-function-top ci-function-collector ci-flow)
serial=(ci-model check-xreset)
logs=build/ci/logs
mkdir -p "$logs"
ci_make=(make --no-print-directory)

declare -A pids
for group in "${parallel[@]}"; do
    "${ci_make[@]}" COLLECTOR_ABSTRACT_SOURCE=4_1_cts "$group" > "$logs/$group.log" 2>&1 &
    pids[$group]=$!
done
passed=()
failed=()
for group in "${parallel[@]}"; do
    if wait "${pids[$group]}"; then passed+=("$group"); else failed+=("$group"); fi
done
for group in "${serial[@]}"; do
    if "${ci_make[@]}" "$group" > "$logs/$group.log" 2>&1; then passed+=("$group"); else failed+=("$group"); fi
done

# SUMMARY
for group in "${passed[@]}"; do
    echo "PASS $group"
done
for group in "${failed[@]}"; do
    echo "FAIL $group, last lines of $logs/$group.log:"
    tail -20 "$logs/$group.log" | sed 's/^/    /'
done
echo "ci: ${#passed[@]} passed, ${#failed[@]} failed${failed:+ (${failed[*]})}"
[ ${#failed[@]} -eq 0 ]
