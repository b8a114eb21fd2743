Release 1.4 top
===============

Release 1.4 mends the counter read at a core reset (plan of record, sections Resets and Release
1.4; design review R45) and has the registers and port behaviour of 1.3. ``make signoff`` applies
the patches of eco/1.1, eco/1.3 and eco/1.4 to a copy of the sources (build/v14/tree), lays the top
out from that RTL with its own flow on the 1.2 slice's views, puts the spare pool into the layout
and signs off the 1.2 slice and the 1.4 top. The layout figures below are from the build of commit
2fa4af1 (final DEF SHA-256 3ce0779c... with the spares, 9f1713d6... before them), which sign-off
run 2 read. From commit bf59094 the spare stage holds the released wires (section Spare cells); the
build of that commit wrote the same layout before the spares (9f1713d6...) and the final DEF
b0cde36c..., which sign-off run 3 read. The 1.3 figures come from a build of commit d5f83de, whose final DEF has the released
sum 93b109d4....

Layouts
-------

Four layouts were built, each from the RTL to the spare stage in about eight minutes. The first
two took the reset's copy from the core reset synchronizer's first stage, which keeps its release
at the same edge as the synchronizer's output. Sign-off's crossings check then failed::

  fail reset/rst_core_n: rst_core_n to u_core_reset_sync.meta_n: stage 1 of 2
  (u_core_reset_sync.meta_n) must feed one flip-flop of its own clock and nothing else, and feeds
  core_copy_n, u_core_reset_sync.sync_n

The copy now takes the synchronizer's output and releases one edge later, and the acknowledge waits
for it as serve does, so the hold register and the acknowledge still change at the same edge. The
third layout then failed crossings on rst_apb_n reaching prdata, pslverr and respond. Synthesis had
merged the APB domain's scan bypass into each register's logic as an OA21 whose OR input is the
inverted scan_mode, and the check does not take that input's constant as blocking the reset. In
the 1.3 synthesis the same term was an AO21 with scan_mode on an AND input. The two AND terms of the
bypass are now kept wires, each one gate whose output is 0 in function mode, and the fourth layout
passed crossings.

=================================== ========= ========= ========== ========= =========== =========
layout                              setup SS  hold FF   spare and  crossings  sign-off   DEF
                                    (flow)    (flow)    tie cells
=================================== ========= ========= ========== ========= =========== =========
1: copy of the first stage          +52.0     +13.8     833        not run   not run     not kept
2: as 1, stager's write stage too   +34.8     +14.4     909        fail      run 1, stop not kept
3: copy of the output, acknowledge  +37.3     +14.6     849        fail      not run     not kept
4: as 3, bypass terms kept          +51.0     +13.8     878        pass      run 2       3ce0779c
=================================== ========= ========= ========== ========= =========== =========

Setup and hold are in ps, at the end of the spare stage. The crossings column of layouts 3 and 4 is
``signoff run --only crossings``.

Core reset at a serving edge
----------------------------

``make check-counter-reset`` writes the routed top's delays at SS from its final database and
parasitics, and simulates it with the slices as RTL. The testbench makes FRAMING_ERRORS count to
0x100, reads it, so that the hold register holds 0x100, counts on to 0x1FF and reads it again. A
short core reset, low for 2.2 core_clk cycles, falls at offsets from the apb_clk edge that raises
the request: every 100 ps from 0 to 6,000 ps, and every 2 ps where the read's outcome changes. The
read must return 0x1FF, or end with pslverr and 0, or return 0 (the count since the release). Then
200 short resets fall every 5 ps across a core_clk cycle while a frame's beats are offered. The
simulator's timing checks report any register whose setup or hold window a signal reaches, and
the check fails on one of the registers without reset: the hold register, answered, and the LLR
stager's write stage with its clock gate.

================================= ============================= ==============================
                                  1.3 layout (93b109d4)         1.4 layout (3ce0779c)
================================= ============================= ==============================
reads: before / error / since     108 / 21 / 30 of 159          107 / 31 / 21 of 159
outcome not allowed               0                             0
reports: hold register flops      19                            0
reports: answered                 20                            0
reports: write stage clock gate   8                             0
result                            FAIL                          PASS
================================= ============================= ==============================

The reports rows count the simulator's setup and hold reports on those registers after the sweep
starts.

