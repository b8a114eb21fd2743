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

The figures below are those of the first top placement (runs/ldpc_decoder_place.rst). The plan
of record estimated 1,023 x 224 um. The core region came out wider than planned because its
eight LLR buffers stood in one row, and the outline will change if they are rearranged.

=================== ==========================================================================
item                value
=================== ==========================================================================
die                 1,143.936 x 221.940 um, about 0.254 mm2
core area           1.080 um inside the die on every side
slices              195.156 x 198.720 um each at y = 11.520 um, u_slice0 and u_slice1 (R0) west
                    of the core region, u_slice2 and u_slice3 (MY) east of it
core region         x = 402.228 to 741.684 um, 339.456 um wide
north channel       11.700 um, clock trunk
south channel       11.520 um, APB, reset and scan from the west end
slice channels      10.812 um
=================== ==========================================================================

The block can be placed R0 or MY. Both keep LLRs on the north edge and payload on the south edge.
MY moves the APB, scan, reset and apb_clk pins to the east end.

Pins
====

====== ============================================================== ===== ==================
edge   ports                                                          pins  layer
====== ============================================================== ===== ==================
north  llr_data[255:0], llr_first, llr_valid, llr_ready, over the     260   M5
       core region
north  core_clk, at the middle of the core region, with 2 um kept     1     M5
       clear on each side
south  pay_data[63:0], pay_first, pay_last, pay_status[7:0],          76    M5
       pay_valid, pay_ready, over the core region
west   apb_*, scan_en, scan_mode, scan_in[20:0], scan_out[20:0],      128   M4 and M6, within
       rst_core_n, rst_apb_n, apb_clk                                       the south channel
east   none                                                           0
====== ============================================================== ===== ==================

The port budgets (400 ps into the LLR inputs, 450 ps out of the payload, 5 ns on APB and 3 ns on
every port in shift mode) are given in the interface, section Top ports. The demapper and the
outer decoder must meet them at the pins. They count from the mean arrival of core_clk or apb_clk
at the block's registers.

Clocks and resets
=================

======== ========= ============================================================================
clock    frequency notes
======== ========= ============================================================================
core_clk 1.0 GHz   LLR and payload ports, decoding, counters. Insertion delay 595 ps from the
                   pin, skew 100 ps over all sinks.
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

The supply enters on M8 and M9. The block's M8 and M9 straps are 2.0 um wide, the largest width
of these layers, with one strap of each rail every 6.25 um, and its M9 straps are the pins that
the DSP's bumps connect to. The grid is planned for 16 um bumps on a 50 um pitch for each rail,
which puts about 16 bumps of each rail over a slice. The IR analysis places the first VDD bump at
(14.455, 30) um and the first VSS bump at (36.33, 55) um from the block's origin, so that each pad
covers three straps of its rail. A bump map that covers fewer straps under each pad carries more
current in each strap near the bump, and its drop should be checked with the block's grid again.

The static IR drop limit of 3% per rail is split between the levels, because their drops add:

================================= ========= ================
part                              share     at 0.70 V (TT)
================================= ========= ================
top, bumps to the slice pins      2.0%      14 mV
inside a slice                    1.0%      7 mV
total                             3.0%      21 mV
================================= ========= ================

Each SRAM is counted at 2.5 mW. One instance holds 42 SRAMs, so 105 mW of SRAM power per
instance enters the IR analysis, and the logic's share comes from the workload's power run. The
measured drops are in the README's table of targets, with the run that gave each.

Routing layers
==============

======= ================================== ==================================
layer   top                                slice
======= ================================== ==================================
M1, M2  signals (M2), supply rails         signals, supply rails
M3, M4  signals                            signals
M5, M6  signals, supply straps, clock (M6) signals, supply straps, clock
M7      signals, clock, supply straps      not used
M8, M9  supply grid only                   not used
======= ================================== ==================================

Clock wiring above the last buffer level stays on M6 and M7 at the top and on M5 and M6 in the
slices. The slices' supply pins are their M6 straps, which the top's M7 straps reach. The block
uses every layer up to M7 for signals and M8 and M9 for its grid, so DSP signals should be routed
around it.

Hand-off views
==============

The views are built by make and written to build/LEVEL/final/.

======== ================================ ========================= ===================================
view     ldpc_slice target                file                      ldpc_decoder target
======== ================================ ========================= ===================================
netlist  ``make finish LEVEL=ldpc_slice`` ldpc_slice.v              ``make finish LEVEL=ldpc_decoder``
SPEF     ``make finish LEVEL=ldpc_slice`` ldpc_slice.spef           ``make finish LEVEL=ldpc_decoder``
LEF      ``make views LEVEL=ldpc_slice``  ldpc_slice.lef            no target yet
Liberty  ``make views LEVEL=ldpc_slice``  ldpc_slice_SS.lib, TT, FF no target yet
GDS      ``make gds LEVEL=ldpc_slice``    ldpc_slice.gds            ``make top-gds LEVEL=ldpc_decoder``
SDC      constraints/ldpc_slice.sdc                                 constraints/ldpc_decoder.sdc
======== ================================ ========================= ===================================

* The top's files are named like the slice's (ldpc_decoder.v, ldpc_decoder.spef,
  ldpc_decoder.gds). Its GDS merges the slice GDS into the four slice instances.
* The top is built after the slice, because it reads the slice's LEF, Liberty and GDS and never
  rebuilds them (``make views gds LEVEL=ldpc_slice`` first).
* The Liberty views are written in one run per corner (SS at 0.63 V and 100 C, TT, FF), so each
  keeps its own corner's clock-to-output.
* The SDC files select the mode (functional, shift) and the corner role from the environment, and
  use the sign-off installation's procedure for the mean clock arrival. A user without that
  installation must replace those calls.
* The LEF and Liberty of the whole decoder are still to be written. Until then the DSP can only
  place the block from its GDS and time it flat from the netlist and SPEF.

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
