#!/usr/bin/env bash
# ============================================================================
# handoff_readback_fails.sh
# Hand-off read-backs reject damaged views
# ============================================================================
#
# Run from the repository root after make handoff, with FLOW_BUILD set as
# for the flow. Each view is cut to half its length, the func SDC is also
# cut at a command boundary, and it gets one port that the block does not
# have, with its end line counted again. Every read-back must fail.

set -uo pipefail
cd "$(dirname "$0")/.."

block=${FLOW_BUILD:-build}/yalu_seg
handoff=$block/handoff
folder=$block/handoff_fails
rm -rf "$folder"
mkdir -p "$folder"

passed=0
failed=0

# Half of a file, to a damaged copy
truncated() {
  local source=$1 copy=$folder/$(basename "$1")
  head -c $(( $(stat -c %s "$source") / 2 )) "$source" > "$copy"
  echo "$copy"
}

expect_failure() {
  local text=$1
  shift
  if "$@" > "$folder/last.log" 2>&1; then
    echo "FAIL   $text: the read-back passed"
    failed=$((failed + 1))
  else
    echo "PASS   $text: $(grep -m1 -E '^FAIL|FAIL ' "$folder/last.log")"
    passed=$((passed + 1))
  fi
}

for view in gds:yalu_seg.gds netlist:yalu_seg.v lef:yalu_seg.lef liberty:yalu_seg_slow.lib \
            spef:yalu_seg_slow.spef sdc:yalu_seg_func.sdc; do
  kind=${view%%:*}
  file=$handoff/${view#*:}
  if [[ ! -f $file ]]; then
    echo "FAIL   $file is missing, run make handoff first"
    failed=$((failed + 1))
    continue
  fi
  expect_failure "truncated $kind" flow/handoff/readback.sh "$kind" "$(truncated "$file")" slow
done

# An SDC cut at a command boundary: the last command and the end line gone
grep -v '^#' "$handoff/yalu_seg_func.sdc" | head -n -1 > "$folder/cut.sdc"
expect_failure "SDC cut at a command boundary" flow/handoff/readback.sh sdc "$folder/cut.sdc"

# A constraint on a port that is not in the netlist, in a copy whose end
# line counts it, so that only the port can fail the read-back
head -n -1 "$handoff/yalu_seg_func.sdc" > "$folder/unmatched.sdc"
echo 'set_input_delay 1.0 -clock [get_clocks {clk}] [get_ports {pix_strobe}]' >> "$folder/unmatched.sdc"
lines=$(grep -c -v -E '^[[:space:]]*(#|$)' "$folder/unmatched.sdc")
echo "# end of the yalu_seg func hand-off SDC: $lines command lines" >> "$folder/unmatched.sdc"
expect_failure "unmatched port in the SDC" flow/handoff/readback.sh sdc "$folder/unmatched.sdc"

expect_failure "missing LEF" flow/handoff/readback.sh lef "$folder/missing.lef"

echo "handoff_readback_fails: $passed passed, $failed failed"
exit $(( failed ? 1 : 0 ))
