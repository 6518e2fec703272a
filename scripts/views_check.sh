#!/bin/bash
# Read-back of the hand-off views

set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: views_check.sh FLOW_DIR SIGNOFF_REPORT"
flow_dir=${1:?$usage}
report=${2:?$usage}
views_dir=$flow_dir/views
gds=$flow_dir/10_final.gds
def=$flow_dir/10_final.def
odb=$flow_dir/10_final.odb
work=$flow_dir/views_check
python=${PYTHON_EXE:-python3}

fail() {
  echo "views: $*"
  echo "VIEWS FAIL"
  exit 1
}

# Run one tool session with its log, and keep the lines that begin with a tag
session() {
  local name=$1 tag=$2
  shift 2
  echo "views: $name session"
  timeout 1800 "$@" > "$work/$name.log" 2>&1
  local status=$?
  grep "^$tag: " "$work/$name.log"
  [ $status -eq 0 ] || fail "$name ended with status $status, see $work/$name.log"
}

for tool in openroad sta sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
"$python" -c "import klayout.db" 2> /dev/null || fail "$python has no klayout module"
for file in "$views_dir"/{bevp.lef,bevp_SS.lib,bevp_FF.lib,bevp.v,bevp.phys.v,bevp.spef} \
            "$views_dir"/bevp_{func,shift}_{SS,TT,FF}.sdc "$gds" "$def" "$odb" "$report"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$work"

# Take the die from the DEF of the same database
read -r die_width die_height < <(awk '
  $1 == "UNITS" && $2 == "DISTANCE" { unit = $4 }
  $1 == "DIEAREA" { printf "%.3f %.3f\n", ($7 - $3) / unit, ($8 - $4) / unit; exit }' "$def")
[[ ${die_width:-} =~ ^[0-9.]+$ && ${die_height:-} =~ ^[0-9.]+$ ]] || fail "no DIEAREA in $def"
echo "views: die $die_width x $die_height um from $def"

# Find the sign-off figures of this database
#
# Sign-off names the database it judged by its hash, so a report of another
# build is refused rather than compared.
odb_hash=$(sha256sum "$odb" | cut -d' ' -f1) || fail "cannot hash $odb"
"$python" - "$report" "$odb_hash" > "$work/signoff_figures.txt" <<'EOF' || fail "$report gives no figures for $odb"
import json, sys
report = json.load(open(sys.argv[1]))
inputs = report.get("inputs", {})
if sys.argv[2] not in [value for name, value in inputs.items() if name.endswith(".odb")]:
    sys.exit(f"views: {sys.argv[1]} judged another database")
for name, value in report["figures"].items():
    parts = name.split("_")
    if len(parts) == 5 and parts[0] in ("setup", "hold") and parts[1] == "slack" and parts[4] == "ns":
        print(parts[0], parts[2], parts[3], f"{value * 1000:.1f}")
EOF
[ "$(wc -l < "$work/signoff_figures.txt")" -eq 12 ] || fail "$report lacks setup and hold for two modes at three corners"

# Read the abstract and both timing models in OpenROAD
session abstract abstract env VIEWS_DIR="$views_dir" DIE_WIDTH="$die_width" DIE_HEIGHT="$die_height" \
  openroad -no_init -no_splash -threads 3 -exit scripts/views_check_abstract.tcl
grep -qx "abstract: read back" "$work/abstract.log" || fail "the abstract session did not finish"

# Time the netlist with the SPEF and the SDC of each mode and corner
differing=0
for corner in SS TT FF; do
  for mode in func shift; do
    session "timing_${mode}_$corner" timing env VIEWS_DIR="$views_dir" CORNER=$corner MODE=$mode \
      sta -no_init -no_splash -exit scripts/views_check_timing.tcl
    read -r setup hold < <(awk -v mode=$mode -v corner=$corner '
      $1 == "timing:" && $2 == mode && $3 == corner && $4 == "setup" && $7 == "hold" { print $5, $8 }' \
      "$work/timing_${mode}_$corner.log")
    [[ ${setup:-} =~ ^-?[0-9.]+$ && ${hold:-} =~ ^-?[0-9.]+$ ]] || fail "no slack read for $mode at $corner"
    for check in setup hold; do
      view=${!check}
      signoff=$(awk -v check=$check -v mode=$mode -v corner=$corner \
        '$1 == check && $2 == mode && $3 == corner { print $4 }' "$work/signoff_figures.txt")
      difference=$(awk -v view="$view" -v signoff="$signoff" 'BEGIN { printf "%+.1f", view - signoff }')
      verdict=$(awk -v difference="$difference" 'BEGIN { print (difference < -0.1 || difference > 0.1) ? "DIFFERS" : "agrees" }')
      echo "views: $check $mode $corner $view ps, sign-off $signoff ps, $difference ps, $verdict"
      [ "$verdict" = agrees ] || differing=$((differing + 1))
    done
  done
done

# Read the GDS in KLayout
session gds gds "$python" scripts/views_check_gds.py "$gds" "$die_width" "$die_height"
grep -qx "gds: read back" "$work/gds.log" || fail "the GDS session did not finish"

[ $differing -eq 0 ] || fail "$differing of 12 slack figures differ from sign-off by more than 0.1 ps"

echo "VIEWS READ"
