#!/usr/bin/env bash
# ==============================================================================
# pending.sh    Verdict of a project check against signoff/pending
# ==============================================================================

# Usage: pending.sh KEY STATUS
# A check that fails passes only as a listed miss, a row of signoff/pending under its key, and a listed check that
# passes fails, so that the row is removed. Prints the verdict and exits 0 where it stands.
set -uo pipefail

key=$1
status=$2
pending=signoff/pending

row=""
if [ -f "$pending" ]; then
    row=$(grep -E "^${key//./\\.}[[:space:]]" "$pending" | head -1)
fi

if [ "$status" -eq 0 ] && [ -n "$row" ]; then
    echo "pass, but listed in $pending under $key: remove the row"
    exit 1
elif [ "$status" -eq 0 ]; then
    echo "pass"
elif [ -n "$row" ]; then
    echo "listed miss: $(sed -E 's/^[^[:space:]]+[[:space:]]+//' <<< "$row")"
else
    echo "FAIL (exit $status)"
    exit 1
fi
