# the core clock arrives 10 ps later at its source, so every register sees it later
set_clock_latency -source 10 [get_clocks clk]
puts "clock source late: 10 ps"
