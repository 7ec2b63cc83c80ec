#!/usr/bin/env bash
# Run one build step and add its name, end time, exit code and seconds to a table
set -uo pipefail
table=$1
name=$2
shift 2

start=$(date +%s)
"$@"
status=$?
printf '%s\t%s\t%s\t%d\n' "$name" "$(date -u +%FT%TZ)" "$status" $(( $(date +%s) - start )) >> "$table"
exit $status
