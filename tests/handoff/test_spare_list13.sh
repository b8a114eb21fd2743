#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
handoff="python3 $root/scripts/handoff.py"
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
    if [ "$outcome" = pass ]; then
        verb=accepted
    else
        verb=rejected
    fi
    if [ "$result" = "$outcome" ]; then
        summary=$(grep -v '^$' "$work/$name.log" | head -n 2 | sed 's/^ *//' | paste -s -d ' ' | cut -c 1-200)
        echo "ok: $name $verb: $summary"
    else
        echo "FAIL: $name not $verb"
        sed 's/^/      /' "$work/$name.log"
        status=1
    fi
}

# RELEASED NETLIST
# One group of spares: a flop that the patch takes for its register, two NAND2 that become gates,
# one of them an inverter with an input tied high, and a NOR2 and a flop that stay unused.
cat > "$work/released.v" <<'VERILOG'
module ldpc_decoder (core_clk, scan_en, scan_in, scan_out, a, y);
 input core_clk;
 input scan_en;
 input scan_in;
 output scan_out;
 input a;
 output y;

 wire n1;
 wire spare_g000_hi;
 wire spare_g000_lo;

 SDFHx1_ASAP7_75t_R u_reg (.CLK(core_clk), .D(a), .SE(scan_en), .SI(scan_in), .QN(n1));
 BUFx2_ASAP7_75t_R u_out (.A(n1), .Y(y));
 BUFx2_ASAP7_75t_R u_scan (.A(n1), .Y(scan_out));
 SDFHx1_ASAP7_75t_R spare_g000_ff_0 (.CLK(core_clk), .D(spare_g000_lo), .SE(spare_g000_lo), .SI(spare_g000_lo));
 SDFHx1_ASAP7_75t_R spare_g000_ff_1 (.CLK(core_clk), .D(spare_g000_lo), .SE(spare_g000_lo), .SI(spare_g000_lo));
 NAND2xp5_ASAP7_75t_L spare_g000_nand2_0 (.A(spare_g000_lo), .B(spare_g000_lo));
 NAND2xp5_ASAP7_75t_L spare_g000_nand2_1 (.A(spare_g000_lo), .B(spare_g000_lo));
 NOR2xp33_ASAP7_75t_L spare_g000_nor2_0 (.A(spare_g000_hi), .B(spare_g000_hi));
 TIEHIx1_ASAP7_75t_R spare_g000_tiehi (.H(spare_g000_hi));
 TIELOx1_ASAP7_75t_R spare_g000_tielo (.L(spare_g000_lo));
endmodule
VERILOG

# PATCHED NETLIST
# The first NAND2 drives the register's D, the register joins the chain after u_reg, and the
# second NAND2 comes in front of the output buffer.
sed -e 's/^ BUFx2_ASAP7_75t_R u_scan .*/ BUFx2_ASAP7_75t_R u_scan (.A(n3), .Y(scan_out));/' \
    -e 's/^ BUFx2_ASAP7_75t_R u_out .*/ BUFx2_ASAP7_75t_R u_out (.A(n4), .Y(y));/' \
    -e 's/^ wire n1;/ wire n1;\n wire n2;\n wire n3;\n wire n4;/' \
    -e 's/^\( SDFHx1_ASAP7_75t_R spare_g000_ff_0\) .*/\1 (.CLK(core_clk), .D(n2), .SE(scan_en), .SI(n1), .QN(n3));/' \
    -e 's/^\( NAND2xp5_ASAP7_75t_L spare_g000_nand2_0\) .*/\1 (.A(n1), .B(a), .Y(n2));/' \
    -e 's/^\( NAND2xp5_ASAP7_75t_L spare_g000_nand2_1\) .*/\1 (.A(n1), .B(spare_g000_hi), .Y(n4));/' \
    "$work/released.v" > "$work/patched.v"

