# FORWARDED CORE CLOCK PIN
# West edge on M4, two tracks above axi_clk, so that the tracks on either side stay empty.
set core_clk_pin_layer M4
set core_clk_pin_y 141.900     ;# um
set core_clk_pin_buffer_x 2.0  ;# um
set core_clk_root_buffer BUFx8_ASAP7_75t_L
set core_clk_pin_buffer BUFx4_ASAP7_75t_L
set core_clk_clear_tracks 2    ;# tracks kept empty on either side of the pin
set core_clk_clear_length 0.5  ;# um from the edge

# REPAIR
# The chip's window takes 15 ps of hold from the ports. What is left is kept
# to the margin of the release's shift repair, so that the ECO adds buffers
# only where hold would be lost.
set eco_hold_margin 5          ;# ps

# PORT GATES
# The gates on the event inputs sit on paths that the chip's window leaves
# with little slack, so they are of the fastest flavour.
set port_gate_cell AND2x2_ASAP7_75t_SL
set port_gate_inverted_cell OR2x2_ASAP7_75t_SL
set open_inverter_cell INVx3_ASAP7_75t_SL
# The open registers move to their output gates, away from the scan neighbour
# whose input they still drive, and their output opens the handshake outputs,
# whose paths to the pins are short. The smallest flop gave 137 ps there.
set open_register_cell SDFHx4_ASAP7_75t_SL

# CLOCK OF THE MOVED OPEN REGISTERS
# A register moved further than this from its leaf buffer gets a buffer of its
# own on that leaf. It is of the fastest flavour, so that the register's clock
# stays within the port registers' skew of the mean arrival.
set own_leaf_distance 40       ;# um
set own_leaf_buffer BUFx8_ASAP7_75t_SL
