include = "signoff/tre_slice.limits.toml"
design = "designs/tre_slice.json"

[files]
synth = "build/tre_slice/synth.v"
odb = "build/tre_slice/final.odb"
gds = "build/tre_slice/final.gds"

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

# the status register's write data is 16 bits at the pins, and the base design
# writes only bit 0 (the queue-overflow clear); the other bits are kept for
# the per-bank carry flags that the status register gains in ECO A
[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "status write data bits 15:1 have no register in the base design; ECO A's carry flags take them"
