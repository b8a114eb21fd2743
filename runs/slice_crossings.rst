Slice crossings
===============

Run D signed the slice off with 1.0 ps of setup slack at SS, on the port-to-port crossings, and
two rebuilds from nearly the same constraints had come out 20 to 70 ps worse. We rebuilt the
slice from commit 9fb3ca7 (the flow of run D) to read the paths again, then planned the crossings
in the floorplan. Budgets, derates, uncertainties and limits are unchanged.

Cause
-----

The rebuild missed by 7.4 ps at SS in the flow's own timing (``par_out[693]``). The 768 par
crossings took 150 to 265 ps for the same 195 um at placement, through five to eleven cells:

* P1 captures ``par_in`` on a gated clock that arrives about 50 ps after the mean arrival that
  the input delay counts from, so hold repair put a delay cell (``HB1xp67``, 60 ps at SS) on the
  port net, ahead of both P1 and the crossing.
* Repair strung small buffers (``BUFx3``, ``INVxp33``) with wire between them along the way.
* A bit whose pins lie over an SRAM row was buffered along the row just outside the SRAMs, 25 um
  off its pins at each end.

Every crossing also carries the spread between the late and the early clock arrival at the
reference register (62 ps at SS), which the budgets leave room for.

::

    par_in[693]        (in)                     895.5
    rebuffer8360/Y     BUFx6f_ASAP7_75t_L       933.7   x 193 -> 161 um, y 148 um
    load_slew49183/Y   BUFx3_ASAP7_75t_L        967.6
    rebuffer55290/Y    INVx8_ASAP7_75t_L       1010.4   fanout 2 (P1)
    rebuffer68178/Y    BUFx6f_ASAP7_75t_L      1067.2
    rebuffer56556/Y    BUFx3_ASAP7_75t_L       1107.2
    rebuffer68636/Y    BUFx6f_ASAP7_75t_L      1135.1
    par_out[693]       (out)                   1140.7   required 1133.3, slack -7.4

Fix
---

The place stage now builds each crossing before global placement (flow/ldpc_slice/feedthrough.tcl):

* A par bit gets a ``BUFx12f`` next to each pin, on the row of its pins, and a third in the
  middle of spans over 110 um. Over an SRAM row they stand in the logic columns.
* P1 hangs off a tap buffer beside the east buffer, through an ``HB4xp67`` and an ``HB1xp67`` of
  its own, so its hold delay and its wire stay off the crossing.
* A flip bit gets a buffer at ``flip_in``, a middle one on long spans, and its XNOR fixed beside
  a buffer at ``flip_out``, since P4 to ``flip_out`` has the tighter bound and sign-off wants a
  buffer at every port.
* The ten visit controls that reach the SRAM pins without a register run from a buffer at their
  pin to one in the middle of the slice, so the near SRAMs need less hold delay.
* The nets between these cells are kept from repair, except for one slew repair after routing.
  A clock gate whose routed clock slew exceeds 40 ps gets a buffer of its own.
* Scan flops may now be sized, and setup repair aims at 25 ps.

New cells and nets carry bracket-free names that no cell and net share. The first whole run on
the planned crossings (run E) failed its parasitics check for this reason.

==================================== =============== ================ ================
figure (SS unless noted)             rebuild of run  planned, flow's  planned, sign-off
                                     D's flow        timing           run F
==================================== =============== ================ ================
par crossing at placement, median    200.1 ps        123.0 ps
par crossing at placement, worst     265.6 ps        133.6 ps
cells on a par crossing, median      5               2 to 3
worst setup slack, flow               -7.4 ps        +26.1 ps
worst setup slack, sign-off          +1.0 ps (run D)                  +29.4 ps
P4 to flip_out bound                 +2.1 ps         +31.3 ps         +34.2 ps
hold, worst corner                                   +14.3 ps         +14.1 ps
==================================== =============== ================ ================

Trials
------

Each row was built by make from the flow of its commit or working tree, and timed with
``signoff run --only slack,electrical,parasitics`` on its own folder. The SRAM address paths,
which need hold delay at FF and then meet setup at SS by little, moved by up to 30 ps between
layouts that differ only in a repair setting.

============================================ ========= ======== =========================================
trial                                        setup     hold     other checks
============================================ ========= ======== =========================================
two fixed buffers, P1 behind one cell        +38.2 ps  -27.1 ps hold par_in to P1; 768 ports without a
                                                                buffer (flip_out from its XNOR)
P1 behind HB4, buffer at flip_out            +21.3 ps  +5.3 ps  passed (parasitics not read, see below)
P1 behind HB4 and HB1                        +22.7 ps  +12.8 ps passed (parasitics not read)
extra hold margin at SRAM and P1 clock pins  +11.7 ps  +7.9 ps  passed (parasitics not read)
buffer next to both par pins, names fixed    +17.4 ps  +14.3 ps 209 slew pins on the crossings
BUFx12f crossings, tap for P1                +36.9 ps  +14.0 ps 12 slew pins (spans of 121 um)
middle buffer over 110 um                    +22.4 ps  +14.1 ps 3 slew pins, one a clock gate
slew repair on the crossings, tree aim 35 ps +18.4 ps  +13.7 ps a clock gate at 51.3 ps of clock slew
clock buffers one size up                    +24.5 ps  +13.0 ps a clock gate at 54.4 ps, on the wire
clock gates mended after routing             +29.4 ps  +14.1 ps all passed (commit 4d27a5d)
P1 behind HB4 only                           +19.8 ps  +13.4 ps one crossing pin at 101.1 ps of slew
the same, crossings repaired to 80 ps slew   -6.4 ps   +13.4 ps setup at an SRAM address pin
============================================ ========= ======== =========================================

The trials before the bracket-free names read their parasitics without the 7,434 planned nets,
which sign-off's parasitics reader dropped, so their figures are too good. The flow's own
extraction had them.

Forcing the crossings onto M5 and M6 was tried once and given up: detailed routing took 16
minutes and left 2,077 shorts.

Run F (runs/slice_signoff.rst) passed whole on the layout of commit 4d27a5d, the ``clock gates
mended`` row above.

Still open
----------

* The SRAM control pins from the ``ctl_*`` inputs and the init stage's inputs set the slice's
  margin now. Hold delay for the near SRAMs at FF costs them setup at SS, and they moved by up
  to 30 ps between layouts that differ in one repair setting.
* The second delay cell in front of P1 costs the outer slices' P1 40 ps of setup through the
  inner slices, which is the worst flat path (runs/checks.rst). Without it the slice lost 10 ps
  of setup elsewhere and one crossing pin went over the slew limit, so it stayed.
* The mended clock gates raised the slice's skew from 21 to 47 ps, under its 60 ps share.
