// Lookup port driver
`timescale 1ns/1ps

module lookup_driver
  import tlb_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [47:0] req_va,
  output logic [15:0] req_asid,
  output logic [15:0] req_vmid,
  output logic [8:0]  req_rob_tag,
  output logic        req_store
);

  int accepted;
  bit was_in_reset;

  initial begin
    accepted = 0;
    was_in_reset = 1'b0;
    req_valid = 1'b0;
    req_va = '0;
    req_asid = '0;
    req_vmid = '0;
    req_rob_tag = '0;
    req_store = 1'b0;
  end

  // Request still to be shown
  // although its squash has already happened
  function automatic bit request_live(port_req_t request);
    if (rob[request.tag].seq != request.seq) return 1'b0;
    if (rob[request.tag].state == I_QUEUED) return 1'b1;
    return rob[request.tag].force_present && rob[request.tag].state == I_SQUASHED && rob[request.tag].hs_cycle == 0;
  endfunction

  // Next request
  function automatic bit next_request(output port_req_t request);
    int pick;
    port_req_t waiting [$];
    port_req_t keep [$];
    pick = -1;
    waiting = port_queue[PORT];
    foreach (waiting[i]) begin
      if (request_live(waiting[i])) begin
        if (pick < 0 && waiting[i].not_before <= cycle) begin
          pick = keep.size();
          request = waiting[i];
        end
        keep.push_back(waiting[i]);
      end
    end
    if (pick >= 0) keep.delete(pick);
    port_queue[PORT] = keep;
    return pick >= 0;
  endfunction

  // Sample the handshake
  always @(posedge clk) begin
    if (req_valid && req_ready === 1'b1) begin
      presenting[PORT] = 1'b0;
      accepted++;
    end
  end

  // Present requests
  // A request is held until it is taken, even if squashed meanwhile. The requester is reset with the
  // core, so a request still shown when a core reset ends is withdrawn.
  always @(posedge clk) begin
    port_req_t request;
    #(drive_delay);
    if (!rst_n) begin
      was_in_reset = 1'b1;
    end else if (was_in_reset) begin
      was_in_reset = 1'b0;
      presenting[PORT] = 1'b0;
      req_valid <= 1'b0;
    end else if (!presenting[PORT]) begin
      if (port_enable[PORT] && $urandom_range(99) >= port_gap_percent[PORT] && next_request(request)) begin
        presenting[PORT] = 1'b1;
        presented[PORT] = request;
        req_valid <= 1'b1;
        req_va <= rob[request.tag].va;
        req_asid <= rob[request.tag].asid;
        req_vmid <= rob[request.tag].vmid;
        req_rob_tag <= request.tag;
        req_store <= rob[request.tag].store;
      end else begin
        req_valid <= 1'b0;
      end
    end
  end

endmodule
