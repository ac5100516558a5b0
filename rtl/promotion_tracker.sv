// Promotion tracker

module promotion_tracker
  import tlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Broadcasts, a stage-1 copy per quarter, and stage 0 and the head for allocations
  input  logic [3:0]        commit1_valid,
  input  logic [3:0][8:0]   commit1_tag,
  input  logic [3:0]        squash1_valid,
  input  logic [3:0][8:0]   squash1_tag,
  input  logic              commit0_valid,
  input  logic [8:0]        commit0_tag,
  input  logic              squash0_valid,
  input  logic [8:0]        squash0_tag,
  input  logic              head_valid,
  input  logic [8:0]        head_tag,

  // Allocation at the fill-buffer input
  output logic              free_any,
  output logic              free_many,
  output logic [6:0]        free_entry,
  input  logic              alloc_capture,
  input  logic              alloc,
  input  logic              alloc_at_once,
  input  logic [8:0]        alloc_tag,
  input  logic [8:0]        alloc_idx,
  input  logic              alloc_chunk_valid,
  input  logic [4:0]        alloc_chunk,
  input  logic              alloc_pending,

  // End of each fill-buffer write
  input  logic [1:0]        fill_done_valid,
  input  logic [1:0][6:0]   fill_done_entry,
  input  logic [1:0]        fill_done_written,

  // Overwrites and clears of this cycle, and the fill waiting for its bank
  input  clear_event_t      clears,
  input  logic              fill_req,
  input  logic [8:0]        fill_idx,

  // Owner search (lookup cycle 2)
  input  logic [1:0][8:0]   owner_idx,
  output logic [1:0]        owner_found,
  output logic [1:0][6:0]   owner_entry,
  output logic [1:0][8:0]   owner_tag,
  output logic [1:0]        owner_committed,

  // Owner rewrites
  input  logic [1:0]        rewrite_valid,
  input  logic [1:0][6:0]   rewrite_entry,
  input  logic [1:0][8:0]   rewrite_tag,
  input  logic [1:0][8:0]   rewrite_idx,

  // Row clears after a squash
  output logic              row_clear_valid,
  output logic [8:0]        row_clear_idx,

  // Promotion
  output logic              promotion_candidate_valid,
  output logic [8:0]        promotion_candidate_idx,
  input  logic              promotion_take,
  input  logic              promotion_done,
  input  logic              promotion_cancel,

  // Chunk control
  input  logic [31:0]       handoff_chunk_drop,
  output logic [31:0]       chunk_commit,
  output logic [31:0]       chunk_drop
);

  localparam int N = TRACKER_ENTRIES;
  localparam int QUARTER = N / 4;

  // Entry state
  logic [N-1:0]           valid;
  logic [N-1:0]           committed;
  logic [N-1:0]           linked;
  logic [N-1:0]           filled;
  logic [N-1:0]           clear_req;
  logic [N-1:0]           chunk_valid;

  // Entry payload
  logic [N-1:0][8:0]      owner;
  logic [N-1:0][8:0]      idx;
  logic [N-1:0][4:0]      chunk;
  logic [N-1:0]           pending;

  // Per-entry terms
  logic [N-1:0]           live;
  logic [N-1:0]           commit_now;
  logic [N-1:0]           kill_now;
  logic [N-1:0]           link_set;
  logic [N-1:0]           fill_end;
  logic [N-1:0]           overwrite;
  logic [N-1:0]           alloc_here;
  logic [N-1:0]           capture_here;
  logic [N-1:0]           rewrite_apply;
  logic [N-1:0][8:0]      new_owner;
  logic [N-1:0]           clear_issue;
  logic [N-1:0]           promoting;
  logic [N-1:0]           promotion_end;
  logic [N-1:0]           eligible;
  logic [N-1:0]           retire;
  logic [N-1:0]           payload_clk;

  // Shared terms
  logic                   alloc_committed;
  logic [1:0]             rewrite_live;
  logic                   promotion_busy;
  logic [6:0]             promotion_entry;
  logic                   candidate_valid;
  logic [6:0]             candidate_entry;
  logic                   offer_valid;
  logic [6:0]             offer_entry;
  logic [8:0]             offer_idx;
  logic [7:0]             candidate_pick;
  logic [7:0]             clear_pick;
  logic                   clear_candidate_valid;
  logic [6:0]             clear_candidate;
  logic [N-1:0]           clear_candidate_onehot;
  logic                   clear_now;
  logic [7:0]             free_pick;
  logic [1:0]             free_count;
  logic [N-1:0]           free_vec;
  logic [127:0]           pointed;
  logic                   pointed_free;
  logic [127:0]           valid_wide;
  logic [3:0][31:0]       quarter_commit_next;
  logic [3:0][31:0]       quarter_drop_next;
  logic [3:0][31:0]       quarter_commit;
  logic [3:0][31:0]       quarter_drop;
  logic [31:0]            handoff_commit_next;
  logic [31:0]            handoff_commit;
  logic [31:0]            handoff_drop;
  logic [127:0]           clear_req_wide;
  logic [127:0]           eligible_wide;
  logic [127:0][8:0]      idx_wide;

  // Widen the arrays read by entry number to every 7-bit value
  assign clear_req_wide = 128'(clear_req);
  assign valid_wide = 128'(valid);
  assign eligible_wide = 128'(eligible);

  always_comb begin
    idx_wide = '0;
    for (int e = 0; e < N; e++) begin
      idx_wide[e] = idx[e];
    end
  end

  // Lowest set bit of a vector, as {found, index}
  function automatic logic [7:0] lowest_set(input logic [127:0] bits);
    logic [127:0]      found;
    logic [127:0][6:0] index;
    for (int n = 0; n < 128; n++) begin
      found[n] = bits[n];
      index[n] = 7'(n);
    end
    for (int level = 0; level < 7; level++) begin
      for (int n = 0; n < (64 >> level); n++) begin
        index[n] = found[2 * n] ? index[2 * n] : index[2 * n + 1];
        found[n] = found[2 * n] || found[2 * n + 1];
      end
    end
    return {found[0], found[0] ? index[0] : 7'd0};
  endfunction

  // Whether a vector has one, or two or more, bits set, as {many, any}
  function automatic logic [1:0] count_to_two(input logic [127:0] bits);
    logic [127:0] any;
    logic [127:0] many;
    for (int n = 0; n < 128; n++) begin
      any[n] = bits[n];
      many[n] = 1'b0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int n = 0; n < (64 >> level); n++) begin
        many[n] = many[2 * n] || many[2 * n + 1] || (any[2 * n] && any[2 * n + 1]);
        any[n] = any[2 * n] || any[2 * n + 1];
      end
    end
    return {many[0], any[0]};
  endfunction

  // Commit state of a new entry.
  // The last free entry goes only to the ROB head's walk and commits at once.
  assign alloc_committed = alloc_at_once || (head_valid && rob_older(alloc_tag, head_tag)) ||
                           (commit0_valid && rob_older(alloc_tag, commit0_tag));

  // Drop rewrites whose new owner is already squashed
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      rewrite_live[p] = rewrite_valid[p] && !rob_squashed(squash0_valid, squash0_tag, rewrite_tag[p]) &&
                        !rob_squashed(squash1_valid[0], squash1_tag[0], rewrite_tag[p]);
    end
  end

  // Pick the next row clear a cycle ahead, and issue it if still wanted.
  // A clear waits while a fill of its row is pending, and that fill cancels it.
  assign clear_pick = lowest_set(128'(clear_req) & ~128'(clear_candidate_onehot));
  assign clear_now = clear_candidate_valid && clear_req_wide[clear_candidate] &&
                     !(fill_req && fill_idx == idx_wide[clear_candidate]);

  always_comb begin
    clear_candidate_onehot = '0;
    if (clear_candidate_valid) begin
      clear_candidate_onehot[clear_candidate] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_candidate_valid <= 1'b0;
      clear_candidate <= '0;
    end else begin
      clear_candidate_valid <= clear_pick[7];
      clear_candidate <= clear_pick[6:0];
    end
  end

  // Decide each entry's events.
  // A commit of the same cycle is applied before the squash.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      int q;
      logic [1:0] rewrite_hit;
      q = e / QUARTER;
      live[e] = valid[e] && !clear_req[e];
      commit_now[e] = live[e] && !committed[e] && commit1_valid[q] && rob_older(owner[e], commit1_tag[q]);
      kill_now[e] = live[e] && !committed[e] && !commit_now[e] &&
                    rob_squashed(squash1_valid[q], squash1_tag[q], owner[e]);
      link_set[e] = 1'b0;
      fill_end[e] = 1'b0;
      for (int i = 0; i < 2; i++) begin
        if (fill_done_valid[i] && fill_done_entry[i] == 7'(e)) begin
          fill_end[e] = 1'b1;
          link_set[e] = link_set[e] || fill_done_written[i];
        end
      end
      overwrite[e] = valid[e] && clears.fill_valid && clears.fill_idx == idx[e] && !link_set[e];
      alloc_here[e] = alloc && free_entry == 7'(e);
      capture_here[e] = alloc_capture && free_entry == 7'(e) && !valid[e];
      for (int p = 0; p < 2; p++) begin
        rewrite_hit[p] = rewrite_live[p] && rewrite_entry[p] == 7'(e) && live[e] && linked[e] &&
                         !committed[e] && !commit_now[e] && !kill_now[e] && idx[e] == rewrite_idx[p] &&
                         rob_older(rewrite_tag[p], owner[e]);
      end
      rewrite_apply[e] = |rewrite_hit;
      if (rewrite_hit == 2'b11) begin
        new_owner[e] = rob_older(rewrite_tag[0], rewrite_tag[1]) ? rewrite_tag[0] : rewrite_tag[1];
      end else if (rewrite_hit[0]) begin
        new_owner[e] = rewrite_tag[0];
      end else begin
        new_owner[e] = rewrite_tag[1];
      end
      clear_issue[e] = clear_now && clear_candidate == 7'(e);
      promoting[e] = promotion_busy && promotion_entry == 7'(e);
      promotion_end[e] = promoting[e] && promotion_done;
      eligible[e] = valid[e] && committed[e] && linked[e] && filled[e] && !promoting[e];
    end
  end

  // Free entries with nothing left to do
  always_comb begin
    for (int e = 0; e < N; e++) begin
      logic committed_next;
      logic linked_next;
      logic filled_next;
      committed_next = committed[e] || commit_now[e];
      linked_next = linked[e] && !clears.all && !overwrite[e] && !kill_now[e];
      filled_next = filled[e] || fill_end[e];
      retire[e] = (kill_now[e] && !(pending[e] && linked[e])) ||
                   clear_issue[e] ||
                   (clear_req[e] && (clears.all || overwrite[e])) ||
                   promotion_end[e] ||
                   (committed_next && filled_next && !linked_next && !link_set[e] && !promoting[e]) ||
                   (!committed_next && filled_next && !linked_next && !link_set[e] && !chunk_valid[e] &&
                    !clear_req[e] && !kill_now[e]);
    end
  end

  // Update the entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      committed <= '0;
      linked <= '0;
      filled <= '0;
      clear_req <= '0;
      chunk_valid <= '0;
    end else begin
      for (int e = 0; e < N; e++) begin
        if (alloc_here[e]) begin
          valid[e] <= 1'b1;
          committed[e] <= alloc_committed;
          linked[e] <= 1'b0;
          filled[e] <= 1'b0;
          clear_req[e] <= 1'b0;
          chunk_valid[e] <= alloc_chunk_valid && !alloc_committed;
        end else begin
          valid[e] <= valid[e] && !retire[e];
          committed[e] <= committed[e] || commit_now[e];
          linked[e] <= !clears.all && !overwrite[e] && !kill_now[e] && (linked[e] || link_set[e]);
          filled[e] <= filled[e] || fill_end[e];
          clear_req[e] <= !clears.all && !overwrite[e] && !clear_issue[e] &&
                          (clear_req[e] || (kill_now[e] && pending[e] && linked[e]));
          chunk_valid[e] <= chunk_valid[e] && !commit_now[e] && !kill_now[e];
        end
      end
    end
  end

  // Write the payload on every hand-off into the free entry, or on an owner rewrite.
  // The hand-off decides late whether the entry is really taken, so the
  // payload is written early and only the state bits wait for the decision.
  // With no entry free the pointer rests on a valid entry, which a refused
  // hand-off must leave alone.
  for (genvar e = 0; e < N; e++) begin : g_payload
    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_here[e] || rewrite_apply[e]),
      .test_enable (scan_en),
      .gated_clk   (payload_clk[e])
    );

    logic [8:0] owner_q;
    logic [8:0] idx_q;
    logic [4:0] chunk_q;
    logic       pending_q;

    always_ff @(posedge payload_clk[e]) begin
      if (capture_here[e]) begin
        owner_q <= alloc_tag;
        idx_q <= alloc_idx;
        chunk_q <= alloc_chunk;
        pending_q <= alloc_pending;
      end else begin
        owner_q <= new_owner[e];
      end
    end

    assign owner[e] = owner_q;
    assign idx[e] = idx_q;
    assign chunk[e] = chunk_q;
    assign pending[e] = pending_q;
  end

  // Search for the linked owner of a row and read it.
  // At most one entry holds a row's link, so the match is one-hot.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [N-1:0] match;
      logic [6:0]   number;
      logic [8:0]   tag;
      logic         owner_done;
      for (int e = 0; e < N; e++) begin
        match[e] = valid[e] && linked[e] && idx[e] == owner_idx[p];
      end
      number = '0;
      tag = '0;
      owner_done = 1'b0;
      for (int e = 0; e < N; e++) begin
        if (match[e]) begin
          number = number | 7'(e);
          tag = tag | owner[e];
          owner_done = owner_done | committed[e];
        end
      end
      owner_found[p] = |match;
      owner_entry[p] = number;
      owner_tag[p] = tag;
      owner_committed[p] = owner_done;
    end
  end

  // Issue one row clear a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      row_clear_valid <= 1'b0;
    end else begin
      row_clear_valid <= clear_now && !clears.all;
    end
  end

  always_ff @(posedge clk) begin
    row_clear_idx <= idx_wide[clear_candidate];
  end

  // Choose the next promotion, and read its row index a cycle later
  assign candidate_pick = lowest_set(128'(eligible));

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      candidate_entry <= '0;
      offer_valid <= 1'b0;
      offer_entry <= '0;
    end else begin
      candidate_valid <= candidate_pick[7];
      candidate_entry <= candidate_pick[6:0];
      offer_valid <= candidate_valid;
      offer_entry <= candidate_entry;
    end
  end

  always_ff @(posedge clk) begin
    offer_idx <= idx_wide[candidate_entry];
  end

  // Offer it while it is still eligible and still holds that row
  assign promotion_candidate_valid = offer_valid && !promotion_busy && eligible_wide[offer_entry] &&
                                     idx_wide[offer_entry] == offer_idx;
  assign promotion_candidate_idx = offer_idx;

  always_ff @(posedge clk) begin
    if (rst) begin
      promotion_busy <= 1'b0;
      promotion_entry <= '0;
    end else if (promotion_take) begin
      promotion_busy <= 1'b1;
      promotion_entry <= offer_entry;
    end else if (promotion_done || promotion_cancel) begin
      promotion_busy <= 1'b0;
    end
  end

  // Point at a free entry for the next allocation.
  // The search leaves out the entry pointed at now, so the late allocation
  // decision only chooses between the two results.
  always_comb begin
    pointed = '0;
    pointed[free_entry] = 1'b1;
  end

  assign free_vec = ~valid & ~pointed[N-1:0];
  assign free_pick = lowest_set(128'(free_vec));
  assign free_count = count_to_two(128'(free_vec));
  assign pointed_free = free_any && !valid_wide[free_entry];

  always_ff @(posedge clk) begin
    if (rst) begin
      free_entry <= '0;
      free_any <= 1'b0;
      free_many <= 1'b0;
    end else if (alloc) begin
      free_entry <= free_pick[6:0];
      free_any <= free_count[0];
      free_many <= free_count[1];
    end else begin
      free_entry <= pointed_free ? free_entry : free_pick[6:0];
      free_any <= pointed_free || free_count[0];
      free_many <= free_count[1] || (pointed_free && free_count[0]);
    end
  end

  // Commit and drop chunks, registered per quarter to keep the wires local
  always_comb begin
    quarter_commit_next = '0;
    quarter_drop_next = '0;
    for (int e = 0; e < N; e++) begin
      if (commit_now[e] && chunk_valid[e]) begin
        quarter_commit_next[e / QUARTER][chunk[e]] = 1'b1;
      end
      if (kill_now[e] && chunk_valid[e]) begin
        quarter_drop_next[e / QUARTER][chunk[e]] = 1'b1;
      end
    end
    handoff_commit_next = '0;
    if (alloc && alloc_committed && alloc_chunk_valid) begin
      handoff_commit_next[alloc_chunk] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quarter_commit <= '0;
      quarter_drop <= '0;
      handoff_commit <= '0;
      handoff_drop <= '0;
    end else begin
      quarter_commit <= quarter_commit_next;
      quarter_drop <= quarter_drop_next;
      handoff_commit <= handoff_commit_next;
      handoff_drop <= handoff_chunk_drop;
    end
  end

  assign chunk_commit = quarter_commit[0] | quarter_commit[1] | quarter_commit[2] | quarter_commit[3] | handoff_commit;
  assign chunk_drop = quarter_drop[0] | quarter_drop[1] | quarter_drop[2] | quarter_drop[3] | handoff_drop;

endmodule
