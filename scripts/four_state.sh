#!/usr/bin/env bash
# ============================================================================
# four_state.sh : four-state reset simulation in Icarus
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."

out=${FOUR_STATE_OUT:-build/four_state}
limit=${FOUR_STATE_SECONDS:-300}

fail() {
  echo "FOUR-STATE FAIL $*"
  exit 1
}

# Tools
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

mkdir -p "$out"
rm -f "$out/sim" "$out/four_state.log"

# Macro models
# The kit's models of these two macros OR each write into the old word, so
# plain-write copies are made here. The specify blocks are dropped because
# Icarus rejects their path delays.
for macro in fakeram_256x128 fakeram_256x64; do
  kit_model="$FLOW_HOME/platforms/asap7/verilog/$macro.v"
  [ -f "$kit_model" ] || fail "$kit_model not found"
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' "$kit_model" > "$out/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/$macro.v" || fail "no write found to correct in $kit_model"
done

# Sources
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files in design.json"

# Each argument is compiled in place of the RTL file of the same name.
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "$replacement not found"
  found=0
  for index in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$index]}")" = "$(basename "$replacement")" ]; then
      echo "four-state: ${rtl[$index]} replaced by $replacement"
      rtl[$index]=$replacement
      found=1
    fi
  done
  [ "$found" = 1 ] || fail "$replacement replaces no RTL file"
done

# Compile
if ! iverilog -g2012 -o "$out/sim" -s four_state_tb \
     tb/models/fakeram7_64x256.v tb/models/ICGx1_ASAP7_75t_R.v \
     "$out/fakeram_256x128.v" "$out/fakeram_256x64.v" \
     "${rtl[@]}" tb/four_state_tb.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  fail "iverilog could not compile the design"
fi

# Run
status=0
timeout "$limit" vvp -n "$out/sim" > "$out/four_state.log" 2>&1 || status=$?
grep -E '^(FOUR-STATE|four-state)' "$out/four_state.log" || true
[ "$status" != 124 ] || fail "run did not finish within $limit s"
[ "$status" = 0 ] || fail "vvp exited with status $status"
grep -q 'FOUR-STATE FAIL' "$out/four_state.log" && fail "see $out/four_state.log"
[ "$(grep -v '\$finish called' "$out/four_state.log" | tail -n 1)" = "FOUR-STATE PASS" ] \
  || fail "run ended without FOUR-STATE PASS, see $out/four_state.log"
