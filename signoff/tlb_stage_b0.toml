# Staging unit, revision B0: the ECO on A0's routed database
include = "signoff/tlb_stage.limits.toml"
design = "$b0/design.json"
patience = 3

# The ECO folder, which holds A0's routed database as DEF, and B0's build folder
[vars]
eco = "build/eco"
b0 = "build/b0"

[files]
synth = "$b0/flow/1_synth.v"
def = "$b0/flow/6_final.def"
gds = "$b0/flow/6_final.gds"

# What the ECO leaves as it was: A0's routed database before its fill is the start
[frozen]
start = "$eco/start.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["u_fill_buffer.inv_flag*"]
reason = "the two invalidation flags of revision B0 are new sinks of the fill buffer's clock leaves"

# At most 300 of A0's cells moved or resized
[[goal]]
figure = "eco_cells_changed"
value = "cells_moved + cells_resized"
max = 300

# Functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros: the kit's LEF, own simulation models, and timing views built from
# the kit's typical Liberty without its power groups, so that each macro counts
# only the specification's power figure (power.macro_mw)
[[macro]]
name = "fakeram7_128x64"
model = ["$b0/tb/models/fakeram7_128x64.sv"]
lib = "$b0/flow/views/fakeram7_128x64.lib"

[[macro]]
name = "fakeram_32x46"
model = ["$b0/tb/models/fakeram_32x46.sv"]
lib = "$b0/flow/views/fakeram_32x46.lib"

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

# Port bits that the design reads or drives by definition only in part
[[allow]]
what = "constant_output"
names = ["l2_req_mask[0]", "l2_req_mask[1]", "l2_req_mask[2]", "l2_req_mask[3]", "l2_req_mask[4]",
  "l2_req_mask[5]", "l2_req_mask[8]", "l2_req_mask[9]", "l2_req_mask[10]", "l2_req_mask[11]",
  "l2_req_mask[12]", "l2_req_mask[13]", "l2_req_mask[14]", "l2_req_mask[15]", "l2_req_mask[16]",
  "l2_req_mask[17]", "l2_req_mask[18]", "l2_req_mask[19]", "l2_req_mask[20]", "l2_req_mask[21]",
  "l2_req_mask[22]", "l2_req_mask[23]", "l2_req_mask[24]", "l2_req_mask[25]", "l2_req_mask[26]",
  "l2_req_mask[27]", "l2_req_mask[28]", "l2_req_mask[29]", "l2_req_mask[30]", "l2_req_mask[31]",
  "l2_req_mask[32]", "l2_req_mask[33]", "l2_req_mask[34]", "l2_req_mask[35]", "l2_req_mask[36]",
  "l2_req_mask[37]", "l2_req_mask[38]", "l2_req_mask[39]", "l2_req_mask[40]", "l2_req_mask[41]",
  "l2_req_mask[42]", "l2_req_mask[43]", "l2_req_mask[44]", "l2_req_mask[45]", "l2_req_mask[46]",
  "l2_req_mask[47]", "l2_req_mask[48]", "l2_req_mask[49]", "l2_req_mask[50]", "l2_req_mask[51]",
  "l2_req_mask[52]", "l2_req_mask[53]", "l2_req_mask[54]", "l2_req_mask[55]", "l2_req_mask[56]",
  "l2_req_mask[57]", "l2_req_mask[58]", "l2_req_mask[59]", "l2_req_mask[60]", "l2_req_mask[61]",
  "l2_req_mask[62]", "l2_req_mask[63]"]
reason = "an atomic write sets only the accessed and dirty bits (PTE bits 6 and 7); every other mask bit is 0 by the interface"

[[allow]]
what = "unread_input"
names = ["l2_rsp_data[8]", "l2_rsp_data[9]", "l2_rsp_data[38]", "l2_rsp_data[39]",
  "l2_rsp_data[40]", "l2_rsp_data[41]", "l2_rsp_data[42]", "l2_rsp_data[43]", "l2_rsp_data[44]",
  "l2_rsp_data[45]", "l2_rsp_data[46]", "l2_rsp_data[47]", "l2_rsp_data[48]", "l2_rsp_data[49]",
  "l2_rsp_data[50]", "l2_rsp_data[51]", "l2_rsp_data[52]", "l2_rsp_data[53]", "l2_rsp_data[54]",
  "l2_rsp_data[55]", "l2_rsp_data[56]", "l2_rsp_data[57]", "l2_rsp_data[58]", "l2_rsp_data[59]",
  "l2_rsp_data[60]", "l2_rsp_data[61]", "l2_rsp_data[62]", "l2_rsp_data[63]"]
reason = "the PTE format reads V to D (bits 0 to 7) and the PPN (bits 10 to 37); other PTE bits are ignored by the interface"

[[allow]]
what = "unread_input"
names = ["rob_switch_asid", "rob_switch_vmid"]
reason = "lookups carry their own ASID and VMID; a domain switch clears the staged entries and changes the roots, so the switch's ASID and VMID change no outcome"

[[allow]]
what = "unread_input"
names = ["pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]",
  "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]",
  "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]",
  "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]",
  "pwdata[30]", "pwdata[31]", "pstrb[1]", "pstrb[2]", "pstrb[3]"]
reason = "CTRL and FLUSH hold two bits each, so only pwdata[1:0] and the strobe of byte 0 are written"

[[allow]]
what = "unread_input"
names = ["pprot"]
reason = "the registers give every protection type the same access"

# Walks leaving their slot in the cycle of a squash, covering or younger
[[extra_bench]]
top = "walk_squash_tb"
files = ["tests/walk_squash_tb.sv"]
plusargs = ["+test=walk_squash"]

# Promotion after a refused hand-off, and a lookup in the cycle of its row's transfer
[[extra_bench]]
top = "promotion_tb"
files = ["tests/promotion_tb.sv"]
plusargs = ["+test=refused_handoff", "+test=transfer_lookup"]

# Order of reads at the L2 port, and no read from a squashed slot
[[extra_bench]]
top = "l2_port_tb"
files = ["tests/l2_port_tb.sv"]
plusargs = ["+test=level_priority", "+test=squashed_read"]

# A core register write begun just after the APB reset falls
[[extra_bench]]
top = "apb_reset_tb"
files = ["tests/apb_reset_tb.sv"]
plusargs = ["+test=apb_reset_write"]
