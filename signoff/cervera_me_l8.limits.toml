# Sign-off limits of the eight-lane Cervera-ME (cervera_me_l8), from the specification's targets
kind = "block"
kit = "asap7"
cells = 50000                  # planned size: about 50,000 cells at 8 lanes

[limits]
ir_drop_pct = 2                # static drop on each rail

# The slow corner is the aged view that the build derives from the kit's SS
# libraries; the project's configuration gives its Liberty files.
[[corner]]
name = "SS_aged"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[routing]
top_layer = "M7"               # M8 and M9 carry power

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_64x256 = 6.0

[timing]
max_slew_ns = 0.120            # data nets; clock nets are held to 60 ps by the SDC
max_delay_ns = 0.740           # bound on each crossing and asynchronous input

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407             # 1.35 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fill_clk"
modes = ["func"]
period_ns = 1.25               # 800 MHz
uncertainty_ns = [0.040, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fill_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.040, 0.040]

# The frame-store reader is across the die. The first matching entry binds,
# so the fill port comes before the rest.
[[timing.port]]
name = "fill_t*"
modes = ["func", "shift"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.680]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Mode decision abuts the job and result ports.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_candidate_cycles"
max = 128                      # one candidate every 128 cycles at 8 lanes

[[goal]]
figure = "bench_latency_cycles"
max = 160                      # acceptance to result at 8 lanes, without backpressure

