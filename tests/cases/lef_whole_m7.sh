#!/usr/bin/env bash
# Track check on an abstract with M7 obstructed whole, which must fail

set -uo pipefail
odb=$1
lef=$2
copy=build/lef_whole_m7.lef
mkdir -p build

# Replace the M7 obstructions by one rectangle over the die
awk '
    /^ *OBS *$/ { obs = 1 }
    obs && /^ *LAYER M7 ;/ { print; getline; print "     RECT  0 0 203.472 169.56 ;"; skip = 1; next }
    skip && /^ *RECT/ { next }
    { skip = 0; print }
' "$lef" > "$copy"
echo "lef_whole_m7: $(grep -c RECT "$copy") rectangles in $copy"
status=0
ODB_FILE=$odb LEF_FILE=$copy openroad -exit -no_splash scripts/lef_tracks.tcl | tee build/lef_whole_m7.log || status=$?
if [ $status -eq 1 ] && grep -Eq '^lef_tracks: 0 of [1-9][0-9]* reserved M7 tracks free' build/lef_whole_m7.log; then
    echo "lef_whole_m7: PASS (the track check failed on the damaged abstract)"
    exit 0
fi
echo "lef_whole_m7: FAIL (the track check gave status $status on the damaged abstract)"
exit 1
