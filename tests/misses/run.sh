#!/usr/bin/env bash
# ======================================================================
# run.sh
# Listed bench misses, each of which must still fail
# ======================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

list=${1:-tests/misses/list}
out_dir=build/checks/misses/$(basename "$list" .list)

fail() {
    echo "MISSES FAIL: $*"
    exit 1
}

[[ -f $list ]] || fail "missing list $list"
command -v verilator >/dev/null || fail "verilator is not installed"

# ----------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------
# The same sources as the sign-off bench, with the clock gate's model
# that the scan shift uses.
mapfile -t sources < <(python3 - <<'PY'
import json
design = json.load(open("designs/wla_top.json"))
for path in design["files"] + design["bench"]["files"]:
    print(path)
PY
)
models=(tb/models/*.sv tests/scan/wla_scan_icg.v)

rm -rf "$out_dir"
mkdir -p "$out_dir"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$out_dir/obj" --top-module wla_tb -o bench -j 3 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    -Irtl/lib -Irtl/simd -Irtl/top -Itb "${models[@]}" "${sources[@]}" \
    > "$out_dir/build.log" 2>&1 || { tail -20 "$out_dir/build.log"; fail "bench build"; }

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
# A row is: plusargs | message the miss prints | reason
count=0
while IFS='|' read -r plusargs message reason; do
    plusargs=$(echo "$plusargs" | xargs)
    message=$(echo "$message" | xargs)
    [[ -z $plusargs || $plusargs == \#* ]] && continue
    [[ -n $message ]] || fail "row '$plusargs' gives no message"
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log=$out_dir/$name.log

    status=0
    timeout 300 "$out_dir/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 \
        $plusargs +period_ns=1.111 > "$log" 2>&1 || status=$?

    # Verilator's own report lines start with a dash
    last=$(grep -v '^- ' "$log" | tail -1 || true)
    if [[ $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
        fail "$name passes now: fix the listed row in $list"
    fi
    grep -qF -- "$message" "$log" \
        || fail "$name failed (exit $status) without '$message', see $log"
    echo "LISTED MISS $name: $(grep -m1 -F -- "$message" "$log" | xargs)"
    count=$((count + 1))
done < "$list"

if ((count == 0)); then
    echo "MISSES: none listed"
else
    echo "MISSES: $count listed, each still failing as listed"
fi
