Release 1.3 metal-only change
=============================

Release 1.3 adds the error flag STATUS[2] and moves ID to 0x4C44_0102 (interface, sections
Revisions and STATUS) on the 1.2 top, in metal only (plan of record, section Release 1.3). ``make
eco13`` synthesizes the 1.3 tree, reads the functional patch from the layout tool's netlist update
of a copy of the 1.2 top (tools/README.rst), synthesizes it onto the spare kinds alone, maps each
gate onto the nearest free spare of its kind, and runs flow/eco13/eco13.tcl on the 1.2 top's final
database: pins cut and joined, the wires of every changed net removed, those nets routed again on
M2 to M7. No cell was added, moved, resized or removed, fill included. The figures below are from
the build of commit 361692c (final DEF SHA-256 37040768...), which sign-off run 3 below read.
The tables were written by ``make eco13-report`` (scripts/eco13_report.py).

The change is not signed off. Sign-off passed every check of this layout but two: electrical,
which the patch's long, weakly driven wires break, and levels, which failed only because the
slice's GDS had been merged again after the slice's own run (the GDS carries a time stamp). Three
further mappings with spare repeaters did not bring the slew within the limit (section Slew, below),
so the miss stands on the pending list with its cause, and the fix needs base-layer changes.

A first layout of the same patch placed the NOR2 that reads apb_paddr[1] at x = 131 um, 130 um
from the pin, at the centre of its other nets. The top's view then gave apb_paddr[1] 17.5 fF of
input load, against 0.68 fF in 1.2. The mapping now counts an input port six times at its readers,
which put that gate 2 um from its target beside the pin (1.45 fF). That layout's sign-off run
(run 1) was stopped after its frozen and bench checks passed, and run 2, on the final layout, was
stopped to start again with the figures recorded (run 3).

Patch
-----

The netlist update reported the 1.3 synthesis as 7 new gates, one signal mended by a few gates and
4 moved gate inputs, besides the scan structure that the synthesized netlist lacks. The mapping
script keeps the function and leaves the scan structure out, and fails on any difference of
another kind.

Gates of the patch before mapping:

=============================== =====
cell                            count
=============================== =====
AND2x2_ASAP7_75t_L              1
AOI211xp5_ASAP7_75t_R           1
AOI21xp33_ASAP7_75t_R           1
INVxp33_ASAP7_75t_R             2
NOR2xp33_ASAP7_75t_R            1
NOR4xp25_ASAP7_75t_L            1
NOR4xp25_ASAP7_75t_R            1
OAI322xp33_ASAP7_75t_R          1
OAI331xp33_ASAP7_75t_R          1
OR2x2_ASAP7_75t_R               1
register (DFFHQNx1_ASAP7_75t_R) 1
=============================== =====

Scan differences left out: 6193 flop kind changes, 0 scan pins, 16 scan port nets, 5 scan_out ties, 2230 cells that the update removed.

Pins of released cells that moved to other nets:

========== === ========== ============
instance   pin from       to
========== === ========== ============
eco1_g_102 A1  eco1_n_101 eco_net51108
eco1_g_160 B   net50726   eco1_n_85
eco1_g_220 Y   eco1_n_221 eco_net
========== === ========== ============

One released output was cut, because a patch gate now drives its net: eco1_g_162/Y.

Spares
------

The 11 gates became 21 spare gates of four kinds, and the register took spare_g006_ff_1, the one
spare flop on an apb_clk leaf. The pool of the top after the change:

===== ==== ==== ====
kind  used pool left
===== ==== ==== ====
ao22  0    66   66
buf   0    66   66
inv   4    132  128
nand2 7    132  125
nor2  6    132  126
oai21 2    66   64
oai22 2    66   64
xnor2 0    66   66
xor2  0    66   66
ff    1    68   67
===== ==== ==== ====

Wires
-----

Each gate's distance from its target (the centre of the released pins that its nets reach) to its
spare, and the routed wire that its output net gained, in um. The address decode of the patch sits
at the west end beside the APB pins, and its result runs about 200 um east to the APB registers
under the slices, which apb_clk's 10 ns period affords.

