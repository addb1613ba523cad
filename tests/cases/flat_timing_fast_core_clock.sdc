# The core clock with 300 ps more setup uncertainty, as if it ran at about 1.1 GHz, which no
# slice or top path meets.
set_clock_uncertainty -setup 335 [get_clocks clk_core]
