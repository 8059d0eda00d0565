#!/usr/bin/env bash
# Runs each make target given (NAME=VALUE words are passed to every make call), goes on after a failure, and prints one line per
# target and a closing count. Exits non-zero if any target failed.
set -u
logs=build/checks
mkdir -p "$logs"
passed=0
failed=0
settings=()
targets=()
for word in "$@"; do
    case "$word" in
        *=*) settings+=("$word") ;;
        *) targets+=("$word") ;;
    esac
done
for target in "${targets[@]}"; do
    start=$(date +%s)
    if make --no-print-directory "${settings[@]}" "$target" > "$logs/$target.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    echo "$result  $target  ($(( $(date +%s) - start )) s, log $logs/$target.log)"
    if [ "$result" = FAIL ]; then
        tail -15 "$logs/$target.log" | sed 's/^/    /'
    fi
done
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
