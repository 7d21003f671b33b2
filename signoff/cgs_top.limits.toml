# Ouzel-CGS top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 58000                    # twice the top's estimate of 29,000

[limits]
ir_drop_pct = 2.25               # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952                # fabric clock, 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                 # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

# Event interface, both directions
[[timing.port]]
name = "ev*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

# Grant interface, both directions
[[timing.port]]
name = "gnt*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

# Every port in scan shift, half the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Grant latency from demand acceptance, per bank, in clock cycles
[[goal]]
figure = "bench_max_grant_latency_bank0"
max = 14
[[goal]]
figure = "bench_max_grant_latency_bank1"
max = 14
[[goal]]
figure = "bench_max_grant_latency_bank2"
max = 14
[[goal]]
figure = "bench_max_grant_latency_bank3"
max = 14
[[goal]]
figure = "bench_max_grant_latency_bank4"
max = 14
[[goal]]
figure = "bench_max_grant_latency_bank5"
max = 14
[[goal]]
figure = "bench_max_grant_latency_bank6"
max = 14
[[goal]]
figure = "bench_max_grant_latency_bank7"
max = 14

# Grant latency of a demand to an idle port with free credit, in clock
# cycles, worst over every bank: under the uniform workload, and with an
# event on every input in the demand's cycle, bound for its lane or bank
[[goal]]
figure = "bench_max_idle_port_latency_under_load"
max = 14
[[goal]]
figure = "bench_max_idle_port_latency_burst"
max = 14

# Incast: eight demands in one cycle to one idle port with room in its pool
# for a first grant of each, of any size up to the largest demand, with a
# forced scrub and a forced pick waiting in the lane, worst over every bank
[[goal]]
figure = "bench_max_idle_port_latency_incast"
max = 14

# Sustained rates under the uniform workload, per 1,000 cycles
[[goal]]
figure = "bench_events_per_kcycle"
min = 7900
[[goal]]
figure = "bench_grants_per_kcycle"
min = 5900

# Outline at RTL freeze: 375.84 x 449.28 um die around eight banks
[[goal]]
figure = "die_area_um2"
max = 168858
