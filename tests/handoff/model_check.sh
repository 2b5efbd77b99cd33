#!/bin/sh
# usage: model_check.sh WORK_DIR HANDOFF_DIR
set -u

work=$1
views=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$work"
rm -f "$work"/*.tsv "$work"/*.rpt "$work"/*.log

# reference port timing
# loads are kept and the driving cell dropped, as when the models are written
for mode in func shift; do
  for corner in SS TT FF; do
    echo "$mode $corner"
  done
done | xargs -P 2 -L 1 sh -c '
  mode=$0
  corner=$1
  eval tile_lib=\$HANDOFF_TILE_LIB_$corner
  eval spef=\$HANDOFF_TOP_SPEF_$corner
  HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_SDC="'"$root"'/constraints/rip_top_$mode.sdc" \
    HANDOFF_SKIP=set_driving_cell HANDOFF_TILE_LIB=$tile_lib \
    HANDOFF_TOP_SPEF=$spef HANDOFF_PORT_TIMING="'"$work"'/${mode}_$corner.tsv" \
    "$OPENROAD" -exit -no_init -threads "$HANDOFF_THREADS" "'"$here"'/port_timing.tcl" > "'"$work"'/${mode}_$corner.log" 2>&1
'

status=0
for mode in func shift; do
  for corner in SS TT FF; do
    if ! grep -q '^port timing: ' "$work/${mode}_$corner.log"; then
      echo "port timing $mode $corner did not finish:"
      grep '^Error' "$work/${mode}_$corner.log" | head -5
      status=1
      continue
    fi
    "$PYTHON_EXE" "$here/model_check.py" "$views/rip_top_${mode}_$corner.lib" "$work/${mode}_$corner.tsv" \
      "$work/${mode}_$corner.rpt" --tolerance "$HANDOFF_TOLERANCE" --label "$mode $corner" || status=1
  done
done

if [ $status -ne 0 ]; then
  echo "MODEL CHECK FAIL"
  exit 1
fi
echo "MODEL CHECK PASS"
