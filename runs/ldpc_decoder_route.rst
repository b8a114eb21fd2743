Top route
=========

First complete layout of ``ldpc_decoder``, from a reworked floorplan to GDS. The top is timed
with ``constraints/ldpc_decoder.sdc`` in its flow mode, the derived Liberty and the routed slice's
abstract and Liberty views (written after the slice's hold ECO). Figures at the slow corner (SS)
unless noted, each corner with the derates of its own role. Every figure that crosses a slice
boundary rests on the slice's timing view, and the SRAM figures rest on its typical-only view, so
they are estimates until flat timing confirms them.

.. image:: ldpc_decoder_route.png
   :width: 700

Strip
-----

The core region follows the plan of record: 195 um wide, with the eight LLR frame buffers in two
rows of two facing pairs (MY, 27 um logic column, R0) under the north edge and the two decision
buffers as one facing pair on the south edge. The outer slices' pairs are in the north row and
slices 0 and 1 are on the west side. The rows are 187 um wide and centred, which leaves 4 um
beside each inner slice for the vias up from its M4 pins that face the lower LLR row.

=================== =========================================================
item                value
=================== =========================================================
die                 1,011.528 x 221.940 um, 4.56 to 1 (was 1,143.9, 5.15 to 1)
core region         x 408.228 to 603.252 um, 195.024 um wide
end channels        6.0 um west of u_slice0 and east of u_slice3
slice channels      10.812 um
north, south        11.700 and 11.520 um
LLR rows            y 174.048 and 127.056 um, 0.192 um apart
decision pair       y 1.104 um, facing across a 27 um column at the middle
parity store        80 um column at the middle of the band, y 48.4 to 126.5 um
counters            region west of the decision pair, under the band
=================== =========================================================

The end channels hold the ties of the outer slices' unused inputs. With u_slice0 1.1 um from the
die edge, its 1,000 tied pins on the outer edge would have had to be reached along a 1 um strip.

Two changes came from the first placements with the real constraints:

- The first placement kept the whole core region as one placement region. The buffers of the
  slice buses join no group, so the legalizer pushed them out of the region into the north
  channel, and flip bits from u_slice1 ran 200 um along the north edge and back (-430 ps,
  5,768 ends missing, TNS -434 ns). A region for the APB logic over the band did the same at its
  edges (-319 ps). Only the store column and a small region for the counters are kept now.
- ``llr_ready`` and ``pay_valid`` lead their pin groups at the west end, nearest the reset pins.

The flow mode leaves ``scan_en`` and ``scan_mode`` free. ``flow/ldpc_decoder/flow_exceptions.tcl``
takes out the paths that sign-off removes by case analysis (the reset bypass, scan_en at 1 GHz,
the gated scan ports) and rst_apb_n to apb_pready, which no layout can meet (see below).

Scan
----

Chains are stitched by location after placement. Every chain input passes an AND with scan_en at
the west end and every chain output an AND beside its last flop or slice pin.

============= ======= ============================================ =====================
chain         flops   last flop                                    ports
============= ======= ============================================ =====================
16            1,468   ``u_parity_store.ring[1][58]``               scan_in[16], out[16]
17            1,468   ``u_output_packer.pay_data[0]``              scan_in[17], out[17]
18            1,468   ``u_output_packer.pay_data[51]``             scan_in[18], out[18]
19            1,469   ``u_output_packer.pay_data[59]``             scan_in[19], out[19]
20 (apb_clk)  50      ``u_apb_regs.enable``                        scan_in[20], out[20]
============= ======= ============================================ =====================

The two reset synchronizers are off the chains and no chain ends on a synchronizer's first stage.
``make check-scan-top`` fails. Its trace follows at most 24 buffers, and the west-end gates of
u_slice2 and u_slice3 reach their pins through longer repair chains (``scan_in[11]`` broken after
0 flops, ``scan_in[14]`` after 1,416). With the depth raised to 96 in a separate run, all top
chains and slice chains 1 to 3 trace and match both records. Chain 0 of the slice netlist breaks
inside the slice after 1,336 flops (``u_group2.p2_word[215]``), for every copy.

Clock tree
----------

The tree builder balances the slice clock pins against the insertion in the slice's view
(``max_clock_tree_path``, 272 to 297 ps at SS), so the top's registers and SRAMs come out level
with the slices' registers. Nets above the last buffer level are held to M6 and M7. LVT buffers
only. After routing, derated at SS:

================================= ============== ===================
figure                            value (ps)     budget (ps)
================================= ============== ===================
top pin to slice pins             231 to 295     250
top registers and SRAMs, latest   652            595
earliest sink through a slice     454            
spread over all sinks             197            100
apb_clk latency                   155 to 193     
================================= ============== ===================

Two other trees were tried and dropped:

- A hand-built trunk of four BUFx12f per slice through the north channel brought u_slice1 to
  209 ps but u_slice3 to 272 ps. The gated nets then have to be named to the builder, which does
  not balance them, and the registers spread over 577 ps.
- Hanging the SRAM clock pins on the nearest ungated register leaf, as a fix for the SRAMs being
  clocked 80 ps ahead of the registers, put them 60 ps after the mean instead. Hold repair at FF
  then strung 17 delay buffers on every LLR bit and setup fell to -385 ps (TNS -144 ns).

Route
-----

Global route ends with no overflow on any layer. The tightest gcell is at 120% of what detailed
routing can fill, and 2.6% of the die is over 100%.

===== ========== ========== ==========
layer usage (%)  overflow   demand
===== ========== ========== ==========
M2    10.8       0          220,962
M3    8.1        0          196,714
M4    20.3       0          380,557
M5    5.8        0          128,417
M6    28.3       0          492,456
M7    2.0        0          106,997
===== ========== ========== ==========

``runs/ldpc_decoder_congestion.png`` shows the share of each 5.4 um tile's tracks that the
guides take, worst layer, black when idle and red at full. The busiest tiles lie at the pin edges
of the LLR rows.

.. image:: ldpc_decoder_congestion.png
   :width: 700

The first detailed route left four M4 spacing faults where the lowest pin of an upper-row LLR
SRAM touched the obstruction of the SRAM below it. The rows now stand 0.192 um apart and detailed
routing ends with 0 violations, also after the ECO. The kit's LEF has no antenna rules and no
diode cell, so antenna repair has nothing to do and the check finds 0 faults.

Timing after route
------------------

Extracted parasitics, after the ECO stage (repair on extracted wires, then the touched nets
routed again):

====== ============ ========== =========== ==========
corner setup (ps)   TNS (ns)   hold (ps)   hold, APB
====== ============ ========== =========== ==========
SS     -55.2        -1.77      +21.6       +52.8
TT     +127.9                  +26.1       +31.6
FF     +208.1                  +13.1       +16.6
====== ============ ========== =========== ==========

The 139 ends that miss at SS:

.. code-block:: text

   -55.2  llr_data[*] -> u_llr_stager.g_slice[2].g_buffer[1].u_sram.u_macro/wd_in[105]  (118 SRAM pins)
   -45.4  u_parity_store.parity -> u_slice2/par_out -> u_slice3/par_in[515]
   -42.9  rst_core_n -> llr_ready                                (reset bound 1,000 less 450)
   -39.1  u_slice0 P4 -> u_slice1/flip_out[450] -> u_parity_store.parity[450]
    -9.3  pay_ready -> u_output_packer.g_buffer[1].u_sram.u_macro/ce_in

The LLR ports write the frame buffers without a register, and the builder clocks the SRAMs about
80 ps ahead of the mean register arrival from which the 400 ps input delay counts. The outer
slices' parity and flip spans lose 30 ps to the slower clock-to-output of the slice view after
its hold ECO (516 ps at u_slice0/flip_out, 466 ps before).

========================================= ======== ======== ========= ========= =====
run                                       WNS (ps) TNS (ns) hold (ps) overflow  DRC
========================================= ======== ======== ========= ========= =====
placement, one region over the core       -587.2   -433.7   n/a       not run   n/a
placement, counters region only           -185.0   -0.51    n/a       not run   n/a
route, LLR rows abutting                  -42.9    -1.44    +11.9     0         4
route, rows 0.192 um apart, after ECO     -18.0    -1.95    +12.1     0         0
clock tree, SRAMs on register leaves      -384.8   -143.87  n/a       not run   n/a
route, new slice views, after ECO         -55.2    -1.77    +13.1     0         0
========================================= ======== ======== ========= ========= =====

Placement figures are with ideal clocks. Hold is the worst of the three corners.

Cells and run times
-------------------

The top holds 56,443 cells without fill, taps and macros: 5,927 registers, 421 clock buffers,
36,432 repair buffers and inverters (hold buffers included), 2,191 ties and 7,184 other gates.
Synthesis gave 17,530. No cell is SLVT.

=========== ========
stage       time (s)
=========== ========
synthesis   6
floorplan   8
power grid  3
placement   64
scan        8
clock tree  212
route       284
ECO         31
finish      32
=========== ========

Sign-off
--------

The whole run (``signoff run signoff/ldpc_decoder.toml -j 4 --record``) read this layout, the
slice's routed views and the GDS merged from the slice's GDS. Its lines for the checks that did
not pass:

.. code-block:: text

   FAIL  structure    fail unread_input: 27 unread inputs not listed under [[allow]]: apb_pwdata[10] ...
   FAIL  equiv        fail macros: 16 of 10794 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0] ...
   FAIL  crossings    fail unlisted/func: 327 crossings with no [[crossing]] entry ...
   FAIL  lvs          fail gds/cells: ldpc_slice is not drawn as in its library
   FAIL  rtl          fail macros: 16 of 10794 macro inputs differ from the RTL: u_slice3/scan_in[0] ...
   ERROR ir           error drop/VDD: power.sources: ['M9', 5.08, 24.0] lies on no wire of VDD
   FAIL  electrical   fail slew/func/SS: 302 pins over; worst load_slew68279/A 0.4394 ns (at most 0.1)
                      fail port_buffers: 33 ports meet logic with no buffer or pad between: apb_paddr[0] ...
   FAIL  slack        fail output_setup/func/SS: -5.5181 ns, rst_apb_n to apb_pready
                      fail setup/func/SS: -0.060838 ns, llr_data[105] to ...g_slice[2].g_buffer[1]...wd_in[105]; 138 of 18270 endpoints miss

