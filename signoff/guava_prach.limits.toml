# Guava-PRACH: the specification's sign-off limits for the flat macro guava_prach.
# Modes: func (functional) and shift (scan shift at 100 MHz, scan_en = 1).
kind = "block"
kit = "asap7"                      # corners: SS 0.63 V 100 C (setup), TT, FF (hold)
cells = 91000                      # planned size, corrected from 50,000 at the first synthesis (91,294 at NPEAK = 2)

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # supply mesh on M8 and M9

# Memory power for the static drop and the power figure. The check adds macro_mw to each
# memory's own Liberty power at the workload and takes no value of zero. That Liberty power
# is 2.99 to 3.01 mW for a single-port and 5.85 mW for a two-port memory on the routed
# layout, so 0.02 mW brings every single-port memory to at least the specification's
# assumed 3 mW, and every two-port memory is already above its assumed 2 mW.
[power]
macro_mw.fakeram_256x128 = 0.02    # single-port, assumed 3 mW
macro_mw.fakeram_256x64 = 0.02     # single-port, assumed 3 mW
macro_mw.fakeregfile_128x64 = 0.02 # two-port, assumed 2 mW
macro_mw.fakeregfile_64x64 = 0.02  # two-port, assumed 2 mW

# Clocks. [hold, setup] uncertainty in ns.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941                  # 1.0625 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0                    # 250 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Port budgets, [min, max] in ns, counted from the mean clock arrival.
[[timing.port]]
name = "s_axis_tone_*"             # tone stream, west; the front end abuts
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "m_axis_detection_*"        # detections, east; the DSP cluster is across the die
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "cfg_*"                     # register port, south, on cfg_clk
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"                         # any other port in functional mode (clocks, resets, scan)
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"                         # every port in scan shift
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput: a full occasion (ingest, two neighbor root pairs, our own pair) at NPEAK = 2.
[[goal]]
figure = "bench_occasion_cycles"   # from the workload run's line 'FIGURE occasion_cycles N'
max = 70000

# Outline, fixed at RTL freeze: die 269.622 x 170.640 um (1.58:1), 56% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 46009
