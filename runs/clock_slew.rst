Clock slew on clock nets
========================

The specification holds clock nets to 50 ps of slew (requirements, setup script; plan of record,
section Clocking), and both SDCs say so with ``set_max_transition 50 -clock_path``. Release 1.4
met it at the clock pins of registers and SRAMs, but buffer inputs at the far end of long clock
wires were over it at SS. Sign-off's electrical check (signoff 1.6d) judges slew against the SDC's
100 ps design limit only, and passed them.

Before
------

``make check-clock-slew`` (scripts/checks/clock_slew.tcl) traces each clock from its port through
buffers, inverters and clock gates and reads the slew at every pin of those nets, on sign-off's
netlist and parasitics, at SS, TT and FF in func and shift mode. On the 1.2 slice of release 1.4,
with the parasitics of ``signoff run signoff/ldpc_slice_1v2.toml --only electrical`` on the build
of commit 1db5a29 (final DEF 01688466...), it failed at SS in both modes::

  ldpc_slice FAIL clock slew: SS func: 6721 clock pins on 506 nets, worst clock_fix50023/A 54.92 ps
  (at most 50); 2 over: clkbuf_1_0_0_core_clk/A 51.05, clock_fix50023/A 54.92
  ldpc_slice PASS clock slew TT func: 6721 clock pins on 506 nets, worst clock_fix50023/A 47.81 ps
  ldpc_slice PASS clock slew FF func: 6721 clock pins on 506 nets, worst clkbuf_1_0_0_core_clk/A 46.59 ps

These are the figures that were reported against release 1.4 (0.05487 and 0.05102 ns). On the 1.4
top of the same build (its final DEF's sum was not kept), OpenRCX with the platform's via resistances
(flow/common/rcx.tcl) put clkbuf_5_2_0_core_clk/A at 64.07 ps at SS, against the 0.06404 ns
reported, on the 122 um wire from clkbuf_4_1_0_core_clk, which runs on M6 and M7.

The layout tool's own extraction read the slice's two pins at 48.53 and 45.51 ps, with or without
the platform's via resistances set on the cut layers; OpenRCX with them gave sign-off's figures to
the hundredth of a picosecond. The repair therefore reads OpenRCX's parasitics.

Remedies tried
--------------

Each was tried on the final databases of that build, on OpenRCX parasitics at SS.

* Twice the width and spacing on M5 and M6 for the clock nets with a pin over 45 ps, 14 in the
  slice and 3 at the top. The router kept the least width and wrote every segment as taper, since
  on M4 to M7 the cuts under a wide wire would have to be as wide as the metal (tools/README.rst,
  Notes), so the slews did not fall: clkbuf_1_0_0_core_clk/A 51.76 ps and
  clkbuf_5_2_0_core_clk/A 66.28 ps after. The top's eco stage has the same step for data nets over
  85 ps (``wide_late``), whose wires are also written as taper.
* A repeater at the middle of each long wire with a load over 47 ps. At the top the legalizer
  moved the first one 39 um back towards the driver, out of the full rows beside the LLR SRAMs,
  and clkbuf_5_2_0_core_clk/A stayed at 57.26 ps. Placed on the wire's path where a 5 um bin has
  30% of its area free, within a quarter of the middle, it went to (410.0, 189.6) and the pin came
  to 45.24 ps or less.
* Repeaters on every wire-bound load over 47 ps in the slice's routing stage, with the repair
  after them reading unrouted repeater nets: one leaf's registers came 67 ps after a neighbour's
  at FF behind two repeaters, and the spare stage read hold at FF -0.2 ps and setup at SS 7.1 ps.

The flow now (flow/common/clock_slew.tcl, in the slice's routing stage and the top's eco stage)
makes the driver of a net with a load over 47 ps a BUFx16f where that brings every such load
within 47 ps on the same parasitics, and otherwise gives the loads whose wire adds 5 ps or more to
the driver's slew a BUFx12f repeater as above. The changes are routed before the stage's own
repair, which then sees the latency that they move.

Layouts
-------

Commit f95aee3 holds the repair; the build of commit 5f8a1a4 (the same flow and settings) laid
both levels out again from the RTL, the top from the 1.4 tree on the new slice's views, and put
in the spare pools by the plan's rule. The slice's flow up to its routing stage is unchanged, so
its tree before the repair is that of release 1.4.

========================== ======================================================================
level                      repair (routing stage, on OpenRCX parasitics at SS)
========================== ======================================================================
ldpc_slice                 before: 8 pins over 47 ps on 6 nets, worst
                           u_init_stage.g_beat[3].g_buffer[0].u_gate.u_icg/CLK 57.85 ps (the
                           clock gate that clock_fix50023 served in 1.4) and
                           clkbuf_1_0_0_core_clk/A 51.05 ps.
                           Repeaters: clock_repeater_050023 before clkbuf_1_0_0_core_clk,
                           clock_repeater_150024 before that clock gate. BUFx16f drivers:
                           clkbuf_2_1__f_core_clk (clkbuf_leaf_1_core_clk/A 49.57 to 46.07 ps),
                           clkbuf_2_1__f__07722_ (clkbuf_leaf_12__07722_/A 47.51 to 29.57 ps).
                           Left: two clock gates' outputs bound by their ICGx1 (47.23, 48.46 ps).
                           After the stage: worst clkbuf_0__07737_/A 48.48 ps.
ldpc_decoder               before: 11 pins over 47 ps on 4 nets, worst
                           clkbuf_leaf_54_core_clk/A 66.69 ps.
                           Repeater: clock_repeater_051751 before clkbuf_leaf_54_core_clk.
                           BUFx16f drivers: clkbuf_7_0_0_core_clk, clkbuf_13_2_0_core_clk,
                           clkbuf_15_3__f_core_clk.
                           After the stage: worst clkbuf_0__16670_/A 46.94 ps.
========================== ======================================================================

The new top's tree is not the 1.4 one: the slice's views changed, so the top was placed and its
tree built again, and clkbuf_5_2_0_core_clk's long wire is not in it.

The flow's timing after the spare stages, in ps:

========================== ========== ========== ========== ==========
level                      setup SS   hold FF    setup SS   hold FF
                           (1.4)      (1.4)      (now)      (now)
========================== ========== ========== ========== ==========
ldpc_slice                 +26.1      +14.3      +27.3      +14.3
ldpc_decoder               +51.0      +13.8      +17.5      +14.3
========================== ========== ========== ========== ==========

The top's worst setup path is now the parity store's register u_parity_store.parity[553] through
u_slice1's feedthrough to u_slice0's par_in (570 ps of launch latency at SS).

Sign-off
--------

``signoff run signoff/ldpc_slice_1v2.toml -j 6 --record``, then ``signoff run
signoff/ldpc_decoder_1v4.toml -j 8 --record``, on the build of commit 5f8a1a4 (the two runs of
``make signoff``, run one at a time), 05:25 to 07:45 UTC on 2026-12-24::

  SIGNOFF PASS ldpc_slice-1v2: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS ldpc_decoder-1v4: 31 passed; not applicable: antenna, faults, record

The top's spare plan on the new layout gives 58 groups with 70 spare flops (882 spare and tie
cells, 66 flops and 878 cells in 1.4), so its committed goals file
(signoff/ldpc_decoder_1v4.spares.toml, written by scripts/spare_plan.py) was renewed from the
build; a first top run, on the old file, failed the rebuilt check and was stopped. The runs
renewed the rows of both configurations in runs/signoff.csv.

