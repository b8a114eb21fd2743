#!/bin/bash
# Each hierarchy and target check passes on a good input and fails on a bad or missing one.
set -u
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect() {
  local verdict=$1 name=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then result=pass; else result=fail; fi
  if [ "$result" = "$verdict" ]; then
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected $verdict"; tail -n 6 "$work/$name.log"; failed=$((failed + 1))
  fi
}

# CLOCK ARRIVALS AND FLAT SLACK
flat() {
  mkdir -p "$work/$1"
  printf 'stage %s\ncorner SS\nsetup_wns_ps %s\nhold_wns_ps %s\nsetup_tns_ps 0\n' "$2" "$3" "$4" > "$work/$1/timing.txt"
  {
    echo "# pin cell late_ps early_ps"
    echo "u_ctl.p0/CLK SDFHx1_ASAP7_75t_R 480.0 450.0"
    echo "u_buf.u_sram.u_macro/clk fakeram7_64x256 470.0 440.0"
    echo "u_slice0/u_group0.p1/CLK SDFHx1_ASAP7_75t_L $5 500.0"
    for slice in 0 1 2 3; do echo "slice:u_slice$slice u_slice$slice/u_icg/CLK $6 200.0"; done
  } > "$work/$1/arrivals.txt"
}
clock() {
  python3 scripts/checks/flat_clock.py --dir "$work/$1" --insertion-ps 595 --slice-pin-ps 250 --skew-ps 100
}
flat good final 12.0 3.0 540.0 230.0
flat skewed final 12.0 3.0 590.0 230.0
flat late_pin final 12.0 3.0 540.0 260.0
flat early early 12.0 3.0 540.0 230.0
flat hold final 12.0 -1.5 540.0 230.0
expect pass clock_good clock good
expect fail clock_skew clock skewed
expect fail clock_slice_pin clock late_pin
expect fail clock_ideal clock early
expect fail clock_missing clock absent
expect pass slack_good python3 scripts/checks/flat_slack.py --dir "$work/good"
expect fail slack_hold python3 scripts/checks/flat_slack.py --dir "$work/hold"
expect fail session_missing make --no-print-directory check-flat-session FLAT_CORNER=SS \
  FLAT_SLICE_NETLIST="$work/none.v" FLAT_TOP_NETLIST="$work/none.v"

# SLVT SHARE
layout() {
  {
    echo "UNITS DISTANCE MICRONS 1000 ;"
    echo "DIEAREA ( 0 0 ) ( 100000 50000 ) ;"
    echo "COMPONENTS 10 ;"
    for index in $(seq 1 "$2"); do echo "    - s$index INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;"; done
    for index in $(seq 1 "$3"); do echo "    - r$index INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;"; done
    echo "    - tap TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;"
    echo "END COMPONENTS"
  } > "$work/$1.def"
}
layout slvt_low 2 8
layout slvt_high 3 7
expect pass slvt_good python3 scripts/checks/slvt_share.py --limit-pct 25 "$work/slvt_low.def"
expect fail slvt_over python3 scripts/checks/slvt_share.py --limit-pct 25 "$work/slvt_low.def" "$work/slvt_high.def"
expect fail slvt_missing python3 scripts/checks/slvt_share.py --limit-pct 25 "$work/none.def"

# UTILIZATION AND CHANNELS
cat > "$work/cells.lef" <<'LEF'
MACRO BLOCK
  SIZE 50 BY 10 ;
END BLOCK
MACRO ldpc_slice
  SIZE 100 BY 200 ;
END ldpc_slice
LEF
printf 'set row_height 10.0\nset utilization_target 46.0\nset utilization_min 40.0\nset utilization_max 55.0\n' > "$work/settings.tcl"
cat > "$work/slice.def" <<'DEF'
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 100 0 ;
COMPONENTS 1 ;
    - block BLOCK + PLACED ( 0 0 ) N ;
