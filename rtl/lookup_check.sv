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
  input  logic [8:0]   owner_tag,
  input  logic         owner_committed,

  // Crossbar (cycle 3)
  output logic [1:0]   read_bank,
  input  logic [127:0] read_data,
  input  logic         read_parity_ok,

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

  // Stage 2, SRAM read
  logic         stage2_valid;
  lookup_req_t  stage2_req;
  logic         stage2_row_valid;
  logic         stage2_pending;
  logic         stage2_promoted;
  logic         stage2_disturbed;

  // Stage 3, crossbar
  logic         stage3_valid;
  lookup_req_t  stage3_req;
  logic         stage3_row_valid;
  logic         stage3_pending;
  logic         stage3_promoted;
  logic         stage3_disturbed;
  logic         stage3_found;
  logic [6:0]   stage3_entry;
  logic [8:0]   stage3_owner;
  logic         stage3_committed;

  // Stage 4, compare
  logic         stage4_valid;
  lookup_req_t  stage4_req;
  logic         stage4_row_valid;
  logic         stage4_pending;
  logic         stage4_promoted;
  logic         stage4_disturbed;
  logic         stage4_found;
  logic [6:0]   stage4_entry;
  logic         stage4_committed;
  logic         stage4_older;
  logic         stage4_parity_ok;
  stage_entry_t stage4_data;
  logic         check_clk;

  logic         stage4_kill;
  logic         issue_kill;
  logic         stage2_kill;
  logic         stage3_kill;
  logic         stage4_cleared;
  clear_event_t late_clears;
  logic         tag_match;
  logic         dirty_miss;
  logic         owner_conflict;
  logic         hit;
  logic         respond;
  logic [1:0]   status;

  // Drop squashed lookups at every stage
  assign issue_kill = rob_squashed(squash1_valid, squash1_tag, issue_req.rob_tag);
  assign stage2_kill = rob_squashed(squash1_valid, squash1_tag, stage2_req.rob_tag);
  assign stage3_kill = rob_squashed(squash1_valid, squash1_tag, stage3_req.rob_tag);

  // Enter stage 2 from the bank cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= issue && !issue_kill;
    end
  end

  always_ff @(posedge clk) begin
    stage2_req <= issue_req;
    stage2_row_valid <= issue_valid;
    stage2_pending <= issue_pending;
    stage2_promoted <= issue_promoted;
    stage2_disturbed <= row_cleared(clears, issue_req.va[20:12]);
  end

  // Search the tracker for the row's owner
  assign owner_idx = stage2_req.va[20:12];

  // Move to stage 3
  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid && !stage2_kill;
    end
  end

  always_ff @(posedge clk) begin
    stage3_req <= stage2_req;
    stage3_row_valid <= stage2_row_valid;
    stage3_pending <= stage2_pending;
    stage3_promoted <= stage2_promoted;
    stage3_disturbed <= stage2_disturbed || row_cleared(clears, stage2_req.va[20:12]);
    stage3_found <= owner_found;
    stage3_entry <= owner_entry;
    stage3_owner <= owner_tag;
    stage3_committed <= owner_committed;
  end

  // Take the row from the crossbar
  assign read_bank = stage3_req.va[13:12];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid && !stage3_kill;
    end
  end

  always_ff @(posedge clk) begin
    stage4_req <= stage3_req;
    stage4_row_valid <= stage3_row_valid;
    stage4_pending <= stage3_pending;
    stage4_promoted <= stage3_promoted;
    stage4_disturbed <= stage3_disturbed || row_cleared(clears, stage3_req.va[20:12]);
    stage4_found <= stage3_found;
    stage4_entry <= stage3_entry;
    stage4_committed <= stage3_committed;
    stage4_older <= rob_older(stage3_req.rob_tag, stage3_owner);
    stage4_parity_ok <= read_parity_ok;
  end

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    stage4_data <= read_data;
  end

  // Compare the row with the lookup.
  // The arbiter writes no fill to a row in this stage, so only the registered
  // clears of this cycle can still reach it.
  assign compare_valid = stage4_valid;
  assign compare_idx = stage4_req.va[20:12];
  assign stage4_kill = rob_squashed(squash1_valid, squash1_tag, stage4_req.rob_tag);

  always_comb begin
    late_clears = clears;
    late_clears.fill_valid = 1'b0;
  end

  assign stage4_cleared = stage4_disturbed || row_cleared(late_clears, stage4_req.va[20:12]);
  assign tag_match = stage4_row_valid && stage4_parity_ok && stage4_data.vpn[35:9] == stage4_req.va[47:21] &&
                     stage4_data.asid == stage4_req.asid && stage4_data.vmid == stage4_req.vmid && stage4_data.gen == gen;

  // Turn a hit into a miss for a clean store, or for an older lookup on
  // another instruction's pending updates
  assign dirty_miss = stage4_req.store && !stage4_data.perm[PERM_D];
  assign owner_conflict = stage4_pending && (!stage4_found || (!stage4_committed && stage4_older));
  assign hit = tag_match && !dirty_miss && !owner_conflict;

  // Ask for a walk
  assign miss_req = stage4_valid && !stage4_kill && !stage4_cleared && !hit;
  assign miss_lookup = stage4_req;

  // Choose the response
  always_comb begin
    respond = 1'b0;
    status = STATUS_RETRY;
    if (stage4_valid && !stage4_kill) begin
      if (stage4_cleared) begin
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

  // Reset the status too, since it is a control output even while valid is low
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_status <= STATUS_HIT;
    end else if (respond) begin
      rsp_status <= status;
    end else if (walk_rsp_valid) begin
      rsp_status <= walk_rsp_status;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      rsp_rob_tag <= stage4_req.rob_tag;
      rsp_pa <= (status == STATUS_HIT) ? {stage4_data.ppn, stage4_req.va[11:0]} : '0;
      rsp_perm <= (status == STATUS_HIT) ? stage4_data.perm : '0;
    end else if (walk_rsp_valid) begin
      rsp_rob_tag <= walk_rsp_tag;
      rsp_pa <= walk_rsp_pa;
      rsp_perm <= walk_rsp_perm;
    end
  end

  // Take ownership on an older hit without pending updates
  always_ff @(posedge clk) begin
    if (rst) begin
      rewrite_valid <= 1'b0;
    end else begin
      rewrite_valid <= stage4_valid && !stage4_kill && !stage4_cleared && hit && stage4_found && !stage4_committed &&
                       stage4_older && !stage4_pending && !stage4_promoted;
    end
  end

  always_ff @(posedge clk) begin
    rewrite_entry <= stage4_entry;
    rewrite_tag <= stage4_req.rob_tag;
    rewrite_idx <= stage4_req.va[20:12];
  end

  // Offer the empty response cycle to a walk
  assign check_empty = !stage4_valid;

  // Count the responses
  assign ev_hit = respond && status == STATUS_HIT;
  assign ev_retry = (respond && status == STATUS_RETRY) || (walk_rsp_valid && walk_rsp_status == STATUS_RETRY);
  assign ev_fault = walk_rsp_valid && walk_rsp_status == STATUS_FAULT;
  assign ev_squash_drop = (issue && issue_kill) || (stage2_valid && stage2_kill) || (stage3_valid && stage3_kill) ||
                          (stage4_valid && stage4_kill);

  // Check that a walk response only takes an empty cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_walk_slot : assert (!(walk_rsp_valid && stage4_valid));
    end
  end

endmodule
