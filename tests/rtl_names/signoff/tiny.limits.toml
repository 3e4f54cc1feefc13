kind = "block"
kit = "ihp-sg13g2"
cells = 300

[[timing.clock]]
name = "clk"
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10
