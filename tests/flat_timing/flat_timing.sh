#!/bin/sh
# usage: flat_timing.sh WORK_DIR TOP_NETLIST TILE_NETLIST [TOP_SPEF_SLOW TOP_SPEF_FAST TILE_SPEF_SLOW TILE_SPEF_FAST]
set -u

work=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$work"
rm -f "$work"/*.rpt "$work"/*.log

export ASAP7_LIB_DIR=${ASAP7_LIB_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}
export FLAT_TOP_NETLIST=$2
export FLAT_TILE_NETLIST=$3
top_spef_slow=${4:-}
top_spef_fast=${5:-}
tile_spef_slow=${6:-}
tile_spef_fast=${7:-}
threads=${THREADS:-4}

# one session per mode and corner
for mode in func capture shift shift_aligned; do
  for corner in slow fast; do
    echo "$mode $corner"
  done
done | xargs -P "$threads" -L 1 sh -c '
  mode=$0
  corner=$1
  if [ "$corner" = slow ]; then
    export FLAT_TOP_SPEF="'"$top_spef_slow"'" FLAT_TILE_SPEF="'"$tile_spef_slow"'"
  else
    export FLAT_TOP_SPEF="'"$top_spef_fast"'" FLAT_TILE_SPEF="'"$tile_spef_fast"'"
  fi
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC="'"$root"'/constraints/rip_top_$mode.sdc" \
    FLAT_REPORT="'"$work"'/${mode}_$corner.rpt" \
    sta -no_splash -exit "'"$here"'/flat_timing.tcl" > "'"$work"'/${mode}_$corner.log" 2>&1
'

status=0
for mode in func capture shift shift_aligned; do
  for corner in slow fast; do
    report=$work/${mode}_$corner.rpt
    if [ -f "$report" ]; then
      head -n 1 "$report"
      grep '^scan enable fall' "$report"
      head -n 1 "$report" | grep -q ' PASS$' || status=1
    else
      echo "flat $mode $corner did not finish:"
      grep -e '^Error' -e '^error' "$work/${mode}_$corner.log" | head -5
      status=1
    fi
  done
done

if [ $status -ne 0 ]; then
  echo "FLAT FAIL"
  exit 1
fi
echo "FLAT PASS"
