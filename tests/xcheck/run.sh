#!/usr/bin/env bash
# ======================================================================
# run.sh
# Four-state simulation of the top level after reset
# ======================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

mode=${1:-rtl}
case $mode in
    rtl|broken) ;;
    *) echo "usage: $0 [rtl|broken]" >&2; exit 2 ;;
esac

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
patch_file=tests/xcheck/no_credit_reset.patch
bench=tests/xcheck/wla_xcheck_tb.sv
out_dir=build/checks/xcheck/$mode

fail() {
    echo "XCHECK FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
for file in "$kit_model" "$bench" "$patch_file"; do
    [[ -f $file ]] || fail "missing input $file"
done

rm -rf "$out_dir"
mkdir -p "$out_dir"

rtl_root=.
if [[ $mode == broken ]]; then
    rtl_root=$out_dir
    cp -r rtl "$out_dir/rtl"
    echo "+ patch -p1 -d $out_dir < $patch_file"
    patch -p1 -d "$out_dir" < "$patch_file" || fail "$patch_file does not apply"
fi

sources=()
for group in "$rtl_root"/rtl/lib "$rtl_root"/rtl/simd "$rtl_root"/rtl/top tb/models; do
    files=("$group"/*.sv)
    [[ -f ${files[0]} ]] || fail "no sources in $group"
    sources+=("${files[@]}")
done

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------
# The kit model of the clock gate is read in place. Icarus prints "sorry"
# notes for its specify block and for some always_comb selects, which
# leave the function unchanged.
build_command=(iverilog -g2012 -o "$out_dir/xcheck.vvp" -s wla_xcheck_tb
               "$bench" "${sources[@]}" "$kit_model")
echo "+ ${build_command[*]}"
"${build_command[@]}" > "$out_dir/build.log" 2>&1 || {
    grep -v "sorry:" "$out_dir/build.log" | tail -20
    fail "iverilog stopped, see $out_dir/build.log"
}
if grep -E "error|Error" "$out_dir/build.log"; then
    fail "iverilog reported errors, see $out_dir/build.log"
fi

run_command=(vvp -n "$out_dir/xcheck.vvp")
echo "+ ${run_command[*]} > $out_dir/xcheck.log"
status=0
"${run_command[@]}" > "$out_dir/xcheck.log" 2>&1 || status=$?
grep -E "^(ERROR|XCHECK|checked)" "$out_dir/xcheck.log" | head -24 || true
verdict=$(grep -E "^XCHECK (PASS|FAIL)" "$out_dir/xcheck.log" | tail -1 || true)

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
if [[ $mode == rtl ]]; then
    [[ $status -eq 0 && $verdict == "XCHECK PASS" ]] \
        || fail "the RTL shows unknown control outputs or did not finish (exit $status)"
    echo "XCHECK PASS: $out_dir/xcheck.log"
    exit 0
fi

# The broken copy must run to its end and be caught by the X check
if [[ $status -ne 0 && $verdict == "XCHECK FAIL"* ]] && grep -q "^ERROR.* is x" "$out_dir/xcheck.log"; then
    echo "XCHECK SELF-TEST PASS: the copy without the credit reset fails, as it must"
    exit 0
fi
fail "the copy without the credit reset was not caught (exit $status)"
