# ----------------------------------------------------------------------------
# trk_shift.sdc : scan shift constraints of trk_top
# ----------------------------------------------------------------------------

# ============================================================================
# clk_core, tester clock during shift
# ============================================================================
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.2  [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# ============================================================================
# hclk, tester clock during shift
# ============================================================================
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3  [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

# ============================================================================
# On-chip variation
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ============================================================================
# Test controls
# ============================================================================
# Shift mode holds the scan enable high for the whole shift, which opens every
# clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ============================================================================
# Port budgets, against the mean clock arrival at the registers
# ============================================================================
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set hclk_outside [at_mean_arrival hclk]

# West edge, sample bus from the decimator
set sample_ports [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay {*}$core_outside -max 2.5 $sample_ports
set_input_delay {*}$core_outside -min 0.0 $sample_ports

# East edge, receiver time count
set time_ports [get_ports {tk_time[*] tk_epoch}]
set_input_delay {*}$core_outside -max 3.6 $time_ports
set_input_delay {*}$core_outside -min 0.0 $time_ports

# North edge, AHB-Lite slave
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$hclk_outside -max 5.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_output_delay {*}$hclk_outside -max 5.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# South edge, scan access: seven chains on clk_core, the last on hclk
set core_scan_in  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max 10.0 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0  $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0  $core_scan_out

set_input_delay  {*}$hclk_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$hclk_outside -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0  [get_ports {scan_out[7]}]

# ============================================================================
# Asynchronous reset and clock-domain crossings
# ============================================================================
# The bound is one shift period, so a pointer or request settles within one tester cycle.
set crossing_bound 40.0

# The tester drives rst_core_n straight to the registers while test_mode bypasses the synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_core_n]
# Hold means nothing for an asynchronous assertion, and the tester holds the pin during shift.
set_false_path -hold -from [get_ports rst_core_n]

# The clocks stay asynchronous in shift, and the crossings keep their function-mode paths.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks hclk]
# The receiving synchronizer resolves the sample, so no hold relation exists across clk_core to hclk.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# The same crossings in the other direction, including hresetn into the core reset synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to [get_clocks clk_core]
# The receiving synchronizer resolves the sample, so no hold relation exists across hclk to clk_core.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
