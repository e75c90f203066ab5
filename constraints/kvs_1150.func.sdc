# Functional mode constraints of kvs, 1.15 GHz grade

# Units are ps and fF, as in the kit's Liberty

# Clocks
create_clock -name clk -period 869 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan and test mode off, as in normal operation
set_case_analysis 0 [get_ports {scan_en test_mode}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM model has a typical view only, so it is derated by 10% where it is seen. At the top the
# partition stands as its own timing view and the SRAM appears only in flat timing.
set sram_cells [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram_cells]} {
    set_timing_derate -cell_delay -early 0.90 $sram_cells
    set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# Drivers and loads of every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the spine's registers
# Flat timing across both levels names the spine register nearest that mean in spine_clock_reference, because
# the partitions' registers would otherwise join the mean.
source /opt/signoff/sdc.tcl
if {[info exists spine_clock_reference]} {
  set core_outside [list -clock clk -reference_pin [get_pins $spine_clock_reference]]
} else {
  set core_outside [at_mean_arrival clk]
}
set apb_outside [at_mean_arrival pclk]

# Read request interface
set read_request [get_ports {rreq_valid rreq_seq[*] rreq_token[*] rreq_count[*]}]
set_input_delay {*}$core_outside -max 348 $read_request
set_input_delay {*}$core_outside -min 0 $read_request
set_output_delay {*}$core_outside -max 391 [get_ports rreq_credit]
set_output_delay {*}$core_outside -min 0 [get_ports rreq_credit]

# Append and fill interface
set write_beat [get_ports {wr_valid wr_op wr_seq[*] wr_page[*] wr_last wr_data[*]}]
set_input_delay {*}$core_outside -max 435 $write_beat
set_input_delay {*}$core_outside -min 0 $write_beat
set_output_delay {*}$core_outside -max 435 [get_ports wr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports wr_ready]

# Read data interface
set read_data [get_ports {rdat_valid rdat_last rdat_error rdat_data[*]}]
set_output_delay {*}$core_outside -max 565 $read_data
set_output_delay {*}$core_outside -min 0 $read_data

# APB interface and interrupt, 30% of the pclk period outside
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb_outside -max 3000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 3000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports, quiet in this mode but timed like the functional ports of their clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 261 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 261 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 3000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max 3000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

# Resets
# An asynchronous reset has no clock edge of its own, so its bound counts from the clock's source edge,
# without the latency of the tree.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# rst_n and presetn are asserted asynchronously at the reset synchronizers and at the gates of wr_ready and
# pready. Each assertion must reach every such pin within one period of its own clock.
set_max_delay -ignore_clock_latency 869 -from [get_ports rst_n]
# The same bound for the APB reset, in pclk periods.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
# Release is timed inside the synchronizers, so an asynchronous reset input has no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock domain crossings
# The APB bridge holds its data until the other side has synchronized the request, and the error bits are
# sticky levels through two-flop synchronizers. Each crossing is bounded to the shorter period, so held data
# settles before the synchronized control can see it.
set_max_delay -ignore_clock_latency 869 -from [get_clocks clk] -to [get_clocks pclk]
# Hold between asynchronous clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same bound applies from the APB side to the core.
set_max_delay -ignore_clock_latency 869 -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
