==============================
Junebug-LDPC integration notes
==============================

``ldpc_decoder`` is delivered as one hard block, a strip that sits between the demapper to the
north and the outer decoder to the south. LLRs enter on the north edge and payload leaves on the
south edge, both over the core region in the middle of the strip. Control, scan, resets and
apb_clk enter at the west end. Inside, four copies of the hardened ``ldpc_slice`` stand in a row,
two on each side of the core region. The DSP carries ten instances of the block.

The decoding rule, schedule and budgets are in the Junebug-LDPC plan of record. What is seen at
the ports and registers is specified in the Junebug-LDPC interface.

Outline
=======

The tables of this section and of Pins, Power and Routing layers are written by
scripts/integration_tables.py from the routed layout of commit a1fc6d1, signed off in run D: the top's final DEF, the
slice's DEF and LEF, the top's settings and the bump points of the top's sign-off configuration.
On a new layout, ``make integration-tables`` writes them to build/integration_tables.rst, with
LAYOUT_COMMIT set to the commit that the layout was built from, and they are copied here
unchanged. The script stops on a missing input and on straps or bump points that do not agree
with the settings.

The plan of record estimated 1,023 x 224 um (section Floorplan, Core region and strip). The core
region is 195 um wide as planned, with its eight LLR buffers in two rows under the north edge, and
every channel came out under 12 um, so the die is slightly smaller than the estimate.

============================== ===============================================
item                           value
============================== ===============================================
die                            1,011.528 x 221.94 um, 224,499 um2
core area                      1.08 um inside the die on every side
rows                           814 rows of 0.27 um
slice outline                  195.156 x 198.72 um (ldpc_slice)
u_slice0                       R0 at (7.104, 11.52), x 7.104 to 202.26 um
u_slice1                       R0 at (213.072, 11.52), x 213.072 to 408.228 um
u_slice2                       MY at (603.252, 11.52), x 603.252 to 798.408 um
u_slice3                       MY at (809.22, 11.52), x 809.22 to 1,004.376 um
core region                    x 408.228 to 603.252 um, 195.024 um wide
channel, north                 11.7 um
channel, south                 11.52 um
channel, u_slice0 and u_slice1 10.812 um
channel, u_slice2 and u_slice3 10.812 um
west end                       7.104 um
east end                       7.152 um
LLR buffer row                 4 SRAMs at y 174.048 um, x 412.24 to 599.24 um
LLR buffer row                 4 SRAMs at y 127.056 um, x 412.24 to 599.24 um
decision buffer row            2 SRAMs at y 1.104 um, x 458.99 to 552.49 um
============================== ===============================================

Positions are in um from the block's origin at its south-west corner. The block can be placed R0
or MY. Both keep LLRs on the north edge and payload on the south edge. MY moves the APB, scan,
reset and apb_clk pins to the east end.

Pins
====

===== ========================================= ==== ========= ==================== =========
edge  ports                                     pins layer     position (um)        step (um)
===== ========================================= ==== ========= ==================== =========
north core_clk                                  1    M5        x 505.74
north llr_data[255:0], llr_first, llr_ready,    259  M5        x 419.052 to 592.428 0.672
      llr_valid
south pay_data[63:0], pay_first, pay_last,      76   M5        x 467.916 to 543.564 1.008
      pay_ready, pay_status[7:0], pay_valid
west  apb_clk, apb_paddr[11:0], apb_penable,    82   M4 and M6 y 0.528 to 7.568     0.096
      apb_prdata[31:0], apb_pready, apb_psel,
      apb_pslverr, apb_pwdata[31:0], apb_pwrite
west  rst_apb_n, rst_core_n                     2    M4        y 0.54 to 0.636      0.096
west  scan_en, scan_in[20:0], scan_mode,        44   M4 and M6 y 0.732 to 10.908    0.096
      scan_out[20:0]
east  none                                      0
===== ========================================= ==== ========= ==================== =========

Positions are pin centres along the edge, and step is the most common distance between
neighbouring pins of a row. The north pins leave out the M5 supply straps, so their spacing is not
uniform.

