#!/usr/bin/env bash
# Usage: scripts/reset_sim/run.sh OUT_DIR DESIGN_FILE...
set -uo pipefail

fail() {
  echo "reset_sim: $*: FAIL"
  exit 1
}

[ $# -ge 2 ] || fail "usage: run.sh OUT_DIR DESIGN_FILE..."
out=$1
shift
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out/src"

# SOURCES FOR ICARUS
# Icarus parses no property implication (|->), so such assertion lines are left out of a copy; the Verilator
# bench still checks them. The kit ships cell models for RVT only, so LVT and SLVT cells are renamed to
# their RVT twins in a copy of a netlist, which keeps the function and drops only the threshold voltage.
sources=()
for file in "$@"; do
  [ -f "$file" ] || fail "missing design file $file"
  if grep -q -e '|->' -e '_ASAP7_75t_L\b' -e '_ASAP7_75t_SL\b' "$file"; then
    copy="$out/src/$(echo "$file" | tr '/' '_')"
    sed -E -e 's#^(\s*assert property .*\|->.*)$#// \1#' \
      -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$file" > "$copy"
    sources+=("$copy")
  else
    sources+=("$file")
  fi
done

# BUILD
iverilog -g2012 -gno-assertions -o "$out/reset_sim.vvp" -s vmb_reset_tb \
  "${sources[@]}" "$here/vmb_reset_tb.sv" > "$out/build.log" 2>&1
status=$?
grep -v -e 'sorry: constant selects in always_\* processes' -e 'warning: Some design elements have no explicit time unit' \
  -e ': .*: inherits timescale from' -e 'sorry: ifnone with an edge-sensitive path' "$out/build.log" | head -40
[ $status -eq 0 ] || fail "iverilog stopped with status $status (see $out/build.log)"

# RUN
vvp -n "$out/reset_sim.vvp" > "$out/run.log" 2>&1
status=$?
grep '^RESET SIM' "$out/run.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status (see $out/run.log)"
grep -q '^RESET SIM FAIL' "$out/run.log" && fail "an output is unknown or missing after reset"
[ "$(grep '^RESET SIM' "$out/run.log" | tail -n 1)" = "RESET SIM PASS" ] || fail "no pass line in $out/run.log"
echo "reset_sim: every control output known after reset: PASS"
