#!/usr/bin/env bash
# ==============================================================================
# equiv.sh    Placed netlist against the RTL with eqcheck
# ==============================================================================
set -euo pipefail

layout=$1

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real build folder
# with its inputs one folder below.
folder=$(realpath "$BUILD")/equiv
rm -rf "$folder"
mkdir -p "$folder/in"

# ------------------------------------------------------------------------------
# Reference and placed netlist, both without scan outputs
# ------------------------------------------------------------------------------

libraries=()
for library in $CELL_LIBS_SLOW $MACRO_LIBS; do libraries+=(--lib "$library"); done
sources=()
for macro in $MACROS; do sources+=(--blackbox "$macro"); done
for folder_name in $RTL_INCLUDE; do sources+=(-I "$folder_name"); done

$SYNTH ref --top "$TOP" "${libraries[@]}" "${sources[@]}" --remove-port scan_out \
    --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" $RTL_FILES > "$folder/ref.log" 2>&1 \
    || { tail -20 "$folder/ref.log"; exit 1; }
grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' "$folder/in/ref.findings" || true

PLACED_DEF=$layout EQUIV_NETLIST=$folder/in/net.v EQUIV_FOLDED=$folder/in/folded.v $PNR_RUN \
    -log "$folder/netlist.log" tools/equiv_netlist.tcl > /dev/null 2>&1 || { tail -20 "$folder/netlist.log"; exit 1; }
grep -h -E '^register copies folded' "$folder/netlist.log"
cp -r "$SYNTH_STAGES" "$folder/in/stages"

# With register copies, the reference is proved against the folded netlist, and the placed netlist against that.
candidate=net.v
[ -f "$folder/in/folded.v" ] && candidate=folded.v

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

quoted=()
for library in $CELL_LIBS_SLOW $MACRO_LIBS; do quoted+=("'$library'"); done

# Scan enable is held low, as in the functional mode. Two clocks need control_rule off, so glitches on clocks
# and resets and the crossings between clk and pclk are left to the timing and crossing checks.
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$candidate', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(IFS=,; echo "${quoted[*]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# A copy and its source load the same D on the same clock, so they differ only in what they power up in. The
# second job has the placed netlist as golden, which powers up in whatever state serves, so each copy may start
# like its source. gatesyn's manual proves its own register copies in the same way.
if [ "$candidate" = folded.v ]; then
    cat > "$folder/copies.yaml" <<JOB
input_paths:
  - ['in/net.v', 'in/ref.v.boxes']
  - ['in/folded.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(IFS=,; echo "${quoted[*]}")]
mode: replace
golden_x: free
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
threads: $THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: 'copies.json'
log_file: 'copies.log'
JOB
fi

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input or a crash.
cd "$folder"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
grep -h -o -E 'Verdict: .*' run.log || tail -5 run.log
echo "equivalence: exit $status, log in $folder/run.log"

if [ -f copies.yaml ]; then
    copies_status=0
    $EQUIV --config copies.yaml > copies_run.log 2>&1 || copies_status=$?
    grep -h -o -E 'Verdict: .*' copies_run.log || tail -5 copies_run.log
    echo "equivalence of the register copies: exit $copies_status, log in $folder/copies_run.log"
    [ "$status" -eq 0 ] && status=$copies_status
fi
exit $status
