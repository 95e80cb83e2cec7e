#!/usr/bin/env bash
# Stands in for the ORFS make command in the self-test of
# flow/common/eco_route_incr.sh: does what a try of eco_route_incr.py
# would, as STUB_PLAN says for each try, in STUB_RESULTS. One word a try:
# "access" (the router stops with DRT-1231 on b1/A), "clean" (the try
# writes 6_eco_routed.odb), anything else (it stops with another error).
set -u
try=
for argument in "$@"; do
  case $argument in
    RUN_LOG_NAME_STEM=6_eco_route_incr_*) try=${argument#RUN_LOG_NAME_STEM=6_eco_route_incr_} ;;
  esac
done
[ -n "$try" ] || { echo "stub_incr.sh: no try in RUN_LOG_NAME_STEM" >&2; exit 2; }
plan=($STUB_PLAN)
word=${plan[$((try - 1))]:-none}
case $word in
  access) echo "[ERROR DRT-1231] Pin b1/A does not have access point"; exit 2 ;;
  clean) touch "$STUB_RESULTS/6_eco_routed.odb"; exit 0 ;;
  *) echo "[ERROR DRT-0000] something else"; exit 2 ;;
esac
