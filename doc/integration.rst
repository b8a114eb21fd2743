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

Release 1.5
===========

Release 1.5 keeps every pin of a clock net within 50 ps of clock slew, the inputs of clock tree
buffers included (plan of record, section Clocking). Its RTL, registers, ID (0x4C44_0102) and port
behaviour are those of 1.4. Both levels are laid out again with a clock slew repair on their
routes, and each gets its spare pool by the rule of 1.2 (runs/clock_slew.rst). For the chip:

* The outline, the pins and their order, the power grid and the bumps of both levels are those of
  1.4.
* Both levels' GDS, timing views, netlists, parasitics and spare lists are new files. The four
  slices are the new slice. Clock insertion and the port registers' mean arrival, which the
  port delays count from, are those that the new timing views give.
* The top's chains are stitched again by location on the new placement, with the same flops in
  each chain; the hand-off's chain file gives the order and the parity of every link.
* Release 1.5 has not been built by ``make release``, so release 1.4 stays the last hand-off, with
  the clock slew misses listed in the release record. The layouts of 1.5 keep the clock slew limit
  together with the 595 ps insertion target (runs/clock_slew.rst, section Insertion).

Release 1.4
===========

Release 1.4 mends the counter read at a core reset: a read cut by a short core reset at the edge
that served it could return a mixture of two values (interface, section Counter reads; design
review R45). Its registers, ID (0x4C44_0102) and port behaviour are those of 1.3, so software
sees no difference. The top is laid out again from the RTL with the changes of 1.1, 1.3 and 1.4,
and the spare pool is put into the new layout by the rule of 1.2 (plan of record, section Release
1.4; runs/ldpc_decoder_1v4.rst). For the chip:

* The outline, the pins and their order, the power grid and the bumps are those of 1.3, and the
  top's LEF abstract is equal to 1.3's byte for byte. The four slices are the 1.2 slice, with its
  views, GDS and spare list unchanged.
* Every layer of the top's GDS is new, and so are its timing views, netlists and parasitics. The
  mask comparison of 1.3 does not apply.
* The top's chains are stitched again by location: chains 16 to 19 hold 1,535 flops each and chain
  20 holds 55, and every one of them now returns a bit inverted at scan_out. The hand-off's chain
  file gives the order and the parity of every link.
* The top holds 878 spare and tie cells in 58 groups, 66 of them spare flops (992 in 66 groups in
  1.2 and 1.3). The spare list in the hand-off names each, and none is used.
* The clock layer report in the hand-off covers core_clk and apb_clk at the top.

Release 1.3
===========

Release 1.3 adds the error flag STATUS[2] and moves ID to 0x4C44_0102 (interface, sections
Revisions and STATUS). It is made in metal only on the 1.2 top: 21 spare gates and one spare flop
of 1.2 take a patch written by hand over nets at the APB registers, and only wires and vias of the
top's signal layers changed (runs/ldpc_decoder_1v3.rst). For the chip:

* Masks. Only the top's V1 to M7 masks change, with M1 only where a V1 via's bottom enclosure
  moved. Every layer below them, the grid's layers V7 to M9 and the slices are those of 1.2. The
  hand-off's mask comparison lists each layer with its counts.
