Release 1.3 metal-only change
=============================

Release 1.3 adds the error flag STATUS[2] and moves ID to 0x4C44_0102 (interface, sections
Revisions and STATUS) on the 1.2 top, in metal only (plan of record, section Release 1.3). ``make
eco13`` synthesizes the 1.3 tree, runs the layout tool's netlist update on a copy of the 1.2 top
and keeps the patch that it finds in the record (tools/README.rst), checks the gate-level patch
written by hand on the spares (eco/1.3/patch.v) against the released netlist, and runs
flow/eco13/eco13.tcl on the 1.2 top's final database: pins cut and joined, the wires of every
changed net removed, those nets routed again on M2 to M7. No cell was added, moved, resized or
removed, fill included. The figures below are from the build of commit a23cd64 (final DEF SHA-256
93b109d4...), which the sign-off runs below read. The tables were written by ``make eco13-report``
(scripts/eco13_report.py).

The netlist update's patch reads the address decode and apb_penable at the west end of the south
channel, 370 um from the APB registers. Four mappings of it onto the spares broke the slew limit
(section Mappings). The patch that stands was written by hand at gate level from the RTL
difference, over released nets that already reach the APB registers, and it meets every limit.

Mappings
--------

=============================================== ========= ====== ================= ===============
mapping                                         repeaters nets   pins over 85 ps   worst slew (ps)
                                                                 in the flow       at SS, flow
=============================================== ========= ====== ================= ===============
1: the update's patch, synthesized onto the     0         62     57                1,206
spare kinds, gates at the centre of their pins
2: as 1, with BUF or INV-pair repeaters every   58        151    84                683
60 um
3: as 1, every spare kind as a repeater, hops   46        117    113               318
up to 70 um
4: as 3, BUF and INV first, hops up to 50 um    47        121    61                393
5: by hand over nets at the APB registers       0         43     3 (one released  87.2
(eco/1.3/patch.v)                                                NOR2xp33 output)
=============================================== ========= ====== ================= ===============

Mapping 1 is the layout that the first 1.3 record signed off with its slew and capacitance open
(55 pins over 100 ps at SS in sign-off, worst 1.26 ns at spare_g022_nor2_1/A); a clean build of
commit 9d3309f on this machine rebuilt it with the same final DEF (SHA-256 37040768...) and the
same flow figures. Mappings
2 to 4 were stage runs of their own on an earlier machine (their code is runs/eco13_repeaters.diff,
against scripts/eco13_patch.py as it was then). A hop of the south channel's spare groups (one
every 30 to 71 um, x = 4 to 386 um) is more than a spare BUFx2 or INVx1 drives within the limit,
and that patch needs two such crossings.

Mapping 5 crosses nothing. At the APB registers the released design already has:

* the completing edge, since respond's next state is rst_n && !penable while respond is 1: an
  access completes where respond is 1 and its next state 0, so the flag reads apb_penable
  through it;
* the decode: !bad_access (a NOR2xp33 beside respond), the ID read term that prdata's ID bits
  use, word != 2 on its way to prdata[1], and !mapped, which for a read of word 2 is the alignment;
* respond, pslverr, pwrite and rst_n (with its scan_mode bypass) in buffered copies.

While ID is loaded, prdata[0]'s released next state is 1 and prdata[1]'s is 0, and while STATUS
is loaded prdata[2]'s is 0, so each moved D pin takes an XOR or an OR of the released next state
with the load. The gates are named after the spares that they take: the prdata logic and every
reader of a weak released driver in group g001, beside the APB registers; the flag's next state in
g002, between them and the flag's flop; and a buffer of g006 beside the flop, which carries the
flag's QN back. Every wire of more than 10 um starts at a BUFx2, an INVx1 or a buffer of the
released design. The first layout of mapping 5 read the APB reset synchronizer's output without
its scan_mode bypass; sign-off's equiv and rtl checks (run 4, below) found the flag's next state
different with scan_mode at 1, and the patch now reads the reset net that carries the bypass.

Patch
-----

The netlist update reported the 1.3 synthesis as 7 new gates, one signal mended by a few gates and
4 moved gate inputs, besides the scan structure that the synthesized netlist lacks. Its patch,
which the record keeps and which is not mapped:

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

Scan differences left out: 6193 flop kind changes, 0 scan pins, 16 scan port nets, 5 scan_out
ties, 2230 cells that the update removed. It reads apb_paddr[1:0], the decode nets eco1_n_11 and
eco1_n_95 at x = 6 and 14 um, and net168 (pwrite) at the west end.

The hand-written patch has 21 gates and reads 15 released nets: _18965_, _19371_, _19501_,
eco1_n_103, eco1_n_165, eco1_n_221, eco1_n_303, net172, net27669, net43850, net50474, net50577,
net50586 and net785, all within 30 um of the APB registers at x = 378 to 391 um, and the flag's
QN. Released pins that it moves:

