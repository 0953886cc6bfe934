#!/bin/bash
# Layout check tests

set -u
here=$(dirname "$0")
failures=0
mkdir -p "$WORK"

say() {
  echo "[test] $*"
}

# Run a check and hold its exit status, and a file that it writes, to what the case expects
#   expect NAME pass|fail FILE PATTERN -- COMMAND...
expect() {
  local name=$1 outcome=$2 file=$3 pattern=$4 log=$WORK/$1.log
  shift 5
  say "$name: running, expecting $outcome"
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$outcome" = pass ] && [ $status -ne 0 ]; then
    say "FAIL $name: the check failed on a good input (log $log)"
    grep -E "FAIL|Error" "$log" | head -5
    failures=$((failures + 1))
  elif [ "$outcome" = fail ] && [ $status -eq 0 ]; then
    say "FAIL $name: the check passed a bad input (log $log)"
    failures=$((failures + 1))
  elif ! grep -qF -- "$pattern" "$file"; then
    say "FAIL $name: exit status as expected, but '$pattern' is missing from $file"
    failures=$((failures + 1))
  else
    say "PASS $name"
  fi
}

# Make current-density cases from sign-off's current files
em_inputs=1
for net in VDD VSS; do
  if [ ! -r "$SIGNOFF_IR/$net.current.csv" ]; then
    say "FAIL em inputs: $SIGNOFF_IR/$net.current.csv is missing, so no current-density case can be made"
    failures=$((failures + 1))
    em_inputs=0
  fi
done
if [ $em_inputs -eq 1 ]; then

  # Scale every current down a thousandfold, so that the grid must pass
  mkdir -p "$WORK/em_good" "$WORK/em_over" "$WORK/em_unparsed" "$WORK/em_missing"
  for net in VDD VSS; do
    awk -F, -v OFS=, 'NR == 1 { print; next } { $7 = sprintf("%.4e", $7 * 0.001); print }' \
      "$SIGNOFF_IR/$net.current.csv" > "$WORK/em_good/$net.current.csv"
    cp "$WORK/em_good/$net.current.csv" "$WORK/em_over/$net.current.csv"
    cp "$WORK/em_good/$net.current.csv" "$WORK/em_unparsed/$net.current.csv"
  done
  rm -f "$WORK/em_missing"/*

  # Put 1 A on one TopMetal1 strap segment inside the core
  awk -F, -v OFS=, -v marked="$WORK/em_over/marked" '
    NR > 1 && !done && $1 == "TopMetal1" && $4 == "TopMetal1" && $2 == $5 && $2 > 500 && $2 < 1700 && $3 > 500 && $3 < 1700 {
      $7 = "1.0"; done = 1; printf "%s %.3f %.3f %.3f %.3f\n", $1, $2, $3, $5, $6 > marked
    }
    { print }' "$WORK/em_good/VDD.current.csv" > "$WORK/em_over/VDD.current.csv"
  echo "Metal1,348.6050,not-a-number,Metal1,351.0650,525.4200,1.0e-07" >> "$WORK/em_unparsed/VSS.current.csv"

  # Drop Metal1's limit from a copy of the technology LEF
  awk '/^LAYER Metal1$/ { inside = 1 } inside && /DCCURRENTDENSITY/ { next } /^END Metal1/ { inside = 0 } { print }' \
    "$TECH_LEF" > "$WORK/no_metal1_limit.lef"

  em() {
    CURRENT_DIR=$1 ODB=$LAYOUT_DB TECH_LEF=$2 REPORT=$3 $OPENROAD "$here/em_check.tcl"
  }
  expect em-good pass "$WORK/em-good.log" "current-density check passed" -- \
    em "$WORK/em_good" "$TECH_LEF" "$WORK/em_good.rpt"
  if [ -s "$WORK/em_over/marked" ]; then
    read -r layer x0 y0 x1 y1 < "$WORK/em_over/marked"
    expect em-over fail "$WORK/em_over.rpt" "over VDD TopMetal1" -- \
      em "$WORK/em_over" "$TECH_LEF" "$WORK/em_over.rpt"
    if grep -qE "^over VDD TopMetal1 [0-9.]+ mA/um $x0 $y0 $x1 $y1$" "$WORK/em_over.rpt"; then
      say "PASS em-over names the segment at $x0 $y0 to $x1 $y1"
    else
      say "FAIL em-over: the segment at $x0 $y0 to $x1 $y1 is not listed in $WORK/em_over.rpt"
      failures=$((failures + 1))
    fi
  else
    say "FAIL em-over: no TopMetal1 strap segment inside the core to load"
    failures=$((failures + 1))
  fi
  expect em-unparsed fail "$WORK/em-unparsed.log" "unparsed line" -- \
    em "$WORK/em_unparsed" "$TECH_LEF" "$WORK/em_unparsed.rpt"
  expect em-lef fail "$WORK/em-lef.log" "Metal1 has no DCCURRENTDENSITY" -- \
    em "$WORK/em_good" "$WORK/no_metal1_limit.lef" "$WORK/em_lef.rpt"
  expect em-missing fail "$WORK/em-missing.log" "missing file" -- \
    em "$WORK/em_missing" "$TECH_LEF" "$WORK/em_missing.rpt"
fi

# Rewrite every trunk at double width, then one path at default width
say "trunk cases: writing databases from $LAYOUT_DB"
if ODB=$LAYOUT_DB SDC=$LAYOUT_SDC GOOD=$WORK/trunk_good.odb BAD=$WORK/trunk_bad.odb \
    $OPENROAD "$here/make_trunk_cases.tcl" > "$WORK/trunk_cases.log" 2>&1; then
  narrowed=$(cat "$WORK/trunk_bad.odb.net")
  trunk() {
    ODB=$1 SDC=$LAYOUT_SDC REPORT=$2 $OPENROAD "$here/trunk_check.tcl"
  }
  expect trunk-good pass "$WORK/trunk-good.log" "trunk-width check passed" -- \
    trunk "$WORK/trunk_good.odb" "$WORK/trunk_good.rpt"
  expect trunk-bad fail "$WORK/trunk_bad.rpt" "narrow $narrowed " -- \
    trunk "$WORK/trunk_bad.odb" "$WORK/trunk_bad.rpt"
else
  say "FAIL trunk cases: no databases written (log $WORK/trunk_cases.log)"
  grep -E "FAIL|Error" "$WORK/trunk_cases.log" | head -5
  failures=$((failures + 1))
fi

# Cut one register off its clock tree
say "clock case: writing a database from $LAYOUT_DB"
if ODB=$LAYOUT_DB SDC=$LAYOUT_SDC BAD=$WORK/clock_bad.odb \
    $OPENROAD "$here/make_clock_case.tcl" > "$WORK/clock_case.log" 2>&1; then
  cut=$(cat "$WORK/clock_bad.odb.pin")
  expect clock-bad fail "$WORK/clock_bad.rpt" "unclocked $cut" -- \
    env ODB="$WORK/clock_bad.odb" SDC="$LAYOUT_SDC" CORNER=slow FLOW_HOME="$FLOW_HOME" REPORT="$WORK/clock_bad.rpt" \
    $OPENROAD "$here/clock_check.tcl"
else
  say "FAIL clock case: no database written (log $WORK/clock_case.log)"
  grep -E "FAIL|Error" "$WORK/clock_case.log" | head -5
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  say "layout check tests failed: $failures"
  exit 1
fi
say "layout check tests passed"
