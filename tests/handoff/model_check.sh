#!/bin/sh
# usage: model_check.sh WORK_DIR HANDOFF_DIR
set -u

work=$1
views=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$work"
rm -f "$work"/*.tsv "$work"/*.rpt "$work"/*.log "$work"/*.v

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
    name=${mode}_$corner
    if ! grep -q '^port timing: ' "$work/$name.log"; then
      echo "port timing $mode $corner did not finish:"
      grep '^Error' "$work/$name.log" | head -5
      status=1
      continue
    fi

    # both models in one OpenSTA session, late for max and early for min
    late=$views/rip_top_$name.lib
    early=$views/rip_top_${name}_early.lib
    readback=
    if "$PYTHON_EXE" "$here/model_stub.py" "$late" "$work/${name}_harness.v" > "$work/${name}_readback.log" 2>&1 &&
       HANDOFF_LATE_MODEL=$late HANDOFF_EARLY_MODEL=$early HANDOFF_HARNESS=$work/${name}_harness.v \
       HANDOFF_PORT_TIMING=$work/$name.tsv HANDOFF_READBACK=$work/${name}_readback.tsv \
       "$STA" -no_splash -exit "$here/model_readback.tcl" >> "$work/${name}_readback.log" 2>&1 &&
       grep -q '^read back: ' "$work/${name}_readback.log"; then
      readback=$work/${name}_readback.tsv
    else
      echo "read-back of the $mode $corner models did not finish:"
      tail -n 5 "$work/${name}_readback.log"
      status=1
    fi

    "$PYTHON_EXE" "$here/model_check.py" "$late" "$work/$name.tsv" "$work/$name.rpt" \
      --tolerance "$HANDOFF_TOLERANCE" --side late --label "$mode $corner" ${readback:+--readback "$readback"} || status=1
    "$PYTHON_EXE" "$here/model_check.py" "$early" "$work/$name.tsv" "$work/${name}_early.rpt" \
      --tolerance "$HANDOFF_TOLERANCE" --side early --label "$mode $corner" ${readback:+--readback "$readback"} || status=1
  done
done

if [ $status -ne 0 ]; then
  echo "MODEL CHECK FAIL"
  exit 1
fi
echo "MODEL CHECK PASS"
