include = "signoff/shendi_bef.limits.toml"
name = "shendi_bef_eco1"
# release 1.1's RTL with the patch of ECO 1, copied and patched by make
design = "build/eco1/source/design.json"

[files]
synth = "build/eco1/synth/shendi_bef.v"
def = "build/eco1/shendi_bef.def"
gds = "build/eco1/shendi_bef.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/shendi_bef_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shendi_bef_shift.sdc"]

# memories of the kit

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# inputs that the logic does not read

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: the slave treats SEQ as NONSEQ, so only htrans[1] (a transfer or not) matters"

# resets and test inputs

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its reset synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held for the whole of functional operation and of each test mode"

# register bus handshake

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.xfer_req"]
reason = "four-phase request from the fabric domain into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.xfer_ack"]
reason = "four-phase acknowledge from the core into the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.xfer_addr", "u_ahb.xfer_write", "u_ahb.xfer_wdata"]
reason = "held by the fabric domain while the request is up; the core copies them once it sees the request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.xfer_rdata", "u_cfg.xfer_err"]
reason = "held by the core while the acknowledge is up; the slave takes them once it sees the acknowledge"

# in-reset level of each domain in the other

[[crossing]]
scheme = "reset"
from = ["u_rst_core.stage2", "u_rst_fabric.stage2"]
reason = "each domain's synchronized reset sets a capture flop in the other domain, which two more flops synchronize"

# interrupt

[[crossing]]
scheme = "other"
from = ["u_cfg.irq"]
to = ["ahb_irq"]
reason = "a level from the core's register file, timed against the bus clock at the port and synchronized by the receiver"

# The ECO changes release 1.1's final database with metal alone: spare gates
# that were placed with it are wired in, and no cell is added, moved or
# resized.
[frozen]
start = "build/final/shendi_bef.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "ECO 1 is a metal-only change of release 1.1's routed layout"

# hand-off views of the changed layout, committed under views/eco1/

[[rebuilt]]
committed = "views/eco1/*.lef"
built = "build/eco1/views/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/eco1/views/*.lib"

[[rebuilt]]
committed = "views/eco1/*.sdc"
built = "build/eco1/views/shendi_bef_*.sdc"

[[rebuilt]]
committed = "views/eco1/pin_order.csv"
built = "build/eco1/views/pin_order.csv"

# targets of the ECO, from the patch before it was laid out: no cell added,
# removed, resized or moved. The patch rewires 16 spare gates: their 16
# output nets are new, and the page waits (8), the entitled flags (8) and at
# most one tie net for each of the 24 spare inputs change, 56 nets at most.
# The router may move at most 8 neighbouring nets on top of these.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 64

# the stall bound of the interface in the loopback phase of backpressure,
# whose RX_LOSS_TIMER is 16,000
[[goal]]
figure = "bench_loopback_stall_cycles"
max = 20096

[[goal]]
figure = "bench_loopback_lost_frames"
