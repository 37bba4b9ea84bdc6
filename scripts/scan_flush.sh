#!/bin/sh
# Scan shift simulation of a che netlist
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
out=${SCAN_OUT:-$root/build/scan}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
helper="python3 $root/scripts/scan_flush.py"

# Read options
# --cut opens one scan input, to show that the check fails. --four-state runs
# Icarus, which sees X but takes about 16 minutes at 113,000 cells.
cut=
simulator=verilator
while [ $# -gt 2 ]; do
  case $1 in
    --cut) cut=$2; shift 2 ;;
    --four-state) simulator=icarus; shift ;;
    *) echo "scan_flush: unknown option $1"; exit 2 ;;
  esac
done
if [ $# -ne 2 ] || [ ! -f "$1" ] || [ ! -f "$2" ]; then
  echo "usage: scan_flush.sh [--cut CHAIN] [--four-state] NETLIST CHAIN_LIST"
  echo "FAIL: scan_flush has no netlist or chain list"
  exit 1
fi
netlist=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
chains=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
mkdir -p "$out"
start=$(date +%s)

# Write the Verilog of a database, without taps, fillers and decaps
case $netlist in
  *.odb)
    echo "scan_flush: writing the netlist of $netlist"
    cat > "$out/write_netlist.tcl" <<EOF
read_db $netlist
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[\$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} \$master]} {
    lappend physical \$master
  }
}
write_verilog -remove_cells [lsort -unique \$physical] $out/che_source.v
EOF
    openroad -exit -no_init "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || {
      tail -5 "$out/write_netlist.log"
      echo "FAIL: scan_flush could not write the netlist"
      exit 1
    }
    netlist=$out/che_source.v
    ;;
esac

# Map cell flavours, trace the chains and build the shift patterns
echo "scan_flush: netlist $netlist"
echo "scan_flush: chain list $chains"
$helper prepare --netlist "$netlist" ${cut:+--cut $cut} --out "$out/netlist.new.v"
$helper trace --netlist "$out/netlist.new.v" --out "$out/trace.json"
$helper patterns --chains "$chains" --out "$out/patterns.txt"
cycles=$(wc -l < "$out/patterns.txt")
$helper library --kit "$kit" --models "$root/tb/models" --netlist "$out/netlist.new.v" \
  --simulator $simulator --out "$out/cells.new.v"

# Compile the testbench, unless the netlist and cells are those of the last build
binary=$out/$simulator/che_scan_tb
if [ -x "$binary" ] && cmp -s "$out/netlist.new.v" "$out/netlist.v" && cmp -s "$out/cells.new.v" "$out/cells.v" \
    && [ ! "$root/tb/scan/che_scan_tb.sv" -nt "$binary" ]; then
  echo "scan_flush: reusing $binary"
  rm "$out/netlist.new.v" "$out/cells.new.v"
else
  mv "$out/netlist.new.v" "$out/netlist.v"
  mv "$out/cells.new.v" "$out/cells.v"
  rm -rf "$out/$simulator"
  mkdir -p "$out/$simulator"
  echo "scan_flush: compiling with $simulator"
  status=
  if [ $simulator = verilator ]; then
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module che_scan_tb \
      -Mdir "$out/verilator" -o che_scan_tb "$root/tb/scan/che_scan_tb.sv" "$out/cells.v" \
      "$root"/tb/models/*.v "$out/netlist.v" > "$out/compile.log" 2>&1 || status=$?
  else
    iverilog -g2012 -o "$binary" -s che_scan_tb "$root/tb/scan/che_scan_tb.sv" "$out/cells.v" \
      "$root"/tb/models/*.v "$out/netlist.v" > "$out/compile.log" 2>&1 || status=$?
  fi
  if [ -n "$status" ]; then
    tail -20 "$out/compile.log"
    echo "FAIL: scan_flush did not compile"
    exit 1
  fi
fi

# Shift, with random initial flop states in Verilator
echo "scan_flush: shifting $cycles cycles"
rm -f "$out/shift.log"
if [ $simulator = verilator ]; then
  "$binary" +patterns="$out/patterns.txt" +cycles="$cycles" +log="$out/shift.log" \
    +verilator+rand+reset+2 +verilator+seed+7 > "$out/sim.log" 2>&1 || true
else
  vvp -n "$binary" +patterns="$out/patterns.txt" +cycles="$cycles" +log="$out/shift.log" > "$out/sim.log" 2>&1 || true
fi
grep "che_scan_tb:" "$out/sim.log" | tail -n 1

# Compare each scan_out with its scan_in
if $helper check --chains "$chains" --trace "$out/trace.json" --patterns "$out/patterns.txt" \
    --log "$out/shift.log" > "$out/result.txt"; then
  cat "$out/result.txt"
  echo "PASS: scan_flush, 17 chains in $(($(date +%s) - start)) s"
  exit 0
fi
cat "$out/result.txt"
echo "FAIL: scan_flush"
exit 1
