#!/usr/bin/env bash
# ============================================================================
# power_parts_fails.sh
# Power breakdown table rejects damaged sign-off power
# ============================================================================
#
# Run from the repository root, with the sign-off folder as argument (default
# $FLOW_BUILD/signoff/yalu_seg):
#   tests/power_parts_fails.sh [SIGNOFF_FOLDER]
# Each case is a copy of the folder's power/instances.tsv and report.json
# under $FLOW_BUILD/yalu_seg/power_parts_fails, with one fault. The files left
# whole are links to the sign-off folder, so a damaged file is always written
# as a new file after its link is removed.

set -uo pipefail
cd "$(dirname "$0")/.."

build=${FLOW_BUILD:-build}
signoff=${1:-$build/signoff/yalu_seg}
folder=$build/yalu_seg/power_parts_fails
instances=$signoff/power/instances.tsv
report=$signoff/report.json

if [[ ! -f $instances || ! -f $report ]]; then
  echo "FAIL   $signoff holds no power/instances.tsv or no report.json"
  echo "power_parts_fails: 0 passed, 1 failed"
  exit 1
fi

rm -rf "$folder"
mkdir -p "$folder"

passed=0
failed=0

# Case folder with links to both files
new_case() {
  local case=$folder/$1
  mkdir -p "$case/power"
  ln -s "$(realpath "$instances")" "$case/power/instances.tsv"
  ln -s "$(realpath "$report")" "$case/report.json"
}

# Replaces the instance table by the output of a filter on the original
damage() {
  local case=$1
  shift
  local table=$folder/$case/power/instances.tsv
  rm -f "$table"
  "$@" < "$instances" > "$table"
}

# Replaces report.json by a copy with the total power scaled
scale_report() {
  local case=$1 factor=$2
  rm -f "$folder/$case/report.json"
  python3 - "$report" "$folder/$case/report.json" "$factor" <<'EOF'
import json, sys
with open(sys.argv[1]) as handle:
    report = json.load(handle)
report["figures"]["power_mw"] *= float(sys.argv[3])
with open(sys.argv[2], "w") as handle:
    json.dump(report, handle)
EOF
}

# The generator must exit with status 0 and write a whole table.
expect_success() {
  local source=$1 case=$2 text=$3 status
  mkdir -p "$folder/$case"
  python3 flow/reports/power_parts.py "$source" --out "$folder/$case/table.rst" \
    > "$folder/$case.log" 2>&1
  status=$?
  if [[ $status -ne 0 ]]; then
    echo "FAIL   $text: exit status $status: $(tail -n 1 "$folder/$case.log")"
    failed=$((failed + 1))
  elif ! grep -q '^Of which leakage ' "$folder/$case/table.rst" \
       || [[ $(tail -n 1 "$folder/$case/table.rst") != =* ]]; then
    echo "FAIL   $text: table is not whole"
    failed=$((failed + 1))
  else
    echo "PASS   $text: $(grep '^Total ' "$folder/$case/table.rst" | tr -s ' ') mW, $(tail -n 1 "$folder/$case.log" | sed 's/.*(difference //; s/)$//')"
    passed=$((passed + 1))
  fi
}

# The generator must exit with status 1, give the expected reason and write
# no table.
expect_failure() {
  local case=$1 reason=$2 text=$3 status
  python3 flow/reports/power_parts.py "$folder/$case" --out "$folder/$case/table.rst" \
    > "$folder/$case.log" 2>&1
  status=$?
  if [[ $status -ne 1 ]]; then
    echo "FAIL   $text: exit status $status"
    failed=$((failed + 1))
  elif ! grep -qF -- "$reason" "$folder/$case.log"; then
    echo "FAIL   $text: failed for another reason: $(tail -n 1 "$folder/$case.log")"
    failed=$((failed + 1))
  elif [[ -e $folder/$case/table.rst ]]; then
    echo "FAIL   $text: a table was written"
    failed=$((failed + 1))
  else
    echo "PASS   $text: $(tail -n 1 "$folder/$case.log")"
    passed=$((passed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Whole folder
# ----------------------------------------------------------------------------
expect_success "$signoff" whole "whole folder"

new_case near_total
scale_report near_total 1.005
expect_success "$folder/near_total" near_total "report total 0.5% higher"

# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------
new_case missing_table
rm -f "$folder/missing_table/power/instances.tsv"
expect_failure missing_table "is missing" "missing instance table"

new_case missing_report
rm -f "$folder/missing_report/report.json"
expect_failure missing_report "report.json is missing" "missing sign-off report"

new_case no_header
damage no_header tail -n +2
expect_failure no_header "does not start with the header" "table without its header"

new_case spaces
damage spaces awk -F'\t' '$2 == "sg13g2_sdfrbpq_1" && !done { gsub(/\t/, " "); done = 1 } { print }'
expect_failure spaces "fields, not 6" "row with spaces for tabs"

new_case text_power
damage text_power \
  awk -F'\t' -v OFS='\t' '$2 == "sg13g2_nand2_1" && !done { $4 = "n/a"; done = 1 } { print }'
expect_failure text_power "is not a number" "power that is not a number"

new_case nan_power
damage nan_power \
  awk -F'\t' -v OFS='\t' '$2 ~ /^RM_IHPSG13_/ && !done { $6 = "nan"; done = 1 } { print }'
expect_failure nan_power "is not a number" "power given as nan"

new_case negative
damage negative \
  awk -F'\t' -v OFS='\t' '$2 == "sg13g2_buf_16" && $4 > 0 && !done { $4 = "-" $4; done = 1 } { print }'
expect_failure negative "is negative" "negative switching power"

new_case no_sram
damage no_sram awk -F'\t' '$2 !~ /^RM_IHPSG13_/'
expect_failure no_sram "has no instance in SRAM macros" "SRAM rows removed"

new_case no_clock
damage no_clock awk -F'\t' '$2 !~ /^sg13g2_s?lgcp_/ && $1 !~ /^(clkbuf_|clkload|delaybuf_|clock_)/'
expect_failure no_clock "has no instance in Clock network" "clock network rows removed"

new_case data_clock_name
damage data_clock_name \
  awk -F'\t' -v OFS='\t' '$2 == "sg13g2_nand2_1" && !done { $1 = "clock_" $1; done = 1 } { print }'
expect_failure data_clock_name "is not a buffer or inverter" "NAND gate named as a clock cell"

new_case other_cell
damage other_cell \
  awk -F'\t' -v OFS='\t' '$2 == "sg13g2_nor2_1" && !done { $2 = "pad_nor2"; done = 1 } { print }'
expect_failure other_cell "neither a standard cell nor an SRAM macro" "cell of an unknown library"

new_case twice
damage twice awk -F'\t' '{ print } $2 ~ /^RM_IHPSG13_/ && !done { print; done = 1 }'
expect_failure twice "is listed twice" "instance listed twice"

new_case high_total
scale_report high_total 1.02
expect_failure high_total "by more than 1%" "report total 2% higher"

new_case scaled_rows
damage scaled_rows \
  awk -F'\t' -v OFS='\t' 'NR > 1 { for (i = 3; i <= 6; i++) $i = sprintf("%.17g", $i * 0.97) } { print }'
expect_failure scaled_rows "by more than 1%" "instance power scaled by 0.97"

mkdir -p "$folder/empty"
expect_failure empty "is missing" "folder without power"

echo "power_parts_fails: $passed passed, $failed failed"
exit $(( failed ? 1 : 0 ))
