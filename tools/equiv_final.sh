#!/bin/sh
# Equivalence of a level's final netlist with its RTL: the reference without
# the scan outputs, which the RTL does not drive, and the netlist with them
# made wires, compared with scan_en held low. Arguments: the level's top, its
# final netlist, the job folder, then the RTL files. LIBS holds the Liberty
# files of synthesis and BOXES the hardened blocks.
set -eu
top=$1
netlist=$2
job=$3
shift 3

rm -rf "$job"
mkdir -p "$job/in"
job=$(realpath "$job")

libs=""
for lib in $LIBS; do
  libs="$libs --lib $lib"
done
for box in ${BOXES:-}; do
  libs="$libs --blackbox $box"
done
gatesyn ref --top "$top" $libs --remove-port scan_out -o "$job/in/ref.v" --findings "$job/in/ref.findings" "$@"

# scan_out leaves the port list and stays as a wire; where it is the last
# port, the line before it closes the list
awk '
  /^module / { in_header = 1 }
  in_header {
    if ($0 ~ /^[ \t]*scan_out,[ \t]*$/) next
    if ($0 ~ /^[ \t]*scan_out\);[ \t]*$/) {
      sub(/,[ \t]*$/, ");", held)
      print held
      has_held = 0
      in_header = 0
      next
    }
    if (has_held) print held
    held = $0
    has_held = 1
    if ($0 ~ /\);/) {
      print held
      has_held = 0
      in_header = 0
    }
    next
  }
  /^[ \t]*output[ \t]*(\[[0-9:]+\])?[ \t]*scan_out;/ { sub(/output/, "wire") }
  { print }
' "$netlist" > "$job/in/final.v"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/final.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  separator=""
  for lib in $LIBS; do
    printf "%s'%s'" "$separator" "$lib"
    separator=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "threads: ${EQUIV_THREADS:-8}"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > "$job/job.yaml"

cd "$job"
eqcheck --config job.yaml > equiv_run.log 2>&1 || { tail -n 5 equiv_run.log; exit 1; }
tail -n 1 equiv_run.log
