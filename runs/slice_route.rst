Slice route
===========

First complete layout of ``ldpc_slice``, from the placed slice to GDS, hand-off views and a whole
sign-off run. The netlist is that of the RTL with the registered slice reset (5,664 registers).
Timing is at SS with ``constraints/ldpc_slice.sdc`` unless noted, and every corner is timed with
the derates of its own role.

Stages
------

=========== ======== =====================================================================
stage       time (s) what it does
=========== ======== =====================================================================
synthesis   8        netlist from the RTL
floorplan   2        die, SRAM rows, scan swap, taps, pins
grid        1        rails and straps
place       65       global placement, repair, legalization
scan        6        chains stitched by location, scan_en tree, legalization
cts         64       clock tree, SDC read again for the tree, setup and hold repair
route       125      global route, repair, antenna check, detailed route, hold ECO
finish      20       fillers, final database, DEF, netlist, SPEF, timing at SS, TT and FF
=========== ======== =====================================================================

The GDS merge takes about 2.7 minutes, most of it reading the DEF with its 597,000 fillers.

Scan chains
-----------

Each of the four chains takes a strip of the slice with a quarter of the flops, west to east in
the order of the scan ports. It runs north through the west half of its strip in bands of 20 rows
and comes back south through the east half, so both ends lie near the south pins. The last flop
of each chain drives its scan_out through an AND with scan_en placed next to it.

============ ======= ==================== ======================
chain        flops   scan_out inversion   ports
============ ======= ==================== ======================
0            1,416   0                    scan_in[0], scan_out[0]
1            1,416   0                    scan_in[1], scan_out[1]
2            1,416   0                    scan_in[2], scan_out[2]
3            1,416   0                    scan_in[3], scan_out[3]
============ ======= ==================== ======================

``build/ldpc_slice/scan/chains.txt`` lists every chain position with the instance name and its
parity, which is the number of inversions (mod 2) between scan_in and the D input of that flop.
The chain inverts at each SDFH, so position k has parity k mod 2.

scan_en drives one buffer at the pin, which feeds the buffer tree built by the design repair. The
path from scan_en through the output AND to scan_out exists only while scan_en is free, as in the
flow's own mode. It cannot meet 400 ps in and 625 ps out in one cycle, so the layout scripts
drop it with a false path. Sign-off's func mode holds scan_en at 0, and shift runs at 100 MHz.

Clock tree
----------

The tree is built with LVT buffers (BUFx4 to BUFx12f) from the north pin. Nets above the last
buffer level are held to M5 and M6 for the router, and leaf nets route freely. The tree builder
placed the SRAM clock pins on the register leaves, and their latency lies within that of the
flops, so no separate handling was needed.

========================================= =========== ===================================
figure                                    value       note
========================================= =========== ===================================
clock buffers                             445         LVT
insertion at SS, no derates               267 to 323  ps, from the slice pin
skew at SS, no derates                    56          ps, SRAM clock pins included
insertion at SS, derated (late 1.11)      up to 355   ps
limit on insertion, slice share           345         ps
limit on skew inside the slice            60          ps
========================================= =========== ===================================

The clock layer report (``make clock-layers``) finds 133 nets above the last buffer level and
352 leaf nets. No upper net has a piece of wire below M5 longer than 1 um, which is what a via
stack down to a buffer pin takes. The report was seen to fail on a copy of the DEF in which one
upper net had been moved to M2 and M3.

Global route and the track budget
---------------------------------

The global route ends with no overflow on any layer (finding R1). The tightest gcell reaches 118%
of what detailed routing can fill, and 5.0% of the die is over 100%.

===== ============= ============== =========================
layer usage (%)     overflow       wires across the mid cut
===== ============= ============== =========================
M2    25.5          0              981
M3    18.9          0
M4    42.4          0              1,269
M5    13.4          0
M6    38.0          0              1,040
===== ============= ============== =========================

The mid cut counts every net with a global-route guide across the middle of the slice. Beside the
budget of the plan:

