#!/bin/bash
# the routed-database repair (make eco): the first round on sign-off's
# parasitics, up to three hold rounds, and the SLVT swap with the fill. Every
# session either extracts parasitics and writes only the SPEF, or reads a
# database with a SPEF and writes the next database, since extraction drops
# the router's patch wires from the database in memory.
# Environment: EBP_IN (routed database), EBP_ECO (output folder), EBP_LOGS,
# EBP_SPEF_SS and EBP_SPEF_FF (sign-off's parasitics), EBP_OPENROAD.
set -euo pipefail
eco=$EBP_ECO
rm -f "$eco"/round*.odb "$eco"/round*.spef "$eco"/6_final.*

session() {
    local log=$1 script=$2
    shift 2
    env "$@" $EBP_OPENROAD "flow/scripts/$script" 2>&1 | tee "$EBP_LOGS/$log"
}

session 6_eco.log eco.tcl EBP_IN="$EBP_IN" EBP_OUT="$eco/round1.odb" \
    EBP_SPEF_SS="$EBP_SPEF_SS" EBP_SPEF_FF="$EBP_SPEF_FF"
test -s "$eco/round1.odb"
last=round1
for round in 2 3 4; do
    session "6_eco_extract_$last.log" eco_extract.tcl EBP_IN="$eco/$last.odb" EBP_SPEF_OUT="$eco/$last.spef"
    test -s "$eco/$last.spef"
    session "6_eco_round$round.log" eco_round.tcl EBP_IN="$eco/$last.odb" EBP_SPEF="$eco/$last.spef" \
        EBP_ROUND=$round EBP_OUT="$eco/round$round.odb"
    if [ ! -s "$eco/round$round.odb" ]; then
        break
    fi
    last=round$round
done
if [ ! -s "$eco/$last.spef" ]; then
    session "6_eco_extract_$last.log" eco_extract.tcl EBP_IN="$eco/$last.odb" EBP_SPEF_OUT="$eco/$last.spef"
    test -s "$eco/$last.spef"
fi
session 6_eco_setup.log eco_setup.tcl EBP_IN="$eco/$last.odb" EBP_SPEF="$eco/$last.spef" EBP_OUT="$eco/6_final.odb"
test -s "$eco/6_final.odb"
echo "eco: final layout from $last"
