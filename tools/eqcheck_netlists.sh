#!/bin/sh
# tools/eqcheck_netlists.sh WORK BEFORE.v AFTER.v
# Register-by-register comparison of two gate-level netlists of the block. A
# difference is the expected outcome after a functional change: the verdict
# and the points that differ are printed, and the exit code is eqcheck's.
set -e
work=$1
before=$2
after=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
cp "$before" "$work/in/before.v"
cp "$after" "$work/in/after.v"

libs="'$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib'"
for lib in "$kit"/sg13g2_sram/lib/*_bm_bist_slow_1p08V_125C.lib; do
    case $(basename "$lib") in RM_IHPSG13_1P_512x64_*) continue ;; esac
    libs="$libs, '$lib'"
done
cat > "$work/job.yaml" <<JOB
input_paths: ['in/before.v', 'in/after.v']
verilog_design1_top: shendi_bef
verilog_design2_top: shendi_bef
liberty_files: [$libs]
registers: paired
clock: [clk_core, clk_fabric]
constants: {scan_en: 0}
threads: 8
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml > verdict.txt 2>&1 || status=$?
grep -E "Found difference for PO|points that differ|Verdict" verdict.txt || tail -5 verdict.txt
exit ${status:-0}
