#!/bin/sh
# Layout log check

log=$1
if [ ! -s "$log" ]; then
    echo "check_log: $log is missing or empty"
    exit 1
fi

# Fail on a constraint that matches nothing: the timer's "not found" warnings and its empty exception lists
matches=$(grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' "$log")
if [ -n "$matches" ]; then
    echo "check_log: constraints in $log match nothing:"
    echo "$matches" | head -20
    exit 1
fi

# Fail on a run that ended in an error
if grep -qE '^\[ERROR |^Error: ' "$log"; then
    echo "check_log: $log ends in an error:"
    grep -E '^\[ERROR |^Error: ' "$log" | head -5
    exit 1
fi
echo "check_log: $log clean"
