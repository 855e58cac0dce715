#!/usr/bin/env bash
set -euo pipefail

top=$1
work=$(realpath -m "$2")
netlist=$3
stages=$4
clocks=$5    # space separated, in one word
shift 5      # the RTL sources remain
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# eqcheck refuses links and inputs in its own folder, so the real folder is
# used, with the inputs one level down.
rm -rf "$work"
mkdir -p "$work/in"
gatesyn ref --top "$top" --lib "$cells" --lib "$sram" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# The check is of functional mode, with both test inputs low, register by
# register. The kit's only flop with a set pin is a scan cell that gatesyn
# does not map to, so a register that resets to 1 (sd_reset in the lane)
# stores its complement: polarity: either lets it pair, which needs paired
# registers and plain controls. The stitched chains give every flop a reader
# that the RTL lacks, which the control rule takes for a hazard, so it is off.
# The clock gates that synthesis infers stand for the RTL's enables
# (clock_gates: as_enables), and the copies that the top's flow makes of a
# gate pair with its registers (cloned_gates: allow); without them eqcheck
# left every inferred gate without a partner and gave no answer.
clock_list=$(printf "'%s', " $clocks)
cat >"$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
registers: paired
controls: plain
polarity: either
control_rule: off
clock_gates: as_enables
cloned_gates: allow
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: ${JOBS:-8}
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
