#!/usr/bin/env bash
# ===========================================================================
# prove.sh : equivalence of a scan netlist with its RTL
# ===========================================================================
set -euo pipefail

# arguments
top=$1
work=$2
netlist=$(realpath "$3")
stages=$(realpath "$4")
clocks=($5)
shift 5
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

# slow-corner libraries, macros last
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for flavour in RVT LVT; do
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
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
  --findings in/findings.txt -o in/ref.v "${sources[@]}"

# netlist copy with scan_out turned into an inner wire
python3 - "$netlist" in/net.v <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(');', 1)
head = re.sub(r',\s*scan_out\b', '', head)
body = re.sub(r'\boutput\s+(\[\d+:0\]\s+)?scan_out;', r'wire \1scan_out;', body, count=1)
open(sys.argv[2], 'w').write(head + ');' + body)
EOF
cp -r "$stages" in/stages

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
  echo "hints: ['in/stages']"
  echo "threads: 8"
  echo "budget_wall_s: 3600"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

# only exit 0 is a proof, and its verdict is the last line
eqcheck --config job.yaml
grep -o 'Verdict: [A-Z-]*' eqcheck.log | tail -1
