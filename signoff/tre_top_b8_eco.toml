include = "signoff/tre_top_b8.limits.toml"
design = "design_b8_eco.json"
name = "tre_top_b8-eco"

[files]
synth = "build/b8/eco/tre_top/synth.v"
odb = "build/b8/eco/tre_top/final.odb"
gds = "build/b8/eco/tre_top/final.gds"

# IR drop is analysed with 4.0 mW for each map SRAM. Liberty gives it its
# clock pin (1.345 pJ an edge) and 0.129 mW of leakage, 2.82 mW, so each
# instance gets 1.2 mW more. The record FIFO carries 5.5 mW from Liberty
# alone, above its 2.0 mW, and each slice carries its own run's power.
[power]
macro_mw.fakeram7_2048x39 = 1.2

# placement, clock tree, outline and pins against the routed derivative top
[frozen]
start = "build/b8/tre_top/fix.odb"
keep = ["ports", "placement", "clock_tree", "outline", "pins"]
except = ["_77282_", "_77283_", "_77284_", "_77285_", "_77286_"]
reason = "the gates of the base stall rule, which drove only the stall register's input, are taken out once the new rule drives it"

# at most 1.5% of the repaired derivative top's 47,972 cells (run 015, without
# taps, SRAMs and slices, scripts/cell_count.tcl) added or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 719

[[mode]]
name = "func"
sdc = ["sdc/tre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tre_top.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# abstract and timing models written from the ECO slice's database, one corner a session
[[macro]]
name = "tre_slice"
lef = "build/b8/eco/tre_top/slice/tre_slice.lef"
gds = "build/b8/eco/tre_slice/final.gds"
lib = { slow = "build/b8/eco/tre_top/slice/tre_slice_SS.lib", typical = "build/b8/eco/tre_top/slice/tre_slice_TT.lib", fast = "build/b8/eco/tre_top/slice/tre_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan, and the top's own chains 16 to 19 are stitched after global placement"

# the functional budgets hold in shift too
[[timing.port]]
name = ["trace_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["rec_ready"]
modes = ["shift"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["rec_data*", "rec_valid"]
modes = ["shift"]
output_ns = [0.0, 0.55]
load_ff = 10

# drivers on the ports that the limits leave open
[[timing.port]]
name = ["clk", "rst_n", "pclk", "presetn", "scan_en"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# scan ports get 30% of the core period outside the top
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.3]
load_ff = 5

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 5

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous resets of the core and apb domains, each into its own two-stage synchronizer"

# apb bridge and core-ready
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req_reg"]
reason = "apb request into the core half of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_core.ack_reg"]
reason = "acknowledge back into the apb half of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_distributor.core_ready_reg"]
reason = "core-ready into the apb half, which fails core accesses while it is low"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_write_reg", "u_apb_slave.req_addr*", "u_apb_slave.req_wdata*"]
reason = "request words held while the request is high, taken by the core half only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core.rsp_data*", "u_apb_core.rsp_error_reg"]
reason = "response words held from before the acknowledge rises, taken by the apb half only after the synchronized acknowledge"
