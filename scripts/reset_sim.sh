#!/bin/bash
# Four-state reset simulation of host_lookup in Icarus Verilog
#   reset_sim.sh rtl OUT_DIR
#   reset_sim.sh netlist OUT_DIR NETLIST MODEL_FILE...
# ROOT names the checkout whose design.json and RTL are read (default: this one).
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "${ROOT:-$here/..}" && pwd)

if [[ $# -lt 2 ]] || [[ $1 != rtl && $1 != netlist ]] || [[ $1 == netlist && $# -lt 4 ]]; then
  sed -n 2,4p "$0" >&2
  exit 2
fi
view=$1
out=$(mkdir -p "$2" && cd "$2" && pwd)
shift 2

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || { echo "RESET-SIM FAIL: $tool is not installed"; exit 1; }
done

rtl_files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
package="$root/rtl/host_lookup_pkg.sv"
rm -f "$out/reset_sim.vvp" "$out"/reset_sim_*.log

# sources
if [[ $view == rtl ]]; then
  sources=()
  for file in $rtl_files; do
    sources+=("$root/$file")
  done
  defines=()
else
  netlist=$1
  shift
  for file in "$netlist" "$@"; do
    [[ -s $file ]] || { echo "RESET-SIM FAIL: $file is missing or empty"; exit 1; }
  done
  python3 "$here/reset_probes.py" "$netlist" "$out/reset_probes.svh" ||
    { echo "RESET-SIM FAIL: no probes for $netlist"; exit 1; }
  sources=("$package" "$@" "$netlist")
  defines=(-DGATE_LEVEL -I "$out")
fi

# compile and run
# The kit's fakeram model ORs a write into the old word, so the project's own model is used.
iverilog -g2012 -o "$out/reset_sim.vvp" -s reset_sim_tb "${defines[@]}" \
  "${sources[@]}" "$root/tb/fakeram_256x64.sv" "$here/reset_sim.sv" > "$out/compile.log" 2>&1 || true
if [[ ! -s $out/reset_sim.vvp ]]; then
  head -20 "$out/compile.log"
  echo "RESET-SIM FAIL: $view did not compile, see $out/compile.log"
  exit 1
fi

# Two cases: the TAP reset with tck running, and the TAP parked (trst_n low, tck stopped).
failed=0
for case in reset parked; do
  log=$out/reset_sim_$case.log
  plusargs=()
  [[ $case == parked ]] && plusargs=(+parked_tap)
  status=0
  (cd "$out" && timeout 600 vvp -n reset_sim.vvp "${plusargs[@]}") > "$log" 2>&1 || status=$?
  grep -E "^(ERROR|RESET-SIM)" "$log" | head -25
  if [[ $status -ne 0 ]] || grep -q "^ERROR" "$log" || ! grep -q "^RESET-SIM PASS" "$log"; then
    echo "RESET-SIM FAIL: $view, case $case, exit status $status, log $log"
    failed=1
  fi
done
[[ $failed -eq 0 ]] || exit 1
echo "RESET-SIM PASS: $view"
