# pcr_engine constraints (ps, fF)

# Read the mode and whether the test pins are held; the flow runs func with them free
proc pcr_setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}
set mode [pcr_setting SIGNOFF_MODE func]
set hold_test_pins [pcr_setting SCAN_CASE 0]
if {$mode ni {func shift}} {
    error "pcr_engine.sdc: unknown mode '$mode', expected func or shift"
}

# Mode table: periods, uncertainty (setup, hold) and port budgets
set periods     [dict get {func {900 5000} shift {10000 10000}} $mode]
set core_margin [dict get {func {27 8} shift {150 8}} $mode]
set apb_margin  [dict get {func {150 8} shift {150 8}} $mode]
lassign $periods core_period apb_period

# Core clock
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup [lindex $core_margin 0] [get_clocks core_clk]
set_clock_uncertainty -hold [lindex $core_margin 1] [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup [lindex $apb_margin 0] [get_clocks apb_clk]
set_clock_uncertainty -hold [lindex $apb_margin 1] [get_clocks apb_clk]

# Propagate the clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins: only sign-off holds them; the flow leaves them free, so that shift paths get hold repair
if {$hold_test_pins && $mode eq "func"} {
    # Hold scan_en and scan_mode at 0 in func, where neither switches
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
if {$hold_test_pins && $mode eq "shift"} {
    # Hold scan_mode at 1 in shift. scan_en switches there between the last shift edge and the capture edge, and is timed.
    set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate cells and nets by 5% early and late
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories by 10%, since their Liberty is typical only
foreach memory {fakeram_32x46 fakeram_256x128} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# Port groups
set stream_in  [get_ports {rpt_tdata[*] rpt_tvalid rpt_tlast wgt_tready}]
set stream_out [get_ports {rpt_tready wgt_tdata[*] wgt_tvalid wgt_tlast wgt_tuser[*]}]
set apb_in     [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out    [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set apb_scan_in   [get_ports {scan_in[9]}]
set apb_scan_out  [get_ports {scan_out[9]}]
set test_pins     [get_ports {scan_en scan_mode}]

# Budgets: the interfaces' own in func, 40% of the period elsewhere
set core_rest [expr {0.4 * $core_period}]
set apb_rest  [expr {0.4 * $apb_period}]
if {$mode eq "func"} {
    set stream_budget {405 360}
    set apb_budget {2500 2500}
} else {
    set stream_budget [list $core_rest $core_rest]
    set apb_budget [list $apb_rest $apb_rest]
}

# Report and weight streams
set_input_delay {*}$core_edge -max [lindex $stream_budget 0] $stream_in
set_input_delay {*}$core_edge -min 0 $stream_in
set_output_delay {*}$core_edge -max [lindex $stream_budget 1] $stream_out
set_output_delay {*}$core_edge -min 0 $stream_out

# APB slave and interrupt
set_input_delay {*}$apb_edge -max [lindex $apb_budget 0] $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max [lindex $apb_budget 1] $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# Scan chains 0 to 8 and the test pins
set_input_delay {*}$core_edge -max $core_rest [concat $core_scan_in $test_pins]
set_input_delay {*}$core_edge -min 0 [concat $core_scan_in $test_pins]
set_output_delay {*}$core_edge -max $core_rest $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# Scan chain 9
set_input_delay {*}$apb_edge -max $apb_rest $apb_scan_in
set_input_delay {*}$apb_edge -min 0 $apb_scan_in
set_output_delay {*}$apb_edge -max $apb_rest $apb_scan_out
set_output_delay {*}$apb_edge -min 0 $apb_scan_out

# In sign-off's shift mode scan_en also enables the scan and clock-gate test inputs of the APB domain: it has the same budget against apb_clk
if {$hold_test_pins && $mode eq "shift"} {
    set_input_delay {*}$apb_edge -max $apb_rest -add_delay [get_ports scan_en]
    set_input_delay {*}$apb_edge -min 0 -add_delay [get_ports scan_en]
}

# Crossings and resets keep a bound of one core period in every mode
set crossing_bound 900

# Bound the core-to-APB crossings (status handshake) by one core period, since the clocks are asynchronous
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Bound the APB-to-core crossings (configuration handshake) by one core period, since the clocks are asynchronous
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Leave hold untimed from core to APB: the receiving synchronizers and held data make it meaningless
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Leave hold untimed from APB to core: the receiving synchronizers and held data make it meaningless
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Bound the asynchronous core reset into its synchronizer's first stage and the scan bypass by one core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# Leave hold untimed on the core reset, which is asynchronous to clk
set_false_path -hold -from [get_ports rst_n]
# Bound the asynchronous APB reset into its synchronizer's first stage and the scan bypass by one core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports presetn]
# Leave hold untimed on the APB reset, which is asynchronous to pclk
set_false_path -hold -from [get_ports presetn]

# scan_en in sign-off's shift mode: each domain's scan enables take it against their own clock, with setup and hold.
# Its budget against the other clock reaches them only as a crossing, bounded by the shift period.
if {$hold_test_pins && $mode eq "shift"} {
    # The scan enables of each domain: the SE pins of its flip-flops and of its clock gates, which only scan_en drives
    foreach clock {core_clk apb_clk} {
        set scan_enables($clock) [get_pins -quiet [all_registers -clock $clock -data_pins] -filter "name == SE"]
    }
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        foreach clock [get_property [get_pins -of_objects $gate -filter "name == CLK"] clocks] {
            lappend scan_enables([get_name $clock]) [get_pins -of_objects $gate -filter "name == SE"]
        }
    }
    # Bound scan_en from its apb_clk budget into the core_clk scan enables by the shift period; their setup and hold count from its core_clk budget
    set_max_delay $apb_period -ignore_clock_latency -from [get_clocks apb_clk] -to $scan_enables(core_clk)
    # Bound scan_en from its core_clk budget into the apb_clk scan enables by the shift period; their setup and hold count from its apb_clk budget
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $scan_enables(apb_clk)
}

# Test pins in the flow
if {!$hold_test_pins} {
    # Leave scan_mode untimed in the flow. It only selects the reset bypass, and sign-off holds it in both modes.
    set_false_path -from [get_ports scan_mode]
    # Leave scan_en untimed into the APB domain in the flow, where it would be timed as a crossing from core_clk. Sign-off times it there in shift, against apb_clk at the 10 ns period.
    set_false_path -from [get_ports scan_en] -to [get_clocks apb_clk]
    # Time scan_en for hold only in the flow. Held at 0 in func, it switches only in shift, where sign-off times setup and hold at the 10 ns period, so setup at 900 ps would only draw repair to the scan enable tree.
    set_false_path -setup -from [get_ports scan_en]
}
