Top route, third layout
=======================

Third layout of ``ldpc_decoder``, on the views and GDS of the slice that passed its whole sign-off
run (runs/slice_signoff.rst, run D). It is the layout that the top's whole sign-off run judged
(runs/ldpc_decoder_signoff.rst). Floorplan, pins and placement are those of the second layout
(runs/ldpc_decoder_route2.rst). Figures are at the slow corner (SS) unless noted.

.. image:: ldpc_decoder_finish.png
   :width: 700

Rebuilt on the current slice
----------------------------

The second layout was built on views of an earlier slice layout. Rebuilt unchanged on the current
views, the flow's extraction after the ECO read -28.8 ps at SS on four flip ends into the parity
store, 75 clock nets over the 50 ps clock slew limit and the store's registers up to 625 ps late.
The worst path showed where the time went:

.. code-block:: text

   255.6   u_slice0/core_clk
   494.3   u_slice0/flip_out[648]       slice view, clock to output
   275.9   u_slice1/flip_out[648]       the inner slice's feedthrough and XOR
   220.9   two rebuffers and six load_slew buffers, the six within 3 um of each other
   137.5   XNOR, NOR, XOR of the merge
   -28.8   slack at u_parity_store.parity[648]/D

Two causes were found and fixed.

* The legalizer keeps every cell without a group out of a placement region, and the clock tree's
  buffers have none. All 222 leaf buffers of the parity store stood on the two edges of its 80 um
  region, 115 at x = 465 um and 107 at x = 546 um, and drove their registers over up to 40 um.
  The regions have served their purpose once scan is stitched, so the tree stage now removes
  them first.
* The ECO repaired slew with a 20% margin on the global route's estimate before setup. On long
  flip wires that stacked buffers at the driver end, each one placed beside the last, without
  changing the wire. The ECO now repairs slew once, after hold, with a 10% margin, and ends with
  the router's own repair on the extracted routes (tools/hooks/routed_repair.tcl), which routes
  and extracts again after each round and takes back a round that loses. It aims 15 ps under the
  slew limit, because two partial sign-off runs read repair-buffer inputs over the SRAM rows up to
  7 ps over the limit where the router's extraction had them under it.

================================== ============ ============
flow's figures, SS                 rebuilt      third layout
================================== ============ ============
setup after fill (extracted)       -28.8 ps     +20.5 ps
hold after fill, FF                +14.1 ps     +13.4 ps
clock nets over 50 ps              75           1 (51.3 ps)
data pins over 100 ps              8 to 12      0
core_clk sinks of the top, late    523 to 625   543 to 573
slice clock pins, late             245 to 256   236 to 239
tree wire                          19.9 mm      13.4 mm
================================== ============ ============

The first column is the second layout's flow rebuilt unchanged on the current slice views, the
second the layout that was signed off.

``make clock-layers LEVEL=ldpc_decoder`` finds 176 core_clk nets above the last buffer level and
569 leaf nets, and none of the upper nets has wire below M6 beyond pin access of up to 1 um.

Power grid
----------

VDD dropped 2.49% against the top's 2.0% share. The EM currents of that run showed up to 9.2 mA
in an M9 strap and 4.3 mA in an M8 strap next to the bumps over the core region, which carries
the top's 54 mW (28 mW of it in its ten SRAMs) in 195 by 200 um, while the slices draw nothing at
this level. The M8 and M9 straps stay 1.6 um wide, and their pitch is halved to one strap of each
rail every 12.5 um. The bump map is placed so that each 16 um pad covers two straps of its rail,
and the bump points are now written from the routed DEF by scripts/bump_sources.py. A partial run
of the IR check on a layout with this grid read 1.58% on VDD (4.3 mA the largest strap current)
and 1.29% on VSS.

Runtime
-------

On six threads, placement took 49 s, the tree 26 s, routing 175 s and the ECO 54 s; the whole
top rebuilds from its floorplan to GDS in about eight minutes.

Still open
----------

- The whole run A (runs/ldpc_decoder_signoff.rst) counted each slice with its own 64.7 mW, and the
  drop at the slices' supply pins came out at 2.49% on both rails.
- Three slew pins at SS, on two nets from the middle of the core region to both ends of the LLR
  SRAM row. The router's full extraction reads them at 93 to 98 ps, and neither the routed repair
  nor a further repair round with a 120 um wire limit split them.
