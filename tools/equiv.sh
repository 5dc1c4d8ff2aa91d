#!/bin/bash
# eqcheck job: a gate netlist of tegmine_tl1 against the RTL
# Usage: tools/equiv.sh NETLIST STAGES OUT_DIR [NAME=VALUE ..] -- SOURCES ..
set -euo pipefail

netlist=$1
stages=$2
out=$3
shift 3
parameters=()
while [ "$1" != "--" ]; do
  parameters+=(-G "$1")
  shift
done
shift
top=tegmine_tl1

# eqcheck refuses paths through links and inputs beside its job, so it runs
# in the real folder with every input one folder below.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/ref" "$work/net" "$work/hints"
mkdir -p "$work/ref" "$work/net"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT SLVT RVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libraries+=($(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*))
  done
done
libraries+=($lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_64x64.lib)
lib_flags=()
for library in "${libraries[@]}"; do
  lib_flags+=(--lib "$library")
done

# Reference, without the scan outputs that only stitching drives
gatesyn ref --top $top "${lib_flags[@]}" "${parameters[@]}" --threads 4 \
  --remove-port scan_out --findings "$work/ref/findings.txt" \
  -o "$work/ref/ref.v" "$@"

# Netlist copy without scan_out
python3 "$(dirname "$0")/remove_port.py" scan_out < "$netlist" > "$work/net/net.v"

# Synthesis stages guide the search
cp -r "$stages" "$work/hints"

# An x of the RTL may take any value where the reference holds one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
  golden_x=dont_care
fi

quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['hints']
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ $status -ne 0 ]; then
  echo "equivalence not proved (exit $status), see $work/eqcheck.log" >&2
  exit 1
fi