================ ============= =============== ===========
layer            plan usable   routed          share
================ ============= =============== ===========
M2               690           981             142%
M4               1,817         1,269           70%
M6               2,562         1,040           41%
total            5,069         3,290           65%
================ ============= =============== ===========

The router carries 3,290 wires across the cut against the plan's 2,500, because repair buffers and
nets between neighbouring cells also cross it. It puts more on M2 than the plan allows and less
on M6, and still has no overflow.

Detailed routing ended with 0 violations, and so did the incremental route after the hold ECO.
The antenna check found nothing (the kit's LEF has no antenna rules).

Timing after route
------------------

Parasitics are extracted from the routed metal.

====== =========== =========== ============== ===========
corner setup (ps)  hold (ps)   setup, path    TNS (ns)
                               delay group
====== =========== =========== ============== ===========
SS     -346.5      +21.9       -23.3          -295.5
TT     -182.9      +23.9       +50.2          -270.5
FF     -110.8      +14.2       +82.8          -281.7
====== =========== =========== ============== ===========

Every failing end is a feedthrough or a flip_out port. No path between registers or into the
SRAMs fails at any corner.

The feedthroughs (par_out, thru_ctl_out, thru_init_out, thru_dec_out) fail by the clock latency.
Once the tree is built, ``at_mean_arrival`` puts a reference pin on every input delay, so the
launch of par_in counts the mean clock arrival (336 ps at SS, late). The ``set_max_delay``
bounds of 800 and 250 ps have no ``-ignore_clock_latency``, and the output delay of par_out
cancels the capture latency, so the bound is charged one whole clock insertion:

.. code-block:: text

   336.1  336.1   clock network delay (propagated)
   550.0  886.1 v input external delay
    18.1  904.2 v par_in[714] (in)
   ...
     7.3 1116.5 v par_out[714] (out)
   800.0  800.0   max_delay
   274.1 1074.1   clock network delay (propagated)
   -30.0 1044.1   clock uncertainty
     0.0 1044.1   output external delay
          770.0   data required time
         -346.5   slack (VIOLATED)

The feedthrough itself takes 230 ps from par_in[714] to par_out[714], 10 ps over the 220 ps that
the bound leaves after uncertainty (260 ps before the repair closed ends within reach). The thru_
paths take about 140 ps and would meet their bound. With ``-ignore_clock_latency`` on the four
feedthrough bounds, as the flip_out bound already has, only par_out would miss, by about 10 ps.
The constraints are left as they are for their owner.

flip_out misses its 200 ps from the P4 flops by up to 23 ps at SS, on 6 bits (flip_out[665]:
flop 78 ps, XNOR 40 ps, three buffers 100 ps). These are bits whose pins lie over the SRAM rows,
as in the placement record.

Cells
-----

================================ ======== ===========
kind                             count    area (um2)
================================ ======== ===========
registers (SDFH)                 5,664    2,065
clock gates                      39       10
clock buffers                    445      72
repair buffers and inverters     32,830   3,240
other logic                      21,734   2,080
taps                             3,837    112
SRAMs                            8        12,449
fillers                          596,758  17,136
================================ ======== ===========

Utilization before fill is 53%. The clock tree stage added 1,091 hold buffers, the route stage
3,671 before detailed routing and the ECO 607, most of them on the scan paths from one flop's QN
to the next flop's SI.

Before and after
----------------

=========================================== ========= ========== ========= =====
run                                         WNS (ps)  hold (ps)  overflow  DRC
=========================================== ========= ========== ========= =====
placement, ideal clock                      -39.4     +41.8      not run   n/a
first route, hold repaired to 0 ps          -354.4    -3.8       0         0
hold repaired to 15 ps at global route      -341.2    +3.7       0         0
new netlist (registered slice reset)        -376.3    -12.0      0         0
hold ECO after detailed route               -375.5    +11.6      0         0
ends within reach closed, SRAM views apart  -346.5    +14.2      0         0
=========================================== ========= ========== ========= =====

Hold is the worst over the three corners, each with its own role. The first route lost up to
12 ps of hold from the global-route estimate to the routed metal, so the hold repair before
detailed routing aims at 15 ps. On the next netlist 20 par_in to P1 ends still missed by up to
12 ps at SS, where the input delay's reference pin is timed early (0.95) and the capture flop
late (1.11). The hold ECO after detailed routing mends them with 792 buffers and an incremental
route. The first two rows are on the netlist before the update-lane changes.

Sign-off
--------

The whole run (``signoff run signoff/ldpc_slice.toml -j 6 --record``) took 41 minutes on six
threads. Every check but slack passes: drc (0 markers outside the stock classes), lvs, routing
(0 router violations), equiv, rtl, crossings, clocks, electrical, sdc, power and ir among them.

.. code-block:: text

   FAIL  slack        29 of 36 items passed, 744 s
     fail output_setup/func/SS: -0.37718 ns (at least 0), par_in[718] to par_out[718];
          1132 of 1976 endpoints miss, by 288.8 ns in all
     fail setup/func/SS: -0.019397 ns (at least 0), ctl_iter to u_group0.u_bank1.u_macro/ce_in;
          14 of 13479 endpoints miss, by 0.107 ns in all
     fail output_setup/func/TT: -0.2035 ns (at least 0), par_in[718] to par_out[718]
     fail output_setup/func/FF: -0.1257 ns (at least 0), par_in[718] to par_out[718]
     (the same four misses in mode shift)

======================= ============ =========================================
figure                  value        note
======================= ============ =========================================
setup_slack_ns          -0.377       SS, par_in[718] to par_out[718]
hold_slack_ns           +0.0115      FF; SS +0.0195, TT +0.0231
clock_latency_ns        0.303        SS, mean register arrival
clock_skew_ns           0.031
clock_slew_ps           25.0         limit 50
port_skew_ns            0.015
power_mw                66.2         42.9 of it the eight SRAMs
ir_drop_pct             0.33         2.3 mV, against the 1.0% share of the slice
utilisation_pct         52.8
wire_length_um          777,310
router_violations       0
drc_violations          0            40,376 markers in the stock classes
======================= ============ =========================================

The whole run was made on the layout before the last two changes to the route stage. The
feedthrough misses are the constraint effect described above and stand in the list of open
items (tb/pending). The SRAM enable paths from ctl_ inputs missed by 19 ps because the setup
repair stopped at the feedthrough ends, which miss far more. The clock tree and route stages now
close ends within reach on their own (``set_opt_config -close_reachable 1``).

The slack and electrical checks were then run on the layout with that change (``--only
slack,electrical``). The SRAM enable ends pass, and setup misses only on the feedthroughs and
flip_out (-349 ps at SS, -187 at TT, -116 at FF). Three pins came up to 4 ps over the 100 ps slew
limit, so the ECO after detailed routing now also repairs slew with a 10% margin. On the layout
with that ECO, which is the one handed off, electrical passes, and slack is open only on the
feedthrough and flip_out items of the list of open items:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        30 of 36 items passed   (open: output_setup in func and shift)
     output_setup/func/SS: -0.34933 ns, par_in[714] to par_out[714]; 1084 of 1976 endpoints miss
     output_setup/func/TT: -0.18723 ns, par_in[714] to par_out[714]; 1079 of 1976 endpoints miss
     output_setup/func/FF: -0.11552 ns, par_in[714] to par_out[714]; 1079 of 1976 endpoints miss
   figures: period_ns=1 setup_slack_ns=-0.34933 hold_slack_ns=0.013477

No whole run was made on this last layout: another whole run held the machine at the time.

An earlier whole run on the netlist before the registered slice reset failed its timing, power
and ir checks with Liberty syntax errors: the derived Liberty under build/lib was being written
again at the moment the checks read it. Its rtl check also failed, because the RTL had moved on
after that layout was made.

Not checked
-----------

* The scan chains were not shifted in simulation here. chains.txt is for that test.
* Hold is repaired with the slow role's derates at FF (late clock 1.11 instead of 1.09), which
  costs some hold buffers but errs on the safe side.
* The SRAM timing view is typical only, so every path into or out of an SRAM is an estimate.
* The views were written from the routed slice but not yet read back by the top.
