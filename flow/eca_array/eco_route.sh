#!/usr/bin/env bash
# ============================================================================
# eco_route.sh    Incremental ECO route with the untouched wires held
# ============================================================================
set -euo pipefail

threads=$1
export ECO_SCRATCH=$ARRAY_OUT/${ECO_OUT}_scratch
scripts=$FLOW_DIR/eca_array
start=$(date +%s)

# Held nets as special wiring, touched and released nets left to route
openroad -python -exit "$scripts/eco_hold.py"

openroad -threads "$threads" -no_init -exit "$scripts/eco_scratch.tcl"
python3 "$scripts/def_splice.py" "$ARRAY_OUT/$ECO_IN.def" "${ECO_SCRATCH}_routed.def" "${ECO_SCRATCH}_spliced.def"
echo "scratch route and splice: $(( $(date +%s) - start )) s"

openroad -threads "$threads" -no_init -exit "$scripts/eco_route.tcl"
echo "ECO route stage: $(( $(date +%s) - start )) s"
