include = "signoff/crabapple_psm.limits.toml"
design = "$source/design.json"
patience = 4

[vars]
build = "build/cfg_hold"
source = "build/cfg_hold/source"
start = "build/cfg_hold_start"

[files]
synth = "$start/synth/crabapple_psm.v"
odb = "$build/final/crabapple_psm.odb"
gds = "$build/final/crabapple_psm.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/crabapple_psm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crabapple_psm_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; scan_in and scan_out are tied off in the RTL until then"
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_level_q", "u_bridge.ack_level_q"]
reason = "request and acknowledge levels of the register port handshake, each into a two-flop psm_sync of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write_q", "u_bridge.hold_addr_q", "u_bridge.hold_wdata_q"]
reason = "access fields taken at the edge that takes the request and held until its request level falls, loaded by the core through a clock gate enabled from the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_data_q"]
reason = "read data held by the core from the access until the next request, loaded on the cfg side through a clock gate enabled from the synchronized acknowledge level"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop psm_sync of its own domain; scan_mode bypasses them only in test"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[14]", "m_axis_tdata[15]", "m_axis_tdata[30]", "m_axis_tdata[31]",
         "m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[62]", "m_axis_tdata[63]",
         "m_axis_tdata[78]", "m_axis_tdata[79]", "m_axis_tdata[94]", "m_axis_tdata[95]",
         "m_axis_tdata[96]", "m_axis_tdata[97]", "m_axis_tdata[98]", "m_axis_tdata[99]",
         "m_axis_tdata[100]", "m_axis_tdata[101]", "m_axis_tdata[102]", "m_axis_tdata[103]",
         "m_axis_tdata[104]", "m_axis_tdata[105]", "m_axis_tdata[106]", "m_axis_tdata[107]",
         "m_axis_tdata[108]", "m_axis_tdata[109]", "m_axis_tdata[110]", "m_axis_tdata[111]",
         "m_axis_tdata[112]", "m_axis_tdata[113]", "m_axis_tdata[114]", "m_axis_tdata[115]",
         "m_axis_tdata[116]", "m_axis_tdata[117]", "m_axis_tdata[118]", "m_axis_tdata[119]",
         "m_axis_tdata[120]", "m_axis_tdata[121]", "m_axis_tdata[122]", "m_axis_tdata[123]",
         "m_axis_tdata[124]", "m_axis_tdata[125]", "m_axis_tdata[126]", "m_axis_tdata[127]"]
reason = "each colour field carries a 14-bit sample zero-extended to 16 bits, and bits 127:96 of every output beat are zero"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
         "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
         "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
         "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has a writable bit above bit 16, so bits 31 to 17 of the write data are never read"


# Release 1.3's power goals
[[goal]]
figure = "clock_power_mw"
max = 5.5

[[goal]]
figure = "power_mw"
max = 61.5

# The outline and pins stay as released, so the abstract of 1.4 must equal release 1.0's.
[[rebuilt]]
committed = "views/crabapple_psm.lef"
built = "$build/views/crabapple_psm.lef"

[[rebuilt]]
committed = "views/crabapple_psm_cfg_hold_SS.lib"
built = "$build/views/crabapple_psm_SS.lib"

[[rebuilt]]
committed = "views/crabapple_psm_cfg_hold_FF.lib"
built = "$build/views/crabapple_psm_FF.lib"

[power]
workload = "test=workload,cases=cases"
mode = "func"
