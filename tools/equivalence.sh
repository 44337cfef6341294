#!/bin/bash
set -euo pipefail

: "${DESIGN:?}" "${SOURCES:?}" "${NETLIST:?}" "${WORK_DIR:?}" "${CLOCKS:?}" "${PLATFORM_DIR:?}"
CONSTANTS=${CONSTANTS:-}
REMOVE_PORTS=${REMOVE_PORTS:-}
MACROS=${MACROS:-}
HINTS=${HINTS:-}
THREADS=${THREADS:-4}
BUDGET_S=${BUDGET_S:-1800}

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
root=$(pwd)
mkdir -p "$WORK_DIR"
work=$(realpath "$WORK_DIR")
rm -rf "$work/inputs"
mkdir -p "$work/inputs"

# LIBRARIES
# The cells and views that synthesis read, at the slow corner.
lib_dir=$PLATFORM_DIR/lib/NLDM
libraries=()
for vt in RVT LVT SLVT; do
  for group in INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               SEQ_${vt}_SS_nldm_220123.lib; do
    libraries+=("$lib_dir/asap7sc7p5t_$group")
  done
done
for macro in $MACROS; do
  libraries+=("$lib_dir/$macro.lib")
done

# REFERENCE
# Macros stay black boxes and are compared at their pins.
reference_options=(--top "$DESIGN" -o "$work/inputs/reference.v" --findings "$work/inputs/findings.txt")
for library in "${libraries[@]}"; do
  reference_options+=(--lib "$library")
done
for macro in $MACROS; do
  reference_options+=(--blackbox "$macro")
done
for port in $REMOVE_PORTS; do
  reference_options+=(--remove-port "$port")
done
gatesyn ref "${reference_options[@]}" $SOURCES > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 1; }

# NETLIST
python3 "$root/scripts/remove_ports.py" "$NETLIST" "$work/inputs/netlist.v" $REMOVE_PORTS

# Hints only steer the search, nothing in them is taken as proved.
if [ -n "$HINTS" ] && [ -d "$HINTS" ]; then
  cp -r "$HINTS" "$work/inputs/hints"
fi

# JOB
quoted() {
  local list=""
  for word in "$@"; do
    list="$list, '$word'"
  done
  echo "[${list#, }]"
}

constants=""
for pair in $CONSTANTS; do
  constants="$constants, ${pair%%=*}: ${pair#*=}"
done

{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: $DESIGN"
  echo "verilog_design2_top: $DESIGN"
  echo "liberty_files: $(quoted "${libraries[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted $CLOCKS)"
  [ -n "$constants" ] && echo "constants: {${constants#, }}"
  # Several asynchronous clocks: glitches and crossings are left to the
  # crossing checks of sign-off.
  [ "$(echo $CLOCKS | wc -w)" -gt 1 ] && echo "control_rule: off"
  [ -d "$work/inputs/hints" ] && echo "hints: ['inputs/hints']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $BUDGET_S"
  echo "report_json: report.json"
  echo "log_file: equivalence.log"
} > "$work/job.yaml"

# PROOF
# Only exit 0 is a pass. A real difference can also end as 2, no answer.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
if [ $status -ne 0 ]; then
  grep -h -E "Found difference for|suspect:" run.log | head -n 6 | sed 's/^.*\] //'
fi
grep -h "Verdict:" run.log | sed 's/^.*\] //'
exit $status
