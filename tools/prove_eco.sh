#!/usr/bin/env bash
# ===========================================================================
# prove_eco.sh : equivalence of an ECO netlist with its base netlist
# ===========================================================================
set -euo pipefail

# arguments: top, work folder, base and ECO netlists, clocks, threads, and
# the Liberty views of hardened blocks that both netlists place
top=$1
work=$2
base=$(realpath "$3")
eco=$(realpath "$4")
clocks=($5)
threads=$6
shift 6
blocks=()
for file in "$@"; do
  blocks+=("$(realpath "$file")")
done

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"
cp "$base" in/base.v
cp "$eco" in/eco.v

# slow-corner libraries, macros and blocks last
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
libraries+=("${blocks[@]}")

# Registers are paired one to one by name with every pin compared, scan
# included, since the ECO resizes and buffers but renames and restitches
# nothing. Macros and blocks are compared at their pins.
{
  echo "input_paths: ['in/base.v', 'in/eco.v']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
  echo "registers: paired"
  echo "clock: [$(printf "'%s', " "${clocks[@]}" | sed 's/, $//')]"
  if [ "${#clocks[@]}" -gt 1 ]; then
    echo "control_rule: off"
  fi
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