cat > "$work/layout.def" <<'DEF'
VERSION 5.8 ;
DESIGN ldpc_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 540 ) ;
COMPONENTS 10 ;
    - u_reg SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_out BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - u_scan BUFx2_ASAP7_75t_R + PLACED ( 1944 0 ) N ;
    - spare_g000_ff_0 SDFHx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - spare_g000_ff_1 SDFHx1_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
    - spare_g000_nand2_0 NAND2xp5_ASAP7_75t_L + PLACED ( 4860 0 ) N ;
    - spare_g000_nand2_1 NAND2xp5_ASAP7_75t_L + PLACED ( 4860 270 ) FS ;
    - spare_g000_nor2_0 NOR2xp33_ASAP7_75t_L + PLACED ( 5184 0 ) N ;
    - spare_g000_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 5508 0 ) N ;
    - spare_g000_tielo TIELOx1_ASAP7_75t_R + PLACED ( 5724 0 ) N ;
END COMPONENTS
END DESIGN
DEF

# RELEASED SPARE LIST AND MAPPING
printf '%s\n' \
    '# Spare and tie cells of ldpc_decoder in release 1.2, written by scripts/spare_report.py from' \
    '# layout.def; x and y are the lower-left corner in um.' \
    'instance	cell	x_um	y_um	orient	group	unit	ties	clock_leaf' \
    'spare_g000_ff_0	SDFHx1_ASAP7_75t_R	3.240	0.000	N	spare_g000	apb	D=spare_g000_lo,SE=spare_g000_lo,SI=spare_g000_lo	core_clk' \
    'spare_g000_ff_1	SDFHx1_ASAP7_75t_R	3.240	0.270	FS	spare_g000	apb	D=spare_g000_lo,SE=spare_g000_lo,SI=spare_g000_lo	core_clk' \
    'spare_g000_nand2_0	NAND2xp5_ASAP7_75t_L	4.860	0.000	N	spare_g000	apb	A=spare_g000_lo,B=spare_g000_lo	-' \
    'spare_g000_nand2_1	NAND2xp5_ASAP7_75t_L	4.860	0.270	FS	spare_g000	apb	A=spare_g000_lo,B=spare_g000_lo	-' \
    'spare_g000_nor2_0	NOR2xp33_ASAP7_75t_L	5.184	0.000	N	spare_g000	apb	A=spare_g000_hi,B=spare_g000_hi	-' \
    'spare_g000_tiehi	TIEHIx1_ASAP7_75t_R	5.508	0.000	N	spare_g000	apb	-	-' \
    'spare_g000_tielo	TIELOx1_ASAP7_75t_R	5.724	0.000	N	spare_g000	apb	-	-' \
    > "$work/released.tsv"
cat > "$work/map.json" <<'JSON'
{"after_mapping": [{"name": "_1_", "kind": "nand2", "master": "NAND2xp5_ASAP7_75t_L",
                    "pins": {"A": "n1", "B": "a", "Y": "n2"}, "spare": "spare_g000_nand2_0"},
                   {"name": "_2_", "kind": "nand2", "master": "NAND2xp5_ASAP7_75t_L",
                    "pins": {"A": "n1", "B": "spare_g000_hi", "Y": "n4"}, "spare": "spare_g000_nand2_1"}],
 "register": {"name": "u_flag$_DFFE_PP_", "spare": "spare_g000_ff_0", "clock_leaf": "core_clk", "d": "n2", "qn": "n3"},
 "chain": {"chain": "0", "after": "u_reg", "before": "scan_out", "scan_enable": "scan_en"}}
JSON
sed 's/"spare": "spare_g000_nand2_0"/"spare": "spare_g000_nand2_2"/' "$work/map.json" > "$work/map_unlisted.json"
sed 's/"spare": "spare_g000_nand2_0"/"spare": "spare_g000_nor2_0"/' "$work/map.json" > "$work/map_kind.json"
sed 's/"spare": "spare_g000_ff_0"/"spare": "spare_g000_nor2_0"/' "$work/map.json" > "$work/map_register.json"

cat > "$work/chains.txt" <<'CHAINS'
# chain position instance parity
0 0 u_reg 0
0 1 spare_g000_ff_0 1
0 out scan_out 1
CHAINS

