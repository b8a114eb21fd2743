Slice placement
===============

First placement of ``ldpc_slice`` on the designed floorplan, at the slow corner (SS) with
``constraints/ldpc_slice.sdc`` and the derived Liberty. The run stops after detailed placement.
Clock tree, routing and hold repair are not part of it.

Floorplan
---------

The width is set by the SRAM rows. Each row holds two facing pairs, an MY SRAM, a logic column
and an R0 SRAM, so the core is 2 x (33.25 + 30 + 33.25) = 193 um wide (3,574 sites of 0.054 um,
192.996 um), and the logic columns come out at 29.998 um.

The height is trimmed for 46% utilization. The area counted is the synthesized cells with every
flop swapped for its scan twin, the taps, the plan's allowance for repeaters and clock tree, and
the SRAM outlines:

========================================= ===========
item                                      area (um2)
========================================= ===========
synthesized cells, SRAMs excluded         3,807
scan swap, 5,791 x (SDFHx1 - DFFHQNx1)    422
taps and row-end taps (3,837 cells)       112
repeater and clock allowance of the plan  677
eight SRAMs, 33.25 x 46.8 um              12,449
total                                     17,467
========================================= ===========

17,467 / 0.46 = 37,972 um2, so the core needs 37,972 / 192.996 = 196.8 um of height. We use
728 rows of 0.27 um (196.56 um), which gives 46.0%. With a margin of 1.08 um (four rows) all
round, the die is 195.156 x 198.720 um. The band between the SRAM rows is
196.56 - 2 x 46.8 = 102.96 um.

* SRAM rows sit flush with the core's north and south edges at y = 1.104 and 150.816 um, both
  multiples of the 0.048 um M4 pitch, so that the SRAM pins are on track.
* Lane groups 0 and 1 have the north pairs (west, east), groups 2 and 3 the south pairs. Bank 0
  of each group is the MY SRAM and bank 1 the R0 SRAM.
* Rows are kept 1.512 um clear of an SRAM's sides and 0.54 um clear of its top and bottom. The
  only sides that meet rows are the pin edges, which face the logic columns.
* The 2,158 inner-edge pins take 2,158 of 2,296 places (every second track of M6 clear of the
  straps, and every second track of M4 in the band). Each outer pin shares the row of its partner.

Power grid
----------

M1 and M2 rails follow the rows. M5 straps (0.12 um pairs every 4.32 um) and M6 straps (0.288 um
pairs, 0.096 um apart, every 4.32 um, as in the track budget of the plan) carry the supply, and
the M6 straps are the block's supply pins. The SRAMs' M4 supply bars are reached by the M5 straps
passing over them. A rough estimate at 60 mW of logic gives under 1 mV from the M6 straps to the
rails, against the 7 mV budget (1.0% of 0.7 V). The drop has not been analysed.

Results
-------

============================== ================= ====================
figure                         synthesis         after placement
============================== ================= ====================
cells (taps excluded)          29,495            56,144
registers                      5,791             5,791 (all SDFH)
standard-cell area (um2)       3,807             6,716 with taps
utilization                    44.3% with scan   50.5%
WNS at SS (ps)                 +5 (estimate)     -41.4
TNS at SS (ns)                                   -1.70
worst hold at SS (ps)                            +41.8 (ideal clock)
============================== ================= ====================

Stage times on six threads: synthesis 5 s, floorplan with scan swap 3 s, grid 1 s, placement 42 s.

Placement added 28,582 repair buffers and inverters (2,439 um2). Most come from the 100 ps
transition limit on long nets: par_in (about 4.5 a bit, for the feedthrough and the P1 load),
init_data (about 10 a bit, spread over the staging flops of all four groups), scan_en (721) and
the write-data registers feeding both SRAMs of a pair.

Worst paths
-----------

All failing ends are boundary paths. Nothing inside the pipeline fails.

======================================== ======== ====================================================
path                                     slack    cause
======================================== ======== ====================================================
par_in[49] to par_out[49]                -41.4    8 repeaters over the 195 um feedthrough, 239 ps in the
                                                  slice against 220 ps; the P1 flop hangs off the same
                                                  net
g_forward[0].p4_flip[41] to flip_out[41] -39.5    P4 flop (61 ps), XNOR2 (39 ps) and four repeaters,
                                                  239 ps against 200; the flop is 67 um (Manhattan)
                                                  from its pin
flip_in[656] to flip_out[656]            -30.0    195 um crossing with the XOR on it
======================================== ======== ====================================================

The pins of these bits lie over the SRAM rows (flip_out[41] is on M6 at y = 14.4 um), where no
row lies next to the edge, so the P1 and P4 flops of such bits sit at least 30 um away in the
band. The remedy is in the pin order: the 1,536 par and flip rows fit into the band's 1,700 or so
places, and the neighbour bundles, which have no register in the slice, can take the M6 places
over the SRAM rows. The feedthroughs run as chains of BUFx6f and BUFx12f with a few small cells mixed in; a
second ``repair_timing`` pass after legalization already took them from -224 to -97 ps on the
first constraints.

Before and after
----------------

========================================================= ========= ========= =========
run                                                       WNS (ps)  TNS (ns)  util
========================================================= ========= ========= =========
interim constraints, one repair pass                      -224.2    -60.0     50.3%
interim constraints, second pass after legalization       -97.2     -55.0     50.3%
ldpc_slice.sdc, sdc.tcl not read in synthesis             -93.7     -8.1      50.7%
ldpc_slice.sdc, read in full                              -41.4     -1.70     50.5%
========================================================= ========= ========= =========

Not checked
-----------

* Global route, and so the overflow that finding R1 asks for, was not run.
* Clock tree, hold repair at the fast corner, scan stitching and routing are not done. Hold is
  shown for ideal clocks only.
* The IR drop figure is an estimate; the grid was only checked for connectivity
  (``check_power_grid``).
* The SRAM timing view is typical only, so every path into or out of an SRAM is an estimate.
