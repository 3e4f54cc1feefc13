include = "signoff/shendi_bef.limits.toml"
design = "design.json"

[files]
synth = "build/synth/shendi_bef.v"
def = "build/final/shendi_bef.def"
gds = "build/final/shendi_bef.gds"

# the kit's own views, as the layout reads them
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
reason = "held by the fabric domain from the request until the acknowledge is seen, and through a fabric reset, which takes no address phase; the core copies them once it sees the request"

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

# hand-off views committed under views/, each equal to the one that the build
# makes from the final layout database

[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/shendi_bef_*.sdc"

[[rebuilt]]
committed = "views/pin_order.csv"
built = "build/views/pin_order.csv"
