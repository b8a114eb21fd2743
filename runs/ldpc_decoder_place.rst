Top placement
=============

First placement of ``ldpc_decoder`` on the strip floorplan, with the four slices as macros, at the
slow corner (SS). The slices are read as an abstract LEF and a Liberty view written from the placed
slice, before its clock tree, so every figure that crosses a slice boundary is an estimate. Timing
uses ideal clocks and placement parasitics. The constraints were a stand-in for the top's own file
(same clocks, uncertainties, cell derates and port delays, ``scan_en`` and ``scan_mode`` held at 0,
the reset inputs false paths), because ``constraints/ldpc_decoder.sdc`` was not yet in the tree
when the run was made.

.. image:: ldpc_decoder_place.png
   :width: 700

Strip
-----

The slices are 195.156 by 198.72 um. They sit on the M5 pitch in x, so that their north and south
pins stay on track, and on 0.192 um in y, where the M4 and M6 tracks of slice and top coincide.
A mirrored slice keeps its M5 pins on track only at x = 0.024 - width (modulo 0.048 um), so the
eastern pair is snapped to that offset.

The core region is set by the north SRAM row: four facing pairs (MY, logic column, R0) of 33.25 um
SRAMs with 18.36 um columns, 8 x 33.25 + 4 x 18.36 = 339.4 um. A column of 18.36 um leaves 15.3 um
of rows between the 1.512 um pin halos, wide enough to get taps. The strip is therefore 1,144 um
long and 5.15 times its height, against about 4.5 in the architecture plan, whose core region of
170 to 240 um cannot hold eight SRAMs in one row.

=================== ==================================================
item                value
=================== ==================================================
die                 1,143.936 x 221.940 um (814 rows, 21,144 sites)
core area           1.080 um inside the die
core region         x 402.228 to 741.684 um, 339.456 um wide
south channel       11.520 um (APB, reset and scan from the west end)
north channel       11.700 um (clock trunk)
slice channels      10.812 um between u_slice0 and u_slice1, and between u_slice2 and u_slice3
u_slice0            (1.104, 11.520) R0
u_slice1            (207.072, 11.520) R0
u_slice2            (741.684, 11.520) MY
u_slice3            (947.652, 11.520) MY
LLR buffer row      y = 174.048 um, slice 0 pair furthest west, bank 0 MY and bank 1 R0
decision buffers    y = 1.104 um, facing across an 18.36 um column at the middle
parity store        60 um column at the middle of the core region, y 48.4 to 173.5 um
=================== ==================================================

LLR pins are on M5 along the north edge over the core region, 1.008 um apart, with ``core_clk`` at
the middle and 2 um kept clear on each side of it. Payload pins are on M5 along the south edge at the
same spacing. The 128 APB, reset, ``apb_clk`` and scan pins are on M4 and M6 at the west edge, within
the height of the south channel.

Power grid
----------

The core region and channels get M1 and M2 rails and M5 and M6 straps as in the slice. M7 straps
(0.544 um, 10.8 um pitch) run over the whole strip and reach the slices' M6 supply pins through a
macro grid. M8 and M9 straps of 1.6 um on a 25 um pitch carry the supply, and the M9 straps are the
pins for the bumps. The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, to
respect the via spacing rules. Both nets were reported fully connected. The IR budget at the top is
2.0% with bumps on a 50 um pitch for each rail. IR drop was not analysed in this run, and M8 and M9
need ``set_layer_rc`` values (8.4e-3 and 8.9e-3) before it can be.

Placement
---------

We first let the placer spread the top logic freely. The APB registers and counters then followed
the APB pins to the west end, and a counter increment crossed 400 um of wire (-276 ps). The reset
synchronizer stood under u_slice1. The parity store settled 40 um west of the middle of the core
region, which left the east flip span from u_slice3 through u_slice2 at -125 ps while the west one
met by 8 ps.

Three changes fixed this by placement:

