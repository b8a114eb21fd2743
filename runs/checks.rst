Own checks
==========

These checks cover the targets that the sign-off command does not judge. ``make checks`` runs
them on the final views and fails while any input is missing. ``make checks-early`` runs them on
what exists now: the slice after scan stitching (``build/ldpc_slice/scan/scan.def``) and the top
after placement (``build/ldpc_decoder/place/place.def``), with netlists written from those DEFs.
The tools that run each check are listed in tools/README.rst.

========================= ==================================== ==================================
check                     make target                          input
========================= ==================================== ==================================
reset, four states        ``check-reset``                      RTL, and the top's netlist with the
                                                               slices as RTL
scan shift                ``check-scan-slice``,                final netlists, chains.txt of each
                          ``check-scan-top``                   level
clock insertion and skew  ``check-clock``                      flat session, SS and FF
flat setup and hold       ``check-flat-slack``                 flat session, SS and FF
SLVT share                ``check-slvt``                       final DEF of each level
utilization, channels     ``check-floorplan-targets``          final DEFs, slice LEF
IR drop over the levels   ``check-ir``                         each level's sign-off report.json
========================= ==================================== ==================================

Rules
-----

* The control outputs of the reset check are llr_ready, pay_valid, pay_first, pay_last,
  apb_pready, apb_pslverr and scan_out with scan_en at 0. A neighbour acts on these in every
  cycle. pay_data, pay_status and apb_prdata are read only under their handshake and may be
  unknown. Both resets are held for four APB cycles and the outputs are checked at every
  core_clk edge for 200 cycles after both synchronizers release.
* The scan check traces every chain in the netlist from scan_in to scan_out through buffers,
  inverters and the scan_en gates, and compares order and parity with chains.txt. It then shifts
  a pseudo-random stream through all chains at once with scan_en and scan_mode at 1 and both
  clocks at 100 MHz, and expects each bit back after the chain length, inverted once per SDFH.
  Only the flops of u_core_reset_sync and u_apb_reset_sync may be off a chain.
* Insertion is the latest clock arrival at any register or SRAM clock pin of core_clk, from the
  top pin, at most 595 ps. The arrival at a slice clock pin is taken at the first cell inputs
  inside the slice and must be at most 250 ps. Skew is the spread of late arrivals over all sinks,
  slice-internal and SRAM pins included, at most 100 ps.
* Slice utilization counts cells, taps and SRAMs over the core, without fill. The 46% of the plan
  is the synthesis-time figure, and the pass band is the flow's 40% to 55%, which allows for
  repair buffers.
* Channels are the gaps between u_slice0 and u_slice1 and between u_slice2 and u_slice3, and the
  north and south channels from the slices to the die edge, each at most 12 um.
* Each level's IR drop is judged against its own share by its sign-off run. The check here adds
  the two figures and fails above 3%, or when a report has no ir_drop_pct.

Early run
---------

``make checks-early``:

========================= ================================================ =========
check                     figure                                           result
========================= ================================================ =========
reset, RTL                27 control bits known for 200 cycles             pass
reset, top netlist        synthesized top, slices as RTL                   pass
scan shift, slice         4 chains of 1,447 to 1,448 flops, 5,791 of 5,791 pass
                          flops on chains, 513 bits compared
clock, flat               not measured, no clock tree                      fail
flat slack, SS            setup -5,150 ps, hold -16.3 ps                   fail
flat slack, FF            setup -4,502 ps, hold -34.7 ps                   fail
SLVT share                0% of 55,679 (slice), 0% of 47,406 (top)         pass
slice utilization         50.5% (19,158 of 37,935 um2)                     pass
channels                  10.812, 10.812, north 11.700, south 11.520 um    pass
IR sum                    no sign-off reports yet                          fail
========================= ================================================ =========

The early flat session links 29,081 core_clk sinks (42 SRAM clock pins) in about six seconds.
Without a tree or parasitics its arrivals are those of an unbuffered clock net, so the clock
check reports them and fails as not measured. The worst setup path is the reset bound to
apb_pready, and the worst core_clk path runs from scan_in[13] through a string of placement
buffers to a scan input in u_slice3. Both are estimates until the routed levels exist.

Every check was also seen to fail on a bad input (``tests/checks/``): a copy of the RTL with the
reset of the pslverr flop removed, a chain with a broken link, a wrong parity in the record and a
flop that does not shift, clock arrivals over each limit, a missing netlist, an SLVT share of 30%,
a channel of 13 um, a full slice and an IR sum of 3.2%.

Not run yet: the scan shift of the top, which has no stitched chains, the flat clock and slack
checks on routed levels with parasitics, and the IR sum, which needs both sign-off reports.

Final run
---------

``make checks`` on the slice of run F (runs/slice_signoff.rst) and the fifth routed top
(runs/ldpc_decoder_route5.rst), the layouts that make builds from commit a1fc6d1, with the
netlists and parasitics of the whole sign-off runs F and D:

