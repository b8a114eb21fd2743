#!/bin/bash
# A small stitched netlist passes the scan check; a broken link, a wrong record and a flop that
# does not shift each fail it.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

cat > "$work/good.v" <<'NETLIST'
module chained (clk, scan_en, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire in0, q0, q1, q2, q3, q4, q4_buffered;
  AND2x2_ASAP7_75t_R in_gate (.A(scan_in[0]), .B(scan_en), .Y(in0));
  SDFHx1_ASAP7_75t_R \flop[0] (.CLK(clk), .D(d), .SE(scan_en), .SI(in0), .QN(q0));
  SDFHx1_ASAP7_75t_R \flop[1] (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R \flop[2] (.CLK(clk), .D(d), .SE(scan_en), .SI(q1), .QN(q2));
  AND2x2_ASAP7_75t_R out_gate (.A(q2), .B(scan_en), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R \flop[3] (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  SDFHx1_ASAP7_75t_R \flop[4] (.CLK(clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
  BUFx2_ASAP7_75t_R out_buffer (.A(q4), .Y(q4_buffered));
  assign scan_out[1] = q4_buffered;
endmodule
NETLIST
cat > "$work/good.txt" <<'RECORD'
# chain position instance parity
0 0 flop\[0\] 0
0 1 flop\[1\] 1
0 2 flop\[2\] 0
0 out scan_out[0] 1
1 0 flop\[3\] 0
1 1 flop\[4\] 1
1 out scan_out[1] 0
RECORD

run() {
  make --no-print-directory check-scan SCAN_TOP=chained SCAN_NETLISTS="$work/$1.v" \
    SCAN_RECORDS="chained=$work/$2.txt" SCAN_OUT="$work/out_$1_$2" > "$work/$1_$2.log" 2>&1
}

expect() {
  local verdict=$1 netlist=$2 record=$3 pattern=$4
  if run "$netlist" "$record"; then result=pass; else result=fail; fi
  if [ "$result" = "$verdict" ] && grep -q "$pattern" "$work/${netlist}_$record.log"; then
    passed=$((passed + 1))
  else
    echo "FAIL $netlist with $record: expected $verdict ($pattern)"; tail -n 8 "$work/${netlist}_$record.log"
    failed=$((failed + 1))
  fi
}

# BAD INPUTS
sed 's/\.SI(q1)/.SI(d)/' "$work/good.v" > "$work/broken.v"
sed 's/^0 out scan_out\[0\] 1/0 out scan_out[0] 0/' "$work/good.txt" > "$work/parity.txt"
sed 's/\\flop\[4\] (.CLK(clk), .D(q3), .SE(scan_en)/\\flop[4] (.CLK(clk), .D(d), .SE(1'"'"'b0)/' "$work/good.v" > "$work/stuck.v"

expect pass good good "PASS scan shift"
expect fail broken good "is broken after 2 flops"
expect fail good parity "parity at the port"
expect fail stuck good "FAIL scan shift"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