* The outline, the pins and their order, the power grid, the bumps and the LEF abstract (equal to
  1.2's byte for byte) are those of 1.2. The four slices are the 1.2 slice, with its views, GDS and
  spare list unchanged.
* Software sees STATUS[2] and the new ID (interface, section Revisions). 1.1 software runs
  unchanged unless it requires STATUS[2] or ID to read as on 1.1.
* Scan chain 20 holds 55 flops, one more than in 1.2 (the flag, on spare_g006_ff_1), and
  scan_out[20] now comes out with the other parity. The hand-off's chain file gives the order and
  the parity of every link.
* The top's timing views, netlist, parasitics and GDS are new files. The patch reads no port, so
  the APB inputs keep 1.2's load, and the APB paths through the patch keep more than 0.6 ns of
  setup slack on the 10 ns apb_clk in the flow.
* The top's spare list marks the 22 spares that the patch uses and what each now is. The unused
  spares stay tied, and the pool that remains is in the record.

Release 1.2
===========

Release 1.2 adds spare cells to both levels, so that a fix found late can be made in metal only
(plan of record, section Spare cells). The function, the registers and the scan chains are those
of 1.1. Each slice holds 514 spare and tie cells in 34 groups and the top 992 in 66 groups, in
free sites of the released layouts, and no released cell moved, changed size or went
(runs/spares.rst). For the chip:

* The outline, the pins and their order, the power grid and the bumps are those of 1.1, and the LEF
  abstracts of both levels are equal to 1.1's byte for byte.
* The GDS, the netlists, the parasitics and the timing views of both levels are new files. The
  timing views' arcs moved within the figures recorded in runs/spares.rst (0.4 ps of hold at the
  top, under 1 ps of setup). They carry no leakage figure, so the spares' leakage is given here:
  about 0.2 uW more for each slice and 0.4 uW more for the top's own cells at TT, and 2.5 and
  4.9 uW at SS.
* Each level comes with a spare list (LEVEL_spares.tsv in the hand-off), which names every spare
  and tie cell with its cell, location, group, unit, tie nets and, for a spare flop, its clock
  leaf. The hand-off checks it against the level's netlist and DEF.
* The spare flops (38 in each slice and 68 at the top, 220 in the block) sit on clock leaves beside
  the registers that they are near, but on no scan chain. The scan section's count of flops on chains is
  unchanged, and a test tool should see them as non-scan flops with constant inputs.
* Every spare and tie cell is named spare_g*. A chip flow that re-optimizes the block's netlist
  must keep them (dont_touch), since their outputs are open by design.

Release 1.1
===========

Release 1.1 changes two APB registers for the DSP's performance-monitoring software: CLEAR clears
each counter on its own (bits 5:1, with bit 0 still clearing all five) and ID reads 0x4C44_0101
(interface, section Revisions). 1.0 software runs unchanged. It comes as a functional ECO on the
routed 1.0 top, so for the chip:

* The outline, the pins and their order, the LEF abstract (equal byte for byte), the power grid,
  the bumps and the four slices are those of 1.0. ``make integration-tables`` on the 1.1 top's
  final DEF gives the same tables as on 1.0's, so every table of these notes holds for both.
* 1,496 cells were added and 1,261 removed in the top's logic, beside the counters, east of
  u_slice1 and in the south channel (runs/ldpc_decoder_eco1.rst). No released cell moved.
* apb_pwdata[5:1] are now read. Their budgets are those of the other APB inputs.
* Scan chain 20 holds 54 flops, four more than in 1.0, with the same parity at scan_out[20]. The
  hand-off's chain file gives the new order.
* The timing models, netlists, parasitics and GDS of the top are new files. The hand-off's
  manifest names the release that it holds.

Outline
=======

The block was first released as 1.0 (commit 8b8a179), whose clean rebuild wrote the same final
DEFs, byte for byte, as the layouts of commit a1fc6d1 signed off in runs F and D. Every figure of
these notes that names those layouts or runs holds for release 1.0 unchanged, and for later
releases where their sections say so.

The tables of this section and of Pins, Power and Routing layers are written by
scripts/integration_tables.py from the routed layout of commit a1fc6d1, signed off in run D: the
top's final DEF, the slice's DEF and LEF, the top's settings and the bump points of the top's
sign-off configuration. On the release build, and on the 1.4 top of commit 2fa4af1, the script
gave the same tables. On a new layout, ``make integration-tables`` writes them to build/integration_tables.rst, with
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

The functional port budgets (400 ps into the LLR inputs, 450 ps out of the payload and 5 ns on
APB) are given in the interface, section Top ports. The demapper and the outer decoder must meet
them at the pins. They count from the mean arrival of core_clk or apb_clk at the block's registers.

