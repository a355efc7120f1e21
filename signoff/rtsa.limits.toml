# rtsa: top level of the real-time spectrum and persistence engine (L outline, eight band_engine instances)
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

# band inputs, west edge
[[timing.port]]
name = "band*"
modes = ["func"]
input_ns = [0.0, 0.380]

# trigger gate and frame strobe, notch edges
[[timing.port]]
name = "trig_gate"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "frame_strobe"
modes = ["func"]
input_ns = [0.0, 0.330]

# spectrogram lines to the memory controller, east edge
[[timing.port]]
name = "sgram_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# persistence readout to the display processor, south edge
[[timing.port]]
name = "pers_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# AHB-Lite register port, south edge, fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[routing]
top_layer = "M7"

# The SRAMs lie inside band_engine, whose limits give their powers; each copy of
# the partition counts at the top with its own sign-off run's power.

[[goal]]
figure = "bench_spectrum_cycles"
max = 256
