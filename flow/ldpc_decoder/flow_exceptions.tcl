# FLOW MODE EXCEPTIONS
# Sourced after every read_sdc of the layout stages. The constraints' flow mode leaves scan_en and
# scan_mode free so that shift paths get hold repair. Sign-off holds both by case analysis in every
# mode, so three kinds of path exist only here and are taken out.

# The reset bypass would time rst_apb_n into apb_pready within one core cycle. scan_mode is static.
set_case_analysis 0 [get_ports scan_mode]

# Sign-off read the far loads of long nets over the SRAM rows up to 15% slower than the router's
# extraction, so every repair aims at 85 ps instead of the 100 ps limit.
set_max_transition 85 [current_design]

# Repair leaves the nets of a constant port alone, but sign-off judges their slew in both modes, so
# the case analysis is lifted while ports are buffered and limits repaired.
proc repair_design_with_scan_mode {args} {
  unset_case_analysis [get_ports scan_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_mode]
}

# scan_en switches only in the shift mode, at 100 MHz. At 1 GHz its tree across the strip would
# take setup repair on every scan flop, and on the APB chain it would count as a crossing.
set_false_path -setup -from [get_ports scan_en]

# Through the scan_out gates scan_en reaches the ports in the same cycle (400 ps in, 450 ps out).
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

# In the functional mode the scan gates hold scan_in and scan_out at 0, and shift runs at 100 MHz,
# so the long scan wires to the west end get hold repair only.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# rst_apb_n reaches apb_pready inside the 1,000 ps reset bound, less an output delay of 5,000 ps,
# which no layout can meet. Sign-off keeps the path, and it is listed as pending.
set_false_path -from [get_ports rst_apb_n] -to [get_ports apb_pready]
