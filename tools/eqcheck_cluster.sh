#!/bin/sh
set -e
placed=$1
stages=$2
shift 2
threads=${THREADS:-4}
macros="fakeregfile_128x64 fakeregfile_64x64"

# eqcheck refuses paths through the build link and inputs in its own folder
work=$(realpath build)/eqcheck
inputs=$work/cluster
rm -rf "$inputs"
mkdir -p "$inputs"

libs=$(tclsh <<EOF
source flow/common/platform.tcl
puts [concat [cell_libs SS] [lmap master {$macros} { macro_lib \$master }]]
EOF
)

# netlist of the placed database
cat > "$inputs/write_netlist.tcl" <<EOF
read_db $placed
write_verilog $inputs/placed.v
EOF
laypnr -exit "$inputs/write_netlist.tcl" > "$inputs/write_netlist.log" 2>&1 ||
    { tail -n 5 "$inputs/write_netlist.log"; exit 5; }

# scan outputs come off the netlist copy, as off the reference
python3 - "$inputs/placed.v" "$inputs/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
header, rest = text.split(";", 1)
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", header)
rest = re.sub(r"\boutput(\s+\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", rest, count=1)
if "scan_out" in header or "wire" not in rest:
    sys.exit("cannot take scan_out off the netlist")
open(sys.argv[2], "w").write(header + ";" + rest)
EOF

# reference from the RTL, cells and macros as boxes
lib_flags=$(printf -- "--lib %s " $libs)
gatesyn ref --top score_cluster $lib_flags --remove-port scan_out \
    --findings "$inputs/ref.findings" -o "$inputs/ref.v" "$@" > "$inputs/ref.log" 2>&1 ||
    { tail -n 5 "$inputs/ref.log"; exit 5; }
cp -r "$stages" "$inputs/stages"

lib_list=$(printf "'%s', " $libs | sed 's/, $//')
cat > "$work/cluster.yaml" <<EOF
input_paths:
  - ['cluster/ref.v', 'cluster/ref.v.boxes']
  - ['cluster/net.v', 'cluster/ref.v.boxes']
verilog_design1_top: 'score_cluster'
verilog_design2_top: 'score_cluster'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['cluster/stages']
report_json: 'cluster/report.json'
log_file: 'cluster/eqcheck.log'
threads: $threads
budget_wall_s: 1800
EOF

cd "$work"
status=0
eqcheck --config cluster.yaml > cluster/run.log 2>&1 || status=$?
tail -n 5 cluster/run.log
case $status in
    0) echo "cluster netlist equals its RTL" ;;
    1) echo "cluster netlist differs from its RTL (exit 1)" ;;
    2) echo "no answer within the budget (exit 2), which is no pass" ;;
    *) echo "the check did not run (exit $status)" ;;
esac
exit $status
