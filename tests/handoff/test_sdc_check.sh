#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
check="python3 $root/scripts/handoff.py check-sdc"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# GOOD FILE
cat > "$work/good.sdc" <<'SDC'
# generated-by: a writer whose stamp says source=abc
current_design ldpc_slice
create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 550.0000 -clock [get_clocks {core_clk}] -max -reference_pin [get_pins {u_group0.p2_word[85]$_DFF_P_/CLK}] [get_ports {ctl_bank}]
set_output_delay 100.0000 -clock [get_clocks {core_clk}] -max [get_ports {par_out[0]}]
SDC
if $check "$work/good.sdc"; then
    echo "ok: resolved file accepted"
else
    echo "FAIL: resolved file rejected"
    status=1
fi

# BAD COPIES
sed '2a source /opt/signoff/sdc.tcl' "$work/good.sdc" > "$work/source.sdc"
sed '2a if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }' "$work/good.sdc" > "$work/env.sdc"
sed '2a set core [at_mean_arrival core_clk]' "$work/good.sdc" > "$work/helper.sdc"
grep -v create_clock "$work/good.sdc" > "$work/noclock.sdc"
for name in source env helper noclock; do
    if cmp -s "$work/$name.sdc" "$work/good.sdc"; then
        echo "FAIL: bad copy $name came out unchanged"
        status=1
    elif $check "$work/$name.sdc"; then
        echo "FAIL: bad copy $name accepted"
        status=1
    else
        echo "ok: bad copy $name rejected"
    fi
done

[ $status -eq 0 ] && echo "PASS" || echo "FAIL"
exit $status
