# Scan shift mode constraints of kvs

# Units are ps and fF, as in the kit's Liberty

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan enable and test mode on for the whole shift
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# Scan chains 0 to 15 on clk, 30% of the shift period outside
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 3000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Scan chain 16 on pclk
set_input_delay {*}$apb_outside -max 3000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max 3000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

# Functional ports of clk, held by the tester during shift
set core_inputs [get_ports {rreq_valid rreq_seq[*] rreq_token[*] rreq_count[*] wr_valid wr_op wr_seq[*] wr_page[*] wr_last wr_data[*]}]
set core_outputs [get_ports {rreq_credit wr_ready rdat_valid rdat_last rdat_error rdat_data[*]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB interface and interrupt
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb_outside -max 3000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 3000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets
# An asynchronous reset has no clock edge of its own, so its bound counts from the clock's source edge,
# without the latency of the tree.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# In test mode rst_n and presetn pass the synchronizers and reach the synchronous resets directly. The tester
# holds them across shift, so a bound of one shift period is enough.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n presetn}]
# The reset inputs are not clocked by the tester's shift clocks, so they have no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock domain crossings
# No chain mixes clocks, and the functional crossings are synchronized as in the functional mode. Each crossing
# is bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
# Hold between asynchronous clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same bound applies from the APB side to the core.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
