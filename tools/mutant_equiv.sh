#!/usr/bin/env bash
# Equivalence of a changed RTL copy with the RTL
#
# usage: mutant_equiv.sh OUT_DIR TOP "LIBS" "REFERENCE_RTL" "CHANGED_RTL"
set -uo pipefail

synth_exe=${SYNTH_EXE:-gatesyn}
equiv_exe=${EQUIV_EXE:-eqcheck}
out=$1
top=$2
libs=$3
reference_rtl=$4
changed_rtl=$5
budget=${MUTANT_EQUIV_BUDGET:-1200}

# End with the verdict as the last line and its own exit status
verdict() {
    echo "mutant-equiv: $1"
    case $1 in
        EQUAL) exit 0 ;;
        DIFFERS) exit 1 ;;
        UNDECIDED) exit 2 ;;
        *) exit 3 ;;
    esac
}

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below.
mkdir -p "$out/in" || verdict ERROR
out=$(realpath "$out")
cd "$out" || verdict ERROR
rm -f in/* report.json eqcheck.log eqcheck.out

lib_args=()
lib_list=()
for lib in $libs; do
    lib=$(realpath "$lib") || verdict ERROR
    lib_args+=(--lib "$lib")
    lib_list+=("'$lib'")
done
parameter_args=()
for parameter in ${MUTANT_EQUIV_PARAMETERS:-}; do
    parameter_args+=(-G "$parameter")
done

# Write the word-level reference of each copy
for side in reference changed; do
    files=$reference_rtl
    [ "$side" = changed ] && files=$changed_rtl
    echo "mutant-equiv: writing the $side copy of $top at word level"
    # shellcheck disable=SC2086
    "$synth_exe" ref --top "$top" "${lib_args[@]}" "${parameter_args[@]}" --findings "in/$side.found" \
        -o "in/${side}_words.v" $files > "${side}_ref.log" 2>&1 || { tail -20 "${side}_ref.log"; verdict ERROR; }
done

# Lower both to gates the same way. An x of the text (an index past the end
# of an array) reads as 0 in both, because the checker takes no x in the
# second design.
for side in reference changed; do
    yosys -q -l "${side}_lower.log" -p "read_liberty -lib ${libs}; read_verilog -icells in/${side}_words.v; \
        hierarchy -top $top; techmap; setundef -zero; opt_clean; write_verilog -noexpr -noattr in/$side.v" \
        > /dev/null 2>&1 || { tail -20 "${side}_lower.log"; verdict ERROR; }
done
if cmp -s in/reference.v in/changed.v; then
    echo "mutant-equiv: the two copies lower to the same netlist"
    verdict ERROR
fi

list() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local joined
    joined=$(IFS=,; echo "${items[*]}")
    echo "[${joined//,/, }]"
}

map() {
    local items=()
    for item in "$@"; do
        items+=("${item%%=*}: ${item#*=}")
    done
    local joined
    joined=$(IFS=,; echo "${items[*]}")
    echo "{${joined//,/, }}"
}

resets=()
for reset in ${MUTANT_EQUIV_RESETS:-}; do
    resets+=("$reset=0")
done
read -r -a clocks <<< "${MUTANT_EQUIV_CLOCKS:-clk}"
read -r -a constants <<< "${MUTANT_EQUIV_CONSTANTS:-}"
lib_yaml=$(IFS=,; echo "${lib_list[*]}")

# Both designs start from a reset held four ticks, after which every input
# is free, the resets too. A register without a reset powers up alike in both
# copies, as in one chip with one gate changed. A clear that ends on a clock
# edge is taken as settled, which the timing checks of recovery and removal
# cover.
{
    echo "input_paths:"
    echo "  - ['in/reference.v']"
    echo "  - ['in/changed.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${lib_yaml//,/, }]"
    echo "mode: reset"
    echo "reset: $(map "${resets[@]}")"
    echo "reset_cycles: 4"
    echo "fine_cells: both"
    echo "clock: $(list "${clocks[@]}")"
    [ "${#clocks[@]}" -gt 1 ] && echo "control_rule: off"
    [ "${#constants[@]}" -gt 0 ] && echo "constants: $(map "${constants[@]}")"
    echo "unset_registers: coupled"
    echo "race: hold"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "budget_wall_s: $budget"
    echo "threads: ${MUTANT_EQUIV_THREADS:-4}"
} > job.yaml

echo "mutant-equiv: proving $top of the changed copy against the RTL (budget $budget s)"
start=$(date +%s)
"$equiv_exe" --config job.yaml > eqcheck.out 2>&1
status=$?
grep -v "the search is at work" eqcheck.out | grep -E "diagnosis|Verdict" | cut -c1-300 | tail -6
echo "mutant-equiv: $(( $(date +%s) - start )) s, report in $out/report.json"
case $status in
    0) verdict EQUAL ;;
    1) verdict DIFFERS ;;
    2) verdict UNDECIDED ;;
    *) verdict ERROR ;;
esac
