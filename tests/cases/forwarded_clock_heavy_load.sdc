# The chip hangs 200 fF on the forwarded core clock instead of the 10 fF of the port limits.
set_load 200 [get_ports core_clk]
