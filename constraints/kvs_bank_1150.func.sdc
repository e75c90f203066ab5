# Bank partition of the 1.15 GHz grade, functional mode

# Units are ps and fF, as in the cell libraries.
set clock_period 869

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Hold the scan enable low: the functional mode never shifts, and the clock gates then follow their enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the SRAM derate to 10%, because its model has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Outside shares of the period
# The read data and the write row and data give the spine more than 65%, because their wires cross the spine. The
# grade starts from the 1.06 GHz shares, and its one revision, from the flat slack of each port group in run G8,
# moves 3% of the write row and data to the partition.
set request_share 0.65
set beat_control_share 0.65
set beat_data_share 0.69
set credit_share 0.65
set read_data_share 0.79
set other_share 0.65

# Port budgets count from the mean clock arrival, through one named register
# The register nearest the mean changes with hundredths of a ps of clock movement, and with it the clock
# reconvergence credit of every port path. The grade names the read data register that lay nearest the mean at SS
# in its first routed layout (run G1), and every delay takes up that register's distance from the mean, so that
# the budgets still count from the mean. With several corners loaded the distance is left at 0, which moves the
# budgets of the flow's tree and repair stages by a few ps.
set bank_clock_reference {rd_data\[402\]$_SDFF_PP0_/CLK}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set reference_offset 0.0
if {[llength $outside] > 2} {
  set reference_pin [get_pins $bank_clock_reference]
  if {[llength $reference_pin] != 1} { error "the reference register $bank_clock_reference is not one pin" }
  set outside [list -clock clk -reference_pin $reference_pin]
  if {![catch {mean_clock_arrival clk} mean_arrival]} {
    set reference_arrival [expr {([get_property $reference_pin arrival_min_rise] + \
      [get_property $reference_pin arrival_max_rise]) / 2}]
    set reference_offset [expr {$reference_arrival - $mean_arrival}]
  }
}

# Least outside delays in ps
# Inputs keep about half of the least delay that the spine gave them in the flat run, so that the partition needs
# fewer hold buffers. The read data get a negative least delay, because the spine captures them later than the
# partition launches them.
set request_min 25
set beat_min 35
set read_data_min -10

# Registered reset from the spine
set_input_delay {*}$outside -max [expr {$other_share * $clock_period - $reference_offset}] [get_ports rst_n]
set_input_delay {*}$outside -min [expr {-$reference_offset}] [get_ports rst_n]

# Read command
set read_command [get_ports {rc_valid rc_row[*]}]
set_input_delay {*}$outside -max [expr {$request_share * $clock_period - $reference_offset}] $read_command
set_input_delay {*}$outside -min [expr {$request_min - $reference_offset}] $read_command

# Write beat control
set beat_control [get_ports {wc_valid wc_half}]
set_input_delay {*}$outside -max [expr {$beat_control_share * $clock_period - $reference_offset}] $beat_control
set_input_delay {*}$outside -min [expr {$beat_min - $reference_offset}] $beat_control

# Write row and data
set beat_data [get_ports {wc_row[*] wc_data[*]}]
set_input_delay {*}$outside -max [expr {$beat_data_share * $clock_period - $reference_offset}] $beat_data
set_input_delay {*}$outside -min [expr {$beat_min - $reference_offset}] $beat_data

# Write credit return
set_output_delay {*}$outside -max [expr {$credit_share * $clock_period + $reference_offset}] [get_ports {wc_credit[*]}]
set_output_delay {*}$outside -min $reference_offset [get_ports {wc_credit[*]}]

# Read data
set read_data [get_ports {rd_valid rd_data[*]}]
set_output_delay {*}$outside -max [expr {$read_data_share * $clock_period + $reference_offset}] $read_data
set_output_delay {*}$outside -min [expr {$read_data_min + $reference_offset}] $read_data

# Scan chain ends
set_input_delay {*}$outside -max [expr {$other_share * $clock_period - $reference_offset}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min [expr {-$reference_offset}] [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$other_share * $clock_period + $reference_offset}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $reference_offset [get_ports {scan_out[*]}]
