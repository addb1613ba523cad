include = "signoff/harq_top_eco1.limits.toml"
design = "eco/harq_top_eco1.json"
patience = 2

[vars]
layout = "build/eco1/layout/final"

[files]
synth = "build/eco1/synth/harq_top.v"
def = "$layout.def"
gds = "$layout.gds"

# FROZEN TOP
# The ECO keeps the routed top's placement, outline, pins and their order,
# and its clock tree. Only the forwarded clock's pin and branch, the new
# registers with their gates, and the buffers that their wires need are new.
[frozen]
start = "build/layout/harq_top/final.def"
keep = ["placement", "outline", "pins", "pin_order", "clock_tree"]
except = ["core_clk", "s_axi_araddr[0]", "u_clock_reset.u_forward_gate.u_icg", "u_clock_reset.relock_hold*",
          "u_clock_reset.forward_*", "u_clock_reset.u_forward_lock_sync*", "u_clock_reset.reset_pending*",
          "north_open*", "south_open*", "eco1_north_open_clock_buffer"]
reason = "core_clk is the new pin of the forwarded clock, which s_axi_araddr[0] now follows on the west edge instead of axi_clk; u_forward_gate is its clock gate at the root of the core tree; the registers are the new ones that open the ports and the gate, synchronize the lock and hold back the PLL reset; eco1_north_open_clock_buffer is the clock buffer of its own that north_open takes on its leaf, half way along the wire, since it moved to its output gates, over 100 um from the leaf's buffer"

# ECO TARGETS
# No cell of the routed top moves, changes size or goes. The bounds on what is added and
# routed again are the estimate of the ECO's run record (run E1), made from its
# list of edits and its trial sign-off before the whole run.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "nets_rerouted"
max = 200

# MODES
[[mode]]
name = "func"
sdc = ["constraints/harq_top_eco1.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harq_top_eco1.shift.sdc"]

