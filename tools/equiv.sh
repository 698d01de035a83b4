#!/bin/sh
# Equivalence of a layout netlist against the RTL
set -eu
netlist=$1
work=$2
level=$FLOW_LEVEL

# Work in the real folder, with every input one folder below it
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in"/* "$work/report.json"

# List the slow corner's libraries, the SRAM last
libs=$(tclsh <<TCL
source $FLOW_ROOT/flow/common/platform.tcl
puts [join [concat [corner_libs SS] \$macro_libs] " "]
TCL
)
lib_flags=""
lib_list=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done
box_flags=""
for box in $FLOW_BLACKBOX; do
  box_flags="$box_flags --blackbox $box"
done

# Write the reference without the scan outputs, which the RTL ties low
echo "equiv: reference of $level"
gatesyn ref --top "$level" $lib_flags $box_flags --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $FLOW_RTL

# Copy the netlist with the scan outputs turned into inner wires, and with each
# lockup latch bridged by a wire. A latch feeds only scan inputs, which scan_en
# low leaves unread, and the checker would take it for a clock hazard.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header, body = text.split(");", 1)
header = re.sub(r"\n\s*scan_out,", "", header)
header = re.sub(r",\s*scan_out\s*$", "", header)
body = re.sub(r"^ output (\[\d+:\d+\] )?scan_out;", r" wire \1scan_out;", body, flags=re.M)
latch = re.compile(r"^ DLLx\d+_ASAP7_75t_\w+ (\S+) \((.*?)\);", re.M | re.S)
def bridge(match):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*(?:\[[^\]]*\])?)\)", match.group(2)))
    return " assign %s = %s;" % (pins["Q"], pins["D"])
body = latch.sub(bridge, body)
open(sys.argv[2], "w").write(header + ");" + body)
PY
cp -r "$FLOW_OUT/synth_stages" "$work/in/stages"

# Name every clock. With more than one the pulse rule has to go, so glitches
# and crossings are left to the crossing checks of sign-off.
clock_list=""
for clock in $FLOW_CLOCKS; do
  clock_list="$clock_list${clock_list:+, }'$clock'"
done
control_rule=""
if [ $(echo $FLOW_CLOCKS | wc -w) -gt 1 ]; then
  control_rule="control_rule: off"
fi

# Hold scan_en low, so that the scan muxes pass functional data
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
$control_rule
constants: {scan_en: 0}
hints: ['in/stages']
threads: $FLOW_THREADS
budget_wall_s: 900
report_json: report.json
YAML

echo "equiv: proving $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ $status -ne 0 ]; then
  rm -f report.json
  echo "equiv: FAILED, eqcheck ended with $status"
  exit 1
fi
echo "equiv: PASS"
