// Speculative translation staging unit

module tlb_stage
  import tlb_pkg::*;
#(
  parameter int WALK_SLOTS = 12
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Lookup requests
  input  logic         lookup0_req_valid,
  input  logic [47:0]  lookup0_req_va,
  input  logic [15:0]  lookup0_req_asid,
  input  logic [15:0]  lookup0_req_vmid,
  input  logic [8:0]   lookup0_req_rob_tag,
  input  logic         lookup0_req_store,
  input  logic         lookup1_req_valid,
  input  logic [47:0]  lookup1_req_va,
  input  logic [15:0]  lookup1_req_asid,
  input  logic [15:0]  lookup1_req_vmid,
  input  logic [8:0]   lookup1_req_rob_tag,
  input  logic         lookup1_req_store,

  // Lookup ready and responses
  output logic         lookup0_req_ready,
  output logic         lookup0_rsp_valid,
  output logic [8:0]   lookup0_rsp_rob_tag,
  output logic [39:0]  lookup0_rsp_pa,
  output logic [7:0]   lookup0_rsp_perm,
  output logic [1:0]   lookup0_rsp_status,
  output logic         lookup1_req_ready,
  output logic         lookup1_rsp_valid,
  output logic [8:0]   lookup1_rsp_rob_tag,
  output logic [39:0]  lookup1_rsp_pa,
  output logic [7:0]   lookup1_rsp_perm,
  output logic [1:0]   lookup1_rsp_status,

  // ROB broadcasts
  input  logic         rob_commit_valid,
  input  logic [8:0]   rob_commit_tag,
  input  logic         rob_squash_valid,
  input  logic [8:0]   rob_squash_tag,
  input  logic         rob_switch_valid,
  input  logic [15:0]  rob_switch_asid,
  input  logic [15:0]  rob_switch_vmid,
  input  logic [27:0]  rob_switch_guest_root,
  input  logic [27:0]  rob_switch_host_root,
  input  logic         rob_switch_two_stage,

  // L2 requests
  output logic         l2_req_valid,
  output logic [4:0]   l2_req_tag,
  output logic         l2_req_op,
  output logic [39:3]  l2_req_addr,
  output logic [63:0]  l2_req_mask,

  // L2 ready and responses
  input  logic         l2_req_ready,
  input  logic         l2_rsp_valid,
  input  logic [4:0]   l2_rsp_tag,
  input  logic [63:0]  l2_rsp_data,
  input  logic         l2_rsp_error,

  // L2 TLB fill
  output logic         l2tlb_fill_valid,
  output logic [127:0] l2tlb_fill_data,
  input  logic         l2tlb_fill_ready,

  // Invalidation
  input  logic         inv_valid,
  input  logic [2:0]   inv_kind,
  input  logic [35:0]  inv_vpn,
  input  logic [15:0]  inv_asid,
  input  logic [15:0]  inv_vmid,
  output logic         inv_ack,

  // APB4
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
