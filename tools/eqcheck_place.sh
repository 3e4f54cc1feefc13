#!/bin/sh
# tools/eqcheck_place.sh WORK SYNTH.v PLACED.v
# The placed netlist against the synthesized one, register by register, with
# scan_en held at 0 and the scan outputs taken off both. Only exit 0 passes.
set -e
work=$1
before=$2
after=$3
tools=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
python3 "$tools/remove_port.py" "$before" "$work/in/before.v" shendi_bef scan_out
python3 "$tools/remove_port.py" "$after" "$work/in/after.v" shendi_bef scan_out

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
control_rule: off
constants: {scan_en: 0}
threads: 8
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml > verdict.txt 2>&1 || status=$?
grep -E "Found difference for PO|Verdict" verdict.txt | head -20 || tail -5 verdict.txt
exit ${status:-0}
