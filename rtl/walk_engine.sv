// Walk engine

module walk_engine #(
  parameter int WALK_SLOTS = 12
) (
  input  logic        clk,
  input  logic        rst,

  // allocation, lookup cycle 4
  output logic        alloc_ready,
  input  logic        alloc_valid,
  input  logic        alloc_port,
  // The page offset plays no part in a walk
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] alloc_va,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] alloc_asid,
  input  logic [15:0] alloc_vmid,
  input  logic [8:0]  alloc_rob_tag,
  input  logic        alloc_store,
  input  logic [7:0]  alloc_gen,

  // current domain
  input  logic [27:0] guest_root,
  input  logic [27:0] host_root,
  input  logic        two_stage,

  // broadcasts
  input  logic        squash0_valid,
  input  logic [8:0]  squash0_tag,
  input  logic        squash1_valid,
  input  logic [8:0]  squash1_tag,
  input  logic        head_valid,
  input  logic [8:0]  head_tag,

  // finished walks
  output logic        done_valid,
  input  logic        done_ready,
  output logic        done_port,
  output logic [8:0]  done_rob_tag,
  output logic [35:0] done_vpn,
  output logic [15:0] done_asid,
  output logic [15:0] done_vmid,
  output logic [7:0]  done_gen,
  output logic [1:0]  done_status,
  output logic [27:0] done_ppn,
  output logic [7:0]  done_perm,
  output logic        done_chunk_valid,
  output logic [4:0]  done_chunk,
  output logic        done_pending,

  // chunk control
  input  logic [31:0] chunk_commit,
  input  logic [31:0] chunk_drop,

  // invalidation
  input  logic        inv_active,
  input  logic        inv_start,
  input  logic [2:0]  inv_kind,
  input  logic [35:0] inv_vpn,
  input  logic [15:0] inv_asid,
  input  logic [15:0] inv_vmid,
  output logic        inv_busy,

  // L2 port
  output logic        l2_req_valid,
  input  logic        l2_req_ready,
  output logic [4:0]  l2_req_tag,
  output logic        l2_req_op,
  output logic [39:3] l2_req_addr,
  output logic [63:0] l2_req_mask,
  input  logic        l2_rsp_valid,
  input  logic [4:0]  l2_rsp_tag,
  input  logic [63:0] l2_rsp_data,
  input  logic        l2_rsp_error,

  // control and events
  input  logic        wc_enable,
  input  logic        wc_flush,
  input  logic        scan_en,
  output logic        ev_walk_start,
  output logic        ev_walk_done,
  output logic        ev_fault,
  output logic [4:0]  busy_slots
);

  localparam int QUIET_CYCLES = 256;

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_FAULT = 2'd1;
  localparam logic [1:0] STATUS_RETRY = 2'd2;

  // Reset window
  logic [8:0] quiet_count;
  logic       quiet;

  // Allocation
  logic                  alloc_fire;
  logic                  alloc_squashed;
  logic [WALK_SLOTS-1:0] alloc_target;
  logic [WALK_SLOTS-1:0] alloc_take;
  logic [WALK_SLOTS-1:0] keep_vector;
  logic [WALK_SLOTS-1:0] offered_vector;
  logic [WALK_SLOTS-1:0] keep_first;
  logic [WALK_SLOTS-1:0] idle_first;
  logic [WALK_SLOTS-1:0] predicted_target;
  logic                  free_next;
  logic                  predicted;
  logic                  handoff_sure;
  logic [WALK_SLOTS-1:0] ending;
  logic                  leave_sure;
  logic [WALK_SLOTS-1:0] left_vector;
  logic                  maint_next;

  // Slot outputs
  logic [WALK_SLOTS-1:0]        slot_idle;
  logic [WALK_SLOTS-1:0]        slot_hold_next;
  logic [WALK_SLOTS-1:0]        slot_compare;
  logic [WALK_SLOTS-1:0]        slot_first_want;
  logic [WALK_SLOTS-1:0][36:0]  slot_miss_addr;
  logic [WALK_SLOTS-1:0][8:0]   slot_leaf_index;
  logic [WALK_SLOTS-1:0]        slot_req;
  logic [WALK_SLOTS-1:0]        slot_req_level;
  logic [WALK_SLOTS-1:0][36:0]  slot_req_addr;
  logic [WALK_SLOTS-1:0]        slot_grant;
  logic [WALK_SLOTS-1:0]        ctx_wait;
  logic [WALK_SLOTS-1:0]        ctx_go;
  logic [WALK_SLOTS-1:0]        ctx_squashed;
  logic [WALK_SLOTS-1:0]        ctx_host;
  logic [WALK_SLOTS-1:0]        ctx_two;
  logic [WALK_SLOTS-1:0]        ctx_final;
  logic [WALK_SLOTS-1:0]        ctx_ends;
  logic [WALK_SLOTS-1:0][1:0]   ctx_level;
  logic [WALK_SLOTS-1:0][27:0]  ctx_high;
  logic [WALK_SLOTS-1:0][8:0]   ctx_pointer_index;
  logic [WALK_SLOTS-1:0][8:0]   ctx_leaf_index;
  logic [WALK_SLOTS-1:0]        finish_valid;
  logic [WALK_SLOTS-1:0]        finish_held;
  logic [WALK_SLOTS-1:0]        finish_leave;
  logic [WALK_SLOTS-1:0][1:0]   finish_status;
  logic [WALK_SLOTS-1:0][27:0]  finish_ppn;
  logic [WALK_SLOTS-1:0][7:0]   finish_perm;
  logic [WALK_SLOTS-1:0]        finish_ad;
  logic [WALK_SLOTS-1:0]        finish_fill;
  logic [WALK_SLOTS-1:0][36:0]  finish_ad_addr;
  logic [WALK_SLOTS-1:0]        id_port;
  logic [WALK_SLOTS-1:0][8:0]   id_rob_tag;
  logic [WALK_SLOTS-1:0][35:0]  id_vpn;
  logic [WALK_SLOTS-1:0][15:0]  id_asid;
  logic [WALK_SLOTS-1:0][15:0]  id_vmid;
  logic [WALK_SLOTS-1:0][7:0]   id_gen;
  logic [WALK_SLOTS-1:0]        id_store;
  logic [WALK_SLOTS-1:0]        id_two;

  // Walk cache and first read
  logic        wc_valid;
  logic        wc_hit;
  logic [27:0] wc_ppn;
  logic        sweep_busy;
  logic        first_valid;
  logic        first_taken;
  logic [3:0]  first_tag;
  logic [39:3] first_addr;
  logic [39:3] first_miss_addr;
  logic [8:0]  first_leaf_index;

  // Response step
  logic [WALK_SLOTS-1:0] rsp_slot;
  logic        rsp_drain;
  logic [3:0]  rsp_drain_tag;
  logic [27:0] rsp_ppn;
  logic [7:0]  rsp_perm;
  logic [1:0]  step_code;
  logic        step_fault;
  logic        step_leaf;
  logic [39:3] next_addr;
  logic        fast_taken;
  logic        rsp_ends;

  // Log
  logic        drain_valid;
  logic [4:0]  drain_tag;
  logic [39:3] drain_addr;
  logic        drain_dirty;
  logic        drain_taken;
  logic        log_fill_valid;
  logic [87:0] log_fill_word;
  logic        log_fill_taken;
  logic [4:0]  free_chunk;
  logic        free_any;
  logic        free_many;
  logic        record_space;
  logic        record_space_next;
  logic        log_inv_busy;
  logic        release_valid;
  logic [4:0]  busy_count;

  // Chosen finished walk
  logic [WALK_SLOTS-1:0] held_vector;
  logic [WALK_SLOTS-1:0] held_first;
  logic [WALK_SLOTS-1:0] chosen;
  logic        bundle_valid;
  logic [1:0]  bundle_status;
  logic [27:0] bundle_ppn;
  logic [7:0]  bundle_perm;
  logic        bundle_ad;
  logic        bundle_fill;
  logic [39:3] bundle_ad_addr;
  logic        bundle_port;
  logic [8:0]  bundle_rob_tag;
  logic [35:0] bundle_vpn;
  logic [15:0] bundle_asid;
  logic [15:0] bundle_vmid;
  logic [7:0]  bundle_gen;
  logic        bundle_store;
  logic        bundle_two;
  logic        needs_chunk;
  logic        chunk_ok;
  logic        chunk_take;
  logic [1:0]  final_status;
  logic        bundle_go;
  logic        leave;

  // Output register
  logic        out_valid;
  logic        out_valid_next;
  logic        out_stays;
  logic        bundle_squashed;
  logic        out_squashed;
  logic        out_inv_now;
  logic        release_next;
  logic        release_pending;

  function automatic logic older(input logic [8:0] a, input logic [8:0] b);
    older = (a[7:0] < b[7:0]) != (a[8] != b[8]);
  endfunction

  function automatic logic [WALK_SLOTS-1:0] lowest(input logic [WALK_SLOTS-1:0] vector);
    lowest = vector & (~vector + WALK_SLOTS'(1));
  endfunction

  // Hold requests for the L2's longest response time after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count <= 9'd0;
    end else if (quiet) begin
      quiet_count <= quiet_count + 9'd1;
    end
  end

  assign quiet = quiet_count != 9'(QUIET_CYCLES);

  // Take the allocation and compare it with the squashes still in flight
  assign alloc_fire = alloc_valid & alloc_ready;
  assign alloc_take = {WALK_SLOTS{alloc_fire}} & alloc_target;
  assign alloc_squashed = (squash0_valid & ~older(alloc_rob_tag, squash0_tag)) |
                          (squash1_valid & ~older(alloc_rob_tag, squash1_tag));

  // Walk slots
  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_slot
    walk_slot u_slot (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .alloc_take        (alloc_take[s]),
      .alloc_squashed    (alloc_squashed),
      .alloc_port        (alloc_port),
      .alloc_vpn         (alloc_va[47:12]),
      .alloc_asid        (alloc_asid),
      .alloc_vmid        (alloc_vmid),
      .alloc_rob_tag     (alloc_rob_tag),
      .alloc_store       (alloc_store),
      .alloc_gen         (alloc_gen),
      .guest_root        (guest_root),
      .host_root         (host_root),
      .two_stage         (two_stage),
      .squash_valid      (squash0_valid),
      .squash_tag        (squash0_tag),
      .inv_active        (inv_active),
      .inv_kind          (inv_kind),
      .inv_vpn           (inv_vpn),
      .inv_asid          (inv_asid),
      .inv_vmid          (inv_vmid),
      .wc_valid          (wc_valid),
      .wc_hit            (wc_hit),
      .first_addr        (first_addr),
      .first_taken       (first_taken),
      .compare           (slot_compare[s]),
      .first_want        (slot_first_want[s]),
      .miss_addr         (slot_miss_addr[s]),
      .leaf_index        (slot_leaf_index[s]),
      .req_valid         (slot_req[s]),
      .req_level         (slot_req_level[s]),
      .req_addr          (slot_req_addr[s]),
      .grant             (slot_grant[s]),
      .rsp_mine          (rsp_slot[s]),
      .step_code         (step_code),
      .step_fault        (step_fault),
      .step_leaf         (step_leaf),
      .rsp_ppn           (rsp_ppn),
      .rsp_perm          (rsp_perm),
      .next_addr         (next_addr),
      .fast_taken        (fast_taken),
      .ctx_wait          (ctx_wait[s]),
      .ctx_go            (ctx_go[s]),
      .ctx_squashed      (ctx_squashed[s]),
      .ctx_host          (ctx_host[s]),
      .ctx_two           (ctx_two[s]),
      .ctx_final         (ctx_final[s]),
      .ctx_ends          (ctx_ends[s]),
      .ctx_level         (ctx_level[s]),
      .ctx_high          (ctx_high[s]),
      .ctx_pointer_index (ctx_pointer_index[s]),
      .ctx_leaf_index    (ctx_leaf_index[s]),
      .finish_valid      (finish_valid[s]),
      .finish_held       (finish_held[s]),
      .finish_leave      (finish_leave[s]),
      .finish_status     (finish_status[s]),
      .finish_ppn        (finish_ppn[s]),
      .finish_perm       (finish_perm[s]),
      .finish_ad         (finish_ad[s]),
      .finish_fill       (finish_fill[s]),
      .finish_ad_addr    (finish_ad_addr[s]),
      .id_port           (id_port[s]),
      .id_rob_tag        (id_rob_tag[s]),
      .id_vpn            (id_vpn[s]),
      .id_asid           (id_asid[s]),
      .id_vmid           (id_vmid[s]),
      .id_gen            (id_gen[s]),
      .id_store          (id_store[s]),
      .id_two            (id_two[s]),
      .idle              (slot_idle[s]),
      .hold_next         (slot_hold_next[s])
    );
  end

  // Walk cache
  walk_cache u_walk_cache (
    .clk             (clk),
    .rst             (rst),
    .alloc_ready     (alloc_ready),
    .alloc_fire      (alloc_fire),
    .alloc_region    (alloc_va[47:21]),
    .alloc_asid      (alloc_asid),
    .alloc_vmid      (alloc_vmid),
    .alloc_two_stage (two_stage),
    .result_valid    (wc_valid),
    .result_hit      (wc_hit),
    .result_ppn      (wc_ppn),
    .slot_idle       (|slot_idle),
    .maint_next      (maint_next),
    .fill_valid      (log_fill_valid),
    .fill_word       (log_fill_word),
    .fill_taken      (log_fill_taken),
    .inv_active      (inv_active),
    .inv_start       (inv_start),
    .inv_kind        (inv_kind),
    .inv_region      (inv_vpn[35:9]),
    .inv_asid        (inv_asid),
    .inv_vmid        (inv_vmid),
    .sweep_busy      (sweep_busy),
    .wc_enable       (wc_enable),
    .wc_flush        (wc_flush)
  );

  // Form the first read of the slot in its compare cycle
  always_comb begin
    first_miss_addr = '0;
    first_leaf_index = '0;
    first_tag = 4'd0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      if (slot_compare[s]) begin
        first_miss_addr = first_miss_addr | slot_miss_addr[s];
        first_leaf_index = first_leaf_index | slot_leaf_index[s];
        first_tag = first_tag | 4'(s);
      end
    end
  end

  assign first_addr = wc_hit ? {wc_ppn, first_leaf_index} : first_miss_addr;
  assign first_valid = wc_valid & (|slot_first_want);

  // L2 port
  l2_arbiter #(
    .WALK_SLOTS (WALK_SLOTS)
  ) u_l2_arbiter (
    .clk               (clk),
    .rst               (rst),
    .quiet             (quiet),
    .slot_req          (slot_req),
    .slot_req_level    (slot_req_level),
    .slot_req_addr     (slot_req_addr),
    .slot_grant        (slot_grant),
    .first_valid       (first_valid),
    .first_tag         (first_tag),
    .first_addr        (first_addr),
    .first_taken       (first_taken),
    .drain_valid       (drain_valid),
    .drain_tag         (drain_tag),
    .drain_addr        (drain_addr),
    .drain_dirty       (drain_dirty),
    .drain_taken       (drain_taken),
    .ctx_wait          (ctx_wait),
    .ctx_go            (ctx_go),
    .ctx_squashed      (ctx_squashed),
    .ctx_host          (ctx_host),
    .ctx_two           (ctx_two),
    .ctx_final         (ctx_final),
    .ctx_ends          (ctx_ends),
    .ctx_level         (ctx_level),
    .ctx_high          (ctx_high),
    .ctx_pointer_index (ctx_pointer_index),
    .ctx_leaf_index    (ctx_leaf_index),
    .rsp_slot          (rsp_slot),
    .rsp_drain         (rsp_drain),
    .rsp_drain_tag     (rsp_drain_tag),
    .rsp_ppn           (rsp_ppn),
    .rsp_perm          (rsp_perm),
    .step_code         (step_code),
    .step_fault        (step_fault),
    .step_leaf         (step_leaf),
    .next_addr         (next_addr),
    .fast_taken        (fast_taken),
    .rsp_ends          (rsp_ends),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_tag        (l2_req_tag),
    .l2_req_op         (l2_req_op),
    .l2_req_addr       (l2_req_addr),
    .l2_req_mask       (l2_req_mask),
    .l2_rsp_valid      (l2_rsp_valid),
    .l2_rsp_tag        (l2_rsp_tag),
    .l2_rsp_data       (l2_rsp_data),
    .l2_rsp_error      (l2_rsp_error)
  );

  // Choose a held walk first, else the walk finishing now
  assign held_vector = finish_valid & finish_held;
  assign held_first = lowest(held_vector);
  assign chosen = (|held_vector) ? held_first : (finish_valid & ~finish_held);
  assign bundle_valid = |finish_valid;

  always_comb begin
    bundle_status = '0;
    bundle_ppn = '0;
    bundle_perm = '0;
    bundle_ad = 1'b0;
    bundle_fill = 1'b0;
    bundle_ad_addr = '0;
    bundle_port = 1'b0;
    bundle_rob_tag = '0;
    bundle_vpn = '0;
    bundle_asid = '0;
    bundle_vmid = '0;
    bundle_gen = '0;
    bundle_store = 1'b0;
    bundle_two = 1'b0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      if (chosen[s]) begin
        bundle_status = bundle_status | finish_status[s];
        bundle_ppn = bundle_ppn | finish_ppn[s];
        bundle_perm = bundle_perm | finish_perm[s];
        bundle_ad = bundle_ad | finish_ad[s];
        bundle_fill = bundle_fill | (finish_fill[s] & wc_enable);
        bundle_ad_addr = bundle_ad_addr | finish_ad_addr[s];
        bundle_port = bundle_port | id_port[s];
        bundle_rob_tag = bundle_rob_tag | id_rob_tag[s];
        bundle_vpn = bundle_vpn | id_vpn[s];
        bundle_asid = bundle_asid | id_asid[s];
        bundle_vmid = bundle_vmid | id_vmid[s];
        bundle_gen = bundle_gen | id_gen[s];
        bundle_store = bundle_store | id_store[s];
        bundle_two = bundle_two | id_two[s];
      end
    end
  end

  // Give a chunk to a walk that logs, keeping the last one for the ROB head; with the walk cache off nothing fills
  assign needs_chunk = (bundle_status == STATUS_OK) & (bundle_ad | bundle_fill);
  assign chunk_ok = free_many | (free_any & head_valid & (head_tag == bundle_rob_tag));
  assign chunk_take = leave & needs_chunk & chunk_ok;
  assign final_status = (needs_chunk & ~chunk_ok) ? STATUS_RETRY : bundle_status;

  // Move the chosen walk into the output register when it is empty or its walk is taken
  // A walk whose log record finds the record queue full stays in its slot a cycle longer
  assign bundle_go = bundle_valid & (~(needs_chunk & chunk_ok) | record_space);
  assign leave = bundle_go & (~out_valid | done_ready);
  assign out_stays = out_valid & ~done_ready;
  assign finish_leave = chosen & {WALK_SLOTS{leave}};

  // Compare the walk held next cycle with the stage-0 squash and drop it on a match
  assign bundle_squashed = squash0_valid & ~older(bundle_rob_tag, squash0_tag);
  assign out_squashed = squash0_valid & ~older(done_rob_tag, squash0_tag);
  assign out_valid_next = leave ? ~bundle_squashed : (out_stays & ~out_squashed);

  // Free the chunk of a dropped walk a cycle later, from the output register
  assign release_next = leave ? (bundle_squashed & chunk_take) : (out_stays & out_squashed & done_chunk_valid);

  // Match a waiting walk with the invalidation
  // The slot checks the cycle in which the walk leaves it, and the fill buffer the cycle in which it takes the walk.
  always_comb begin
    case (inv_kind)
      3'd1:    out_inv_now = done_vmid == inv_vmid;
      3'd2:    out_inv_now = (done_vmid == inv_vmid) & (done_asid == inv_asid);
      3'd3:    out_inv_now = (done_vmid == inv_vmid) & (done_vpn == inv_vpn);
      3'd4:    out_inv_now = (done_vmid == inv_vmid) & (done_asid == inv_asid) & (done_vpn == inv_vpn);
      default: out_inv_now = 1'b1;
    endcase
    out_inv_now = out_inv_now & inv_active & out_stays;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      release_pending <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      release_pending <= release_next;
    end
  end

  // Load the walk, or turn a matched waiting walk into a retry
  // A retry keeps its chunk, which the fill buffer drops as it does for every walk that it does not stage.
  always_ff @(posedge clk) begin
    if (leave) begin
      done_port <= bundle_port;
      done_rob_tag <= bundle_rob_tag;
      done_vpn <= bundle_vpn;
      done_asid <= bundle_asid;
      done_vmid <= bundle_vmid;
      done_gen <= bundle_gen;
      done_status <= final_status;
      done_ppn <= bundle_ppn;
      done_perm <= bundle_perm;
      done_chunk_valid <= chunk_take;
      done_chunk <= free_chunk;
      done_pending <= chunk_take & bundle_ad;
    end else if (out_inv_now) begin
      done_status <= STATUS_RETRY;
    end
  end

  assign done_valid = out_valid;
  assign release_valid = release_pending;

  // Deferred-update log
  update_log u_update_log (
    .clk             (clk),
    .rst             (rst),
    .free_chunk      (free_chunk),
    .free_any        (free_any),
    .free_many       (free_many),
    .record_space    (record_space),
    .record_space_next (record_space_next),
    .alloc_valid     (chunk_take),
    .alloc_committed (~free_many),
    .alloc_vpn       (bundle_vpn),
    .alloc_asid      (bundle_asid),
    .alloc_vmid      (bundle_vmid),
    .alloc_ad        (bundle_ad),
    .alloc_ad_addr   (bundle_ad_addr),
    .alloc_dirty     (bundle_store),
    .alloc_fill      (bundle_fill),
    .alloc_fill_word ({bundle_vpn[35:9], bundle_asid, bundle_vmid, bundle_two, bundle_ad_addr[39:12]}),
    .chunk_commit    (chunk_commit),
    .chunk_drop      (chunk_drop),
    .release_valid   (release_valid),
    .release_chunk   (done_chunk),
    .inv_active      (inv_active),
    .inv_kind        (inv_kind),
    .inv_vpn         (inv_vpn),
    .inv_asid        (inv_asid),
    .inv_vmid        (inv_vmid),
    .inv_busy        (log_inv_busy),
    .drain_valid     (drain_valid),
    .drain_tag       (drain_tag),
    .drain_addr      (drain_addr),
    .drain_dirty     (drain_dirty),
    .drain_taken     (drain_taken),
    .rsp_valid       (rsp_drain),
    .rsp_tag         (rsp_drain_tag),
    .fill_valid      (log_fill_valid),
    .fill_word       (log_fill_word),
    .fill_taken      (log_fill_taken)
  );

  assign inv_busy = inv_start | sweep_busy | log_inv_busy;

  // Predict the slot that frees with the response now at the pins
  // Its walk is sure to leave if the output register will be empty, or will hold a walk that the fill buffer
  // is sure to take. The fill buffer's ready falls only after it takes a walk, so a ready with no walk offered
  // holds into the next cycle.
  assign handoff_sure = ~out_valid_next | (done_ready & ~out_valid);
  assign predicted = rsp_ends & handoff_sure & ~(|slot_hold_next) & record_space_next;

  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_predict
    assign predicted_target[s] = l2_rsp_tag[3:0] == 4'(s);
  end

  // Register the slot whose walk ends in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ending <= '0;
    end else begin
      ending <= rsp_ends ? predicted_target : '0;
    end
  end

  // Offer next cycle a slot whose walk ends now and is sure to leave, when the prediction could not offer it now
  assign leave_sure = ~(|finish_held) & record_space & (~out_valid | done_ready);
  assign left_vector = ending & {WALK_SLOTS{leave_sure}};

  // Register the allocation readiness and its slot; a slot offered and not taken stays free
  assign offered_vector = slot_idle | left_vector | (alloc_ready ? alloc_target : '0);
  assign keep_vector = (slot_idle | left_vector) & ~alloc_target;
  assign keep_first = lowest(keep_vector);
  assign idle_first = lowest(offered_vector);
  assign free_next = alloc_fire ? (|keep_vector) : (|offered_vector);

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ready <= 1'b0;
      alloc_target <= '0;
    end else begin
      alloc_ready <= (free_next | predicted) & ~maint_next;
      if (free_next) begin
        alloc_target <= alloc_fire ? keep_first : idle_first;
      end else begin
        alloc_target <= predicted_target;
      end
    end
  end

  // Count events and busy slots
  always_comb begin
    busy_count = 5'd0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      busy_count = busy_count + {4'd0, ~slot_idle[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_walk_start <= 1'b0;
      ev_walk_done <= 1'b0;
      ev_fault <= 1'b0;
      busy_slots <= 5'd0;
    end else begin
      ev_walk_start <= alloc_fire;
      ev_walk_done <= done_valid & done_ready;
      ev_fault <= done_valid & done_ready & (done_status == STATUS_FAULT);
      busy_slots <= busy_count;
    end
  end

  // Check that the fill buffer's ready holds while no walk is offered
  a_ready_holds: assert property (@(posedge clk) disable iff (rst) done_ready && !done_valid |=> done_ready);

endmodule
