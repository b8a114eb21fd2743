# Written by scripts/eco13_patch.py from the mapped patch of release 1.3; the sign-off's
# rebuilt check compares it with the copy that the build writes.
# The router may wire about two neighbours again for each of the 43 nets whose
# pins the patch changes.
[[goal]]
figure = "nets_rerouted"
max = 129
