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
  ["M9", 8.28, 24.0], ["M9", 8.28, 30.0], ["M9", 8.28, 36.0], ["M9", 8.28, 74.0], ["M9", 8.28, 80.0], ["M9", 8.28, 86.0],
  ["M9", 8.28, 124.0], ["M9", 8.28, 130.0], ["M9", 8.28, 136.0], ["M9", 8.28, 174.0], ["M9", 8.28, 180.0], ["M9", 8.28, 186.0],
  ["M9", 58.28, 24.0], ["M9", 58.28, 30.0], ["M9", 58.28, 36.0], ["M9", 58.28, 74.0], ["M9", 58.28, 80.0], ["M9", 58.28, 86.0],
  ["M9", 58.28, 124.0], ["M9", 58.28, 130.0], ["M9", 58.28, 136.0], ["M9", 58.28, 174.0], ["M9", 58.28, 180.0], ["M9", 58.28, 186.0],
  ["M9", 108.28, 24.0], ["M9", 108.28, 30.0], ["M9", 108.28, 36.0], ["M9", 108.28, 74.0], ["M9", 108.28, 80.0], ["M9", 108.28, 86.0],
  ["M9", 108.28, 124.0], ["M9", 108.28, 130.0], ["M9", 108.28, 136.0], ["M9", 108.28, 174.0], ["M9", 108.28, 180.0], ["M9", 108.28, 186.0],
  ["M9", 158.28, 24.0], ["M9", 158.28, 30.0], ["M9", 158.28, 36.0], ["M9", 158.28, 74.0], ["M9", 158.28, 80.0], ["M9", 158.28, 86.0],
  ["M9", 158.28, 124.0], ["M9", 158.28, 130.0], ["M9", 158.28, 136.0], ["M9", 158.28, 174.0], ["M9", 158.28, 180.0], ["M9", 158.28, 186.0],
  ["M9", 208.28, 24.0], ["M9", 208.28, 30.0], ["M9", 208.28, 36.0], ["M9", 208.28, 74.0], ["M9", 208.28, 80.0], ["M9", 208.28, 86.0],
  ["M9", 208.28, 124.0], ["M9", 208.28, 130.0], ["M9", 208.28, 136.0], ["M9", 208.28, 174.0], ["M9", 208.28, 180.0], ["M9", 208.28, 186.0],
  ["M9", 258.28, 24.0], ["M9", 258.28, 30.0], ["M9", 258.28, 36.0], ["M9", 258.28, 74.0], ["M9", 258.28, 80.0], ["M9", 258.28, 86.0],
  ["M9", 258.28, 124.0], ["M9", 258.28, 130.0], ["M9", 258.28, 136.0], ["M9", 258.28, 174.0], ["M9", 258.28, 180.0], ["M9", 258.28, 186.0],
  ["M9", 308.28, 24.0], ["M9", 308.28, 30.0], ["M9", 308.28, 36.0], ["M9", 308.28, 74.0], ["M9", 308.28, 80.0], ["M9", 308.28, 86.0],
  ["M9", 308.28, 124.0], ["M9", 308.28, 130.0], ["M9", 308.28, 136.0], ["M9", 308.28, 174.0], ["M9", 308.28, 180.0], ["M9", 308.28, 186.0],
  ["M9", 358.28, 24.0], ["M9", 358.28, 30.0], ["M9", 358.28, 36.0], ["M9", 358.28, 74.0], ["M9", 358.28, 80.0], ["M9", 358.28, 86.0],
  ["M9", 358.28, 124.0], ["M9", 358.28, 130.0], ["M9", 358.28, 136.0], ["M9", 358.28, 174.0], ["M9", 358.28, 180.0], ["M9", 358.28, 186.0],
  ["M9", 408.28, 24.0], ["M9", 408.28, 30.0], ["M9", 408.28, 36.0], ["M9", 408.28, 74.0], ["M9", 408.28, 80.0], ["M9", 408.28, 86.0],
  ["M9", 408.28, 124.0], ["M9", 408.28, 130.0], ["M9", 408.28, 136.0], ["M9", 408.28, 174.0], ["M9", 408.28, 180.0], ["M9", 408.28, 186.0],
  ["M9", 458.28, 24.0], ["M9", 458.28, 30.0], ["M9", 458.28, 36.0], ["M9", 458.28, 74.0], ["M9", 458.28, 80.0], ["M9", 458.28, 86.0],
  ["M9", 458.28, 124.0], ["M9", 458.28, 130.0], ["M9", 458.28, 136.0], ["M9", 458.28, 174.0], ["M9", 458.28, 180.0], ["M9", 458.28, 186.0],
  ["M9", 508.28, 24.0], ["M9", 508.28, 30.0], ["M9", 508.28, 36.0], ["M9", 508.28, 74.0], ["M9", 508.28, 80.0], ["M9", 508.28, 86.0],
  ["M9", 508.28, 124.0], ["M9", 508.28, 130.0], ["M9", 508.28, 136.0], ["M9", 508.28, 174.0], ["M9", 508.28, 180.0], ["M9", 508.28, 186.0],
  ["M9", 558.28, 24.0], ["M9", 558.28, 30.0], ["M9", 558.28, 36.0], ["M9", 558.28, 74.0], ["M9", 558.28, 80.0], ["M9", 558.28, 86.0],
  ["M9", 558.28, 124.0], ["M9", 558.28, 130.0], ["M9", 558.28, 136.0], ["M9", 558.28, 174.0], ["M9", 558.28, 180.0], ["M9", 558.28, 186.0],
  ["M9", 608.28, 24.0], ["M9", 608.28, 30.0], ["M9", 608.28, 36.0], ["M9", 608.28, 74.0], ["M9", 608.28, 80.0], ["M9", 608.28, 86.0],
  ["M9", 608.28, 124.0], ["M9", 608.28, 130.0], ["M9", 608.28, 136.0], ["M9", 608.28, 174.0], ["M9", 608.28, 180.0], ["M9", 608.28, 186.0],
  ["M9", 658.28, 24.0], ["M9", 658.28, 30.0], ["M9", 658.28, 36.0], ["M9", 658.28, 74.0], ["M9", 658.28, 80.0], ["M9", 658.28, 86.0],
  ["M9", 658.28, 124.0], ["M9", 658.28, 130.0], ["M9", 658.28, 136.0], ["M9", 658.28, 174.0], ["M9", 658.28, 180.0], ["M9", 658.28, 186.0],
  ["M9", 708.28, 24.0], ["M9", 708.28, 30.0], ["M9", 708.28, 36.0], ["M9", 708.28, 74.0], ["M9", 708.28, 80.0], ["M9", 708.28, 86.0],
  ["M9", 708.28, 124.0], ["M9", 708.28, 130.0], ["M9", 708.28, 136.0], ["M9", 708.28, 174.0], ["M9", 708.28, 180.0], ["M9", 708.28, 186.0],
  ["M9", 758.28, 24.0], ["M9", 758.28, 30.0], ["M9", 758.28, 36.0], ["M9", 758.28, 74.0], ["M9", 758.28, 80.0], ["M9", 758.28, 86.0],
  ["M9", 758.28, 124.0], ["M9", 758.28, 130.0], ["M9", 758.28, 136.0], ["M9", 758.28, 174.0], ["M9", 758.28, 180.0], ["M9", 758.28, 186.0],
  ["M9", 808.28, 24.0], ["M9", 808.28, 30.0], ["M9", 808.28, 36.0], ["M9", 808.28, 74.0], ["M9", 808.28, 80.0], ["M9", 808.28, 86.0],
  ["M9", 808.28, 124.0], ["M9", 808.28, 130.0], ["M9", 808.28, 136.0], ["M9", 808.28, 174.0], ["M9", 808.28, 180.0], ["M9", 808.28, 186.0],
  ["M9", 858.28, 24.0], ["M9", 858.28, 30.0], ["M9", 858.28, 36.0], ["M9", 858.28, 74.0], ["M9", 858.28, 80.0], ["M9", 858.28, 86.0],
  ["M9", 858.28, 124.0], ["M9", 858.28, 130.0], ["M9", 858.28, 136.0], ["M9", 858.28, 174.0], ["M9", 858.28, 180.0], ["M9", 858.28, 186.0],
  ["M9", 908.28, 24.0], ["M9", 908.28, 30.0], ["M9", 908.28, 36.0], ["M9", 908.28, 74.0], ["M9", 908.28, 80.0], ["M9", 908.28, 86.0],
  ["M9", 908.28, 124.0], ["M9", 908.28, 130.0], ["M9", 908.28, 136.0], ["M9", 908.28, 174.0], ["M9", 908.28, 180.0], ["M9", 908.28, 186.0],
  ["M9", 958.28, 24.0], ["M9", 958.28, 30.0], ["M9", 958.28, 36.0], ["M9", 958.28, 74.0], ["M9", 958.28, 80.0], ["M9", 958.28, 86.0],
  ["M9", 958.28, 124.0], ["M9", 958.28, 130.0], ["M9", 958.28, 136.0], ["M9", 958.28, 174.0], ["M9", 958.28, 180.0], ["M9", 958.28, 186.0],
  ["M9", 1008.28, 24.0], ["M9", 1008.28, 30.0], ["M9", 1008.28, 36.0], ["M9", 1008.28, 74.0], ["M9", 1008.28, 80.0], ["M9", 1008.28, 86.0],
  ["M9", 1008.28, 124.0], ["M9", 1008.28, 130.0], ["M9", 1008.28, 136.0], ["M9", 1008.28, 174.0], ["M9", 1008.28, 180.0], ["M9", 1008.28, 186.0],
]
sources.VSS = [
  ["M9", 30.08, 49.0], ["M9", 30.08, 55.0], ["M9", 30.08, 61.0], ["M9", 30.08, 99.0], ["M9", 30.08, 105.0], ["M9", 30.08, 111.0],
  ["M9", 30.08, 149.0], ["M9", 30.08, 155.0], ["M9", 30.08, 161.0], ["M9", 30.08, 199.0], ["M9", 30.08, 205.0], ["M9", 30.08, 211.0],
  ["M9", 80.08, 49.0], ["M9", 80.08, 55.0], ["M9", 80.08, 61.0], ["M9", 80.08, 99.0], ["M9", 80.08, 105.0], ["M9", 80.08, 111.0],
  ["M9", 80.08, 149.0], ["M9", 80.08, 155.0], ["M9", 80.08, 161.0], ["M9", 80.08, 199.0], ["M9", 80.08, 205.0], ["M9", 80.08, 211.0],
  ["M9", 130.08, 49.0], ["M9", 130.08, 55.0], ["M9", 130.08, 61.0], ["M9", 130.08, 99.0], ["M9", 130.08, 105.0], ["M9", 130.08, 111.0],
  ["M9", 130.08, 149.0], ["M9", 130.08, 155.0], ["M9", 130.08, 161.0], ["M9", 130.08, 199.0], ["M9", 130.08, 205.0], ["M9", 130.08, 211.0],
  ["M9", 180.08, 49.0], ["M9", 180.08, 55.0], ["M9", 180.08, 61.0], ["M9", 180.08, 99.0], ["M9", 180.08, 105.0], ["M9", 180.08, 111.0],
  ["M9", 180.08, 149.0], ["M9", 180.08, 155.0], ["M9", 180.08, 161.0], ["M9", 180.08, 199.0], ["M9", 180.08, 205.0], ["M9", 180.08, 211.0],
  ["M9", 230.08, 49.0], ["M9", 230.08, 55.0], ["M9", 230.08, 61.0], ["M9", 230.08, 99.0], ["M9", 230.08, 105.0], ["M9", 230.08, 111.0],
  ["M9", 230.08, 149.0], ["M9", 230.08, 155.0], ["M9", 230.08, 161.0], ["M9", 230.08, 199.0], ["M9", 230.08, 205.0], ["M9", 230.08, 211.0],
  ["M9", 280.08, 49.0], ["M9", 280.08, 55.0], ["M9", 280.08, 61.0], ["M9", 280.08, 99.0], ["M9", 280.08, 105.0], ["M9", 280.08, 111.0],
  ["M9", 280.08, 149.0], ["M9", 280.08, 155.0], ["M9", 280.08, 161.0], ["M9", 280.08, 199.0], ["M9", 280.08, 205.0], ["M9", 280.08, 211.0],
  ["M9", 330.08, 49.0], ["M9", 330.08, 55.0], ["M9", 330.08, 61.0], ["M9", 330.08, 99.0], ["M9", 330.08, 105.0], ["M9", 330.08, 111.0],
  ["M9", 330.08, 149.0], ["M9", 330.08, 155.0], ["M9", 330.08, 161.0], ["M9", 330.08, 199.0], ["M9", 330.08, 205.0], ["M9", 330.08, 211.0],
  ["M9", 380.08, 49.0], ["M9", 380.08, 55.0], ["M9", 380.08, 61.0], ["M9", 380.08, 99.0], ["M9", 380.08, 105.0], ["M9", 380.08, 111.0],
  ["M9", 380.08, 149.0], ["M9", 380.08, 155.0], ["M9", 380.08, 161.0], ["M9", 380.08, 199.0], ["M9", 380.08, 205.0], ["M9", 380.08, 211.0],
  ["M9", 430.08, 49.0], ["M9", 430.08, 55.0], ["M9", 430.08, 61.0], ["M9", 430.08, 99.0], ["M9", 430.08, 105.0], ["M9", 430.08, 111.0],
  ["M9", 430.08, 149.0], ["M9", 430.08, 155.0], ["M9", 430.08, 161.0], ["M9", 430.08, 199.0], ["M9", 430.08, 205.0], ["M9", 430.08, 211.0],
  ["M9", 480.08, 49.0], ["M9", 480.08, 55.0], ["M9", 480.08, 61.0], ["M9", 480.08, 99.0], ["M9", 480.08, 105.0], ["M9", 480.08, 111.0],
  ["M9", 480.08, 149.0], ["M9", 480.08, 155.0], ["M9", 480.08, 161.0], ["M9", 480.08, 199.0], ["M9", 480.08, 205.0], ["M9", 480.08, 211.0],
  ["M9", 530.08, 49.0], ["M9", 530.08, 55.0], ["M9", 530.08, 61.0], ["M9", 530.08, 99.0], ["M9", 530.08, 105.0], ["M9", 530.08, 111.0],
  ["M9", 530.08, 149.0], ["M9", 530.08, 155.0], ["M9", 530.08, 161.0], ["M9", 530.08, 199.0], ["M9", 530.08, 205.0], ["M9", 530.08, 211.0],
  ["M9", 580.08, 49.0], ["M9", 580.08, 55.0], ["M9", 580.08, 61.0], ["M9", 580.08, 99.0], ["M9", 580.08, 105.0], ["M9", 580.08, 111.0],
  ["M9", 580.08, 149.0], ["M9", 580.08, 155.0], ["M9", 580.08, 161.0], ["M9", 580.08, 199.0], ["M9", 580.08, 205.0], ["M9", 580.08, 211.0],
  ["M9", 630.08, 49.0], ["M9", 630.08, 55.0], ["M9", 630.08, 61.0], ["M9", 630.08, 99.0], ["M9", 630.08, 105.0], ["M9", 630.08, 111.0],
  ["M9", 630.08, 149.0], ["M9", 630.08, 155.0], ["M9", 630.08, 161.0], ["M9", 630.08, 199.0], ["M9", 630.08, 205.0], ["M9", 630.08, 211.0],
  ["M9", 680.08, 49.0], ["M9", 680.08, 55.0], ["M9", 680.08, 61.0], ["M9", 680.08, 99.0], ["M9", 680.08, 105.0], ["M9", 680.08, 111.0],
  ["M9", 680.08, 149.0], ["M9", 680.08, 155.0], ["M9", 680.08, 161.0], ["M9", 680.08, 199.0], ["M9", 680.08, 205.0], ["M9", 680.08, 211.0],
  ["M9", 730.08, 49.0], ["M9", 730.08, 55.0], ["M9", 730.08, 61.0], ["M9", 730.08, 99.0], ["M9", 730.08, 105.0], ["M9", 730.08, 111.0],
  ["M9", 730.08, 149.0], ["M9", 730.08, 155.0], ["M9", 730.08, 161.0], ["M9", 730.08, 199.0], ["M9", 730.08, 205.0], ["M9", 730.08, 211.0],
  ["M9", 780.08, 49.0], ["M9", 780.08, 55.0], ["M9", 780.08, 61.0], ["M9", 780.08, 99.0], ["M9", 780.08, 105.0], ["M9", 780.08, 111.0],
  ["M9", 780.08, 149.0], ["M9", 780.08, 155.0], ["M9", 780.08, 161.0], ["M9", 780.08, 199.0], ["M9", 780.08, 205.0], ["M9", 780.08, 211.0],
  ["M9", 830.08, 49.0], ["M9", 830.08, 55.0], ["M9", 830.08, 61.0], ["M9", 830.08, 99.0], ["M9", 830.08, 105.0], ["M9", 830.08, 111.0],
  ["M9", 830.08, 149.0], ["M9", 830.08, 155.0], ["M9", 830.08, 161.0], ["M9", 830.08, 199.0], ["M9", 830.08, 205.0], ["M9", 830.08, 211.0],
  ["M9", 880.08, 49.0], ["M9", 880.08, 55.0], ["M9", 880.08, 61.0], ["M9", 880.08, 99.0], ["M9", 880.08, 105.0], ["M9", 880.08, 111.0],
  ["M9", 880.08, 149.0], ["M9", 880.08, 155.0], ["M9", 880.08, 161.0], ["M9", 880.08, 199.0], ["M9", 880.08, 205.0], ["M9", 880.08, 211.0],
  ["M9", 930.08, 49.0], ["M9", 930.08, 55.0], ["M9", 930.08, 61.0], ["M9", 930.08, 99.0], ["M9", 930.08, 105.0], ["M9", 930.08, 111.0],
  ["M9", 930.08, 149.0], ["M9", 930.08, 155.0], ["M9", 930.08, 161.0], ["M9", 930.08, 199.0], ["M9", 930.08, 205.0], ["M9", 930.08, 211.0],
  ["M9", 980.08, 49.0], ["M9", 980.08, 55.0], ["M9", 980.08, 61.0], ["M9", 980.08, 99.0], ["M9", 980.08, 105.0], ["M9", 980.08, 111.0],
  ["M9", 980.08, 149.0], ["M9", 980.08, 155.0], ["M9", 980.08, 161.0], ["M9", 980.08, 199.0], ["M9", 980.08, 205.0], ["M9", 980.08, 211.0],
]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.enable", "u_apb_regs.max_iterations"]
reason = "quasi-static CTRL bits, each through its own two-flop synchronizer into core_clk; the controller takes max_iter only after two equal samples"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request"]
reason = "counter request level of the four-phase handshake, through a two-flop synchronizer into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync_n", "core_busy", "u_counters.acknowledge"]
reason = "core reset state, the registered busy flag and the counter acknowledge, each through its own two-flop synchronizer into apb_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.select", "u_apb_regs.clear"]
to = ["u_counters.hold", "u_counters.count"]
reason = "held while the request is high, and read by the core only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_counters.hold"]
to = ["u_apb_regs.prdata"]
reason = "held while the acknowledge is high, and taken into prdata only after the synchronized acknowledge rises"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[8]", "apb_pwdata[9]",
  "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
  "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
  "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
  "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "the register map has no field in these write-data bits: CTRL uses bits 0 and 7:4, CLEAR bit 0, and other CTRL bits ignore writes"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
