include = "signoff/ldpc_decoder.limits.toml"
design = "design.json"

[files]
synth = "build/ldpc_decoder/synth/ldpc_decoder.v"
def = "build/ldpc_decoder/final/ldpc_decoder.def"
gds = "build/ldpc_decoder/final/ldpc_decoder.gds"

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
sdc = ["constraints/ldpc_decoder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_decoder.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { SS = "build/lib/SS/fakeram7_64x256.lib", TT = "build/lib/TT/fakeram7_64x256.lib", FF = "build/lib/FF/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "ldpc_slice"
lef = "build/ldpc_slice/final/ldpc_slice.lef"
gds = "build/ldpc_slice/final/ldpc_slice.gds"
lib = { SS = "build/ldpc_slice/final/ldpc_slice_SS.lib", TT = "build/ldpc_slice/final/ldpc_slice_TT.lib", FF = "build/ldpc_slice/final/ldpc_slice_FF.lib" }

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so in test the resets reach the flops directly"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["ctrl_enable", "ctrl_max_iterations", "counter_request"]
reason = "quasi-static CTRL bits and the counter request, each through its own two-flop synchronizer into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync_n", "core_busy", "counter_acknowledge"]
reason = "core reset state, busy and the counter acknowledge, each through its own two-flop synchronizer into apb_clk"

[[crossing]]
scheme = "qualified"
from = ["counter_select", "counter_clear", "counter_hold"]
reason = "held across the four-phase handshake: select and clear while the request is high, the hold register while the acknowledge is high"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
