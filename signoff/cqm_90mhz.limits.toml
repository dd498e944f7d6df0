# Cell queue manager limits, 90 MHz speed grade
kind = "block"
kit = "sky130hd"

# Twice the planned 34,000 cells
cells = 68000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 11.111

# Functional mode clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# Hub buses: buffer write, buffer read, cell in, cell out
[[timing.port]]
name = ["bw_*", "br_*", "ci_*", "co_*"]
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

# Uplink scheduler
[[timing.port]]
name = ["sch_*"]
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [0.0, 6.1]

# AHB-Lite slave and its interrupt
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Each SRAM is taken at 4 mW at 82 MHz for IR drop, scaled here with its access rate
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.4
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.4

# Throughput in the sustained workload, one cell every seven cycles at 90 MHz
[[goal]]
figure = "bench_enqueue_mcells_per_s"
min = 12.8

[[goal]]
figure = "bench_dequeue_mcells_per_s"
min = 12.8

# Worst dequeue command to buffer read request in the workload
[[goal]]
figure = "bench_dequeue_to_read_cycles"
max = 5

# Outline of release 1.1, whose place in the chip the faster part takes
[[goal]]
figure = "die_area_um2"
max = 4982000
