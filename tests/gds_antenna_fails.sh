#!/usr/bin/env bash
# ============================================================================
# gds_antenna_fails.sh
# The strict GDS antenna check on the antenna cases
# ============================================================================
# Builds the cases of tests/cases/antenna/make_cases.py under WORK and runs
# flow/reports/gds_antenna.py on them:
#   1. all four cases: the check must fail, with failing gates at the bare
#      wire and at the diode joined only on Metal4, none at the diode joined
#      on Metal2, and the 210 ratio listed as standing;
#   2. the diode on Metal2 and the 210 ratio alone: the check must pass;
#   3. a GDS that does not exist: the check must fail.
set -uo pipefail

work=${1:-build/gds_antenna_cases}
python=${PYTHON_EXE:-python3}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
status=0
rm -rf "$work"
mkdir -p "$work"

fail() { echo "FAIL  gds antenna cases: $*"; status=1; }

# Structure of a report row, from its x (the cases stand 400 um apart)
rows() {
  awk '$1 == "FAIL" || $1 == "stands" { if ($2 ~ /^[0-9.]+$/) print $1, int($5 / 400) }' "$1" | sort | uniq -c
}

# 1. Every case
if ! "$python" tests/cases/antenna/make_cases.py "$cells" "$work/all.gds" > "$work/all_cases.log" 2>&1; then
  fail "the cases were not written: $(tail -1 "$work/all_cases.log")"
else
  if python3 flow/reports/gds_antenna.py --gds "$work/all.gds" --top antenna_cases --work "$work/all" \
       --threads 2 --timeout 600 > "$work/all.log" 2>&1; then
    fail "the check passed the bare wire and the diode joined on Metal4"
  elif [[ ! -s $work/all/antenna.rpt ]]; then
    fail "the check failed without a report: $(tail -1 "$work/all.log")"
  else
    got=$(rows "$work/all/antenna.rpt")
    want=$(printf '      2 FAIL 0\n      2 FAIL 2\n      2 stands 3\n')
    if [[ "$got" != "$want" ]]; then
      fail "rows by structure (count, verdict, structure 0 bare, 1 diode_low, 2 diode_high, 3 standing): $(echo $got)"
    else
      echo "pass  gds antenna cases: fails the bare wire and the diode joined on Metal4, passes the diode on Metal2, lets 210 stand"
    fi
  fi
fi

# 2. The cases that must pass
if ! "$python" tests/cases/antenna/make_cases.py "$cells" "$work/clean.gds" diode_low,standing > "$work/clean_cases.log" 2>&1; then
  fail "the passing cases were not written: $(tail -1 "$work/clean_cases.log")"
elif python3 flow/reports/gds_antenna.py --gds "$work/clean.gds" --top antenna_cases --work "$work/clean" \
       --threads 2 --timeout 600 > "$work/clean.log" 2>&1; then
  echo "pass  gds antenna cases: passes the diode on Metal2 and the 210 ratio alone"
else
  fail "the check failed the diode on Metal2 or the 210 ratio: $(tail -1 "$work/clean.log")"
fi

# 3. A check that cannot run
if python3 flow/reports/gds_antenna.py --gds "$work/missing.gds" --top antenna_cases --work "$work/missing" \
     > "$work/missing.log" 2>&1; then
  fail "the check passed a missing GDS"
else
  echo "pass  gds antenna cases: a missing GDS fails ($(tail -1 "$work/missing.log"))"
fi

exit $status
