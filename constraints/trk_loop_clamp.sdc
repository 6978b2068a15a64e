# ----------------------------------------------------------------------------
# trk_loop_clamp.sdc : delay budget of the rate clamp synthesized alone
# ----------------------------------------------------------------------------

# ============================================================================
# clk_core, virtual
# ============================================================================
create_clock -name clk_core -period 7.142
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]

# ============================================================================
# rate_sum and k in, rate_new's D pin out
# ============================================================================
# The clamp gets 2.5 ns of the period. The rest is the clock to output of
# rate_sum and job_clamp with the wires into the loop-state channel, and the
# load multiplexer and setup of rate_new.
set_input_delay  2.0 -clock clk_core [all_inputs]
set_output_delay 2.4 -clock clk_core [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
