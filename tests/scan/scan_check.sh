#!/bin/sh
# usage: scan_check.sh TOP_NETLIST TILE_NETLIST TILE_CHAIN_REPORT TOP_CHAIN_REPORT WORK_DIR
set -u

top_netlist=$1
tile_netlist=$2
tile_report=$3
top_report=$4
work=$5
here=$(cd "$(dirname "$0")" && pwd)
cells=${ASAP7_VERILOG:-/opt/orfs/flow/platforms/asap7/verilog/stdcell}
status=0

for file in "$top_netlist" "$tile_netlist" "$tile_report"; do
  if [ ! -f "$file" ]; then
    echo "error: $file is missing"
    echo "SCAN FAIL"
    exit 1
  fi
done
mkdir -p "$work"
rm -f "$work"/*.log "$work/scan_tb.vvp"

# the kit models only RVT, so the other flavours are mapped to it
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$top_netlist" > "$work/rip_top.v"
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$tile_netlist" > "$work/rip_tile.v"

# chain lengths as stitched
awk '$1 == "chain" { print "tile", $2, $3 }' "$tile_report" > "$work/chains.txt"
if [ -f "$top_report" ]; then
  awk '$1 == "chain" { print "top", $2, $3 }' "$top_report" >> "$work/chains.txt"
else
  echo "error: top stitch report $top_report is missing, so the top chains cannot be judged"
  status=1
fi

tile_chains=$(sed -nE 's/^ *input \[([0-9]+):0\] test_scan_in;.*/\1/p' "$work/rip_top.v")
top_chains=$(sed -nE 's/^ *input \[([0-9]+):0\] test_top_scan_in;.*/\1/p' "$work/rip_top.v")
if [ -z "$tile_chains" ] || [ -z "$top_chains" ]; then
  echo "error: no test_scan_in or test_top_scan_in bus in $top_netlist"
  echo "SCAN FAIL"
  exit 1
fi
tile_chains=$((tile_chains + 1))
top_chains=$((top_chains + 1))
echo "netlist: $tile_chains tile chains, $top_chains top chains"
awk '{ printf "stitch report: %s chain %s, %s flops\n", $1, $2, $3 }' "$work/chains.txt"

# flop and latch outputs get 50 ps in a copy of the models, because zero-delay flops race
# behind an unbalanced clock tree
sed -E 's/^([[:space:]]*)buf \((Q|QN), /\1buf #(0.05) (\2, /' "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$work/seq_cells.v"

iverilog -g2012 -o "$work/scan_tb.vvp" -s scan_tb \
  -P scan_tb.TILE_CHAINS="$tile_chains" -P scan_tb.TOP_CHAINS="$top_chains" \
  "$here/scan_tb.sv" "$work/rip_top.v" "$work/rip_tile.v" \
  "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  "$work/seq_cells.v" "$cells"/empty.v > "$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$work/scan_tb.vvp" ]; then
  grep -v -e 'Timing checks are not supported' -e 'ifnone with an edge-sensitive path' "$work/build.log" | head -20
  echo "error: the netlist did not build, see $work/build.log"
  echo "SCAN FAIL"
  exit 1
fi

# three runs
for run in stagger aligned capture; do
  vvp -n "$work/scan_tb.vvp" +run=$run +chains="$work/chains.txt" > "$work/$run.log" 2>&1 &
done
wait

for run in stagger aligned capture; do
  grep -e '^error' -e ': tile chain' -e ': top chain' -e 'samples' -e 'WIR' -e 'bypass' \
    -e 'differing' -e 'SCAN' "$work/$run.log" | head -n 80
  if ! tail -n 5 "$work/$run.log" | grep -q "^$run: SCAN PASS"; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "SCAN FAIL"
  exit 1
fi
echo "SCAN PASS"
