#!/usr/bin/env bash
# each named step is run, counted and reported, and any failure fails the run at the end
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/rxdfe}
CHECKS=${CHECKS:-$BUILD/checks}
CHECK_ODB=${CHECK_ODB:-$BUILD/6_final.odb}
CHECK_SPEF=${CHECK_SPEF-$BUILD/6_final.spef}
FLOORPLAN_ODB=${FLOORPLAN_ODB:-$BUILD/floorplan.odb}
OPENROAD=${OPENROAD:-openroad}
PYTHON=${PYTHON:-python3}
THREADS=${THREADS:-2}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

passed=0
failed=0
failures=""
mkdir -p "$CHECKS"

step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "$name: started"
    if "$@" > "$CHECKS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "$name: passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "$name: FAILED in $((SECONDS - started)) s, see $CHECKS/$name.log"
    fi
    grep -E "^(pass|FAIL|SIGNOFF|capture band|clock tree|core_clk at|rxclk. at|vt share|cells|utilization|chain [0-9]+:|scan shift|scan chains|four state)" \
        "$CHECKS/$name.log" | sed 's/^/  /'
}

not_run() {
    failed=$((failed + 1))
    failures="$failures $1"
    echo "$1: FAILED, not run because $2"
}

# flow and sign-off
final() {
    make --no-print-directory final NUM_CORES="${NUM_CORES:?}"
}

# signoff exits 0 on PARTIAL as well, so the verdict line is read. --record writes
# runs/signoff.csv.
run_signoff() {
    signoff run "${SIGNOFF_CONFIG:?}" -j "${SIGNOFF_JOBS:?}" --record --out "${SIGNOFF_OUT:?}"
    grep -E "^SIGNOFF " "$CHECKS/signoff.log" | tail -1 | grep -Eq "^SIGNOFF (PASS|OPEN) "
}

# own checks
capture_band() {
    "$PYTHON" scripts/capture_band.py "$CHECK_ODB" "$CHECKS/capture_band" ${CHECK_SPEF:+"$CHECK_SPEF"}
}

clock_tree() {
    local corner
    local jobs=()
    local status=0
    for corner in SS FF; do
        ODB=$CHECK_ODB SPEF=$CHECK_SPEF CORNER=$corner "$OPENROAD" -exit -no_init -threads 1 scripts/clock_tree.tcl \
            > "$CHECKS/clock_tree_$corner.txt" 2>&1 &
        jobs+=($!)
    done
    for job in "${jobs[@]}"; do
        wait "$job" || status=1
    done
    cat "$CHECKS/clock_tree_SS.txt" "$CHECKS/clock_tree_FF.txt"
    return $status
}

vt_share() {
    ODB=$CHECK_ODB FLOORPLAN_ODB=$FLOORPLAN_ODB "$OPENROAD" -exit -no_init -threads 1 scripts/vt_share.tcl
}

scan_shift() {
    THREADS=$THREADS "$PYTHON" scripts/scan_shift.py "$CHECK_ODB" "$CHECKS/scan_shift"
}

four_state() {
    THREADS=$THREADS "$PYTHON" scripts/four_state.py "$CHECKS/four_state"
}

# The steps run from a function, so that the whole file is read before the first one starts
# and an edit during a long run cannot change it.
main() {
    echo "checks on $CHECK_ODB${CHECK_SPEF:+ with $CHECK_SPEF}, results in $CHECKS"
    fresh=1
    for name in "$@"; do
        case $name in
            final)
                before=$failed
                step final final
                # A failed final stage may have left the previous run's database in place.
                if [ "$failed" -gt "$before" ] && { [ ! -f "$CHECK_ODB" ] || [ "$CHECK_ODB" -ot "$BUILD/eco.odb" ]; }; then
                    fresh=0
                fi
                ;;
            signoff | capture_band | clock_tree | vt_share | scan_shift)
                action=$name
                [ "$name" = signoff ] && action=run_signoff
                if [ "$fresh" -eq 1 ]; then
                    step "$name" "$action"
                else
                    not_run "$name" "the final stage wrote no new database"
                fi
                ;;
            four_state)
                step four_state four_state
                ;;
            *)
                echo "unknown step $name"
                exit 2
                ;;
        esac
    done

    # summary
    echo
    if [ -f "$CHECKS/signoff.log" ] && [[ " $* " == *" signoff "* ]]; then
        grep -E "^(PASS|FAIL|OPEN|N/A)|^ +(fail|note)|^figures|^SIGNOFF" "$CHECKS/signoff.log"
    fi
    if [ -f signoff/pending ]; then
        awk '!/^[[:space:]]*(#|$)/ && $1 !~ /:/ { print "open own item: " $0 }' signoff/pending
    fi
    if [ -n "$failures" ]; then
        echo "failed:$failures"
    fi
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

main "$@"
exit
