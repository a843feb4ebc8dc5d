#!/bin/sh
# Equivalence of a level's netlist with its RTL: tools/equiv.sh LEVEL NETLIST THREADS "RTL FILES"
# scan_en is held at 0 and the scan outputs, which the RTL ties low, are left out of both sides.
set -e

level=$1
netlist=$2
threads=$3
rtl=$4

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_views=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
corner=slow_1p08V_125C

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath build/$level)/equiv
rm -rf "$work"
mkdir -p "$work/in"

libs="--lib $platform/lib/sg13g2_stdcell_$corner.lib"
lib_list="'$platform/lib/sg13g2_stdcell_$corner.lib'"
for macro in $(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' flow/$level.tcl | sort -u); do
  lib=$platform/lib/${macro}_$corner.lib
  [ -f "$lib" ] || lib=$sram_views/lib/${macro}_$corner.lib
  libs="$libs --lib $lib"
  lib_list="$lib_list, '$lib'"
done

# hardened blocks stay boxes on both sides, as the level's settings name them
boxes=""
for box in $(sed -n 's/^set black_boxes {\(.*\)}/\1/p' flow/$level.tcl); do
  boxes="$boxes --blackbox $box"
done

gatesyn ref --top "$level" $libs $boxes --remove-port scan_out --threads "$threads" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl

# the netlist without its scan outputs, which become plain wires
python3 - "$netlist" "$work/in/net.v" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
ports = [port.strip() for port in head[head.index("(") + 1:head.rindex(")")].split(",")]
head = head[:head.index("(") + 1] + ",\n    ".join(port for port in ports if port != "scan_out") + ")"
body = re.sub(r"^(\s*)output(\s+\[\d+:0\])?\s+scan_out;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ";" + body)
EDIT

cp -r "$(dirname "$netlist")/1_synth_stages" "$work/in/st"

# every clock of the level's constraints
clocks=$(sed -n 's/^create_clock -name \([A-Za-z_0-9]*\) .*/'"'"'\1'"'"'/p' constraints/${level}_common.sdc | paste -sd, | sed 's/,/, /g')

# Two jobs: the functional mode with every rule, and test_mode free with the
# control rule off, since the reset bypass mux can glitch a clear when
# test_mode and rst_n switch together, which the tester never does.
write_job() {
  cat > "$work/$1.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
hints: ['in/st']
budget_wall_s: 1200
threads: $threads
report_json: '$1.json'
JOB
}

write_job functional
echo "constants: {scan_en: 0, test_mode: 0}" >> "$work/functional.yaml"
# eqcheck's control rule takes one clock. With more, glitches on clocks and
# resets go unchecked, and the reset crossings are left to the sign-off.
case "$clocks" in
  *,*) echo "control_rule: off" >> "$work/functional.yaml" ;;
esac
write_job bypass
echo "constants: {scan_en: 0}" >> "$work/bypass.yaml"
echo "control_rule: off" >> "$work/bypass.yaml"

cd "$work"
for job in functional bypass; do
  echo "job $job"
  eqcheck --config $job.yaml
done
