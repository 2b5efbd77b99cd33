#!/bin/sh
# usage: xcheck.sh WORK_DIR [PLUSARGS]
set -u

work=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$work"

design=$root/${XCHECK_DESIGN:-design.json}
files=$(jq -r '.files[]' "$design" | sed "s|^|$root/|")
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "error: $file is missing"
    echo "XCHECK FAIL"
    exit 1
  fi
done
tile_chains=$(sed -nE 's/^ *localparam TILE_SCAN_CHAINS = ([0-9]+);.*/\1/p' $(echo "$files" | grep '/rip_top.v$'))
top_chains=$(sed -nE 's/^ *localparam TOP_SCAN_CHAINS = ([0-9]+);.*/\1/p' $(echo "$files" | grep '/rip_top.v$'))

iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb \
  -P xcheck_tb.TILE_CHAINS="$tile_chains" -P xcheck_tb.TOP_CHAINS="$top_chains" \
  "$here/ICGx1_ASAP7_75t_R.v" $files "$here/xcheck_tb.v" > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
  cat "$work/build.log"
  echo "XCHECK FAIL"
  exit 1
fi

vvp -n "$work/xcheck.vvp" "$@" > "$work/xcheck.log" 2>&1
grep -v -e '^ERROR' -e '^ *Time:' -e 'finish called' "$work/xcheck.log"

# failed RTL assertions count too
assertions=$(grep -c '^ERROR' "$work/xcheck.log")
if [ "$assertions" -ne 0 ]; then
  echo "error: RTL assertions failed $assertions times, first at:"
  grep -m 1 -A 1 '^ERROR' "$work/xcheck.log"
  echo "XCHECK FAIL"
  exit 1
fi
grep -q "^XCHECK PASS" "$work/xcheck.log"
