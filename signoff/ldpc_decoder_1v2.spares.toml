# Written by scripts/spare_plan.py from the spare-cell plan and the released layout of
# ldpc_decoder; the sign-off's rebuilt check compares it with the copy that the build writes.
# 66 groups: 66 AO22x1_ASAP7_75t_L, 66 BUFx2_ASAP7_75t_L, 132 INVx1_ASAP7_75t_L, 132 NAND2xp5_ASAP7_75t_L, 132 NOR2xp33_ASAP7_75t_L, 66 OAI21xp5_ASAP7_75t_L, 66 OAI22xp5_ASAP7_75t_L, 68 SDFHx1_ASAP7_75t_R, 66 TIEHIx1_ASAP7_75t_R, 66 TIELOx1_ASAP7_75t_R, 66 XNOR2xp5_ASAP7_75t_L, 66 XOR2xp5_ASAP7_75t_L.
[[goal]]
figure = "cells_added"
min = 992
max = 992

# The router may wire about two neighbours again for each of the 132 tie nets and
# 68 clock leaves that the plan wires.
[[goal]]
figure = "nets_rerouted"
max = 600
