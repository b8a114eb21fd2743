# Written by scripts/spare_plan.py from the spare-cell plan and the released layout of
# ldpc_decoder; the sign-off's rebuilt check compares it with the copy that the build writes.
# 60 groups: 60 AO22x1_ASAP7_75t_L, 60 BUFx2_ASAP7_75t_L, 120 INVx1_ASAP7_75t_L, 120 NAND2xp5_ASAP7_75t_L, 120 NOR2xp33_ASAP7_75t_L, 60 OAI21xp5_ASAP7_75t_L, 60 OAI22xp5_ASAP7_75t_L, 69 SDFHx1_ASAP7_75t_R, 60 TIEHIx1_ASAP7_75t_R, 60 TIELOx1_ASAP7_75t_R, 60 XNOR2xp5_ASAP7_75t_L, 60 XOR2xp5_ASAP7_75t_L.
[[goal]]
figure = "cells_added"
min = 909
max = 909

# The router may wire about two neighbours again for each of the 120 tie nets and
# 69 clock leaves that the plan wires.
[[goal]]
figure = "nets_rerouted"
max = 567
