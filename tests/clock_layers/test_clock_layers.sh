#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# LAYOUTS
# Each clock has a root buffer, a leaf buffer and one register. The upper nets run on M6 and M7
# with a 0.5 um M2 stub into the buffer pin, which is within the 1 um pin access.
upper='+ ROUTED M6 ( 1000 1000 ) ( 20000 * ) NEW M7 ( 20000 1000 ) ( * 15000 ) NEW M2 ( 1000 1000 ) ( 1500 * )'
leaf='+ ROUTED M6 ( 20000 15000 ) ( 30000 * )'
def_file() {
    local core_clk="$upper" core_net="$upper" core_leaf="$leaf" apb_clk="$upper" apb_net="$upper" apb_leaf="$leaf" apb=1
    local "$@"
    local pins=2 nets=6
    if [ "$apb" = 0 ]; then
        pins=1 nets=4
    fi
    echo "VERSION 5.8 ;
DESIGN ldpc_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 6 ;
    - core_root BUFx12f_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - core_leaf BUFx12f_ASAP7_75t_R + PLACED ( 20000 15000 ) N ;
    - core_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 15000 ) N ;
    - apb_root BUFx12f_ASAP7_75t_R + PLACED ( 1000 2000 ) N ;
    - apb_leaf INVx4_ASAP7_75t_R + PLACED ( 20000 16000 ) N ;
    - apb_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 16000 ) N ;
END COMPONENTS
PINS $pins ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;"
    [ "$apb" = 0 ] || echo "    - apb_clk + NET apb_clk + DIRECTION INPUT + USE CLOCK ;"
    echo "END PINS
NETS $nets ;
    - core_clk ( PIN core_clk ) ( core_root A ) $core_clk ;
    - core_net0 ( core_root Y ) ( core_leaf A ) $core_net ;
    - core_net1 ( core_leaf Y ) ( core_reg CLK ) $core_leaf ;"
    [ "$apb" = 0 ] || echo "    - apb_clk ( PIN apb_clk ) ( apb_root A ) $apb_clk ;
    - apb_net0 ( apb_root Y ) ( apb_leaf A ) $apb_net ;
    - apb_net1 ( apb_leaf Y ) ( apb_reg CLK ) $apb_leaf ;"
    echo "END NETS
END DESIGN"
}

run() {
    local name=$1
    shift
    python3 "$root/scripts/clock_layers.py" --def "$work/$name.def" --lowest M6 --report "$work/$name.rpt" "$@" \
        > "$work/$name.log" 2>&1
}

result() {
    if [ "$1" = 0 ]; then
        echo "PASS $2"
    else
        echo "FAIL $2"
        cat "$work/$3.log"
        [ ! -f "$work/$3.rpt" ] || cat "$work/$3.rpt"
        status=1
    fi
}

# GOOD LAYOUT
def_file > "$work/good.def"
ok=0
run good --clock core_clk --clock apb_clk || ok=1
grep -q '^clock core_clk: 2 upper nets, 1 leaf nets, 0 failing$' "$work/good.rpt" || ok=1
grep -q '^clock apb_clk: 2 upper nets, 1 leaf nets, 0 failing$' "$work/good.rpt" || ok=1
grep -q '^apb_net0 1 0.500 0$' "$work/good.rpt" || ok=1
grep -q '^PASS$' "$work/good.rpt" || ok=1
result $ok "good: both clocks on M6 and M7 pass with a section each" good

# LONG M4 PIECE ON AN UPPER NET
def_file apb_net="$upper NEW M4 ( 5000 1000 ) ( 12000 * )" > "$work/low_upper.def"
ok=0
! run low_upper --clock core_clk apb_clk || ok=1
grep -q '^apb_net0: 1 wires below M6, longest 7.000 um on M4$' "$work/low_upper.rpt" || ok=1
grep -q '^clock core_clk: 2 upper nets, 1 leaf nets, 0 failing$' "$work/low_upper.rpt" || ok=1
grep -q '^FAIL$' "$work/low_upper.rpt" || ok=1
result $ok "bad: $(grep -m1 '^apb_net0:' "$work/low_upper.rpt" || echo 'no line for apb_net0')" low_upper

# MISSING CLOCK PORT
def_file apb=0 > "$work/no_apb.def"
ok=0
run no_apb --clock core_clk || ok=1
! run no_apb --clock core_clk --clock apb_clk || ok=1
grep -q '^apb_clk: the port is on no net of the DEF$' "$work/no_apb.rpt" || ok=1
grep -q '^FAIL$' "$work/no_apb.rpt" || ok=1
result $ok "bad: $(grep -m1 '^apb_clk:' "$work/no_apb.rpt" || echo 'no line for apb_clk')" no_apb

# UNROUTED UPPER NET
def_file core_net="" > "$work/open.def"
ok=0
! run open --clock core_clk --clock apb_clk || ok=1
grep -q '^core_net0: not routed$' "$work/open.rpt" || ok=1
result $ok "bad: $(grep -m1 '^core_net0:' "$work/open.rpt" || echo 'no line for core_net0')" open

# NO UPPER NET
# The root buffer becomes a register, so the port net is a leaf net.
sed -e 's/core_root BUFx12f_ASAP7_75t_R/core_root DFFHQNx1_ASAP7_75t_R/' -e 's/( core_root A )/( core_root CLK )/' \
    "$work/good.def" > "$work/unbuffered.def"
ok=0
! run unbuffered --clock core_clk --clock apb_clk || ok=1
grep -q '^core_clk: no upper net$' "$work/unbuffered.rpt" || ok=1
result $ok "bad: $(grep -m1 '^core_clk:' "$work/unbuffered.rpt" || echo 'no line for core_clk')" unbuffered

# LEAF NETS ON M2
def_file core_leaf="$leaf NEW M2 ( 30000 15000 ) ( * 35000 )" apb_leaf="+ ROUTED M2 ( 20000 16000 ) ( 30000 * )" \
    > "$work/low_leaf.def"
ok=0
run low_leaf --clock core_clk --clock apb_clk || ok=1
grep -q '^clocks core_clk apb_clk: 4 upper nets, 2 leaf nets, 0 failing$' "$work/low_leaf.log" || ok=1
result $ok "good: leaf nets with 20 um and 10 um on M2 pass" low_leaf

# NO CLOCK GIVEN
ok=0
! run good || ok=1
grep -q 'the following arguments are required: --clock' "$work/good.log" || ok=1
result $ok "bad: $(tail -n 1 "$work/good.log")" good

exit $status
