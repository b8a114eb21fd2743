include = "signoff/ldpc_decoder.limits.toml"
design = "design.json"

[files]
synth = "build/ldpc_decoder/synth/netlist.v"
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

# POWER
# Bumps of each rail on a 50 um pitch, VSS offset by half a pitch both ways. Each bump feeds the
# M9 strap under its 16 um pad at three points.
[power]
sources.VDD = [
  ["M9", 5.08, 24.0], ["M9", 5.08, 30.0], ["M9", 5.08, 36.0], ["M9", 5.08, 74.0], ["M9", 5.08, 80.0], ["M9", 5.08, 86.0],
  ["M9", 5.08, 124.0], ["M9", 5.08, 130.0], ["M9", 5.08, 136.0], ["M9", 5.08, 174.0], ["M9", 5.08, 180.0], ["M9", 5.08, 186.0],
  ["M9", 55.08, 24.0], ["M9", 55.08, 30.0], ["M9", 55.08, 36.0], ["M9", 55.08, 74.0], ["M9", 55.08, 80.0], ["M9", 55.08, 86.0],
  ["M9", 55.08, 124.0], ["M9", 55.08, 130.0], ["M9", 55.08, 136.0], ["M9", 55.08, 174.0], ["M9", 55.08, 180.0], ["M9", 55.08, 186.0],
  ["M9", 105.08, 24.0], ["M9", 105.08, 30.0], ["M9", 105.08, 36.0], ["M9", 105.08, 74.0], ["M9", 105.08, 80.0], ["M9", 105.08, 86.0],
  ["M9", 105.08, 124.0], ["M9", 105.08, 130.0], ["M9", 105.08, 136.0], ["M9", 105.08, 174.0], ["M9", 105.08, 180.0], ["M9", 105.08, 186.0],
  ["M9", 155.08, 24.0], ["M9", 155.08, 30.0], ["M9", 155.08, 36.0], ["M9", 155.08, 74.0], ["M9", 155.08, 80.0], ["M9", 155.08, 86.0],
  ["M9", 155.08, 124.0], ["M9", 155.08, 130.0], ["M9", 155.08, 136.0], ["M9", 155.08, 174.0], ["M9", 155.08, 180.0], ["M9", 155.08, 186.0],
  ["M9", 205.08, 24.0], ["M9", 205.08, 30.0], ["M9", 205.08, 36.0], ["M9", 205.08, 74.0], ["M9", 205.08, 80.0], ["M9", 205.08, 86.0],
  ["M9", 205.08, 124.0], ["M9", 205.08, 130.0], ["M9", 205.08, 136.0], ["M9", 205.08, 174.0], ["M9", 205.08, 180.0], ["M9", 205.08, 186.0],
  ["M9", 255.08, 24.0], ["M9", 255.08, 30.0], ["M9", 255.08, 36.0], ["M9", 255.08, 74.0], ["M9", 255.08, 80.0], ["M9", 255.08, 86.0],
  ["M9", 255.08, 124.0], ["M9", 255.08, 130.0], ["M9", 255.08, 136.0], ["M9", 255.08, 174.0], ["M9", 255.08, 180.0], ["M9", 255.08, 186.0],
  ["M9", 305.08, 24.0], ["M9", 305.08, 30.0], ["M9", 305.08, 36.0], ["M9", 305.08, 74.0], ["M9", 305.08, 80.0], ["M9", 305.08, 86.0],
  ["M9", 305.08, 124.0], ["M9", 305.08, 130.0], ["M9", 305.08, 136.0], ["M9", 305.08, 174.0], ["M9", 305.08, 180.0], ["M9", 305.08, 186.0],
  ["M9", 355.08, 24.0], ["M9", 355.08, 30.0], ["M9", 355.08, 36.0], ["M9", 355.08, 74.0], ["M9", 355.08, 80.0], ["M9", 355.08, 86.0],
  ["M9", 355.08, 124.0], ["M9", 355.08, 130.0], ["M9", 355.08, 136.0], ["M9", 355.08, 174.0], ["M9", 355.08, 180.0], ["M9", 355.08, 186.0],
  ["M9", 405.08, 24.0], ["M9", 405.08, 30.0], ["M9", 405.08, 36.0], ["M9", 405.08, 74.0], ["M9", 405.08, 80.0], ["M9", 405.08, 86.0],
  ["M9", 405.08, 124.0], ["M9", 405.08, 130.0], ["M9", 405.08, 136.0], ["M9", 405.08, 174.0], ["M9", 405.08, 180.0], ["M9", 405.08, 186.0],
  ["M9", 455.08, 24.0], ["M9", 455.08, 30.0], ["M9", 455.08, 36.0], ["M9", 455.08, 74.0], ["M9", 455.08, 80.0], ["M9", 455.08, 86.0],
  ["M9", 455.08, 124.0], ["M9", 455.08, 130.0], ["M9", 455.08, 136.0], ["M9", 455.08, 174.0], ["M9", 455.08, 180.0], ["M9", 455.08, 186.0],
  ["M9", 505.08, 24.0], ["M9", 505.08, 30.0], ["M9", 505.08, 36.0], ["M9", 505.08, 74.0], ["M9", 505.08, 80.0], ["M9", 505.08, 86.0],
  ["M9", 505.08, 124.0], ["M9", 505.08, 130.0], ["M9", 505.08, 136.0], ["M9", 505.08, 174.0], ["M9", 505.08, 180.0], ["M9", 505.08, 186.0],
  ["M9", 555.08, 24.0], ["M9", 555.08, 30.0], ["M9", 555.08, 36.0], ["M9", 555.08, 74.0], ["M9", 555.08, 80.0], ["M9", 555.08, 86.0],
  ["M9", 555.08, 124.0], ["M9", 555.08, 130.0], ["M9", 555.08, 136.0], ["M9", 555.08, 174.0], ["M9", 555.08, 180.0], ["M9", 555.08, 186.0],
  ["M9", 605.08, 24.0], ["M9", 605.08, 30.0], ["M9", 605.08, 36.0], ["M9", 605.08, 74.0], ["M9", 605.08, 80.0], ["M9", 605.08, 86.0],
  ["M9", 605.08, 124.0], ["M9", 605.08, 130.0], ["M9", 605.08, 136.0], ["M9", 605.08, 174.0], ["M9", 605.08, 180.0], ["M9", 605.08, 186.0],
  ["M9", 655.08, 24.0], ["M9", 655.08, 30.0], ["M9", 655.08, 36.0], ["M9", 655.08, 74.0], ["M9", 655.08, 80.0], ["M9", 655.08, 86.0],
  ["M9", 655.08, 124.0], ["M9", 655.08, 130.0], ["M9", 655.08, 136.0], ["M9", 655.08, 174.0], ["M9", 655.08, 180.0], ["M9", 655.08, 186.0],
  ["M9", 705.08, 24.0], ["M9", 705.08, 30.0], ["M9", 705.08, 36.0], ["M9", 705.08, 74.0], ["M9", 705.08, 80.0], ["M9", 705.08, 86.0],
  ["M9", 705.08, 124.0], ["M9", 705.08, 130.0], ["M9", 705.08, 136.0], ["M9", 705.08, 174.0], ["M9", 705.08, 180.0], ["M9", 705.08, 186.0],
  ["M9", 755.08, 24.0], ["M9", 755.08, 30.0], ["M9", 755.08, 36.0], ["M9", 755.08, 74.0], ["M9", 755.08, 80.0], ["M9", 755.08, 86.0],
  ["M9", 755.08, 124.0], ["M9", 755.08, 130.0], ["M9", 755.08, 136.0], ["M9", 755.08, 174.0], ["M9", 755.08, 180.0], ["M9", 755.08, 186.0],
  ["M9", 805.08, 24.0], ["M9", 805.08, 30.0], ["M9", 805.08, 36.0], ["M9", 805.08, 74.0], ["M9", 805.08, 80.0], ["M9", 805.08, 86.0],
  ["M9", 805.08, 124.0], ["M9", 805.08, 130.0], ["M9", 805.08, 136.0], ["M9", 805.08, 174.0], ["M9", 805.08, 180.0], ["M9", 805.08, 186.0],
  ["M9", 855.08, 24.0], ["M9", 855.08, 30.0], ["M9", 855.08, 36.0], ["M9", 855.08, 74.0], ["M9", 855.08, 80.0], ["M9", 855.08, 86.0],
  ["M9", 855.08, 124.0], ["M9", 855.08, 130.0], ["M9", 855.08, 136.0], ["M9", 855.08, 174.0], ["M9", 855.08, 180.0], ["M9", 855.08, 186.0],
  ["M9", 905.08, 24.0], ["M9", 905.08, 30.0], ["M9", 905.08, 36.0], ["M9", 905.08, 74.0], ["M9", 905.08, 80.0], ["M9", 905.08, 86.0],
  ["M9", 905.08, 124.0], ["M9", 905.08, 130.0], ["M9", 905.08, 136.0], ["M9", 905.08, 174.0], ["M9", 905.08, 180.0], ["M9", 905.08, 186.0],
  ["M9", 955.08, 24.0], ["M9", 955.08, 30.0], ["M9", 955.08, 36.0], ["M9", 955.08, 74.0], ["M9", 955.08, 80.0], ["M9", 955.08, 86.0],
  ["M9", 955.08, 124.0], ["M9", 955.08, 130.0], ["M9", 955.08, 136.0], ["M9", 955.08, 174.0], ["M9", 955.08, 180.0], ["M9", 955.08, 186.0],
  ["M9", 1005.08, 24.0], ["M9", 1005.08, 30.0], ["M9", 1005.08, 36.0], ["M9", 1005.08, 74.0], ["M9", 1005.08, 80.0], ["M9", 1005.08, 86.0],
  ["M9", 1005.08, 124.0], ["M9", 1005.08, 130.0], ["M9", 1005.08, 136.0], ["M9", 1005.08, 174.0], ["M9", 1005.08, 180.0], ["M9", 1005.08, 186.0],
]
sources.VSS = [
  ["M9", 33.28, 49.0], ["M9", 33.28, 55.0], ["M9", 33.28, 61.0], ["M9", 33.28, 99.0], ["M9", 33.28, 105.0], ["M9", 33.28, 111.0],
  ["M9", 33.28, 149.0], ["M9", 33.28, 155.0], ["M9", 33.28, 161.0], ["M9", 33.28, 199.0], ["M9", 33.28, 205.0], ["M9", 33.28, 211.0],
  ["M9", 83.28, 49.0], ["M9", 83.28, 55.0], ["M9", 83.28, 61.0], ["M9", 83.28, 99.0], ["M9", 83.28, 105.0], ["M9", 83.28, 111.0],
  ["M9", 83.28, 149.0], ["M9", 83.28, 155.0], ["M9", 83.28, 161.0], ["M9", 83.28, 199.0], ["M9", 83.28, 205.0], ["M9", 83.28, 211.0],
  ["M9", 133.28, 49.0], ["M9", 133.28, 55.0], ["M9", 133.28, 61.0], ["M9", 133.28, 99.0], ["M9", 133.28, 105.0], ["M9", 133.28, 111.0],
  ["M9", 133.28, 149.0], ["M9", 133.28, 155.0], ["M9", 133.28, 161.0], ["M9", 133.28, 199.0], ["M9", 133.28, 205.0], ["M9", 133.28, 211.0],
  ["M9", 183.28, 49.0], ["M9", 183.28, 55.0], ["M9", 183.28, 61.0], ["M9", 183.28, 99.0], ["M9", 183.28, 105.0], ["M9", 183.28, 111.0],
  ["M9", 183.28, 149.0], ["M9", 183.28, 155.0], ["M9", 183.28, 161.0], ["M9", 183.28, 199.0], ["M9", 183.28, 205.0], ["M9", 183.28, 211.0],
  ["M9", 233.28, 49.0], ["M9", 233.28, 55.0], ["M9", 233.28, 61.0], ["M9", 233.28, 99.0], ["M9", 233.28, 105.0], ["M9", 233.28, 111.0],
  ["M9", 233.28, 149.0], ["M9", 233.28, 155.0], ["M9", 233.28, 161.0], ["M9", 233.28, 199.0], ["M9", 233.28, 205.0], ["M9", 233.28, 211.0],
  ["M9", 283.28, 49.0], ["M9", 283.28, 55.0], ["M9", 283.28, 61.0], ["M9", 283.28, 99.0], ["M9", 283.28, 105.0], ["M9", 283.28, 111.0],
  ["M9", 283.28, 149.0], ["M9", 283.28, 155.0], ["M9", 283.28, 161.0], ["M9", 283.28, 199.0], ["M9", 283.28, 205.0], ["M9", 283.28, 211.0],
  ["M9", 333.28, 49.0], ["M9", 333.28, 55.0], ["M9", 333.28, 61.0], ["M9", 333.28, 99.0], ["M9", 333.28, 105.0], ["M9", 333.28, 111.0],
  ["M9", 333.28, 149.0], ["M9", 333.28, 155.0], ["M9", 333.28, 161.0], ["M9", 333.28, 199.0], ["M9", 333.28, 205.0], ["M9", 333.28, 211.0],
  ["M9", 383.28, 49.0], ["M9", 383.28, 55.0], ["M9", 383.28, 61.0], ["M9", 383.28, 99.0], ["M9", 383.28, 105.0], ["M9", 383.28, 111.0],
  ["M9", 383.28, 149.0], ["M9", 383.28, 155.0], ["M9", 383.28, 161.0], ["M9", 383.28, 199.0], ["M9", 383.28, 205.0], ["M9", 383.28, 211.0],
  ["M9", 433.28, 49.0], ["M9", 433.28, 55.0], ["M9", 433.28, 61.0], ["M9", 433.28, 99.0], ["M9", 433.28, 105.0], ["M9", 433.28, 111.0],
  ["M9", 433.28, 149.0], ["M9", 433.28, 155.0], ["M9", 433.28, 161.0], ["M9", 433.28, 199.0], ["M9", 433.28, 205.0], ["M9", 433.28, 211.0],
  ["M9", 483.28, 49.0], ["M9", 483.28, 55.0], ["M9", 483.28, 61.0], ["M9", 483.28, 99.0], ["M9", 483.28, 105.0], ["M9", 483.28, 111.0],
  ["M9", 483.28, 149.0], ["M9", 483.28, 155.0], ["M9", 483.28, 161.0], ["M9", 483.28, 199.0], ["M9", 483.28, 205.0], ["M9", 483.28, 211.0],
  ["M9", 533.28, 49.0], ["M9", 533.28, 55.0], ["M9", 533.28, 61.0], ["M9", 533.28, 99.0], ["M9", 533.28, 105.0], ["M9", 533.28, 111.0],
  ["M9", 533.28, 149.0], ["M9", 533.28, 155.0], ["M9", 533.28, 161.0], ["M9", 533.28, 199.0], ["M9", 533.28, 205.0], ["M9", 533.28, 211.0],
  ["M9", 583.28, 49.0], ["M9", 583.28, 55.0], ["M9", 583.28, 61.0], ["M9", 583.28, 99.0], ["M9", 583.28, 105.0], ["M9", 583.28, 111.0],
  ["M9", 583.28, 149.0], ["M9", 583.28, 155.0], ["M9", 583.28, 161.0], ["M9", 583.28, 199.0], ["M9", 583.28, 205.0], ["M9", 583.28, 211.0],
  ["M9", 633.28, 49.0], ["M9", 633.28, 55.0], ["M9", 633.28, 61.0], ["M9", 633.28, 99.0], ["M9", 633.28, 105.0], ["M9", 633.28, 111.0],
  ["M9", 633.28, 149.0], ["M9", 633.28, 155.0], ["M9", 633.28, 161.0], ["M9", 633.28, 199.0], ["M9", 633.28, 205.0], ["M9", 633.28, 211.0],
  ["M9", 683.28, 49.0], ["M9", 683.28, 55.0], ["M9", 683.28, 61.0], ["M9", 683.28, 99.0], ["M9", 683.28, 105.0], ["M9", 683.28, 111.0],
  ["M9", 683.28, 149.0], ["M9", 683.28, 155.0], ["M9", 683.28, 161.0], ["M9", 683.28, 199.0], ["M9", 683.28, 205.0], ["M9", 683.28, 211.0],
  ["M9", 733.28, 49.0], ["M9", 733.28, 55.0], ["M9", 733.28, 61.0], ["M9", 733.28, 99.0], ["M9", 733.28, 105.0], ["M9", 733.28, 111.0],
  ["M9", 733.28, 149.0], ["M9", 733.28, 155.0], ["M9", 733.28, 161.0], ["M9", 733.28, 199.0], ["M9", 733.28, 205.0], ["M9", 733.28, 211.0],
  ["M9", 783.28, 49.0], ["M9", 783.28, 55.0], ["M9", 783.28, 61.0], ["M9", 783.28, 99.0], ["M9", 783.28, 105.0], ["M9", 783.28, 111.0],
  ["M9", 783.28, 149.0], ["M9", 783.28, 155.0], ["M9", 783.28, 161.0], ["M9", 783.28, 199.0], ["M9", 783.28, 205.0], ["M9", 783.28, 211.0],
  ["M9", 833.28, 49.0], ["M9", 833.28, 55.0], ["M9", 833.28, 61.0], ["M9", 833.28, 99.0], ["M9", 833.28, 105.0], ["M9", 833.28, 111.0],
  ["M9", 833.28, 149.0], ["M9", 833.28, 155.0], ["M9", 833.28, 161.0], ["M9", 833.28, 199.0], ["M9", 833.28, 205.0], ["M9", 833.28, 211.0],
  ["M9", 883.28, 49.0], ["M9", 883.28, 55.0], ["M9", 883.28, 61.0], ["M9", 883.28, 99.0], ["M9", 883.28, 105.0], ["M9", 883.28, 111.0],
  ["M9", 883.28, 149.0], ["M9", 883.28, 155.0], ["M9", 883.28, 161.0], ["M9", 883.28, 199.0], ["M9", 883.28, 205.0], ["M9", 883.28, 211.0],
  ["M9", 933.28, 49.0], ["M9", 933.28, 55.0], ["M9", 933.28, 61.0], ["M9", 933.28, 99.0], ["M9", 933.28, 105.0], ["M9", 933.28, 111.0],
  ["M9", 933.28, 149.0], ["M9", 933.28, 155.0], ["M9", 933.28, 161.0], ["M9", 933.28, 199.0], ["M9", 933.28, 205.0], ["M9", 933.28, 211.0],
  ["M9", 983.28, 49.0], ["M9", 983.28, 55.0], ["M9", 983.28, 61.0], ["M9", 983.28, 99.0], ["M9", 983.28, 105.0], ["M9", 983.28, 111.0],
  ["M9", 983.28, 149.0], ["M9", 983.28, 155.0], ["M9", 983.28, 161.0], ["M9", 983.28, 199.0], ["M9", 983.28, 205.0], ["M9", 983.28, 211.0],
]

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
