# Step runner shared by ci.sh and signoff.sh: each step runs even when an earlier
# one failed, and steps_summary prints the count and fails if any step failed.
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name"
    mkdir -p build/step_times
    if /usr/bin/time -f '%e %M' -o "build/step_times/$name.time" "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAILED"
    fi
}

steps_summary() {
    local label=$1
    echo "$label: failed steps:${failures:- none}"
    echo "$label: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
