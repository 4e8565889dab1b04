#!/usr/bin/env bash
# ======================================================================
# run.sh
# Scan shift simulation of a placed, stitched netlist
# ======================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: $0 wla_simd|wla_top [--broken] [--netlist FILE] [--partition FILE]" >&2
    exit 2
}

level=${1:-}
[[ $level == wla_simd || $level == wla_top ]] || usage
shift

mode=normal
netlist=build/$level/3_place.v
partition_netlist=build/wla_simd/3_place.v
while [[ $# -gt 0 ]]; do
    case $1 in
        --broken)    mode=broken ;;
        --netlist)   netlist=${2:?}; shift ;;
        --partition) partition_netlist=${2:?}; shift ;;
        *)           usage ;;
    esac
    shift
done

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
bench=tests/scan/wla_scan_tb.sv
icg_models=tests/scan/wla_scan_icg.v
out_dir=build/checks/scan/run_${level}_$mode

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
netlists=("$netlist")
if [[ $level == wla_top ]]; then
    netlists+=("$partition_netlist")
fi

liberty=()
for vt in LVT RVT SLVT; do
    liberty+=("$lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
              "$lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done

sram_models=(tb/models/*.sv)
shift_sdc=constraints/$level.shift.sdc
for file in "${netlists[@]}" "${liberty[@]}" "${sram_models[@]}" "$bench" "$icg_models" "$shift_sdc"; do
    [[ -f $file ]] || fail "missing input $file"
done

# Shift clock period in ps, the same for every clock of the level
periods=$(awk '$1 == "set" && $2 ~ /_period$/ {print $3}' "$shift_sdc" | sort -u)
[[ $periods =~ ^[0-9]+$ ]] || fail "$shift_sdc does not give one shift period (found: ${periods:-none})"
shift_period=$periods

rm -rf "$out_dir"
mkdir -p "$out_dir"

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------
# Functional models from the kit's Liberty. Yosys leaves out the clock
# gates, which have their own models in tests/scan.
cell_models=$out_dir/asap7_cells.v
cell_script=$out_dir/cells.ys
{
    printf 'read_liberty -ignore_miss_func %s\n' "${liberty[@]}"
    echo "write_verilog -noattr $cell_models"
} > "$cell_script"
echo "+ yosys -q -l $out_dir/cells.log -s $cell_script"
yosys -q -l "$out_dir/cells.log" -s "$cell_script" > /dev/null \
    || fail "yosys could not write the cell models, see $out_dir/cells.log"

# Tap and other physical-only cells are instantiated without pins
physical_models=$out_dir/physical_cells.v
{ grep -hoE '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);' "${netlists[@]}" || true; } | awk '{print $1}' | sort -u \
    | awk '{print "module " $1 "; endmodule"}' > "$physical_models"

# ----------------------------------------------------------------------
# Netlist under test
# ----------------------------------------------------------------------
# Spare flops (spare_*) have their inputs tied and sit on no chain
count_scan_flops() {
    { grep -E '^ *SDFH' "$1" || true; } | { grep -cvE '^ *SDFH[^ ]* +\\?spare_' || true; }
}

# The broken copy has the SI pin of its middle scan flop left open.
if [[ $mode == broken ]]; then
    broken_netlist=$out_dir/$(basename "$netlist" .v)_broken.v
    flops=$(count_scan_flops "$netlist")
    [[ $flops -gt 0 ]] || fail "no scan flop in $netlist"
    target=$(( (flops + 1) / 2 ))
    echo "+ opening the SI pin of scan flop $target of $flops in $broken_netlist"
    perl -pe 'if (/\.SI\((?!spare_)/ && ++$count == '"$target"') { s/\.SI\([^()]*\)/.SI()/ }' \
        "$netlist" > "$broken_netlist"
    cmp -s "$netlist" "$broken_netlist" && fail "the SI edit changed nothing"
    netlists[0]=$broken_netlist
fi

# Scan flops of the level, and of each partition that the top instantiates
scan_flops=$(count_scan_flops "${netlists[0]}")
[[ $scan_flops -gt 0 ]] || fail "no scan flop in ${netlists[0]}"
max_length=$scan_flops
defines=()
if [[ $level == wla_top ]]; then
    defines=(-DWLA_TOP_LEVEL)
    partitions=$(grep -cE '^ *wla_simd ' "${netlists[0]}" || true)
    partition_flops=$(count_scan_flops "$partition_netlist")
    echo "top: $scan_flops scan flops, $partitions partitions of $partition_flops"
    [[ $partitions -eq 4 ]] || fail "the top netlist has $partitions partitions, not 4"
    [[ $partition_flops -gt 0 ]] || fail "no scan flop in $partition_netlist"
    scan_flops=$(( scan_flops + partitions * partition_flops ))
    max_length=$(( max_length > partition_flops ? max_length : partition_flops ))
fi

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------
build_command=(iverilog -g2012 -o "$out_dir/scan.vvp" -s wla_scan_tb "${defines[@]}"
               "$bench" "$icg_models" "$cell_models" "$physical_models" "${sram_models[@]}"
               "${netlists[@]}")
echo "+ ${build_command[*]}"
"${build_command[@]}" > "$out_dir/build.log" 2>&1 || {
    tail -20 "$out_dir/build.log"
    fail "iverilog stopped, see $out_dir/build.log"
}

run_command=(vvp -n "$out_dir/scan.vvp" +scan_flops=$scan_flops +max_length=$max_length
             +period_ps=$shift_period)
echo "+ ${run_command[*]} > $out_dir/scan.log"
status=0
"${run_command[@]}" > "$out_dir/scan.log" 2>&1 || status=$?
grep -E '^( *[0-9]+ |chain|total|ERROR|SCAN)' "$out_dir/scan.log" | head -40 || true
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$out_dir/scan.log" | tail -1 || true)

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
if [[ $mode == normal ]]; then
    [[ $status -eq 0 && $verdict == "SCAN PASS" ]] \
        || fail "$level chains do not shift (exit $status), see $out_dir/scan.log"
    echo "SCAN PASS: $level, $out_dir/scan.log"
    exit 0
fi

# The open SI must leave its chain unknown, and the run must end normally
if [[ $status -ne 0 && $verdict == "SCAN FAIL"* ]] && grep -q "^ERROR: chain .* is still x" "$out_dir/scan.log"; then
    echo "SCAN SELF-TEST PASS: the $level netlist with an open SI fails, as it must"
    exit 0
fi
fail "the $level netlist with an open SI was not caught (exit $status)"
