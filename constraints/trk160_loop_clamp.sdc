# ----------------------------------------------------------------------------
# trk160_loop_clamp.sdc : delay budget of the rate clamp synthesized alone,
# 160 MHz grade
# ----------------------------------------------------------------------------

# ============================================================================
# clk_core, virtual
# ============================================================================
create_clock -name clk_core -period 6.25
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]

# ============================================================================
# rate_sum and k in, rate_new's D pin out
# ============================================================================
# The grade's base keeps 1.8 ns into rate_new for the clamp (design
# specification, section 11), so the clamp gets 1.5 ns of the period and the
# wires into and out of its block the rest. Synthesis then chooses the
# clamp's faster form; the block's budget of 2.5 ns at 7.142 ns gave a
# 13-cell chain that took 8.30 ns at 6.25 ns after layout (run record 031).
set_input_delay  2.1 -clock clk_core [all_inputs]
set_output_delay 2.45 -clock clk_core [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
