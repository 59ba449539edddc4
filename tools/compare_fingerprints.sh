#!/bin/bash
# compares the stage fingerprints of two build folders (build/ebp of two
# runs), stage by stage in flow order: "same", "differs" with both lines, or
# "missing". Exits 1 unless every stage of the first folder is present and
# equal in the second.
# Usage: tools/compare_fingerprints.sh BUILD_A BUILD_B
set -u
a=$1
b=$2
status=0
stages="1_synth 2_1_floorplan 2_2_pins 2_3_macros 2_4_taps 2_5_pdn 2_6_scan_swap 3_1_global_place
    3_2_scan_stitch 3_3_detail_place 4_0_gates 4_1_clock_tree 4_cts 5_1_grt 5_route 6_final
    eco/round1 eco/round2 eco/round3 eco/round4 eco/6_final"
for stage in $stages; do
    fa=$a/$stage.fingerprint
    fb=$b/$stage.fingerprint
    if [ ! -f "$fa" ] && [ ! -f "$fb" ]; then
        continue
    fi
    if [ ! -f "$fa" ] || [ ! -f "$fb" ]; then
        echo "$stage: missing in $([ -f "$fa" ] && echo "$b" || echo "$a")"
        status=1
    elif cmp -s "$fa" "$fb"; then
        echo "$stage: same"
    else
        echo "$stage: differs"
        echo "  $(cat "$fa")"
        echo "  $(cat "$fb")"
        status=1
    fi
done
exit $status
