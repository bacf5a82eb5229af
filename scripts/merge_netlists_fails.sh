#!/usr/bin/env bash
# Usage: scripts/merge_netlists_fails.sh build/flow/tme_arbiter
set -uo pipefail
level=${1:?level build folder, after make synth-LEVEL}
root=$(cd "$(dirname "$0")/.." && pwd)
name=$(basename "$level")
default=$level/orfs/results/asap7/$name/base/1_2_yosys.v
delay=$level/orfs_delay/results/asap7/$name/base/1_2_yosys.v
bad=$level/merge_bad
mkdir -p "$bad"
for file in "$default" "$delay" "$level/synth_settings.txt"; do
  [ -s "$file" ] || { echo "FAIL $file is missing"; exit 1; }
done

# BAD COPIES
sed 's/^TME_DELAY_MODULES: .*/TME_DELAY_MODULES: tme_arbiter_compare tme_arbiter_missing/' \
  "$level/synth_settings.txt" > "$bad/settings_missing.txt"
perl -0pe 's/^module \\tme_arbiter_list\$.*?^endmodule\n//ms' "$delay" > "$bad/delay_no_list.v"
perl -0pe 's/^(module \\tme_arbiter_compare\S+ \(left, right, )left_not_below/${1}left_below/m' "$delay" > "$bad/delay_port.v"
perl -0pe 's/^endmodule\n/endmodule\nwire stray;\n/m' "$delay" > "$bad/delay_stray.v"

# EACH MUST FAIL
# The merge has to exit 1 with the case's own message.
status=0
expect() {
  local case=$1 message=$2 settings=$3 netlist=$4
  python3 "$root/flow/merge_netlists.py" --settings "$settings" "$default" "$netlist" \
    "$bad/merged_$case.v" "$bad/stat_$case.txt" > "$bad/$case.log" 2>&1
  local code=$?
  if [ $code -eq 1 ] && grep -q "^FAIL $message" "$bad/$case.log"; then
    echo "rejected $case: $(head -1 "$bad/$case.log")"
  else
    echo "FAIL $case was not rejected as expected (exit $code)"
    status=1
  fi
}
expect missing "listed module tme_arbiter_missing matches no module" "$bad/settings_missing.txt" "$delay"
expect no_list "module sets differ: 1 only in" "$level/synth_settings.txt" "$bad/delay_no_list.v"
expect port "ports of module tme_arbiter_compare" "$level/synth_settings.txt" "$bad/delay_port.v"
expect stray ".*: unparsed line: wire stray;" "$level/synth_settings.txt" "$bad/delay_stray.v"
exit $status
