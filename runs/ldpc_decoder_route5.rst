Fifth routed top
================

The fifth top layout is built on the slice of run F (runs/slice_signoff.rst), whose crossings are
planned in its floorplan. Each build below was made by make from the commit or working tree named,
timed by the flow and by flat timing of both levels (the own check's session on the flow's
netlists and parasitics), and some by sign-off's slack, electrical and parasitics checks alone.

Par crossings at the top
------------------------

On the slice of commit a2ee7a3 the top's worst path ran from the parity store through u_slice2
into u_slice3's P1, +5.9 ps in the flow's timing. The slice's par_out came out of a buffer in
the middle of the slice with 108 to 130 ps of slew, so the top put two ``BUFx2`` cells (105 ps)
in the 10.8 um channel. The slice now ends each crossing in a buffer beside its pin, and the top
took those paths to +40 ps.

llr_ready
---------

Flat timing then read -28.7 ps at SS from ``u_llr_stager.port_ready`` to ``llr_ready``. Both
``llr_ready`` and ``pay_valid`` are gated by ``rst_core_n`` itself, and the placer had drawn
``llr_ready``'s gate 170 um south, next to the reset synchronizer, so the path took an AO32 and
six buffers to the pin. The registers of the top are clocked about 150 ps after the mean arrival
over both levels, which flat timing counts the port delays from. The two gates are now fixed
beside their pins before global placement (flow/ldpc_decoder/place.tcl), and the reset input
makes the trip instead (+280 ps on its own bound). The path left the list of the worst flat
paths.

Slew over the LLR SRAM rows
---------------------------

Sign-off's electrical check then found six pins of 105 to 121 ps against 100 ps. All lie on the
parity broadcast to slice pins above the LLR SRAM rows, where a branch climbs 84 um over the
SRAMs and no buffer can stand. The flow's own report after the ECO gave the same pins
(``build/ldpc_decoder/eco/limits.rpt``).

============================================ ====================== ===========================
trial at the end of the ECO                  worst slew, flow       setup, flow (SS)
============================================ ====================== ===========================
as before                                    123.0 ps               +8.8 ps
slew repair once more, routed                122.8 ps               -27.7 ps
nets over 85 ps at 2x width and spacing      105.2 ps               +8.8 ps
nets over 80 ps at 3x width                  223.3 ps (detours)     +8.4 ps
2x width and spacing on M6 and M7            95.7 ps                +8.6 ps
============================================ ====================== ===========================

The last row is in the flow. The same ECO gives every port whose net reaches a cell other than a
buffer one back, after sign-off found ``apb_paddr[4]`` wired straight into logic.

Parity pin buffers were also tried: a fixed buffer at every par_in pin of the inner slices, with
the nets from the store left to repair. Repair then strung up to 20 buffers round the SRAM rows,
and flat setup fell to -46.9 ps, so the trial was dropped.

Clock insertion
---------------

Flat timing of that layout failed the own clock check: insertion 615.7 ps against 595 ps at an
LLR SRAM, and slice pins at 245.3 to 254.5 ps against 250 ps. The tree builder balances each
slice pin against the longest internal clock path of the slice's view, and the slice's mended
clock gates had lengthened that path. The top's sinks came 40 ps after the median of the slices'
sinks. The clock tree stage now reads a copy of the slice's view whose longest clock path lies a
quarter of the way from its shortest (scripts/clock_balance_view.py). The later stages and
sign-off read the view itself.

============================ ============= ============= ============= =========
flat figure, SS              anchors only  mean of the   a quarter     limit
                                           spread        (kept)
============================ ============= ============= ============= =========
insertion                    615.7 ps      597.0 ps      580.5 ps      595 ps
slice pin arrival            245.3-254.5   239.2-242.7   240.5-242.6   250 ps
skew over all sinks          89.4 ps       76.8 ps       58.7 ps       100 ps
setup                        +9.8 ps       +6.9 ps       +38.4 ps      0
hold at FF                   +14.2 ps      +11.9 ps      +2.3 ps       0
============================ ============= ============= ============= =========

The kept layout is the one that make builds from commit a1fc6d1. The flow's own timing gives
+36.4 ps of setup at SS and +14.0 ps of hold at FF. Its ECO report still lists one clock buffer
input at 56.5 ps against the 50 ps aim of the flow (``clkbuf_4_1_0_core_clk/A``).

Run D (runs/ldpc_decoder_signoff.rst) gave this layout SIGNOFF PASS with setup +35.2 ps at SS and
no slew pin over the limit.