# PORT BUDGETS
# The scan ports carry no data in functional operation and keep a nominal 200 ps outside
# there. In shift the tester changes every input 2 ns after the scan clock's edge, and the
# data inputs and outputs have half of the period outside. The board resets settle at 2 ns,
# since they also reach the port handshakes through the bypassed reset synchronizers.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["event_*", "ingress_*", "egress_*", "free_*", "s_axi_*", "scan_*", "ref_clk"]
modes = ["shift"]
input_ns = [2.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["rst_n", "axi_rst_n"]
modes = ["shift"]
input_ns = [2.0, 2.0]

# POWER
# Bumps of each rail stand on a 54 um grid, the VSS grid offset by half a pitch both ways. Each
# bump feeds the three M9 straps of its net under a 16 um pad. The first VDD bump sits at
# (31.28, 27) and the first VSS bump at (55.58, 54); the points follow the strap pitch of 5.4 um
# from the core origin, so they must be laid out again if the outline changes.
[power]
sources.VDD = [
  ["M9", 25.88, 27.0], ["M9", 31.28, 27.0], ["M9", 36.68, 27.0],
  ["M9", 79.88, 27.0], ["M9", 85.28, 27.0], ["M9", 90.68, 27.0],
  ["M9", 133.88, 27.0], ["M9", 139.28, 27.0], ["M9", 144.68, 27.0],
  ["M9", 187.88, 27.0], ["M9", 193.28, 27.0], ["M9", 198.68, 27.0],
  ["M9", 241.88, 27.0], ["M9", 247.28, 27.0], ["M9", 252.68, 27.0],
  ["M9", 295.88, 27.0], ["M9", 301.28, 27.0], ["M9", 306.68, 27.0],
  ["M9", 349.88, 27.0], ["M9", 355.28, 27.0], ["M9", 360.68, 27.0],
  ["M9", 403.88, 27.0], ["M9", 409.28, 27.0], ["M9", 414.68, 27.0],
  ["M9", 457.88, 27.0], ["M9", 463.28, 27.0], ["M9", 468.68, 27.0],
  ["M9", 511.88, 27.0], ["M9", 517.28, 27.0], ["M9", 522.68, 27.0],
  ["M9", 565.88, 27.0], ["M9", 571.28, 27.0], ["M9", 576.68, 27.0],
  ["M9", 619.88, 27.0], ["M9", 625.28, 27.0], ["M9", 630.68, 27.0],
  ["M9", 673.88, 27.0], ["M9", 679.28, 27.0], ["M9", 684.68, 27.0],
  ["M9", 727.88, 27.0], ["M9", 733.28, 27.0], ["M9", 738.68, 27.0],
  ["M9", 781.88, 27.0], ["M9", 787.28, 27.0], ["M9", 792.68, 27.0],
  ["M9", 25.88, 81.0], ["M9", 31.28, 81.0], ["M9", 36.68, 81.0],
  ["M9", 79.88, 81.0], ["M9", 85.28, 81.0], ["M9", 90.68, 81.0],
  ["M9", 133.88, 81.0], ["M9", 139.28, 81.0], ["M9", 144.68, 81.0],
  ["M9", 187.88, 81.0], ["M9", 193.28, 81.0], ["M9", 198.68, 81.0],
  ["M9", 241.88, 81.0], ["M9", 247.28, 81.0], ["M9", 252.68, 81.0],
  ["M9", 295.88, 81.0], ["M9", 301.28, 81.0], ["M9", 306.68, 81.0],
  ["M9", 349.88, 81.0], ["M9", 355.28, 81.0], ["M9", 360.68, 81.0],
  ["M9", 403.88, 81.0], ["M9", 409.28, 81.0], ["M9", 414.68, 81.0],
  ["M9", 457.88, 81.0], ["M9", 463.28, 81.0], ["M9", 468.68, 81.0],
  ["M9", 511.88, 81.0], ["M9", 517.28, 81.0], ["M9", 522.68, 81.0],
  ["M9", 565.88, 81.0], ["M9", 571.28, 81.0], ["M9", 576.68, 81.0],
  ["M9", 619.88, 81.0], ["M9", 625.28, 81.0], ["M9", 630.68, 81.0],
  ["M9", 673.88, 81.0], ["M9", 679.28, 81.0], ["M9", 684.68, 81.0],
  ["M9", 727.88, 81.0], ["M9", 733.28, 81.0], ["M9", 738.68, 81.0],
  ["M9", 781.88, 81.0], ["M9", 787.28, 81.0], ["M9", 792.68, 81.0],
  ["M9", 25.88, 135.0], ["M9", 31.28, 135.0], ["M9", 36.68, 135.0],
  ["M9", 79.88, 135.0], ["M9", 85.28, 135.0], ["M9", 90.68, 135.0],
  ["M9", 133.88, 135.0], ["M9", 139.28, 135.0], ["M9", 144.68, 135.0],
  ["M9", 187.88, 135.0], ["M9", 193.28, 135.0], ["M9", 198.68, 135.0],
  ["M9", 241.88, 135.0], ["M9", 247.28, 135.0], ["M9", 252.68, 135.0],
  ["M9", 295.88, 135.0], ["M9", 301.28, 135.0], ["M9", 306.68, 135.0],
  ["M9", 349.88, 135.0], ["M9", 355.28, 135.0], ["M9", 360.68, 135.0],
  ["M9", 403.88, 135.0], ["M9", 409.28, 135.0], ["M9", 414.68, 135.0],
  ["M9", 457.88, 135.0], ["M9", 463.28, 135.0], ["M9", 468.68, 135.0],
  ["M9", 511.88, 135.0], ["M9", 517.28, 135.0], ["M9", 522.68, 135.0],
  ["M9", 565.88, 135.0], ["M9", 571.28, 135.0], ["M9", 576.68, 135.0],
  ["M9", 619.88, 135.0], ["M9", 625.28, 135.0], ["M9", 630.68, 135.0],
  ["M9", 673.88, 135.0], ["M9", 679.28, 135.0], ["M9", 684.68, 135.0],
  ["M9", 727.88, 135.0], ["M9", 733.28, 135.0], ["M9", 738.68, 135.0],
  ["M9", 781.88, 135.0], ["M9", 787.28, 135.0], ["M9", 792.68, 135.0],
  ["M9", 25.88, 189.0], ["M9", 31.28, 189.0], ["M9", 36.68, 189.0],
  ["M9", 79.88, 189.0], ["M9", 85.28, 189.0], ["M9", 90.68, 189.0],
  ["M9", 133.88, 189.0], ["M9", 139.28, 189.0], ["M9", 144.68, 189.0],
  ["M9", 187.88, 189.0], ["M9", 193.28, 189.0], ["M9", 198.68, 189.0],
  ["M9", 241.88, 189.0], ["M9", 247.28, 189.0], ["M9", 252.68, 189.0],
  ["M9", 295.88, 189.0], ["M9", 301.28, 189.0], ["M9", 306.68, 189.0],
  ["M9", 349.88, 189.0], ["M9", 355.28, 189.0], ["M9", 360.68, 189.0],
  ["M9", 403.88, 189.0], ["M9", 409.28, 189.0], ["M9", 414.68, 189.0],
  ["M9", 457.88, 189.0], ["M9", 463.28, 189.0], ["M9", 468.68, 189.0],
  ["M9", 511.88, 189.0], ["M9", 517.28, 189.0], ["M9", 522.68, 189.0],
  ["M9", 565.88, 189.0], ["M9", 571.28, 189.0], ["M9", 576.68, 189.0],
  ["M9", 619.88, 189.0], ["M9", 625.28, 189.0], ["M9", 630.68, 189.0],
  ["M9", 673.88, 189.0], ["M9", 679.28, 189.0], ["M9", 684.68, 189.0],
  ["M9", 727.88, 189.0], ["M9", 733.28, 189.0], ["M9", 738.68, 189.0],
  ["M9", 781.88, 189.0], ["M9", 787.28, 189.0], ["M9", 792.68, 189.0],
  ["M9", 25.88, 243.0], ["M9", 31.28, 243.0], ["M9", 36.68, 243.0],
  ["M9", 79.88, 243.0], ["M9", 85.28, 243.0], ["M9", 90.68, 243.0],
  ["M9", 133.88, 243.0], ["M9", 139.28, 243.0], ["M9", 144.68, 243.0],
  ["M9", 187.88, 243.0], ["M9", 193.28, 243.0], ["M9", 198.68, 243.0],
  ["M9", 241.88, 243.0], ["M9", 247.28, 243.0], ["M9", 252.68, 243.0],
  ["M9", 295.88, 243.0], ["M9", 301.28, 243.0], ["M9", 306.68, 243.0],
  ["M9", 349.88, 243.0], ["M9", 355.28, 243.0], ["M9", 360.68, 243.0],
  ["M9", 403.88, 243.0], ["M9", 409.28, 243.0], ["M9", 414.68, 243.0],
  ["M9", 457.88, 243.0], ["M9", 463.28, 243.0], ["M9", 468.68, 243.0],
  ["M9", 511.88, 243.0], ["M9", 517.28, 243.0], ["M9", 522.68, 243.0],
  ["M9", 565.88, 243.0], ["M9", 571.28, 243.0], ["M9", 576.68, 243.0],
  ["M9", 619.88, 243.0], ["M9", 625.28, 243.0], ["M9", 630.68, 243.0],
  ["M9", 673.88, 243.0], ["M9", 679.28, 243.0], ["M9", 684.68, 243.0],
  ["M9", 727.88, 243.0], ["M9", 733.28, 243.0], ["M9", 738.68, 243.0],
  ["M9", 781.88, 243.0], ["M9", 787.28, 243.0], ["M9", 792.68, 243.0],
  ["M9", 25.88, 297.0], ["M9", 31.28, 297.0], ["M9", 36.68, 297.0],
  ["M9", 79.88, 297.0], ["M9", 85.28, 297.0], ["M9", 90.68, 297.0],
  ["M9", 133.88, 297.0], ["M9", 139.28, 297.0], ["M9", 144.68, 297.0],
  ["M9", 187.88, 297.0], ["M9", 193.28, 297.0], ["M9", 198.68, 297.0],
  ["M9", 241.88, 297.0], ["M9", 247.28, 297.0], ["M9", 252.68, 297.0],
  ["M9", 295.88, 297.0], ["M9", 301.28, 297.0], ["M9", 306.68, 297.0],
  ["M9", 349.88, 297.0], ["M9", 355.28, 297.0], ["M9", 360.68, 297.0],
  ["M9", 403.88, 297.0], ["M9", 409.28, 297.0], ["M9", 414.68, 297.0],
  ["M9", 457.88, 297.0], ["M9", 463.28, 297.0], ["M9", 468.68, 297.0],
  ["M9", 511.88, 297.0], ["M9", 517.28, 297.0], ["M9", 522.68, 297.0],
  ["M9", 565.88, 297.0], ["M9", 571.28, 297.0], ["M9", 576.68, 297.0],
  ["M9", 619.88, 297.0], ["M9", 625.28, 297.0], ["M9", 630.68, 297.0],
  ["M9", 673.88, 297.0], ["M9", 679.28, 297.0], ["M9", 684.68, 297.0],
  ["M9", 727.88, 297.0], ["M9", 733.28, 297.0], ["M9", 738.68, 297.0],
  ["M9", 781.88, 297.0], ["M9", 787.28, 297.0], ["M9", 792.68, 297.0],
]
sources.VSS = [
  ["M9", 50.18, 54.0], ["M9", 55.58, 54.0], ["M9", 60.98, 54.0],
  ["M9", 104.18, 54.0], ["M9", 109.58, 54.0], ["M9", 114.98, 54.0],
  ["M9", 158.18, 54.0], ["M9", 163.58, 54.0], ["M9", 168.98, 54.0],
  ["M9", 212.18, 54.0], ["M9", 217.58, 54.0], ["M9", 222.98, 54.0],
  ["M9", 266.18, 54.0], ["M9", 271.58, 54.0], ["M9", 276.98, 54.0],
  ["M9", 320.18, 54.0], ["M9", 325.58, 54.0], ["M9", 330.98, 54.0],
  ["M9", 374.18, 54.0], ["M9", 379.58, 54.0], ["M9", 384.98, 54.0],
  ["M9", 428.18, 54.0], ["M9", 433.58, 54.0], ["M9", 438.98, 54.0],
  ["M9", 482.18, 54.0], ["M9", 487.58, 54.0], ["M9", 492.98, 54.0],
  ["M9", 536.18, 54.0], ["M9", 541.58, 54.0], ["M9", 546.98, 54.0],
  ["M9", 590.18, 54.0], ["M9", 595.58, 54.0], ["M9", 600.98, 54.0],
  ["M9", 644.18, 54.0], ["M9", 649.58, 54.0], ["M9", 654.98, 54.0],
  ["M9", 698.18, 54.0], ["M9", 703.58, 54.0], ["M9", 708.98, 54.0],
  ["M9", 752.18, 54.0], ["M9", 757.58, 54.0], ["M9", 762.98, 54.0],
  ["M9", 806.18, 54.0], ["M9", 811.58, 54.0], ["M9", 816.98, 54.0],
  ["M9", 50.18, 108.0], ["M9", 55.58, 108.0], ["M9", 60.98, 108.0],
  ["M9", 104.18, 108.0], ["M9", 109.58, 108.0], ["M9", 114.98, 108.0],
  ["M9", 158.18, 108.0], ["M9", 163.58, 108.0], ["M9", 168.98, 108.0],
  ["M9", 212.18, 108.0], ["M9", 217.58, 108.0], ["M9", 222.98, 108.0],
  ["M9", 266.18, 108.0], ["M9", 271.58, 108.0], ["M9", 276.98, 108.0],
  ["M9", 320.18, 108.0], ["M9", 325.58, 108.0], ["M9", 330.98, 108.0],
  ["M9", 374.18, 108.0], ["M9", 379.58, 108.0], ["M9", 384.98, 108.0],
  ["M9", 428.18, 108.0], ["M9", 433.58, 108.0], ["M9", 438.98, 108.0],
  ["M9", 482.18, 108.0], ["M9", 487.58, 108.0], ["M9", 492.98, 108.0],
  ["M9", 536.18, 108.0], ["M9", 541.58, 108.0], ["M9", 546.98, 108.0],
  ["M9", 590.18, 108.0], ["M9", 595.58, 108.0], ["M9", 600.98, 108.0],
  ["M9", 644.18, 108.0], ["M9", 649.58, 108.0], ["M9", 654.98, 108.0],
  ["M9", 698.18, 108.0], ["M9", 703.58, 108.0], ["M9", 708.98, 108.0],
  ["M9", 752.18, 108.0], ["M9", 757.58, 108.0], ["M9", 762.98, 108.0],
  ["M9", 806.18, 108.0], ["M9", 811.58, 108.0], ["M9", 816.98, 108.0],
  ["M9", 50.18, 162.0], ["M9", 55.58, 162.0], ["M9", 60.98, 162.0],
  ["M9", 104.18, 162.0], ["M9", 109.58, 162.0], ["M9", 114.98, 162.0],
  ["M9", 158.18, 162.0], ["M9", 163.58, 162.0], ["M9", 168.98, 162.0],
  ["M9", 212.18, 162.0], ["M9", 217.58, 162.0], ["M9", 222.98, 162.0],
  ["M9", 266.18, 162.0], ["M9", 271.58, 162.0], ["M9", 276.98, 162.0],
  ["M9", 320.18, 162.0], ["M9", 325.58, 162.0], ["M9", 330.98, 162.0],
  ["M9", 374.18, 162.0], ["M9", 379.58, 162.0], ["M9", 384.98, 162.0],
  ["M9", 428.18, 162.0], ["M9", 433.58, 162.0], ["M9", 438.98, 162.0],
  ["M9", 482.18, 162.0], ["M9", 487.58, 162.0], ["M9", 492.98, 162.0],
  ["M9", 536.18, 162.0], ["M9", 541.58, 162.0], ["M9", 546.98, 162.0],
  ["M9", 590.18, 162.0], ["M9", 595.58, 162.0], ["M9", 600.98, 162.0],
  ["M9", 644.18, 162.0], ["M9", 649.58, 162.0], ["M9", 654.98, 162.0],
  ["M9", 698.18, 162.0], ["M9", 703.58, 162.0], ["M9", 708.98, 162.0],
  ["M9", 752.18, 162.0], ["M9", 757.58, 162.0], ["M9", 762.98, 162.0],
  ["M9", 806.18, 162.0], ["M9", 811.58, 162.0], ["M9", 816.98, 162.0],
  ["M9", 50.18, 216.0], ["M9", 55.58, 216.0], ["M9", 60.98, 216.0],
  ["M9", 104.18, 216.0], ["M9", 109.58, 216.0], ["M9", 114.98, 216.0],
  ["M9", 158.18, 216.0], ["M9", 163.58, 216.0], ["M9", 168.98, 216.0],
  ["M9", 212.18, 216.0], ["M9", 217.58, 216.0], ["M9", 222.98, 216.0],
  ["M9", 266.18, 216.0], ["M9", 271.58, 216.0], ["M9", 276.98, 216.0],
  ["M9", 320.18, 216.0], ["M9", 325.58, 216.0], ["M9", 330.98, 216.0],
  ["M9", 374.18, 216.0], ["M9", 379.58, 216.0], ["M9", 384.98, 216.0],
  ["M9", 428.18, 216.0], ["M9", 433.58, 216.0], ["M9", 438.98, 216.0],
  ["M9", 482.18, 216.0], ["M9", 487.58, 216.0], ["M9", 492.98, 216.0],
  ["M9", 536.18, 216.0], ["M9", 541.58, 216.0], ["M9", 546.98, 216.0],
  ["M9", 590.18, 216.0], ["M9", 595.58, 216.0], ["M9", 600.98, 216.0],
  ["M9", 644.18, 216.0], ["M9", 649.58, 216.0], ["M9", 654.98, 216.0],
  ["M9", 698.18, 216.0], ["M9", 703.58, 216.0], ["M9", 708.98, 216.0],
  ["M9", 752.18, 216.0], ["M9", 757.58, 216.0], ["M9", 762.98, 216.0],
  ["M9", 806.18, 216.0], ["M9", 811.58, 216.0], ["M9", 816.98, 216.0],
  ["M9", 50.18, 270.0], ["M9", 55.58, 270.0], ["M9", 60.98, 270.0],
  ["M9", 104.18, 270.0], ["M9", 109.58, 270.0], ["M9", 114.98, 270.0],
  ["M9", 158.18, 270.0], ["M9", 163.58, 270.0], ["M9", 168.98, 270.0],
  ["M9", 212.18, 270.0], ["M9", 217.58, 270.0], ["M9", 222.98, 270.0],
  ["M9", 266.18, 270.0], ["M9", 271.58, 270.0], ["M9", 276.98, 270.0],
  ["M9", 320.18, 270.0], ["M9", 325.58, 270.0], ["M9", 330.98, 270.0],
  ["M9", 374.18, 270.0], ["M9", 379.58, 270.0], ["M9", 384.98, 270.0],
  ["M9", 428.18, 270.0], ["M9", 433.58, 270.0], ["M9", 438.98, 270.0],
  ["M9", 482.18, 270.0], ["M9", 487.58, 270.0], ["M9", 492.98, 270.0],
  ["M9", 536.18, 270.0], ["M9", 541.58, 270.0], ["M9", 546.98, 270.0],
  ["M9", 590.18, 270.0], ["M9", 595.58, 270.0], ["M9", 600.98, 270.0],
  ["M9", 644.18, 270.0], ["M9", 649.58, 270.0], ["M9", 654.98, 270.0],
  ["M9", 698.18, 270.0], ["M9", 703.58, 270.0], ["M9", 708.98, 270.0],
  ["M9", 752.18, 270.0], ["M9", 757.58, 270.0], ["M9", 762.98, 270.0],
  ["M9", 806.18, 270.0], ["M9", 811.58, 270.0], ["M9", 816.98, 270.0],
  ["M9", 50.18, 324.0], ["M9", 55.58, 324.0], ["M9", 60.98, 324.0],
  ["M9", 104.18, 324.0], ["M9", 109.58, 324.0], ["M9", 114.98, 324.0],
  ["M9", 158.18, 324.0], ["M9", 163.58, 324.0], ["M9", 168.98, 324.0],
  ["M9", 212.18, 324.0], ["M9", 217.58, 324.0], ["M9", 222.98, 324.0],
  ["M9", 266.18, 324.0], ["M9", 271.58, 324.0], ["M9", 276.98, 324.0],
  ["M9", 320.18, 324.0], ["M9", 325.58, 324.0], ["M9", 330.98, 324.0],
  ["M9", 374.18, 324.0], ["M9", 379.58, 324.0], ["M9", 384.98, 324.0],
  ["M9", 428.18, 324.0], ["M9", 433.58, 324.0], ["M9", 438.98, 324.0],
  ["M9", 482.18, 324.0], ["M9", 487.58, 324.0], ["M9", 492.98, 324.0],
  ["M9", 536.18, 324.0], ["M9", 541.58, 324.0], ["M9", 546.98, 324.0],
  ["M9", 590.18, 324.0], ["M9", 595.58, 324.0], ["M9", 600.98, 324.0],
  ["M9", 644.18, 324.0], ["M9", 649.58, 324.0], ["M9", 654.98, 324.0],
  ["M9", 698.18, 324.0], ["M9", 703.58, 324.0], ["M9", 708.98, 324.0],
  ["M9", 752.18, 324.0], ["M9", 757.58, 324.0], ["M9", 762.98, 324.0],
  ["M9", 806.18, 324.0], ["M9", 811.58, 324.0], ["M9", 816.98, 324.0],
]

# MACROS
[[macro]]
name = "harq_slice"
lef = "build/layout/harq_slice/harq_slice.lef"
gds = "build/layout/harq_slice/final.gds"
lib = { slow = "build/layout/harq_slice/harq_slice_ss.lib", typical = "build/layout/harq_slice/harq_slice_tt.lib", fast = "build/layout/harq_slice/harq_slice_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "core_pll"
lef = "pll/core_pll.lef"
lib = { slow = "pll/core_pll_ss.lib", typical = "pll/core_pll_tt.lib", fast = "pll/core_pll_ff.lib" }
model = ["pll/core_pll.v"]

# COMMITTED VIEWS
# make signoff generates the PLL's committed views again under build/pll.
[[rebuilt]]
committed = "pll/core_pll.lef"
built = "build/pll/core_pll.lef"

[[rebuilt]]
committed = "pll/core_pll_*.lib"
built = "build/pll/core_pll_*.lib"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after global placement"

# CROSSINGS
# The port handshakes are forced low through reset synchronizers of their own, so the PLL
# controller's release reaches only synchronizer chains.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n", "u_clock_reset.domains_released"]
modes = ["func"]
reason = "board resets and the PLL controller's release, asserted at once and released through one reset synchronizer per domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.forward_stopped", "u_clock_reset.ack_q", "u_clock_reset.lock_q", "u_pll.lock"]
reason = "relock request into the reference domain, sent once the forwarded clock has stopped, its acknowledge and the lock status back into the core, each a level held until the other side answers, and the PLL's own lock into the core, which closes the forwarded clock's gate"

[[crossing]]
scheme = "qualified"
from = ["u_registers.held_fb_div", "u_registers.held_out_div"]
reason = "the new PLL setting is held by the core while its relock request is high, which it is for as long as the stop that carries it across, and is taken in the reference domain only after that stop is synchronized"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes between clock trees"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access completes with OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]",
         "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
         "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no register has a writable field in these bits, so their writes are ignored"
