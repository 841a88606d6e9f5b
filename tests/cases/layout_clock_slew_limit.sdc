# Functional constraints with a clock-path slew limit, which the layout checks do not measure
source constraints/alvine_exp.func.sdc
set_max_transition -clock_path 60 [get_clocks clk]
