# Written by scripts/spare_plan.py from the spare-cell plan and the layout of
# ldpc_decoder; the sign-off's rebuilt check compares it with the copy that the build writes.
# 59 groups: 59 AO22x1_ASAP7_75t_L, 59 BUFx2_ASAP7_75t_L, 118 INVx1_ASAP7_75t_L, 118 NAND2xp5_ASAP7_75t_L, 118 NOR2xp33_ASAP7_75t_L, 59 OAI21xp5_ASAP7_75t_L, 59 OAI22xp5_ASAP7_75t_L, 70 SDFHx1_ASAP7_75t_R, 59 TIEHIx1_ASAP7_75t_R, 59 TIELOx1_ASAP7_75t_R, 59 XNOR2xp5_ASAP7_75t_L, 59 XOR2xp5_ASAP7_75t_L.
[[goal]]
figure = "cells_added"
min = 896
max = 896

# At most three rewired nets for each of the 118 tie nets and 70 clock leaves
# that the plan wires: the net itself and two neighbours.
[[goal]]
figure = "nets_rerouted"
max = 564