The port budgets (400 ps into the LLR inputs, 450 ps out of the payload, 5 ns on APB and 3 ns on
every port in shift mode) are given in the interface, section Top ports. The demapper and the
outer decoder must meet them at the pins. They count from the mean arrival of core_clk or apb_clk
at the block's registers.

Clocks and resets
=================

======== ========= ============================================================================
clock    frequency notes
======== ========= ============================================================================
core_clk 1.0 GHz   LLR and payload ports, decoding, counters. Insertion delay at most 595 ps
                   from the pin and skew at most 100 ps over all sinks (585.0 ps and 63.1 ps
                   at SS, 357.2 ps and 42.7 ps at FF, in flat timing of the layout of run D).
apb_clk  100 MHz   APB port and CTRL, asynchronous to core_clk
======== ========= ============================================================================

In shift mode both clocks run at 100 MHz. The DSP's clock tree should treat the block's core_clk
pin as a sink with 595 ps of insertion behind it.

* rst_core_n and rst_apb_n are active low. Each may be asserted asynchronously, and each is
  released through a two-flop synchronizer in its own domain, so the block leaves reset two edges
  of that clock after the pin rises.
* Each reset must stay low for at least two edges of its own clock, with that clock running.
* The two resets are independent. A core reset loses the frames in flight and keeps the APB
  registers. An APB reset returns CTRL to its reset value while decoding goes on.
* llr_ready, pay_valid and apb_pready are held low while their domain is in reset, so no transfer
  takes place on a port whose logic is in reset.
* Each slice registers its reset once at its pin, so slice state enters and leaves reset one
  core_clk cycle after the top's. This is not visible at the ports.
* scan_mode must be 0 in the functional mode. With scan_mode at 1 the synchronizers are bypassed
  and the reset pins act directly, for test.
* scan_en must be 0 in the functional mode. It also opens every clock gate.

Power
=====

The supply enters on M9. The block's M9 straps are its supply pins, and the DSP's bumps connect to
them. Below them, M8 and M7 bring the supply down to the slices' M6 straps, and M5, M6 and the
cell rails feed the logic of the core region and channels. The M8 and M9 straps have the largest
width that these layers allow.

========= ========== ===== ===== ===== ========= ========= ========= ==================
layer     direction  width pitch gap   first VDD first VSS count     extent
========= ========== ===== ===== ===== ========= ========= ========= ==================
M1 rails  horizontal 0.018 0.54  0.252 y 1.35    y 1.08    407 / 408 outside the slices
M2 rails  horizontal 0.018 0.54  0.252 y 1.35    y 1.08    407 / 408 outside the slices
M5 straps vertical   0.12  4.32  0.072 x 2.272   x 2.08    236 / 236 outside the slices
M6 straps horizontal 0.288 8.64  0.096 y 5.464   y 5.08    25 / 25   outside the slices
M7 straps vertical   0.544 10.8  0.544 x 4.168   x 3.08    94 / 94   whole die
M8 straps horizontal 2     6.25  1.125 y 8.205   y 5.08    35 / 35   whole die
M9 straps vertical   2     6.25  1.125 x 8.205   x 5.08    161 / 161 whole die
========= ========== ===== ===== ===== ========= ========= ========= ==================

All figures are in um, and positions are strap centres from the block's origin. Pitch is between
straps of the same rail, gap is the space between a strap and its neighbour of the other rail,
count is the number of VDD and of VSS straps, and extent tells whether the straps also pass over
the slices.

The grid is planned for a square bump array of each rail. The IR analysis places the bumps as
below, and each pad feeds every M9 strap of its rail under it at three points along the strap.
The array is given as columns x rows, and per slice counts the bumps whose centres lie over one
slice.

==== =============== ========== ======== ====== ================ ========= =========
rail first bump (um) pitch (um) pad (um) array  straps under pad per slice IR points
==== =============== ========== ======== ====== ================ ========= =========
VDD  (14.455, 30)    50         16       20 x 4 3                16        720
VSS  (36.33, 55)     50         16       20 x 4 3                16        720
==== =============== ========== ======== ====== ================ ========= =========

