#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
lyt=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt
status=0

# LAYOUTS
# A top with one placed cell (GATE and M1 inside it) and a routed wire on M2 through a V1 via cell
# with its M1 enclosure. Each variant changes one thing.
cat > "$work/draw.py" <<'PY'
import sys
import klayout.db as db

variant, out = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.00025
gate, m1, v1, m2 = (layout.layer(n, 0) for n in (7, 19, 21, 20))
cell = layout.create_cell("INVx1_ASAP7_75t_L")
cell.shapes(gate).insert(db.Box(0, 0, 100, 1080))
cell.shapes(m1).insert(db.Box(200, 100, 300, 900))
via = layout.create_cell("VIA12")
via.shapes(m1).insert(db.Box(-40, -40, 40, 40))
via.shapes(v1).insert(db.Box(-36, -36, 36, 36))
via.shapes(m2).insert(db.Box(-40, -40, 40, 40))
top = layout.create_cell("top")
top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
if variant == "moved_cell":
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(4000, 0)))
else:
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(2000, 0)))
x = 3000 if variant in ("rerouted", "bare_m1") else 250
top.insert(db.CellInstArray(via.cell_index(), db.Trans(x, 500)))
top.shapes(m2).insert(db.Box(x - 40, 460, 8000, 540))
if variant == "bare_m1":
    top.shapes(m1).insert(db.Box(6000, 100, 6100, 900))
if variant == "gate_edit":
    cell.shapes(gate).insert(db.Box(150, 0, 180, 1080))
layout.write(out)
PY
for variant in base rerouted moved_cell bare_m1 gate_edit; do
    python3 "$work/draw.py" $variant "$work/$variant.gds" || exit 1
done

compare() {
    python3 "$root/scripts/mask_compare.py" --old "$work/base.gds" --new "$work/$1.gds" --top top --lyt "$lyt" \
        --allowed V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 --within M1:V1:0.05 \
        --report "$work/$1.rpt" --json "$work/$1.json" > "$work/$1.log" 2>&1
}

# A GOOD CHANGE
# The via and its wire move: V1 and M2 change, and M1 only as the via's enclosure.
if compare rerouted; then
    echo "PASS mask comparison: a rerouted wire with its via passes"
else
    echo "FAIL mask comparison: a rerouted wire with its via failed"; cat "$work/rerouted.log"; status=1
fi

# BAD CHANGES
for case in "moved_cell:GATE" "bare_m1:M1" "gate_edit:GATE"; do
    variant=${case%%:*}
    expected=${case#*:}
    if compare "$variant"; then
        echo "FAIL mask comparison: $variant passed"; status=1
    elif grep -q "^mask comparison: FAIL: .*$expected" "$work/$variant.rpt"; then
        echo "PASS mask comparison: $variant fails on $expected"
    else
        echo "FAIL mask comparison: $variant failed without naming $expected"; cat "$work/$variant.log"; status=1
    fi
done
exit $status
