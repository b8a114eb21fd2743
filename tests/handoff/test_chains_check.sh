#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check="python3 $root/scripts/handoff.py check-chains --netlist $work/slice.v --level ldpc_slice"
status=0

# NETLIST
cat > "$work/slice.v" <<'VERILOG'
module ldpc_slice (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;

 SDFHx1_ASAP7_75t_R \u_a.p[0]$_DFF_P_  (.CLK(core_clk), .D(q1), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_R \u_a.p[1]$_DFF_P_  (.CLK(core_clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
 SDFHx1_ASAP7_75t_R u_b (.CLK(core_clk), .D(q0), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 INVx1_ASAP7_75t_R u_inv (.A(q1), .Y(scan_out[0]));
endmodule
VERILOG

# GOOD FILE
cat > "$work/good.txt" <<'CHAINS'
# chain position instance parity
0 0 u_a.p\[0\]$_DFF_P_ 0
0 1 u_a.p\[1\]$_DFF_P_ 1
0 out scan_out[0] 1
1 0 u_b 0
1 out scan_out[1] 1
CHAINS
if $check "$work/good.txt"; then
    echo "ok: chain file accepted"
else
    echo "FAIL: chain file rejected"
    status=1
fi

# BAD COPIES
grep -v '^1 0 u_b' "$work/good.txt" > "$work/unlisted.txt"
sed 's/^0 1 /0 2 /' "$work/good.txt" > "$work/order.txt"
sed 's/^1 0 u_b/1 0 u_c/' "$work/good.txt" > "$work/unknown.txt"
grep -v '^1 out' "$work/good.txt" > "$work/open.txt"
sed 's/^1 out scan_out\[1\]/1 out scan_out[0]/' "$work/good.txt" > "$work/shared.txt"
for name in unlisted order unknown open shared; do
    if cmp -s "$work/$name.txt" "$work/good.txt"; then
        echo "FAIL: bad copy $name came out unchanged"
        status=1
    elif $check "$work/$name.txt"; then
        echo "FAIL: bad copy $name accepted"
        status=1
    else
        echo "ok: bad copy $name rejected"
    fi
done

[ $status -eq 0 ] && echo "PASS" || echo "FAIL"
exit $status
