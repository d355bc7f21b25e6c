include = "signoff/pbc_b.limits.toml"
design = "design.json"
patience = 4

# layout folder of the flow; signoff run ... -D flow=OTHER times a copy
[vars]
flow = "build/flow"

# revision B's routed database, proved equal to revision A's final netlist
[files]
synth = "$flow/results/ihp-sg13g2/pbc/base/6_final.v"
def = "$flow/results/ihp-sg13g2/pbc/b/6_final.def"
gds = "$flow/results/ihp-sg13g2/pbc/b/6_final.gds"

# the kit's main rules; over 10,000 cells a release run leaves out the extra rules too, which take over an hour here
[decks]
extra_rules = false

# revision A's routed database as the flow rebuilds it
[frozen]
start = "$flow/results/ihp-sg13g2/pbc/base/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# changed instances of the ECO
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 3000

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["eco/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift_b.sdc"]

# scan ports exist in the RTL with their outputs tied low until the chains are stitched
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# resets: asserted asynchronously, released through two-stage synchronizers in their own domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs with synchronized release"

# register port request into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request_held"]
reason = "four-phase request, held until acknowledged"

# register port acknowledge into reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge"]
reason = "four-phase acknowledge, held until the request falls"

# access fields and read data are held stable while the handshake is high
[[crossing]]
scheme = "qualified"
from = ["u_registers.write_held", "u_registers.address_held", "u_registers.write_data_held", "u_registers.read_held"]
reason = "held by the four-phase handshake and sampled only after the synchronized request or acknowledge"
