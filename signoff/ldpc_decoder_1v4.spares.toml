# Written by scripts/spare_plan.py from the spare-cell plan and the layout of
# ldpc_decoder; the sign-off's rebuilt check compares it with the copy that the build writes.
# 58 groups: 58 AO22x1_ASAP7_75t_L, 58 BUFx2_ASAP7_75t_L, 116 INVx1_ASAP7_75t_L, 116 NAND2xp5_ASAP7_75t_L, 116 NOR2xp33_ASAP7_75t_L, 58 OAI21xp5_ASAP7_75t_L, 58 OAI22xp5_ASAP7_75t_L, 70 SDFHx1_ASAP7_75t_R, 58 TIEHIx1_ASAP7_75t_R, 58 TIELOx1_ASAP7_75t_R, 58 XNOR2xp5_ASAP7_75t_L, 58 XOR2xp5_ASAP7_75t_L.
[[goal]]
figure = "cells_added"
min = 882
max = 882

# At most three rewired nets for each of the 116 tie nets and 70 clock leaves
# that the plan wires: the net itself and two neighbours.
[[goal]]
figure = "nets_rerouted"
max = 558
