#!/bin/bash
# the repair's rounds 2 to 4 (flow/scripts/eco.sh) on a planted fault: the
# first round's layout under a tightened slew limit. The rounds go on while a
# pin is over that limit, as in the repair, and the last round's extraction
# must show none.
# Environment: EBP_PROBE_SLEW (folder), EBP_PROBE_SLEW_DB and EBP_PROBE_SLEW_SPEF
# (the first round's database and extraction), EBP_SDC (the tightened
# constraints), EBP_OPENROAD.
set -euo pipefail
out=$EBP_PROBE_SLEW
export EBP_REPORTS=$out

session() {
    local log=$1 script=$2
    shift 2
    env "$@" $EBP_OPENROAD "$script" > "$out/$log" 2>&1 || { tail -n 20 "$out/$log"; return 1; }
    grep -E "^(eco|probe)" "$out/$log" || true
}

session before.log checks/slew_probe.tcl EBP_IN="$EBP_PROBE_SLEW_DB" EBP_SPEF="$EBP_PROBE_SLEW_SPEF" EBP_PROBE_EXPECT=over
database=$EBP_PROBE_SLEW_DB
spef=$EBP_PROBE_SLEW_SPEF
for round in 2 3 4; do
    session "round$round.log" flow/scripts/eco_round.tcl EBP_IN="$database" EBP_SPEF="$spef" EBP_ROUND=$round \
        EBP_OUT="$out/round$round.odb"
    if [ ! -s "$out/round$round.odb" ]; then
        break
    fi
    database=$out/round$round.odb
    spef=$out/round$round.spef
    session "extract$round.log" flow/scripts/eco_extract.tcl EBP_IN="$database" EBP_SPEF_OUT="$spef"
    test -s "$spef"
done
session after.log checks/slew_probe.tcl EBP_IN="$database" EBP_SPEF="$spef" EBP_PROBE_EXPECT=clean
