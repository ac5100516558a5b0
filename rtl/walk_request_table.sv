// Walk allocation and request table

module walk_request_table
  import tlb_pkg::*;
#(
  parameter int SLOTS = 12
) (
  input  logic                 clk,
  input  logic                 rst,

  // Misses from the two hit checks
  input  logic [1:0]           miss_req,
  input  lookup_req_t [1:0]    miss_lookup,
  output logic [1:0]           miss_grant,

  // Slot allocation
  input  logic                 alloc_ready,
  output logic                 alloc_valid,
  output logic                 alloc_port,
  output lookup_req_t          alloc_lookup,

  // Squash broadcasts, stages 0 and 1
  input  logic                 squash0_valid,
  input  logic [8:0]           squash0_tag,
  input  logic                 squash1_valid,
  input  logic [8:0]           squash1_tag,

  // Finished walk at the fill-buffer input
  input  logic                 done_valid,
  input  logic                 done_port,
  input  logic [8:0]           done_rob_tag,
  input  logic                 done_take,
  output logic                 done_found,
  output logic [11:0]          done_offset,

  // Squash drop event
  output logic                 squash_drop
);

  localparam int SLOT_BITS = index_bits(SLOTS);

  logic [SLOTS-1:0]       live;
  logic [SLOTS-1:0][8:0]  rob_tag;
  logic [SLOTS-1:0]       port;
  logic [SLOTS-1:0][11:0] offset;
  logic [SLOTS-1:0]       kill;
  logic [SLOTS-1:0]       superseded;
  logic [SLOTS-1:0]       done_hit;
  logic                   last_port;
  logic                   chosen;
  logic                   table_free;
  logic [SLOT_BITS-1:0] free_slot;
  logic                   alloc_squashed;

  // Find a free row
  always_comb begin
    table_free = 1'b0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!live[s]) begin
        table_free = 1'b1;
        free_slot = SLOT_BITS'(s);
      end
    end
  end

  // Grant one miss a cycle, the port that did not allocate last time first
  assign chosen = (miss_req == 2'b11) ? !last_port : miss_req[1];
  assign miss_grant[0] = miss_req[0] && alloc_ready && table_free && chosen == 1'b0;
  assign miss_grant[1] = miss_req[1] && alloc_ready && table_free && chosen == 1'b1;
  assign alloc_port = chosen;
  assign alloc_lookup = miss_lookup[chosen];
  assign alloc_squashed = rob_squashed(squash0_valid, squash0_tag, alloc_lookup.rob_tag);
  assign alloc_valid = (|miss_grant) && !alloc_squashed;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_port <= 1'b0;
    end else if (|miss_grant) begin
      last_port <= chosen;
    end
  end

  // Keep the page offset of every walk until its result arrives.
  // The walk engine returns only the VPN, and the response needs VA[11:0].
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      kill[s] = rob_squashed(squash1_valid, squash1_tag, rob_tag[s]);
      superseded[s] = alloc_valid && rob_tag[s] == alloc_lookup.rob_tag;
      done_hit[s] = live[s] && done_valid && rob_tag[s] == done_rob_tag && port[s] == done_port;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        live[s] <= 1'b0;
      end else if (alloc_valid && free_slot == SLOT_BITS'(s)) begin
        live[s] <= 1'b1;
      end else if (kill[s] || superseded[s] || (done_take && done_hit[s])) begin
        live[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (alloc_valid && free_slot == SLOT_BITS'(s)) begin
        rob_tag[s] <= alloc_lookup.rob_tag;
        port[s] <= alloc_port;
        offset[s] <= alloc_lookup.va[11:0];
      end
    end
  end

  assign squash_drop = |(live & kill);

  // Look up the finished walk
  always_comb begin
    done_found = 1'b0;
    done_offset = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (done_hit[s]) begin
        done_found = 1'b1;
        done_offset = done_offset | offset[s];
      end
    end
  end

endmodule
