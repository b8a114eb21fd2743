Release 1.2 spare cells
=======================

Release 1.2 puts the spare-cell pool of the plan of record (section Spare cells) into the free
sites of the released 1.0 slice and the released 1.1 top. ``make spares`` runs the plan script on
each level's released final DEF and then flow/spares/spares.tcl on its final database, with every
released cell locked: fill out, the groups placed by the router's edit session, ties and clock
leaves connected, the tie nets and the joined leaves routed, fill again. The top's stage reads the
1.2 slice's views. ``make spares-report`` checks both results against the plan and the released
layouts and writes the spare lists. The figures below are from the build of commit e3e90f8, whose
final DEFs (slice SHA-256 01688466..., top c098f7e5...) the sign-off runs below read.

Three layouts were made before these:

* The first top put up to six spare flops, each up to 20 um away, on one counters leaf. The copied
  counter path to u_counters.count[59] lost 12 ps at SS in the flow (+30.7 to +18.5 ps), 7.3 ps
  of it in the later launch clock of u_counters.frame_out_seen and 4.5 ps in its slower
  clock-to-output (R27 of the design review). Each leaf now takes at most one spare flop, within
  10 um of a register.
* The second placed each group at the median of its unit's cells. Some medians fell on an SRAM
  between the cells, so the group's target became the unit cell nearest the median. The slice
  sign-off run of the first slice (503 cells) passed every check but record, which had no row yet.

Cells
-----

=========================== ============ ============
cell                        each slice   top
=========================== ============ ============
NAND2xp5_ASAP7_75t_L        68           132
NOR2xp33_ASAP7_75t_L        68           132
INVx1_ASAP7_75t_L           68           132
BUFx2_ASAP7_75t_L           34           66
AO22x1_ASAP7_75t_L          34           66
OAI22xp5_ASAP7_75t_L        34           66
OAI21xp5_ASAP7_75t_L        34           66
XOR2xp5_ASAP7_75t_L         34           66
XNOR2xp5_ASAP7_75t_L        34           66
SDFHx1_ASAP7_75t_R          38           68
TIEHIx1_ASAP7_75t_R         34           66
TIELOx1_ASAP7_75t_R         34           66
total                       514          992
groups                      34           66
area (um2)                  49.0         93.1
=========================== ============ ============

The plan left out 36 spare flops at the top and 4 in the slice, in groups with no free leaf of a
register within 10 um. No released cell moved, changed size or went: the report compares every
released cell's master, place and orientation, and sign-off's frozen check agrees.

The router wired again the clock leaves that gained a spare flop and some of their neighbours.
Sign-off's nets_rerouted counts these with the new tie nets:

============================ ============ ============
nets                         slice        top
============================ ============ ============
clock leaves joined          38           68
released signal nets         91           111
new tie nets                 68           132
nets_rerouted (sign-off)     197          311
bound of the plan            318          600
============================ ============ ============

Distances
---------

============ ================ ============= ============== ================
level        unit             group moved   any gate (um)  spare flop (um)
                              up to (um)
============ ================ ============= ============== ================
ldpc_slice   visit control    0.5           12.6 to 14.2   12.1
ldpc_slice   SRAM control     0.3           11.6 to 12.9   23.0
ldpc_slice   update lanes     19.3          28.6 to 29.5   42.8
ldpc_slice   shifters         0.8           25.7 to 26.4   41.1
ldpc_slice   init stage       (no group)    18.1 to 19.3   19.3
ldpc_decoder counters         1.3           10.8 to 12.1   356.3
ldpc_decoder APB, resets      0.5           22.7 to 24.1   384.5
ldpc_decoder controller       0.5           8.1 to 9.2     11.4
ldpc_decoder LLR stager       52.1          29.7 to 32.1   35.4
ldpc_decoder output packer    18.5          18.5 to 19.0   24.6
ldpc_decoder parity store     0.6           24.2 to 24.5   24.2
============ ================ ============= ============== ================

The distance is the largest from a cell of the unit to the nearest spare of each kind, between
cell centres. The groups beside the LLR stager's SRAMs went to the free sites west and east of the
SRAM pairs. The APB and counter logic at the west end and in the south channel has no register
within 10 um, so its nearest spare flops are those beside the APB registers.

Timing and power before and after
---------------------------------

The spare stage times the released paths on the final parasitics before and after, each corner with
its own role's derates, as the flow does:

============================ ============ ============ ============ ============
figure (flow, ps)            slice 1.0    slice 1.2    top 1.1      top 1.2
============================ ============ ============ ============ ============
setup at SS                  26.1         26.1         30.7         28.9
setup at TT                  100.8        100.8        209.8        209.9
setup at FF                  133.6        133.6        282.6        282.7
hold at FF                   14.3         14.3         12.8         12.3
hold at SS                   33.8         33.9         36.2         35.4
leakage at TT (mW)           1.071075     1.071300     1.324354     1.324789
leakage at SS (mW)           1.428034     1.430572     1.701182     1.706091
============================ ============ ============ ============ ============

