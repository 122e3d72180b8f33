# MODE
# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and gets the functional clocks with
# scan_en and bist_mode free, so that placement and repair also see the shift and BIST paths.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set sdc_mode $::env(SIGNOFF_MODE)
}

# CLOCKS
set core_period 6.666
set reg_period 40.0
set scan_period 40.0

if {$sdc_mode eq "shift"} {
    create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
} else {
    create_clock -name clk_core -period $core_period [get_ports clk_core]
    create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
}

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
switch $sdc_mode {
    func {
        # Functional operation: both clock muxes pass the functional clocks.
        set_case_analysis 0 [get_ports test_mode]
        # The tester holds scan_clk low outside scan.
        set_case_analysis 0 [get_ports scan_clk]
        # No memory test runs in functional operation.
        set_case_analysis 0 [get_ports bist_mode]
        # Scan flops load their functional data.
        set_case_analysis 0 [get_ports scan_en]
    }
    mbist {
        # Memory test runs at speed on the functional clocks.
        set_case_analysis 0 [get_ports test_mode]
        # The tester holds scan_clk low outside scan.
        set_case_analysis 0 [get_ports scan_clk]
        # The memory test is selected before the core reset is released and held.
        set_case_analysis 1 [get_ports bist_mode]
        # Scan flops load their functional data.
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Both clock muxes pass scan_clk and the reset pins drive the registers directly.
        set_case_analysis 1 [get_ports test_mode]
        # The clock muxes shut out clk_core while scan_clk runs.
        set_case_analysis 0 [get_ports clk_core]
        # The clock muxes shut out clk_reg as well.
        set_case_analysis 0 [get_ports clk_reg]
        # No memory test runs during scan.
        set_case_analysis 0 [get_ports bist_mode]
        # The tester holds both resets inactive while it shifts.
        set_case_analysis 1 [get_ports rst_core_n]
        # Same as rst_core_n for the register domain.
        set_case_analysis 1 [get_ports rst_reg_n]
    }
    flow {
        # The flow builds the clock trees from the functional clocks.
        set_case_analysis 0 [get_ports test_mode]
        # scan_clk stays low outside scan.
        set_case_analysis 0 [get_ports scan_clk]
    }
    default {
        error "unknown SIGNOFF_MODE $sdc_mode"
    }
}

