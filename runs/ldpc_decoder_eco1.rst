Release 1.1 ECO on the released top
===================================

Release 1.1 adds the per-counter CLEAR bits and the new ID (interface, section Revisions) as a
functional ECO on the routed 1.0 top. The slices are not touched. ``make eco`` (with
``LEVEL=ldpc_decoder``) applies ``eco/1.1/*.patch`` to a copy of the sources in build/eco1/tree,
synthesizes the patched top with the released script and settings, computes the patch
(scripts/eco_patch.py) and runs flow/ldpc_decoder/eco1.tcl on the 1.0 final database. The figures
here are from the build of commit 52b728f. Its final DEF (SHA-256 81b63855...) is the one signed
off below, and both release builds of 1.1 (commits e1c45aa and 664978e) wrote the same.

The patch
---------

Registers are paired by name between the 1.0 final netlist and the 1.1 synthesis. A register whose
next state differs on the same random vectors of state and inputs, with the APB address biased to
the mapped words, is taken as changed. Its D input's cone is copied from the 1.1 synthesis cell by
cell until it meets a register, a port, a block pin or a released gate of the same function on the
same nets. The copies are exact, so no function rests on the simulation, which only picks the
registers. The sign-off's equiv and rtl checks prove the result. A port is taken after its port
buffer, and the three write-data bits that 1.0 left unread (apb_pwdata[3:1]) get a new one.

A first version also stopped at any released net that simulated the same as a new one. Its layout
failed equiv and rtl on 46 registers: prdata, pslverr and respond, behind APB decodes, and 14
counter bits behind long carries. Random vectors rarely reach either, so equal values did not mean
equal functions. That cut was dropped.

====================================== =====================================================
item                                   count
====================================== =====================================================
registers changed                      227: count (160), hold (32), prdata (32), respond,
                                       pslverr, request
registers added                        5: u_apb_regs.clear[4:0], scan flops on chain 20
registers removed                      1: u_apb_regs.clear, the 1.0 one-bit clear
cells copied from the 1.1 synthesis    759, and 3 new port buffers
released gates that the copies reuse   48
released cells removed                 1,261, whose only loads were the old cones
nets touched by the edit               2,450, of which 1,264 were left without pins
====================================== =====================================================

The five clear flops take the removed flop's place in chain 20, in name order, and its clock leaf
(clknet_leaf_2_apb_clk) and scan enable net. The chain grows from 50 to 54 flops, and its parity
at scan_out[20] is unchanged. scripts/eco_chains.py writes the chain record of the 1.1 top from the
1.0 record and the patch.

The layout edit
---------------

Every released cell but the fillers is locked, and the router's edit session places the new
cells in the free sites beside their logic, with the fillers out until the stage fills again. The
released area around the counters is full, so the copies sit in the column east of u_slice1 and
along the south channel beside it.

Repair then runs with every released cell and every net that the edit did not touch set
dont_touch, so it can only size new cells and buffer the nets of the change. A first run without
the net holds buffered 254 released nets to the flow's slew aim and took the worst core_clk path,
from the parity store into u_slice3, from +36.4 to -4.9 ps. A second run without the locks moved
84 released cells while legalizing. Both were fixed before any layout was signed off.

======================================= ==================================================
step                                    result
======================================= ==================================================
after the edit, global routes           overflow 0, setup -8,520.2 ps, hold -3.8 ps
repair_design                           557 buffers on 402 nets, 265 new cells resized
repair_timing, setup (49 endpoints)     181 buffers, 9 removed, 527 new cells resized
repair_timing, hold                     no violation
after repair, global routes             setup +21.5 ps, hold +12.3 ps
detailed route                          301 violations in the first pass, 0 at the end
fill, final views                       LEF equal to 1.0's byte for byte
stage run time                          86 s on six threads
cells added, removed, resized, moved    1,496, 1,261, 0, 0 (sign-off's frozen check)
nets rerouted                           3,217 (the same check)
======================================= ==================================================

Timing through the change
-------------------------

Worst slack of paths into and out of the changed and added registers, by the flow's extraction
with the sign-off roles' derates, on the 1.0 final database before the edit and on the 1.1 final
database after it:

================================= ========== ========== ==========================================
paths                             1.0 (ps)   1.1 (ps)   worst path in 1.1
================================= ========== ========== ==========================================
core_clk setup at SS              +109.3     +30.7      frame_out_seen to count[59], the new
                                                        FRAMES_OUT increment
held bits into core_clk, SS       +245.9     +184.4     clear[0] to hold[19], against the 1 ns
                                                        bound
apb_clk setup at SS               +3,264.7   +2,245.5   apb_pwdata[0] to prdata[6]
core_clk hold at FF               +15.1      +17.9      count[95] to count[124]
apb_clk hold at FF                +18.1      +12.8      prdata[4] to prdata[30]
================================= ========== ========== ==========================================

The counters lose most. In 1.0 their increments were placed inside the counters' own region; in
1.1 they are the synthesized 32-bit increments, placed in the column beside the region. The whole
design's worst SS setup path is now a counter path, at +30.7 ps in the flow against the parity
store's +36.4 ps in 1.0.

.. image:: ldpc_decoder_eco1.png
   :width: 700

The changed area (``make eco-picture``): released cells grey, added cells red, removed cells
outlined in blue. The window holds the middle four fifths of the changed cells; repair buffers on
the long nets of the change lie outside it.

Sign-off
--------

The configuration ldpc_decoder-eco1 (signoff/ldpc_decoder_eco1.toml) includes the locked limits
of the top and reads the patched tree's design description, the 1.1 synthesis as files.synth and
the 1.1 top's final DEF and GDS. Its [frozen] start is the 1.0 top's final DEF, keeping ports,
pins, pin order, outline, placement and clock tree. The exceptions are the cells that the patch
removes and the five flops that it adds, written by scripts/eco_frozen.py from the patch into
signoff/ldpc_decoder_eco1.frozen.toml, and a [[rebuilt]] entry compares that file with the copy
that the build writes.

Run 1, on the first layout with exact copies (commit 850d204), failed one check::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 18 ports meet logic with no buffer or pad between: apb_paddr[0], ...
    SIGNOFF FAIL ldpc_decoder-eco1 (not signed off): 30 passed; failed: electrical

The copies were wired to the port nets themselves. From commit 52b728f the patch takes each port
after its port buffer and gives apb_pwdata[3:1] new ones. Run 2, on that layout::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 1261 changes
            note: clock_tree: frozen.except allows 6 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS ldpc_decoder-eco1: 31 passed; not applicable: antenna, faults, record

============================== =========================== ===========================
figure                         1.0 top (run D)             1.1 top (run 2)
============================== =========================== ===========================
setup, SS / TT / FF            +35.2 / +224.2 / +285.8 ps  +32.1 / +224.6 / +285.9 ps
hold (FF)                      +13.7 ps                    +12.2 ps
worst setup path, SS           parity store to u_slice3    core reset synchronizer to
                                                           u_slice3/rst_n
worst hold path, FF            inside the parity store     prdata[4] to prdata[30], a
                                                           scan path of chain 20
clock slew at clock pins       16 ps                       37.2 ps at clear[3] (limit 50)
IR drop                        1.67%                       1.67%
power at TT                    343.8 mW                    343.8 mW
cell area                      7,041.6 um2                 7,064.2 um2
wire length                    853,065 um                  869,138 um
DRC, LVS                       clean                       clean
mutants, all / control         96.7% / 95.0%               96.7% / 95.0%
coverage, lines / branches     100% / 98.8%                100% / 98.9%
============================== =========================== ===========================

The worst setup path at SS is a released one on which no cell of the change lies, whose
neighbouring wires the router moved; the new counter logic reads +30.7 ps in the flow. The clock slew rose at the five clear flops, which
hang on the removed flop's leaf from their new places. The survivors of the mutants are the two
of 1.0 (tb/pending).

The project's own checks on the 1.1 top are in runs/checks.rst, section Release 1.1. The flat
timing check failed at first on a port budget's reference register, not on a path of the change,
and was corrected there.
