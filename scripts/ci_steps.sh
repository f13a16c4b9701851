#!/usr/bin/env bash
# Runs the integration steps in order and ends with the count of steps passed and failed.
# A step that cannot run fails; later steps that need its result are counted as failed too.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failed_names=()

run_step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_names+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

for step in "$@"; do
    run_step "$step" make --no-print-directory "$step"
done

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
