# MODE AND CORNER
# Sign-off sets SIGNOFF_MODE and SIGNOFF_ROLE. A flow that sets neither gets the functional clock
# with scan_en left free, so that shift paths also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
    set mode flow
}
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
}
if {$mode ni {func shift flow}} {
    error "unknown mode $mode"
}

# CORE_CLK
set core_period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# CASE ANALYSIS
# scan_en selects the scan path of every flop and holds the clock gates open.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written with no_driving_cells set, because the clock driver would
# otherwise be counted into every arc of the view.
if {![info exists no_driving_cells] || !$no_driving_cells} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
    set data_inputs [lsearch -inline -all -not -exact [all_inputs] [get_ports core_clk]]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
}
set_load 5 [all_outputs]
set_max_transition 100 [current_design]
set_max_transition 50 -clock_path [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$role eq "slow"} {
    set_timing_derate -late -cell_delay 1.11
} elseif {$role eq "fast"} {
    set_timing_derate -late -cell_delay -clock 1.09
}
# The SRAM view is typical only, and a library-cell derate replaces the design-wide one, so the
# aging term is repeated here.
set sram [get_lib_cells */fakeram7_64x256]
if {$role eq "slow"} {
    set_timing_derate -late -cell_delay 1.16 $sram
} else {
    set_timing_derate -late -cell_delay 1.10 $sram
}
set_timing_derate -early -cell_delay 0.90 $sram

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# INNER EDGE: PARITY, VISIT CONTROL, LLR BEATS
# These leave top registers at the issue edge and cross u_slice1 or u_slice2 before reaching an
# outer slice. ctl_addr and ctl_bank reach the SRAM address pins without a register.
set from_store [get_ports {par_in[*] ctl_* init_*}]
set_input_delay {*}$core -max 550 $from_store
set_input_delay {*}$core -min 0 $from_store

# INNER EDGE: FLIPS AND DECISIONS
set_output_delay {*}$core -max 320 [get_ports {flip_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {flip_out[*]}]
set_output_delay {*}$core -max 450 [get_ports {dec_*}]
set_output_delay {*}$core -min 0 [get_ports {dec_*}]

# OUTER EDGE: NEIGHBOUR FLIPS
set_input_delay {*}$core -max 300 [get_ports {flip_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {flip_in[*]}]

# The outer neighbour's flip_out must arrive by 300 ps, which its 320 ps output delay alone
# does not ensure, so the P4 registers get 200 ps to the pin after uncertainty.
set flip_registers [get_cells {g_forward*.p4_flip*}]
set_max_delay 550 -ignore_clock_latency -from $flip_registers -to [get_ports {flip_out[*]}]

# FEEDTHROUGH
# Each feedthrough gets 250 ps across the slice after uncertainty. The budget is set by the output
# delay against the input delay, both from the mean clock arrival, so that the clock latency
# cancels once the tree is built. These port-to-port checks still carry the spread between the
# late and early clock arrival at the reference pin (about 70 ps at SS), which the output delays
# below leave room for. par_in keeps its 550 ps for P1, and the thru_ inputs arrive at 280 ps,
# as the top's own registers launch them (60 ps, 40 ps of fan-out, an 80 ps span and 100 ps skew).
set_output_delay {*}$core -max 100 [get_ports {par_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {par_out[*]}]

set_input_delay {*}$core -max 280 [get_ports {thru_*_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {thru_*_in[*]}]
set_output_delay {*}$core -max 370 [get_ports {thru_*_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {thru_*_out[*]}]

# RESET AND SCAN
set_input_delay {*}$core -max 400 [get_ports {rst_n scan_en}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en}]
set_input_delay {*}$core -max 660 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