================== ===== ========== ======== ==========
spare              kind  output net distance added wire
================== ===== ========== ======== ==========
spare_g000_nand2_0 nand2 eco13_n_7  9.4      27.2
spare_g001_inv_0   inv   eco13_n_19 1.2      1.4
spare_g001_inv_1   inv   eco13_n_15 20.5     0.5
spare_g001_nand2_0 nand2 eco13_n_11 22.4     44.2
spare_g001_nand2_1 nand2 eco1_n_221 42.2     10.6
spare_g001_nor2_0  nor2  eco13_n_3  4.6      92.5
spare_g001_nor2_1  nor2  eco1_n_163 3.2      -2.5
spare_g001_oai21_0 oai21 eco13_n_20 2.6      2.1
spare_g001_oai22_0 oai22 eco13_n_18 17.4     3.0
spare_g002_inv_1   inv   eco13_n_16 20.9     28.0
spare_g019_nor2_0  nor2  eco13_n_6  0.9      27.2
spare_g019_nor2_1  nor2  eco13_n_8  2.2      209.4
spare_g021_nor2_0  nor2  eco13_n_5  0.3      83.0
spare_g022_nand2_1 nand2 eco13_n_10 0.2      84.9
spare_g022_nor2_1  nor2  eco13_n_2  8.0      83.9
spare_g022_oai22_0 oai22 eco13_n_9  10.3     0.1
spare_g024_inv_1   inv   eco13_n_0  23.6     151.1
spare_g024_nand2_0 nand2 eco13_n_4  3.4      91.8
spare_g025_nand2_0 nand2 eco13_n_12 20.4     0.9
spare_g025_nand2_1 nand2 eco13_n_13 6.0      0.4
spare_g025_oai21_0 oai21 eco13_n_14 22.1     44.1
spare_g006_ff_1    ff    eco13_n_1  0.0      237.7
================== ===== ========== ======== ==========

Nets whose pins changed: 62, wire 614.3 um before and 2561.0 um after (+1946.7 um).

Timing in the stage
-------------------

The stage times the released paths on the 1.2 parasitics before the change and on its own
extraction after, each corner with its own role's derates, as the flow does. The patch endpoints
are the D pins of prdata[0] to prdata[2] and of the flag, the flag's SI and the SI of the link after
it. Slack in ps:

========================================= ====== =====
path                                      before after
========================================= ====== =====
setup SS                                  28.9   28.9
hold FF                                   12.3   12.2
hold SS                                   35.4   35.4
setup FF                                  282.7  282.7
patch endpoints, setup SS                 664.8  535.1
patch endpoints, hold FF                  50.9   36.6
chain 20 prdata[4] to prdata[30], hold FF 12.3   12.2
========================================= ====== =====

The chain 20 path that 1.2 left at +11.8 ps in sign-off (prdata[4] to prdata[30] at FF) reads 12.2
ps in the flow after the change, 0.1 ps less than before. Its capture leaf, clknet_leaf_2_apb_clk,
already clocked spare_g006_ff_1 in 1.2, so the flag added no clock pin and no wire to it.

Chain 20
--------

The flag joined chain 20 between u_apb_regs.clear[4] and u_apb_regs.request, which added 2.8 um
of wire: its SI takes clear[4]'s QN, request's SI moved to the flag's QN, and its SE joined
request's scan enable branch (net23552). The chain holds 55 flops, and scan_out[20] now has parity
1. The scan shift simulation of all 21 chains on the 1.3 netlist with the new chain record passed
(6,073 bits compared).

Masks
-----

``make eco13-masks`` compares the 1.2 and 1.3 top GDS layer by layer (scripts/mask_compare.py):
the top's instances by cell, place and orientation, each cell's definition, and the top cell's own
shapes by XOR. 301 via instances went and 669 came, and no cell definition differs:

