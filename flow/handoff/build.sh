#!/usr/bin/env bash
# hand-off views from the final database, each read back in a fresh session
set -uo pipefail
cd "$(dirname "$0")/../.."

ODB=$(realpath -e "${HANDOFF_ODB:?}") || exit 1
GDS=$(realpath -e "${HANDOFF_GDS:?}") || exit 1
SPEF=$(realpath -e "${HANDOFF_SPEF:?}") || exit 1
OUT=${HANDOFF:?}
OPENROAD=${OPENROAD:-openroad}
STA=${STA:-sta}
PYTHON=${PYTHON:-python3}
PYTHON_EXE=${PYTHON_EXE:-python3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export RXDFE_ROOT=$PWD
HERE=flow/handoff

rm -rf "$OUT"
mkdir -p "$OUT/work" "$OUT/logs"
OUT=$(realpath "$OUT")
LOGS=$OUT/logs

passed=0
failed=0
failures=""

# Runs one step with its output in its own log and reports its time.
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "$name: passed in $((SECONDS - started)) s"
        grep -E "^(pass|FAIL|note|[a-z ]+ read back|tables|fakeram|netlists|model constraints|capture band|scan chains)" \
            "$LOGS/$name.log" | sed 's/^/  /'
        return 0
    fi
    echo "$name: FAILED in $((SECONDS - started)) s, see $LOGS/$name.log"
    grep -E "^(pass|FAIL|note|Error|\[ERROR)" "$LOGS/$name.log" | head -20 | sed 's/^/  /'
    return 1
}

