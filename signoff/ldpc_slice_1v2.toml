include = ["signoff/ldpc_slice.limits.toml", "signoff/ldpc_slice_1v2.spares.toml"]
name = "ldpc_slice-1v2"
design = "designs/ldpc_slice.json"

[vars]
spares = "build/spares/ldpc_slice"

[files]
synth = "build/ldpc_slice/synth/netlist.v"
def = "$spares/final/ldpc_slice.def"
gds = "$spares/final/ldpc_slice.gds"

# CORNERS
[[corner]]
name = "SS"
lib = "build/lib/SS/asap7sc7p5t_*.lib"

[[corner]]
name = "TT"
lib = "build/lib/TT/asap7sc7p5t_*.lib"

[[corner]]
name = "FF"
lib = "build/lib/FF/asap7sc7p5t_*.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ldpc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_slice.sdc"]

# PORT BUDGETS
# Derived from the check-parity loop in the plan of record; the SDC writes the same figures in ps.
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "par_in*"
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ctl_*"
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "init_*"
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "flip_in*"
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "flip_out*"
output_ns = [0.0, 0.32]
load_ff = 5

[[timing.port]]
name = "dec_*"
output_ns = [0.0, 0.45]
load_ff = 5

[[timing.port]]
name = "par_out*"
output_ns = [0.0, 0.1]
load_ff = 5

[[timing.port]]
name = "thru_*_in*"
input_ns = [0.0, 0.28]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "thru_*_out*"
output_ns = [0.0, 0.37]
load_ff = 5

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.66]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.625]
load_ff = 5

# EXTRA BENCH
# The slice at its own ports, with init beats that come with gaps between them as the interface
# allows and the top's stager never sends. It counts for coverage and mutants, not at a release.
[[extra_bench]]
top = "ldpc_slice_tb"
files = ["tb/ldpc_slice_tb.sv"]
plusargs = ["+test=init_burst", "+test=init_gaps"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { SS = "build/lib/SS/fakeram7_64x256.lib", TT = "build/lib/TT/fakeram7_64x256.lib", FF = "build/lib/FF/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# FROZEN
# The slice as its flow lays it out, with the clock slew repair on its routes since release 1.5,
# and the spare cells of the plan of record (section Spare cells) put into its free sites. The
# planned count of spare and tie cells is in the included file.
[frozen]
start = "build/ldpc_slice/final/ldpc_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_g*_ff_*"]
reason = "each spare flop of the plan is a sink of the clock leaf of its nearest register, so that a metal-only change can use it without new clock wiring; no other sink, buffer or place of the tree changes"

[[rebuilt]]
committed = "signoff/ldpc_slice_1v2.spares.toml"
built = "$spares/spares/spares.toml"

# SPARE PLAN
# Nothing released moves, changes size or goes. The bound on the nets that the router wires again,
# the tie nets, the clock leaves that gained a spare flop and their neighbours, is in the included
# file with the planned cell count.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
