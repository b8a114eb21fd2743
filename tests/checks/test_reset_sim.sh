#!/bin/bash
# The reset simulation passes on the RTL and fails on a copy whose pslverr flop lost its reset.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if make --no-print-directory check-reset-rtl RESET_OUT="$work/good" > "$work/good.log" 2>&1; then
  passed=$((passed + 1))
else
  echo "FAIL the RTL does not pass"; tail -n 5 "$work/good.log"; failed=$((failed + 1))
fi

cp -r rtl "$work/rtl"
patch -s -p0 -d "$work" <<'PATCH'
--- rtl/ldpc_apb_regs.sv
+++ rtl/ldpc_apb_regs.sv
@@ -100,7 +100,6 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       respond <= 1'b0;
-      pslverr <= 1'b0;
       prdata <= '0;
       request <= 1'b0;
       enable <= 1'b1;
PATCH
if make --no-print-directory check-reset-rtl RESET_RTL_DIR="$work/rtl" RESET_OUT="$work/bad" > "$work/bad.log" 2>&1; then
  echo "FAIL a flop without reset passes"; failed=$((failed + 1))
elif grep -q 'unknown at .*apb_pslverr' "$work/bad/rtl.log"; then
  passed=$((passed + 1))
else
  echo "FAIL the bad run failed for another reason"; tail -n 5 "$work/bad.log"; failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