END COMPONENTS
DEF
top() {
  cat > "$work/$1.def" <<DEF
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 $2 ) ;
COMPONENTS 4 ;
    - u_slice0 ldpc_slice + FIXED ( 0 12000 ) N ;
    - u_slice1 ldpc_slice + FIXED ( 110000 12000 ) N ;
    - u_slice2 ldpc_slice + FIXED ( 600000 12000 ) FN ;
    - u_slice3 ldpc_slice + FIXED ( $3 12000 ) FN ;
END COMPONENTS
DEF
}
top top_good 224000 710000
top top_wide 224000 713000
top top_tall 225000 710000
targets() {
  python3 scripts/checks/floorplan_targets.py --slice-def "$work/slice.def" --top-def "$work/$1.def" \
    --lef "$work/cells.lef" --settings "$work/settings.tcl" --channel-um 12
}
expect pass targets_good targets top_good
expect fail targets_gap targets top_wide
expect fail targets_north targets top_tall
sed 's/( 0 0 ) N ;/( 0 0 ) N ;\n    - extra BLOCK + PLACED ( 0 0 ) N ;/' "$work/slice.def" > "$work/slice_full.def"
expect fail targets_utilization python3 scripts/checks/floorplan_targets.py --slice-def "$work/slice_full.def" \
  --top-def "$work/top_good.def" --lef "$work/cells.lef" --settings "$work/settings.tcl" --channel-um 12

# IR DROP SUM
report() {
  echo "{\"verdict\": \"PASS\", \"figures\": {\"ir_drop_pct\": $2}}" > "$work/$1.json"
}
report slice_ir 0.8
report top_ir 1.9
report top_high 2.4
ir() {
  python3 scripts/checks/ir_levels.py --total-pct 3.0 --level "ldpc_slice=$work/$1.json=1.0" --level "ldpc_decoder=$work/$2.json=2.0"
}
expect pass ir_good ir slice_ir top_ir
expect fail ir_sum ir slice_ir top_high
expect fail ir_missing ir slice_ir none

# CLOCK SLEW
# A clock port, two buffers and a register, with the wire between the buffers short or long.
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work/lib/SS"
gzip -dc "$platform/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" > "$work/lib/SS/invbuf.lib"
cp "$platform/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$work/lib/SS/seq.lib"
cat > "$work/clock.v" <<'NETLIST'
module clock_tree (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire n1;
  wire n2;
  BUFx4f_ASAP7_75t_R b1 (.A(core_clk), .Y(n1));
  BUFx4f_ASAP7_75t_R b2 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R r (.CLK(n2), .D(d), .QN(q));
endmodule
NETLIST
printf '%s\n' 'create_clock -name core_clk -period 1000 [get_ports core_clk]' \
  'set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [get_ports core_clk]' > "$work/clock.sdc"
wire() {
  {
    printf '*SPEF "IEEE 1481-1998"\n*DESIGN "clock_tree"\n*DATE "0"\n*VENDOR "0"\n*PROGRAM "0"\n*VERSION "0"\n'
    printf '*DESIGN_FLOW "NAME_SCOPE LOCAL"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n'
    printf '*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n'
    printf '*D_NET n1 %s\n*CONN\n*I b1:Y O\n*I b2:A I\n*CAP\n1 b1:Y %s\n2 b2:A %s\n*RES\n1 b1:Y b2:A %s\n*END\n' \
      "$(( 2 * $2 ))" "$2" "$2" "$3"
  } > "$work/$1.spef"
}
wire short_wire 1 20
wire long_wire 10 3000
slew() {
  make --no-print-directory clock-slew-run LIB_DIR="$work/lib" CLOCK_SLEW_CORNER=SS CLOCK_SLEW_MODE=func \
    CLOCK_SLEW_NETLIST="$work/clock.v" CLOCK_SLEW_TOP=clock_tree CLOCK_SLEW_SPEF="$work/$1.spef" \
    CLOCK_SLEW_SDC="$work/clock.sdc" CLOCK_SLEW_EXTRA_LIB= CLOCK_SLEW_REPORT="$work/$1"
}
expect pass slew_short slew short_wire
expect fail slew_long slew long_wire
expect fail slew_missing slew no_wire

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
