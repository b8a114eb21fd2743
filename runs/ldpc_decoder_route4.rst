Top route, fourth layout
========================

Fourth layout of ``ldpc_decoder``, made by make from commit dd6114c after the top's whole run A
(runs/ldpc_decoder_signoff.rst). It changes the power grid, the repair's slew aim and the scan
port buffers of the third layout (runs/ldpc_decoder_route3.rst), and nothing else. Figures are at
the slow corner (SS) unless noted.

Changes
-------

* **M8 and M9 straps.** Run A dropped 2.49% on both rails at the slices' supply pins, once each
  slice counted with the 64.7 mW of its own run. The straps are now 2.0 um wide, the largest width
  that the technology allows on these layers, with one strap of each rail every 6.25 um instead
  of 1.6 um every 12.5 um. The bump map is placed so that each 16 um pad covers three straps of
  its rail (``make top-bumps``).
* **Slew aim.** The three slew pins of run A were far loads of long nets over the LLR SRAM row,
  which the router's extraction read 5 to 15% faster than sign-off. Every repair of the top now
  aims at 85 ps instead of the 100 ps limit (flow_exceptions.tcl), not only the ECO's last one.
* **Scan port buffers.** In the first rebuild with the new grid, 21 scan_in ports met their AND
  gates with no buffer: the scan stage had taken a repair buffer on the port for a port buffer, and
  a later repair removed it. The scan stage now gives each scan port a buffer of its own unless a
  port buffer already stands there, and marks it so that repairs keep it.

Partial sign-off runs of a layout built this way in a separate work tree, which came out the
same as make's (identical DEF):

======================== ================= ================= =================
check                    run A             new grid only     fourth layout
======================== ================= ================= =================
ir, VDD                  2.49%             1.00%             1.03%
ir, VSS                  2.49%             0.73%             not run
electrical               3 slew pins, SS   21 port buffers,  13 of 13 pass
                                           6 slew pins, SS
slack                    pass              pass              pass
clocks                   pass              pass              pass
======================== ================= ================= =================

Flow figures
------------

================================== ============ ============
flow's figures                     third        fourth
================================== ============ ============
setup after fill, SS               +20.5 ps     +23.7 ps
setup after fill, TT / FF          +212 / +280  +203 / +268
hold after fill, FF                +13.4 ps     +14.5 ps
repair buffers and inverters       29,668       33,382
area, cells and outlines           177,745 um2  178,451 um2
tree latency, builder              244 to 525   239 to 519
================================== ============ ============

``make clock-layers LEVEL=ldpc_decoder`` finds 192 upper core_clk nets and 568 leaf nets, and no
upper net has wire below M6 beyond pin access.
