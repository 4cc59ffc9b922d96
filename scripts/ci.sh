#!/usr/bin/env bash
# ==============================================================================
# ci.sh    Sign-off checks, layout, equivalence and floorplan checks
# ==============================================================================
set -uo pipefail

logs=$BUILD/ci
mkdir -p "$logs"

failed=0
passed_parts=0
failed_parts=0
summary=()

# Each part runs whatever the others did, so one report shows every miss. A sign-off run passes on exit 0 (PASS,
# OPEN or PARTIAL). A project check is judged by scripts/pending.sh under its key, LEVEL.CHECK, and a build part must
# pass, listed or not.
part() {
    local name=$1 kind=$2 key=$3
    shift 3
    local start=$SECONDS status verdict part_failed=0
    echo "=== $name: $*"
    "$@" 2>&1 | tee "$logs/$name.log"
    status=${PIPESTATUS[0]}

    if [ "$kind" = signoff ]; then
        verdict=$(grep -o -E '^SIGNOFF [A-Z]+' "$logs/$name.log" | tail -1)
        if [ "$status" -ne 0 ] || ! [[ "$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL)$ ]]; then
            verdict="${verdict:-no verdict} (exit $status)"
            part_failed=1
        fi
    elif [ "$kind" = build ] && [ "$status" -ne 0 ]; then
        verdict="FAIL (exit $status)"
        part_failed=1
    else
        verdict=$(bash scripts/pending.sh "$key" "$status") || part_failed=1
    fi
    if [ "$part_failed" -ne 0 ]; then
        failed=1
        failed_parts=$((failed_parts + 1))
    else
        passed_parts=$((passed_parts + 1))
    fi
    summary+=("$(printf '%-24s %5d s   %s' "$name" $((SECONDS - start)) "$verdict")")
}

# Sign-off's function checks of the top read only the RTL and the bench, in an output folder of their own, and take
# half of the run, so they run beside the other parts and are judged with them at the end.
rm -f "$logs/function.summary"
(
    part function    signoff -                    "$SIGNOFF" run -j "$THREADS" signoff/tnr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
    printf '%s\n' "${summary[@]}" > "$logs/function.summary"
    exit $failed
) > "$logs/function.console" 2>&1 &
background=$!

part place           build   tnr.place            "$MAKE" --no-print-directory place
part equiv           check   tnr.equiv            "$MAKE" --no-print-directory equiv
part early           signoff -                    "$SIGNOFF" run -j "$THREADS" signoff/tnr.toml --early "$PLACED_DEF" --out build/signoff/early
part check-floorplan check   tnr.check-floorplan  "$MAKE" --no-print-directory check-floorplan

# ECO 1 and ECO 2: each level's synthesized netlist against the constraints. Their RTL and benches are locked, and
# make signoff runs their benches in each level's full sign-off.
part eco1-synth      build   tnr_eco1.synth       "$MAKE" --no-print-directory LEVEL=tnr_eco1 synth
part eco1-early      signoff -                    "$SIGNOFF" run -j "$THREADS" signoff/tnr_eco1.toml --early build/tnr_eco1/synth.v --out build/signoff/early_eco1
part eco2-synth      build   tnr_eco2.synth       "$MAKE" --no-print-directory LEVEL=tnr_eco2 synth
part eco2-early      signoff -                    "$SIGNOFF" run -j "$THREADS" signoff/tnr_eco2.toml --early build/tnr_eco2/synth.v --out build/signoff/early_eco2

# ECO 3: the patched RTL's bench, its synthesized netlist against the constraints, and the status proof on it
part eco3-synth      build   tnr_eco3.synth       "$MAKE" --no-print-directory LEVEL=tnr_eco3 synth
part eco3-function   signoff -                    "$SIGNOFF" run -j "$THREADS" signoff/tnr_eco3.toml --only lock,design,bench --out build/signoff/ci_eco3
part eco3-early      signoff -                    "$SIGNOFF" run -j "$THREADS" signoff/tnr_eco3.toml --early build/tnr_eco3/synth.v --out build/signoff/early_eco3
part eco3-proof      check   tnr_eco3.proof-status "$MAKE" --no-print-directory LEVEL=tnr_eco3 proof-status

# The status crossing of 1.0 to 1.2: its recovery after an APB reset, and the first snapshot's age, a listed miss
part proof-status    check   tnr.proof-status     "$MAKE" --no-print-directory proof-status
part first-snapshot  check   tnr.proof-first-snapshot "$MAKE" --no-print-directory proof-first-snapshot

wait "$background"
background_status=$?
cat "$logs/function.console"
if [ -s "$logs/function.summary" ] && [ "$background_status" -eq 0 ]; then
    passed_parts=$((passed_parts + 1))
else
    failed=1
    failed_parts=$((failed_parts + 1))
    [ -s "$logs/function.summary" ] || echo "function: no result (exit $background_status)" > "$logs/function.summary"
fi
summary=("$(cat "$logs/function.summary")" "${summary[@]}")

echo
echo "=== summary"
printf '%s\n' "${summary[@]}"
printf '%-24s %5d s   %s\n' total "$SECONDS" "$([ $failed -eq 0 ] && echo pass || echo FAIL)"
echo "$passed_parts passed, $failed_parts failed"
exit $failed