::

    layer      gds       top shapes  top shapes  instances    changed  verdict
                                old         new    changed     shapes
    layer      gds       top shapes  top shapes  instances    changed  verdict
                                old         new    changed     shapes
    M1         19/0            5177        5177        189        189  changed within 0.05 um of V1 changes, allowed
    M2         20/0          148223      148261        490        249  changed, allowed
    V1         21/0               0           0        189        189  changed, allowed
    V2         25/0               0           0        301        301  changed, allowed
    M3         30/0          165173      165251        465        233  changed, allowed
    V3         35/0               0           0        164        164  changed, allowed
    M4         40/0           72886       72974        282        139  changed, allowed
    V4         45/0               0           0        118        118  changed, allowed
    M5         50/0           81415       81556        222        112  changed, allowed
    V5         55/0               0           0        104        104  changed, allowed
    M6         60/0           35977       36055        198         98  changed, allowed
    V6         65/0               0           0         94         94  changed, allowed
    M7         70/0           13282       13321         94         47  changed, allowed
    mask comparison: PASS

Every other layer, from the cells' base layers to M9, is the same. The same comparison of the 1.1
top against the 1.2 top (``make eco13-mask-test``) fails, as it must: the spares of 1.2 changed
GATE, V0, M1 and every base layer, and the slice's definition.

Function
--------

The 1.3 tree (eco/1.1 and eco/1.3 patches on a copy of the sources) adds two bench cases written
from the interface text: error_flag (every kind of error response, two STATUS reads after each,
accesses without error between, a write to STATUS, reads of 0x009 to 0x00B, ID 0x4C44_0102,
errors while the core is in reset, 400 random accesses) and error_reset (APB resets in traffic
with an access held through them and an access in the first cycle after the release, core resets
that keep the flag and counter reads that they end). A bus-side model of the flag checks every
STATUS read of every run. On the 1.1 RTL the new cases failed (ID read 0x4C44_0101, STATUS[2] read
0 after errors); on the 1.3 RTL all twelve runs pass.

In run 3 the whole design's coverage was 100% of lines (438 of 438) and 98.9% of branches (179 of
181), and its mutant draws caught 29 of 30 and 19 of 20. The draws of ldpc_apb_regs alone
(signoff/ldpc_decoder_1v3_apb.toml, every other module kept as written) caught 29 of 30 and 17 of
20; the four survivors need an illegal APB sequence or change nothing that the interface pins
down, and are listed in tb/pending. Two branches are not reached: ldpc_apb_regs line 114 (a
response ready while penable is low, which legal APB never gives) and one condition in
ldpc_counters.

Sign-off
--------

Run 3 of ldpc_decoder-1v3 (``signoff run signoff/ldpc_decoder_1v3.toml -j 8 --record``, 54 min)
on the layout above, against release 1.2's run of the top:

=============================== =================== ===================
figure                          1.2 (run 1)         1.3 (run 3)
=============================== =================== ===================
setup SS / TT / FF (ps)         +32.4 / +224.5 /    +32.4 / +224.5 /
                                +285.6              +285.5
hold (ps)                       +11.8               +11.7
worst hold path                 prdata[4] to        the same, at FF
                                prdata[30] SI
clock slew (ps, of 50)          40.4                40.6
IR drop, top (%)                1.674               1.057 (see below)
nets_rerouted (bound)           311 (600)           67 (186)
cells added, removed, moved,    992, 0, 0, 0        0, 0, 0, 0
resized
=============================== =================== ===================

Passed: frozen (base_layers, ports, pins, pin_order, outline, clock_tree, V7 to M9 unchanged),
goals, equiv and rtl against the 1.3 synthesis and tree, crossings, bench, coverage, mutants,
gatesim, structure, slack, clocks, DRC, LVS, routing, IR and the rest, 29 checks in all. Failed:

::

    FAIL  electrical   0 of 13 items passed
            fail slew/func/SS: 55 pins over; worst spare_g022_nor2_1/A 1.261 ns (at most 0.1)
            fail capacitance/func/SS: 3 pins over; worst eco1_g_94/Y 27.49 fF (at most 23.04)
    FAIL  levels       0 of 1 items passed
            ldpc_slice: no run of its own has judged this GDS
    SIGNOFF FAIL ldpc_decoder-1v3 (not signed off): 29 passed; failed: electrical, levels

