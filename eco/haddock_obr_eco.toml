# Haddock-OBR sign-off configuration of the deskew ECO on release 1.1
include = "signoff/haddock_obr.limits.toml"
design = "build/eco/design.json"

# A check on an earlier stage: -D layout=3_place
[vars]
layout = "6_final"

[files]
synth = "build/flow/results/asap7/haddock_obr/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/haddock_obr/eco/$layout.odb"
gds = "build/flow/results/asap7/haddock_obr/eco/6_final.gds"

# Release 1.1's routed database is the start. Only the new cones' cells and
# the added registers may come, and only the swept gates may go.
[frozen]
start = "build/flow/results/asap7/haddock_obr/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# except list: written by eco/frozen_except.py from the ECO's change list
except = []
# end of except list
reason = "the deskew ECO adds the cells of its new cones and four registers, and removes the gates that no longer drive anything"

[[mode]]
name = "func"
sdc = ["constraints/haddock_obr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/haddock_obr_shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# Lane crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.write_code*"]
reason = "Gray-coded write pointer of the elastic buffer, one bit changes per lane word, two flops into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.read_code*"]
reason = "Gray-coded read pointer of the elastic buffer, one bit changes per pop, two flops into the lane clock"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.g_entry*.word*"]
reason = "an elastic buffer entry is read only once the synchronized write pointer shows it written, and is not written again until the synchronized read pointer frees it"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each domain that it clears"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, so the two low byte-address bits select nothing"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
mode = "func"
