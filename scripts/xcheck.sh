#!/bin/bash
# Four-state reset check of the RTL

set -u
cd "$(dirname "$0")/.."

# A folder given as the argument stands in for rtl/, to check a modified copy
rtl_dir=${1:-rtl}
out=build/tb/xcheck
mkdir -p "$out"

for tool in iverilog vvp python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "xcheck: $tool not found"
    echo "XCHECK FAIL"
    exit 1
  fi
done

# Take the design files, with the RTL from the chosen folder
files=$(python3 -c "
import json, sys
design = json.load(open('design.json'))
print(' '.join(path.replace('rtl/', sys.argv[1].rstrip('/') + '/', 1) if path.startswith('rtl/') else path
               for path in design['files']))
" "$rtl_dir") || { echo "xcheck: design.json not readable"; echo "XCHECK FAIL"; exit 1; }

echo "xcheck: compiling $(echo $files | wc -w) files from $rtl_dir with iverilog -g2012"
if ! iverilog -g2012 -I "$rtl_dir" -s xcheck_tb -o "$out/xcheck.vvp" $files tb/xcheck_tb.sv \
     > "$out/compile.log" 2>&1; then
  grep -iE "error|assert" "$out/compile.log"
  echo "xcheck: iverilog could not compile the design, see $out/compile.log"
  echo "XCHECK FAIL"
  exit 1
fi

echo "xcheck: simulating"
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
if [ $status -ne 0 ]; then
  echo "xcheck: vvp ended with status $status"
  echo "XCHECK FAIL"
  exit 1
fi
case "$(tail -1 "$out/sim.log")" in
  "XCHECK PASS") exit 0 ;;
  "XCHECK FAIL") exit 1 ;;
  *) echo "xcheck: the simulation gave no verdict"; echo "XCHECK FAIL"; exit 1 ;;
esac
