# Jostaberry-TRK limits, from the customer's implementation specification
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
period_ns = 7.142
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

# outline, fixed at RTL freeze: a 1.5:1 die around a core at 52% starting
# utilization (standard cells as scan-inserted at first placement, plus the nine
# macros) with 25 um margins; about 2.93 mm2 for three lanes, held here with
# 2.4% for the estimate of the three-lane area
[[goal]]
figure = "die_area_um2"
max = 3000000

# power on the testbench's workload run at the typical corner, with the activity
# of the final netlist: 3% below the 52.65 mW of release 1.3, whose grid spare
# flops sit on gated clock trees that are balanced against them
[power]
workload = "test=workload"
mode = "func"

[[goal]]
figure = "power_mw"
max = 51.0

# placed cells of either revision, spares included: 5% below the 48,620 of
# release 1.3, which holds one tie cell for each constant SRAM pin and hold
# buffers on most shift-mode scan paths
[[goal]]
figure = "placed_cells"
max = 46000
