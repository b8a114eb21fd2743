First synthesis
===============

First synthesis of both levels at full size, with ``make synth LEVEL=ldpc_slice`` and
``make synth LEVEL=ldpc_decoder``, at the slow corner (SS) with the derived Liberty, RVT and LVT
cells and the level's own constraints. The top is synthesized with ``ldpc_slice`` as a black box.
The RTL includes the slice's reset register (commit 8c9c527). Cell counts and area come from
``build/LEVEL/synth/cells.rpt`` and ``results.rpt``. Synthesis took 10 s for the slice and 6 s for
the top.

Results
-------

=============================== ============== ==============
item                            ldpc_slice     ldpc_decoder
=============================== ============== ==============
cells in all                    29,376         17,530
logic cells                     23,665         11,580
flops                           5,664          5,927
clock gates (ICGx1)             39             9
SRAMs (fakeram7_64x256)         8              10
slice instances (black box)                    4
area, cells and SRAMs (um2)     15,914.9       17,711.5
area of the SRAMs (um2)         12,139.3       15,174.1
worst slack (ps)                -192.1         -4,810.2
total negative slack (ns)       -98.67         -53.84
=============================== ============== ==============

The top's flops include the four DFFASRHQNx1 of the two reset synchronizers. Its cell count differs
from the 17,480 of the first top placement (runs/ldpc_decoder_place.rst) because the RTL has
changed since.

From ``build/ldpc_slice/synth/results.rpt`` and ``cells.rpt``::

    cells 29376
    registers 5664
    area 15914.896
    worst slack -192.0681
    total negative slack -98671.1798
           39       10.235   ICGx1_ASAP7_75t_R
            8    12139.288   fakeram7_64x256

The slack is by ideal clocks, with wires estimated from fan-out and before any repair. Synthesis
also estimates the timing with layout wires, clock tree and port buffers. By that estimate
core_clk is met at both levels with no time to spare, and apb_clk at the top is missed by
4,792 ps.

The slice's latest path runs from u_group1.p2_word[103] to u_group1.p3_acc[87], the update stage
from P2 to P3, which the plan of record also names as the tightest stage of the loop. The top's
latest path runs from scan_mode to apb_pready and is not a functional one. The flow mode of the
top's constraints leaves scan_mode free, so it is timed as a core_clk input of 400 ps into the 5 ns
output budget of apb_pready through the bypass of the APB reset synchronizer, and the one
nanosecond between a core_clk launch and the next apb_clk edge cannot hold it. scan_mode is held at
0 by case analysis in the functional mode and is static in the shift mode. The constraints should
give it no clocked budget in the flow mode either.

Lane count
----------

The requirements plan 128 update lanes per slice and allow 64 after trial synthesis, at twice the
frame time. We keep 128.

A second synthesis of the slice was run with the module hierarchy kept and a clock-only constraint,
outside make, to split the cells by block. It gave 32,157 cells (5,664 flops), against 29,376 for
the flat build above.

================================= ========= =========== ====================
block                             instances cells       flops
================================= ========= =========== ====================
cyclic shifters                   12        13,844      0
lane groups                       4         6,997       2,944
update lanes                      128       5,136       0
slice level (P1, P4, flip XOR)    1         4,243       1,537
LLR staging                       1         1,569       1,028
visit control                     1         321         155
clock gates                       39        39
SRAMs                             8         8
total                                       32,157      5,664
================================= ========= =========== ====================

With 64 lanes, the shifters, lane groups and update lanes would halve, which removes about
(13,844 + 6,997 + 5,136) / 2 = 12,990 cells and leaves about 19,170 in the hierarchical count.
Scaled by the ratio of the flat to the hierarchical count (29,376 / 32,157), that is about 17,500
cells. This is an estimate, as 64 lanes were not synthesized. The slice-level registers do not
shrink, because the parity snapshot and the flip buses stay 768 bits wide.

=============================== ============ ============ ===================
level                           planned      synthesized  ceiling x 1.5
=============================== ============ ============ ===================
slice, 128 lanes                27,000       29,376       54,000 x 1.5 = 81,000
slice, 64 lanes (estimate)      27,000       about 17,500 81,000
top                             17,000       17,530       34,000 x 1.5 = 51,000
=============================== ============ ============ ===================

128 lanes come out 9% above the planned 27,000 and 64 lanes about 35% below it, so 128 is the
nearer. Both levels are well inside their ceilings. 64 lanes would also double the frame time to
432 cycles and miss the 216 cycles of the throughput goal.

Not checked
-----------

- The 64-lane figure is an estimate from the block counts. No 64-lane slice was built.
- The hierarchical build used a clock-only constraint, not ``constraints/ldpc_slice.sdc``, so its
  per-block counts include logic built for area on untimed ports.
- Synthesis slack is an estimate without placement. The placed figures are in
  runs/slice_place.rst and runs/ldpc_decoder_place.rst.
- The scan_mode to apb_pready path was not timed in the functional mode after synthesis.
