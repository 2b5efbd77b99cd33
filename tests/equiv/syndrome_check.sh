#!/bin/bash
# usage: syndrome_check.sh GOLD GATE OUT
set -u

if [ $# -ne 3 ]; then
  echo "usage: $0 GOLD GATE OUT" >&2
  exit 2
fi
gold=$1
gate=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)
limit=${SYNDROME_TIMEOUT:-600}
width=32
export ASAP7_LIB_DIR=${ASAP7_LIB_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}

rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"
report=$out/report.txt
: > "$report"

line() {
  printf '%-24s %s\n' "$1" "$2" >> "$report"
}

# cones of both netlists
declare -A cones_ok
pids=()
for side in gold gate; do
  netlist=${!side}
  if [ ! -f "$netlist" ]; then
    echo "no $side netlist $netlist" > "$out/$side/error.txt"
    continue
  fi
  ( CONE_NETLIST=$(realpath "$netlist") CONE_OUT=$out/$side \
      timeout "$limit" yosys -q -l "$out/$side/yosys.log" -c "$here/syndrome_cones.tcl" > /dev/null 2>&1
    rc=$?
    if [ $rc -eq 124 ]; then
      echo "yosys timed out after $limit s on $netlist" > "$out/$side/error.txt"
    elif [ $rc -ne 0 ]; then
      echo "yosys failed on $netlist: $(grep -m 1 'ERROR' "$out/$side/yosys.log")" > "$out/$side/error.txt"
    fi ) &
  pids+=($!)
done
wait "${pids[@]}"
for side in gold gate; do
  if [ -f "$out/$side/error.txt" ]; then
    echo "$side: $(cat "$out/$side/error.txt")" >> "$report"
  else
    cones_ok[$side]=1
  fi
done

# ABC's verdict on one miter
abc() {
  local log=$2 rc text verdicts=""
  timeout "$limit" yosys-abc -c "$1" > "$log" 2>&1
  rc=$?
  result=""
  while IFS= read -r text; do
    case $text in
      "======== ABC command line "*|"Counter-example is not available.") ;;
      UNSATISFIABLE*) verdicts="$verdicts proved" ;;
      SATISFIABLE*) verdicts="$verdicts differs" ;;
      UNDECIDED*) verdicts="$verdicts undecided" ;;
      *) [ -z "$result" ] && result="unparsed line from ABC: $text" ;;
    esac
  done < "$log"
  if [ $rc -eq 124 ]; then
    result="timed out after $limit s"
  elif [ -n "$result" ]; then
    :
  elif [ $rc -ne 0 ]; then
    result="ABC failed (exit $rc)"
  elif [ "$verdicts" = " proved" ] || [ "$verdicts" = " differs" ] || [ "$verdicts" = " undecided" ]; then
    result=${verdicts# }
  else
    result="no single verdict from ABC:${verdicts:- none}"
  fi
}

# one proof per register
proved=0
for bit in $(seq 0 $((width - 1))); do
  register="u_buffer.syndrome[$bit]"
  cone=syndrome_$bit
  problem=""

  for side in gold gate; do
    label=${side^^}
    if [ -z "${cones_ok[$side]:-}" ]; then
      problem="no cone from the $label netlist"
    elif ! grep -qxF "$register" "$out/$side/registers.txt"; then
      problem="missing in the $label netlist"
    elif [ -s "$out/$side/$cone.boxes" ]; then
      problem="$label cone reaches cells without a function: $(sed 's|^rip_tile/||' "$out/$side/$cone.boxes" | head -3 | tr '\n' ' ')"
    elif [ "$(grep -c '\$undef' "$out/$side/$cone.blif")" -gt 1 ]; then
      problem="$label cone reads an unknown value"
    fi
    [ -n "$problem" ] && break
  done

  # an input that only one cone reads joins the other as a free input, since its netlist
  # may keep a term that does not change the function (the scan mux of SDFH, for one)
  if [ -z "$problem" ]; then
    sort "$out/gold/$cone.inputs" | sed 's|^rip_tile/||' > "$out/gold/$cone.sorted"
    sort "$out/gate/$cone.inputs" | sed 's|^rip_tile/||' > "$out/gate/$cone.sorted"
    comm -23 "$out/gold/$cone.sorted" "$out/gate/$cone.sorted" > "$out/gate/$cone.extra"
    comm -13 "$out/gold/$cone.sorted" "$out/gate/$cone.sorted" > "$out/gold/$cone.extra"
    unmatched=""
    for side in gold gate; do
      for name in $(grep -vxF -f "$out/$side/names.txt" "$out/$side/$cone.extra"); do
        unmatched="$unmatched $name (no such register or port in ${side^^})"
      done
      if [ -s "$out/$side/$cone.extra" ]; then
        sed -i "0,/^\.inputs/s//.inputs $(tr '\n' ' ' < "$out/$side/$cone.extra" | sed 's/[&|\\]/\\&/g')/" "$out/$side/$cone.blif"
      fi
    done
    if [ -n "$unmatched" ]; then
      problem="cone inputs unmatched:$unmatched"
    fi
  fi

  # global BDDs decide an equal miter at once, however differently the parity trees are
  # built, but collapse gives up on a miter that is not constant, so SAT then looks for
  # the counterexample
  if [ -z "$problem" ]; then
    miter="miter $out/gold/$cone.blif $out/gate/$cone.blif"
    start=$(date +%s%N)
    abc "$miter; collapse; strash; iprove" "$out/$cone.bdd.log"
    if [ "$result" != proved ]; then
      abc "$miter; strash; sat -C 1000000; write_cex -n $out/$cone.cex" "$out/$cone.sat.log"
    fi
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    case $result in
      proved) ;;
      differs) problem="counterexample in $cone.cex (flop inputs are QN values)" ;;
      *) problem=$result ;;
    esac
  fi

  if [ -z "$problem" ]; then
    inputs=$(cat "$out/gold/$cone.sorted" "$out/gate/$cone.sorted" | sort -u | wc -l)
    one_side=$(cat "$out/gold/$cone.extra" "$out/gate/$cone.extra" | wc -l)
    line "$register" "proved, $inputs inputs ($one_side read by one netlist only), $milliseconds ms"
    proved=$((proved + 1))
  else
    line "$register" "FAIL: $problem"
  fi
done

echo "$proved of $width syndrome registers proved" >> "$report"
cat "$report"
if [ $proved -eq $width ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
