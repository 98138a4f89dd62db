#!/usr/bin/env bash
# usage: scripts/check_fourstate.sh [NETLIST | DATABASE]
# Without an argument the RTL of design.json is simulated.
set -uo pipefail

fail() {
  echo "FAIL fourstate: $*"
  exit 1
}

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/fourstate_tb.sv design.json; do
  [[ -f $file ]] || fail "$file is missing"
done
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp is not installed"

if [[ $# -ge 1 ]]; then
  [[ -f $1 ]] || fail "$1 is missing"
  label=$(basename "$(dirname "$1")")_$(basename "$1")
  label=${label%.*}
  sources=("$1")
else
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') ||
    fail "design.json has no file list"
  [[ ${#sources[@]} -gt 0 ]] || fail "design.json lists no RTL"
  label=rtl
fi
shopt -s nullglob
models=(tb/models/*.v)
[[ ${#models[@]} -gt 0 ]] || fail "no SRAM models in tb/models"

out=${SDT_CHECKS:-build/checks}/fourstate/$label
mkdir -p "$out"

if [[ ${sources[0]} == *.odb ]]; then
  SDT_ODB=${sources[0]} SDT_NETLIST=$out/$label.v openroad -no_init -no_splash -exit scripts/check_netlist.tcl \
    > "$out/netlist.log" 2>&1 || fail "no netlist from ${sources[0]}, see $out/netlist.log"
  sources=("$out/$label.v")
fi

# The kit's flops and latches get a 1 ns clock-to-output delay, so a clock
# tree built of zero-delay buffers cannot race data past a flop.
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s fourstate_tb -o "$out/sim.vvp" \
    tb/fourstate_tb.sv "${sources[@]}" "${models[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$out/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/compile.log" | head -n 20
  fail "$label does not compile, see $out/compile.log"
fi

vvp -n "$out/sim.vvp" +label="$label" > "$out/sim.log" 2>&1
status=$?
grep -E '^ *[0-9.]+ ns: ' "$out/sim.log" | head -n 10
verdict=$(grep -E '^FOURSTATE (PASS|FAIL) ' "$out/sim.log" | tail -n 1)
[[ -n $verdict ]] || fail "$label: the simulation gave no verdict (exit $status), see $out/sim.log"
result=${verdict#FOURSTATE }
echo "${result%% *} fourstate ${result#* }"
[[ $status -eq 0 && ${result%% *} == PASS ]]