On the 1.3 layout no read returned a mixture, also at 1 ps steps (160 reads). Relative to its
clock, the reset's change reaches answered's D about 13 ps earlier than the hold flops' D, which
see the serve term within 1 ps of each other, so in simulation answered is set only where every
hold bit loads. A flop whose setup window the reset reaches may take either value or go
metastable, and that is what the check fails on. Other registers' windows are reached on both
layouts (the counters, the packer's payload port, the reset synchronizers and the reset's copy);
each of them has a reset that the next edge applies, or is a synchronizer stage.

Clock layers
------------

The clock layer report now traces every clock of the level. On the 1.4 top core_clk has 175 upper
nets and apb_clk 7, and neither has a wire below M6 beyond the 1 um allowed into a pin. The same
script on the 1.3 layout gives 129 and 6 upper nets, also with none, so the earlier releases met
the rule for apb_clk as well, though their reports did not show it.

Spare cells
-----------

The spare stage put 762 spares (696 gates and 66 flops) and 116 tie cells in 58 groups into the
layout's free sites (84.1 um2, utilization 80.32% to 80.36%), with every other cell locked, and
sign-off's frozen check kept placement, clock tree and logic with the 66 spare flops as the only new
sinks.

======================= ======= ================= =============
unit                    cells   any gate (um)     spare flop (um)
======================= ======= ================= =============
counters                710     8.8 to 10.3       13.3
APB, resets             191     14.2 to 15.3      260.7
controller              1,012   8.9 to 10.8       9.7
LLR stager              2,564   26.7 to 28.4      36.3
output packer           1,786   18.5 to 19.7      27.1
parity store            7,233   21.8 to 22.9      31.5
======================= ======= ================= =============

Up to commit 2fa4af1 the stage routed the tie nets and joined leaves among the released wires, and
the router moved 452 neighbouring nets out of their way, each within 4.4 um of a spare or tie cell
(634 rewired nets in all). From commit bf59094 the stage holds every other routed signal net at the
top: the net's wire is taken off and kept, and the net carries the same shapes as fixed wiring while
the 182 changed nets are routed (flow/spares/held_wires.tcl). The 597 held nets with a shape over a
new cell's M1 or M2 pins are let go first, since the router could not reach those pins past them.
The first route then left four violations, corner spacing and end-of-line spacing on M2 at two
spare flops against the held nets net34501 and net23069; both were let go, and the second route
left none. All 61,227 kept wires went back to their nets unchanged, and a check of the whole routing
found no violation. The spare stage took 50 s.

=================================== ======================= =======================
spare stage at the top              commit 2fa4af1          commit bf59094
=================================== ======================= =======================
wires held                          none                    61,826, 597 let go
                                                            before the route, 2 after
tie nets / nets with new pins       116 / 66                116 / 66
rewired neighbours                  452                     159
nets_rerouted (bound 546)           634                     341
farthest rewired neighbour          4.4 um                  11.6 um
setup SS / TT / FF (flow)           +51.0 / +236.2 / +295.5 +51.0 / +236.1 / +294.7
hold FF / SS (flow)                 +13.8 / +42.5           +13.8 / +42.3
final DEF                           3ce0779c...             b0cde36c...
=================================== ======================= =======================

Timing is in ps, the flow's after the stage. The neighbours that the new stage rewires are the
nets that it lets go, so they lie farther out: a let-go net is any held net over a new cell's pin
area, which the router may then move anywhere along its route.

The stage's closing check, a check-only route whose report must be empty, was run on its own on the
stage's database of the build of bf59094: it found no violation. On the same database with one
bad input, a fixed 10 um M3 strip of net34501 laid across its neighbours' wires, it reported 90
violations (86 shorts among them) and stopped with the stage's error. This was a run by hand on
that database and is not part of CI.

Sign-off
--------

Run 1, on layout 2 with ``--record``, failed crossings (above) and was stopped there. Run 2, on
layout 4 with ``--record``, passed 30 checks and failed goals alone::

  FAIL  goals        8 of 9 items passed, 0 s
          fail nets_rerouted: 634 (at most 546)
  SIGNOFF FAIL ldpc_decoder-1v4 (not signed off): 30 passed; failed: goals; not applicable: antenna, faults, record

