#!/usr/bin/env bash
# ===========================================================================
# equiv.sh : eqcheck of a netlist against the RTL
# ===========================================================================

set -euo pipefail

: "${WORK_DIR:?}" "${TOP:?}" "${NETLIST:?}" "${STAGES_DIR:?}" "${LIBERTY:?}" "${CLOCKS:?}" "${RTL_FILES:?}"
REMOVED_PORTS=${REMOVED_PORTS:-}
CONSTANTS=${CONSTANTS:-}
THREADS=${THREADS:-4}
BUDGET_S=${BUDGET_S:-1800}

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one folder below.
work=$(realpath -m "$WORK_DIR")
stages=$(realpath "$STAGES_DIR")
rm -rf "$work/in"
mkdir -p "$work/in"

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------

library_args=()
for library in $LIBERTY; do
    library_args+=(--lib "$library")
done
port_args=()
for port in $REMOVED_PORTS; do
    port_args+=(--remove-port "$port")
done
gatesyn ref --top "$TOP" "${library_args[@]}" "${port_args[@]}" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL_FILES > "$work/reference.log" 2>&1
cp "$NETLIST" "$work/in/net.v"

# Out-of-range reads in the RTL are x in the reference, and synthesis may
# give them any value, so such an x matches anything.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

quote() {
    local item list=""
    for item in "$@"; do
        list+="${list:+, }'$item'"
    done
    printf '[%s]' "$list"
}

constants=""
for pair in $CONSTANTS; do
    constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
done

clock_count=$(wc -w <<< "$CLOCKS")
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo "liberty_files: $(quote $LIBERTY)"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $(quote $CLOCKS)"
    if [ "$clock_count" -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ -n "$constants" ]; then
        echo "constants: {$constants}"
    fi
    echo "hints: ['$stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: $BUDGET_S"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

# Only exit 0 is a proof. 1 is a difference, 2 no answer, and 3 to 5 a
# refused input or a failed run; a time-out ends as 124.
cd "$work"
start=$SECONDS
status=0
timeout $((BUDGET_S + 300)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict:" run.log | tail -n 1 || true
echo "equivalence: eqcheck exit $status after $((SECONDS - start)) s, golden_x $golden_x"
exit "$status"