- All top logic is held to the core region by a placement region. The legalizer keeps other cells out
  of a region, and a new buffer joins the group of its driver, so a reset buffer that repair had put
  in the south channel next to u_slice0 was pulled 300 um back into the core region (-485 ps at
  ``u_slice0/rst_n``). Before each legalization every movable cell is now given the group of the
  region in which it stands, or none.
- The parity store and its merge gates take a column at the middle of the core region. The gates
  lost their module names in synthesis and are found as the combinational fan-in of the store's
  registers (10,326 cells in all).
- Repair runs a second time after the first legalization, and the hold buffers (HB) are kept out of
  setup repair. A long LLR net had been buffered with HB cells whose slew reached 272 ps after
  legalizing (-114 ps).

======================================== ========== ========== ============================
run                                      WNS (ps)   TNS (ps)   worst end
======================================== ========== ========== ============================
free placement                           -327.6     -20,673    llr_ready from reset sync
core region, store flops only            -2,403.8   -1,472,677 legalizer moved buffers
regroup by location                      -50.2      -125.4     u_slice3/rst_n
store column with its merge gates        -114.1     -321.6     LLR data into SRAMs
repair after legalizing, no HB buffers   -34.0      -53.7      u_slice0/rst_n
======================================== ========== ========== ============================

The check-parity loop spans at the end, at SS after detailed placement:

=============================================================== ===========
span                                                            slack (ps)
=============================================================== ===========
store head to u_slice1 par_in, par_out, u_slice0 P1             +37.3
u_slice0 P4 to u_slice1 flip_in, flip_out, store                +58.7
store head to u_slice2 par_in, par_out, u_slice3 P1             -19.7
u_slice3 P4 to u_slice2 flip_in, flip_out, store                +28.7
store head to u_slice1 par_in                                   +237.0
=============================================================== ===========

Two ends still miss::

    u_core_reset_sync.sync_n  ->  u_slice0/rst_n      -34.0   library setup time 479.5
    u_parity_store.parity[765] -> u_slice2/par_out[765] -> u_slice3/par_in[765]   -19.7

The first is set by the RTL and the slice view. One synchronizer output drives the synchronous reset
of every register in the strip within one cycle, and the placed slice has no reset buffer tree yet,
so its view asks for the reset 358 to 480 ps before the clock. The top spends about 500 ps from the
synchronizer to the slice pins 480 um away. A reset register at each slice, or a multicycle reset
release, would end it; we leave the RTL as it is and report it. The second loses 130 ps on a 43 fF
net from the store column to u_slice2's inner edge for a bit at the top of the slice, and 187 ps
in u_slice2's feedthrough.

The early sign-off run on the placed DEF, with ``constraints/ldpc_decoder.sdc``, gave SIGNOFF PARTIAL
with lock, placement (taps), exceptions, constrained and sdc passed, and 16 scan pins without a driver
yet, as an early run allows.

Cells and run times
-------------------

Synthesis of the top, with the slice as a black box, gave 17,480 cells (5,910 registers). After
placement the top holds 58,918 instances: 47,406 cells without taps and macros, of which 27,630 are
repair buffers and 2,194 tie cells for the outer slices' unused inputs. That is over the ceiling of
34,000 cells in the top's limits. The buffers come mostly from the 768-bit parity and flip buses
across the 339 um core region under the 100 ps slew limit, and from the price of area that we set
low because the core region is 4% full.

=============================== ==========
stage                           wall time
=============================== ==========
synthesis                       6 s
slice views, three corners      20 s
floorplan                       3 s
power grid                      2 s
placement                       68 s
=============================== ==========

Not done
--------

- The run used a stand-in for ``constraints/ldpc_decoder.sdc`` and slice views from a placed slice
  with its own stand-in constraints. Both must be replaced and the run repeated.
- Scan flops were swapped (5,914 of 5,918, the reset synchronizers excluded) but the top chains
  are not stitched.
- No clock tree, hold repair, global route or IR analysis. Routing blockages over the slices were not
  needed because the slice abstract already blocks M1 to M6 over its whole outline.
- The cell count is over the top's ceiling and must come down before routing.
