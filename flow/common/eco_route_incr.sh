#!/usr/bin/env bash
# Runs flow/common/eco_route_incr.py, the detailed router's incremental
# route of an ECO round, until a try writes 6_eco_routed.odb or TRIES have
# run. A try that stops with DRT-1231 (a pin without an access point, on a
# net that the round kept) adds the pin to 6_eco_access_pins.txt, and the
# next try frees that pin's net too, as the sign-off tool's closing help
# says ("ECOs"). Any other stop, or the same pin twice, ends the runs.
# ECO_INCR_ACCESS_PINS, if set, names a file of pins (one a line) whose
# nets the first try frees already: pins that stopped an earlier round's
# route, each of which costs a whole try when found anew. A file that is
# not there, or a line that is not a pin name, stops the runs.
#
# usage: eco_route_incr.sh TRIES RESULTS_DIR ORFS-MAKE-COMMAND...
#   the make command is called with `run` and each try's settings; its
#   output goes to RESULTS_DIR/6_eco_route_incr_<k>.out as well
set -u -o pipefail
if [ $# -lt 3 ]; then
  echo "usage: eco_route_incr.sh TRIES RESULTS_DIR ORFS-MAKE-COMMAND..." >&2
  exit 2
fi
tries=$1
results=$2
shift 2
case $tries in
  '' | *[!0-9]* | 0) echo "eco_route_incr.sh: TRIES must be a positive count, not '$tries'" >&2; exit 2 ;;
esac
script=$(cd "$(dirname "$0")" && pwd)/eco_route_incr.py
pins=$results/6_eco_access_pins.txt
rm -f "$results/6_eco_routed.odb" "$pins"
if [ -n "${ECO_INCR_ACCESS_PINS:-}" ]; then
  if [ ! -f "$ECO_INCR_ACCESS_PINS" ]; then
    echo "eco_route_incr.sh: no file $ECO_INCR_ACCESS_PINS (ECO_INCR_ACCESS_PINS)" >&2
    exit 2
  fi
  if grep -qvE '^[^[:space:]#]+/[^[:space:]/]+$' "$ECO_INCR_ACCESS_PINS"; then
    echo "eco_route_incr.sh: $ECO_INCR_ACCESS_PINS has a line that is not one pin name" >&2
    exit 2
  fi
  cp "$ECO_INCR_ACCESS_PINS" "$pins"
  echo "eco_route_incr.sh: $(wc -l < "$pins") pins from $ECO_INCR_ACCESS_PINS freed from the first try"
fi
for ((try = 1; try <= tries; try++)); do
  out=$results/6_eco_route_incr_$try.out
  "$@" run RUN_SCRIPT="$script" RUN_LOG_NAME_STEM="6_eco_route_incr_$try" 2>&1 | tee "$out"
  status=$?
  if [ $status -eq 0 ] && [ -f "$results/6_eco_routed.odb" ]; then
    echo "eco_route_incr.sh: routed in try $try"
    exit 0
  fi
  pin=$(grep -o 'DRT-1231\] Pin .* does not have access point' "$out" | head -1 \
    | sed 's/^DRT-1231\] Pin //; s/ does not have access point$//')
  if [ -z "$pin" ]; then
    echo "eco_route_incr.sh: try $try stopped (exit $status) without DRT-1231, see $out" >&2
    exit 1
  fi
  if [ -f "$pins" ] && grep -qxF -- "$pin" "$pins"; then
    echo "eco_route_incr.sh: try $try stopped on $pin again, whose net was freed" >&2
    exit 1
  fi
  echo "eco_route_incr.sh: try $try stopped with DRT-1231 on $pin; its net is freed in the next" >&2
  echo "$pin" >> "$pins"
done
echo "eco_route_incr.sh: no route after $tries tries, pins in $pins" >&2
exit 1