A bump map that covers fewer straps under each pad carries more current in each strap near the
bump, and its drop must be checked with the block's grid again.

The static IR drop limit of 3% per rail is split between the levels, because their drops add:

================================= ========= ================
part                              share     at 0.70 V (TT)
================================= ========= ================
top, bumps to the slice pins      2.0%      14 mV
inside a slice                    1.0%      7 mV
total                             3.0%      21 mV
================================= ========= ================

Each SRAM is counted at 2.5 mW. One instance holds 42 SRAMs, so 105 mW of SRAM power per
instance enters the IR analysis, and the logic's share comes from the workload's power run. On
the layout of run D one instance draws 343.8 mW at TT on the workload (0.49 A at 0.70 V on each
rail), of which each slice takes 66.2 mW. The drop came to 1.65% on VDD and 1.67% on VSS at the
top and 0.26% inside a slice, 1.93% in all against the block's 3.0%, measured from the bump
points of the Bumps table. The drop in the DSP's grid up to those bumps is outside this figure.

Routing layers
==============

======= ================================== ==================================
layer   top                                slice
======= ================================== ==================================
M1, M2  pin access (M1), signals (M2),     signals, supply rails
        supply rails
M3, M4  signals                            signals
M5, M6  signals, supply straps, clock (M6) signals, supply straps, clock
M7      signals, clock, supply straps      not used
M8, M9  supply grid only                   not used
======= ================================== ==================================

Clock wiring above the last buffer level stays on M6 and M7 at the top and on M5 and M6 in the
slices. The slices' supply pins are their M6 straps, which the top's M7 straps reach. The block
has wiring on every layer over its whole outline, so DSP signals must be routed around it:

============= ================ =======================================
keep-out      layers           extent
============= ================ =======================================
signal wiring M1 to M7         whole die, M1 to M6 inside the slices
supply grid   M1, M2, M5 to M9 whole die
core_clk pin  M5               no other pin from x 503.74 to 507.74 um
DEF blockages                  none
============= ================ =======================================

Hand-off views
==============

``make handoff`` writes the views of both levels into build/handoff/ldpc_slice/ and
build/handoff/ldpc_decoder/, once the layouts are built and each level has a sign-off run. It
builds no layout, and it fails on a missing input, on a layout that no longer matches the
checkout and on any failed check of its files. The README's section Hand-off lists each file and
its check.

========= ============================================================================
view      content
========= ============================================================================
GDS       the top with the slices' and the kit's cells merged in; the SRAMs are outlines
LEF       abstract with signal pins, obstructions by layer and the VDD and VSS pins on M9
Liberty   timing model at SS, TT and FF from the routed level with its parasitics
netlists  logical with scan, and physical with taps, fill and supply connections
SPEF      sign-off's parasitics of each corner (ASAP7 has one RC set, so they are equal)
SDC       func and shift, resolved into plain commands with no sourced file or variable
reports   clock layers of each level, and the derived Liberty against the kit's
manifest  size, SHA-256 and commit of every file
========= ============================================================================

* Each Liberty view is written in a session of its own with only its corner loaded, and with no
  driving cell on the clock port, so each keeps its own corner's clock-to-output.
* The SDC's port delays are resolved at SS and count from the clock pin of the register nearest
  the mean clock arrival there. A TT or FF analysis must set that corner's derates.
* The top's LEF blocks M1 to M9 over the whole die, so nothing is routed over the block.

Ten instances
=============

The DSP carries ten instances of the block, each decoding its own stream. They share no logic,
SRAM or state. Each instance needs its own:

* LLR and payload ports, at 53.3 Gb/s of payload per instance at the iteration ceiling, which is
  533 Gb/s for the ten
* APB window of 4 KB (apb_paddr[11:0]), with its own ID, CTRL, STATUS and counters
* rst_core_n and rst_apb_n, so that one stream can be reset without the others
* 21 scan chains, shifted at 100 MHz

core_clk and apb_clk can be common to all ten, with each instance's core_clk pin taken as a sink
of the DSP's tree as above. The frame sequence number in pay_status counts per instance.
