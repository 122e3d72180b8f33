# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and gets the functional clock with
# scan_en and bist_mode free, so that placement and repair also see the shift and BIST paths, and the
# clock gates' test pins.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set sdc_mode $::env(SIGNOFF_MODE)
}

# CLOCK
# The partition has one clock port. The top's clock mux puts scan_clk on it in shift mode.
if {$sdc_mode eq "shift"} {
    set clock scan_clk
    set period 40.0
} else {
    set clock clk_core
    set period 6.666
}
create_clock -name $clock -period $period [get_ports clk_core]

set_clock_uncertainty -setup 0.2 [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]

# TEST CONTROLS
# The partition's clock gates open on scan_en. test_mode is not read inside the partition and gets an
# ordinary port budget below.
switch $sdc_mode {
    func {
        # No memory test runs in functional operation.
        set_case_analysis 0 [get_ports bist_mode]
        # Scan flops load their functional data and the clock gates follow their enables.
        set_case_analysis 0 [get_ports scan_en]
    }
    mbist {
        # The memory test is selected before the core reset is released and held.
        set_case_analysis 1 [get_ports bist_mode]
        # Scan flops load their functional data and the clock gates follow their enables.
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # No memory test runs during scan.
        set_case_analysis 0 [get_ports bist_mode]
        # The tester holds the core reset inactive while it shifts, and the top passes it straight through.
        set_case_analysis 1 [get_ports rst_n]
    }
    flow {}
    default {
        error "unknown SIGNOFF_MODE $sdc_mode"
    }
}

# DRIVERS AND LOADS
# Timing views are written without driving cells, because write_timing_model would add the clock port's
# driver to every arc.
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# PORT BUDGETS
# Every partition port is registered on both sides. The top's side of a path is its flop, the route
# along the spine to the partition edge and, for the halo, the switch that crosses the spine centre.
# We give that side 40% of the period (2.67 ns at 6.666 ns), which leaves 4.0 ns inside the partition,
# 3.8 ns after uncertainty, for the port buffer and the route to the first flop, and the same on the way
# out. At 40 ns in shift mode the same share leaves the tester 16 ns.
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival $clock]
set outside [expr {0.4 * $period}]

proc port_budget {reference inputs outputs max} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $max $inputs
        set_input_delay {*}$reference -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $max $outputs
        set_output_delay {*}$reference -min 0.0 $outputs
    }
}

# Reset, released synchronously by the top
if {$sdc_mode ne "shift"} {
    port_budget $reference [get_ports rst_n] {} $outside
}

# Ingress
port_budget $reference [get_ports {ing_valid ing_data* ing_last ing_abort}] [get_ports ing_ready] $outside

# Egress
port_budget $reference [get_ports egr_ready] [get_ports {egr_valid egr_data* egr_last}] $outside

# Halo
port_budget $reference [get_ports {halo_in_data* halo_in_valid}] [get_ports {halo_out_data* halo_out_valid}] $outside

# Sequence
port_budget $reference [get_ports seq_start] [get_ports {seq_room seq_changed seq_done}] $outside

# Configuration
port_budget $reference [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}] \
    [get_ports {cfg_ready cfg_rvalid cfg_rdata*}] $outside

# Scan and BIST
if {$sdc_mode in {shift flow}} {
    port_budget $reference [get_ports {test_mode scan_in* scan_en}] [get_ports {scan_out* bist_done bist_fail}] $outside
} else {
    port_budget $reference [get_ports {test_mode scan_in*}] [get_ports {scan_out* bist_done bist_fail}] $outside
}

# STATIC INPUTS
# part_id is tied at the top and never changes. It gets an input delay only so that its paths are
# timed at all. The delay is on the clock itself and not at the mean arrival, because the bound below
# ignores clock latency and would otherwise be charged the whole insertion delay of the tree.
set_input_delay -clock $clock 0.0 [get_ports part_id*]
# One period bounds it like an asynchronous input.
set_max_delay -ignore_clock_latency $period -from [get_ports part_id*]
# Hold on a tied input would only add buffers.
set_false_path -hold -from [get_ports part_id*]

if {$sdc_mode eq "flow"} {
    set_input_delay -clock $clock 0.0 [get_ports bist_mode]
    # bist_mode is set before the core reset is released and held, so it gets the same bound as part_id.
    set_max_delay -ignore_clock_latency $period -from [get_ports bist_mode]
    # Hold on a held input would only add buffers.
    set_false_path -hold -from [get_ports bist_mode]
}
