#!/usr/bin/env bash
# runs each named make target, keeps going after a failure, and prints one verdict line
set -u

log_dir=${BUILD:-build}/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" > "$log_dir/$target.log" 2>&1; then
        status=pass
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        failures+=("$target")
    fi
    seconds=$(( $(date +%s) - start ))
    printf '%-5s %-24s %5d s  log %s\n' "$status" "$target" "$seconds" "$log_dir/$target.log"
    if [ "$status" = FAIL ]; then
        tail -n 25 "$log_dir/$target.log" | sed 's/^/      /'
    fi
done

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
