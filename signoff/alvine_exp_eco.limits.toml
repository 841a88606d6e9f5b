# Alvine-EXP I/O ECO revision: the port budgets of the top's revised floorplan. Included ahead of
# the specification's limits, so that these entries bind the ports that they name.
kind = "block"
kit = "asap7"

# Register-file inputs get 500 ps; rf_ready keeps 400 ps
[[timing.port]]
name = ["rf_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.4]

# AXI4 outputs get 500 ps; the ready and response inputs keep 400 ps
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
