#!/bin/bash
# Scan chain flush simulation
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_flush.sh [--db ODB] [--chains FILE] [--work DIR] [--fault swap|skip] [--simulator verilator|icarus] [--threads N]"
database=build/flow/6_scan.odb
chains=build/flow/6_scan.chains
work=
fault=
simulator=verilator
threads=2
while [ $# -gt 0 ]; do
    case $1 in
        --db) database=$2; shift 2 ;;
        --chains) chains=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --fault) fault=$2; shift 2 ;;
        --simulator) simulator=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        *) echo "$usage"; exit 2 ;;
    esac
done
work=${work:-build/scan/flush${fault:+_$fault}}
step=setup
trap 'echo "Scan flush: FAIL in step $step, see the logs in $work"' ERR

# Check the tools and inputs
case $simulator in
    verilator | icarus) ;;
    *) echo "$usage"; false ;;
esac
simulator_tool=$([ "$simulator" = icarus ] && echo iverilog || echo verilator)
for tool in openroad yosys tclsh "$simulator_tool"; do
    command -v "$tool" >/dev/null || { echo "Scan flush: $tool is missing"; false; }
done
for file in "$database" "$chains"; do
    [ -f "$file" ] || { echo "Scan flush: $file is missing"; false; }
done
rm -rf "$work"
mkdir -p "$work"
echo "Scan flush: $database with $chains in $work"

# Write the netlist, with a fault if asked
step=netlist
echo "Scan flush: writing the netlist${fault:+ with fault $fault}"
SCAN_DB=$database SCAN_CHAINS=$chains SCAN_FAULT=$fault SCAN_NETLIST=$work/6_scan.v \
    openroad -no_init -threads "$threads" -exit tests/scan/write_netlist.tcl >"$work/netlist.log" 2>&1
grep '^Scan netlist' "$work/netlist.log"

# Make cell models from the slow Liberty, clock gates from their macro
step=cells
echo "Scan flush: making cell models"
libraries=$(tclsh flow/inputs.tcl kit | tr ' ' '\n' | grep '/asap7sc7p5t_.*_SS_.*\.lib')
reads=""
for library in $libraries; do
    reads+="read_liberty -ignore_miss_func $library; "
done
yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v" >/dev/null
for library in $libraries; do
    zcat -f "$library" | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/`ASAP7_ICG(\1)/p'
done >"$work/icg_cells.v"
echo "Scan flush: $(grep -c '^module' "$work/cells.v") cells from Liberty, $(wc -l <"$work/icg_cells.v") clock gates"
[ -s "$work/icg_cells.v" ]

# Make the chain lengths and flop probes
step=chains
awk -v chains=8 '
    /^#/ { next }
    {
        if ($1 !~ /^chain[0-9]+$/ || NF - 2 != $2) {
            print "Scan flush: line " NR " of the chain file does not read as name, length and flops" > "/dev/stderr"
            exit 1
        }
        chain = substr($1, 6)
        lengths[chain] = $2
        if ($2 > longest) longest = $2
        for (i = 3; i <= NF; i++)
            probes = probes sprintf("assign state[%d * MAX_LENGTH + %d] = dut.\\%s .QN;\n", chain, i - 3, $i)
        count++
    }
    END {
        if (count != chains) {
            print "Scan flush: the chain file holds " count " chains, not " chains > "/dev/stderr"
            exit 1
        }
        printf "localparam int MAX_LENGTH = %d;\n", longest
        print "function automatic int chain_length(int chain);"
        print "  case (chain)"
        for (chain = 0; chain < chains; chain++)
            printf "    %d: return %d;\n", chain, lengths[chain]
        print "    default: return 0;"
        print "  endcase"
        print "endfunction"
        print "wire [CHAINS * MAX_LENGTH - 1:0] state;"
        printf "%s", probes
    }' "$chains" >"$work/chains.svh"
echo "Scan flush: $(grep -c '^assign' "$work/chains.svh") flops in the chain file"

# Build and run the bench
step=build
sources=(tests/scan/asap7_icg.v "$work/icg_cells.v" "$work/cells.v" model/fakeram*.sv "$work/6_scan.v"
         tests/scan/scan_flush_tb.sv)
echo "Scan flush: building with $simulator"
start=$(date +%s)
if [ "$simulator" = verilator ]; then
    verilator --binary --timing --timescale 1ns/1ps -O1 --top-module scan_flush_tb -Mdir "$work/obj" -I"$work" \
        --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN \
        "${sources[@]}" >"$work/build.log" 2>&1
    run=("$work/obj/Vscan_flush_tb")
else
    iverilog -g2012 -s scan_flush_tb -I"$work" -o "$work/scan_flush.vvp" "${sources[@]}" >"$work/build.log" 2>&1
    run=(vvp -n "$work/scan_flush.vvp")
fi
echo "Scan flush: built in $(($(date +%s) - start)) s"

step=simulation
start=$(date +%s)
status=0
"${run[@]}" 2>&1 | tee "$work/simulation.log" || status=$?
echo "Scan flush: simulated in $(($(date +%s) - start)) s"
if [ "$status" -ne 0 ] || ! tail -n 5 "$work/simulation.log" | grep -q '^Scan flush: PASS'; then
    echo "Scan flush: FAIL"
    exit 1
fi
echo "Scan flush: PASS"
