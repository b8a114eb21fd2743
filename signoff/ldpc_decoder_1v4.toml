include = ["signoff/ldpc_decoder.limits.toml", "signoff/ldpc_decoder_1v4.spares.toml"]
name = "ldpc_decoder-1v4"
design = "$v14/design.json"

[vars]
v14 = "build/v14"
spares = "build/spares"

[files]
synth = "build/ldpc_decoder/synth/netlist.v"
def = "$spares/ldpc_decoder/final/ldpc_decoder.def"
gds = "$spares/ldpc_decoder/final/ldpc_decoder.gds"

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
model = ["$v14/tree/rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "ldpc_slice"
lef = "$spares/ldpc_slice/final/ldpc_slice.lef"
gds = "$spares/ldpc_slice/final/ldpc_slice.gds"
lib = { SS = "$spares/ldpc_slice/final/ldpc_slice_SS.lib", TT = "$spares/ldpc_slice/final/ldpc_slice_TT.lib", FF = "$spares/ldpc_slice/final/ldpc_slice_FF.lib" }
report = "build/signoff/ldpc_slice-1v2/report.json"

# POWER
# Bumps of each rail on a 50 um pitch, VSS offset by 21.875 um east and 25 um north. Each 16 um pad
# covers three M9 straps of its rail and feeds each at three points.
[power]
# BUMP POINTS (written by scripts/bump_sources.py)
sources.VDD = [
  ["M9", 8.21, 24.0], ["M9", 8.21, 30.0], ["M9", 8.21, 36.0], ["M9", 14.46, 24.0], ["M9", 14.46, 30.0], ["M9", 14.46, 36.0],
  ["M9", 20.70, 24.0], ["M9", 20.70, 30.0], ["M9", 20.70, 36.0], ["M9", 8.21, 74.0], ["M9", 8.21, 80.0], ["M9", 8.21, 86.0],
  ["M9", 14.46, 74.0], ["M9", 14.46, 80.0], ["M9", 14.46, 86.0], ["M9", 20.70, 74.0], ["M9", 20.70, 80.0], ["M9", 20.70, 86.0],
  ["M9", 8.21, 124.0], ["M9", 8.21, 130.0], ["M9", 8.21, 136.0], ["M9", 14.46, 124.0], ["M9", 14.46, 130.0], ["M9", 14.46, 136.0],
  ["M9", 20.70, 124.0], ["M9", 20.70, 130.0], ["M9", 20.70, 136.0], ["M9", 8.21, 174.0], ["M9", 8.21, 180.0], ["M9", 8.21, 186.0],
  ["M9", 14.46, 174.0], ["M9", 14.46, 180.0], ["M9", 14.46, 186.0], ["M9", 20.70, 174.0], ["M9", 20.70, 180.0], ["M9", 20.70, 186.0],
  ["M9", 58.20, 24.0], ["M9", 58.20, 30.0], ["M9", 58.20, 36.0], ["M9", 64.45, 24.0], ["M9", 64.45, 30.0], ["M9", 64.45, 36.0],
  ["M9", 70.70, 24.0], ["M9", 70.70, 30.0], ["M9", 70.70, 36.0], ["M9", 58.20, 74.0], ["M9", 58.20, 80.0], ["M9", 58.20, 86.0],
  ["M9", 64.45, 74.0], ["M9", 64.45, 80.0], ["M9", 64.45, 86.0], ["M9", 70.70, 74.0], ["M9", 70.70, 80.0], ["M9", 70.70, 86.0],
  ["M9", 58.20, 124.0], ["M9", 58.20, 130.0], ["M9", 58.20, 136.0], ["M9", 64.45, 124.0], ["M9", 64.45, 130.0], ["M9", 64.45, 136.0],
  ["M9", 70.70, 124.0], ["M9", 70.70, 130.0], ["M9", 70.70, 136.0], ["M9", 58.20, 174.0], ["M9", 58.20, 180.0], ["M9", 58.20, 186.0],
  ["M9", 64.45, 174.0], ["M9", 64.45, 180.0], ["M9", 64.45, 186.0], ["M9", 70.70, 174.0], ["M9", 70.70, 180.0], ["M9", 70.70, 186.0],
  ["M9", 108.20, 24.0], ["M9", 108.20, 30.0], ["M9", 108.20, 36.0], ["M9", 114.45, 24.0], ["M9", 114.45, 30.0], ["M9", 114.45, 36.0],
  ["M9", 120.70, 24.0], ["M9", 120.70, 30.0], ["M9", 120.70, 36.0], ["M9", 108.20, 74.0], ["M9", 108.20, 80.0], ["M9", 108.20, 86.0],
  ["M9", 114.45, 74.0], ["M9", 114.45, 80.0], ["M9", 114.45, 86.0], ["M9", 120.70, 74.0], ["M9", 120.70, 80.0], ["M9", 120.70, 86.0],
  ["M9", 108.20, 124.0], ["M9", 108.20, 130.0], ["M9", 108.20, 136.0], ["M9", 114.45, 124.0], ["M9", 114.45, 130.0], ["M9", 114.45, 136.0],
  ["M9", 120.70, 124.0], ["M9", 120.70, 130.0], ["M9", 120.70, 136.0], ["M9", 108.20, 174.0], ["M9", 108.20, 180.0], ["M9", 108.20, 186.0],
  ["M9", 114.45, 174.0], ["M9", 114.45, 180.0], ["M9", 114.45, 186.0], ["M9", 120.70, 174.0], ["M9", 120.70, 180.0], ["M9", 120.70, 186.0],
  ["M9", 158.21, 24.0], ["M9", 158.21, 30.0], ["M9", 158.21, 36.0], ["M9", 164.46, 24.0], ["M9", 164.46, 30.0], ["M9", 164.46, 36.0],
  ["M9", 170.71, 24.0], ["M9", 170.71, 30.0], ["M9", 170.71, 36.0], ["M9", 158.21, 74.0], ["M9", 158.21, 80.0], ["M9", 158.21, 86.0],
  ["M9", 164.46, 74.0], ["M9", 164.46, 80.0], ["M9", 164.46, 86.0], ["M9", 170.71, 74.0], ["M9", 170.71, 80.0], ["M9", 170.71, 86.0],
  ["M9", 158.21, 124.0], ["M9", 158.21, 130.0], ["M9", 158.21, 136.0], ["M9", 164.46, 124.0], ["M9", 164.46, 130.0], ["M9", 164.46, 136.0],
  ["M9", 170.71, 124.0], ["M9", 170.71, 130.0], ["M9", 170.71, 136.0], ["M9", 158.21, 174.0], ["M9", 158.21, 180.0], ["M9", 158.21, 186.0],
  ["M9", 164.46, 174.0], ["M9", 164.46, 180.0], ["M9", 164.46, 186.0], ["M9", 170.71, 174.0], ["M9", 170.71, 180.0], ["M9", 170.71, 186.0],
  ["M9", 208.21, 24.0], ["M9", 208.21, 30.0], ["M9", 208.21, 36.0], ["M9", 214.46, 24.0], ["M9", 214.46, 30.0], ["M9", 214.46, 36.0],
  ["M9", 220.71, 24.0], ["M9", 220.71, 30.0], ["M9", 220.71, 36.0], ["M9", 208.21, 74.0], ["M9", 208.21, 80.0], ["M9", 208.21, 86.0],
  ["M9", 214.46, 74.0], ["M9", 214.46, 80.0], ["M9", 214.46, 86.0], ["M9", 220.71, 74.0], ["M9", 220.71, 80.0], ["M9", 220.71, 86.0],
  ["M9", 208.21, 124.0], ["M9", 208.21, 130.0], ["M9", 208.21, 136.0], ["M9", 214.46, 124.0], ["M9", 214.46, 130.0], ["M9", 214.46, 136.0],
  ["M9", 220.71, 124.0], ["M9", 220.71, 130.0], ["M9", 220.71, 136.0], ["M9", 208.21, 174.0], ["M9", 208.21, 180.0], ["M9", 208.21, 186.0],
  ["M9", 214.46, 174.0], ["M9", 214.46, 180.0], ["M9", 214.46, 186.0], ["M9", 220.71, 174.0], ["M9", 220.71, 180.0], ["M9", 220.71, 186.0],
  ["M9", 258.20, 24.0], ["M9", 258.20, 30.0], ["M9", 258.20, 36.0], ["M9", 264.45, 24.0], ["M9", 264.45, 30.0], ["M9", 264.45, 36.0],
  ["M9", 270.70, 24.0], ["M9", 270.70, 30.0], ["M9", 270.70, 36.0], ["M9", 258.20, 74.0], ["M9", 258.20, 80.0], ["M9", 258.20, 86.0],
  ["M9", 264.45, 74.0], ["M9", 264.45, 80.0], ["M9", 264.45, 86.0], ["M9", 270.70, 74.0], ["M9", 270.70, 80.0], ["M9", 270.70, 86.0],
  ["M9", 258.20, 124.0], ["M9", 258.20, 130.0], ["M9", 258.20, 136.0], ["M9", 264.45, 124.0], ["M9", 264.45, 130.0], ["M9", 264.45, 136.0],
  ["M9", 270.70, 124.0], ["M9", 270.70, 130.0], ["M9", 270.70, 136.0], ["M9", 258.20, 174.0], ["M9", 258.20, 180.0], ["M9", 258.20, 186.0],
  ["M9", 264.45, 174.0], ["M9", 264.45, 180.0], ["M9", 264.45, 186.0], ["M9", 270.70, 174.0], ["M9", 270.70, 180.0], ["M9", 270.70, 186.0],
  ["M9", 308.20, 24.0], ["M9", 308.20, 30.0], ["M9", 308.20, 36.0], ["M9", 314.45, 24.0], ["M9", 314.45, 30.0], ["M9", 314.45, 36.0],
  ["M9", 320.70, 24.0], ["M9", 320.70, 30.0], ["M9", 320.70, 36.0], ["M9", 308.20, 74.0], ["M9", 308.20, 80.0], ["M9", 308.20, 86.0],
  ["M9", 314.45, 74.0], ["M9", 314.45, 80.0], ["M9", 314.45, 86.0], ["M9", 320.70, 74.0], ["M9", 320.70, 80.0], ["M9", 320.70, 86.0],
  ["M9", 308.20, 124.0], ["M9", 308.20, 130.0], ["M9", 308.20, 136.0], ["M9", 314.45, 124.0], ["M9", 314.45, 130.0], ["M9", 314.45, 136.0],
  ["M9", 320.70, 124.0], ["M9", 320.70, 130.0], ["M9", 320.70, 136.0], ["M9", 308.20, 174.0], ["M9", 308.20, 180.0], ["M9", 308.20, 186.0],
  ["M9", 314.45, 174.0], ["M9", 314.45, 180.0], ["M9", 314.45, 186.0], ["M9", 320.70, 174.0], ["M9", 320.70, 180.0], ["M9", 320.70, 186.0],
  ["M9", 358.20, 24.0], ["M9", 358.20, 30.0], ["M9", 358.20, 36.0], ["M9", 364.45, 24.0], ["M9", 364.45, 30.0], ["M9", 364.45, 36.0],
  ["M9", 370.70, 24.0], ["M9", 370.70, 30.0], ["M9", 370.70, 36.0], ["M9", 358.20, 74.0], ["M9", 358.20, 80.0], ["M9", 358.20, 86.0],
  ["M9", 364.45, 74.0], ["M9", 364.45, 80.0], ["M9", 364.45, 86.0], ["M9", 370.70, 74.0], ["M9", 370.70, 80.0], ["M9", 370.70, 86.0],
  ["M9", 358.20, 124.0], ["M9", 358.20, 130.0], ["M9", 358.20, 136.0], ["M9", 364.45, 124.0], ["M9", 364.45, 130.0], ["M9", 364.45, 136.0],
  ["M9", 370.70, 124.0], ["M9", 370.70, 130.0], ["M9", 370.70, 136.0], ["M9", 358.20, 174.0], ["M9", 358.20, 180.0], ["M9", 358.20, 186.0],
  ["M9", 364.45, 174.0], ["M9", 364.45, 180.0], ["M9", 364.45, 186.0], ["M9", 370.70, 174.0], ["M9", 370.70, 180.0], ["M9", 370.70, 186.0],
  ["M9", 408.20, 24.0], ["M9", 408.20, 30.0], ["M9", 408.20, 36.0], ["M9", 414.45, 24.0], ["M9", 414.45, 30.0], ["M9", 414.45, 36.0],
  ["M9", 420.70, 24.0], ["M9", 420.70, 30.0], ["M9", 420.70, 36.0], ["M9", 408.20, 74.0], ["M9", 408.20, 80.0], ["M9", 408.20, 86.0],
  ["M9", 414.45, 74.0], ["M9", 414.45, 80.0], ["M9", 414.45, 86.0], ["M9", 420.70, 74.0], ["M9", 420.70, 80.0], ["M9", 420.70, 86.0],
  ["M9", 408.20, 124.0], ["M9", 408.20, 130.0], ["M9", 408.20, 136.0], ["M9", 414.45, 124.0], ["M9", 414.45, 130.0], ["M9", 414.45, 136.0],
  ["M9", 420.70, 124.0], ["M9", 420.70, 130.0], ["M9", 420.70, 136.0], ["M9", 408.20, 174.0], ["M9", 408.20, 180.0], ["M9", 408.20, 186.0],
  ["M9", 414.45, 174.0], ["M9", 414.45, 180.0], ["M9", 414.45, 186.0], ["M9", 420.70, 174.0], ["M9", 420.70, 180.0], ["M9", 420.70, 186.0],
  ["M9", 458.20, 24.0], ["M9", 458.20, 30.0], ["M9", 458.20, 36.0], ["M9", 464.45, 24.0], ["M9", 464.45, 30.0], ["M9", 464.45, 36.0],
  ["M9", 470.70, 24.0], ["M9", 470.70, 30.0], ["M9", 470.70, 36.0], ["M9", 458.20, 74.0], ["M9", 458.20, 80.0], ["M9", 458.20, 86.0],
  ["M9", 464.45, 74.0], ["M9", 464.45, 80.0], ["M9", 464.45, 86.0], ["M9", 470.70, 74.0], ["M9", 470.70, 80.0], ["M9", 470.70, 86.0],
  ["M9", 458.20, 124.0], ["M9", 458.20, 130.0], ["M9", 458.20, 136.0], ["M9", 464.45, 124.0], ["M9", 464.45, 130.0], ["M9", 464.45, 136.0],
  ["M9", 470.70, 124.0], ["M9", 470.70, 130.0], ["M9", 470.70, 136.0], ["M9", 458.20, 174.0], ["M9", 458.20, 180.0], ["M9", 458.20, 186.0],
  ["M9", 464.45, 174.0], ["M9", 464.45, 180.0], ["M9", 464.45, 186.0], ["M9", 470.70, 174.0], ["M9", 470.70, 180.0], ["M9", 470.70, 186.0],
  ["M9", 508.20, 24.0], ["M9", 508.20, 30.0], ["M9", 508.20, 36.0], ["M9", 514.46, 24.0], ["M9", 514.46, 30.0], ["M9", 514.46, 36.0],
  ["M9", 520.71, 24.0], ["M9", 520.71, 30.0], ["M9", 520.71, 36.0], ["M9", 508.20, 74.0], ["M9", 508.20, 80.0], ["M9", 508.20, 86.0],
  ["M9", 514.46, 74.0], ["M9", 514.46, 80.0], ["M9", 514.46, 86.0], ["M9", 520.71, 74.0], ["M9", 520.71, 80.0], ["M9", 520.71, 86.0],
  ["M9", 508.20, 124.0], ["M9", 508.20, 130.0], ["M9", 508.20, 136.0], ["M9", 514.46, 124.0], ["M9", 514.46, 130.0], ["M9", 514.46, 136.0],
  ["M9", 520.71, 124.0], ["M9", 520.71, 130.0], ["M9", 520.71, 136.0], ["M9", 508.20, 174.0], ["M9", 508.20, 180.0], ["M9", 508.20, 186.0],
  ["M9", 514.46, 174.0], ["M9", 514.46, 180.0], ["M9", 514.46, 186.0], ["M9", 520.71, 174.0], ["M9", 520.71, 180.0], ["M9", 520.71, 186.0],
  ["M9", 558.21, 24.0], ["M9", 558.21, 30.0], ["M9", 558.21, 36.0], ["M9", 564.46, 24.0], ["M9", 564.46, 30.0], ["M9", 564.46, 36.0],
  ["M9", 570.71, 24.0], ["M9", 570.71, 30.0], ["M9", 570.71, 36.0], ["M9", 558.21, 74.0], ["M9", 558.21, 80.0], ["M9", 558.21, 86.0],
  ["M9", 564.46, 74.0], ["M9", 564.46, 80.0], ["M9", 564.46, 86.0], ["M9", 570.71, 74.0], ["M9", 570.71, 80.0], ["M9", 570.71, 86.0],
  ["M9", 558.21, 124.0], ["M9", 558.21, 130.0], ["M9", 558.21, 136.0], ["M9", 564.46, 124.0], ["M9", 564.46, 130.0], ["M9", 564.46, 136.0],
  ["M9", 570.71, 124.0], ["M9", 570.71, 130.0], ["M9", 570.71, 136.0], ["M9", 558.21, 174.0], ["M9", 558.21, 180.0], ["M9", 558.21, 186.0],
  ["M9", 564.46, 174.0], ["M9", 564.46, 180.0], ["M9", 564.46, 186.0], ["M9", 570.71, 174.0], ["M9", 570.71, 180.0], ["M9", 570.71, 186.0],
  ["M9", 608.21, 24.0], ["M9", 608.21, 30.0], ["M9", 608.21, 36.0], ["M9", 614.46, 24.0], ["M9", 614.46, 30.0], ["M9", 614.46, 36.0],
  ["M9", 620.71, 24.0], ["M9", 620.71, 30.0], ["M9", 620.71, 36.0], ["M9", 608.21, 74.0], ["M9", 608.21, 80.0], ["M9", 608.21, 86.0],
  ["M9", 614.46, 74.0], ["M9", 614.46, 80.0], ["M9", 614.46, 86.0], ["M9", 620.71, 74.0], ["M9", 620.71, 80.0], ["M9", 620.71, 86.0],
  ["M9", 608.21, 124.0], ["M9", 608.21, 130.0], ["M9", 608.21, 136.0], ["M9", 614.46, 124.0], ["M9", 614.46, 130.0], ["M9", 614.46, 136.0],
  ["M9", 620.71, 124.0], ["M9", 620.71, 130.0], ["M9", 620.71, 136.0], ["M9", 608.21, 174.0], ["M9", 608.21, 180.0], ["M9", 608.21, 186.0],
  ["M9", 614.46, 174.0], ["M9", 614.46, 180.0], ["M9", 614.46, 186.0], ["M9", 620.71, 174.0], ["M9", 620.71, 180.0], ["M9", 620.71, 186.0],
  ["M9", 658.21, 24.0], ["M9", 658.21, 30.0], ["M9", 658.21, 36.0], ["M9", 664.46, 24.0], ["M9", 664.46, 30.0], ["M9", 664.46, 36.0],
  ["M9", 670.71, 24.0], ["M9", 670.71, 30.0], ["M9", 670.71, 36.0], ["M9", 658.21, 74.0], ["M9", 658.21, 80.0], ["M9", 658.21, 86.0],
  ["M9", 664.46, 74.0], ["M9", 664.46, 80.0], ["M9", 664.46, 86.0], ["M9", 670.71, 74.0], ["M9", 670.71, 80.0], ["M9", 670.71, 86.0],
  ["M9", 658.21, 124.0], ["M9", 658.21, 130.0], ["M9", 658.21, 136.0], ["M9", 664.46, 124.0], ["M9", 664.46, 130.0], ["M9", 664.46, 136.0],
  ["M9", 670.71, 124.0], ["M9", 670.71, 130.0], ["M9", 670.71, 136.0], ["M9", 658.21, 174.0], ["M9", 658.21, 180.0], ["M9", 658.21, 186.0],
  ["M9", 664.46, 174.0], ["M9", 664.46, 180.0], ["M9", 664.46, 186.0], ["M9", 670.71, 174.0], ["M9", 670.71, 180.0], ["M9", 670.71, 186.0],
  ["M9", 708.21, 24.0], ["M9", 708.21, 30.0], ["M9", 708.21, 36.0], ["M9", 714.46, 24.0], ["M9", 714.46, 30.0], ["M9", 714.46, 36.0],
  ["M9", 720.71, 24.0], ["M9", 720.71, 30.0], ["M9", 720.71, 36.0], ["M9", 708.21, 74.0], ["M9", 708.21, 80.0], ["M9", 708.21, 86.0],
  ["M9", 714.46, 74.0], ["M9", 714.46, 80.0], ["M9", 714.46, 86.0], ["M9", 720.71, 74.0], ["M9", 720.71, 80.0], ["M9", 720.71, 86.0],
  ["M9", 708.21, 124.0], ["M9", 708.21, 130.0], ["M9", 708.21, 136.0], ["M9", 714.46, 124.0], ["M9", 714.46, 130.0], ["M9", 714.46, 136.0],
  ["M9", 720.71, 124.0], ["M9", 720.71, 130.0], ["M9", 720.71, 136.0], ["M9", 708.21, 174.0], ["M9", 708.21, 180.0], ["M9", 708.21, 186.0],
  ["M9", 714.46, 174.0], ["M9", 714.46, 180.0], ["M9", 714.46, 186.0], ["M9", 720.71, 174.0], ["M9", 720.71, 180.0], ["M9", 720.71, 186.0],
  ["M9", 758.21, 24.0], ["M9", 758.21, 30.0], ["M9", 758.21, 36.0], ["M9", 764.46, 24.0], ["M9", 764.46, 30.0], ["M9", 764.46, 36.0],
  ["M9", 770.71, 24.0], ["M9", 770.71, 30.0], ["M9", 770.71, 36.0], ["M9", 758.21, 74.0], ["M9", 758.21, 80.0], ["M9", 758.21, 86.0],
  ["M9", 764.46, 74.0], ["M9", 764.46, 80.0], ["M9", 764.46, 86.0], ["M9", 770.71, 74.0], ["M9", 770.71, 80.0], ["M9", 770.71, 86.0],
  ["M9", 758.21, 124.0], ["M9", 758.21, 130.0], ["M9", 758.21, 136.0], ["M9", 764.46, 124.0], ["M9", 764.46, 130.0], ["M9", 764.46, 136.0],
  ["M9", 770.71, 124.0], ["M9", 770.71, 130.0], ["M9", 770.71, 136.0], ["M9", 758.21, 174.0], ["M9", 758.21, 180.0], ["M9", 758.21, 186.0],
  ["M9", 764.46, 174.0], ["M9", 764.46, 180.0], ["M9", 764.46, 186.0], ["M9", 770.71, 174.0], ["M9", 770.71, 180.0], ["M9", 770.71, 186.0],
  ["M9", 808.21, 24.0], ["M9", 808.21, 30.0], ["M9", 808.21, 36.0], ["M9", 814.46, 24.0], ["M9", 814.46, 30.0], ["M9", 814.46, 36.0],
  ["M9", 820.71, 24.0], ["M9", 820.71, 30.0], ["M9", 820.71, 36.0], ["M9", 808.21, 74.0], ["M9", 808.21, 80.0], ["M9", 808.21, 86.0],
  ["M9", 814.46, 74.0], ["M9", 814.46, 80.0], ["M9", 814.46, 86.0], ["M9", 820.71, 74.0], ["M9", 820.71, 80.0], ["M9", 820.71, 86.0],
  ["M9", 808.21, 124.0], ["M9", 808.21, 130.0], ["M9", 808.21, 136.0], ["M9", 814.46, 124.0], ["M9", 814.46, 130.0], ["M9", 814.46, 136.0],
  ["M9", 820.71, 124.0], ["M9", 820.71, 130.0], ["M9", 820.71, 136.0], ["M9", 808.21, 174.0], ["M9", 808.21, 180.0], ["M9", 808.21, 186.0],
  ["M9", 814.46, 174.0], ["M9", 814.46, 180.0], ["M9", 814.46, 186.0], ["M9", 820.71, 174.0], ["M9", 820.71, 180.0], ["M9", 820.71, 186.0],
  ["M9", 858.21, 24.0], ["M9", 858.21, 30.0], ["M9", 858.21, 36.0], ["M9", 864.46, 24.0], ["M9", 864.46, 30.0], ["M9", 864.46, 36.0],
  ["M9", 870.71, 24.0], ["M9", 870.71, 30.0], ["M9", 870.71, 36.0], ["M9", 858.21, 74.0], ["M9", 858.21, 80.0], ["M9", 858.21, 86.0],
  ["M9", 864.46, 74.0], ["M9", 864.46, 80.0], ["M9", 864.46, 86.0], ["M9", 870.71, 74.0], ["M9", 870.71, 80.0], ["M9", 870.71, 86.0],
  ["M9", 858.21, 124.0], ["M9", 858.21, 130.0], ["M9", 858.21, 136.0], ["M9", 864.46, 124.0], ["M9", 864.46, 130.0], ["M9", 864.46, 136.0],
  ["M9", 870.71, 124.0], ["M9", 870.71, 130.0], ["M9", 870.71, 136.0], ["M9", 858.21, 174.0], ["M9", 858.21, 180.0], ["M9", 858.21, 186.0],
  ["M9", 864.46, 174.0], ["M9", 864.46, 180.0], ["M9", 864.46, 186.0], ["M9", 870.71, 174.0], ["M9", 870.71, 180.0], ["M9", 870.71, 186.0],
  ["M9", 908.21, 24.0], ["M9", 908.21, 30.0], ["M9", 908.21, 36.0], ["M9", 914.46, 24.0], ["M9", 914.46, 30.0], ["M9", 914.46, 36.0],
  ["M9", 920.71, 24.0], ["M9", 920.71, 30.0], ["M9", 920.71, 36.0], ["M9", 908.21, 74.0], ["M9", 908.21, 80.0], ["M9", 908.21, 86.0],
  ["M9", 914.46, 74.0], ["M9", 914.46, 80.0], ["M9", 914.46, 86.0], ["M9", 920.71, 74.0], ["M9", 920.71, 80.0], ["M9", 920.71, 86.0],
  ["M9", 908.21, 124.0], ["M9", 908.21, 130.0], ["M9", 908.21, 136.0], ["M9", 914.46, 124.0], ["M9", 914.46, 130.0], ["M9", 914.46, 136.0],
  ["M9", 920.71, 124.0], ["M9", 920.71, 130.0], ["M9", 920.71, 136.0], ["M9", 908.21, 174.0], ["M9", 908.21, 180.0], ["M9", 908.21, 186.0],
  ["M9", 914.46, 174.0], ["M9", 914.46, 180.0], ["M9", 914.46, 186.0], ["M9", 920.71, 174.0], ["M9", 920.71, 180.0], ["M9", 920.71, 186.0],
  ["M9", 958.21, 24.0], ["M9", 958.21, 30.0], ["M9", 958.21, 36.0], ["M9", 964.46, 24.0], ["M9", 964.46, 30.0], ["M9", 964.46, 36.0],
  ["M9", 970.71, 24.0], ["M9", 970.71, 30.0], ["M9", 970.71, 36.0], ["M9", 958.21, 74.0], ["M9", 958.21, 80.0], ["M9", 958.21, 86.0],
  ["M9", 964.46, 74.0], ["M9", 964.46, 80.0], ["M9", 964.46, 86.0], ["M9", 970.71, 74.0], ["M9", 970.71, 80.0], ["M9", 970.71, 86.0],
  ["M9", 958.21, 124.0], ["M9", 958.21, 130.0], ["M9", 958.21, 136.0], ["M9", 964.46, 124.0], ["M9", 964.46, 130.0], ["M9", 964.46, 136.0],
  ["M9", 970.71, 124.0], ["M9", 970.71, 130.0], ["M9", 970.71, 136.0], ["M9", 958.21, 174.0], ["M9", 958.21, 180.0], ["M9", 958.21, 186.0],
  ["M9", 964.46, 174.0], ["M9", 964.46, 180.0], ["M9", 964.46, 186.0], ["M9", 970.71, 174.0], ["M9", 970.71, 180.0], ["M9", 970.71, 186.0],
]
sources.VSS = [
  ["M9", 30.08, 49.0], ["M9", 30.08, 55.0], ["M9", 30.08, 61.0], ["M9", 36.33, 49.0], ["M9", 36.33, 55.0], ["M9", 36.33, 61.0],
  ["M9", 42.58, 49.0], ["M9", 42.58, 55.0], ["M9", 42.58, 61.0], ["M9", 30.08, 99.0], ["M9", 30.08, 105.0], ["M9", 30.08, 111.0],
  ["M9", 36.33, 99.0], ["M9", 36.33, 105.0], ["M9", 36.33, 111.0], ["M9", 42.58, 99.0], ["M9", 42.58, 105.0], ["M9", 42.58, 111.0],
  ["M9", 30.08, 149.0], ["M9", 30.08, 155.0], ["M9", 30.08, 161.0], ["M9", 36.33, 149.0], ["M9", 36.33, 155.0], ["M9", 36.33, 161.0],
  ["M9", 42.58, 149.0], ["M9", 42.58, 155.0], ["M9", 42.58, 161.0], ["M9", 30.08, 199.0], ["M9", 30.08, 205.0], ["M9", 30.08, 211.0],
  ["M9", 36.33, 199.0], ["M9", 36.33, 205.0], ["M9", 36.33, 211.0], ["M9", 42.58, 199.0], ["M9", 42.58, 205.0], ["M9", 42.58, 211.0],
  ["M9", 80.08, 49.0], ["M9", 80.08, 55.0], ["M9", 80.08, 61.0], ["M9", 86.33, 49.0], ["M9", 86.33, 55.0], ["M9", 86.33, 61.0],
  ["M9", 92.58, 49.0], ["M9", 92.58, 55.0], ["M9", 92.58, 61.0], ["M9", 80.08, 99.0], ["M9", 80.08, 105.0], ["M9", 80.08, 111.0],
  ["M9", 86.33, 99.0], ["M9", 86.33, 105.0], ["M9", 86.33, 111.0], ["M9", 92.58, 99.0], ["M9", 92.58, 105.0], ["M9", 92.58, 111.0],
  ["M9", 80.08, 149.0], ["M9", 80.08, 155.0], ["M9", 80.08, 161.0], ["M9", 86.33, 149.0], ["M9", 86.33, 155.0], ["M9", 86.33, 161.0],
  ["M9", 92.58, 149.0], ["M9", 92.58, 155.0], ["M9", 92.58, 161.0], ["M9", 80.08, 199.0], ["M9", 80.08, 205.0], ["M9", 80.08, 211.0],
  ["M9", 86.33, 199.0], ["M9", 86.33, 205.0], ["M9", 86.33, 211.0], ["M9", 92.58, 199.0], ["M9", 92.58, 205.0], ["M9", 92.58, 211.0],
  ["M9", 130.08, 49.0], ["M9", 130.08, 55.0], ["M9", 130.08, 61.0], ["M9", 136.33, 49.0], ["M9", 136.33, 55.0], ["M9", 136.33, 61.0],
  ["M9", 142.58, 49.0], ["M9", 142.58, 55.0], ["M9", 142.58, 61.0], ["M9", 130.08, 99.0], ["M9", 130.08, 105.0], ["M9", 130.08, 111.0],
  ["M9", 136.33, 99.0], ["M9", 136.33, 105.0], ["M9", 136.33, 111.0], ["M9", 142.58, 99.0], ["M9", 142.58, 105.0], ["M9", 142.58, 111.0],
  ["M9", 130.08, 149.0], ["M9", 130.08, 155.0], ["M9", 130.08, 161.0], ["M9", 136.33, 149.0], ["M9", 136.33, 155.0], ["M9", 136.33, 161.0],
  ["M9", 142.58, 149.0], ["M9", 142.58, 155.0], ["M9", 142.58, 161.0], ["M9", 130.08, 199.0], ["M9", 130.08, 205.0], ["M9", 130.08, 211.0],
  ["M9", 136.33, 199.0], ["M9", 136.33, 205.0], ["M9", 136.33, 211.0], ["M9", 142.58, 199.0], ["M9", 142.58, 205.0], ["M9", 142.58, 211.0],
  ["M9", 180.08, 49.0], ["M9", 180.08, 55.0], ["M9", 180.08, 61.0], ["M9", 186.33, 49.0], ["M9", 186.33, 55.0], ["M9", 186.33, 61.0],
  ["M9", 192.58, 49.0], ["M9", 192.58, 55.0], ["M9", 192.58, 61.0], ["M9", 180.08, 99.0], ["M9", 180.08, 105.0], ["M9", 180.08, 111.0],
  ["M9", 186.33, 99.0], ["M9", 186.33, 105.0], ["M9", 186.33, 111.0], ["M9", 192.58, 99.0], ["M9", 192.58, 105.0], ["M9", 192.58, 111.0],
  ["M9", 180.08, 149.0], ["M9", 180.08, 155.0], ["M9", 180.08, 161.0], ["M9", 186.33, 149.0], ["M9", 186.33, 155.0], ["M9", 186.33, 161.0],
  ["M9", 192.58, 149.0], ["M9", 192.58, 155.0], ["M9", 192.58, 161.0], ["M9", 180.08, 199.0], ["M9", 180.08, 205.0], ["M9", 180.08, 211.0],
  ["M9", 186.33, 199.0], ["M9", 186.33, 205.0], ["M9", 186.33, 211.0], ["M9", 192.58, 199.0], ["M9", 192.58, 205.0], ["M9", 192.58, 211.0],
  ["M9", 230.08, 49.0], ["M9", 230.08, 55.0], ["M9", 230.08, 61.0], ["M9", 236.33, 49.0], ["M9", 236.33, 55.0], ["M9", 236.33, 61.0],
  ["M9", 242.58, 49.0], ["M9", 242.58, 55.0], ["M9", 242.58, 61.0], ["M9", 230.08, 99.0], ["M9", 230.08, 105.0], ["M9", 230.08, 111.0],
  ["M9", 236.33, 99.0], ["M9", 236.33, 105.0], ["M9", 236.33, 111.0], ["M9", 242.58, 99.0], ["M9", 242.58, 105.0], ["M9", 242.58, 111.0],
  ["M9", 230.08, 149.0], ["M9", 230.08, 155.0], ["M9", 230.08, 161.0], ["M9", 236.33, 149.0], ["M9", 236.33, 155.0], ["M9", 236.33, 161.0],
  ["M9", 242.58, 149.0], ["M9", 242.58, 155.0], ["M9", 242.58, 161.0], ["M9", 230.08, 199.0], ["M9", 230.08, 205.0], ["M9", 230.08, 211.0],
  ["M9", 236.33, 199.0], ["M9", 236.33, 205.0], ["M9", 236.33, 211.0], ["M9", 242.58, 199.0], ["M9", 242.58, 205.0], ["M9", 242.58, 211.0],
  ["M9", 280.08, 49.0], ["M9", 280.08, 55.0], ["M9", 280.08, 61.0], ["M9", 286.33, 49.0], ["M9", 286.33, 55.0], ["M9", 286.33, 61.0],
  ["M9", 292.58, 49.0], ["M9", 292.58, 55.0], ["M9", 292.58, 61.0], ["M9", 280.08, 99.0], ["M9", 280.08, 105.0], ["M9", 280.08, 111.0],
  ["M9", 286.33, 99.0], ["M9", 286.33, 105.0], ["M9", 286.33, 111.0], ["M9", 292.58, 99.0], ["M9", 292.58, 105.0], ["M9", 292.58, 111.0],
  ["M9", 280.08, 149.0], ["M9", 280.08, 155.0], ["M9", 280.08, 161.0], ["M9", 286.33, 149.0], ["M9", 286.33, 155.0], ["M9", 286.33, 161.0],
  ["M9", 292.58, 149.0], ["M9", 292.58, 155.0], ["M9", 292.58, 161.0], ["M9", 280.08, 199.0], ["M9", 280.08, 205.0], ["M9", 280.08, 211.0],
  ["M9", 286.33, 199.0], ["M9", 286.33, 205.0], ["M9", 286.33, 211.0], ["M9", 292.58, 199.0], ["M9", 292.58, 205.0], ["M9", 292.58, 211.0],
  ["M9", 330.08, 49.0], ["M9", 330.08, 55.0], ["M9", 330.08, 61.0], ["M9", 336.33, 49.0], ["M9", 336.33, 55.0], ["M9", 336.33, 61.0],
  ["M9", 342.58, 49.0], ["M9", 342.58, 55.0], ["M9", 342.58, 61.0], ["M9", 330.08, 99.0], ["M9", 330.08, 105.0], ["M9", 330.08, 111.0],
  ["M9", 336.33, 99.0], ["M9", 336.33, 105.0], ["M9", 336.33, 111.0], ["M9", 342.58, 99.0], ["M9", 342.58, 105.0], ["M9", 342.58, 111.0],
  ["M9", 330.08, 149.0], ["M9", 330.08, 155.0], ["M9", 330.08, 161.0], ["M9", 336.33, 149.0], ["M9", 336.33, 155.0], ["M9", 336.33, 161.0],
  ["M9", 342.58, 149.0], ["M9", 342.58, 155.0], ["M9", 342.58, 161.0], ["M9", 330.08, 199.0], ["M9", 330.08, 205.0], ["M9", 330.08, 211.0],
  ["M9", 336.33, 199.0], ["M9", 336.33, 205.0], ["M9", 336.33, 211.0], ["M9", 342.58, 199.0], ["M9", 342.58, 205.0], ["M9", 342.58, 211.0],
  ["M9", 380.08, 49.0], ["M9", 380.08, 55.0], ["M9", 380.08, 61.0], ["M9", 386.33, 49.0], ["M9", 386.33, 55.0], ["M9", 386.33, 61.0],
  ["M9", 392.58, 49.0], ["M9", 392.58, 55.0], ["M9", 392.58, 61.0], ["M9", 380.08, 99.0], ["M9", 380.08, 105.0], ["M9", 380.08, 111.0],
  ["M9", 386.33, 99.0], ["M9", 386.33, 105.0], ["M9", 386.33, 111.0], ["M9", 392.58, 99.0], ["M9", 392.58, 105.0], ["M9", 392.58, 111.0],
  ["M9", 380.08, 149.0], ["M9", 380.08, 155.0], ["M9", 380.08, 161.0], ["M9", 386.33, 149.0], ["M9", 386.33, 155.0], ["M9", 386.33, 161.0],
  ["M9", 392.58, 149.0], ["M9", 392.58, 155.0], ["M9", 392.58, 161.0], ["M9", 380.08, 199.0], ["M9", 380.08, 205.0], ["M9", 380.08, 211.0],
  ["M9", 386.33, 199.0], ["M9", 386.33, 205.0], ["M9", 386.33, 211.0], ["M9", 392.58, 199.0], ["M9", 392.58, 205.0], ["M9", 392.58, 211.0],
  ["M9", 430.08, 49.0], ["M9", 430.08, 55.0], ["M9", 430.08, 61.0], ["M9", 436.33, 49.0], ["M9", 436.33, 55.0], ["M9", 436.33, 61.0],
  ["M9", 442.58, 49.0], ["M9", 442.58, 55.0], ["M9", 442.58, 61.0], ["M9", 430.08, 99.0], ["M9", 430.08, 105.0], ["M9", 430.08, 111.0],
  ["M9", 436.33, 99.0], ["M9", 436.33, 105.0], ["M9", 436.33, 111.0], ["M9", 442.58, 99.0], ["M9", 442.58, 105.0], ["M9", 442.58, 111.0],
  ["M9", 430.08, 149.0], ["M9", 430.08, 155.0], ["M9", 430.08, 161.0], ["M9", 436.33, 149.0], ["M9", 436.33, 155.0], ["M9", 436.33, 161.0],
  ["M9", 442.58, 149.0], ["M9", 442.58, 155.0], ["M9", 442.58, 161.0], ["M9", 430.08, 199.0], ["M9", 430.08, 205.0], ["M9", 430.08, 211.0],
  ["M9", 436.33, 199.0], ["M9", 436.33, 205.0], ["M9", 436.33, 211.0], ["M9", 442.58, 199.0], ["M9", 442.58, 205.0], ["M9", 442.58, 211.0],
  ["M9", 480.08, 49.0], ["M9", 480.08, 55.0], ["M9", 480.08, 61.0], ["M9", 486.33, 49.0], ["M9", 486.33, 55.0], ["M9", 486.33, 61.0],
  ["M9", 492.58, 49.0], ["M9", 492.58, 55.0], ["M9", 492.58, 61.0], ["M9", 480.08, 99.0], ["M9", 480.08, 105.0], ["M9", 480.08, 111.0],
  ["M9", 486.33, 99.0], ["M9", 486.33, 105.0], ["M9", 486.33, 111.0], ["M9", 492.58, 99.0], ["M9", 492.58, 105.0], ["M9", 492.58, 111.0],
  ["M9", 480.08, 149.0], ["M9", 480.08, 155.0], ["M9", 480.08, 161.0], ["M9", 486.33, 149.0], ["M9", 486.33, 155.0], ["M9", 486.33, 161.0],
  ["M9", 492.58, 149.0], ["M9", 492.58, 155.0], ["M9", 492.58, 161.0], ["M9", 480.08, 199.0], ["M9", 480.08, 205.0], ["M9", 480.08, 211.0],
  ["M9", 486.33, 199.0], ["M9", 486.33, 205.0], ["M9", 486.33, 211.0], ["M9", 492.58, 199.0], ["M9", 492.58, 205.0], ["M9", 492.58, 211.0],
  ["M9", 530.08, 49.0], ["M9", 530.08, 55.0], ["M9", 530.08, 61.0], ["M9", 536.33, 49.0], ["M9", 536.33, 55.0], ["M9", 536.33, 61.0],
  ["M9", 542.58, 49.0], ["M9", 542.58, 55.0], ["M9", 542.58, 61.0], ["M9", 530.08, 99.0], ["M9", 530.08, 105.0], ["M9", 530.08, 111.0],
  ["M9", 536.33, 99.0], ["M9", 536.33, 105.0], ["M9", 536.33, 111.0], ["M9", 542.58, 99.0], ["M9", 542.58, 105.0], ["M9", 542.58, 111.0],
  ["M9", 530.08, 149.0], ["M9", 530.08, 155.0], ["M9", 530.08, 161.0], ["M9", 536.33, 149.0], ["M9", 536.33, 155.0], ["M9", 536.33, 161.0],
  ["M9", 542.58, 149.0], ["M9", 542.58, 155.0], ["M9", 542.58, 161.0], ["M9", 530.08, 199.0], ["M9", 530.08, 205.0], ["M9", 530.08, 211.0],
  ["M9", 536.33, 199.0], ["M9", 536.33, 205.0], ["M9", 536.33, 211.0], ["M9", 542.58, 199.0], ["M9", 542.58, 205.0], ["M9", 542.58, 211.0],
  ["M9", 580.08, 49.0], ["M9", 580.08, 55.0], ["M9", 580.08, 61.0], ["M9", 586.33, 49.0], ["M9", 586.33, 55.0], ["M9", 586.33, 61.0],
  ["M9", 592.58, 49.0], ["M9", 592.58, 55.0], ["M9", 592.58, 61.0], ["M9", 580.08, 99.0], ["M9", 580.08, 105.0], ["M9", 580.08, 111.0],
  ["M9", 586.33, 99.0], ["M9", 586.33, 105.0], ["M9", 586.33, 111.0], ["M9", 592.58, 99.0], ["M9", 592.58, 105.0], ["M9", 592.58, 111.0],
  ["M9", 580.08, 149.0], ["M9", 580.08, 155.0], ["M9", 580.08, 161.0], ["M9", 586.33, 149.0], ["M9", 586.33, 155.0], ["M9", 586.33, 161.0],
  ["M9", 592.58, 149.0], ["M9", 592.58, 155.0], ["M9", 592.58, 161.0], ["M9", 580.08, 199.0], ["M9", 580.08, 205.0], ["M9", 580.08, 211.0],
  ["M9", 586.33, 199.0], ["M9", 586.33, 205.0], ["M9", 586.33, 211.0], ["M9", 592.58, 199.0], ["M9", 592.58, 205.0], ["M9", 592.58, 211.0],
  ["M9", 630.08, 49.0], ["M9", 630.08, 55.0], ["M9", 630.08, 61.0], ["M9", 636.33, 49.0], ["M9", 636.33, 55.0], ["M9", 636.33, 61.0],
  ["M9", 642.58, 49.0], ["M9", 642.58, 55.0], ["M9", 642.58, 61.0], ["M9", 630.08, 99.0], ["M9", 630.08, 105.0], ["M9", 630.08, 111.0],
  ["M9", 636.33, 99.0], ["M9", 636.33, 105.0], ["M9", 636.33, 111.0], ["M9", 642.58, 99.0], ["M9", 642.58, 105.0], ["M9", 642.58, 111.0],
  ["M9", 630.08, 149.0], ["M9", 630.08, 155.0], ["M9", 630.08, 161.0], ["M9", 636.33, 149.0], ["M9", 636.33, 155.0], ["M9", 636.33, 161.0],
  ["M9", 642.58, 149.0], ["M9", 642.58, 155.0], ["M9", 642.58, 161.0], ["M9", 630.08, 199.0], ["M9", 630.08, 205.0], ["M9", 630.08, 211.0],
  ["M9", 636.33, 199.0], ["M9", 636.33, 205.0], ["M9", 636.33, 211.0], ["M9", 642.58, 199.0], ["M9", 642.58, 205.0], ["M9", 642.58, 211.0],
  ["M9", 680.08, 49.0], ["M9", 680.08, 55.0], ["M9", 680.08, 61.0], ["M9", 686.33, 49.0], ["M9", 686.33, 55.0], ["M9", 686.33, 61.0],
  ["M9", 692.58, 49.0], ["M9", 692.58, 55.0], ["M9", 692.58, 61.0], ["M9", 680.08, 99.0], ["M9", 680.08, 105.0], ["M9", 680.08, 111.0],
  ["M9", 686.33, 99.0], ["M9", 686.33, 105.0], ["M9", 686.33, 111.0], ["M9", 692.58, 99.0], ["M9", 692.58, 105.0], ["M9", 692.58, 111.0],
  ["M9", 680.08, 149.0], ["M9", 680.08, 155.0], ["M9", 680.08, 161.0], ["M9", 686.33, 149.0], ["M9", 686.33, 155.0], ["M9", 686.33, 161.0],
  ["M9", 692.58, 149.0], ["M9", 692.58, 155.0], ["M9", 692.58, 161.0], ["M9", 680.08, 199.0], ["M9", 680.08, 205.0], ["M9", 680.08, 211.0],
  ["M9", 686.33, 199.0], ["M9", 686.33, 205.0], ["M9", 686.33, 211.0], ["M9", 692.58, 199.0], ["M9", 692.58, 205.0], ["M9", 692.58, 211.0],
  ["M9", 730.08, 49.0], ["M9", 730.08, 55.0], ["M9", 730.08, 61.0], ["M9", 736.33, 49.0], ["M9", 736.33, 55.0], ["M9", 736.33, 61.0],
  ["M9", 742.58, 49.0], ["M9", 742.58, 55.0], ["M9", 742.58, 61.0], ["M9", 730.08, 99.0], ["M9", 730.08, 105.0], ["M9", 730.08, 111.0],
  ["M9", 736.33, 99.0], ["M9", 736.33, 105.0], ["M9", 736.33, 111.0], ["M9", 742.58, 99.0], ["M9", 742.58, 105.0], ["M9", 742.58, 111.0],
  ["M9", 730.08, 149.0], ["M9", 730.08, 155.0], ["M9", 730.08, 161.0], ["M9", 736.33, 149.0], ["M9", 736.33, 155.0], ["M9", 736.33, 161.0],
  ["M9", 742.58, 149.0], ["M9", 742.58, 155.0], ["M9", 742.58, 161.0], ["M9", 730.08, 199.0], ["M9", 730.08, 205.0], ["M9", 730.08, 211.0],
  ["M9", 736.33, 199.0], ["M9", 736.33, 205.0], ["M9", 736.33, 211.0], ["M9", 742.58, 199.0], ["M9", 742.58, 205.0], ["M9", 742.58, 211.0],
  ["M9", 780.08, 49.0], ["M9", 780.08, 55.0], ["M9", 780.08, 61.0], ["M9", 786.33, 49.0], ["M9", 786.33, 55.0], ["M9", 786.33, 61.0],
  ["M9", 792.58, 49.0], ["M9", 792.58, 55.0], ["M9", 792.58, 61.0], ["M9", 780.08, 99.0], ["M9", 780.08, 105.0], ["M9", 780.08, 111.0],
  ["M9", 786.33, 99.0], ["M9", 786.33, 105.0], ["M9", 786.33, 111.0], ["M9", 792.58, 99.0], ["M9", 792.58, 105.0], ["M9", 792.58, 111.0],
  ["M9", 780.08, 149.0], ["M9", 780.08, 155.0], ["M9", 780.08, 161.0], ["M9", 786.33, 149.0], ["M9", 786.33, 155.0], ["M9", 786.33, 161.0],
  ["M9", 792.58, 149.0], ["M9", 792.58, 155.0], ["M9", 792.58, 161.0], ["M9", 780.08, 199.0], ["M9", 780.08, 205.0], ["M9", 780.08, 211.0],
  ["M9", 786.33, 199.0], ["M9", 786.33, 205.0], ["M9", 786.33, 211.0], ["M9", 792.58, 199.0], ["M9", 792.58, 205.0], ["M9", 792.58, 211.0],
  ["M9", 830.08, 49.0], ["M9", 830.08, 55.0], ["M9", 830.08, 61.0], ["M9", 836.33, 49.0], ["M9", 836.33, 55.0], ["M9", 836.33, 61.0],
  ["M9", 842.58, 49.0], ["M9", 842.58, 55.0], ["M9", 842.58, 61.0], ["M9", 830.08, 99.0], ["M9", 830.08, 105.0], ["M9", 830.08, 111.0],
  ["M9", 836.33, 99.0], ["M9", 836.33, 105.0], ["M9", 836.33, 111.0], ["M9", 842.58, 99.0], ["M9", 842.58, 105.0], ["M9", 842.58, 111.0],
  ["M9", 830.08, 149.0], ["M9", 830.08, 155.0], ["M9", 830.08, 161.0], ["M9", 836.33, 149.0], ["M9", 836.33, 155.0], ["M9", 836.33, 161.0],
  ["M9", 842.58, 149.0], ["M9", 842.58, 155.0], ["M9", 842.58, 161.0], ["M9", 830.08, 199.0], ["M9", 830.08, 205.0], ["M9", 830.08, 211.0],
  ["M9", 836.33, 199.0], ["M9", 836.33, 205.0], ["M9", 836.33, 211.0], ["M9", 842.58, 199.0], ["M9", 842.58, 205.0], ["M9", 842.58, 211.0],
  ["M9", 880.08, 49.0], ["M9", 880.08, 55.0], ["M9", 880.08, 61.0], ["M9", 886.33, 49.0], ["M9", 886.33, 55.0], ["M9", 886.33, 61.0],
  ["M9", 892.58, 49.0], ["M9", 892.58, 55.0], ["M9", 892.58, 61.0], ["M9", 880.08, 99.0], ["M9", 880.08, 105.0], ["M9", 880.08, 111.0],
  ["M9", 886.33, 99.0], ["M9", 886.33, 105.0], ["M9", 886.33, 111.0], ["M9", 892.58, 99.0], ["M9", 892.58, 105.0], ["M9", 892.58, 111.0],
  ["M9", 880.08, 149.0], ["M9", 880.08, 155.0], ["M9", 880.08, 161.0], ["M9", 886.33, 149.0], ["M9", 886.33, 155.0], ["M9", 886.33, 161.0],
  ["M9", 892.58, 149.0], ["M9", 892.58, 155.0], ["M9", 892.58, 161.0], ["M9", 880.08, 199.0], ["M9", 880.08, 205.0], ["M9", 880.08, 211.0],
  ["M9", 886.33, 199.0], ["M9", 886.33, 205.0], ["M9", 886.33, 211.0], ["M9", 892.58, 199.0], ["M9", 892.58, 205.0], ["M9", 892.58, 211.0],
  ["M9", 930.08, 49.0], ["M9", 930.08, 55.0], ["M9", 930.08, 61.0], ["M9", 936.33, 49.0], ["M9", 936.33, 55.0], ["M9", 936.33, 61.0],
  ["M9", 942.58, 49.0], ["M9", 942.58, 55.0], ["M9", 942.58, 61.0], ["M9", 930.08, 99.0], ["M9", 930.08, 105.0], ["M9", 930.08, 111.0],
  ["M9", 936.33, 99.0], ["M9", 936.33, 105.0], ["M9", 936.33, 111.0], ["M9", 942.58, 99.0], ["M9", 942.58, 105.0], ["M9", 942.58, 111.0],
  ["M9", 930.08, 149.0], ["M9", 930.08, 155.0], ["M9", 930.08, 161.0], ["M9", 936.33, 149.0], ["M9", 936.33, 155.0], ["M9", 936.33, 161.0],
  ["M9", 942.58, 149.0], ["M9", 942.58, 155.0], ["M9", 942.58, 161.0], ["M9", 930.08, 199.0], ["M9", 930.08, 205.0], ["M9", 930.08, 211.0],
  ["M9", 936.33, 199.0], ["M9", 936.33, 205.0], ["M9", 936.33, 211.0], ["M9", 942.58, 199.0], ["M9", 942.58, 205.0], ["M9", 942.58, 211.0],
  ["M9", 980.08, 49.0], ["M9", 980.08, 55.0], ["M9", 980.08, 61.0], ["M9", 986.33, 49.0], ["M9", 986.33, 55.0], ["M9", 986.33, 61.0],
  ["M9", 992.58, 49.0], ["M9", 992.58, 55.0], ["M9", 992.58, 61.0], ["M9", 980.08, 99.0], ["M9", 980.08, 105.0], ["M9", 980.08, 111.0],
  ["M9", 986.33, 99.0], ["M9", 986.33, 105.0], ["M9", 986.33, 111.0], ["M9", 992.58, 99.0], ["M9", 992.58, 105.0], ["M9", 992.58, 111.0],
  ["M9", 980.08, 149.0], ["M9", 980.08, 155.0], ["M9", 980.08, 161.0], ["M9", 986.33, 149.0], ["M9", 986.33, 155.0], ["M9", 986.33, 161.0],
  ["M9", 992.58, 149.0], ["M9", 992.58, 155.0], ["M9", 992.58, 161.0], ["M9", 980.08, 199.0], ["M9", 980.08, 205.0], ["M9", 980.08, 211.0],
  ["M9", 986.33, 199.0], ["M9", 986.33, 205.0], ["M9", 986.33, 211.0], ["M9", 992.58, 199.0], ["M9", 992.58, 205.0], ["M9", 992.58, 211.0],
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
reason = "the counter select and the five-bit clear mask are held while the request is high, and read by the core only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_counters.hold"]
to = ["u_apb_regs.prdata"]
reason = "held while the acknowledge is high, and taken into prdata only after the synchronized acknowledge rises"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
  "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
  "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
  "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "the register map has no field in these write-data bits: CTRL uses bits 0 and 7:4, CLEAR bits 5:0, and other CTRL bits ignore writes"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# FROZEN
# Release 1.4 is a new layout of the top with the changes of releases 1.1, 1.3 and 1.4, with the
# spare cells of the plan of record (section Spare cells) put into its free sites afterwards, and
# the slices with their spares; since release 1.5 both levels carry the clock slew repair. The
# planned count of spare and tie cells is in the included file.
[frozen]
start = "build/ldpc_decoder/final/ldpc_decoder.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_g*_ff_*"]
reason = "each spare flop of the plan is a sink of the clock leaf of its nearest register, so that a metal-only change can use it without new clock wiring; no other sink, buffer or place of the tree changes"

[[rebuilt]]
committed = "signoff/ldpc_decoder_1v4.spares.toml"
built = "$spares/ldpc_decoder/spares/spares.toml"

# SPARE PLAN
# Nothing of the layout moves, changes size or goes. The bound on the nets that the router wires
# again, the tie nets, the clock leaves that gained a spare flop and their neighbours, is in the
# included file with the planned cell count.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
