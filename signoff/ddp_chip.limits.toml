kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6   # 2% of the supply at 1.25 times the peak workload's power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CORE CLOCK AND ITS DIVIDED CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_half", "rpt_clk"]
modes = ["func", "bist"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_half", "rpt_clk"]
modes = ["shift", "capture"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_half_q"]
modes = ["func", "bist"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = ["clk_half_q"]
modes = ["shift", "capture"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]
optional = true

# ASYNCHRONOUS INPUT CLOCKS
[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# ADC BUS
[[timing.port]]
name = ["adc_data*", "adc_frame"]
modes = ["func", "bist"]
input_ns = [1.0, 4.0]
against = "pin"

# REPORT PORT
[[timing.port]]
name = ["rpt_data*", "rpt_valid"]
modes = ["func", "bist"]
output_ns = [-1.0, 7.0]
against = "pin"

[[timing.port]]
name = ["rpt_*"]
load_ff = 10000

# SPI
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 22.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 25.0]
against = "pin"

# THROUGHPUT
[[goal]]
figure = "bench_sample_rate_msps"
min = 50.0

# OUTLINE AT RTL FREEZE
# Die 2,930 um square around a 2,220 um core: 52% utilization of the frozen RTL's routed cells and banks.
[[goal]]
figure = "die_area_um2"
min = 8576000.0
max = 8594000.0