# PARTITION CONSTANTS
# Some halo bits never change, and the partition ties them, so its timing view has no arc for them and
# the halo switch registers that take them would be left unconstrained. Bits 6:0 of every 32-bit slot
# are 0, and in the sender's local number (bits 30:24) the upper bits that are equal over the range of
# cells of the slot's lane are fixed. Slot s carries lane s mod LANES, and the bus is 64 bits a lane.
set halo_bits [llength [get_pins u_part_nw/halo_out_data*]]
set lanes [expr {max(1, $halo_bits / 64)}]
set lane_cells [expr {96 / $lanes}]
set tied_low {}
set tied_high {}
foreach pin [get_pins u_part_*/halo_out_data*] {
    regexp {\[(\d+)\]$} [get_full_name $pin] -> bit
    set field [expr {$bit % 32}]
    set first [expr {($bit / 32 % $lanes) * $lane_cells}]
    set last [expr {$first + $lane_cells - 1}]
    if {$field < 7} {
        lappend tied_low $pin
    } elseif {$field >= 24 && $field <= 30 && ($first >> ($field - 24)) == ($last >> ($field - 24))} {
        if {($first >> ($field - 24)) & 1} {
            lappend tied_high $pin
        } else {
            lappend tied_low $pin
        }
    }
}
if {[llength $tied_low]} {
    # Halo bits that the partitions tie to 0 hold 0 in every mode.
    set_case_analysis 0 $tied_low
}
if {[llength $tied_high]} {
    # Halo bits that the partitions tie to 1 hold 1 in every mode.
    set_case_analysis 1 $tied_high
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
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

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

set test_inputs [get_ports {scan_in* scan_en}]
set test_outputs [get_ports {scan_out* bist_done bist_fail}]

# The top's ECO also sets the shift mode's budgets, once it has made scan_clk the clock of both trees.
proc shift_port_budgets {period} {
    # Every register runs on scan_clk. The tester gets 40% of its period on each side.
    set scan [at_mean_arrival scan_clk]
    port_budget $scan [get_ports {evt_tdata* evt_tvalid evt_tlast clu_tready spi_cs_n spi_mosi}] \
        [get_ports {evt_tready clu_tdata* clu_tvalid clu_tlast spi_miso}] [expr {0.4 * $period}]
    port_budget $scan [get_ports {scan_in* scan_en}] [get_ports {scan_out* bist_done bist_fail}] \
        [expr {0.4 * $period}]
}

if {$sdc_mode eq "shift"} {
    shift_port_budgets $scan_period
} else {
    set core [at_mean_arrival clk_core]
    set reg [at_mean_arrival clk_reg]

    # Event stream
    port_budget $core [get_ports {evt_tdata* evt_tvalid evt_tlast}] [get_ports evt_tready] 3.0

    # Cluster stream
    port_budget $core [get_ports clu_tready] [get_ports {clu_tdata* clu_tvalid clu_tlast}] 3.3

    # SPI target
    port_budget $reg [get_ports {spi_cs_n spi_mosi}] [get_ports spi_miso] 16.0

    # Scan and BIST ports are read by the tester and get 40% of the core period. In the flow scan_en
    # is timed too, and bist_mode is bounded like a static input.
    if {$sdc_mode eq "flow"} {
        port_budget $core $test_inputs $test_outputs [expr {0.4 * $core_period}]
        set_input_delay -clock clk_core 0.0 [get_ports bist_mode]
        # bist_mode is set before the core reset is released and held, so one core period bounds it.
        set_max_delay -ignore_clock_latency $core_period -from [get_ports bist_mode]
        # Hold on a held input would only add buffers.
        set_false_path -hold -from [get_ports bist_mode]
        # scan_en is timed here on clk_core, so its paths into the clk_reg flops would take the
        # crossing's bound of one core period with the whole tree charged to them. They are
        # shift paths on the 40 ns scan clock, which the shift mode times.
        set_false_path -from [get_ports scan_en] -to [get_clocks clk_reg]
        # scan_en switches only between shift and capture at the 40 ns scan clock, so its buffer
        # tree across the die may take two core periods here, with hold kept at the same edge.
        set_multicycle_path -setup 2 -from [get_ports scan_en]
        set_multicycle_path -hold 1 -from [get_ports scan_en]
    } else {
        port_budget $core [get_ports scan_in*] $test_outputs [expr {0.4 * $core_period}]
    }

    # RESETS
    # The reset inputs get an input delay only so that their paths are timed at all. The delay is on
    # the clock itself and not at the mean arrival, because the bounds below ignore clock latency and
    # would otherwise be charged the whole insertion delay of the tree.
    set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
    set_input_delay -clock clk_reg 0.0 [get_ports rst_reg_n]
    # rst_core_n asserts asynchronously and is released through a synchroniser on clk_core, so one
    # core period bounds its route to the synchroniser.
    set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
    # Removal does not apply to a reset that is released on the far side of a synchroniser.
    set_false_path -hold -from [get_ports rst_core_n]
    # rst_reg_n is released through a synchroniser on clk_reg, so one register period bounds it.
    set_max_delay -ignore_clock_latency $reg_period -from [get_ports rst_reg_n]
    # Removal does not apply, as for rst_core_n.
    set_false_path -hold -from [get_ports rst_reg_n]

    # CLOCK CROSSING
    # clk_reg and clk_core are asynchronous. The SPI crossing is a four-phase handshake whose address,
    # data and direction are held while the synchronised request crosses, so one core period bounds
    # the skew between the held bits and the request.
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
    if {$sdc_mode ne "flow"} {
        # Hold between the two asynchronous clocks is meaningless.
        set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
    }
    # The flow keeps that hold check at the common edge. In shift mode both sides run on scan_clk,
    # whose capture cycle times the crossing at one edge with the clk_reg tree much shorter than
    # the clk_core tree, and the flow's hold repair covers it this way.
    # The acknowledge and the held read data cross back under the same bound.
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
    # Hold between the two asynchronous clocks is meaningless.
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
}
