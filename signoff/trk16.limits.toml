# Jostaberry-TRK 16-channel derivative (four correlator lanes) limits, from the
# customer's implementation specification
kind = "block"
kit = "ihp-sg13g2"

# planned size with four lanes: about 32,000 placed cells, held here at twice that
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

# throughput, from the testbench's workload run: four channel slots a lane and
# four lanes, the 16 bursts at once that the specification gives for four lanes
[[goal]]
figure = "bench_bursts_tracked"
min = 16

[[goal]]
figure = "bench_loop_update_cycles"
max = 28

# outline: a 1.5:1 die around a core at 52% starting utilization (standard cells
# as scan-inserted at first placement, spares included, plus the nine macros)
# with 25 um margins. A fourth lane adds about 150,000 um2 of placed cells to the
# 991,992 um2 of the three-lane base, which gives about 3.35 mm2; held here with
# 3% for that estimate
[[goal]]
figure = "die_area_um2"
max = 3450000

# power on the testbench's workload run at the typical corner, recorded with no
# bar: the specification sets none
[power]
workload = "test=workload"
mode = "func"