========================= ================================================ =========
check                     figure                                           result
========================= ================================================ =========
reset, RTL                27 control bits known for 200 cycles             pass
reset, top netlist        synthesized top, slices as RTL                   pass
scan shift, slice         4 chains of 1,416 flops, 512 bits compared       pass
scan shift, top           21 chains, 28,845 flops, 6,078 bits compared     pass
clock, flat, SS           insertion 585.0 ps (an init stage register of    pass
                          u_slice2), skew 63.1 ps over 28,839 sinks,
                          slice pins 240.2 to 241.9 ps
clock, flat, FF           insertion 357.2 ps, skew 42.7 ps, slice pins     pass
                          146.8 to 149.5 ps
flat slack, SS            setup +33.6 ps, hold +31.6 ps                    pass
flat slack, FF            setup +284.3 ps, hold +13.7 ps                   pass
SLVT share                0% of 58,197 (slice), 0% of 52,968 (top)         pass
slice utilization         52.7% (19,973 of 37,935 um2), routed             pass
channels                  10.812, 10.812, north 11.700, south 11.520 um    pass
IR sum                    0.26% (slice) + 1.67% (top) = 1.93% of 3%        pass
========================= ================================================ =========

The worst flat setup path at SS runs from the parity store through u_slice2 into u_slice3's P1
(+33.6 ps), and the worst hold at FF lies between registers of the parity store (+13.7 ps). The
path from u_llr_stager.port_ready to llr_ready, the worst of the previous layout at +2.3 ps, has
left the list of the worst paths since its output gate was fixed at the pin
(runs/ldpc_decoder_route5.rst).

On the layout of run B the same checks gave setup +2.3 ps, insertion 577.3 ps and skew 57.3 ps at
SS, and an IR sum of 1.92%. The layout of the stopped run C, with the slice of run F but the clock
tree before its change, failed the clock check: insertion 615.7 ps and slice pins up to 254.5 ps
at SS in the flow's flat session.

Release 1.1
-----------

``make eco-checks`` runs the same targets on the 1.1 top: its final DEF, netlist and chain record,
the netlists and parasitics of its whole sign-off run (ldpc_decoder-eco1, SIGNOFF PASS), the
patched RTL around the reset simulation, and the unchanged slice. The figures are from that target
on the build of commit da4a7de, with the flat session repeated after the change to the flat check
below (commit 3ff0a49); the release build of 1.1 repeats them (runs/release.rst):

========================= ================================================ =========
check                     figure                                           result
========================= ================================================ =========
reset, RTL                27 control bits known for 200 cycles, 1.1 RTL    pass
reset, top netlist        synthesized 1.1 top, slices as RTL               pass
scan shift, slice         4 chains of 1,416 flops, 512 bits compared       pass
scan shift, top           21 chains, 28,849 flops (chain 20 has 54),       pass
                          6,074 bits compared
clock, flat, SS           insertion 585.0 ps, skew 63.1 ps, slice pins     pass
                          240.2 to 241.9 ps
clock, flat, FF           insertion 357.2 ps, skew 42.7 ps, slice pins     pass
                          146.8 to 149.5 ps
flat slack, SS            setup +33.3 ps, hold +36.3 ps                    pass
flat slack, FF            setup +279.2 ps, hold +12.2 ps                   pass
SLVT share                0% of 58,197 (slice), 0% of 53,203 (top)         pass
slice utilization         52.7%, the slice is unchanged                    pass
IR sum                    0.26% (slice) + 1.67% (top) = 1.93% of 3%        pass
========================= ================================================ =========

The shift compares four bits fewer at the top than in 1.0, because the session runs a fixed
number of cycles and chain 20 is four flops longer.

Flat timing reads the constraints as sign-off does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run of the flat check on the 1.1 top failed at SS with setup -12.2 ps, on the path from
the core reset synchronizer to llr_ready, which sign-off times at +81.9 ps (+87.7 ps in 1.0). The
path itself was 5.9 ps slower than in 1.0, from rerouted neighbours. The rest was the reference of
the port budget. The constraints take the register nearest the mean clock arrival as that
reference. Sign-off sees the slices as blocks, so it picks a top register. The flat session saw
all 28,839 sinks, and a shift of the mean by 0.06 ps moved its pick from u_parity_store.parity[71]
to u_slice2/u_group2.p2_word[40]. That register shares only the clock trunk with the reset
synchronizer, and the common-path credit fell from 56.2 to 7.8 ps:

========================= ================= ================= =========================
flat session at SS        reference         common-path       llr_ready slack
========================= ================= ================= =========================
1.0 top, old check        parity[71]        56.2 ps           +45.5 ps
1.1 top, old check        u_slice2 register 7.8 ps            -12.2 ps
========================= ================= ================= =========================

The budget is defined against the top's port registers (design review, R21), so the check now
resolves the constraints on the top's own database with the slices as blocks, as sign-off and the
hand-off read them (flow/handoff/write_sdc.tcl), and times the flat design with that copy. The
reference is then u_parity_store.ring[1][737] on the 1.0 top and u_parity_store.ring[2][481] on
the 1.1 top. On the 1.0 layouts the new check gives setup +33.6 / +281.8 ps and hold
+36.2 / +13.7 ps at SS / FF, against +33.6 / +284.3 and +31.6 / +13.7 ps with the old one.
