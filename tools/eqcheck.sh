#!/bin/bash
# ---------------------------------------------------------------------------
# eqcheck.sh : equivalence of a placed netlist against the RTL
# ---------------------------------------------------------------------------

# Usage: eqcheck.sh TOP NETLIST RTL_DIR STAGES WORK "PARAMETERS" LIBS...
# The scan output is taken off both sides, and scan_en is held low, since
# the chain exists only in the netlist.

set -euo pipefail

top=$1
netlist=$2
rtl_dir=$3
stages=$4
work=$5
parameters=$6
shift 6
libs=("$@")

# eqcheck refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
parameter_flags=()
for assignment in $parameters; do
    parameter_flags+=(-G "$assignment")
done

gatesyn ref --top "$top" "${lib_flags[@]}" "${parameter_flags[@]}" -y "$rtl_dir" \
    --remove-port scan_out -o "$work/in/reference.v" "$rtl_dir/$top.sv"

# The placed netlist keeps scan_out as an inner wire.
sed -e '/^module /,/);/s/\bscan_out\b,\? *//' -e 's/^\( *\)output scan_out;/\1wire scan_out;/' \
    "$netlist" > "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_dsp']
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1200
threads: ${EQUIV_THREADS:-4}
JOB

cd "$work"
eqcheck --config job.yaml
