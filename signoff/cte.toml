# Templemore-CTE, level cte (flat block): sign-off configuration
include = ["signoff/cte.limits.toml", "signoff/cte.sources.toml"]
name = "cte-$revision"
design = "designs/$revision.json"

[vars]
revision = "base"
work = "build/flow"

[files]
synth = "$work/results/ihp-sg13g2/cte/$revision/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/cte/$revision/6_final.odb"
gds = "$work/results/ihp-sg13g2/cte/$revision/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan flops are swapped in after the floorplan and eight chains are stitched
# after global placement. The RTL declares the scan ports and ties scan_out low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the shift mode's constraints set scan_en and test_mode to 1"

# Reserved fields of the crank and event words are ignored
[[allow]]
what = "unread_input"
names = ["crank_data[16]", "crank_data[17]", "crank_data[18]", "crank_data[19]", "crank_data[20]", "crank_data[21]", "crank_data[22]", "crank_data[23]", "crank_data[24]", "crank_data[25]", "crank_data[26]", "crank_data[27]", "crank_data[28]", "crank_data[29]", "crank_data[30]", "crank_data[31]",
  "event_data[25]", "event_data[26]"]
reason = "reserved fields, ignored by the block (Templemore-CTE interface, Crank steps and Combustion events)"

# Crossings between host_clk and clk, and the reset inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_host_port.request_level", "u_regfile.acknowledge_level"]
reason = "four-phase request and acknowledge levels of the register port, two stages each"

[[crossing]]
scheme = "qualified"
from = ["u_host_port.request_write", "u_host_port.request_address", "u_host_port.request_wdata"]
to = ["u_regfile.table_write", "u_regfile.command_address", "u_regfile.param_wdata"]
reason = "the host command is held from before the request level rises until the acknowledge is seen, and the core takes it only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.acknowledge_rdata"]
to = ["u_host_port.reg_rdata"]
reason = "the read data is held a cycle before the acknowledge level rises, and the host port takes it only on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "host_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage synchroniser in each clock domain"

[[mode]]
name = "func"
sdc = ["flow/constraints/cte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/cte_shift.sdc"]

[power]
workload = "test=workload"

# The kit's extra rules are left out, as sign-off does at a release for a
# block of over 10,000 cells. In run 007's first sign-off run they ran for over 1 h 45 min: five of
# their six decks found nothing, and the sixth had not ended.
[decks]
extra_rules = false

# Committed hand-off views (views/README.rst) against the ones that make views
# has just built from the final layout
[[rebuilt]]
committed = "views/$revision/cte.lef"
built = "build/views/$revision/cte.lef"

[[rebuilt]]
committed = "views/$revision/cte_*.lib"
built = "build/views/$revision/cte_*.lib"

[[rebuilt]]
committed = "views/$revision/cte_*.sdc"
built = "build/views/$revision/cte_*.sdc"
