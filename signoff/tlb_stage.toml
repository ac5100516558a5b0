# Staging unit, revision A0
include = "signoff/tlb_stage.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros: the kit's views, with own simulation models
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# Scan chains are stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; scan_en is low in functional mode"

# Resets: asserted at once, released through each domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.release_stage"]
modes = ["func"]
reason = "rst_n is asynchronous at the port; its release passes two flops in clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.release_stage"]
modes = ["func"]
reason = "presetn is asynchronous at the port; its release passes two flops in pclk"

# Register access: a request and an acknowledge, each through two flops
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request", "u_registers.ack"]
reason = "level request from pclk and level acknowledge from clk, held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.reset_stage[1]"]
reason = "the core domain's reset state, read in pclk to answer PSLVERR while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_registers.request_index", "u_registers.request_write", "u_registers.request_data", "u_registers.request_strobe"]
reason = "held in pclk from the request until the acknowledge; clk uses them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
reason = "loaded in clk before the acknowledge rises and held until the next request; pclk drives prdata from it only after the synchronized acknowledge"
