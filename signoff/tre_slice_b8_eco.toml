include = "signoff/tre_slice_b8.limits.toml"
design = "designs/tre_slice_b8_eco.json"
name = "tre_slice_b8-eco"

[files]
synth = "build/b8/eco/tre_slice/synth.v"
odb = "build/b8/eco/tre_slice/final.odb"
gds = "build/b8/eco/tre_slice/final.gds"

# placement, clock tree, outline and pins against the routed derivative slice
[frozen]
start = "build/b8/tre_slice/route.odb"
keep = ["ports", "placement", "clock_tree", "outline", "pins"]
except = ["flag_wdata_in*", "g_bank*.u_bank.cycle_carry_q_reg", "g_bank*.u_bank.carry_flag_reg", "spare_*_sdfhx1_*"]
reason = "the eight write-data pin registers are new flops on the status-write register's clock leaf, and each bank's two spare flops keep their place and leaf but take the names of the carry and flag registers that they now implement"

# at most 1.5% of the routed derivative slice's 30,732 cells added or moved
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 460

# activity for power from the run that drains a bank every cycle while
# near-full shares arrive in every bank
[power]
workload = "test=drains"
# no macro power is added: Liberty alone gives each bank SRAM 5.5 mW on
# this workload (two clock pins of 1.345 pJ an edge), above the 2.0 mW
# that IR drop is analysed with

[[mode]]
name = "func"
sdc = ["sdc/tre_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tre_slice.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan, and the chains are stitched after global placement"

# 600 ps outside the slice on every port, counted from the mean clock arrival
[[timing.port]]
name = ["upd_*", "drain_*", "reg_*", "rst_n", "scan_en", "scan_in"]
modes = ["func", "shift"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["credit_return", "rsp_*", "scan_out"]
modes = ["func", "shift"]
output_ns = [0.0, 0.6]
load_ff = 10

# the status register's write data is 16 bits at the pins; bits 9:2 clear
# the carry flags, and bits 15:10 and 1 have no register
[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "status write data bits 15:10 and 1 have no register; bit 0 clears the queue overflow and bits 9:2 the carry flags"
