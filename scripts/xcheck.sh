#!/usr/bin/env bash
# Usage: scripts/xcheck.sh [--broken] [OUT]
set -euo pipefail
cd "$(dirname "$0")/.."

broken=0
if [ "${1:-}" = "--broken" ]; then
  broken=1
  shift
fi
out=${1:-build/xcheck}
rm -rf "$out"
mkdir -p "$out"

command -v iverilog >/dev/null || { echo "XCHECK FAIL: iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "XCHECK FAIL: vvp not found"; exit 1; }

# RTL FILES
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl[@]}" -gt 0 ] || { echo "XCHECK FAIL: no RTL files in design.json"; exit 1; }

# The broken copy loses the reset of the write buffer's read pointer
if [ "$broken" -eq 1 ]; then
  mkdir -p "$out/rtl"
  cp rtl/*.sv "$out/rtl/"
  sed -i "/^      head     <= '0;$/d" "$out/rtl/tme_bank_wbuf.sv"
  if cmp -s rtl/tme_bank_wbuf.sv "$out/rtl/tme_bank_wbuf.sv"; then
    echo "XCHECK FAIL: the reset of u_wbuf.head was not found to remove"
    exit 1
  fi
  rtl=("${rtl[@]/#rtl\//$out/rtl/}")
fi

# COMPILE
# Packages first, so that the SRAM model can import the bench's storage
{
  echo "+timescale+1ns/1ps"
  echo "${rtl[0]}"
  echo "tb/tme_tb_pkg.sv"
  printf '%s\n' "${rtl[@]:1}"
  echo "tb/fakeram_256x128.sv"
  echo "tb/cells/ICGx1_ASAP7_75t_R.sv"
  echo "tb/tme_xcheck_tb.sv"
} > "$out/files.f"

# Icarus does not run concurrent assertions, and warns that it makes some always_comb blocks
# sensitive to whole vectors. Neither changes the values that this check reads.
if ! iverilog -g2012 -gsupported-assertions -s tme_xcheck_tb -o "$out/xcheck.vvp" -c "$out/files.f" \
    > "$out/compile.log" 2>&1; then
  grep -v "constant selects in always_\* processes" "$out/compile.log" || true
  echo "XCHECK FAIL: compile"
  exit 1
fi
sensitivity=$(grep -c "constant selects in always_\* processes" "$out/compile.log" || true)
other=$(grep -v "constant selects in always_\* processes" "$out/compile.log" | grep -c . || true)
echo "compile: $sensitivity whole-vector sensitivity warnings, $other other lines (in $out/compile.log)"
if [ "$other" -ne 0 ]; then
  grep -v "constant selects in always_\* processes" "$out/compile.log"
  echo "XCHECK FAIL: unexpected compiler output"
  exit 1
fi

# RUN
status=0
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || status=$?
grep -v "^XCHECK probe" "$out/xcheck.log" || true
echo "probe list: $(grep -c '^XCHECK probe' "$out/xcheck.log" || true) signals, in $out/xcheck.log"
verdict=$(grep -E "^XCHECK (PASS|FAIL)" "$out/xcheck.log" | tail -n 1 || true)

if [ "$broken" -eq 1 ]; then
  if [ "$status" -eq 0 ] && [[ "$verdict" == "XCHECK FAIL"* ]] && grep -q "UNKNOWN.* u_bank0.u_wbuf.head:" "$out/xcheck.log"; then
    echo "broken copy: the check failed on u_bank0.u_wbuf.head, as it must"
    exit 0
  fi
  echo "broken copy: the check did not fail on u_bank0.u_wbuf.head"
  exit 1
fi

if [ "$status" -ne 0 ] || [ "$verdict" != "XCHECK PASS" ]; then
  echo "XCHECK FAIL: simulation exit $status, verdict '${verdict:-none}'"
  exit 1
fi
