#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
lef=$FLOW_HOME/platforms/asap7/lef
status=0

# PLAN
cat > "$work/plan.toml" <<'TOML'
[group]
tiehi = "TIEHIx1_ASAP7_75t_R"
tielo = "TIELOx1_ASAP7_75t_R"

[ldpc_decoder]
units = [{ name = "counters", radius_um = 10.0, limit_um = 15.0, flops = 0 }]
TOML
cat > "$work/plan.json" <<'JSON'
{"level": "ldpc_decoder", "groups": [{"name": "spare_g000", "unit": "counters", "target": [6.0, 0.1],
 "cells": [{"name": "spare_g000_nand2_0", "master": "NAND2xp5_ASAP7_75t_L", "kind": "nand2", "ties": {"A": 0, "B": 0}}],
 "flops": [], "tiehi": null,
 "tielo": {"name": "spare_g000_tielo", "master": "TIELOx1_ASAP7_75t_R", "net": "spare_g000_lo"}}]}
JSON

# LAYOUTS
def_file() {
    cat <<DEF
VERSION 5.8 ;
DESIGN ldpc_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS $1 ;
    - u_counters.bit SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _1_ NAND2xp5_ASAP7_75t_L + PLACED ( $2 0 ) N ;
$3
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_counters.bit CLK ) ;
    - n1 ( u_counters.bit QN ) ( _1_ A ) ( _1_ B ) ;
    - n2 ( _1_ Y ) ( u_counters.bit D ) ( u_counters.bit SI ) ;
$4
END NETS
END DESIGN
DEF
}
spares='    - spare_g000_tielo TIELOx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - spare_g000_nand2_0 NAND2xp5_ASAP7_75t_L + PLACED ( 5616 0 ) N ;'
ties='    - spare_g000_lo ( spare_g000_tielo L ) ( spare_g000_nand2_0 A ) ( spare_g000_nand2_0 B ) ;'
def_file 2 1620 "" "" > "$work/start.def"
def_file 4 1620 "$spares" "$ties" > "$work/good.def"

check() {
    python3 "$root/scripts/spare_report.py" --start-def "$work/start.def" --def "$1" --plan "$work/plan.json" \
      --plan-toml "$work/plan.toml" --lef "$lef/asap7sc7p5t_28_R_1x_220121a.lef" "$lef/asap7sc7p5t_28_L_1x_220121a.lef" \
      --json "$work/report.json" --list "$work/list.tsv" > "$work/check.log" 2>&1
}

# GOOD LAYOUT
if check "$work/good.def" && grep -q '^spare_g000_nand2_0	NAND2xp5_ASAP7_75t_L	5.616	0.000' "$work/list.tsv"; then
    echo "ok: spares accepted and listed"
else
    echo "FAIL: spares rejected or not listed"
    cat "$work/check.log"
    status=1
fi

# BAD LAYOUTS
def_file 4 1674 "$spares" "$ties" > "$work/moved.def"
def_file 3 1620 "$(echo "$spares" | head -n 1)" "$ties" > "$work/missing.def"
def_file 4 1620 "$spares" "$(echo "$ties" | sed 's/ ( spare_g000_nand2_0 B )//')" > "$work/open.def"
def_file 4 1620 "$spares" "$(echo "$ties" | sed 's/ ( spare_g000_nand2_0 B )/ ( _1_ B )/')" > "$work/stranger.def"
def_file 5 1620 "$spares
    - spare_g001_inv_0 INVx1_ASAP7_75t_L + PLACED ( 7020 0 ) N ;" "$ties" > "$work/unplanned.def"
def_file 4 1620 "$spares" "$ties
    - n3 ( spare_g000_nand2_0 Y ) ( _1_ A ) ;" > "$work/driving.def"
for name in moved missing open stranger unplanned driving; do
    if check "$work/$name.def"; then
        echo "FAIL: bad layout $name accepted"
        status=1
    else
        echo "ok: bad layout $name rejected: $(grep -m1 MISS "$work/check.log")"
    fi
done
exit $status
