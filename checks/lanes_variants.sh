#!/usr/bin/env bash
# ===========================================================================
# lanes_variants.sh : testbench runs at LANES values outside sign-off
# ===========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=${OUT_DIR:-build/lanes-variants}
lanes_values=${LANES_VALUES:-2 3}
runs=${RUNS:-smoke random}
threads=${THREADS:-4}
run_limit=${RUN_LIMIT:-300}

# design.json gives the top, the RTL, the bench and the first clock's period.
read_design() {
    python3 -c 'import json, sys; design = json.load(open("design.json")); print(eval(sys.argv[1]))' "$1"
}
top=$(read_design 'design["top"]') || exit 1
rtl_files=$(read_design '" ".join(design["files"])') || exit 1
bench_top=$(read_design 'design["bench"]["top"]') || exit 1
bench_files=$(read_design '" ".join(design["bench"]["files"])') || exit 1
period_ns=$(read_design 'design["clocks"][0]["period_ns"]') || exit 1
top_file=$(for file in $rtl_files; do [ "$(basename "$file" .v)" = "$top" ] && echo "$file"; done)
if [ -z "$top_file" ]; then
    echo "lanes_variants: no file of the top $top among the RTL files"
    exit 1
fi

mkdir -p "$out_dir"
out_dir=$(cd "$out_dir" && pwd)
summary=()
passed=0
failed=0

for lanes in $lanes_values; do
    variant=$out_dir/lanes$lanes
    rm -rf "$variant"
    mkdir -p "$variant/rtl"

    # RTL copy with the top's LANES default changed
    for file in $rtl_files; do
        cp "$file" "$variant/rtl/"
    done
    copy=$variant/rtl/$(basename "$top_file")
    sed -i -E "s/^( *parameter +LANES *= *)[0-9]+/\1$lanes/" "$copy"
    if [ "$(diff "$top_file" "$copy" | grep -c '^>')" -ne 1 ] || ! grep -qE "^ *parameter +LANES *= *$lanes\b" "$copy"; then
        echo "lanes_variants: the LANES default of $top_file was not changed to $lanes"
        failed=$((failed + 1))
        continue
    fi

    # The kit's model of the clock gate cell is a table primitive, which
    # Verilator cannot read, so the RTL gets this one.
    cat > "$variant/icg_cell.v" <<'EOF'
module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    reg open;

    always_latch begin
        if (!CLK) begin
            open = ENA | SE;
        end
    end

    assign GCLK = CLK & open;
endmodule
EOF

    # Build
    copies=$(for file in $rtl_files; do echo "$variant/rtl/$(basename "$file")"; done)
    start=$SECONDS
    # Unoptimized C++ builds in under two minutes instead of a quarter of
    # an hour, and the runs take seconds either way.
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --x-initial unique --x-assign unique --top-module "$bench_top" -j "$threads" \
            --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
            --Mdir "$variant/obj" -o bench \
            tb/models/*.v "$variant/icg_cell.v" $copies $bench_files > "$variant/build.log" 2>&1; then
        echo "lanes_variants: LANES = $lanes does not build, see $variant/build.log"
        failed=$((failed + 1))
        continue
    fi
    echo "lanes_variants: LANES = $lanes built in $((SECONDS - start)) s"

    # Runs, from the project root as in sign-off, with the period added last
    for run in $runs; do
        log=$variant/$run.log
        start=$SECONDS
        status=0
        timeout "$run_limit" "$variant/obj/bench" +verilator+seed+1 "+test=$run" "+lanes=$lanes" \
            "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
        seconds=$((SECONDS - start))
        if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" \
                && ! grep -qE '^%Error|Assertion failed' "$log"; then
            result=PASS
            passed=$((passed + 1))
        else
            result=FAIL
            failed=$((failed + 1))
            first=$(grep -m1 -E '^error:|^%Error|Assertion failed' "$log")
            echo "lanes_variants: LANES = $lanes $run: exit $status, first error: ${first:-none printed}"
        fi
        summary+=("$(printf 'LANES %s  %-8s %s %5d s  %s' "$lanes" "$run" "$result" "$seconds" \
            "$(grep -m1 '^summary: test' "$log" | sed 's/^summary: test [^,]*, //')")")
    done
done

echo
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
