// Speculative translation staging unit

module tlb_stage
  import tlb_pkg::*;
#(
  parameter int WALK_SLOTS = 4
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

  // Broadcast copies for each lookup port, the fill buffer, the walk engine and each tracker quarter
  localparam int COPY_PORT0 = 0;
  localparam int COPY_FILL = 2;
  localparam int COPY_WALK = 3;
  localparam int COPY_TRACKER = 4;
  localparam int COPIES = 8;

  // Resets
  logic core_sync_n;
  logic core_rst;
  logic apb_sync_n;
  logic apb_rst;

  // Broadcasts
  logic                    commit0_valid;
  logic [8:0]              commit0_tag;
  logic                    squash0_valid;
  logic [8:0]              squash0_tag;
  logic                    switch0_valid;
  logic [COPIES-1:0]       commit1_valid;
  logic [COPIES-1:0][8:0]  commit1_tag;
  logic [COPIES-1:0]       squash1_valid;
  logic [COPIES-1:0][8:0]  squash1_tag;
  logic                    head_valid;
  logic [8:0]              head_tag;
  logic [27:0]             guest_root;
  logic [27:0]             host_root;
  logic                    two_stage;

  // Lookup ports and bank arbitration
  lookup_req_t [1:0]       port_req;
  logic [1:0]              port_valid;
  logic [1:0]              port_ready;
  logic [1:0]              port_accept;
  logic [1:0]              port_hold;
  logic [1:0]              candidate_valid;
  logic [1:0]              candidate_late;
  lookup_req_t [1:0]       candidate;
  logic [1:0][8:0]         candidate_idx;
  logic [1:0]              candidate_issue;
  logic [1:0]              candidate_lose;
  logic [1:0][1:0]         req_bank;
  logic [1:0]              ready_hold;
  logic [3:0]              bank_read;
  logic [3:0][6:0]         bank_row;
  logic [3:0]              bank_fill;
  logic [3:0][127:0]       bank_rdata;
  logic [1:0][1:0]         check_bank;
  logic [1:0][127:0]       check_rdata;
  logic [3:0]              bank_parity_ok;
  logic [1:0]              check_parity_ok;

  // Staging state
  clear_event_t            clears;
  clear_event_t            fill_event;
  logic [1:0]              state_valid;
  logic [1:0]              state_pending;
  logic [1:0]              state_promoted;
  logic [7:0]              gen;
  logic                    flush_busy;

  // Hit checks
  logic [1:0][8:0]         owner_idx;
  logic [1:0]              owner_found;
  logic [1:0][6:0]         owner_entry;
  logic [1:0][8:0]         owner_tag;
  logic [1:0]              owner_committed;
  logic [1:0]              miss_req;
  lookup_req_t [1:0]       miss_lookup;
  logic [1:0]              miss_grant;
  logic [1:0]              rewrite_valid;
  logic [1:0][6:0]         rewrite_entry;
  logic [1:0][8:0]         rewrite_tag;
  logic [1:0][8:0]         rewrite_idx;
  logic [1:0]              check_empty;
  logic [1:0]              compare_valid;
  logic [1:0][8:0]         compare_idx;
  logic                    fill_hold;
  logic [1:0]              rsp_valid;
  logic [1:0][8:0]         rsp_rob_tag;
  logic [1:0][39:0]        rsp_pa;
  logic [1:0][7:0]         rsp_perm;
  logic [1:0][1:0]         rsp_status;
  logic [1:0]              ev_hits;
  logic [1:0]              ev_retries;
  logic [1:0]              ev_faults;

  // Walk allocation and results
  logic                    alloc_ready;
  logic                    alloc_valid;
  logic                    alloc_port;
  lookup_req_t             alloc_lookup;
  logic                    done_valid;
  logic                    done_ready;
  logic                    done_port;
  logic [8:0]              done_rob_tag;
  logic [35:0]             done_vpn;
  logic [15:0]             done_asid;
  logic [15:0]             done_vmid;
  logic [7:0]              done_gen;
  logic [1:0]              done_status;
  logic [27:0]             done_ppn;
  logic [7:0]              done_perm;
  logic                    done_chunk_valid;
  logic [4:0]              done_chunk;
  logic                    done_pending;
  logic                    done_found;
  logic [11:0]             done_offset;
  logic                    done_take;
  logic [31:0]             chunk_commit;
  logic [31:0]             chunk_drop;

  // Fill buffer
  logic                    track_free_any;
  logic                    track_free_many;
  logic [6:0]              track_free_entry;
  logic                    track_alloc_capture;
  logic                    track_alloc;
  logic                    track_alloc_at_once;
  logic [8:0]              track_alloc_tag;
  logic [8:0]              track_alloc_idx;
  logic                    track_alloc_chunk_valid;
  logic [4:0]              track_alloc_chunk;
  logic                    track_alloc_pending;
  logic [1:0]              track_done_valid;
  logic [1:0][6:0]         track_done_entry;
  logic [1:0]              track_done_written;
  logic [31:0]             fill_chunk_drop;
  logic [1:0]              bubble;
  logic [1:0]              walk_rsp_valid;
  logic [1:0][8:0]         walk_rsp_tag;
  logic [1:0][39:0]        walk_rsp_pa;
  logic [1:0][7:0]         walk_rsp_perm;
  logic [1:0][1:0]         walk_rsp_status;
  logic                    fill_req;
  logic [8:0]              fill_idx;
  logic                    fill_grant;
  logic                    fill_write_enable;
  logic                    fill_pending;
  logic [3:0]              write_load;
  logic [6:0]              write_row;
  logic [127:0]            write_data;
  logic                    fill_squash_drop;

  // Tracker and promotion
  logic                    row_clear_valid;
  logic [8:0]              row_clear_idx;
  logic                    promotion_candidate_valid;
  logic [8:0]              promotion_candidate_idx;
  logic                    promotion_take;
  logic                    promotion_done;
  logic                    promotion_cancel;
  logic                    promotion_req;
  logic [8:0]              promotion_idx;
  logic                    promotion_grant;
  logic                    promotion_row_valid;
  logic                    promote_valid;
  logic [8:0]              promote_idx;
  logic                    promote_now;
  logic                    fill_sent;
  logic                    held_valid;
  logic [1:0]              port_squash_drop;
  logic [1:0]              check_squash_drop;
  logic                    walk_squash_drop;
  logic                    squash_drop;

  // Invalidation
  inv_t                    inv;
  logic                    inv_start;
  logic                    inv_busy;
  logic                    ack;
  logic [3:0]              sweep_req;
  logic [3:0][6:0]         sweep_row;
  logic [3:0]              sweep_grant;
  logic [3:0][6:0]         sweep_check_row;
  logic [3:0]              sweep_check_valid;
  logic [3:0]              sweep_clear;
  logic [3:0][6:0]         sweep_clear_row;

  // Walk engine and registers
  logic                    walk_l2_req_valid;
  logic                    wc_enable;
  logic                    flush_staging;
  logic                    flush_wc;
  logic                    ev_walk_start;
  logic                    ev_walk_done;
  logic [4:0]              busy_slots;
  logic                    apb_pready;

  // The register block gates its own counters with CTRL bit 1. Faults are counted as responses by the
  // hit checks, because a walk that ends in a fault can still be squashed or answer retry after it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                    counters_enable;
  logic                    ev_walk_fault;
  /* verilator lint_on UNUSEDSIGNAL */

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .rst_sync_n (core_sync_n),
    .rst        (core_rst)
  );

  reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n_in   (presetn),
    .rst_sync_n (apb_sync_n),
    .rst        (apb_rst)
  );

  // Register the ROB broadcasts
  rob_broadcast #(
    .COPIES (COPIES)
  ) u_rob_broadcast (
    .clk               (clk),
    .rst               (core_rst),
    .commit_valid      (rob_commit_valid),
    .commit_tag        (rob_commit_tag),
    .squash_valid      (rob_squash_valid),
    .squash_tag        (rob_squash_tag),
    .switch_valid      (rob_switch_valid),
    .switch_guest_root (rob_switch_guest_root),
    .switch_host_root  (rob_switch_host_root),
    .switch_two_stage  (rob_switch_two_stage),
    .commit0_valid     (commit0_valid),
    .commit0_tag       (commit0_tag),
    .squash0_valid     (squash0_valid),
    .squash0_tag       (squash0_tag),
    .switch0_valid     (switch0_valid),
    .commit1_valid     (commit1_valid),
    .commit1_tag       (commit1_tag),
    .squash1_valid     (squash1_valid),
    .squash1_tag       (squash1_tag),
    .head_valid        (head_valid),
    .head_tag          (head_tag),
    .guest_root        (guest_root),
    .host_root         (host_root),
    .two_stage         (two_stage)
  );

  // Gather the lookup pins
  assign port_valid = {lookup1_req_valid, lookup0_req_valid};
  assign port_req[0] = '{va: lookup0_req_va, asid: lookup0_req_asid, vmid: lookup0_req_vmid,
                         rob_tag: lookup0_req_rob_tag, store: lookup0_req_store};
  assign port_req[1] = '{va: lookup1_req_va, asid: lookup1_req_asid, vmid: lookup1_req_vmid,
                         rob_tag: lookup1_req_rob_tag, store: lookup1_req_store};
  assign req_bank[0] = lookup0_req_va[13:12];
  assign req_bank[1] = lookup1_req_va[13:12];

  // Lower a port's ready for a predicted loss, a forced bank cycle or a walk response
  assign port_hold = ready_hold | bubble;

  // Queue the lookups
  for (genvar p = 0; p < 2; p++) begin : g_port
    lookup_port u_port (
      .clk             (clk),
      .rst             (core_rst),
      .req_valid       (port_valid[p]),
      .req             (port_req[p]),
      .req_ready       (port_ready[p]),
      .accept          (port_accept[p]),
      .hold            (port_hold[p]),
      .squash0_valid   (squash0_valid),
      .squash0_tag     (squash0_tag),
      .squash1_valid   (squash1_valid[COPY_PORT0 + p]),
      .squash1_tag     (squash1_tag[COPY_PORT0 + p]),
      .candidate_valid (candidate_valid[p]),
      .candidate_late  (candidate_late[p]),
      .candidate       (candidate[p]),
      .candidate_lose  (candidate_lose[p]),
      .squash_drop     (port_squash_drop[p])
    );

    assign candidate_idx[p] = candidate[p].va[20:12];
  end

  // Keep fills off rows that a lookup is comparing
  assign fill_hold = (compare_valid[0] && compare_idx[0] == fill_idx) ||
                     (compare_valid[1] && compare_idx[1] == fill_idx);

  // Arbitrate the banks
  staging_crossbar u_crossbar (
    .clk             (clk),
    .rst             (core_rst),
    .candidate_valid (candidate_valid),
    .candidate_late  (candidate_late),
    .candidate_idx   (candidate_idx),
    .candidate_issue (candidate_issue),
    .candidate_lose  (candidate_lose),
    .req_valid       (port_valid),
    .req_ready       (port_ready),
    .req_bank        (req_bank),
    .ready_hold      (ready_hold),
    .fill_req        (fill_req),
    .fill_idx        (fill_idx),
    .fill_hold       (fill_hold),
    .fill_grant      (fill_grant),
    .sweep_req       (sweep_req),
    .sweep_row       (sweep_row),
    .sweep_grant     (sweep_grant),
    .promotion_req   (promotion_req),
    .promotion_idx   (promotion_idx),
    .promotion_grant (promotion_grant),
    .bank_read       (bank_read),
    .bank_row        (bank_row),
    .bank_fill       (bank_fill),
    .bank_rdata      (bank_rdata),
    .bank_parity_ok  (bank_parity_ok),
    .check_bank      (check_bank),
    .check_rdata     (check_rdata),
    .check_parity_ok (check_parity_ok)
  );

  // Staging banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    staging_bank u_bank (
      .clk            (clk),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .read_en        (bank_read[b]),
      .read_row       (bank_row[b]),
      .write_load     (write_load[b]),
      .write_row_in   (write_row),
      .write_data_in  (write_data),
      .write_grant    (bank_fill[b]),
      .write_allow    (fill_write_enable),
      .read_data      (bank_rdata[b]),
      .read_parity_ok (bank_parity_ok[b])
    );
  end

  // Collect the clears and the fill of this cycle
  always_comb begin
    clears = '0;
    clears.all = switch0_valid || flush_staging;
    clears.sweep_valid = sweep_clear;
    clears.sweep_row = sweep_clear_row;
    clears.row_valid = row_clear_valid;
    clears.row_idx = row_clear_idx;
    clears.fill_valid = fill_write_enable;
    clears.fill_idx = fill_idx;
    fill_event = '0;
    fill_event.fill_valid = fill_write_enable;
    fill_event.fill_idx = fill_idx;
  end

  // Valid, pending and promoted flops
  staging_state u_state (
    .clk             (clk),
    .rst             (core_rst),
    .clears          (clears),
    .fill_pending    (fill_pending),
    .promote_valid   (promote_valid),
    .promote_idx     (promote_idx),
    .promote_now     (promote_now),
    .lookup_idx      (candidate_idx),
    .lookup_valid    (state_valid),
    .lookup_pending  (state_pending),
    .lookup_promoted (state_promoted),
    .promotion_idx   (promotion_idx),
    .promotion_valid (promotion_row_valid),
    .sweep_row       (sweep_check_row),
    .sweep_valid     (sweep_check_valid),
    .flush           (flush_staging),
    .gen             (gen),
    .flush_busy      (flush_busy)
  );

  // Hit checks
  for (genvar p = 0; p < 2; p++) begin : g_check
    lookup_check u_check (
      .clk             (clk),
      .rst             (core_rst),
      .scan_en         (scan_en),
      .issue           (candidate_issue[p]),
      .issue_req       (candidate[p]),
      .issue_valid     (state_valid[p]),
      .issue_pending   (state_pending[p]),
      .issue_promoted  (state_promoted[p]),
      .clears          (clears),
      .squash1_valid   (squash1_valid[COPY_PORT0 + p]),
      .squash1_tag     (squash1_tag[COPY_PORT0 + p]),
      .gen             (gen),
      .owner_idx       (owner_idx[p]),
      .owner_found     (owner_found[p]),
      .owner_entry     (owner_entry[p]),
      .owner_tag       (owner_tag[p]),
      .owner_committed (owner_committed[p]),
      .read_bank       (check_bank[p]),
      .read_data       (check_rdata[p]),
      .read_parity_ok  (check_parity_ok[p]),
      .miss_req        (miss_req[p]),
      .miss_lookup     (miss_lookup[p]),
      .miss_grant      (miss_grant[p]),
      .rewrite_valid   (rewrite_valid[p]),
      .rewrite_entry   (rewrite_entry[p]),
      .rewrite_tag     (rewrite_tag[p]),
      .rewrite_idx     (rewrite_idx[p]),
      .compare_valid   (compare_valid[p]),
      .compare_idx     (compare_idx[p]),
      .check_empty     (check_empty[p]),
      .walk_rsp_valid  (walk_rsp_valid[p]),
      .walk_rsp_tag    (walk_rsp_tag[p]),
      .walk_rsp_pa     (walk_rsp_pa[p]),
      .walk_rsp_perm   (walk_rsp_perm[p]),
      .walk_rsp_status (walk_rsp_status[p]),
      .rsp_valid       (rsp_valid[p]),
      .rsp_rob_tag     (rsp_rob_tag[p]),
      .rsp_pa          (rsp_pa[p]),
      .rsp_perm        (rsp_perm[p]),
      .rsp_status      (rsp_status[p]),
      .ev_hit          (ev_hits[p]),
      .ev_retry        (ev_retries[p]),
      .ev_fault        (ev_faults[p]),
      .ev_squash_drop  (check_squash_drop[p])
    );
  end

  // Allocate walks and keep their page offsets.
  // A row frees only in the cycle after the fill buffer takes its walk, while the
  // slot frees in the cycle of its last PTE. Two rows beyond the slots cover the
  // walk in the engine's output register and the walk taken this cycle, so
  // a slot is never refused for want of a row.
  walk_request_table #(
    .WALKS (WALK_SLOTS + 2)
  ) u_walk_table (
    .clk           (clk),
    .rst           (core_rst),
    .miss_req      (miss_req),
    .miss_lookup   (miss_lookup),
    .miss_grant    (miss_grant),
    .alloc_ready   (alloc_ready),
    .alloc_valid   (alloc_valid),
    .alloc_port    (alloc_port),
    .alloc_lookup  (alloc_lookup),
    .squash0_valid (squash0_valid),
    .squash0_tag   (squash0_tag),
    .squash1_valid (squash1_valid[COPY_FILL]),
    .squash1_tag   (squash1_tag[COPY_FILL]),
    .done_valid    (done_valid),
    .done_port     (done_port),
    .done_rob_tag  (done_rob_tag),
    .done_take     (done_take),
    .done_found    (done_found),
    .done_offset   (done_offset),
    .squash_drop   (walk_squash_drop)
  );

  // Walk engine
  walk_engine #(
    .WALK_SLOTS (WALK_SLOTS)
  ) u_walk_engine (
    .clk              (clk),
    .rst              (core_rst),
    .alloc_ready      (alloc_ready),
    .alloc_valid      (alloc_valid),
    .alloc_port       (alloc_port),
    .alloc_va         (alloc_lookup.va),
    .alloc_asid       (alloc_lookup.asid),
    .alloc_vmid       (alloc_lookup.vmid),
    .alloc_rob_tag    (alloc_lookup.rob_tag),
    .alloc_store      (alloc_lookup.store),
    .alloc_gen        (gen),
    .guest_root       (guest_root),
    .host_root        (host_root),
    .two_stage        (two_stage),
    .squash0_valid    (squash0_valid),
    .squash0_tag      (squash0_tag),
    .squash1_valid    (squash1_valid[COPY_WALK]),
    .squash1_tag      (squash1_tag[COPY_WALK]),
    .head_valid       (head_valid),
    .head_tag         (head_tag),
    .done_valid       (done_valid),
    .done_ready       (done_ready),
    .done_port        (done_port),
    .done_rob_tag     (done_rob_tag),
    .done_vpn         (done_vpn),
    .done_asid        (done_asid),
    .done_vmid        (done_vmid),
    .done_gen         (done_gen),
    .done_status      (done_status),
    .done_ppn         (done_ppn),
    .done_perm        (done_perm),
    .done_chunk_valid (done_chunk_valid),
    .done_chunk       (done_chunk),
    .done_pending     (done_pending),
    .chunk_commit     (chunk_commit),
    .chunk_drop       (chunk_drop),
    .inv_active       (inv.active),
    .inv_start        (inv_start),
    .inv_kind         (inv.kind),
    .inv_vpn          (inv.vpn),
    .inv_asid         (inv.asid),
    .inv_vmid         (inv.vmid),
    .inv_busy         (inv_busy),
    .l2_req_valid     (walk_l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_tag       (l2_req_tag),
    .l2_req_op        (l2_req_op),
    .l2_req_addr      (l2_req_addr),
    .l2_req_mask      (l2_req_mask),
    .l2_rsp_valid     (l2_rsp_valid),
    .l2_rsp_tag       (l2_rsp_tag),
    .l2_rsp_data      (l2_rsp_data),
    .l2_rsp_error     (l2_rsp_error),
    .wc_enable        (wc_enable),
    .wc_flush         (flush_wc),
    .scan_en          (scan_en),
    .ev_walk_start    (ev_walk_start),
    .ev_walk_done     (ev_walk_done),
    .ev_fault         (ev_walk_fault),
    .busy_slots       (busy_slots)
  );

  // Fill buffer
  fill_buffer u_fill_buffer (
    .clk                     (clk),
    .rst                     (core_rst),
    .scan_en                 (scan_en),
    .done_valid              (done_valid),
    .done_ready              (done_ready),
    .done_port               (done_port),
    .done_rob_tag            (done_rob_tag),
    .done_vpn                (done_vpn),
    .done_asid               (done_asid),
    .done_vmid               (done_vmid),
    .done_gen                (done_gen),
    .done_status             (done_status),
    .done_ppn                (done_ppn),
    .done_perm               (done_perm),
    .done_chunk_valid        (done_chunk_valid),
    .done_chunk              (done_chunk),
    .done_pending            (done_pending),
    .done_found              (done_found),
    .done_offset             (done_offset),
    .done_take               (done_take),
    .squash0_valid           (squash0_valid),
    .squash0_tag             (squash0_tag),
    .squash1_valid           (squash1_valid[COPY_FILL]),
    .squash1_tag             (squash1_tag[COPY_FILL]),
    .head_valid              (head_valid),
    .head_tag                (head_tag),
    .gen                     (gen),
    .inv                     (inv),
    .track_free_any          (track_free_any),
    .track_free_many         (track_free_many),
    .track_free_entry        (track_free_entry),
    .track_alloc_capture     (track_alloc_capture),
    .track_alloc             (track_alloc),
    .track_alloc_at_once     (track_alloc_at_once),
    .track_alloc_tag         (track_alloc_tag),
    .track_alloc_idx         (track_alloc_idx),
    .track_alloc_chunk_valid (track_alloc_chunk_valid),
    .track_alloc_chunk       (track_alloc_chunk),
    .track_alloc_pending     (track_alloc_pending),
    .track_done_valid        (track_done_valid),
    .track_done_entry        (track_done_entry),
    .track_done_written      (track_done_written),
    .chunk_drop              (fill_chunk_drop),
    .check_empty             (check_empty),
    .bubble                  (bubble),
    .walk_rsp_valid          (walk_rsp_valid),
    .walk_rsp_tag            (walk_rsp_tag),
    .walk_rsp_pa             (walk_rsp_pa),
    .walk_rsp_perm           (walk_rsp_perm),
    .walk_rsp_status         (walk_rsp_status),
    .fill_req                (fill_req),
    .fill_idx                (fill_idx),
    .fill_grant              (fill_grant),
    .fill_write_enable       (fill_write_enable),
    .fill_pending            (fill_pending),
    .write_load              (write_load),
    .write_row               (write_row),
    .write_data              (write_data),
    .ev_squash_drop          (fill_squash_drop)
  );

  // Promotion tracker
  promotion_tracker u_tracker (
    .clk                       (clk),
    .rst                       (core_rst),
    .scan_en                   (scan_en),
    .commit1_valid             (commit1_valid[COPY_TRACKER +: 4]),
    .commit1_tag               (commit1_tag[COPY_TRACKER +: 4]),
    .squash1_valid             (squash1_valid[COPY_TRACKER +: 4]),
    .squash1_tag               (squash1_tag[COPY_TRACKER +: 4]),
    .commit0_valid             (commit0_valid),
    .commit0_tag               (commit0_tag),
    .squash0_valid             (squash0_valid),
    .squash0_tag               (squash0_tag),
    .head_valid                (head_valid),
    .head_tag                  (head_tag),
    .free_any                  (track_free_any),
    .free_many                 (track_free_many),
    .free_entry                (track_free_entry),
    .alloc_capture             (track_alloc_capture),
    .alloc                     (track_alloc),
    .alloc_at_once             (track_alloc_at_once),
    .alloc_tag                 (track_alloc_tag),
    .alloc_idx                 (track_alloc_idx),
    .alloc_chunk_valid         (track_alloc_chunk_valid),
    .alloc_chunk               (track_alloc_chunk),
    .alloc_pending             (track_alloc_pending),
    .fill_done_valid           (track_done_valid),
    .fill_done_entry           (track_done_entry),
    .fill_done_written         (track_done_written),
    .clears                    (clears),
    .fill_req                  (fill_req),
    .fill_idx                  (fill_idx),
    .owner_idx                 (owner_idx),
    .owner_found               (owner_found),
    .owner_entry               (owner_entry),
    .owner_tag                 (owner_tag),
    .owner_committed           (owner_committed),
    .rewrite_valid             (rewrite_valid),
    .rewrite_entry             (rewrite_entry),
    .rewrite_tag               (rewrite_tag),
    .rewrite_idx               (rewrite_idx),
    .row_clear_valid           (row_clear_valid),
    .row_clear_idx             (row_clear_idx),
    .promotion_candidate_valid (promotion_candidate_valid),
    .promotion_candidate_idx   (promotion_candidate_idx),
    .promotion_take            (promotion_take),
    .promotion_done            (promotion_done),
    .promotion_cancel          (promotion_cancel),
    .handoff_chunk_drop        (fill_chunk_drop),
    .chunk_commit              (chunk_commit),
    .chunk_drop                (chunk_drop)
  );

  // Promotion read and L2 TLB fill
  l2tlb_port u_l2tlb_port (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .candidate_valid (promotion_candidate_valid),
    .candidate_idx   (promotion_candidate_idx),
    .take            (promotion_take),
    .read_req        (promotion_req),
    .read_idx        (promotion_idx),
    .read_grant      (promotion_grant),
    .row_valid       (promotion_row_valid),
    .bank_rdata      (bank_rdata),
    .clears          (clears),
    .inv             (inv),
    .done            (promotion_done),
    .cancel          (promotion_cancel),
    .promote_valid   (promote_valid),
    .promote_idx     (promote_idx),
    .promote_now     (promote_now),
    .fill_sent       (fill_sent),
    .fill_valid      (held_valid),
    .fill_data       (l2tlb_fill_data),
    .fill_ready      (l2tlb_fill_ready)
  );

  // Invalidation engine
  invalidation_engine u_invalidation (
    .clk             (clk),
    .rst             (core_rst),
    .inv_valid       (inv_valid),
    .inv_kind        (inv_kind),
    .inv_vpn         (inv_vpn),
    .inv_asid        (inv_asid),
    .inv_vmid        (inv_vmid),
    .inv_ack         (ack),
    .inv             (inv),
    .inv_start       (inv_start),
    .walk_busy       (inv_busy),
    .sweep_req       (sweep_req),
    .sweep_row       (sweep_row),
    .sweep_grant     (sweep_grant),
    .bank_rdata      (bank_rdata),
    .check_row       (sweep_check_row),
    .check_row_valid (sweep_check_valid),
    .fills           (fill_event),
    .sweep_clear     (sweep_clear),
    .sweep_clear_row (sweep_clear_row)
  );

  // Count cycles in which a squash drops a lookup, walk or fill-buffer entry
  assign squash_drop = (|port_squash_drop) || (|check_squash_drop) || walk_squash_drop || fill_squash_drop;

  // Registers
  apb_registers #(
    .WALK_SLOTS (WALK_SLOTS)
  ) u_registers (
    .pclk              (pclk),
    .prst              (apb_rst),
    .prst_early        (!apb_sync_n),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .pstrb             (pstrb),
    .pprot             (pprot),
    .prdata            (prdata),
    .pready            (apb_pready),
    .pslverr           (pslverr),
    .clk               (clk),
    .rst               (core_rst),
    .core_in_reset     (core_rst),
    .scan_en           (scan_en),
    .wc_enable         (wc_enable),
    .counters_enable   (counters_enable),
    .flush_staging     (flush_staging),
    .flush_wc          (flush_wc),
    .status_flush_busy (flush_busy),
    .status_inv_active (inv.active),
    .status_busy_slots (busy_slots),
    .ev_lookups        (port_accept),
    .ev_hits           (ev_hits),
    .ev_retries        (ev_retries),
    .ev_faults         (ev_faults),
    .ev_walk_start     (ev_walk_start),
    .ev_walk_done      (ev_walk_done),
    .ev_promotion      (fill_sent),
    .ev_invalidation   (inv_start),
    .ev_switch         (switch0_valid),
    .ev_squash_drop    (squash_drop)
  );

  // Drive the lookup outputs, with the handshakes low while the core reset is asserted
  assign lookup0_req_ready = port_ready[0] && core_sync_n;
  assign lookup1_req_ready = port_ready[1] && core_sync_n;
  assign lookup0_rsp_valid = rsp_valid[0] && core_sync_n;
  assign lookup1_rsp_valid = rsp_valid[1] && core_sync_n;
  assign lookup0_rsp_rob_tag = rsp_rob_tag[0];
  assign lookup1_rsp_rob_tag = rsp_rob_tag[1];
  assign lookup0_rsp_pa = rsp_pa[0];
  assign lookup1_rsp_pa = rsp_pa[1];
  assign lookup0_rsp_perm = rsp_perm[0];
  assign lookup1_rsp_perm = rsp_perm[1];
  assign lookup0_rsp_status = rsp_status[0];
  assign lookup1_rsp_status = rsp_status[1];

  // Drive the other handshakes
  assign l2_req_valid = walk_l2_req_valid && core_sync_n;
  assign l2tlb_fill_valid = held_valid && core_sync_n;
  assign inv_ack = ack && core_sync_n;
  assign pready = apb_pready && apb_sync_n;

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
