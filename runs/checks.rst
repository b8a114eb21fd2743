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

``make checks`` on the slice of runs/slice_signoff.rst (run D) and the fourth routed top
(runs/ldpc_decoder_route4.rst), with the netlists and parasitics of the top's whole sign-off run B
(runs/ldpc_decoder_signoff.rst):

========================= ================================================ =========
check                     figure                                           result
========================= ================================================ =========
reset, RTL                27 control bits known for 200 cycles             pass
reset, top netlist        synthesized top, slices as RTL                   pass
scan shift, slice         4 chains of 1,416 flops, 512 bits compared       pass
scan shift, top           21 chains, 28,845 flops, 6,078 bits compared     pass
clock, flat, SS           insertion 577.3 ps (an LLR beat register),       pass
                          skew 57.3 ps over 28,839 sinks, slice pins
                          237.8 to 243.1 ps
clock, flat, FF           insertion 340.8 ps, skew 29.8 ps, slice pins     pass
                          146.2 to 153.3 ps
flat slack, SS            setup +2.3 ps, hold +37.0 ps                     pass
flat slack, FF            setup +240.8 ps, hold +11.6 ps                   pass
SLVT share                0% of 62,145 (slice), 0% of 54,401 (top)         pass
slice utilization         51.5% (19,541 of 37,935 um2), routed             pass
channels                  10.812, 10.812, north 11.700, south 11.520 um    pass
IR sum                    0.28% (slice) + 1.63% (top) = 1.92% of 3%        pass
========================= ================================================ =========

The earliest sink at SS is an accumulator SRAM of u_slice0 at 520.0 ps, so the top's own sinks lie
inside the slices' spread. The second layout read 671 ps of insertion and 168 ps of skew here.
The worst flat path at SS runs from u_llr_stager.port_ready to the llr_ready output (+2.3 ps),
where the top's sign-off timing reads more (+25.8 ps worst over all ends), and the worst
register-to-register path lies inside the slices (+24.5 ps). On the third
layout (run A) the same checks gave setup +24.5 ps, insertion 578.1 ps and skew 57.4 ps at SS, and
an IR sum of 2.77%.
