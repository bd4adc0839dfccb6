#!/usr/bin/env bash
# Runs one flow stage under its time limit: stage_limit.sh NAME MINUTES COMMAND...
name=$1
minutes=$2
shift 2

timeout -k 60 "${minutes}m" "$@"
status=$?
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "stage $name stopped at its time limit of $minutes minutes" >&2
elif [ "$status" -ne 0 ]; then
    echo "stage $name failed with exit status $status" >&2
fi
exit "$status"
