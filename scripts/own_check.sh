#!/bin/bash
# Project check runner
#
# Runs one of the project's own checks. A failing check whose key stands in
# tb/pending is reported as a listed miss and does not stop the caller;
# any other failure does.
set -uo pipefail

key=$1
shift
echo "Check $key: $*"
"$@"
status=$?
if [ $status -eq 0 ]; then
    echo "Check $key: PASS"
    exit 0
fi
reason=$(awk -v key="$key" '$1 == key { $1 = ""; print substr($0, 2) }' tb/pending 2>/dev/null)
if [ -n "$reason" ]; then
    echo "Check $key: FAIL, listed in tb/pending: $reason"
    exit 0
fi
echo "Check $key: FAIL (exit $status), not listed in tb/pending"
exit 1
