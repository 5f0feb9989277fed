#!/bin/bash
set -euo pipefail

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in
# the real folder with its inputs one folder below.
mkdir -p "$EQUIV_DIR"
work=$(readlink -f "$EQUIV_DIR")
rm -rf "$work/in"
mkdir -p "$work/in"

LIBS=$(tclsh <<'TCL'
source flow/common/kit.tcl
puts [kit_libs SS]
TCL
)

# REFERENCE
# The scan outputs are tied low in the RTL and become chain ends in the netlist, so both sides
# lose them. scan_en is held low below.
lib_options=()
for lib in $LIBS; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top "$EQUIV_TOP" "${lib_options[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIV_RTL > "$work/ref.log" 2>&1

# NETLIST COPY WITHOUT SCAN OUTPUTS
sed -E -e '/^ *scan_out,$/d' -e 's/^ *output (\[[0-9]+:0\] )?scan_out;/ wire \1scan_out;/' \
  "$EQUIV_NETLIST" > "$work/in/net.v"
if grep -q "output .*scan_out;" "$work/in/net.v"; then
  echo "scan_out is still a port of the netlist copy"
  exit 1
fi
cp -r "$EQUIV_STAGES" "$work/in/stages"

# JOB
lib_list=$(printf "'%s', " $LIBS)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, ring_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 900
threads: ${THREADS:-8}
report_json: equiv.json
log_file: equiv.log
YAML

cd "$work"
eqcheck --config job.yaml
