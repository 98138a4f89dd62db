#!/usr/bin/env bash
# usage: scripts/check_scan.sh [DESIGN [CHAINS]]
# DESIGN is a scan-stitched database or netlist, build/sdt/placed.odb by
# default. CHAINS is the placement stage's chain report, by default
# reports/scan_chains.txt beside the design.
set -uo pipefail

fail() {
  echo "FAIL scan: $*"
  exit 1
}

design=${1:-build/sdt/placed.odb}
chains=${2:-$(dirname "$design")/reports/scan_chains.txt}
[[ -f $design ]] || fail "$design is missing"
[[ -f $chains ]] || fail "$chains is missing"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/scan_tb.sv; do
  [[ -f $file ]] || fail "$file is missing"
done
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp is not installed"
shopt -s nullglob
models=(tb/models/*.v)
[[ ${#models[@]} -gt 0 ]] || fail "no SRAM models in tb/models"

label=$(basename "$(dirname "$design")")_$(basename "$design")
label=${label%.*}
out=${SDT_CHECKS:-build/checks}/scan/$label
mkdir -p "$out"

# netlist
if [[ $design == *.odb ]]; then
  netlist=$out/$label.v
  SDT_ODB=$design SDT_NETLIST=$netlist openroad -no_init -no_splash -exit scripts/check_netlist.tcl \
    > "$out/netlist.log" 2>&1 || fail "no netlist from $design, see $out/netlist.log"
else
  netlist=$design
fi

# chain lengths
# Chains 0 to 6 must be clocked by clk_acq and chain 7 by clk_reg, and each
# header's count must equal the flops listed under it.
lengths=$(awk '
  /^chain / {
    chain = $2; domain[chain] = $3; count[chain] = $4; listed[chain] = 0; seen++
    next
  }
  /^  / { listed[chain]++ }
  END {
    if (seen != 8) { print "the report has " seen " chains, not 8"; exit 1 }
    for (chain = 0; chain < 8; chain++) {
      expected = chain < 7 ? "clk_acq" : "clk_reg"
      if (!(chain in domain)) { print "chain " chain " is missing"; exit 1 }
      if (domain[chain] != expected) { print "chain " chain " is on " domain[chain] ", not " expected; exit 1 }
      if (count[chain] != listed[chain]) { print "chain " chain " counts " count[chain] " flops and lists " listed[chain]; exit 1 }
      plusargs = plusargs sprintf("+length%d=%d ", chain, count[chain])
    }
    print plusargs
  }' "$chains") || fail "$chains: $lengths"

# The kit's flops get a 1 ns clock-to-output delay, so a clock tree built of
# zero-delay buffers cannot race a bit past the next flop of a chain.
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_tb -o "$out/sim.vvp" \
    tb/scan_tb.sv "$netlist" "${models[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$out/compile.log" 2>&1; then
  head -n 20 "$out/compile.log"
  fail "$netlist does not compile, see $out/compile.log"
fi

read -ra plusargs <<< "$lengths"
vvp -n "$out/sim.vvp" +label="$label" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
grep -E '^chain ' "$out/sim.log"
verdict=$(grep -E '^SCAN (PASS|FAIL) ' "$out/sim.log" | tail -n 1)
[[ -n $verdict ]] || fail "$label: the simulation gave no verdict (exit $status), see $out/sim.log"
result=${verdict#SCAN }
echo "${result%% *} scan ${result#* }"
[[ $status -eq 0 && ${result%% *} == PASS ]]