Clocks and resets
=================

======== ========= ============================================================================
clock    frequency notes
======== ========= ============================================================================
core_clk 1.0 GHz   LLR and payload ports, decoding, counters. Insertion delay at most 595 ps
                   from the pin and skew at most 100 ps over all sinks (575.4 ps and 49.3 ps
                   at SS, 345.2 ps and 36.2 ps at FF, in flat timing of the layouts of
                   commit 616a0cc, runs/clock_slew.rst, section Insertion).
apb_clk  100 MHz   APB port and CTRL, asynchronous to core_clk
======== ========= ============================================================================

The DSP's clock tree should treat the block's core_clk pin as a sink with 595 ps of insertion
behind it.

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

Scan chains
===========

Every flop of the block is a muxed-D scan flop (SDFH) on one of 21 chains, except the four flops
of the two reset synchronizers and, from release 1.2, the spare flops, whose D, SI and SE are tied
low. Each slice has four chains of its own, which the top takes to its
ports. The top's own flops form four core_clk chains and one apb_clk chain. The figures of this
section come from the scan check on the layouts of commit a1fc6d1 (top run D, slice run F).

============== === ===== ======== ============================================================
port           dir width clock    function
============== === ===== ======== ============================================================
scan_mode      in  1              1 bypasses both reset synchronizers, so that rst_core_n and
                                  rst_apb_n act directly on the block's resets
scan_en        in  1              1 selects the scan input of each scan flop, holds all 166 clock
                                  gates open and passes the chain inputs and outputs. 0 holds
                                  the chain inputs at 0 inside the block and scan_out at 0
scan_in[19:0]  in  20    core_clk inputs of chains 0 to 19
scan_in[20]    in  1     apb_clk  input of chain 20
scan_out[19:0] out 20    core_clk outputs of chains 0 to 19
scan_out[20]   out 1     apb_clk  output of chain 20
============== === ===== ======== ============================================================

The functional mode holds scan_mode and scan_en at 0. scan_mode has no other use. The nine
two-flop synchronizers that carry CTRL, busy, the core reset state and the counter handshake
between the clocks stay in their paths in test and are on chains 16 and 20 like any other flop.
The clock gates (10 at the top, 39 in each slice) are opened by scan_en alone, through their test
enable.

