# Top sign-off settings shared by the pre-update and the ECO runs

[[mode]]
name = "func"
sdc = ["constraints/zmc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zmc_top_shift.sdc"]

# Macros: the kit's views, our own models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and the spine chains are stitched after the first global placement. In the RTL each core chain passes straight through its slices and the clk_axil chain is a wire."

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_axil_n"]
modes = ["func"]
reason = "Each reset pin is asynchronous and is sampled by its own two-flop synchronizer, whose output is used as a synchronous reset."

# Port budgets in shift, as in the functional mode
[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rdp_*"
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fbe_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 0.870]
output_ns = [0.0, 0.870]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports. Each chain's tester side gets a fifth of its clock's period
# in the functional mode and 4 ns of the 10 ns shift period.
[[timing.port]]
name = "scan_in[16]"
modes = ["func"]
input_ns = [0.0, 0.348]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out[16]"
modes = ["func"]
output_ns = [0.0, 0.348]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.174]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.174]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Fields that the interface ignores or holds at zero
[[allow]]
what = "unread_input"
names = [
    "host_cmd_data[55]", "host_cmd_data[56]", "host_cmd_data[57]", "host_cmd_data[58]", "host_cmd_data[59]", "host_cmd_data[60]",
    "host_cmd_data[61]", "host_cmd_data[62]", "host_cmd_data[63]", "host_cmd_data[64]", "host_cmd_data[65]", "host_cmd_data[66]",
    "host_cmd_data[67]", "host_cmd_data[68]", "host_cmd_data[69]", "host_cmd_data[70]", "host_cmd_data[71]", "host_cmd_data[72]",
    "host_cmd_data[73]", "host_cmd_data[74]", "host_cmd_data[75]", "host_cmd_data[76]", "host_cmd_data[77]", "host_cmd_data[78]",
    "host_cmd_data[79]", "host_cmd_data[80]", "host_cmd_data[81]", "host_cmd_data[82]", "host_cmd_data[83]", "host_cmd_data[84]",
    "host_cmd_data[85]", "host_cmd_data[86]", "host_cmd_data[87]", "host_cmd_data[88]", "host_cmd_data[89]", "host_cmd_data[90]",
    "host_cmd_data[91]", "host_cmd_data[92]", "host_cmd_data[93]", "host_cmd_data[94]", "host_cmd_data[95]", "host_cmd_data[96]",
    "host_cmd_data[97]", "host_cmd_data[98]", "host_cmd_data[99]", "host_cmd_data[100]", "host_cmd_data[101]", "host_cmd_data[102]",
    "host_cmd_data[103]", "host_cmd_data[104]", "host_cmd_data[105]", "host_cmd_data[106]", "host_cmd_data[107]", "host_cmd_data[108]",
    "host_cmd_data[109]", "host_cmd_data[110]", "host_cmd_data[111]", "host_cmd_data[112]", "host_cmd_data[113]", "host_cmd_data[114]",
    "host_cmd_data[115]", "host_cmd_data[116]", "host_cmd_data[117]", "host_cmd_data[118]", "host_cmd_data[119]", "host_cmd_data[120]",
    "host_cmd_data[121]", "host_cmd_data[122]", "host_cmd_data[123]", "host_cmd_data[124]", "host_cmd_data[125]", "host_cmd_data[126]",
    "host_cmd_data[127]", "rdp_lkp_data[45]", "rdp_lkp_data[46]", "rdp_lkp_data[47]", "rdp_lkp_data[48]", "rdp_lkp_data[49]",
    "rdp_lkp_data[50]", "rdp_lkp_data[51]", "rdp_lkp_data[52]", "rdp_lkp_data[53]", "rdp_lkp_data[54]", "rdp_lkp_data[55]",
    "rdp_lkp_data[56]", "rdp_lkp_data[57]", "rdp_lkp_data[58]", "rdp_lkp_data[59]", "rdp_lkp_data[60]", "rdp_lkp_data[61]",
    "rdp_lkp_data[62]", "rdp_lkp_data[63]",
]
reason = "Bits above the write offset of a command and above the block offset of a lookup are ignored by the interface."

[[allow]]
what = "unread_input"
names = [
    "axil_awprot", "axil_arprot",
]
reason = "The register block serves every access whatever its protection attributes."

[[allow]]
what = "unread_input"
names = [
    "axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]",
]
reason = "Registers are chosen by address bits [11:2]."

[[allow]]
what = "unread_input"
names = [
    "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]",
    "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]",
    "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[3]",
]
reason = "No writable register field lies above bit 17."

[[allow]]
what = "constant_output"
names = [
    "host_resp_data[19]", "host_resp_data[20]", "host_resp_data[21]", "host_resp_data[22]", "host_resp_data[23]", "rdp_res_data[87]",
    "rdp_res_data[88]", "rdp_res_data[89]", "rdp_res_data[90]", "rdp_res_data[91]", "rdp_res_data[92]", "rdp_res_data[93]",
    "rdp_res_data[94]", "rdp_res_data[95]",
]
reason = "Zero fields of the append response and of the lookup result."

[vars]
phase = "load"

# Power over one phase of the workload run: full load by default, idle with -D phase=idle
[power]
workload = "test=workload"
from_ns = "${phase}_start_ns"
to_ns = "${phase}_end_ns"