=============================== ======================== ========================
figure                          ldpc_slice-1v2           ldpc_decoder-1v4
=============================== ======================== ========================
setup SS / TT / FF (ps)         +23.5 / +102.5 / +134.7  +22.0 / +218.0 / +282.5
hold, worst corner (ps)         +14.1 (FF)               +13.9 (FF)
register clock pin slew, TT     25.3 ps                  19.3 ps
port skew at SS                 34.2 ps of 50            13.3 ps of 50
max slew, data (SS)             98.3 ps                  83.1 ps
frozen, goals                   pass; 514 cells, 196     pass; 882 cells, 301
                                rerouted nets of 318     rerouted nets of 558
static IR drop                  0.26%                    1.67%
final DEF SHA-256               bc4af19d...              d0c0d8b5...
layout before the spares        bd278a19...              c112607e...
=============================== ======================== ========================

Own checks
----------

``make spares-checks`` on these runs, in two calls (all but the IR sum while the top's run was in
its DRC, then the IR sum on its report):

* check-clock-slew passed at both levels, SS, TT and FF, func and shift: worst pin at SS
  clkbuf_0__07737_/A 48.48 ps in the slice (a clock gate's output net, bound by its ICGx1) and
  clkbuf_0__16670_/A 46.94 ps at the top; at TT 41.15 and 41.74 ps, at FF 39.59 and 39.61 ps.
* Flat timing passed: setup +17.9 ps at SS and +270.0 ps at FF, hold +37.5 ps at SS and +13.9 ps
  at FF.
* check-clock failed at SS on insertion: 610.5 ps from the top pin to
  u_llr_stager.g_slice[2].g_buffer[0].u_sram.u_macro/clk, against 595 ps, and 402 sinks over it
  in all, the 129 registers of u_init_stage.g_beat[3].g_buffer[0] in each slice (up to 601.9 ps)
  and that SRAM. Skew over all core_clk sinks was 77.9 ps at SS (limit 100) and the slice pins
  237.6 to 243.7 ps (limit 250). At FF it passed: insertion 365.3 ps, skew 42.4 ps. In release
  1.4 the insertion was 586.0 ps.
* Reset simulations, the core reset at a serving edge (SS), scan shift of every chain, SLVT share
  (0%), floorplan targets (slice 52.8%, channels 10.8 to 11.7 um) and the IR sum (0.26% + 1.67% =
  1.94%) passed.

The insertion miss comes from the repeaters. The slice's root repeater (before
clkbuf_1_0_0_core_clk) delays every slice sink, and the top's tree balances its own sinks to the
slices' view, so the top's sinks moved with them; the repeater before the far clock gate of
u_init_stage.g_beat[3].g_buffer[0] adds to that branch, and the top's repeater before
clkbuf_leaf_54_core_clk adds to its sinks, among them that SRAM. The repair judges slew alone and
does not weigh insertion; a repair that keeps both is open.