The top's leakage is that of its own cells and the slices' views at each corner. The top's SS
setup loss of 1.8 ps is on the counter path of 1.1, whose launch leaf took one spare flop.

Sign-off
--------

The whole runs on this build, with ``--record``, which wrote the rows of both 1.2 levels in
runs/signoff.csv:

* ldpc_slice-1v2 run 2, from 04:24 to 04:52 UTC: ``SIGNOFF PASS ldpc_slice-1v2: 30 passed; not
  applicable: antenna, levels, faults, record``. Run 1, on the first slice layout with 503 cells,
  had passed every check but record, which had no row yet.
* ldpc_decoder-1v2 run 1, from 04:53 to 05:51 UTC, with the slice's run 2 as its block's run:
  ``SIGNOFF PASS ldpc_decoder-1v2: 31 passed; not applicable: antenna, faults, record``.

Both frozen checks passed with the spare flops as the only exceptions of the clock tree and logic
(38 and 68), and every goal passed. The release build of commit 45d62d4 wrote both final DEFs again with the same
sums, and signed them off at the release bars (runs/release.rst, section Release 1.2). The figures against the released levels, from sign-off's whole
runs (the released ones from the 1.1 release build):

============================ ============ ============ ============ ============
figure                       slice 1.0    slice 1.2    top 1.1      top 1.2
============================ ============ ============ ============ ============
setup at SS (ps)             +29.4        +30.3        +32.1        +32.4
setup at TT (ps)             +102.5       +102.5       +224.6       +224.5
setup at FF (ps)             +134.7       +134.7       +285.9       +285.6
hold at FF (ps)              +14.1        +14.1        +12.2        +11.8
clock slew (ps, limit 50)    24.8         25.3         37.2         40.4
clock skew (ps)              46.7         46.3         23.9         24.0
port skew (ps)               33.2         33.1         13.7         14.6
IR drop                      0.261%       0.261%       1.673%       1.674%
power at TT (mW)             66.25        66.29        343.77       344.01
leakage at TT (mW)           1.0859       1.0861       1.3260       1.3265
placed cells                 58,197       58,711       53,203       54,195
cell area (um2)              7,412.7      7,461.7      7,064.2      7,157.4
utilization                  52.65%       52.78%       80.29%       80.34%
============================ ============ ============ ============ ============

The top's worst hold at FF is the scan path of chain 20 from u_apb_regs.prdata[4] to prdata[30],
as in 1.1. Its capture leaf, clknet_leaf_2_apb_clk, also clocks the five clear flops of 1.1 and
took one spare flop (spare_g006_ff_1, of a counters group with no free core_clk leaf within
10 um), so the capture clock comes later and the hold margin falls from +12.2 to +11.8 ps. The
same leaf carries the top's highest clock slew, 40.4 ps against 37.2 ps in 1.1. The top's power
counts each slice with its own run's power, and its leakage is that of the top's own cells and
SRAMs.

Own checks
----------

``make spares-checks`` on this build passed every check. A first call failed the top's scan shift,
because its pattern for the spare flops missed the slices' spares under their instance names
(u_slice0/spare_g000_ff_0). With the instance pattern added:

========================= ================================================ ======
check                     figure                                           result
========================= ================================================ ======
reset, RTL and netlist    27 control outputs known for 200 core cycles     pass
scan shift, slice         4 chains, 512 bits; 38 spare flops off chain     pass
scan shift, top           21 chains, 6,074 bits; 224 flops off chain, all  pass
                          allowed (4 reset synchronizers, 4 x 38 + 68
                          spare flops)
clock, flat               585.1 ps insertion and 63.2 ps skew at SS,       pass
                          357.2 and 42.2 ps at FF
flat slack                setup +33.3 / +282.0 ps, hold +35.8 / +11.8 ps   pass
                          at SS / FF
SLVT share                0% at both levels                                pass
floorplan targets         slice utilization, channels                      pass
IR sum                    0.261% + 1.674% = 1.94% of 3%                    pass
========================= ================================================ ======

``make handoff`` on this build passed every check of its 33 files, the two spare lists among them,
in 423 s. Its spare-list check was first run on edited copies, and failed on each: a wrong cell, a
wrong tie net, a wrong clock leaf or orientation, a missing row, a stray space in a field, and, on
edited netlists, a tie net with no driver or two and a spare output that drives a net.
tests/spares/test_spare_report.sh does the same for the spare report with six bad layouts, in CI.

Picture
-------

.. image:: ldpc_slice_spares.png
   :width: 420

.. image:: ldpc_decoder_spares.png
   :width: 700

Spare and tie cells in red over the released cells (``make spares-picture``).
