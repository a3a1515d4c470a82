#!/usr/bin/env bash
# ============================================================================
# port_paths_fails.sh
# Port path table rejects damaged sign-off timing
# ============================================================================
#
# Run from the repository root, with the sign-off folder as argument (default
# $FLOW_BUILD/signoff/yalu_seg):
#   tests/port_paths_fails.sh [SIGNOFF_FOLDER]
# Each case is a copy of the folder's timing tables under
# $FLOW_BUILD/yalu_seg/port_paths_fails, with one fault. The tables left
# whole are links to the sign-off folder, so a damaged table is always
# written as a new file after its link is removed.

set -uo pipefail
cd "$(dirname "$0")/.."

build=${FLOW_BUILD:-build}
signoff=${1:-$build/signoff/yalu_seg}
folder=$build/yalu_seg/port_paths_fails
modes="func shift"
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"

if [[ ! -d $signoff/timing ]]; then
  echo "FAIL   $signoff holds no timing tables"
  echo "port_paths_fails: 0 passed, 1 failed"
  exit 1
fi

rm -rf "$folder"
mkdir -p "$folder"

passed=0
failed=0

# Case folder with a link to every table
new_case() {
  local case=$folder/$1 mode corner
  for mode in $modes; do
    for corner in $corners; do
      mkdir -p "$case/timing/$mode/$corner"
      ln -s "$(realpath "$signoff/timing/$mode/$corner/sta.tsv")" "$case/timing/$mode/$corner/sta.tsv"
    done
  done
}

# Replaces one table by the output of a filter on the original
damage() {
  local case=$1 mode=$2 corner=$3
  shift 3
  local table=$folder/$case/timing/$mode/$corner/sta.tsv
  rm -f "$table"
  "$@" < "$signoff/timing/$mode/$corner/sta.tsv" > "$table"
}

# The generator must exit with status 1, give the expected reason and write
# no table.
expect_failure() {
  local case=$1 reason=$2 text=$3 status
  python3 flow/reports/port_paths.py "$folder/$case" --out "$folder/$case/table.rst" \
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
if python3 flow/reports/port_paths.py "$signoff" > "$folder/whole.rst" 2> "$folder/whole.log" \
   && [[ $(tail -n 1 "$folder/whole.rst") == =* ]]; then
  echo "PASS   whole folder: $(grep -cE '^(func|shift) ' "$folder/whole.rst") rows"
  passed=$((passed + 1))
else
  echo "FAIL   whole folder: $(tail -n 1 "$folder/whole.log")"
  failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------
new_case missing_table
rm -f "$folder/missing_table/timing/shift/fast_1p32V_m40C/sta.tsv"
expect_failure missing_table "is missing" "missing corner table"

new_case short_line
damage short_line func typ_1p20V_25C \
  awk -F'\t' -v OFS='\t' '!done && $1 == "slack" { NF = 6; done = 1 } { print }'
expect_failure short_line "fields, not 7" "slack line with a field missing"

new_case text_slack
damage text_slack func slow_1p08V_125C \
  awk -F'\t' -v OFS='\t' '$1 == "slack" && $6 == "pix_ready" { $5 = "n/a" } { print }'
expect_failure text_slack "is not a number" "slack that is not a number"

new_case spaces
damage spaces shift slow_1p08V_125C \
  awk -F'\t' '$1 == "slack" && $7 ~ /^scan_in/ && !done { gsub(/\t/, " "); done = 1 } { print }'
expect_failure spaces "fields, not 7" "slack line with spaces for tabs"

new_case truncated
lines=$(wc -l < "$signoff/timing/func/fast_1p32V_m40C/sta.tsv")
damage truncated func fast_1p32V_m40C head -n $((lines / 2))
expect_failure truncated "end line" "table cut to half its length"

new_case no_check
for corner in $corners; do
  damage no_check func "$corner" awk -F'\t' '!($1 == "slack" && $3 == "output hold")'
done
expect_failure no_check "func output hold has no port path at any corner" "check without port paths at any corner"

new_case one_corner
damage one_corner func typ_1p20V_25C awk -F'\t' '!($1 == "slack" && $3 == "hold" && $7 !~ /\//)'
expect_failure one_corner "func input hold has no port path at typ_1p20V_25C" "check without port paths at one corner"

new_case new_check
damage new_check func slow_1p08V_125C \
  awk -F'\t' -v OFS='\t' '$1 == "slack" && $3 == "hold" && $7 !~ /\// && !done { $3 = "removal"; done = 1 } { print }'
expect_failure new_check "no row in the table" "port path of a check without a row"

mkdir -p "$folder/empty"
expect_failure empty "is missing" "folder without timing"

echo "port_paths_fails: $passed passed, $failed failed"
exit $(( failed ? 1 : 0 ))
