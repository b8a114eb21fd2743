# Written by scripts/spare_plan.py from the spare-cell plan and the layout of
# ldpc_slice; the sign-off's rebuilt check compares it with the copy that the build writes.
# 34 groups: 34 AO22x1_ASAP7_75t_L, 34 BUFx2_ASAP7_75t_L, 68 INVx1_ASAP7_75t_L, 68 NAND2xp5_ASAP7_75t_L, 68 NOR2xp33_ASAP7_75t_L, 34 OAI21xp5_ASAP7_75t_L, 34 OAI22xp5_ASAP7_75t_L, 38 SDFHx1_ASAP7_75t_R, 34 TIEHIx1_ASAP7_75t_R, 34 TIELOx1_ASAP7_75t_R, 34 XNOR2xp5_ASAP7_75t_L, 34 XOR2xp5_ASAP7_75t_L.
[[goal]]
figure = "cells_added"
min = 514
max = 514

# At most three rewired nets for each of the 68 tie nets and 38 clock leaves
# that the plan wires: the net itself and two neighbours.
[[goal]]
figure = "nets_rerouted"
max = 318
