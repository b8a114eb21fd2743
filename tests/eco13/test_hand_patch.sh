#!/bin/sh
# The hand-written patch step of release 1.3 on a small netlist: a good patch passes, and each kind
# of bad patch (a gate on a spare of another kind, an input that no released cell drives, a move
# from the wrong net, an output that no directive names) fails.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect() {
    # expect pass|fail NAME COMMAND...
    outcome=$1
    name=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        result=pass
    else
        result=fail
    fi
    if [ "$result" = "$outcome" ]; then
        echo "ok: $name ${outcome}ed: $(grep -v '^$' "$work/$name.log" | head -n 1 | cut -c 1-160)"
    else
        echo "FAIL: $name did not $outcome"
        sed 's/^/      /' "$work/$name.log"
        status=1
    fi
}

cat > "$work/cells.lib" <<'LIB'
library (test) {
  cell (NAND2xp5_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A * B)"; }
  }
  cell (INVx1_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}
LIB

cat > "$work/released.v" <<'VERILOG'
module top (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 BUFx2_ASAP7_75t_R u_a (.A(a), .Y(n1));
 NAND2xp5_ASAP7_75t_L u_d (.A(n1), .B(b), .Y(n2));
 DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(n2), .QN(y));
 NAND2xp5_ASAP7_75t_L spare_g000_nand2_0 (.A(spare_g000_hi), .B(spare_g000_hi));
 INVx1_ASAP7_75t_L spare_g000_inv_0 (.A(spare_g000_hi));
endmodule
VERILOG

write_patch() {
    # write_patch FILE GATE_MASTER GATE_NAME INPUT MOVE_OLD OUTPUT
    cat > "$1" <<EOF
// register u_flag DFFHQNx1_ASAP7_75t_R D=flag_d QN=flag_qn
// move u_reg D $5 reg_d
module eco13_patch (
  input  $4,
  input  n2,
  input  flag_qn,
  output $6,
  output flag_d
);
  $2 $3 (.A(n2), .B(flag_qn), .Y(reg_d));
  INVx1_ASAP7_75t_L spare_g000_inv_0 (.A($4), .Y(flag_d));
endmodule
EOF
}

run_hand() {
    python3 "$root/scripts/eco13_patch.py" hand --source "$1" --released "$work/released.v" \
      --liberty "$work/cells.lib" --verilog "$work/mapped.v" --json "$work/patch.json"
}

write_patch "$work/good.v" NAND2xp5_ASAP7_75t_L spare_g000_nand2_0 n1 n2 reg_d
expect pass good_patch run_hand "$work/good.v"
write_patch "$work/kind.v" NAND2xp5_ASAP7_75t_L spare_g000_inv_1 n1 n2 reg_d
expect fail spare_of_another_kind run_hand "$work/kind.v"
write_patch "$work/input.v" NAND2xp5_ASAP7_75t_L spare_g000_nand2_0 n9 n2 reg_d
expect fail input_without_driver run_hand "$work/input.v"
write_patch "$work/move.v" NAND2xp5_ASAP7_75t_L spare_g000_nand2_0 n1 n1 reg_d
expect fail move_from_wrong_net run_hand "$work/move.v"
write_patch "$work/output.v" NAND2xp5_ASAP7_75t_L spare_g000_nand2_0 n1 n2 other_d
expect fail output_without_directive run_hand "$work/output.v"

exit $status
