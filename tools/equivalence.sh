#!/bin/bash
set -euo pipefail

# FOLDERS
# eqcheck refuses a path through a link and inputs in its own folder: it runs in the real folder, with
# every input one folder below.
work=$(realpath -m "$RESULTS/equivalence")
rm -rf "$work"
mkdir -p "$work/reference" "$work/netlist"
cp -r "$RESULTS/stages" "$work/stages"

# REFERENCE
libraries=()
for library in $LIB_SLOW $MACRO_LIB_SLOW; do
  libraries+=(--lib "$library")
done
boxes=()
for block in $HARD_BLOCKS; do
  boxes+=(--blackbox "$block")
done
gatesyn ref --top "$DESIGN" "${libraries[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/reference/findings.txt" -o "$work/reference/ref.v" $RTL_FILES

# NETLIST
tools/drop_port.py "$NETLIST" scan_out "$work/netlist/net.v"

# JOB
# The scan enable is held low, so every scan flop takes its functional input. With two clocks the rule on
# pulses is off, and crossings go unchecked here. Where the reference holds an x (a don't-care of the
# RTL, an undriven net or a full or parallel case), the netlist may take any value there.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/reference/findings.txt"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/reference/findings.txt" | sed 's/^/Reference finding: /'
fi
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
liberty=$(for library in $LIB_SLOW $MACRO_LIB_SLOW; do realpath "$library"; done)
{
  echo "input_paths:"
  echo "  - ['reference/ref.v', 'reference/ref.v.boxes']"
  echo "  - ['netlist/net.v', 'reference/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  echo "liberty_files: [$(quoted $liberty)]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$(quoted $CLOCKS)]"
  echo "constants: {scan_en: 0}"
  if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "hints: ['stages']"
  echo "threads: $SYNTH_THREADS"
  echo "budget_wall_s: 600"
  echo "report_json: 'report.json'"
} > "$work/job.yaml"

# PROOF
# Only exit 0 is a proof; 2 is no answer, and counts as a failure.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "EQUIVALENCE $DESIGN exit $status"
exit $status
