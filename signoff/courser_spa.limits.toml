# Courser-SPA: the specification's limits for the flat block

kind = "block"
kit = "asap7"
cells = 100000                       # twice the estimate of about 50,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"                     # M8 and M9 carry power
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x256 = 3.5
fakeram_256x64 = 2.0
fakeregfile_64x64 = 1.0

[timing]
max_delay_ns = 0.7                   # Gray pointer buses, and every other crossing

# functional clocks: setup uncertainty is 3% of each period, hold 8 ps

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.02667]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 0.9997                   # 1.0 GHz + 300 ppm
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["model_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.24]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.30]

# scan shift: every domain on the one 100 MHz scan clock

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.30]

# functional port budgets

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.06, 0.40]              # data valid after rx_clk[n] at the pin
against = "pin"

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [-0.03, 0.35]            # 350 ps output delay, 30 ps hold, at the tx_clk pin
against = "pin"

[[timing.port]]
name = ["model_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["trace_in*"]
modes = ["func"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = ["trace_out*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports are static in func mode; where they are timed, the tester's budget stands

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan shift: the tester's budget is half the scan period

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port, every mode

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_model_beats_per_kcycle"
min = 1000

# outline fixed at RTL freeze: die 198.18 x 239.76 um (47,515.6368 um2) at 52% starting utilization

[[goal]]
figure = "die_area_um2"
min = 47515.6
max = 47515.7
