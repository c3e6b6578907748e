#!/usr/bin/env bash
# The low-power patch's visited flags against the released module: tools/equiv_patch.sh [plant]
# The patched module, synthesized with its clock gates, is proved equal to the released module after a reset,
# with scan_en held at 0. The released module gets an unused scan_en port so that the ports match.
set -uo pipefail

plant=${1:-}

fail() {
    echo "FAIL equivalence of the visited flags: $*"
    echo "0 passed, 1 failed"
    exit 1
}

build=$(mkdir -p "${BUILD:-build}" && cd "${BUILD:-build}" && pwd -P)
released=$build/eco1/src/rtl/visited_flags.sv
patched=$build/lp/src/rtl/visited_flags.sv
[ -s "$released" ] || fail "no released module $released"
[ -s "$patched" ] || fail "no patched module $patched"
work=$build/equiv/visited_flags${plant:+_planted}
rm -rf "$work"
mkdir -p "$work/in"
library=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Reference: the released module with the port added
sed 's/^  input  logic       rst_n,$/&\n  input  logic       scan_en,/' "$released" > "$work/released.sv"
grep -q 'input  logic       scan_en,' "$work/released.sv" || fail "no scan_en port added to the released module"
gatesyn ref --top visited_flags --lib "$library" -o "$work/in/ref.v" "$work/released.sv" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; fail "no reference"; }

# Candidate: the patched module with its clock gates, synthesized alone
cp "$patched" "$work/patched.sv"
if [ -n "$plant" ]; then
    sed -i "s/write_word\[7:3\] == 5'(group)/write_word[7:3] == 5'(group ^ 1)/" "$work/patched.sv"
    cmp -s "$patched" "$work/patched.sv" && fail "fault not planted"
fi
echo "create_clock -name clk -period 6.666 [get_ports clk]" > "$work/clock.sdc"
gatesyn --top visited_flags --lib "$library" --sdc "$work/clock.sdc" --same-polarity --threads 4 \
    -o "$work/in/net.v" "$work/patched.sv" rtl/clock_gate.sv > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; fail "no netlist of the patched module"; }

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'visited_flags'
verilog_design2_top: 'visited_flags'
liberty_files: ['$library']
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
threads: 4
budget_wall_s: 600
JOB

status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -E 'Verdict:' "$work/run.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-400

# Only exit 0 is a proof
if [ -z "$plant" ]; then
    [ $status -eq 0 ] || fail "exit $status, see $work/run.log"
    echo "PASS equivalence of the patched visited flags with the released module"
    echo "1 passed, 0 failed"
elif [ $status -eq 1 ]; then
    echo "selftest: 1 passed, 0 failed"
else
    echo "selftest: 0 passed, 1 failed (exit $status)"
    exit 1
fi
