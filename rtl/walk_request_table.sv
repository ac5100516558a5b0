// Walk allocation and request table

module walk_request_table
  import tlb_pkg::*;
#(
  parameter int WALKS = 14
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

  localparam int WALK_BITS = index_bits(WALKS);

  logic [WALKS-1:0]       live;
  logic [WALKS-1:0][8:0]  rob_tag;
  logic [WALKS-1:0]       port;
  logic [WALKS-1:0][11:0] offset;
  logic [WALKS-1:0]       kill;
  logic [WALKS-1:0]       superseded;
  logic [WALKS-1:0]       done_hit;
  logic                   last_port;
  logic                   chosen;
  logic                   table_free;
  logic [WALK_BITS-1:0]   free_row;
  logic                   alloc_squashed;

  // Find a free row
  always_comb begin
    table_free = 1'b0;
    free_row = '0;
    for (int r = WALKS - 1; r >= 0; r--) begin
      if (!live[r]) begin
        table_free = 1'b1;
        free_row = WALK_BITS'(r);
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
    for (int r = 0; r < WALKS; r++) begin
      kill[r] = rob_squashed(squash1_valid, squash1_tag, rob_tag[r]);
      superseded[r] = alloc_valid && rob_tag[r] == alloc_lookup.rob_tag;
      done_hit[r] = live[r] && done_valid && rob_tag[r] == done_rob_tag && port[r] == done_port;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < WALKS; r++) begin
      if (rst) begin
        live[r] <= 1'b0;
      end else if (alloc_valid && free_row == WALK_BITS'(r)) begin
        live[r] <= 1'b1;
      end else if (kill[r] || superseded[r] || (done_take && done_hit[r])) begin
        live[r] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < WALKS; r++) begin
      if (alloc_valid && free_row == WALK_BITS'(r)) begin
        rob_tag[r] <= alloc_lookup.rob_tag;
        port[r] <= alloc_port;
        offset[r] <= alloc_lookup.va[11:0];
      end
    end
  end

  assign squash_drop = |(live & kill);

  // Look up the finished walk
  always_comb begin
    done_found = 1'b0;
    done_offset = '0;
    for (int r = 0; r < WALKS; r++) begin
      if (done_hit[r]) begin
        done_found = 1'b1;
        done_offset = done_offset | offset[r];
      end
    end
  end

endmodule
