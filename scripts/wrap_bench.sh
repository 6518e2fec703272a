#!/bin/bash
# Range-bit bench: the bench of tb/ with the runs of tests/wrap/
#
# Builds the design files of design.json and the bench files, with
# tests/wrap/wrap_runs_pkg.sv in place of tb/bevp_runs_pkg.sv, and runs
# +test=wraps. Prints WRAP PASS only when the run ended with BENCH PASS.
# An optional first argument names a folder that replaces rtl/, to run the
# bench on a modified copy; an optional second names the work folder.

set -uo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
work=${2:-build/tb/wrap}

fail() {
  echo "wrap: $*"
  echo "WRAP FAIL"
  exit 1
}

for tool in verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -s tests/wrap/wrap_runs_pkg.sv ] || fail "missing tests/wrap/wrap_runs_pkg.sv"
rm -rf "$work"
mkdir -p "$work"

# Take the design files, with the RTL from the chosen folder, and the bench
# files with the runs package replaced
read -r period design_files bench_files < <(python3 -c "
import json, sys
design = json.load(open('design.json'))
rtl = sys.argv[1].rstrip('/') + '/'
files = [path.replace('rtl/', rtl, 1) if path.startswith('rtl/') else path
         for path in design['files']]
bench = design['bench']['files']
if 'tb/bevp_runs_pkg.sv' not in bench:
    sys.exit('design.json bench has no tb/bevp_runs_pkg.sv')
bench = ['tests/wrap/wrap_runs_pkg.sv' if path == 'tb/bevp_runs_pkg.sv' else path
         for path in bench]
print(design['clocks'][0]['period_ns'], ','.join(files), ','.join(bench))
" "$rtl_dir") || fail "design.json not readable"
for file in ${design_files//,/ } ${bench_files//,/ }; do
  [ -s "$file" ] || fail "missing $file"
done

echo "wrap: building the bench on $rtl_dir with verilator"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module bevp_tb --Mdir "$work/obj" -o bench \
  -j 2 -CFLAGS -O1 -I"$rtl_dir" -Imodel -Itb ${design_files//,/ } ${bench_files//,/ } \
  > "$work/build.log" 2>&1 || fail "verilator could not build the bench, see $work/build.log"

# Run as sign-off runs the bench: variables start at zero
echo "wrap: running test=wraps at $period ns"
timeout 600 "$work/obj/bench" +test=wraps +seed=11 +verilator+seed+1 +period_ns=$period \
  > "$work/run.log" 2>&1
status=$?
grep -E "ERROR|job of|FIGURE|BENCH" "$work/run.log" | head -30
[ $status -eq 0 ] || fail "the bench ended with status $status, see $work/run.log"
# The bench's last line, before Verilator's closing report (lines of "- ")
last=$(grep -v '^- ' "$work/run.log" | tail -1)
[ "$last" = "BENCH PASS" ] || fail "the run did not end with BENCH PASS"
! grep -qE "BENCH FAIL|Assertion failed|%Error" "$work/run.log" || fail "the run printed a failure"
echo "WRAP PASS"