# Runs two steps side by side, NAME COMMAND each, and counts both.
pair() {
    local jobs=() names=() job
    while [ $# -gt 0 ]; do
        names+=("$1")
        step "$1" "$2" > "$LOGS/$1.step" &
        jobs+=($!)
        shift 2
    done
    for job in "${!jobs[@]}"; do
        if wait "${jobs[$job]}"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures="$failures ${names[$job]}"
        fi
        cat "$LOGS/${names[$job]}.step"
    done
}

need() {
    local file
    for file in "$@"; do
        if [ ! -s "$file" ]; then
            echo "not run: $file is missing or empty"
            return 1
        fi
    done
}

openroad_run() {
    "$OPENROAD" -exit -no_init -threads 1 "$@"
}

sta_run() {
    "$STA" -no_init -exit "$@"
}

# parasitics
# The final stage extracted the same database with the same rules, so each corner's
# extraction must match its SPEF apart from the date.
extract() {
    local corner=$1 lower=${1,,}
    ODB=$ODB CORNER=$corner OUT=$OUT/rxdfe_$lower.spef openroad_run $HERE/extract.tcl || return 1
    need "$OUT/rxdfe_$lower.spef" || return 1
    if ! cmp -s <(grep -v '^\*DATE' "$OUT/rxdfe_$lower.spef") <(grep -v '^\*DATE' "$SPEF"); then
        echo "FAIL: the $corner extraction differs from $SPEF"
        return 1
    fi
    echo "pass: the $corner extraction equals $(basename "$SPEF") but for its date"
}
extract_ss() { extract SS; }
extract_ff() { extract FF; }

# constraints
write_sdc() {
    local mode=$1
    need "$OUT/rxdfe_ss.spef" "$OUT/rxdfe_ff.spef" || return 1
    ODB=$ODB SPEF_SS=$OUT/rxdfe_ss.spef SPEF_FF=$OUT/rxdfe_ff.spef SDC=$PWD/constraints/$mode.sdc \
        OUT=$OUT/rxdfe_$mode.sdc openroad_run $HERE/write_sdc.tcl
}
sdc_func() { write_sdc func; }
sdc_shift() { write_sdc shift; }

# timing models
write_liberty() {
    local corner=$1 lower=${1,,}
    need "$OUT/rxdfe_$lower.spef" "$OUT/rxdfe_func.sdc" || return 1
    ODB=$ODB CORNER=$corner SPEF=$OUT/rxdfe_$lower.spef SDC=$OUT/rxdfe_func.sdc \
        MODEL_SDC=$OUT/work/rxdfe_func_model_$lower.sdc OUT=$OUT/rxdfe_$lower.lib openroad_run $HERE/write_liberty.tcl
}
liberty_ss() { write_liberty SS; }
liberty_ff() { write_liberty FF; }

# abstract, netlists and pin table
layout() {
    ODB=$ODB OUT=$OUT openroad_run $HERE/write_layout.tcl
}

gds() {
    "$PYTHON_EXE" $HERE/merge_gds.py "$GDS" "$OUT/rxdfe.gds"
}

# The capture band script exits 1 on a miss too. The table is whole when it has every lane.
capture_band() {
    need "$OUT/rxdfe_ss.spef" || return 1
    "$PYTHON" scripts/capture_band.py "$ODB" "$OUT/capture_band" "$OUT/rxdfe_ss.spef"
    local lanes
    lanes=$(($(wc -l < "$OUT/capture_band/capture_band.csv" 2>/dev/null || echo 1) - 1))
    if [ "$lanes" -ne 52 ]; then
        echo "FAIL: the capture band table holds $lanes of 52 lanes"
        return 1
    fi
}

# The clock tree script exits 1 on a missed limit too. Its figures are whole when every
# clock has its line.
clock_tree() {
    local corner=$1 lower=${1,,} clocks
    need "$OUT/rxdfe_$lower.spef" || return 1
    ODB=$ODB SPEF=$OUT/rxdfe_$lower.spef CORNER=$corner openroad_run scripts/clock_tree.tcl \
        > "$OUT/clock_tree_$corner.txt" 2>&1
    grep -E "^(pass|FAIL|clock tree)" "$OUT/clock_tree_$corner.txt"
    clocks=$(grep -cE "^(core_clk|rxclk[0-3]) at $corner: [0-9]+ sinks \(" "$OUT/clock_tree_$corner.txt")
    if [ "$clocks" -ne 5 ]; then
        echo "FAIL: clock figures for $clocks of 5 clocks at $corner"
        return 1
    fi
}
clock_ss() { clock_tree SS; }
clock_ff() { clock_tree FF; }

# scan chains in shift order, traced on the database
scan_chains() {
    ODB=$ODB OUT=$OUT/rxdfe_scan_chains.txt openroad_run $HERE/write_scan_chains.tcl
}

# read-back
back_gds() {
    need "$OUT/rxdfe.gds" "$OUT/work/design.json" || return 1
    "$PYTHON_EXE" $HERE/read_back_gds.py "$OUT/rxdfe.gds" "$OUT/work/design.json"
}

back_lef() {
    need "$OUT/rxdfe.lef" "$OUT/pins.csv" || return 1
    LEF=$OUT/rxdfe.lef PINS=$OUT/pins.csv DESIGN=$OUT/work/design.json openroad_run $HERE/read_back_lef.tcl
}

back_netlist() {
    need "$OUT/$1" "$OUT/work/design.json" || return 1
    NETLIST=$OUT/$1 EXPECT=$2 DESIGN=$OUT/work/design.json openroad_run $HERE/read_back_netlist.tcl
}
back_logical() { back_netlist rxdfe.v logic; }
back_physical() { back_netlist rxdfe_physical.v instances; }

back_spef() {
    local corner=$1 lower=${1,,}
    need "$OUT/rxdfe.v" "$OUT/rxdfe_$lower.spef" || return 1
    CORNER=$corner NETLIST=$OUT/rxdfe.v SPEF=$OUT/rxdfe_$lower.spef REPORT=$OUT/work/annotation_$lower.txt \
        sta_run $HERE/read_back_spef.tcl
}
back_spef_ss() { back_spef SS; }
back_spef_ff() { back_spef FF; }

back_sdc() {
    need "$OUT/rxdfe.v" "$OUT/rxdfe_$1.sdc" || return 1
    MODE=$1 NETLIST=$OUT/rxdfe.v SDC=$OUT/rxdfe_$1.sdc sta_run $HERE/read_back_sdc.tcl
}
back_sdc_func() { back_sdc func; }
back_sdc_shift() { back_sdc shift; }

back_liberty() {
    local corner=$1 lower=${1,,}
    need "$OUT/rxdfe_$lower.lib" "$OUT/pins.csv" || return 1
    CORNER=$corner LIB=$OUT/rxdfe_$lower.lib PINS=$OUT/pins.csv sta_run $HERE/read_back_liberty.tcl
}
back_liberty_ss() { back_liberty SS; }
back_liberty_ff() { back_liberty FF; }

back_scan_chains() {
    need "$OUT/rxdfe.v" "$OUT/rxdfe_scan_chains.txt" || return 1
    NETLIST=$OUT/rxdfe.v CHAINS=$OUT/rxdfe_scan_chains.txt sta_run $HERE/read_back_scan_chains.tcl
}

tables() {
    "$PYTHON" $HERE/tables.py "$OUT" "${HANDOFF_RUN:-unnamed}"
}

main() {
    local started=$SECONDS
    echo "hand-off views of $ODB into $OUT"
    pair extract_ss extract_ss extract_ff extract_ff
    pair sdc_func sdc_func sdc_shift sdc_shift
    pair liberty_ss liberty_ss liberty_ff liberty_ff
    pair layout layout gds gds
    pair capture_band capture_band scan_chains scan_chains
    pair clock_ss clock_ss clock_ff clock_ff
    pair back_gds back_gds back_lef back_lef
    pair back_logical back_logical back_physical back_physical
    pair back_spef_ss back_spef_ss back_spef_ff back_spef_ff
    pair back_sdc_func back_sdc_func back_sdc_shift back_sdc_shift
    pair back_liberty_ss back_liberty_ss back_liberty_ff back_liberty_ff
    pair back_scan_chains back_scan_chains tables tables

    # summary
    echo
    {
        echo "hand-off views of $ODB"
        for view in rxdfe.gds rxdfe.lef rxdfe_ss.lib rxdfe_ff.lib rxdfe.v rxdfe_physical.v rxdfe_ss.spef \
            rxdfe_ff.spef rxdfe_func.sdc rxdfe_shift.sdc rxdfe_scan_chains.txt pins.csv \
            capture_band/capture_band.csv clock_tree_SS.txt clock_tree_FF.txt; do
            if [ -s "$OUT/$view" ]; then
                printf "%-32s %12d bytes\n" "$view" "$(stat -c %s "$OUT/$view")"
            else
                printf "%-32s missing or empty\n" "$view"
                failed=$((failed + 1))
                failures="$failures $view"
            fi
        done
        if [ -n "$failures" ]; then
            echo "failed:$failures"
        fi
        echo "$passed steps passed, $failed failed, in $((SECONDS - started)) s"
    } | tee "$OUT/handoff.txt"
    [ "$failed" -eq 0 ]
}

main "$@"
exit