============================== === ========== =========
instance                       pin from       to
============================== === ========== =========
u_apb_regs.prdata[0]$_DFFE_PP_ D   eco1_n_103 prdata0_d
u_apb_regs.prdata[1]$_DFFE_PP_ D   eco1_n_165 prdata1_d
u_apb_regs.prdata[2]$_DFFE_PP_ D   eco1_n_221 prdata2_d
============================== === ========== =========

No released output was cut.

Spares
------

The 21 gates took spares of nine kinds in groups g001, g002 and g006, and the register took
spare_g006_ff_1, the one spare flop on an apb_clk leaf. The pool of the top after the change:

===== ==== ==== ====
kind  used pool left
===== ==== ==== ====
ao22  2    66   64
buf   3    66   63
inv   3    132  129
nand2 4    132  128
nor2  4    132  128
oai21 2    66   64
oai22 1    66   65
xnor2 1    66   65
xor2  1    66   65
ff    1    68   67
===== ==== ==== ====

Wires
-----

Each gate's distance from its target (the centre of the released pins that its nets reach, which
the placement by hand does not follow) to its spare, and the routed wire that its output net
gained, in um:

================== ===== ========== ======== ==========
spare              kind  output net distance added wire
================== ===== ========== ======== ==========
spare_g001_ao22_0  ao22  eco13_n_6  9.4      3.5
spare_g001_buf_0   buf   eco13_n_13 3.6      24.7
spare_g001_inv_0   inv   eco13_n_3  0.6      3.8
spare_g001_inv_1   inv   eco13_n_12 11.2     23.1
spare_g001_nand2_0 nand2 eco13_n_2  15.4     0.3
spare_g001_nand2_1 nand2 eco13_n_4  12.9     3.1
spare_g001_nor2_0  nor2  eco13_n_7  15.9     0.5
spare_g001_nor2_1  nor2  eco13_n_10 7.6      0.3
spare_g001_oai21_0 oai21 eco13_n_8  1.1      0.1
spare_g001_xnor2_0 xnor2 eco13_n_5  0.8      2.4
spare_g001_xor2_0  xor2  eco13_n_11 6.4      9.0
spare_g002_ao22_0  ao22  eco13_n_17 41.2     2.2
spare_g002_buf_0   buf   eco13_n_0  11.9     33.1
spare_g002_inv_0   inv   eco13_n_18 0.8      0.7
spare_g002_nand2_0 nand2 eco13_n_16 1.0      0.7
spare_g002_nand2_1 nand2 eco13_n_19 1.6      2.5
spare_g002_nor2_0  nor2  eco13_n_14 29.2     2.7
spare_g002_nor2_1  nor2  eco13_n_15 26.8     0.8
spare_g002_oai21_0 oai21 eco13_n_20 27.9     1.1
spare_g002_oai22_0 oai22 eco13_n_21 0.1      1.4
spare_g006_buf_0   buf   eco13_n_9  20.9     58.4
spare_g006_ff_1    ff    eco13_n_1  0.0      15.5
================== ===== ========== ======== ==========

Nets whose pins changed: 43, wire 414.8 um before and 834.4 um after (+419.7 um), against +1946.7
um for mapping 1. The longest new wires are the flag's QN buffer (58 um, BUFx2) and its next state
(33 um, BUFx2).

Timing in the stage
-------------------

The stage times the released paths on the 1.2 parasitics before the change and on its own
extraction after, each corner with its own role's derates, as the flow does. The patch endpoints
are the D pins of prdata[0] to prdata[2] and of the flag, the flag's SI and the SI of the link after
it. Slack in ps:

========================================= ====== =====
path                                      before after
========================================= ====== =====
setup SS                                  28.9   29.0
hold FF                                   12.3   12.3
hold SS                                   35.4   35.4
setup FF                                  282.7  282.7
patch endpoints, setup SS                 664.8  623.3
patch endpoints, hold FF                  50.9   42.4
chain 20 prdata[4] to prdata[30], hold FF 12.3   12.3
========================================= ====== =====

The chain 20 path that 1.2 left at +11.8 ps in sign-off (prdata[4] to prdata[30] at FF) reads 12.3
ps in the flow after the change, as before. Its capture leaf, clknet_leaf_2_apb_clk, already
clocked spare_g006_ff_1 in 1.2, so the flag added no clock pin and no wire to it; its clock slew in
sign-off is in the table under Sign-off. The flow's slew report after the change lists three pins
over its own 85 ps aim, all on the released NOR2xp33 that gives !bad_access (87.2 ps at its output,
one patch input 7 um away), besides two that 1.2 already listed (a clock buffer input at 56.5 ps
of 50, a wire buffer at 85.2 ps).

Chain 20
--------

