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
# Bumps of each rail on a 50 um pitch, VSS offset by 21.8 um east and 25 um north. Each 16 um pad
# covers two M9 straps of its rail and feeds each at three points.
[power]
# BUMP POINTS (written by scripts/bump_sources.py)
sources.VDD = [
  ["M9", 8.28, 24.0], ["M9", 8.28, 30.0], ["M9", 8.28, 36.0], ["M9", 20.78, 24.0], ["M9", 20.78, 30.0], ["M9", 20.78, 36.0],
  ["M9", 8.28, 74.0], ["M9", 8.28, 80.0], ["M9", 8.28, 86.0], ["M9", 20.78, 74.0], ["M9", 20.78, 80.0], ["M9", 20.78, 86.0],
  ["M9", 8.28, 124.0], ["M9", 8.28, 130.0], ["M9", 8.28, 136.0], ["M9", 20.78, 124.0], ["M9", 20.78, 130.0], ["M9", 20.78, 136.0],
  ["M9", 8.28, 174.0], ["M9", 8.28, 180.0], ["M9", 8.28, 186.0], ["M9", 20.78, 174.0], ["M9", 20.78, 180.0], ["M9", 20.78, 186.0],
  ["M9", 58.28, 24.0], ["M9", 58.28, 30.0], ["M9", 58.28, 36.0], ["M9", 70.78, 24.0], ["M9", 70.78, 30.0], ["M9", 70.78, 36.0],
  ["M9", 58.28, 74.0], ["M9", 58.28, 80.0], ["M9", 58.28, 86.0], ["M9", 70.78, 74.0], ["M9", 70.78, 80.0], ["M9", 70.78, 86.0],
  ["M9", 58.28, 124.0], ["M9", 58.28, 130.0], ["M9", 58.28, 136.0], ["M9", 70.78, 124.0], ["M9", 70.78, 130.0], ["M9", 70.78, 136.0],
  ["M9", 58.28, 174.0], ["M9", 58.28, 180.0], ["M9", 58.28, 186.0], ["M9", 70.78, 174.0], ["M9", 70.78, 180.0], ["M9", 70.78, 186.0],
  ["M9", 108.28, 24.0], ["M9", 108.28, 30.0], ["M9", 108.28, 36.0], ["M9", 120.78, 24.0], ["M9", 120.78, 30.0], ["M9", 120.78, 36.0],
  ["M9", 108.28, 74.0], ["M9", 108.28, 80.0], ["M9", 108.28, 86.0], ["M9", 120.78, 74.0], ["M9", 120.78, 80.0], ["M9", 120.78, 86.0],
  ["M9", 108.28, 124.0], ["M9", 108.28, 130.0], ["M9", 108.28, 136.0], ["M9", 120.78, 124.0], ["M9", 120.78, 130.0], ["M9", 120.78, 136.0],
  ["M9", 108.28, 174.0], ["M9", 108.28, 180.0], ["M9", 108.28, 186.0], ["M9", 120.78, 174.0], ["M9", 120.78, 180.0], ["M9", 120.78, 186.0],
  ["M9", 158.28, 24.0], ["M9", 158.28, 30.0], ["M9", 158.28, 36.0], ["M9", 170.78, 24.0], ["M9", 170.78, 30.0], ["M9", 170.78, 36.0],
  ["M9", 158.28, 74.0], ["M9", 158.28, 80.0], ["M9", 158.28, 86.0], ["M9", 170.78, 74.0], ["M9", 170.78, 80.0], ["M9", 170.78, 86.0],
  ["M9", 158.28, 124.0], ["M9", 158.28, 130.0], ["M9", 158.28, 136.0], ["M9", 170.78, 124.0], ["M9", 170.78, 130.0], ["M9", 170.78, 136.0],
  ["M9", 158.28, 174.0], ["M9", 158.28, 180.0], ["M9", 158.28, 186.0], ["M9", 170.78, 174.0], ["M9", 170.78, 180.0], ["M9", 170.78, 186.0],
  ["M9", 208.28, 24.0], ["M9", 208.28, 30.0], ["M9", 208.28, 36.0], ["M9", 220.78, 24.0], ["M9", 220.78, 30.0], ["M9", 220.78, 36.0],
  ["M9", 208.28, 74.0], ["M9", 208.28, 80.0], ["M9", 208.28, 86.0], ["M9", 220.78, 74.0], ["M9", 220.78, 80.0], ["M9", 220.78, 86.0],
  ["M9", 208.28, 124.0], ["M9", 208.28, 130.0], ["M9", 208.28, 136.0], ["M9", 220.78, 124.0], ["M9", 220.78, 130.0], ["M9", 220.78, 136.0],
  ["M9", 208.28, 174.0], ["M9", 208.28, 180.0], ["M9", 208.28, 186.0], ["M9", 220.78, 174.0], ["M9", 220.78, 180.0], ["M9", 220.78, 186.0],
  ["M9", 258.28, 24.0], ["M9", 258.28, 30.0], ["M9", 258.28, 36.0], ["M9", 270.78, 24.0], ["M9", 270.78, 30.0], ["M9", 270.78, 36.0],
  ["M9", 258.28, 74.0], ["M9", 258.28, 80.0], ["M9", 258.28, 86.0], ["M9", 270.78, 74.0], ["M9", 270.78, 80.0], ["M9", 270.78, 86.0],
  ["M9", 258.28, 124.0], ["M9", 258.28, 130.0], ["M9", 258.28, 136.0], ["M9", 270.78, 124.0], ["M9", 270.78, 130.0], ["M9", 270.78, 136.0],
  ["M9", 258.28, 174.0], ["M9", 258.28, 180.0], ["M9", 258.28, 186.0], ["M9", 270.78, 174.0], ["M9", 270.78, 180.0], ["M9", 270.78, 186.0],
  ["M9", 308.28, 24.0], ["M9", 308.28, 30.0], ["M9", 308.28, 36.0], ["M9", 320.78, 24.0], ["M9", 320.78, 30.0], ["M9", 320.78, 36.0],
  ["M9", 308.28, 74.0], ["M9", 308.28, 80.0], ["M9", 308.28, 86.0], ["M9", 320.78, 74.0], ["M9", 320.78, 80.0], ["M9", 320.78, 86.0],
  ["M9", 308.28, 124.0], ["M9", 308.28, 130.0], ["M9", 308.28, 136.0], ["M9", 320.78, 124.0], ["M9", 320.78, 130.0], ["M9", 320.78, 136.0],
  ["M9", 308.28, 174.0], ["M9", 308.28, 180.0], ["M9", 308.28, 186.0], ["M9", 320.78, 174.0], ["M9", 320.78, 180.0], ["M9", 320.78, 186.0],
  ["M9", 358.28, 24.0], ["M9", 358.28, 30.0], ["M9", 358.28, 36.0], ["M9", 370.78, 24.0], ["M9", 370.78, 30.0], ["M9", 370.78, 36.0],
  ["M9", 358.28, 74.0], ["M9", 358.28, 80.0], ["M9", 358.28, 86.0], ["M9", 370.78, 74.0], ["M9", 370.78, 80.0], ["M9", 370.78, 86.0],
  ["M9", 358.28, 124.0], ["M9", 358.28, 130.0], ["M9", 358.28, 136.0], ["M9", 370.78, 124.0], ["M9", 370.78, 130.0], ["M9", 370.78, 136.0],
  ["M9", 358.28, 174.0], ["M9", 358.28, 180.0], ["M9", 358.28, 186.0], ["M9", 370.78, 174.0], ["M9", 370.78, 180.0], ["M9", 370.78, 186.0],
  ["M9", 408.28, 24.0], ["M9", 408.28, 30.0], ["M9", 408.28, 36.0], ["M9", 420.78, 24.0], ["M9", 420.78, 30.0], ["M9", 420.78, 36.0],
  ["M9", 408.28, 74.0], ["M9", 408.28, 80.0], ["M9", 408.28, 86.0], ["M9", 420.78, 74.0], ["M9", 420.78, 80.0], ["M9", 420.78, 86.0],
  ["M9", 408.28, 124.0], ["M9", 408.28, 130.0], ["M9", 408.28, 136.0], ["M9", 420.78, 124.0], ["M9", 420.78, 130.0], ["M9", 420.78, 136.0],
  ["M9", 408.28, 174.0], ["M9", 408.28, 180.0], ["M9", 408.28, 186.0], ["M9", 420.78, 174.0], ["M9", 420.78, 180.0], ["M9", 420.78, 186.0],
  ["M9", 458.28, 24.0], ["M9", 458.28, 30.0], ["M9", 458.28, 36.0], ["M9", 470.78, 24.0], ["M9", 470.78, 30.0], ["M9", 470.78, 36.0],
  ["M9", 458.28, 74.0], ["M9", 458.28, 80.0], ["M9", 458.28, 86.0], ["M9", 470.78, 74.0], ["M9", 470.78, 80.0], ["M9", 470.78, 86.0],
  ["M9", 458.28, 124.0], ["M9", 458.28, 130.0], ["M9", 458.28, 136.0], ["M9", 470.78, 124.0], ["M9", 470.78, 130.0], ["M9", 470.78, 136.0],
  ["M9", 458.28, 174.0], ["M9", 458.28, 180.0], ["M9", 458.28, 186.0], ["M9", 470.78, 174.0], ["M9", 470.78, 180.0], ["M9", 470.78, 186.0],
  ["M9", 508.28, 24.0], ["M9", 508.28, 30.0], ["M9", 508.28, 36.0], ["M9", 520.78, 24.0], ["M9", 520.78, 30.0], ["M9", 520.78, 36.0],
  ["M9", 508.28, 74.0], ["M9", 508.28, 80.0], ["M9", 508.28, 86.0], ["M9", 520.78, 74.0], ["M9", 520.78, 80.0], ["M9", 520.78, 86.0],
  ["M9", 508.28, 124.0], ["M9", 508.28, 130.0], ["M9", 508.28, 136.0], ["M9", 520.78, 124.0], ["M9", 520.78, 130.0], ["M9", 520.78, 136.0],
  ["M9", 508.28, 174.0], ["M9", 508.28, 180.0], ["M9", 508.28, 186.0], ["M9", 520.78, 174.0], ["M9", 520.78, 180.0], ["M9", 520.78, 186.0],
  ["M9", 558.28, 24.0], ["M9", 558.28, 30.0], ["M9", 558.28, 36.0], ["M9", 570.78, 24.0], ["M9", 570.78, 30.0], ["M9", 570.78, 36.0],
  ["M9", 558.28, 74.0], ["M9", 558.28, 80.0], ["M9", 558.28, 86.0], ["M9", 570.78, 74.0], ["M9", 570.78, 80.0], ["M9", 570.78, 86.0],
  ["M9", 558.28, 124.0], ["M9", 558.28, 130.0], ["M9", 558.28, 136.0], ["M9", 570.78, 124.0], ["M9", 570.78, 130.0], ["M9", 570.78, 136.0],
  ["M9", 558.28, 174.0], ["M9", 558.28, 180.0], ["M9", 558.28, 186.0], ["M9", 570.78, 174.0], ["M9", 570.78, 180.0], ["M9", 570.78, 186.0],
  ["M9", 608.28, 24.0], ["M9", 608.28, 30.0], ["M9", 608.28, 36.0], ["M9", 620.78, 24.0], ["M9", 620.78, 30.0], ["M9", 620.78, 36.0],
  ["M9", 608.28, 74.0], ["M9", 608.28, 80.0], ["M9", 608.28, 86.0], ["M9", 620.78, 74.0], ["M9", 620.78, 80.0], ["M9", 620.78, 86.0],
  ["M9", 608.28, 124.0], ["M9", 608.28, 130.0], ["M9", 608.28, 136.0], ["M9", 620.78, 124.0], ["M9", 620.78, 130.0], ["M9", 620.78, 136.0],
  ["M9", 608.28, 174.0], ["M9", 608.28, 180.0], ["M9", 608.28, 186.0], ["M9", 620.78, 174.0], ["M9", 620.78, 180.0], ["M9", 620.78, 186.0],
  ["M9", 658.28, 24.0], ["M9", 658.28, 30.0], ["M9", 658.28, 36.0], ["M9", 670.78, 24.0], ["M9", 670.78, 30.0], ["M9", 670.78, 36.0],
  ["M9", 658.28, 74.0], ["M9", 658.28, 80.0], ["M9", 658.28, 86.0], ["M9", 670.78, 74.0], ["M9", 670.78, 80.0], ["M9", 670.78, 86.0],
  ["M9", 658.28, 124.0], ["M9", 658.28, 130.0], ["M9", 658.28, 136.0], ["M9", 670.78, 124.0], ["M9", 670.78, 130.0], ["M9", 670.78, 136.0],
  ["M9", 658.28, 174.0], ["M9", 658.28, 180.0], ["M9", 658.28, 186.0], ["M9", 670.78, 174.0], ["M9", 670.78, 180.0], ["M9", 670.78, 186.0],
  ["M9", 708.28, 24.0], ["M9", 708.28, 30.0], ["M9", 708.28, 36.0], ["M9", 720.78, 24.0], ["M9", 720.78, 30.0], ["M9", 720.78, 36.0],
  ["M9", 708.28, 74.0], ["M9", 708.28, 80.0], ["M9", 708.28, 86.0], ["M9", 720.78, 74.0], ["M9", 720.78, 80.0], ["M9", 720.78, 86.0],
  ["M9", 708.28, 124.0], ["M9", 708.28, 130.0], ["M9", 708.28, 136.0], ["M9", 720.78, 124.0], ["M9", 720.78, 130.0], ["M9", 720.78, 136.0],
  ["M9", 708.28, 174.0], ["M9", 708.28, 180.0], ["M9", 708.28, 186.0], ["M9", 720.78, 174.0], ["M9", 720.78, 180.0], ["M9", 720.78, 186.0],
  ["M9", 758.28, 24.0], ["M9", 758.28, 30.0], ["M9", 758.28, 36.0], ["M9", 770.78, 24.0], ["M9", 770.78, 30.0], ["M9", 770.78, 36.0],
  ["M9", 758.28, 74.0], ["M9", 758.28, 80.0], ["M9", 758.28, 86.0], ["M9", 770.78, 74.0], ["M9", 770.78, 80.0], ["M9", 770.78, 86.0],
  ["M9", 758.28, 124.0], ["M9", 758.28, 130.0], ["M9", 758.28, 136.0], ["M9", 770.78, 124.0], ["M9", 770.78, 130.0], ["M9", 770.78, 136.0],
  ["M9", 758.28, 174.0], ["M9", 758.28, 180.0], ["M9", 758.28, 186.0], ["M9", 770.78, 174.0], ["M9", 770.78, 180.0], ["M9", 770.78, 186.0],
  ["M9", 808.28, 24.0], ["M9", 808.28, 30.0], ["M9", 808.28, 36.0], ["M9", 820.78, 24.0], ["M9", 820.78, 30.0], ["M9", 820.78, 36.0],
  ["M9", 808.28, 74.0], ["M9", 808.28, 80.0], ["M9", 808.28, 86.0], ["M9", 820.78, 74.0], ["M9", 820.78, 80.0], ["M9", 820.78, 86.0],
  ["M9", 808.28, 124.0], ["M9", 808.28, 130.0], ["M9", 808.28, 136.0], ["M9", 820.78, 124.0], ["M9", 820.78, 130.0], ["M9", 820.78, 136.0],
  ["M9", 808.28, 174.0], ["M9", 808.28, 180.0], ["M9", 808.28, 186.0], ["M9", 820.78, 174.0], ["M9", 820.78, 180.0], ["M9", 820.78, 186.0],
  ["M9", 858.28, 24.0], ["M9", 858.28, 30.0], ["M9", 858.28, 36.0], ["M9", 870.78, 24.0], ["M9", 870.78, 30.0], ["M9", 870.78, 36.0],
  ["M9", 858.28, 74.0], ["M9", 858.28, 80.0], ["M9", 858.28, 86.0], ["M9", 870.78, 74.0], ["M9", 870.78, 80.0], ["M9", 870.78, 86.0],
  ["M9", 858.28, 124.0], ["M9", 858.28, 130.0], ["M9", 858.28, 136.0], ["M9", 870.78, 124.0], ["M9", 870.78, 130.0], ["M9", 870.78, 136.0],
  ["M9", 858.28, 174.0], ["M9", 858.28, 180.0], ["M9", 858.28, 186.0], ["M9", 870.78, 174.0], ["M9", 870.78, 180.0], ["M9", 870.78, 186.0],
  ["M9", 908.28, 24.0], ["M9", 908.28, 30.0], ["M9", 908.28, 36.0], ["M9", 920.78, 24.0], ["M9", 920.78, 30.0], ["M9", 920.78, 36.0],
  ["M9", 908.28, 74.0], ["M9", 908.28, 80.0], ["M9", 908.28, 86.0], ["M9", 920.78, 74.0], ["M9", 920.78, 80.0], ["M9", 920.78, 86.0],
  ["M9", 908.28, 124.0], ["M9", 908.28, 130.0], ["M9", 908.28, 136.0], ["M9", 920.78, 124.0], ["M9", 920.78, 130.0], ["M9", 920.78, 136.0],
  ["M9", 908.28, 174.0], ["M9", 908.28, 180.0], ["M9", 908.28, 186.0], ["M9", 920.78, 174.0], ["M9", 920.78, 180.0], ["M9", 920.78, 186.0],
  ["M9", 958.28, 24.0], ["M9", 958.28, 30.0], ["M9", 958.28, 36.0], ["M9", 970.78, 24.0], ["M9", 970.78, 30.0], ["M9", 970.78, 36.0],
  ["M9", 958.28, 74.0], ["M9", 958.28, 80.0], ["M9", 958.28, 86.0], ["M9", 970.78, 74.0], ["M9", 970.78, 80.0], ["M9", 970.78, 86.0],
  ["M9", 958.28, 124.0], ["M9", 958.28, 130.0], ["M9", 958.28, 136.0], ["M9", 970.78, 124.0], ["M9", 970.78, 130.0], ["M9", 970.78, 136.0],
  ["M9", 958.28, 174.0], ["M9", 958.28, 180.0], ["M9", 958.28, 186.0], ["M9", 970.78, 174.0], ["M9", 970.78, 180.0], ["M9", 970.78, 186.0],
]
sources.VSS = [
  ["M9", 30.08, 49.0], ["M9", 30.08, 55.0], ["M9", 30.08, 61.0], ["M9", 42.58, 49.0], ["M9", 42.58, 55.0], ["M9", 42.58, 61.0],
  ["M9", 30.08, 99.0], ["M9", 30.08, 105.0], ["M9", 30.08, 111.0], ["M9", 42.58, 99.0], ["M9", 42.58, 105.0], ["M9", 42.58, 111.0],
  ["M9", 30.08, 149.0], ["M9", 30.08, 155.0], ["M9", 30.08, 161.0], ["M9", 42.58, 149.0], ["M9", 42.58, 155.0], ["M9", 42.58, 161.0],
  ["M9", 30.08, 199.0], ["M9", 30.08, 205.0], ["M9", 30.08, 211.0], ["M9", 42.58, 199.0], ["M9", 42.58, 205.0], ["M9", 42.58, 211.0],
  ["M9", 80.08, 49.0], ["M9", 80.08, 55.0], ["M9", 80.08, 61.0], ["M9", 92.58, 49.0], ["M9", 92.58, 55.0], ["M9", 92.58, 61.0],
  ["M9", 80.08, 99.0], ["M9", 80.08, 105.0], ["M9", 80.08, 111.0], ["M9", 92.58, 99.0], ["M9", 92.58, 105.0], ["M9", 92.58, 111.0],
  ["M9", 80.08, 149.0], ["M9", 80.08, 155.0], ["M9", 80.08, 161.0], ["M9", 92.58, 149.0], ["M9", 92.58, 155.0], ["M9", 92.58, 161.0],
  ["M9", 80.08, 199.0], ["M9", 80.08, 205.0], ["M9", 80.08, 211.0], ["M9", 92.58, 199.0], ["M9", 92.58, 205.0], ["M9", 92.58, 211.0],
  ["M9", 130.08, 49.0], ["M9", 130.08, 55.0], ["M9", 130.08, 61.0], ["M9", 142.58, 49.0], ["M9", 142.58, 55.0], ["M9", 142.58, 61.0],
  ["M9", 130.08, 99.0], ["M9", 130.08, 105.0], ["M9", 130.08, 111.0], ["M9", 142.58, 99.0], ["M9", 142.58, 105.0], ["M9", 142.58, 111.0],
  ["M9", 130.08, 149.0], ["M9", 130.08, 155.0], ["M9", 130.08, 161.0], ["M9", 142.58, 149.0], ["M9", 142.58, 155.0], ["M9", 142.58, 161.0],
  ["M9", 130.08, 199.0], ["M9", 130.08, 205.0], ["M9", 130.08, 211.0], ["M9", 142.58, 199.0], ["M9", 142.58, 205.0], ["M9", 142.58, 211.0],
  ["M9", 180.08, 49.0], ["M9", 180.08, 55.0], ["M9", 180.08, 61.0], ["M9", 192.58, 49.0], ["M9", 192.58, 55.0], ["M9", 192.58, 61.0],
  ["M9", 180.08, 99.0], ["M9", 180.08, 105.0], ["M9", 180.08, 111.0], ["M9", 192.58, 99.0], ["M9", 192.58, 105.0], ["M9", 192.58, 111.0],
  ["M9", 180.08, 149.0], ["M9", 180.08, 155.0], ["M9", 180.08, 161.0], ["M9", 192.58, 149.0], ["M9", 192.58, 155.0], ["M9", 192.58, 161.0],
  ["M9", 180.08, 199.0], ["M9", 180.08, 205.0], ["M9", 180.08, 211.0], ["M9", 192.58, 199.0], ["M9", 192.58, 205.0], ["M9", 192.58, 211.0],
  ["M9", 230.08, 49.0], ["M9", 230.08, 55.0], ["M9", 230.08, 61.0], ["M9", 242.58, 49.0], ["M9", 242.58, 55.0], ["M9", 242.58, 61.0],
  ["M9", 230.08, 99.0], ["M9", 230.08, 105.0], ["M9", 230.08, 111.0], ["M9", 242.58, 99.0], ["M9", 242.58, 105.0], ["M9", 242.58, 111.0],
  ["M9", 230.08, 149.0], ["M9", 230.08, 155.0], ["M9", 230.08, 161.0], ["M9", 242.58, 149.0], ["M9", 242.58, 155.0], ["M9", 242.58, 161.0],
  ["M9", 230.08, 199.0], ["M9", 230.08, 205.0], ["M9", 230.08, 211.0], ["M9", 242.58, 199.0], ["M9", 242.58, 205.0], ["M9", 242.58, 211.0],
  ["M9", 280.08, 49.0], ["M9", 280.08, 55.0], ["M9", 280.08, 61.0], ["M9", 292.58, 49.0], ["M9", 292.58, 55.0], ["M9", 292.58, 61.0],
  ["M9", 280.08, 99.0], ["M9", 280.08, 105.0], ["M9", 280.08, 111.0], ["M9", 292.58, 99.0], ["M9", 292.58, 105.0], ["M9", 292.58, 111.0],
  ["M9", 280.08, 149.0], ["M9", 280.08, 155.0], ["M9", 280.08, 161.0], ["M9", 292.58, 149.0], ["M9", 292.58, 155.0], ["M9", 292.58, 161.0],
  ["M9", 280.08, 199.0], ["M9", 280.08, 205.0], ["M9", 280.08, 211.0], ["M9", 292.58, 199.0], ["M9", 292.58, 205.0], ["M9", 292.58, 211.0],
  ["M9", 330.08, 49.0], ["M9", 330.08, 55.0], ["M9", 330.08, 61.0], ["M9", 342.58, 49.0], ["M9", 342.58, 55.0], ["M9", 342.58, 61.0],
  ["M9", 330.08, 99.0], ["M9", 330.08, 105.0], ["M9", 330.08, 111.0], ["M9", 342.58, 99.0], ["M9", 342.58, 105.0], ["M9", 342.58, 111.0],
  ["M9", 330.08, 149.0], ["M9", 330.08, 155.0], ["M9", 330.08, 161.0], ["M9", 342.58, 149.0], ["M9", 342.58, 155.0], ["M9", 342.58, 161.0],
  ["M9", 330.08, 199.0], ["M9", 330.08, 205.0], ["M9", 330.08, 211.0], ["M9", 342.58, 199.0], ["M9", 342.58, 205.0], ["M9", 342.58, 211.0],
  ["M9", 380.08, 49.0], ["M9", 380.08, 55.0], ["M9", 380.08, 61.0], ["M9", 392.58, 49.0], ["M9", 392.58, 55.0], ["M9", 392.58, 61.0],
  ["M9", 380.08, 99.0], ["M9", 380.08, 105.0], ["M9", 380.08, 111.0], ["M9", 392.58, 99.0], ["M9", 392.58, 105.0], ["M9", 392.58, 111.0],
  ["M9", 380.08, 149.0], ["M9", 380.08, 155.0], ["M9", 380.08, 161.0], ["M9", 392.58, 149.0], ["M9", 392.58, 155.0], ["M9", 392.58, 161.0],
  ["M9", 380.08, 199.0], ["M9", 380.08, 205.0], ["M9", 380.08, 211.0], ["M9", 392.58, 199.0], ["M9", 392.58, 205.0], ["M9", 392.58, 211.0],
  ["M9", 430.08, 49.0], ["M9", 430.08, 55.0], ["M9", 430.08, 61.0], ["M9", 442.58, 49.0], ["M9", 442.58, 55.0], ["M9", 442.58, 61.0],
  ["M9", 430.08, 99.0], ["M9", 430.08, 105.0], ["M9", 430.08, 111.0], ["M9", 442.58, 99.0], ["M9", 442.58, 105.0], ["M9", 442.58, 111.0],
  ["M9", 430.08, 149.0], ["M9", 430.08, 155.0], ["M9", 430.08, 161.0], ["M9", 442.58, 149.0], ["M9", 442.58, 155.0], ["M9", 442.58, 161.0],
  ["M9", 430.08, 199.0], ["M9", 430.08, 205.0], ["M9", 430.08, 211.0], ["M9", 442.58, 199.0], ["M9", 442.58, 205.0], ["M9", 442.58, 211.0],
  ["M9", 480.08, 49.0], ["M9", 480.08, 55.0], ["M9", 480.08, 61.0], ["M9", 492.58, 49.0], ["M9", 492.58, 55.0], ["M9", 492.58, 61.0],
  ["M9", 480.08, 99.0], ["M9", 480.08, 105.0], ["M9", 480.08, 111.0], ["M9", 492.58, 99.0], ["M9", 492.58, 105.0], ["M9", 492.58, 111.0],
  ["M9", 480.08, 149.0], ["M9", 480.08, 155.0], ["M9", 480.08, 161.0], ["M9", 492.58, 149.0], ["M9", 492.58, 155.0], ["M9", 492.58, 161.0],
  ["M9", 480.08, 199.0], ["M9", 480.08, 205.0], ["M9", 480.08, 211.0], ["M9", 492.58, 199.0], ["M9", 492.58, 205.0], ["M9", 492.58, 211.0],
  ["M9", 530.08, 49.0], ["M9", 530.08, 55.0], ["M9", 530.08, 61.0], ["M9", 542.58, 49.0], ["M9", 542.58, 55.0], ["M9", 542.58, 61.0],
  ["M9", 530.08, 99.0], ["M9", 530.08, 105.0], ["M9", 530.08, 111.0], ["M9", 542.58, 99.0], ["M9", 542.58, 105.0], ["M9", 542.58, 111.0],
  ["M9", 530.08, 149.0], ["M9", 530.08, 155.0], ["M9", 530.08, 161.0], ["M9", 542.58, 149.0], ["M9", 542.58, 155.0], ["M9", 542.58, 161.0],
  ["M9", 530.08, 199.0], ["M9", 530.08, 205.0], ["M9", 530.08, 211.0], ["M9", 542.58, 199.0], ["M9", 542.58, 205.0], ["M9", 542.58, 211.0],
  ["M9", 580.08, 49.0], ["M9", 580.08, 55.0], ["M9", 580.08, 61.0], ["M9", 592.58, 49.0], ["M9", 592.58, 55.0], ["M9", 592.58, 61.0],
  ["M9", 580.08, 99.0], ["M9", 580.08, 105.0], ["M9", 580.08, 111.0], ["M9", 592.58, 99.0], ["M9", 592.58, 105.0], ["M9", 592.58, 111.0],
  ["M9", 580.08, 149.0], ["M9", 580.08, 155.0], ["M9", 580.08, 161.0], ["M9", 592.58, 149.0], ["M9", 592.58, 155.0], ["M9", 592.58, 161.0],
  ["M9", 580.08, 199.0], ["M9", 580.08, 205.0], ["M9", 580.08, 211.0], ["M9", 592.58, 199.0], ["M9", 592.58, 205.0], ["M9", 592.58, 211.0],
  ["M9", 630.08, 49.0], ["M9", 630.08, 55.0], ["M9", 630.08, 61.0], ["M9", 642.58, 49.0], ["M9", 642.58, 55.0], ["M9", 642.58, 61.0],
  ["M9", 630.08, 99.0], ["M9", 630.08, 105.0], ["M9", 630.08, 111.0], ["M9", 642.58, 99.0], ["M9", 642.58, 105.0], ["M9", 642.58, 111.0],
  ["M9", 630.08, 149.0], ["M9", 630.08, 155.0], ["M9", 630.08, 161.0], ["M9", 642.58, 149.0], ["M9", 642.58, 155.0], ["M9", 642.58, 161.0],
  ["M9", 630.08, 199.0], ["M9", 630.08, 205.0], ["M9", 630.08, 211.0], ["M9", 642.58, 199.0], ["M9", 642.58, 205.0], ["M9", 642.58, 211.0],
  ["M9", 680.08, 49.0], ["M9", 680.08, 55.0], ["M9", 680.08, 61.0], ["M9", 692.58, 49.0], ["M9", 692.58, 55.0], ["M9", 692.58, 61.0],
  ["M9", 680.08, 99.0], ["M9", 680.08, 105.0], ["M9", 680.08, 111.0], ["M9", 692.58, 99.0], ["M9", 692.58, 105.0], ["M9", 692.58, 111.0],
  ["M9", 680.08, 149.0], ["M9", 680.08, 155.0], ["M9", 680.08, 161.0], ["M9", 692.58, 149.0], ["M9", 692.58, 155.0], ["M9", 692.58, 161.0],
  ["M9", 680.08, 199.0], ["M9", 680.08, 205.0], ["M9", 680.08, 211.0], ["M9", 692.58, 199.0], ["M9", 692.58, 205.0], ["M9", 692.58, 211.0],
  ["M9", 730.08, 49.0], ["M9", 730.08, 55.0], ["M9", 730.08, 61.0], ["M9", 742.58, 49.0], ["M9", 742.58, 55.0], ["M9", 742.58, 61.0],
  ["M9", 730.08, 99.0], ["M9", 730.08, 105.0], ["M9", 730.08, 111.0], ["M9", 742.58, 99.0], ["M9", 742.58, 105.0], ["M9", 742.58, 111.0],
  ["M9", 730.08, 149.0], ["M9", 730.08, 155.0], ["M9", 730.08, 161.0], ["M9", 742.58, 149.0], ["M9", 742.58, 155.0], ["M9", 742.58, 161.0],
  ["M9", 730.08, 199.0], ["M9", 730.08, 205.0], ["M9", 730.08, 211.0], ["M9", 742.58, 199.0], ["M9", 742.58, 205.0], ["M9", 742.58, 211.0],
  ["M9", 780.08, 49.0], ["M9", 780.08, 55.0], ["M9", 780.08, 61.0], ["M9", 792.58, 49.0], ["M9", 792.58, 55.0], ["M9", 792.58, 61.0],
  ["M9", 780.08, 99.0], ["M9", 780.08, 105.0], ["M9", 780.08, 111.0], ["M9", 792.58, 99.0], ["M9", 792.58, 105.0], ["M9", 792.58, 111.0],
  ["M9", 780.08, 149.0], ["M9", 780.08, 155.0], ["M9", 780.08, 161.0], ["M9", 792.58, 149.0], ["M9", 792.58, 155.0], ["M9", 792.58, 161.0],
  ["M9", 780.08, 199.0], ["M9", 780.08, 205.0], ["M9", 780.08, 211.0], ["M9", 792.58, 199.0], ["M9", 792.58, 205.0], ["M9", 792.58, 211.0],
  ["M9", 830.08, 49.0], ["M9", 830.08, 55.0], ["M9", 830.08, 61.0], ["M9", 842.58, 49.0], ["M9", 842.58, 55.0], ["M9", 842.58, 61.0],
  ["M9", 830.08, 99.0], ["M9", 830.08, 105.0], ["M9", 830.08, 111.0], ["M9", 842.58, 99.0], ["M9", 842.58, 105.0], ["M9", 842.58, 111.0],
  ["M9", 830.08, 149.0], ["M9", 830.08, 155.0], ["M9", 830.08, 161.0], ["M9", 842.58, 149.0], ["M9", 842.58, 155.0], ["M9", 842.58, 161.0],
  ["M9", 830.08, 199.0], ["M9", 830.08, 205.0], ["M9", 830.08, 211.0], ["M9", 842.58, 199.0], ["M9", 842.58, 205.0], ["M9", 842.58, 211.0],
  ["M9", 880.08, 49.0], ["M9", 880.08, 55.0], ["M9", 880.08, 61.0], ["M9", 892.58, 49.0], ["M9", 892.58, 55.0], ["M9", 892.58, 61.0],
  ["M9", 880.08, 99.0], ["M9", 880.08, 105.0], ["M9", 880.08, 111.0], ["M9", 892.58, 99.0], ["M9", 892.58, 105.0], ["M9", 892.58, 111.0],
  ["M9", 880.08, 149.0], ["M9", 880.08, 155.0], ["M9", 880.08, 161.0], ["M9", 892.58, 149.0], ["M9", 892.58, 155.0], ["M9", 892.58, 161.0],
  ["M9", 880.08, 199.0], ["M9", 880.08, 205.0], ["M9", 880.08, 211.0], ["M9", 892.58, 199.0], ["M9", 892.58, 205.0], ["M9", 892.58, 211.0],
  ["M9", 930.08, 49.0], ["M9", 930.08, 55.0], ["M9", 930.08, 61.0], ["M9", 942.58, 49.0], ["M9", 942.58, 55.0], ["M9", 942.58, 61.0],
  ["M9", 930.08, 99.0], ["M9", 930.08, 105.0], ["M9", 930.08, 111.0], ["M9", 942.58, 99.0], ["M9", 942.58, 105.0], ["M9", 942.58, 111.0],
  ["M9", 930.08, 149.0], ["M9", 930.08, 155.0], ["M9", 930.08, 161.0], ["M9", 942.58, 149.0], ["M9", 942.58, 155.0], ["M9", 942.58, 161.0],
  ["M9", 930.08, 199.0], ["M9", 930.08, 205.0], ["M9", 930.08, 211.0], ["M9", 942.58, 199.0], ["M9", 942.58, 205.0], ["M9", 942.58, 211.0],
  ["M9", 980.08, 49.0], ["M9", 980.08, 55.0], ["M9", 980.08, 61.0], ["M9", 992.58, 49.0], ["M9", 992.58, 55.0], ["M9", 992.58, 61.0],
  ["M9", 980.08, 99.0], ["M9", 980.08, 105.0], ["M9", 980.08, 111.0], ["M9", 992.58, 99.0], ["M9", 992.58, 105.0], ["M9", 992.58, 111.0],
  ["M9", 980.08, 149.0], ["M9", 980.08, 155.0], ["M9", 980.08, 161.0], ["M9", 992.58, 149.0], ["M9", 992.58, 155.0], ["M9", 992.58, 161.0],
  ["M9", 980.08, 199.0], ["M9", 980.08, 205.0], ["M9", 980.08, 211.0], ["M9", 992.58, 199.0], ["M9", 992.58, 205.0], ["M9", 992.58, 211.0],
]
# END OF BUMP POINTS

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
