# The respin writes frozen.toml with the nets that it rewires, which the comparison with A0 leaves out
include = ["signoff/pbch_decoder_compact_a1.limits.toml", "build/a1_compact/frozen.toml"]
design = "build/a1_compact/design.json"

# A0's finished layout, which the respin starts from
[vars]
a0 = "build/flow_compact/final"

[files]
synth = "build/a1_compact/synth/pbch_decoder.v"
def = "build/a1_compact/final/pbch_decoder.def"
gds = "build/a1_compact/final/pbch_decoder.gds"

[frozen]
start = "$a0/pbch_decoder.def"
keep = ["placement", "base_layers", "ports", "pins", "outline", "clock_tree"]
layers = ["M1"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[7]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port ignores the two low address bits, and no writable register has a field in these write data bits"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "board resets, sampled on every edge by a two-stage synchronizer in their own domain, so that the synchronized reset asserts and releases on clock edges"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync_core.stage_2", "u_rst_sync_reg.stage_2"]
reason = "each domain's synchronized reset is passed into the other domain through a two-stage bit synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.cross_req", "u_regs.cross_ack"]
reason = "request and acknowledge levels of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.cross_addr", "u_regs.u_port.cross_write", "u_regs.u_port.cross_wdata"]
to = ["u_regs.access_addr", "u_regs.access_write", "u_regs.access_wdata"]
reason = "held in reg_clk from before the request is raised until the acknowledge returns; taken in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_rdata"]
to = ["u_regs.u_port.reg_rdata"]
reason = "held in clk from before the acknowledge is raised until the request falls; taken in reg_clk only after the synchronized acknowledge"
