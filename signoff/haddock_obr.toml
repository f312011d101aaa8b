# Haddock-OBR sign-off configuration
include = "signoff/haddock_obr.limits.toml"
design = "design.json"

# A check on an earlier stage: -D layout=3_place
[vars]
layout = "6_final"

[files]
synth = "build/flow/results/asap7/haddock_obr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/haddock_obr/base/$layout.odb"
gds = "build/flow/results/asap7/haddock_obr/base/6_final.gds"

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
# Each pin is listed with the synchronizers that it clears or feeds.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.*", "u_lane*.u_rx_reset_sync.*"]
modes = ["func"]
reason = "clears the core domain and every lane's rx side at once and releases each through a two-flop synchronizer on its own clock; the cfg side reads only the core's registers, and the core's reset flag from one core flop, which takes the asynchronous assertion and has a full core cycle to settle before a cfg edge reads it, because cfg_clk edges line up with every second core_clk edge"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset_sync.*"]
modes = ["func"]
reason = "clears the cfg domain at once and releases it through a two-flop synchronizer; the core reads only the cfg side's registers"

[[crossing]]
scheme = "reset"
from = ["rst_rx0_n"]
to = ["u_lane0.u_rx_reset_sync.*", "u_lane0.u_core_reset_sync.*"]
modes = ["func"]
reason = "clears lane 0's rx side at once and releases it through a two-flop synchronizer on its lane clock; the lane's read side takes it at the data input of two flops without a clear, because the deskew and the other lanes, which it does not clear, read that side"

[[crossing]]
scheme = "reset"
from = ["rst_rx1_n"]
to = ["u_lane1.u_rx_reset_sync.*", "u_lane1.u_core_reset_sync.*"]
modes = ["func"]
reason = "clears lane 1's rx side at once and releases it through a two-flop synchronizer on its lane clock; the lane's read side takes it at the data input of two flops without a clear, because the deskew and the other lanes, which it does not clear, read that side"

[[crossing]]
scheme = "reset"
from = ["rst_rx2_n"]
to = ["u_lane2.u_rx_reset_sync.*", "u_lane2.u_core_reset_sync.*"]
modes = ["func"]
reason = "clears lane 2's rx side at once and releases it through a two-flop synchronizer on its lane clock; the lane's read side takes it at the data input of two flops without a clear, because the deskew and the other lanes, which it does not clear, read that side"

[[crossing]]
scheme = "reset"
from = ["rst_rx3_n"]
to = ["u_lane3.u_rx_reset_sync.*", "u_lane3.u_core_reset_sync.*"]
modes = ["func"]
reason = "clears lane 3's rx side at once and releases it through a two-flop synchronizer on its lane clock; the lane's read side takes it at the data input of two flops without a clear, because the deskew and the other lanes, which it does not clear, read that side"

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

# The reset and ageing runs at one phase each, for coverage and mutants. At
# full length they run in make bench and CI, beyond the sign-off bench's
# 40 seconds.
[[extra_bench]]
top = "obr_tb"
files = ["tb/obr_tb_pkg.sv", "tb/obr_tb.sv"]
plusargs = ["+test=reset_flush_sweep,core_flush_sweep,reset_pattern,ageing_short_epochs +phases=1"]
