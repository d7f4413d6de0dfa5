#!/usr/bin/env bash
# ===========================================================================
# ci.sh : CI steps in order, with a count of passes and failures
# ===========================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

flow_target=${CI_FLOW_TARGET:-place}
make_command="${MAKE:-make} LAYOUT_STAGE=${CI_LAYOUT_STAGE:-place}"
log_dir=build/ci
mkdir -p "$log_dir"

steps=(
    "model-self-test        python3 model/windlass_model.py --self-test"
    "case-check             python3 model/make_cases.py --check"
    "signoff                signoff run signoff/windlass_tc.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 4"
    "flow                   $make_command $flow_target"
    "equiv                  $make_command equiv"
    "check-floorplan        $make_command check-floorplan"
    "check-floorplan-fails  $make_command check-floorplan-fails"
    "check-pins             $make_command check-pins"
    "check-pins-fails       $make_command check-pins-fails"
    "check-vt               $make_command check-vt"
    "four-state             $make_command four-state"
    "check-gating           $make_command check-gating"
    "check-gating-fails     $make_command check-gating-fails"
    "final                  $make_command final"
    "check-spares           $make_command check-spares"
    "check-spares-fails     $make_command check-spares-fails"
    "spare-reach            $make_command check-spare-reach"
    "spare-reach-fails      $make_command check-spare-reach-fails"
    "power                  signoff run signoff/windlass_tc.toml --only power --out build/signoff-power -j 4"
    "ir                     $make_command ir IR_POWER=build/signoff-power/power/instances.tsv"
    "ir-fails               $make_command ir-fails IR_POWER=build/signoff-power/power/instances.tsv"
    "readback-proof         $make_command check-readback-proof"
    "readback-proof-fails   $make_command check-readback-proof-fails"
    "lane-cut-proof         $make_command check-lane-cut-proof"
    "tag-hold-proof         $make_command check-tag-hold-proof"
    "tag-hold-proof-fails   $make_command check-tag-hold-proof-fails"
    "check-scan             $make_command check-scan"
    "check-scan-fails       $make_command check-scan-fails"
)

# Every step runs, whatever the ones before it gave.
passed=0
failed=0
summary=()
for step in "${steps[@]}"; do
    name=${step%% *}
    command=$(sed -E 's/^[^ ]+ +//' <<< "$step")
    echo "=== $name: $command"
    start=$SECONDS
    if bash -o pipefail -c "$command" 2>&1 | tee "$log_dir/$name.log"; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    summary+=("$(printf '%-22s %s %6d s' "$name" "$result" $((SECONDS - start)))")
    echo "=== $name: $result"
done

echo
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
