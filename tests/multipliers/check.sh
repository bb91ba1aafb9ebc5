#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

OUT=${OUT:-build/multipliers}
THREADS=${THREADS:-2}
LIMIT=${LIMIT:-600}
GATE_RTL=${GATE_RTL:-rtl/arithmetic_pkg.sv rtl/partial_products.sv rtl/square_products.sv rtl/carry_save_adder.sv}
HERE=tests/multipliers
REFERENCE=$HERE/reference
GOLD="$REFERENCE/partial_products.sv $REFERENCE/carry_save_adder.sv $REFERENCE/configurations.sv"
GATE="$GATE_RTL $HERE/configurations.sv"

mkdir -p "$OUT"
for tool in yosys gcc iverilog vvp timeout; do
    command -v $tool >/dev/null || { echo "multipliers: FAIL, $tool is missing"; exit 1; }
done
gcc -O3 -Wall -pthread -o "$OUT/exhaustive" $HERE/exhaustive.c || { echo "multipliers: FAIL, exhaustive.c does not build"; exit 1; }

passed=0
failed=0

# carry-save trees
# A tree keeps the sum of its rows if each 3:2 group does, since the other rows only move.
# The group is proved by SAT on the module itself, for every width in use, and the present
# module must be release 1.3's, so that its levels are built the same way.
tree_started=$SECONDS
adder=$(printf '%s\n' $GATE_RTL | grep '/carry_save_adder\.sv$' || true)
problems=""
for width in 26 28 29 30; do
    for file in $REFERENCE/carry_save_adder.sv $adder; do
        log="$OUT/group_$(basename "$(dirname "$file")")_$width.log"
        if ! WIDTH=$width ADDER=$file yosys -q -l "$log" -c $HERE/group.tcl > /dev/null 2>&1 ||
            ! grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
            problems="$problems; 3:2 group of $file not proved at width $width"
        fi
    done
done

# attributes such as keep_hierarchy are not compared, since they leave the function alone
if [ -z "$adder" ]; then
    problems="$problems; no carry_save_adder.sv given"
elif ! diff -q <(grep -v '^(\*.*\*)$' "$adder") $REFERENCE/carry_save_adder.sv > /dev/null; then
    problems="$problems; $adder differs from release 1.3's, so its levels must be shown to keep the sum again"
fi

if [ -z "$problems" ]; then
    tree_result=pass
    note="3:2 group proved at widths 26, 28, 29 and 30, module as in release 1.3"
else
    tree_result=FAIL
    note=${problems#; }
fi
printf '%-18s %-5s %s (%d s)\n' carry_save_adder $tree_result "$note" $((SECONDS - tree_started))

# wiring
# The present configurations must be the units' own: the operands are forced inside each
# unit and the sum of its tree compared with the configuration's on random draws.
wiring_started=$SECONDS
sources="$GATE_RTL"
for file in rtl/*.sv; do
    printf '%s\n' $GATE_RTL | grep -q "/$(basename "$file")\$" || sources="$sources $file"
done
# the units' register clock gates instantiate the kit's gate cell
sources="$sources tb/models/ICGx1_ASAP7_75t_R.v"
if iverilog -g2012 -s wiring -o "$OUT/wiring.vvp" $sources $HERE/configurations.sv $HERE/wiring.sv > "$OUT/wiring.log" 2>&1 &&
    timeout $LIMIT vvp -n "$OUT/wiring.vvp" >> "$OUT/wiring.log" 2>&1 && grep -q "^wiring: pass" "$OUT/wiring.log"; then
    wiring_result=pass
    passed=$((passed + 1))
    note=$(sed -n 's/^wiring: pass, //p' "$OUT/wiring.log")
else
    wiring_result=FAIL
    failed=$((failed + 1))
    note=$(grep -m3 "^wiring: \|error" "$OUT/wiring.log" | sed 's/^wiring: //' | paste -sd ';' - | sed 's/;/; /g')
    note=${note:-no result, see $OUT/wiring.log}
fi
printf '%-18s %-5s %s (%d s)\n' wiring $wiring_result "$note" $((SECONDS - wiring_started))

# configurations: name, then the ports counted through in each part, the others held at zero
# Parts split a configuration only between products that feed disjoint rows of one tree,
# so the parts add up to the whole through the tree's sum.
configurations=(
    "iq_real weight_real,y_i weight_imag,y_q"
    "iq_imag weight_imag,y_i weight_real,y_q"
    "iq_difference all"
    "iq_product all"
    "nco_real cosine,cosine_negative,z_i sine,sine_negative,z_q"
    "nco_imag cosine,cosine_negative,z_q sine_negated,sine_negative,z_i"
    "gain_scale all"
    "power_squares all"
)

for entry in "${configurations[@]}"; do
    read -r name parts <<< "$entry"
    if [ -n "${ONLY:-}" ] && ! printf '%s\n' $ONLY | grep -qx "$name"; then
        continue
    fi
    started=$SECONDS
    result=pass
    note=""
    if ! TOP=$name GOLD="$GOLD" GATE="$GATE" AIGER="$OUT/$name.aig" MAP="$OUT/$name.map" \
        yosys -q -l "$OUT/$name.log" -c $HERE/miter.tcl > /dev/null 2>&1; then
        result=FAIL
        note="miter not built, see $OUT/$name.log"
    else
        for counted in $parts; do
            remaining=$((LIMIT - (SECONDS - started)))
            [ $remaining -lt 1 ] && remaining=1
            report="$OUT/$name.$counted.txt"
            list=$counted
            [ $counted = all ] && list=""
            timeout $remaining "$OUT/exhaustive" "$OUT/$name.aig" "$OUT/$name.map" "$THREADS" $list > "$report" 2>&1
            status=$?
            if [ $status -eq 124 ]; then
                result=FAIL
                note="$note; $counted not proved within $LIMIT s"
                break
            elif [ $status -ne 0 ]; then
                result=FAIL
                note="$note; $counted $(head -1 "$report")"
            else
                note="$note; $counted $(sed -n 's/^equal for all \(2^[0-9]*\) values.*/\1 values equal/p' "$report")"
            fi
        done
        if [ "$parts" != all ] && [ $tree_result != pass ]; then
            result=FAIL
            note="$note; parts add up only through a proved tree"
        fi
    fi
    if [ $result = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    printf '%-18s %-5s %s (%d s)\n' "$name" $result "${note#; }" $((SECONDS - started))
done

if [ $failed -eq 0 ]; then
    echo "multipliers: pass, every configuration bit-exact with release 1.3 and wired as in its unit"
else
    echo "multipliers: FAIL, $failed of $((passed + failed)) checks not passed"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
