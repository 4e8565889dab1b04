#!/usr/bin/env bash
# ======================================================================
# run.sh
# Reset-domain crossing check of the top level
# ======================================================================
set -euo pipefail

usage() {
    echo "usage: $0 [broken | SOURCE_ROOT]" >&2
    exit 2
}

mode=rtl
source_root=
case ${1:-} in
    "")     ;;
    broken) mode=broken ;;
    -*)     usage ;;
    *)      mode=tree
            source_root=$(cd "$1" && pwd) || usage ;;
esac
[[ $# -le 1 ]] || usage

cd "$(dirname "$0")/../.."
repository=$(pwd)
source_root=${source_root:-$repository}

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
patch_file=tests/resets/direct_reset.patch
elaborate=tests/resets/elaborate.tcl
checker=tests/resets/check_resets.py
out_dir=build/resets/$mode
if [[ $mode == tree ]]; then
    out_dir=build/resets/tree_$(basename "$(dirname "$source_root")")_$(basename "$source_root")
fi

fail() {
    echo "RESET CHECK FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
command -v yosys > /dev/null || fail "yosys is not installed"
for file in "$patch_file" "$elaborate" "$checker" "$source_root/designs/wla_top.json"; do
    [[ -f $file ]] || fail "missing input $file"
done

rm -rf "$out_dir"
mkdir -p "$out_dir"

if [[ $mode == broken ]]; then
    source_root=$repository/$out_dir/src
    mkdir -p "$source_root"
    cp -r rtl designs "$source_root/"
    echo "+ patch -p1 -d $source_root < $patch_file"
    patch -p1 -d "$source_root" --batch --forward --fuzz=0 < "$patch_file" > "$out_dir/patch.log" 2>&1 \
        || { cat "$out_dir/patch.log"; fail "$patch_file does not apply"; }
fi

# ----------------------------------------------------------------------
# Elaborate and check
# ----------------------------------------------------------------------
netlist=$repository/$out_dir/wla_top.json
echo "+ yosys -q -l $out_dir/yosys.log -c $elaborate (sources in $source_root)"
SOURCE_ROOT=$source_root JSON_OUT=$netlist yosys -q -l "$out_dir/yosys.log" -c "$elaborate" \
    > "$out_dir/yosys.out" 2>&1 || {
    grep -E "ERROR|error" "$out_dir/yosys.log" | head -20 || tail -20 "$out_dir/yosys.out"
    fail "yosys stopped, see $out_dir/yosys.log"
}

echo "+ python3 $checker --list $out_dir/wla_top.json > $out_dir/check.log"
status=0
python3 "$checker" --list "$netlist" > "$out_dir/check.log" 2>&1 || status=$?
grep -vE "^(RESET PIN|CLEARED|RE-TIMING|CLOCK GATE) " "$out_dir/check.log" || true
verdict=$(grep -E "^RESET CHECK (PASS|FAIL)" "$out_dir/check.log" | tail -1 || true)

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
if [[ $mode != broken ]]; then
    [[ $status -eq 0 && $verdict == "RESET CHECK PASS" ]] || exit 1
    exit 0
fi

# The patched copy must fail with a count of endpoints rather than a parse
# problem, and name the descriptor memory's enable and write, the read data
# register and the acknowledge.
[[ $status -ne 0 && $verdict =~ ^"RESET CHECK FAIL: "[0-9]+" endpoints"$ ]] \
    || fail "the copy with the direct core reset was not caught (exit $status, ${verdict:-no verdict})"
for expected in "u_dispatch.u_descriptors.u_macro pin ce_in" \
                "u_dispatch.u_descriptors.u_macro pin we_in" \
                "u_csr.cross_read_data_q pin EN" \
                "u_csr.core_ack_q pin"; do
    grep -q "^FAIL core_reset_n -> $expected" "$out_dir/check.log" \
        || fail "the copy with the direct core reset does not fail at $expected"
done
echo "RESET CHECK SELF-TEST PASS: the copy with the direct core reset fails, as it must"
