# MODE AND CORNER
# Sign-off sets SIGNOFF_MODE and SIGNOFF_ROLE. A flow that sets neither gets the functional clocks
# with scan_en and scan_mode left free, so that shift paths also get hold repair.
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

# CLOCKS
set core_period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# CASE ANALYSIS
# scan_en selects the scan path of every flop and holds the clock gates open. scan_mode
# bypasses both reset synchronizers.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
    # Both resets are held inactive in shift. Shifting never uses them, and with the synchronizers
    # bypassed a reset would otherwise reach the port gating with no register in between.
    set_case_analysis 1 [get_ports {rst_core_n rst_apb_n}]
}

# DRIVERS AND LOADS
set clock_ports [get_ports {core_clk apb_clk}]
set data_inputs [all_inputs]
foreach port $clock_ports {
    set data_inputs [lsearch -inline -all -not -exact $data_inputs $port]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]
set_max_transition 100 [current_design]
set_max_transition 50 -clock_path [all_clocks]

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
set apb [at_mean_arrival apb_clk]

# PORT BUDGETS
# Shift mode gives every port 3 ns against its clock.
if {$mode eq "shift"} {
    set llr_in 3000
    set pay_out 3000
    set apb_in 3000
    set apb_out 3000
    set other_in 3000
    set other_out 3000
} else {
    set llr_in 400
    set pay_out 450
    set apb_in 5000
    set apb_out 5000
    set other_in 400
    set other_out 450
}

# LLR INPUT
set_input_delay {*}$core -max $llr_in [get_ports {llr_data[*] llr_first llr_valid}]
set_input_delay {*}$core -min 0 [get_ports {llr_data[*] llr_first llr_valid}]
set_output_delay {*}$core -max $other_out [get_ports llr_ready]
set_output_delay {*}$core -min 0 [get_ports llr_ready]

# PAYLOAD OUTPUT
set_output_delay {*}$core -max $pay_out [get_ports {pay_data[*] pay_first pay_last pay_status[*] pay_valid}]
set_output_delay {*}$core -min 0 [get_ports {pay_data[*] pay_first pay_last pay_status[*] pay_valid}]
set_input_delay {*}$core -max $other_in [get_ports pay_ready]
set_input_delay {*}$core -min 0 [get_ports pay_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $apb_in $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $apb_out $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN
# Chains 0 to 19 run on core_clk and chain 20 on apb_clk.
set core_scan_in [get_ports {scan_in[*]}]
set core_scan_out [get_ports {scan_out[*]}]
set apb_scan_in [get_ports {scan_in[20]}]
set apb_scan_out [get_ports {scan_out[20]}]
set core_scan_in [lsearch -inline -all -not -exact $core_scan_in $apb_scan_in]
set core_scan_out [lsearch -inline -all -not -exact $core_scan_out $apb_scan_out]
set_input_delay {*}$core -max $other_in [concat [get_ports {scan_en scan_mode}] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports {scan_en scan_mode}] $core_scan_in]
set_output_delay {*}$core -max $other_out $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max $other_in $apb_scan_in
set_input_delay {*}$apb -min 0 $apb_scan_in
set_output_delay {*}$apb -max $other_out $apb_scan_out
set_output_delay {*}$apb -min 0 $apb_scan_out

# RESETS
# rst_core_n and rst_apb_n are asserted asynchronously and released through the reset
# synchronizers, so they get a bound instead of a clocked budget and no removal check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]

# CORE_CLK AND APB_CLK CROSSINGS
proc registers_named {patterns} {
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers $cell 1
    }
    set found {}
    foreach cell [get_cells $patterns] {
        if {[dict exists $registers $cell]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "no register matches $patterns"
    }
    return $found
}

set core_first_stages [registers_named {u_enable_sync.meta* g_max_iterations_sync*.u_sync.meta* u_counters.u_request_sync.meta*}]
set apb_first_stages [registers_named {u_apb_regs.u_ready_sync.meta* u_apb_regs.u_busy_sync.meta* u_apb_regs.u_acknowledge_sync.meta*}]
set core_held [registers_named {u_counters.hold*}]
set apb_held [registers_named {u_apb_regs.select* u_apb_regs.clear*}]

# CTRL bits and the counter request enter core_clk through two-flop synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to $core_first_stages
set_false_path -hold -from [get_clocks apb_clk] -to $core_first_stages

# The core reset state, busy and the counter acknowledge enter apb_clk through two-flop synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $apb_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $apb_first_stages

# The counter select and clear are held while the request is high, and the core domain reads
# them only after its synchronized request rises.
set_max_delay 1000 -ignore_clock_latency -from $apb_held -to [get_clocks core_clk]
set_false_path -hold -from $apb_held -to [get_clocks core_clk]

# The counter hold register is stable while the acknowledge is high, and prdata takes it only
# after the synchronized acknowledge rises.
set_max_delay 1000 -ignore_clock_latency -from $core_held -to [get_clocks apb_clk]
set_false_path -hold -from $core_held -to [get_clocks apb_clk]
