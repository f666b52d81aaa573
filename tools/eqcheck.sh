#!/bin/bash
# eqcheck.sh TOP LANES NETLIST FILE_LIST STAGES OUT: prove a placed netlist equal to the RTL
set -euo pipefail
top=$1
lanes=$2
netlist=$(realpath "$3")
file_list=$(realpath "$4")
stages=$(realpath "$5")
root=$(pwd)

# eqcheck refuses links and inputs in its own folder, so it runs in the real folder on copies one below
mkdir -p "$6"
out=$(realpath "$6")
rm -rf "$out/in"
mkdir -p "$out/in"
cp -r "$stages" "$out/in/stages"

libs=()
for lib in $SLOW_LIBS_LIST $MACRO_LIBS_LIST; do
    libs+=(--lib "$lib")
done
sources=()
while read -r file; do
    case $file in
    /*) sources+=("$file") ;;
    *) sources+=("$root/$file") ;;
    esac
done < "$file_list"

# the scan outputs are not in the RTL's function: off the reference and off the netlist
gatesyn ref --top "$top" -G "LANES=$lanes" --unit-per-file "${libs[@]}" --remove-port scan_out \
    --findings "$out/in/ref.findings" -o "$out/in/ref.v" "${sources[@]}" > "$out/ref.log" 2>&1
python3 "$root/tools/drop_scan_outputs.py" "$netlist" "$out/in/net.v"

liberty=$(printf "'%s', " $SLOW_LIBS_LIST $MACRO_LIBS_LIST)
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'sys_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
budget_wall_s: 1500
threads: ${THREADS:-6}
JOB

cd "$out"
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
tail -5 eqcheck.log
echo "eqcheck exit $status"
exit $status
