kind = "block"
kit = "ihp-sg13g2"
# Twice the planned size of about 24,800 cells
cells = 49600

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 9.433

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 9.433
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_peak_msps"
min = 848.0

[[goal]]
figure = "bench_frame_msps"
min = 520.0

# Outline from 53% starting utilization with sixteen 512x32 macros, about 5.5 mm2
[[goal]]
figure = "die_area_um2"
max = 5600000

# The workload's power at the typical corner without the SRAMs, at most 1.94 mW above the
# low-power layout's 26.06 mW; the SRAMs are counted from the workload's accesses
[[goal]]
figure = "power_without_macros_mw"
value = "power_mw - macro_power_mw"
max = 28.0
