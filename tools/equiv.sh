#!/usr/bin/env bash
# tools/equiv.sh OUT_DIR TOP NETLIST "CLOCKS" "BLACK_BOXES" "MACROS" [STAGES_DIR] -- RTL_FILES..
set -euo pipefail
root=$(pwd)
out=$1
top=$2
netlist=$(realpath "$3")
clocks=$4
boxes=$5
macros=$6
shift 6
stages=""
if [ "$1" != "--" ]; then
  stages=$(realpath "$1")
  shift
fi
shift
sources=()
for file in "$@"; do sources+=("$(realpath "$file")"); done

# eqcheck refuses paths through a symbolic link and inputs in its working folder
mkdir -p "$out"
cd "$(realpath "$out")"
rm -rf in
mkdir in

# libraries: the slow corner of every threshold, and the macros
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libraries+=("$(ls $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | tail -1)")
  done
done
for macro in $macros; do libraries+=("$nldm/$macro.lib"); done

# reference
# the macros are kept whether or not anything reads them, as synthesis keeps them
box_options=()
for box in $boxes; do box_options+=(--blackbox "$box"); done
reference_libraries=(--lib "${libraries[0]}")
for macro in $macros; do reference_libraries+=(--lib "$nldm/$macro.lib"); done
gatesyn ref --top "$top" "${reference_libraries[@]}" "${box_options[@]}" --all-boxes --remove-port scan_out \
  --findings in/ref.findings -o in/ref.v "${sources[@]}" > ref.log 2>&1 || {
  tail -5 ref.log
  echo "equivalence: no reference written, see $out/ref.log"
  exit 4
}
python3 "$root/verif/drop_ports.py" "$netlist" in/net.v "$top" scan_out

# glitches on clocks are left unchecked where there are several, and the stages of synthesis guide the search
options=()
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  options+=("control_rule: off")
fi
if [ -n "$stages" ]; then
  cp -r "$stages" in/stages
  options+=("hints: ['in/stages']")
fi

quoted=$(printf "'%s', " "${libraries[@]}")
clock_list=$(printf "'%s', " $clocks)
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
$(printf '%s\n' "${options[@]}")
threads: 8
budget_wall_s: ${EQUIV_BUDGET_S:-3600}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log || tail -5 run.log
exit $status
