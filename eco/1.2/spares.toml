# Spare-cell plan of release 1.2 (plan of record, section Spare cells). scripts/spare_plan.py reads
# it with the released layout of each level.

# ONE GROUP
# The gates that small fixes need, in the speed flavour of the design's critical paths, then the tie
# cells and the scan flop of the design. A group's tie cells drive only its own spares.
[group]
gates = [
  ["nand2", "NAND2xp5_ASAP7_75t_L", 2],
  ["nor2", "NOR2xp33_ASAP7_75t_L", 2],
  ["inv", "INVx1_ASAP7_75t_L", 2],
  ["buf", "BUFx2_ASAP7_75t_L", 1],
  ["ao22", "AO22x1_ASAP7_75t_L", 1],
  ["oai22", "OAI22xp5_ASAP7_75t_L", 1],
  ["oai21", "OAI21xp5_ASAP7_75t_L", 1],
  ["xor2", "XOR2xp5_ASAP7_75t_L", 1],
  ["xnor2", "XNOR2xp5_ASAP7_75t_L", 1],
]
flop = "SDFHx1_ASAP7_75t_R"
flop_ties = ["D", "SI", "SE"]
flop_leaf_um = 10.0
tiehi = "TIEHIx1_ASAP7_75t_R"
tielo = "TIELOx1_ASAP7_75t_R"

# SLICE
# Units in order of likely fixes: a group within radius_um of every cell of the unit.
[ldpc_slice]
units = [
  { name = "visit", radius_um = 10.0, min_cells = 8, limit_um = 15.0, flops = 2 },
  { name = "sram_control", radius_um = 12.0, min_cells = 4, limit_um = 15.0, flops = 1 },
  { name = "lanes", radius_um = 20.0, min_cells = 8, limit_um = 30.0, flops = 1 },
  { name = "init", radius_um = 25.0, limit_um = 30.0, flops = 1 },
  { name = "shifters", radius_um = 30.0, limit_um = 40.0, flops = 0 },
]

# TOP
[ldpc_decoder]
units = [
  { name = "counters", radius_um = 10.0, limit_um = 15.0, flops = 2, flop_clocks = ["core_clk"] },
  { name = "apb", radius_um = 25.0, limit_um = 30.0, flops = 2, flop_clocks = ["apb_clk"] },
  { name = "controller", radius_um = 10.0, limit_um = 15.0, flops = 2, flop_clocks = ["core_clk"] },
  { name = "stager", radius_um = 20.0, limit_um = 30.0, flops = 1, flop_clocks = ["core_clk"] },
  { name = "packer", radius_um = 20.0, limit_um = 30.0, flops = 1, flop_clocks = ["core_clk"] },
  { name = "store", radius_um = 25.0, limit_um = 35.0, flops = 1, flop_clocks = ["core_clk"] },
]
