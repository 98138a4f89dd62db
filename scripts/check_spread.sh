#!/usr/bin/env bash
# usage: scripts/check_spread.sh [PATCH]
# Without an argument the RTL of design.json is simulated, with one a copy of
# it to which the patch is applied.
set -uo pipefail

fail() {
  echo "FAIL spread: $*"
  exit 1
}

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/spread_tb.sv tb/sdt_tb.sv design.json; do
  [[ -f $file ]] || fail "$file is missing"
done
command -v verilator > /dev/null || fail "verilator is not installed"
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') ||
  fail "design.json has no file list"
[[ ${#sources[@]} -gt 0 ]] || fail "design.json lists no RTL"
shopt -s nullglob
models=(tb/models/*.v)
[[ ${#models[@]} -gt 0 ]] || fail "no SRAM models in tb/models"

label=rtl
if [[ $# -ge 1 ]]; then
  [[ -f $1 ]] || fail "$1 is missing"
  label=$(basename "$(dirname "$1")")_$(basename "$1")
  label=${label%.*}
fi
out=${SDT_CHECKS:-build/checks}/spread/$label
rm -rf "$out/tree"
mkdir -p "$out/tree"

if [[ $# -ge 1 ]]; then
  command -v patch > /dev/null || fail "patch is not installed"
  cp --parents "${sources[@]}" "$out/tree" || fail "the RTL cannot be copied to $out/tree"
  patch -p1 -d "$out/tree" < "$1" > "$out/patch.log" 2>&1 || fail "$1 does not apply, see $out/patch.log"
  sources=("${sources[@]/#/$out/tree/}")
fi

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module spread_tb \
    -j "${THREADS:-4}" -Mdir "$out/obj" tb/spread_tb.sv tb/sdt_tb.sv "${sources[@]}" "${models[@]}" \
    -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" -DFUNCTIONAL -DUNIT_DELAY= > "$out/build.log" 2>&1; then
  grep -m 10 '%Error' "$out/build.log"
  fail "$label does not build, see $out/build.log"
fi

# each seed draws its own accesses, bit orders and reset times
seeds=(1 2 3 4)
failed=0
first=""
trials=0
cleared=0
for seed in "${seeds[@]}"; do
  log=$out/seed_$seed.log
  "$out/obj/Vspread_tb" +test=spread +seed="$seed" > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  summary=$(grep -E '^spread: [0-9]+ trials' "$log" | tail -n 1)
  if [[ $status -eq 0 && $verdict == "BENCH PASS" ]]; then
    read -r count bits < <(sed -E 's/^spread: ([0-9]+) trials, ([0-9]+) bits.*/\1 \2/' <<< "$summary")
    trials=$((trials + count))
    cleared=$((cleared + bits))
    echo "  seed $seed: BENCH PASS, ${summary#spread: }"
  else
    failed=$((failed + 1))
    verdict=${verdict:-no verdict (exit $status)}
    [[ -n $first ]] || first="seed $seed, ${verdict#BENCH FAIL: }"
    echo "  seed $seed: $verdict, see $log"
  fi
done

if ((failed)); then
  echo "FAIL spread $label: $failed of ${#seeds[@]} seeds failed, first $first"
  exit 1
fi
echo "PASS spread $label: ${#seeds[@]} of ${#seeds[@]} seeds, $trials trials, $cleared bits cleared ahead of the edge"
