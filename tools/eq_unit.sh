#!/bin/bash
# Equivalence proof of one unit
set -u
if [ $# -lt 7 ]; then
  echo "usage: $0 UNIT DIR TOP CONSTANTS BUDGET THREADS LIBERTY..." >&2
  exit 2
fi
unit=$1
dir=$2
top=$3
constants=$4
budget=$5
threads=$6
shift 6

# Check the inputs
# The checker refuses a path through a link and inputs in its own folder.
if [ "$(readlink -f "$dir")" != "$dir" ]; then
  echo "equivalence $unit: FAIL, $dir is not a real path"
  exit 1
fi
for file in in/ref.v in/ref.v.boxes in/net.v "$@"; do
  case $file in
    /*) path=$file ;;
    *) path=$dir/$file ;;
  esac
  if [ ! -s "$path" ]; then
    echo "equivalence $unit: FAIL, $path is missing or empty"
    exit 1
  fi
done

# Gather the candidate's files
candidate="'in/net.v', 'in/ref.v.boxes'"
if [ -f "$dir/in/pad_cells.v" ]; then
  candidate="$candidate, 'in/pad_cells.v'"
fi
liberty=$(printf "'%s', " "$@")

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - [$candidate]"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${liberty%, }]"
  echo "mode: replace"
  echo "registers: free"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'sym_clk', 'spi_sclk']"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: 8"
  echo "control_rule: off"
  echo "constants: $constants"
  if [ -d "$dir/in/stages" ]; then
    echo "hints: ['in/stages']"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$dir/job.yaml"

# Run the proof
# The outer time-out only catches a checker that overruns its own budget.
echo "equivalence $unit: proof of $top, budget $budget s on $threads threads, in $dir"
start=$(date +%s)
(cd "$dir" && timeout $((budget + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' "$dir/eqcheck.out" | tail -1 | cut -c1-240)

# Report the verdict
if [ "$status" -eq 0 ] && [ -n "$verdict" ]; then
  echo "equivalence $unit: PASS, exit 0 in $seconds s, $verdict"
  exit 0
fi
if [ "$status" -eq 124 ]; then
  verdict="the checker ran past $((budget + 120)) s and was stopped"
fi
echo "equivalence $unit: FAIL, exit $status in $seconds s, ${verdict:-no verdict in $dir/eqcheck.out}"
grep -E 'diagnosis|difference' "$dir/eqcheck.out" | head -8 | cut -c1-240
exit 1