Each chain runs from scan_in[n] to scan_out[n] within one clock domain. Slice s carries chains
4s to 4s + 3, which are its own chains 0 to 3 (the slice's scan_in[3:0] and scan_out[3:0]). The
top adds no flop and no inversion to them, only an AND with scan_en at the west end and another
beside each slice output pin. Chains 16 to 19 hold the top's core_clk flops, mostly the parity
store, with the LLR stager, the output packer, the controller, the counters and the core_clk
synchronizers. Chain 20 holds the APB registers' flops: 50 in release 1.0, 54 in 1.1, whose
clear field grew from one flop to five, and 55 in 1.3 and 1.4 with the error flag. The table gives
release 1.0. In 1.4 chains 16 to 19 hold 1,535 flops each, and all five of the top's chains invert.

===== ========================= ======== ================= ===== ========== =======
chain ports                     clock    flops in          flops inversions inverts
===== ========================= ======== ================= ===== ========== =======
0     scan_in[0], scan_out[0]   core_clk u_slice0, chain 0 1,416 1,452      no
1     scan_in[1], scan_out[1]   core_clk u_slice0, chain 1 1,416 1,426      no
2     scan_in[2], scan_out[2]   core_clk u_slice0, chain 2 1,416 1,440      no
3     scan_in[3], scan_out[3]   core_clk u_slice0, chain 3 1,416 1,442      no
4     scan_in[4], scan_out[4]   core_clk u_slice1, chain 0 1,416 1,452      no
5     scan_in[5], scan_out[5]   core_clk u_slice1, chain 1 1,416 1,426      no
6     scan_in[6], scan_out[6]   core_clk u_slice1, chain 2 1,416 1,440      no
7     scan_in[7], scan_out[7]   core_clk u_slice1, chain 3 1,416 1,442      no
8     scan_in[8], scan_out[8]   core_clk u_slice2, chain 0 1,416 1,452      no
9     scan_in[9], scan_out[9]   core_clk u_slice2, chain 1 1,416 1,426      no
10    scan_in[10], scan_out[10] core_clk u_slice2, chain 2 1,416 1,440      no
11    scan_in[11], scan_out[11] core_clk u_slice2, chain 3 1,416 1,442      no
12    scan_in[12], scan_out[12] core_clk u_slice3, chain 0 1,416 1,452      no
13    scan_in[13], scan_out[13] core_clk u_slice3, chain 1 1,416 1,426      no
14    scan_in[14], scan_out[14] core_clk u_slice3, chain 2 1,416 1,440      no
15    scan_in[15], scan_out[15] core_clk u_slice3, chain 3 1,416 1,442      no
16    scan_in[16], scan_out[16] core_clk top               1,534 1,534      no
17    scan_in[17], scan_out[17] core_clk top               1,535 1,535      yes
18    scan_in[18], scan_out[18] core_clk top               1,535 1,535      yes
19    scan_in[19], scan_out[19] core_clk top               1,535 1,535      yes
20    scan_in[20], scan_out[20] apb_clk  top               50    50         no
20    in 1.1                    apb_clk  top               54    54         no
===== ========================= ======== ================= ===== ========== =======

Inversions count one for each flop, whose scan output is inverted, and one for each inverter on
the path. Chains 17 to 19 have an odd count, so a bit leaves them as the complement of the bit
shifted in. The other chains return it unchanged. The slices hold 22,656 of the 28,845 flops on
chains and the top 6,189 (6,193 of 28,849 in 1.1, 6,195 of 28,851 in 1.4).

* The flops of u_core_reset_sync and u_apb_reset_sync (meta_n and sync_n in each) are on no
  chain. They are the block's only flops with an asynchronous reset, and ASAP7 has no scan flop
  with a reset pin. With scan_mode at 1 the reset pins bypass them, so their state does not
  matter in test.
* No chain starts or ends on a synchronizer's first stage (meta). Where a first stage would end a
  chain, the stitch moves the nearest flop that is none to the end.

Running the chains
------------------

In test, scan_mode is held at 1 and both reset pins high throughout. The block's resets are then
released at once, whatever the synchronizers hold, so no reset sequence is needed before the
first load. A reset pin pulled low with scan_mode at 1 would reach the port gating and the
registers' synchronous resets with no register in between. That path is not timed, because the
functional mode sets scan_mode to 0 and the shift mode holds both resets inactive.

Shift runs with scan_en at 1 and both clocks at 100 MHz, and the flops shift on the rising edge.
The shift mode of the constraints, which sign-off checks besides the functional mode, times both
clocks at 100 MHz in phase. It gives every port, the scan ports included, 3 ns of input delay and
3 ns of output delay (the interface, section Top ports), counted from the mean clock arrival at
the block's registers as under Pins. Loading or unloading all chains takes 1,535 shift cycles,
the length of chains 17 to 19, which is 15.35 us at 100 MHz.

Capture runs with scan_en at 0 and scan_mode still at 1. The clock gates then follow their
functional enables, and scan_out reads 0 until scan_en returns to 1. The capture paths are the
functional ones, signed off at 1 GHz on core_clk and 100 MHz on apb_clk, and with the reset pins
high the bypass adds none. Two points are not covered by the timing:

* Both modes hold scan_en constant, so its change between shift and capture is not timed. It must
  settle at the flops and clock gates of the whole strip before the next clock edge. These notes
  give no figure for its delay.
* Hold is not checked on the crossings between core_clk and apb_clk (into the synchronizers'
  first stages and out of the registers held by the counter handshake). A capture should pulse
  only one of the two clocks, or ATPG must mask the flops at the end of those paths.

The 42 SRAMs have no bypass, wrapper or test mode. They stay on core_clk in scan with their
enables driven by the logic, so they can be read and written as the chain contents pass, and
their contents are not kept through a shift. ATPG must treat them as black boxes whose read data
is unknown, and the logic that only feeds their inputs is not observed.

Chain check
-----------

``make check-scan-slice`` checks the slice's final netlist against its chain file, and
``make check-scan-top`` the top's final netlist, with the slice netlist under it, against both
chain files. The trace is scripts/checks/scan_chains.py. Each target:

* traces each chain from scan_in[n] through buffers, inverters, the AND gates on scan_en and the
  slices' own chains to a scan_out, and fails on a break, a fork, a loop, an empty chain, a chain
  that ends on another bit of scan_out, or an order or parity that differs from the chain file.
* fails on any flop on no chain, except those of u_core_reset_sync and u_apb_reset_sync at the
  top.
* writes the chain list to chains.rpt in build/checks/scan_slice or build/checks/scan_top.
* shifts the final netlists in the simulator, with the kit's cell models and the SRAM model and
  no delays. scan_en, scan_mode and both resets are held at 1 and the other inputs at 0, and both
  clocks run in phase at 100 MHz. A pseudo-random bit enters each chain at each falling edge for
  the longest chain plus 128 cycles. From cycle N on, where N is the chain's length, each bit at
  scan_out is compared with the bit shifted in N cycles before, inverted by the chain's parity.
  The target passes when the simulator exits 0 and prints PASS scan shift.

On the layouts of commit a1fc6d1 both targets pass. The slice's four chains of 1,416 flops
compared 512 bits, and the top's 21 chains, which hold 28,845 flops, compared 6,078. The check
only shifts, so capture and the clock gates' functional enables are not exercised and nothing is
checked of the SRAMs in scan. It runs without delays and checks no timing, which is left to the
shift mode of sign-off.

The scan stage of ``make finish`` writes the chain order of each level to
build/ldpc_decoder/scan/chains.txt and build/ldpc_slice/scan/chains.txt. Each line gives the
chain, the position from scan_in (0 first), the flop's instance name as in the logical netlist
and the parity of the inversions from scan_in to that flop's scan input. A last line for each
chain gives ``out``, the scan_out port and the parity there. The top's file covers chains 16 to
20. For chains 0 to 15 the slice's file applies to each slice unchanged, with the slice's
instance name (u_slice0 to u_slice3) in front of each flop.

The hand-off holds the logical netlists with scan of both levels, which are the netlists that the
check traced, the shift-mode constraints and the two chain files (LEVEL_chains.txt), each checked
against its level's logical netlist. It holds no test protocol and no ATPG pattern set. No ATPG
run is recorded for the block, so there is no fault coverage figure either.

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

Estimated figures
=================

Some figures of these notes rest on models rather than on a characterized part:

* The kit's SRAM (fakeram7_64x256) has one timing view, at typical conditions, and the same view
  stands at SS, TT and FF. The constraints put a cell-delay derate on it of 1.16 late at SS, 1.10
  late at TT and FF and 0.90 early at every corner. Paths into and out of the 42 SRAMs must be
  timed again once a view characterized at each corner replaces it.
* Each SRAM is counted at 2.5 mW in the power and IR figures, a fixed value and not one from the
  workload.
* The SRAMs are empty outlines in the GDS, so the rule deck and the layout-versus-netlist check
  see only their pins. ASAP7 has no LVS deck, and sign-off traces the metal and vias to the cells'
  pins without extracting devices.
* Power is given at TT on the workload of the sign-off run. No figure at SS or FF is computed.
* The IR drop assumes the bump map of the Bumps table.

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
