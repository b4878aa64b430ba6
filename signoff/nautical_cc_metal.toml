include = "signoff/nautical_cc.limits.toml"
design = "design_metal.json"

[files]
synth = "build/metal/synth/nautical_cc.v"
def = "build/metal/flow/6_final.def"
gds = "build/metal/flow/6_final.gds"

# Routed 3.0 ECO database: a metal-only change
[frozen]
start = "build/eco/flow/6_final.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the metal-only ECO connects spare gates of the 3.0 ECO database on M1 to M4 and their vias: every cell, the fill, the clock tree and every shape from V4 up stay"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nautical_cc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nautical_cc.shift.sdc"]

# Register files
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; scan_out is tied to 0 in the RTL"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register defines these write data bits (Nautical-CC interface, section Registers: writes to undefined bits are ignored)"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is held at 1 in shift and 0 in functional mode and selects nothing: scan_en alone switches the scan flops and the clock gates' test enables"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "reset pins, each sampled by plain 2-flop synchronizers in the domains that use it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers stay off the scan chains, so shift leaves them as in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level"]
reason = "request level from cfg_clk into u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_seen"]
reason = "acknowledge level from clk into u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.req_write", "u_cfg_port.req_addr", "u_cfg_port.req_wdata"]
reason = "request fields held stable while the synchronized request is high; the access starts on its rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold"]
reason = "read data held while the acknowledge is high; cfg_rdata loads it when the synchronized acknowledge rises"

# Hand-off views: the committed abstract and timing models against the ones
# that make views-metal writes from this database
[[rebuilt]]
committed = "views/metal/nautical_cc.lef"
built = "build/views-metal/nautical_cc.lef"

# The timing models: functional (nautical_cc_CORNER.lib) and scan shift
# (nautical_cc_shift_CORNER.lib) at SS, TT and FF
[[rebuilt]]
committed = "views/metal/nautical_cc_*.lib"
built = "build/views-metal/nautical_cc_*.lib"

# The scan shift models by name too, so that their absence on both sides fails
[[rebuilt]]
committed = "views/metal/nautical_cc_shift_*.lib"
built = "build/views-metal/nautical_cc_shift_*.lib"