The bound is the plan's three rewired nets for each of the 116 tie nets and 66 joined clock leaves
(plan of record, section Spare cells, Checks). The spare report splits the 634: 116 new tie nets, 66
nets with new pins and 452 neighbours. The factor of the spare plan was then raised to five (910 at
the top, 530 in the slice), and the first build of release 1.4 signed off against that bound
(runs/release.rst). The factor is three again from commit 9435145. The build of that commit, before
any change to the stage, wrote the same final DEF as run 2's (3ce0779c...), and the sign-off
configuration at the restored bound, run with ``--only goals,frozen`` on it, fails::

  PASS  frozen       8 of 8 items passed, 167 s
  FAIL  goals        5 of 9 items passed, 0 s
          fail nets_rerouted: 634 (at most 546)
  SIGNOFF FAIL ldpc_decoder-1v4 (not signed off): 1 passed; failed: goals; not run: lock, ...

The three other goal items of that partial run were errors, since it measured no bench or die area
figure.

Run 2 wrote the 15 figure rows of ldpc_decoder-1v4 to runs/signoff.csv.

Run 3, on the build of commit bf59094 with ``make signoff`` (``--record``, -j 6 on the slice and
-j 8 on the top), gave ``SIGNOFF PASS`` at both levels::

  SIGNOFF PASS ldpc_slice-1v2: 30 passed; not applicable: antenna, levels, faults, record
  PASS  frozen       8 of 8 items passed, 252 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS ldpc_decoder-1v4: 31 passed; not applicable: antenna, faults, record

The top's goal items in its report.json read ``nets_rerouted: 341 (at most 546)``,
``cells_added/min`` and ``/max: 878``, and 0 cells removed, moved and resized.

The slice's run read the same final DEF as its earlier releases (01688466...) and its goals passed
with 197 rewired nets of 318. Run 3 renewed the top's rows in runs/signoff.csv; four of them moved
in their last digits (setup slack 45.905 to 45.964 ps, wire 853,854 to 853,831 um) and the slice's
rows are unchanged.

=========================== ================================ ================================
figure                      run 2 (3ce0779c)                 run 3 (b0cde36c)
=========================== ================================ ================================
setup SS / TT / FF          +45.9 / +237.7 / +295.8 ps       +46.0 / +237.7 / +295.8 ps
                            (SS: parity store to u_slice3    (the same path)
                            par_in)
hold                        +13.3 ps at FF, LLR stager write +13.3 ps, the same path
                            stage to an LLR SRAM's wd_in
clock slew                  17.5 ps of 50 at TT              17.5 ps
port skew                   9.8 ps of 50 (core_clk), 1.5 ps  9.8 ps, 1.6 ps
                            (apb_clk), at SS
worst slew, capacitance     86.7 ps of 100, 4.4 fF of 23.0   86.7 ps, 4.3 fF
static IR drop              1.674% of 2% (VSS), 1.647% (VDD) 1.674%, 1.647%
power (workload, TT)        344.1 mW                         344.1 mW
wire                        853,850 um                       853,831 um
=========================== ================================ ================================

Own checks
----------

``make spares-checks`` on the build of commit bf59094, with sign-off run 3's netlists and
parasitics, passed every check (on the build of 2fa4af1 with run 2's, flat setup was +44.1 / +295.7
ps and the insertion at SS 586.1 ps, with the other figures the same). On both builds the core reset
sweep gave 107 / 31 / 21 of 159 reads and no report on the watched registers:

============================ ========================================== ======================
check                        measured                                   limit
============================ ========================================== ======================
reset simulation             27 control outputs known, RTL and netlist  no unknown
core reset at serving edge   pass (section above)                       no register window
scan shift                   21 chains, 6,072 bits; 222 flops off chain spares and synchronizers
flat timing SS / FF          setup +44.2 / +295.6 ps, hold +37.5 /      WNS >= 0
                             +13.6 ps
insertion SS / FF            586.0 / 360.7 ps                           595 ps
slice clock pins at SS       240.3 to 243.1 ps                          250 ps
skew SS / FF                 64.0 / 48.3 ps                             100 ps
SLVT share                   0% at both levels                          25%
channels                     10.8 to 11.7 um                            12 um
IR sum                       0.26% + 1.67% = 1.93%                      3.0%
============================ ========================================== ======================

Not run
-------

* The core reset at a serving edge runs at SS only.
