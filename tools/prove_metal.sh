#!/usr/bin/env bash
# ===========================================================================
# prove_metal.sh : equivalence of a changed top netlist with its RTL
# ===========================================================================
set -euo pipefail

# arguments: top, work folder, netlist, hint folders, clocks, threads, RTL
# files; the slices stay black boxes on both sides
top=$1
work=$2
netlist=$(realpath "$3")
hints=()
for folder in $4; do
  hints+=("$(realpath "$folder")")
done
clocks=($5)
threads=$6
shift 6
sources=()
for file in "$@"; do
  sources+=("$(realpath "$file")")
done

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

# slow-corner libraries of every threshold voltage, macros last
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for flavour in RVT LVT SLVT; do
  for group in AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
               OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
               SEQ_${flavour}_SS_nldm_220123.lib; do
    libraries+=("$platform/asap7sc7p5t_$group")
  done
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  libraries+=("$platform/$macro.lib")
done

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libraries[@]}") --blackbox refit_slice \
  --remove-port scan_out --findings in/findings.txt -o in/ref.v "${sources[@]}"

# Netlist copy with scan_out turned into an inner wire, and without fill
# and tap cells, which have no function and no timing view.
python3 - "$netlist" in/net.v <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(');', 1)
head = re.sub(r',\s*scan_out\b', '', head)
body = re.sub(r'\boutput\s+(\[\d+:0\]\s+)?scan_out;', r'wire \1scan_out;', body, count=1)
body, dropped = re.subn(r'^\s*(FILLER|TAPCELL)\w*\s+[^;]*;\n', '', body, flags=re.M)
open(sys.argv[2], 'w').write(head + ');' + body)
print(f"netlist copy: {dropped} fill and tap cells left out")
EOF
for index in "${!hints[@]}"; do
  cp -r "${hints[$index]}" "in/hints_$index"
done

# job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(printf "'%s', " "${clocks[@]}" | sed 's/, $//')]"
  if [ "${#clocks[@]}" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  echo "hints: [$(for index in "${!hints[@]}"; do printf "'in/hints_%s', " "$index"; done | sed 's/, $//')]"
  echo "threads: $threads"
  echo "budget_wall_s: 3600"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

# Only exit 0 is a proof and 1 a difference; anything else is no answer.
# The last line gives the outcome in the project's words.
status=0
eqcheck --config job.yaml || status=$?
grep -o 'Verdict: [A-Z-]*' eqcheck.log | tail -1 || true
case $status in
  0) echo "equivalence: proved" ;;
  1) echo "equivalence: not equivalent" ;;
  *) echo "equivalence: no answer (exit $status)" ;;
esac
exit $status
