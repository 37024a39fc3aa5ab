#!/usr/bin/env bash
# Routing and antenna guards of the ECO stages, each on a clean and on a planted copy of a routed database
set -uo pipefail

out=${1:?output folder}
tap_odb=${2:?partition database}
top_odb=${3:?top database}
top20_odb=${4:?2.0 top database}
root=$(cd "$(dirname "$0")/.." && pwd)
run=${ECO_GUARD_RUN:?the layout command, for example "openroad -exit"}
threads=${ECO_GUARD_THREADS:-4}
timeout_s=${ECO_GUARD_TIMEOUT:-600}

# Working copies of the databases
rm -rf "$out"
mkdir -p "$out/input"
for pair in tap:$tap_odb top:$top_odb top20:$top20_odb; do
  name=${pair%%:*}
  source_odb=${pair#*:}
  if [ ! -s "$source_odb" ]; then
    echo "eco guards: no database $source_odb"
    exit 1
  fi
  cp "$source_odb" "$out/input/$name.odb"
done

# name, stage script, guard, database, planted fault, expected message code
cases="
tap_spares_antenna     flow/ddp_tap/eco.tcl              spares_antenna tap   antenna       9211
tap_spares_short       flow/ddp_tap/eco.tcl              spares_routing tap   short         9212
tap_spares_open        flow/ddp_tap/eco.tcl              spares_routing tap   open          9212
top_spares_antenna     flow/ostia_ddp_2_0/spares.tcl     spares_antenna top   antenna       9211
top_spares_short       flow/ostia_ddp_2_0/spares.tcl     spares_routing top   short         9212
slew_2_0_antenna       flow/ostia_ddp_2_0/slew_eco.tcl   eco_antenna    top20 antenna       9241
slew_2_0_routing       flow/ostia_ddp_2_0/slew_eco.tcl   eco_routing    top20 supply_on_pin 9242
slew_3_1_antenna       flow/ostia_ddp_3_1/slew_eco.tcl   eco_antenna    top   antenna       9241
slew_3_1_routing       flow/ostia_ddp_3_1/slew_eco.tcl   eco_routing    top   supply_on_pin 9242
"

run_case() {
  local dir=$1 stage=$2 guard=$3 database=$4 fault=$5
  mkdir -p "$dir"
  GUARD_CASE=$guard GUARD_STAGE=$root/$stage GUARD_DB=$out/input/$database.odb GUARD_FAULT=$fault GUARD_OUT=$dir \
    GUARD_PROCS=$root/flow/ostia_ddp/eco_procs.tcl \
    timeout "$timeout_s" $run -threads "$threads" "$root/scripts/eco_guard_case.tcl" > "$dir/log" 2>&1
}

failures=0
printf '%-20s %-32s %-6s %-28s %s\n' case stage clean planted message > "$out/summary.txt"
while read -r name stage guard database fault code; do
  [ -n "$name" ] || continue

  run_case "$out/$name/clean" "$stage" "$guard" "$database" none
  clean_status=$?
  if [ $clean_status -eq 0 ] && grep -q "^guard: $guard passed" "$out/$name/clean/log"; then
    clean=pass
  else
    clean="FAIL($clean_status)"
  fi

  run_case "$out/$name/planted" "$stage" "$guard" "$database" "$fault"
  planted_status=$?
  message=$(grep -m 1 "ERROR FLW-$code\]" "$out/$name/planted/log")
  if [ $planted_status -ne 0 ] && [ -n "$message" ] && grep -q "^planted " "$out/$name/planted/log"; then
    planted="stopped($planted_status)"
  else
    planted="NOT STOPPED($planted_status)"
    message=$(grep -m 1 -E "ERROR|^Error" "$out/$name/planted/log")
  fi

  if [ "$clean" != pass ] || [[ $planted != stopped* ]]; then
    failures=$((failures + 1))
  fi
  printf '%-20s %-32s %-6s %-28s %s\n' "$name" "$stage" "$clean" "$fault: $planted" "$message" >> "$out/summary.txt"
  grep -m 1 "^planted " "$out/$name/planted/log" | sed "s/^/  $name /" >> "$out/summary.txt"
done <<< "$cases"

cat "$out/summary.txt"
if [ $failures -gt 0 ]; then
  echo "eco guards: $failures cases failed"
  exit 1
fi
echo "eco guards: every guard passed its clean copy and stopped on its planted fault"
