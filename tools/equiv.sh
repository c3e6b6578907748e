#!/usr/bin/env bash
# Equivalence of one netlist of the flow with the RTL: tools/equiv.sh REVISION NETLIST [plant]
set -uo pipefail

revision=$1
netlist=$2
plant=${3:-}

fail() {
    echo "FAIL equivalence $revision: $*"
    echo "0 passed, 1 failed"
    exit 1
}

# Folders
# The checker refuses a path through a symbolic link, and build/ is one, so every path is resolved first.
build=$(mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd -P)
stages=$build/$revision/synth/stages
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -d "$stages" ] || fail "no synthesis stages in $stages"
name=$(basename "$netlist")
name=${name%.*}
if [ -n "$plant" ]; then
    name=planted_$name
fi
work=$build/equiv/$revision/$name
rm -rf "$work"
mkdir -p "$work/in"

# Netlist of a placed or routed stage
source=$netlist
if [[ $netlist == *.def ]]; then
    written=$build/equiv/$revision/$name.v
    DEF_FILE=$netlist NETLIST_FILE=$written laypnr -threads 8 -no_splash -exit tests/scan/write_netlist.tcl \
        > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; fail "no netlist written from $netlist"; }
    netlist=$written
fi

# Reference
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
libraries=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib")
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/puu_$revision.json'))['files']))") \
    || fail "no file list for $revision"
library_args=()
for library in "${libraries[@]}"; do
    library_args+=(--lib "$library")
done
gatesyn ref --top puu "${library_args[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; fail "no reference"; }

# Netlist copy without the scan outputs
plant_args=()
if [ -n "$plant" ]; then
    plant_args=(--plant sg13g2_nand2_1 sg13g2_nor2_1)
fi
python3 tools/equiv_netlist.py "$netlist" "$work/in/net.v" --drop-output scan_out "${plant_args[@]}" \
    || fail "no copy of $netlist"

# Job
quoted=$(printf "'%s', " "${libraries[@]}")
sed -e "s#@LIBRARIES@#${quoted%, }#" -e "s#@STAGES@#$stages#" tools/equiv_job.yaml > "$work/job.yaml"

# Proof
echo "proving $source against the RTL of $revision in $work"
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
echo "runtime_s $(( $(date +%s) - start ))" | tee -a "$work/run.log"
grep -E 'Verdict:|diagnosis: suspect' "$work/run.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-600

# Only exit 0 is a proof. Exit 2 (no answer) can hide a real difference, so it fails like 1.
if [ -z "$plant" ]; then
    [ $status -eq 0 ] || fail "exit $status, see $work/run.log"
    echo "PASS equivalence $revision: $source"
    echo "1 passed, 0 failed"
elif [ $status -eq 1 ]; then
    echo "selftest: 1 passed, 0 failed"
else
    echo "selftest: 0 passed, 1 failed"
    exit 1
fi