Insertion
=========

The layouts above met the slew limit but not the insertion target: 610.5 ps at SS from the top
pin to u_llr_stager.g_slice[2].g_buffer[0].u_sram.u_macro/clk, against 595 ps. Each repeater put a
buffer's delay in front of every sink behind it. On sign-off's SS parasitics of that build:

* The slice's repeater before the far clock gate of u_init_stage.g_beat[3].g_buffer[0] took its
  clock pin from 224.9 ps at clkbuf_leaf_6_core_clk/Y to 265.1 ps, against about 230 ps at the
  gate's neighbours on the same leaf; its 129 registers came at up to 601.9 ps in each slice.
* The slice's root repeater, before clkbuf_1_0_0_core_clk, took that buffer's input from 41.9 ps
  at clkbuf_0_core_clk/Y to 77.3 ps.
* The top's repeater before clkbuf_leaf_54_core_clk, whose only load is that SRAM, took the
  buffer's input to 573.4 ps and the SRAM to 610.5 ps, against 532.7 ps at the driver
  clkbuf_14_6__f_core_clk/Y.
* The top's tree balances its registers to a point a quarter of the way from the slice view's
  shortest to its longest clock path, so the far clock gate's branch also moved the top's own
  sinks later (565 to 590 ps, against 545 to 580 ps for most slice sinks).

Repair
------

Commit 616a0cc makes the repair try, in this order, for each clock net with a load over 47 ps at
SS: moving a wire-bound far load to a nearer net of the same tree that carries the same clock and
whose driver switches no later than the load does now; a larger driver; moving a single far load
that is a buffer along the way to its own loads, where both of its wires get shorter and the whole
way does not grow; and only then a repeater (flow/common/clock_slew.tcl, with the order and the
settings in its head). Room for a moved buffer or a repeater counts row area only. In the first
build of this change the top's repeater for clkbuf_5_2_0_core_clk/A was placed in the 4 um gap
between u_slice1 and an LLR SRAM, where a 5 um bin looked 30% free but holds a single site, and the
legalizer moved it 34 um back to its driver; a second round's repeater was moved 38 um, and the pin
stayed at 51.18 ps after two repeaters in series. That build was not signed off.

The build of commit 616a0cc, in the routing stage of the slice and the eco stage of
the top, on OpenRCX parasitics at SS:

