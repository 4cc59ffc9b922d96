#!/usr/bin/env bash
# ==============================================================================
# ci.sh    Sign-off checks, layout, equivalence and floorplan checks
# ==============================================================================
set -uo pipefail

pending=signoff/pending
logs=$BUILD/ci
mkdir -p "$logs"

failed=0
passed_parts=0
failed_parts=0
summary=()

# Rows of the project's own checks have a key without a colon, then the figure and the reason.
pending_row() {
    [ -f "$pending" ] && grep -E "^$1[[:space:]]" "$pending" | head -1
}

# Each part runs whatever the others did, so one report shows every miss. A sign-off run passes on exit 0 (PASS,
# OPEN or PARTIAL). A project check that fails passes only as a listed miss, and a listed row whose check passes
# must be removed.
part() {
    local name=$1 kind=$2
    shift 2
    local start=$SECONDS status verdict row part_failed=0
    echo "=== $name: $*"
    "$@" 2>&1 | tee "$logs/$name.log"
    status=${PIPESTATUS[0]}
    row=$(pending_row "$name")

    if [ "$kind" = signoff ]; then
        verdict=$(grep -o -E '^SIGNOFF [A-Z]+' "$logs/$name.log" | tail -1)
        if [ "$status" -ne 0 ] || ! [[ "$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL)$ ]]; then
            verdict="${verdict:-no verdict} (exit $status)"
            part_failed=1
        fi
    elif [ "$status" -eq 0 ] && [ -n "$row" ]; then
        verdict="pass, but listed in $pending: remove the row"
        part_failed=1
    elif [ "$status" -eq 0 ]; then
        verdict=pass
    elif [ "$kind" = check ] && [ -n "$row" ]; then
        verdict="listed miss: $(sed -E 's/^[^[:space:]]+[[:space:]]+//' <<< "$row")"
    else
        verdict="FAIL (exit $status)"
        part_failed=1
    fi
    if [ "$part_failed" -ne 0 ]; then
        failed=1
        failed_parts=$((failed_parts + 1))
    else
        passed_parts=$((passed_parts + 1))
    fi
    summary+=("$(printf '%-16s %5d s   %s' "$name" $((SECONDS - start)) "$verdict")")
}

part function        signoff "$SIGNOFF" run -j "$THREADS" signoff/tnr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
part place           build   "$MAKE" --no-print-directory place
part equiv           check   "$MAKE" --no-print-directory equiv
part early           signoff "$SIGNOFF" run -j "$THREADS" signoff/tnr.toml --early "$PLACED_DEF" --out build/signoff/early
part check-floorplan check   "$MAKE" --no-print-directory check-floorplan

# ECO 1: the patched RTL's bench, and its synthesized netlist against the constraints
part eco1-synth      build   "$MAKE" --no-print-directory LEVEL=tnr_eco1 synth
part eco1-function   signoff "$SIGNOFF" run -j "$THREADS" signoff/tnr_eco1.toml --only lock,design,bench --out build/signoff/ci_eco1
part eco1-early      signoff "$SIGNOFF" run -j "$THREADS" signoff/tnr_eco1.toml --early build/tnr_eco1/synth.v --out build/signoff/early_eco1

# ECO 2: 1.1's RTL with the level's bench patch, and its synthesized netlist against the constraints
part eco2-synth      build   "$MAKE" --no-print-directory LEVEL=tnr_eco2 synth
part eco2-function   signoff "$SIGNOFF" run -j "$THREADS" signoff/tnr_eco2.toml --only lock,design,bench --out build/signoff/ci_eco2
part eco2-early      signoff "$SIGNOFF" run -j "$THREADS" signoff/tnr_eco2.toml --early build/tnr_eco2/synth.v --out build/signoff/early_eco2

# Status crossing after an APB reset, and the first snapshot's age, a listed miss
part proof-status    check   "$MAKE" --no-print-directory proof-status
part proof-first-snapshot check "$MAKE" --no-print-directory proof-first-snapshot

echo
echo "=== summary"
printf '%s\n' "${summary[@]}"
printf '%-16s %5d s   %s\n' total "$SECONDS" "$([ $failed -eq 0 ] && echo pass || echo FAIL)"
echo "$passed_parts passed, $failed_parts failed"
exit $failed
