# Jostaberry-TRK 160 MHz speed grade limits, from the customer's implementation
# specification: the twelve-channel block (three lanes) with clk_core at 160 MHz
# for a 40 MS/s decimator; ports, modes, outline and throughput as the 140 MHz
# block's, power at its energy per cycle, placed cells under the ceiling alone
kind = "block"
kit = "ihp-sg13g2"

# planned size: about 32,000 placed cells, held here at twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks in function mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# clocks in scan shift, 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# west edge, sample bus from the decimator
[[timing.port]]
name = ["smp_i", "smp_q", "smp_valid"]
modes = ["func", "shift"]
input_ns = [0.0, 2.5]

# north edge, AHB-Lite slave and interrupt
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp", "irq"]
modes = ["func", "shift"]
output_ns = [0.0, 5.0]

# east edge, receiver time count
[[timing.port]]
name = ["tk_time", "tk_epoch"]
modes = ["func", "shift"]
input_ns = [0.0, 3.6]

# scan access
[[timing.port]]
name = ["scan_in", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_pct = [0.0, 25.0]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# throughput, from the testbench's workload run: four channel slots a lane,
# and LANES = 3, the lane count whose placed size lies nearest 32,000 cells
[[goal]]
figure = "bench_bursts_tracked"
min = 12

[[goal]]
figure = "bench_loop_update_cycles"
max = 28

# outline: the die of the 140 MHz block (2,918,410 um2, 1.5:1, 25 um margins),
# with its pins and macro stacks, so that the grade takes the same place in the
# SoC floorplan
[[goal]]
figure = "die_area_um2"
max = 3000000

# power on the testbench's workload run at the typical corner, with the activity
# of the final netlist at the 6.25 ns period: the 140 MHz block's 51.0 mW at the
# same energy per cycle (51.0 x 160 / 140)
[power]
workload = "test=workload"
mode = "func"

[[goal]]
figure = "power_mw"
max = 58.3
