#!/usr/bin/env bash
# ============================================================================
# eco_route.sh    Incremental ECO route with the untouched wires held
# ============================================================================
set -euo pipefail

threads=$1
scripts=$FLOW_DIR/eca_array
start=$(date +%s)
export ECO_SCRATCH=$ARRAY_OUT/${ECO_OUT}_scratch

# Held nets as special wiring, touched and released nets left to route
openroad -python -exit "$scripts/eco_hold.py"
export ECO_ROUTED=$ARRAY_OUT/${ECO_OUT}_routed_nets.txt
sort -u "$ARRAY_OUT/${ECO_IN}_nets.txt" "${ECO_SCRATCH}_released.txt" -o "$ECO_ROUTED"

openroad -threads "$threads" -no_init -exit "$scripts/eco_scratch.tcl"
export ECO_SPLICED=${ECO_SCRATCH}_spliced_nets.txt
python3 "$scripts/def_splice.py" "$ARRAY_OUT/$ECO_IN.def" "${ECO_SCRATCH}_routed.def" "${ECO_SCRATCH}_spliced.def" \
  --nets "$ECO_SPLICED"
echo "scratch route and splice: $(( $(date +%s) - start )) s"

# Router's check of the splice, and line-end patches where a routed net
# misses the corner spacing to a held one
export ECO_CHECK_DEF=${ECO_SCRATCH}_spliced.def
openroad -threads "$threads" -no_init -exit "$scripts/eco_check.tcl"
export ECO_ROUTED_DEF=$ECO_CHECK_DEF
if [ -s "${ECO_SCRATCH}_spliced_check_nets.txt" ]; then
  export ECO_ROUTED_DEF=${ECO_SCRATCH}_patched.def
  ECO_CORNERS_IN=$ECO_CHECK_DEF ECO_CORNERS_OUT=$ECO_ROUTED_DEF ECO_CORNERS_REPORT=${ECO_SCRATCH}_spliced_check.rpt \
    openroad -python -exit "$scripts/eco_corners.py"
  ECO_CHECK_DEF=$ECO_ROUTED_DEF openroad -threads "$threads" -no_init -exit "$scripts/eco_check.tcl"
fi
echo "checked route: $(( $(date +%s) - start )) s"

openroad -threads "$threads" -no_init -exit "$scripts/eco_route.tcl"
echo "ECO route stage: $(( $(date +%s) - start )) s"
