#!/bin/bash
set -euo pipefail
folder=$1
top=$2
reference=$3
netlist=$4
stages=$5
clocks=$6
constants=$7

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs one level below.
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"
cp "$reference" "$folder/in/reference.v"
cp "$reference.boxes" "$folder/in/reference.v.boxes"
cp "$netlist" "$folder/in/netlist.v"
# The stages may be several folders, each given to the proof as hints.
hints=""
count=0
for dir in $stages; do
  count=$((count + 1))
  name=stages
  if [ $count -gt 1 ]; then
    name=stages_$count
  fi
  cp -r "$dir" "$folder/in/$name"
  hints="$hints'in/$name', "
done

libraries=$(for lib in $LIB_FILES; do printf "'%s', " "$lib"; done)
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: {$constants}
hints: [${hints%, }]
budget_wall_s: ${EQUIV_WALL_S:-1800}
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'equiv.log'
JOB
if [[ "$clocks" == *,* ]]; then
  # Several clocks: the glitch and crossing guard is left to the crossings check.
  echo "control_rule: off" >> "$folder/job.yaml"
fi

# Only a proof (exit 0) passes: 1 is a difference, 2 and above no answer.
cd "$folder"
eqcheck --config job.yaml
