#!/bin/sh
# usage: eqcheck.sh WORK NETLIST RTL...
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
set -eu
work=$(realpath -m "$1")
netlist=$(realpath "$2")
shift 2
rm -rf "$work"
mkdir -p "$work/in"

libs=""
list=""
for lib in $LIB_FILES $MACRO_LIBS; do
  libs="$libs --lib $lib"
  list="$list'$lib', "
done

# REFERENCE AND NETLIST WITHOUT SCAN OUTPUTS
gatesyn ref --top "$DESIGN" $libs --remove-port scan_out --findings "$work/in/ref.found" \
  -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
python3 "$(dirname "$0")/../flow/strip_ports.py" "$netlist" "$work/in/net.v" scan_out
cp -r "$SYNTH_DIR/stages" "$work/in/stages"
cp -r "$SYNTH_DIR/hints" "$work/in/hints"

# JOB
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages', 'in/hints']
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
taskset -c "$CPUS" eqcheck --config job.yaml