========================== ======================================================================
level                      repair
========================== ======================================================================
ldpc_slice                 before: 8 pins over 47 ps on 6 nets (the slice's flow up to its routing
                           stage is that of release 1.4, so these are the pins of the table above).
                           u_init_stage.g_beat[3].g_buffer[0].u_gate.u_icg/CLK (57.85 ps) moves
                           from clknet_leaf_6_core_clk to clknet_leaf_7_core_clk, whose driver is
                           12.9 um away and switches 12.3 ps before the gate did.
                           clkbuf_1_0_0_core_clk/A (51.05 ps) keeps its repeater: its net's one
                           load has no other net at its level, and moving the buffer would give
                           it a 113 um wire to its far load. BUFx16f drivers as before. After the
                           stage: worst clkbuf_0__07737_/A 48.48 ps (a clock gate's output).
ldpc_decoder               before: 10 pins over 47 ps on 3 nets, worst clkbuf_5_2_0_core_clk/A
                           62.07 ps, whose input wire from clkbuf_4_1_0_core_clk ran 102 um to a
                           buffer with one load 56 um away. The buffer moves to (447.6, 205.6),
                           in the channel between LLR SRAM columns, with wires of 60 and 61 um.
                           BUFx16f drivers: clkbuf_14_6__f_core_clk, clkbuf_14_9__f_core_clk.
                           After the stage: worst clkbuf_0__16670_/A 46.17 ps, none over 47 ps.
========================== ======================================================================

The top's tree is built again on the new slice views, so its repair meets other nets than the
first build's. The flow's timing after the spare stages: slice setup +29.2 ps at SS and hold
+14.3 ps at FF; top setup +52.0 ps at SS and hold +14.1 ps at FF. The top's spare plan on the new
layout gives 59 groups and 896 cells with a bound of 564 rewired nets; the goals file is renewed
from the build.

Before sign-off, ``make check-clock`` and ``make check-clock-slew`` at SS on OpenRCX parasitics of
the spare-stage DEFs of that build (flow/common/rcx.tcl, the extraction that sign-off runs)::

  core_clk at SS: 29056 sinks (42 SRAM clock pins, 22840 inside slices)
    insertion 575.4 ps at u_slice0/g_inverse[4].p1_parity[32]$_DFF_P_/CLK (limit 595)
    skew 49.3 ps, earliest 526.1 ps at u_counters.count[87]$_DFF_P_/CLK (limit 100)
    u_slice0 clock pin 241.5 ps (limit 250)
  PASS clock at SS
  ldpc_slice PASS clock slew SS func: 6721 clock pins on 506 nets, worst clkbuf_0__07737_/A 48.48 ps
  ldpc_decoder PASS clock slew SS func: 7781 clock pins on 750 nets, worst clkbuf_0__16670_/A 46.17 ps

The top's sinks now arrive at 525 to 559 ps and the slices' at 533 to 575 ps; the far clock gate's
registers at 563.1 ps in u_slice0 and the SRAM of the first build's miss at 539.9 ps. Flat setup at
SS was +51.0 ps and hold +37.5 ps.

Sign-off
--------

``make signoff`` on the build of commit 616a0cc (``signoff run signoff/ldpc_slice_1v2.toml -j 6
--record``, then ``signoff run signoff/ldpc_decoder_1v4.toml -j 8 --record``, then ``make
spares-checks``), 15:08 to about 17:55 UTC on 2026-12-24::

  SIGNOFF PASS ldpc_slice-1v2: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS ldpc_decoder-1v4: 31 passed; not applicable: antenna, faults, record

The runs renewed the rows of both configurations in runs/signoff.csv.

=============================== ======================== ========================
figure                          ldpc_slice-1v2           ldpc_decoder-1v4
=============================== ======================== ========================
setup SS / TT / FF (ps)         +24.4 / +102.5 / +134.7  +54.3 / +229.3 / +291.7
hold, worst corner (ps)         +14.1 (FF)               +13.7 (FF)
register clock pin slew, TT     25.3 ps                  18.6 ps
port skew at SS                 13.4 ps of 50            14.1 ps of 50
frozen, goals                   pass; 514 cells, 195     pass; 896 cells, 309
                                rerouted nets of 318     rerouted nets of 564
static IR drop                  0.26%                    1.67%
=============================== ======================== ========================

The slice's worst setup path at SS runs from scan_in[1] to u_group2.p3_flip[6]$_DFF_P_/SI, the
top's from pay_ready to u_output_packer.read_word[2]; the top's worst hold at FF is
u_parity_store.ring[3][541] to parity[397]'s scan input.

Own checks on these runs (``make spares-checks``; the flat and clock slew checks also ran on
their own beforehand on the same runs, with the same figures):

* check-clock passed at SS and FF: insertion 575.4 ps at SS (u_slice0/g_inverse[4].p1_parity[32])
  and 345.2 ps at FF; skew 49.3 and 36.2 ps; slice pins 238.5 to 241.5 ps at SS. Each slice's
  sinks spread over 39.4 ps at SS.
* check-flat-slack passed: setup +51.0 ps at SS and +291.9 ps at FF, hold +37.5 and +13.7 ps.
* check-clock-slew passed at SS, TT and FF in both modes: worst at SS clkbuf_0__07737_/A 48.48 ps
  in the slice and clkbuf_0__16670_/A 46.17 ps at the top; at TT 41.00 and 40.70 ps, at FF 39.59
  and 39.37 ps.
* The rest of ``make spares-checks`` passed ("checks passed"): reset simulations, the core reset
  at a serving edge, scan shift of every chain (21 chains at the top, 6,072 bits compared), SLVT
  share (0% at both levels), floorplan targets (slice 52.8%, channels 10.8 to 11.7 um) and the IR
  sum (0.26% + 1.67% = 1.93%, limit 3.0%).

These layouts therefore meet the clock slew limit and the insertion target together, with SIGNOFF
PASS at both levels and every own check passed on one run. They are not yet a release: ``make
release`` from a clean checkout has not been run on this commit.
