// Invalidation driver
`timescale 1ns/1ps

module inv_driver
  import tlb_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        inv_valid,
  output logic [2:0]  inv_kind,
  output logic [35:0] inv_vpn,
  output logic [15:0] inv_asid,
  output logic [15:0] inv_vmid,
  input  logic        inv_ack
);

  bit acked;
  bit ack_low;

  initial begin
    acked = 1'b0;
    ack_low = 1'b1;
    inv_valid = 1'b0;
    inv_kind = '0;
    inv_vpn = '0;
    inv_asid = '0;
    inv_vmid = '0;
  end

  // Sample the acknowledge
  always @(posedge clk) begin
    acked = inv_valid && inv_ack === 1'b1;
    ack_low = inv_ack === 1'b0;
  end

  // Four-phase request
  // A request stays up through a core reset, since the unit completes it after the reset.
  always @(posedge clk) begin
    #(drive_delay);
    if (acked) begin
      inv_done++;
      inv_valid <= 1'b0;
      inv_busy = 1'b0;
    end else if (!inv_busy && inv_valid == 1'b0 && ack_low && rst_n && inv_queue.size() > 0) begin
      inv_req_t request;
      request = inv_queue.pop_front();
      inv_busy = 1'b1;
      inv_begun++;
      inv_valid <= 1'b1;
      inv_kind <= request.kind;
      inv_vpn <= request.vpn;
      inv_asid <= request.asid;
      inv_vmid <= request.vmid;
    end
  end

endmodule
