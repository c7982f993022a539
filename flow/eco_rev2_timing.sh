#!/bin/sh
# rounds of flow/eco_rev2_timing.tcl: each times the touched paths on a fresh
# extraction and either passes (exit 0), fails (exit 1) or adds delay cells
# and routes them (exit 2), after which the next round times the new database
set -eu
build=$FLOW_BUILD
db=$build/e4_route.odb
spef=$build/spef/e4_route
for round in 1 2 3; do
    status=0
    ECO_ROUND=$round ECO_TIMING_DB=$db ECO_TIMING_SPEF=$spef \
        openroad -no_init -no_splash -exit flow/eco_rev2_timing.tcl || status=$?
    if [ $status -eq 0 ]; then exit 0; fi
    if [ $status -ne 2 ]; then exit 1; fi
    db=$build/e5_timing_round$round.odb
    spef=$build/spef/e5_round$round
    for corner in slow fast; do
        EXTRACT_DB=$db EXTRACT_SPEF=${spef}_$corner.spef EXTRACT_CORNER=$corner EXTRACT_REPORT=e5_round${round}_$corner \
            openroad -no_init -no_splash -exit flow/extract.tcl
    done
done
echo "eco_rev2_timing: FAIL, no round passed"
exit 1
