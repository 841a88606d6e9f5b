# Crossings between clk and hclk

# The clocks are asynchronous. Every crossing enters a two-flop synchronizer or
# is a holding register that a synchronized handshake qualifies, and the
# earliest read of such a register comes two clk periods after its load. One clk
# period therefore bounds data and control paths alike.

# Core to fabric, bounded to one clk period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Fabric to core, bounded to one clk period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No hold check from core to fabric, the clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# No hold check from fabric to core, the clocks are asynchronous
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