Routing (0 violations, no opens or shorts) and mutants passed as well. The run was stopped in the
drc check after 97 of the die's 470 windows, about 50 minutes in, to free the machine, so it gave
no verdict and levels, goals and record were not reached. Those windows hold markers beyond the
stock set: GCUT.AUX.1 (93), M4.W.5 (42), M5.W.5 (14), M2.A.1 (11), V1.M2.EN.2 (7) and M3.A.1 (2).
levels would fail in any case, because the slice's own whole run gives FAIL.

Hold passes in both modes at every corner, as do the clock checks (slew at TT, port skew),
the power grid, placement, macros, constraints and exceptions. The causes and what follows stand
in ``tb/pending``, the project's list of open items. Two faults were of this run's own making and
are mended in the repository, but not yet run whole: the GDS merge left the slice's LEF outline
in its cell, and the bump points were set on the other rail's M9 straps (VDD lies at
x = 8.28 + 25k um).

Not done
--------

- A layout with the fixes that this run points to: scan_mode repaired rather than held constant
  in the flow, a buffer on each port, a lower slew aim for the clock tree (the builder's 45 ps
  gave 63 ps at parity store clock pins) and a register, or a later SRAM clock, for the LLR writes.
- The top pin to slice pin latency (up to 295 ps) and the insertion to the top's own registers
  (652 ps) are over the plan's 250 and 595 ps. ``make check-clock`` and ``make check-flat-slack``
  were not run on these results.
- ``make check-scan-top`` fails on its 24-buffer search depth and on the slice netlist's chain 0.
- The flow's own IR analysis was not run. M8 and M9 get ``set_layer_rc`` in the finish stage.
