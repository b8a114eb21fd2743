#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
derived=${1:-$root/build/lib}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
compare="python3 $root/scripts/compare_liberty.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# BAD COPIES
cell_lib=asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib
if [ ! -f "$derived/SS/$cell_lib" ]; then
    echo "FAIL: $derived/SS/$cell_lib is missing; run scripts/derive_liberty.py first"
    exit 1
fi

# One pin limit raised above the kit's, and one cell_rise delay changed.
sed '0,/^\( *\)max_transition : 100;/s//\1max_transition : 400;/' "$derived/SS/$cell_lib" > "$work/raised.lib"
awk '/cell_rise/ { rise = 1 } rise && !done && /^ *"[0-9]/ { sub(/[0-9.]+/, "9.99"); done = 1 } { print }' \
    "$derived/SS/$cell_lib" > "$work/delay.lib"
if cmp -s "$work/raised.lib" "$derived/SS/$cell_lib" || cmp -s "$work/delay.lib" "$derived/SS/$cell_lib"; then
    echo "FAIL: a bad copy came out unchanged"
    exit 1
fi

if $compare --pair "$kit/$cell_lib.gz" "$work/raised.lib"; then
    echo "FAIL: a raised max_transition was accepted"
    status=1
else
    echo "ok: raised max_transition rejected"
fi

if $compare --pair "$kit/$cell_lib.gz" "$work/delay.lib"; then
    echo "FAIL: a changed delay was accepted"
    status=1
else
    echo "ok: changed delay rejected"
fi

# DERIVED SET
if $compare --derived "$derived" > "$work/report.txt"; then
    tail -n 1 "$work/report.txt"
    echo "ok: derived set passes"
else
    cat "$work/report.txt"
    echo "FAIL: derived set rejected"
    status=1
fi

[ $status -eq 0 ] && echo "PASS" || echo "FAIL"
exit $status