The slice's run in that build folder had judged an earlier merge of the same slice DEF, so levels
failed, and the top's power took the slices from their views instead of that run: 78.9 mW against
344.0 mW in 1.2, with the top's own cells equal to 1.2's within 0.01 mW. The IR drop (1.057%
against 1.674%) follows that power. Neither figure of this run is recorded. The clean build of
the same 1.3 sources (commit 26efea9 on an earlier machine, not kept in this history) (runs/release.rst, section Release 1.3) ran sign-off on the same layout with the
slice's own run of the same build: 30 checks passed, levels included, electrical stayed open, and
it recorded 344.0 mW and 1.674% of IR drop at the top, as in 1.2.

Slew
----

The patch joins the address decode at the west end, beside the APB pins (apb_paddr[1:0], and the
1.1 decode nets eco1_n_11 and eco1_n_95 at x = 6 and 14 um), with the flag and pslverr at the APB
registers, 370 um east. The netlist update's patch has two such crossings at least, whatever the
mapping, because the flag's next state needs the exact address (apb_paddr[1:0] included) and the
registered response together. The released design crosses with BUFx3 repeaters every 48 to 72 um;
the pool has BUFx2 and weaker cells, one group every 30 to 71 um along the channel (x = 4, 30, 66,
112, 140, 211, 263, 295, 344 and 386 um). We tried three repeater mappings on top of the first,
each a stage run of its own in build/eco13b (the mapping code is runs/eco13_repeaters.diff, against
scripts/eco13_patch.py):

=========================================== ========= ====== ================= ===============
mapping                                     repeaters nets   pins over 85 ps   worst slew (ps)
                                                             in the flow       at SS
=========================================== ========= ====== ================= ===============
1: gates at the centre of their pins, no    0         62     60                1,206
repeaters (the layout above)
2: BUF or INV-pair repeaters every 60 um    58        151    84                683
3: every spare kind as a repeater (BUF,     46        117    113               318
XNOR2, INV, XOR2, NAND2 and NOR2 with
joined inputs), gates at the median of
their pins, hops up to 70 um
4: as 3, with BUF and INV first and the     47        121    61                393
released design's buffered copies read
where nearer, hops up to 50 um
=========================================== ========= ====== ================= ===============

Mapping 2 used up the channel's buffers and inverters and fell back to hops of up to 390 um.
Mapping 3 kept every hop within 70 um, but a NOR2xp33 or INVx1 at SS gives 200 to 300 ps of slew
over 50 to 70 um. Mapping 4 also cost 71.5 ps of setup at SS, because a released core_clk net's
buffered copy took the patch's load. None meets the limit of 100 ps at SS, so the layout of
mapping 1, which uses the fewest spares (22) and reroutes the fewest nets, is the candidate, and
the miss is on the pending list (tb/pending).

Mapping 4's stage also shows what one hop can carry at SS (slew at the next input, in the flow):

============================ ============================ ==============================
driver                       hop                          slew at SS
============================ ============================ ==============================
BUFx2 (spare BUF)            30 to 65 um                  under 85 ps
BUFx2                        73 um                        101 ps
INVx1 (spare INV)            26 to 35 um                  under 85 ps
INVx1                        45 to 52 um                  86 to 107 ps
INVx1                        65 to 70 um                  111 to 130 ps
XNOR2xp5, XOR2xp5            23 to 33 um                  110 to 145 ps
============================ ============================ ==============================

Only a chain of BUFs therefore crosses the channel's widest gap, 71 um between spare_g065 and
spare_g022, within the limit, and each group has one BUF, so one crossing at most can be clean. The
netlist update's patch needs two: the flag's next state reads two address terms of the west end
(eco1_n_11 and a decode of apb_paddr[1:0]) beside the registered response at the APB registers, and
no choice of side for its gates brings that below two wires. A hand-written patch does not
escape that either. apb_penable is read only at the west end, where eco1_n_11 is the NAND2 of it
and a copy of respond, so the access's completing edge is known only there, and pslverr and the
flag are known only at the east end. The flag's next state takes three values (set, clear, keep),
which needs two wires east, or the flag's state west and its next state east, and no spare flop
lies within 384 um of the west end.

The fix needs base-layer changes. Either repeaters of BUFx4 or stronger every 35 um along the
south channel from x = 30 to 380 um (about ten cells, in the free sites of the channel) in an
all-layer release, after which the metal-only patch of mapping 4 would route through them, or the
1.3 change made as an all-layer ECO like release 1.1, whose copied cells are sized by repair.