The flag joined chain 20 between u_apb_regs.clear[4] and u_apb_regs.request, whose link runs
through two buffers: clear[4]'s QN, a BUFx2 at x = 430 um (net50509), a BUFx3 at x = 410 um, and
request's SI. The flag's SI takes net50509, 24 um from the flop, and its QN drives the BUFx3, so
both buffers keep their places in the shift path; its SE joined request's scan enable branch
(net23552). The chain holds 55 flops, and scan_out[20] now has parity 1.

Masks
-----

``make eco13-masks`` compares the 1.2 and 1.3 top GDS layer by layer (scripts/mask_compare.py):
the top's instances by cell, place and orientation, each cell's definition, and the top cell's own
shapes by XOR. 189 via instances went and 457 came, and no cell definition differs:

::

    layer      gds       top shapes  top shapes  instances    changed  verdict
                                old         new    changed     shapes
    M1         19/0            5177        5177        110        110  changed within 0.05 um of V1 changes, allowed
    M2         20/0          148223      148263        320        183  changed, allowed
    V1         21/0               0           0        110        110  changed, allowed
    V2         25/0               0           0        210        210  changed, allowed
    M3         30/0          165173      165241        347        175  changed, allowed
    V3         35/0               0           0        137        137  changed, allowed
    M4         40/0           72886       72956        223        111  changed, allowed
    V4         45/0               0           0         86         86  changed, allowed
    M5         50/0           81415       81501        150         75  changed, allowed
    V5         55/0               0           0         64         64  changed, allowed
    M6         60/0           35977       36013        103         50  changed, allowed
    V6         65/0               0           0         39         39  changed, allowed
    M7         70/0           13282       13295         39         20  changed, allowed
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

The whole design's coverage was 100% of lines (438 of 438) and 98.9% of branches (179 of 181), and
its mutant draws caught 29 of 30 and 19 of 20. The draws of ldpc_apb_regs alone
(signoff/ldpc_decoder_1v3_apb.toml, every other module kept as written) caught 29 of 30 and 17 of
20; the four survivors need an illegal APB sequence or change nothing that the interface pins
down, and are listed in tb/pending. Two branches are not reached: ldpc_apb_regs line 114 (a
response ready while penable is low, which legal APB never gives) and one condition in
ldpc_counters.

Sign-off
--------

Run 4 of ldpc_decoder-1v3 (``signoff run signoff/ldpc_decoder_1v3.toml -j 8 --record``), on the
first layout of mapping 5, passed frozen, bench, coverage, crossings, gatesim, lvs, slack and
electrical, every slew and capacitance limit included, and failed equiv and rtl on prdata[2] and
the flag: that layout read the APB reset without its scan_mode bypass (design review, R44). It was
stopped there. Run 5, on the corrected layout above, passed every check but levels, which failed
because this build folder's slice GDS had been merged again after the slice's own run (the GDS
carries a time stamp); the top's power then took the slices from their views (78.9 mW) and its IR
drop followed that power (1.057%). Its figures other than power and IR drop are those below. The
release build (runs/release.rst, section Release 1.3) signed off the same layout with the slice's
own run of the same build at the release bars. The 1.2 column's slew and capacitance are from a
run of the electrical check alone on the 1.2 top of the same build folder (``--only
electrical``).

=============================== =================== ===================
figure                          1.2 (release)       1.3 (release)
=============================== =================== ===================
setup SS / TT / FF (ps)         +32.4 / +224.5 /    +32.4 / +224.5 /
                                +285.6              +285.8
hold (ps)                       +11.8               +11.8
worst hold path                 prdata[4] to        the same, at FF
                                prdata[30] SI
slew, worst pin at SS           49.6 ps of 50 at    49.6 ps, the same
                                clear[3]/CLK        pin
capacitance, worst pin at SS    3.95 fF of 23.04 at 3.96 fF, the same
                                eco1_g_411/Y        pin
clock slew (ps, of 50)          40.4                40.5
IR drop, top (%)                1.674               1.674
power at TT (top, all levels)   344.0 mW            344.0 mW
nets_rerouted (bound)           311 (600)           48 (129)
cells added, removed, moved,    992, 0, 0, 0        0, 0, 0, 0
resized
=============================== =================== ===================

Passed: frozen (base_layers, ports, pins, pin_order, outline, clock_tree, V7 to M9 unchanged),
goals, equiv and rtl against the 1.3 synthesis and tree, electrical, crossings, bench, coverage,
mutants, gatesim, structure, slack, clocks, DRC, LVS, routing, IR, levels and the rest.

The first record of 1.3 signed off mapping 1 in its run 3 (on an earlier machine): 29 checks passed
and electrical failed on 55 slew pins (worst 1.261 ns at spare_g022_nor2_1/A) and three
capacitance pins (worst eco1_g_94/Y, 27.49 fF of 23.04); its clean build then gave SIGNOFF OPEN with
that item pending. Mapping 1 no longer builds from this tree, since the mapped patch is now the
hand-written one; a clean build of commit 9d3309f on this machine rebuilt its final DEF with the
same sum before the change (section Mappings).
