include = "signoff/pbc_c.limits.toml"
design = "design.json"
patience = 4

# layout folder of revision C's flow; signoff run ... -D flow_c=OTHER times a copy
[vars]
flow_c = "build/flow_c"
flow = "build/flow"

# revision C's synthesis with clock gates, and its routed database
[files]
synth = "$flow_c/synth/pbc.v"
def = "$flow_c/results/ihp-sg13g2/pbc/c/6_final.def"
gds = "$flow_c/results/ihp-sg13g2/pbc/c/6_final.gds"

# the kit's main rules; over 10,000 cells a release run leaves out the extra rules too, which take over an hour here
[decks]
extra_rules = false

# ports, pins, pin order and outline of revision A's routed database
[frozen]
start = "$flow/results/ihp-sg13g2/pbc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func_c.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_c.sdc"]

# scan ports exist in the RTL with their outputs tied low until the chains are stitched
# The clock gates' test enables are tied to scan_en by the layout too.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched and clock gate test enables tied to scan_en by the layout"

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
