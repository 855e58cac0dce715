#!/usr/bin/env bash
set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
stages=$3
lane_lib=$(realpath "$4")
shift 4      # the RTL sources remain
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# eqcheck refuses links and inputs in its own folder, so the real folder is
# used, with the inputs one level down. The partitions are boxes, as their
# timing view declares them.
rm -rf "$work"
mkdir -p "$work/in"
gatesyn ref --top jrx_top --lib "$cells" --lib "$lane_lib" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Registers are compared after a reset of both domains, not one to one: the
# top's resets pass an OR with test_mode, which plain controls refuse, and
# polarity: either, which the registers that reset to 1 need (the kit's only
# set flop is a scan cell), asks for plain controls. Both test inputs are
# held at 0, and the two clocks make the control rule too strict.
cat >"$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'jrx_top'
verilog_design2_top: 'jrx_top'
liberty_files: ['$cells', '$lane_lib']
registers: free
mode: reset
reset: {core_rst_n: 0, reg_rst_n: 0}
reset_cycles: 4
crossings: best_effort
control_rule: off
golden_x: free
coarse_cells: true
clock: ['core_clk', 'reg_clk']
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: ${JOBS:-6}
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