# LIST WRITER
write_list() {
    python3 "$root/scripts/spare_list13.py" --spares "$work/released.tsv" --map "$1" \
      --released-netlist "$work/released.v" --out "$2"
}
check_list() {
    $handoff check-spares --netlist "$work/patched.v" --def "$work/layout.def" --level ldpc_decoder "$1"
}
expect pass writer write_list "$work/map.json" "$work/list.tsv"
expect pass writer_ties grep '^spare_g000_nand2_1	.*	B=spare_g000_hi	-	gate _2_ A=n1,Y=n4$' "$work/list.tsv"
expect pass list check_list "$work/list.tsv"
expect pass released_list $handoff check-spares --netlist "$work/released.v" --def "$work/layout.def" \
  --level ldpc_decoder "$work/released.tsv"
expect pass chains $handoff check-chains --netlist "$work/patched.v" --level ldpc_decoder \
  --spare-list "$work/list.tsv" "$work/chains.txt"
for name in unlisted kind register; do
    expect fail "writer_$name" write_list "$work/map_$name.json" "$work/list_$name.tsv"
done

# BAD LISTS AND NETLISTS
# A used spare listed unused, as in the 1.2 list, an unused spare off its tie net, a used spare's
# pin on another net than listed, and a used spare's pin on a tie net listed as connected.
grep -v '^spare_g000_nand2_0' "$work/list.tsv" > "$work/used_unused.tsv"
grep '^spare_g000_nand2_0' "$work/released.tsv" | sed 's/$/	-/' >> "$work/used_unused.tsv"
sed 's/^\(spare_g000_ff_0	.*\)	-	core_clk	register .*/\1	D=spare_g000_lo,SE=spare_g000_lo,SI=spare_g000_lo	core_clk	-/' \
    "$work/list.tsv" > "$work/flop_unused.tsv"
sed 's/gate _1_ A=n1,B=a,Y=n2/gate _1_ A=a,B=n1,Y=n2/' "$work/list.tsv" > "$work/wrong_net.tsv"
sed 's/gate _1_ A=n1,B=a,Y=n2/gate _1_ A=n1,B=spare_g000_hi,Y=n2/' "$work/list.tsv" > "$work/tie_net.tsv"
sed 's/^\( NOR2xp33_ASAP7_75t_L spare_g000_nor2_0\) .*/\1 (.A(spare_g000_hi), .B(n1));/' \
    "$work/patched.v" > "$work/untied.v"
sed 's/^\( NAND2xp5_ASAP7_75t_L spare_g000_nand2_0\) .*/\1 (.A(n1), .B(spare_g000_hi), .Y(n2));/' \
    "$work/patched.v" > "$work/tie_net.v"
for name in used_unused flop_unused wrong_net tie_net; do
    if cmp -s "$work/$name.tsv" "$work/list.tsv"; then
        echo "FAIL: bad list $name came out unchanged"
        status=1
    fi
done
expect fail used_unused check_list "$work/used_unused.tsv"
expect fail flop_unused check_list "$work/flop_unused.tsv"
expect fail flop_unused_chains $handoff check-chains --netlist "$work/patched.v" --level ldpc_decoder \
  --spare-list "$work/flop_unused.tsv" "$work/chains.txt"
expect fail wrong_net check_list "$work/wrong_net.tsv"
expect fail untied $handoff check-spares --netlist "$work/untied.v" --def "$work/layout.def" --level ldpc_decoder \
  "$work/list.tsv"
expect fail tie_net $handoff check-spares --netlist "$work/tie_net.v" --def "$work/layout.def" --level ldpc_decoder \
  "$work/tie_net.tsv"

# MASK COMPARISON
printf '%s\n' 'top instances: 9 old, 9 new, 0 removed, 0 added' 'cell definitions that differ: none' \
    'M2         20/0              120          124          2          6  changed, allowed' \
    'mask comparison: PASS' > "$work/mask_pass.rpt"
sed 's/^mask comparison: PASS$/mask comparison: FAIL: M1/' "$work/mask_pass.rpt" > "$work/mask_fail.rpt"
: > "$work/mask_empty.rpt"
expect pass mask_pass $handoff check-mask "$work/mask_pass.rpt"
expect fail mask_fail $handoff check-mask "$work/mask_fail.rpt"
expect fail mask_empty $handoff check-mask "$work/mask_empty.rpt"
expect fail mask_missing $handoff check-mask "$work/mask_missing.rpt"

[ $status -eq 0 ] && echo "PASS" || echo "FAIL"
exit $status
