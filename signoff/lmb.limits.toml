# lmb.limits.toml: Leafhopper-LMB limits from the specification

kind  = "block"
kit   = "asap7"
cells = 100000          # ceiling: twice the planned 50,000 instances

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------
[limits]
ir_drop_pct = 3         # per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Macro power for IR analysis (estimates in the specification)
[power.macro_mw]
fakeram_256x128    = 5.0
fakeram7_64x256    = 4.0
fakeregfile_128x64 = 3.0

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name      = ["core_clk"]
modes     = ["func"]
period_ns = 1.0

[[timing.clock]]
name      = ["dfi_clk"]
modes     = ["func"]
period_ns = 1.0

[[timing.clock]]
name      = ["cfg_clk"]
modes     = ["func"]
period_ns = 2.0

[[timing.clock]]
name      = ["scan_clk"]
modes     = ["shift"]
period_ns = 10.0

# ---------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the port registers
# ---------------------------------------------------------------------------
[[timing.port]]
name      = ["link_rx_*", "link_tx_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = ["dfi0_*", "dfi1_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
load_ff   = 10.0

# Scan shift: every port against scan_clk
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["scan_*"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------
[[goal]]
figure = "bench_read_cycles_per_codeword"
max    = 6.0

[[goal]]
figure = "bench_write_cycles_per_codeword"
max    = 6.0

[[goal]]
figure = "bench_read_latency_cycles"
max    = 15

# Outline fixed at RTL freeze: 371.52 x 94.50 um die, 4:1 at 52% starting
# utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min    = 35100
max    = 35110
