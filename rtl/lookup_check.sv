// Lookup hit check

module lookup_check
  import tlb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Bank cycle (lookup cycle 1)
  input  logic         issue,
  input  lookup_req_t  issue_req,
  input  logic         issue_valid,
  input  logic         issue_pending,
  input  logic         issue_promoted,

  // Clears seen by the reads in flight
  input  clear_event_t clears,

  // Squash broadcast, stage 1
  input  logic         squash1_valid,
  input  logic [8:0]   squash1_tag,

  // Current generation
  input  logic [7:0]   gen,

  // Owner search in the tracker (cycle 2)
  output logic [8:0]   owner_idx,
  input  logic         owner_found,
  input  logic [6:0]   owner_entry,

  // Owner read in the tracker (cycle 3)
  output logic [6:0]   owner_sel,
  input  logic [8:0]   owner_tag,
  input  logic         owner_committed,

  // Crossbar (cycle 3)
  output logic [1:0]   read_bank,
  input  logic [127:0] read_data,

  // Walk allocation (cycle 4)
  output logic         miss_req,
  output lookup_req_t  miss_lookup,
  input  logic         miss_grant,

  // Owner rewrite, registered
  output logic         rewrite_valid,
  output logic [6:0]   rewrite_entry,
  output logic [8:0]   rewrite_tag,
  output logic [8:0]   rewrite_idx,

  // Row in the compare stage
  output logic         compare_valid,
  output logic [8:0]   compare_idx,

  // Walk responses from the fill buffer
  output logic         check_empty,
  input  logic         walk_rsp_valid,
  input  logic [8:0]   walk_rsp_tag,
  input  logic [39:0]  walk_rsp_pa,
  input  logic [7:0]   walk_rsp_perm,
  input  logic [1:0]   walk_rsp_status,

  // Response register
  output logic         rsp_valid,
  output logic [8:0]   rsp_rob_tag,
  output logic [39:0]  rsp_pa,
  output logic [7:0]   rsp_perm,
  output logic [1:0]   rsp_status,

  // Events
  output logic         ev_hit,
  output logic         ev_retry,
  output logic         ev_fault,
  output logic         ev_squash_drop
);

  // Stage 2: SRAM read
  logic         s2_valid;
  lookup_req_t  s2_req;
  logic         s2_row_valid;
  logic         s2_pending;
  logic         s2_promoted;
  logic         s2_disturbed;

  // Stage 3: crossbar
  logic         s3_valid;
  lookup_req_t  s3_req;
  logic         s3_row_valid;
  logic         s3_pending;
  logic         s3_promoted;
  logic         s3_disturbed;
  logic         s3_found;
  logic [6:0]   s3_entry;

  // Stage 4: compare
  logic         s4_valid;
  lookup_req_t  s4_req;
  logic         s4_row_valid;
  logic         s4_pending;
  logic         s4_promoted;
  logic         s4_disturbed;
  logic         s4_found;
  logic [6:0]   s4_entry;
  logic         s4_committed;
  logic         s4_older;
  logic         s4_parity_ok;
  stage_entry_t s4_data;
  logic         check_clk;

  logic         s4_kill;
  logic         issue_kill;
  logic         s2_kill;
  logic         s3_kill;
  logic         s4_cleared;
  clear_event_t late_clears;
  logic         tag_match;
  logic         dirty_miss;
  logic         owner_conflict;
  logic         hit;
  logic         respond;
  logic [1:0]   status;

  // Drop squashed lookups at every stage
  assign issue_kill = rob_squashed(squash1_valid, squash1_tag, issue_req.rob_tag);
  assign s2_kill = rob_squashed(squash1_valid, squash1_tag, s2_req.rob_tag);
  assign s3_kill = rob_squashed(squash1_valid, squash1_tag, s3_req.rob_tag);

  // Enter stage 2 from the bank cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= issue && !issue_kill;
    end
  end

  always_ff @(posedge clk) begin
    s2_req <= issue_req;
    s2_row_valid <= issue_valid;
    s2_pending <= issue_pending;
    s2_promoted <= issue_promoted;
    s2_disturbed <= row_cleared(clears, issue_req.va[20:12]);
  end

  // Search the tracker for the row's owner
  assign owner_idx = s2_req.va[20:12];

  // Move to stage 3
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !s2_kill;
    end
  end

  always_ff @(posedge clk) begin
    s3_req <= s2_req;
    s3_row_valid <= s2_row_valid;
    s3_pending <= s2_pending;
    s3_promoted <= s2_promoted;
    s3_disturbed <= s2_disturbed || row_cleared(clears, s2_req.va[20:12]);
    s3_found <= owner_found;
    s3_entry <= owner_entry;
  end

  // Read the owner and take the row from the crossbar
  assign owner_sel = s3_entry;
  assign read_bank = s3_req.va[13:12];

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && !s3_kill;
    end
  end

  always_ff @(posedge clk) begin
    s4_req <= s3_req;
    s4_row_valid <= s3_row_valid;
    s4_pending <= s3_pending;
    s4_promoted <= s3_promoted;
    s4_disturbed <= s3_disturbed || row_cleared(clears, s3_req.va[20:12]);
    s4_found <= s3_found;
    s4_entry <= s3_entry;
    s4_committed <= owner_committed;
    s4_older <= rob_older(s3_req.rob_tag, owner_tag);
    s4_parity_ok <= !(^read_data);
  end

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    s4_data <= read_data;
  end

  // Compare the row with the lookup.
  // The arbiter writes no fill to a row in this stage, so only the registered
  // clears of this cycle can still reach it.
  assign compare_valid = s4_valid;
  assign compare_idx = s4_req.va[20:12];
  assign s4_kill = rob_squashed(squash1_valid, squash1_tag, s4_req.rob_tag);

  always_comb begin
    late_clears = clears;
    late_clears.fill_valid = 1'b0;
  end

  assign s4_cleared = s4_disturbed || row_cleared(late_clears, s4_req.va[20:12]);
  assign tag_match = s4_row_valid && s4_parity_ok && s4_data.vpn[35:9] == s4_req.va[47:21] &&
                     s4_data.asid == s4_req.asid && s4_data.vmid == s4_req.vmid && s4_data.gen == gen;

  // Turn a hit into a miss for a clean store, or for an older lookup on
  // another instruction's pending updates
  assign dirty_miss = s4_req.store && !s4_data.perm[PERM_D];
  assign owner_conflict = s4_pending && (!s4_found || (!s4_committed && s4_older));
  assign hit = tag_match && !dirty_miss && !owner_conflict;

  // Ask for a walk
  assign miss_req = s4_valid && !s4_kill && !s4_cleared && !hit;
  assign miss_lookup = s4_req;

  // Choose the response
  always_comb begin
    respond = 1'b0;
    status = STATUS_RETRY;
    if (s4_valid && !s4_kill) begin
      if (s4_cleared) begin
        respond = 1'b1;
      end else if (hit) begin
        respond = 1'b1;
        status = STATUS_HIT;
      end else if (!miss_grant) begin
        respond = 1'b1;
      end
    end
  end

  // Register the response
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= respond || walk_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      rsp_rob_tag <= s4_req.rob_tag;
      rsp_status <= status;
      rsp_pa <= (status == STATUS_HIT) ? {s4_data.ppn, s4_req.va[11:0]} : '0;
      rsp_perm <= (status == STATUS_HIT) ? s4_data.perm : '0;
    end else if (walk_rsp_valid) begin
      rsp_rob_tag <= walk_rsp_tag;
      rsp_status <= walk_rsp_status;
      rsp_pa <= walk_rsp_pa;
      rsp_perm <= walk_rsp_perm;
    end
  end

  // Take ownership on an older hit without pending updates
  always_ff @(posedge clk) begin
    if (rst) begin
      rewrite_valid <= 1'b0;
    end else begin
      rewrite_valid <= s4_valid && !s4_kill && !s4_cleared && hit && s4_found && !s4_committed &&
                       s4_older && !s4_pending && !s4_promoted;
    end
  end

  always_ff @(posedge clk) begin
    rewrite_entry <= s4_entry;
    rewrite_tag <= s4_req.rob_tag;
    rewrite_idx <= s4_req.va[20:12];
  end

  // Offer the empty response cycle to a walk
  assign check_empty = !s4_valid;

  // Count the responses
  assign ev_hit = respond && status == STATUS_HIT;
  assign ev_retry = (respond && status == STATUS_RETRY) || (walk_rsp_valid && walk_rsp_status == STATUS_RETRY);
  assign ev_fault = walk_rsp_valid && walk_rsp_status == STATUS_FAULT;
  assign ev_squash_drop = (issue && issue_kill) || (s2_valid && s2_kill) || (s3_valid && s3_kill) ||
                          (s4_valid && s4_kill);

  // Check that a walk response only takes an empty cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_walk_slot : assert (!(walk_rsp_valid && s4_valid));
    end
  end

endmodule
