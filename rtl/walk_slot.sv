// Walk slot

module walk_slot (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // allocation
  input  logic        alloc_take,
  input  logic        alloc_squashed,
  input  logic        alloc_port,
  input  logic [35:0] alloc_vpn,
  input  logic [15:0] alloc_asid,
  input  logic [15:0] alloc_vmid,
  input  logic [8:0]  alloc_rob_tag,
  input  logic        alloc_store,
  input  logic [7:0]  alloc_gen,
  input  logic [27:0] guest_root,
  input  logic [27:0] host_root,
  input  logic        two_stage,

  // squash, stage 0
  input  logic        squash_valid,
  input  logic [8:0]  squash_tag,

  // invalidation
  input  logic        inv_active,
  input  logic [2:0]  inv_kind,
  input  logic [35:0] inv_vpn,
  input  logic [15:0] inv_asid,
  input  logic [15:0] inv_vmid,

  // first request after the walk-cache compare
  input  logic        wc_valid,
  input  logic        wc_hit,
  input  logic [39:3] first_addr,
  input  logic        first_taken,
  output logic        compare,
  output logic        first_want,
  output logic [39:3] miss_addr,
  output logic [8:0]  leaf_index,

  // L2 arbiter
  output logic        req_valid,
  output logic        req_level,
  output logic [39:3] req_addr,
  input  logic        grant,

  // response step
  input  logic        rsp_mine,
  input  logic [1:0]  step_code,
  input  logic        step_fault,
  input  logic        step_leaf,
  input  logic [27:0] rsp_ppn,
  input  logic [7:0]  rsp_perm,
  input  logic [39:3] next_addr,
  input  logic        fast_taken,

  // context for the response path
  output logic        ctx_wait,
  output logic        ctx_go,
  output logic        ctx_squashed,
  output logic        ctx_host,
  output logic        ctx_two,
  output logic        ctx_final,
  output logic        ctx_ends,
  output logic [1:0]  ctx_level,
  output logic [27:0] ctx_high,
  output logic [8:0]  ctx_pointer_index,
  output logic [8:0]  ctx_leaf_index,

  // finished walk
  output logic        finish_valid,
  output logic        finish_held,
  input  logic        finish_leave,
  output logic [1:0]  finish_status,
  output logic [27:0] finish_ppn,
  output logic [7:0]  finish_perm,
  output logic        finish_ad,
  output logic        finish_fill,
  output logic [39:3] finish_ad_addr,
  output logic        id_port,
  output logic [8:0]  id_rob_tag,
  output logic [35:0] id_vpn,
  output logic [15:0] id_asid,
  output logic [15:0] id_vmid,
  output logic [7:0]  id_gen,
  output logic        id_store,
  output logic        id_two,

  // occupancy
  output logic        idle,
  output logic        hold_next
);

  localparam logic [1:0] STEP_NEXT  = 2'd0;
  localparam logic [1:0] STEP_DONE  = 2'd1;
  localparam logic [1:0] STEP_RETRY = 2'd2;

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_FAULT = 2'd1;
  localparam logic [1:0] STATUS_RETRY = 2'd2;

  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_CACHE,
    SLOT_COMPARE,
    SLOT_REQUEST,
    SLOT_WAIT,
    SLOT_HOLD
  } slot_state_t;

  slot_state_t state;
  slot_state_t state_after;
  slot_state_t state_next;

  logic        squashed;
  logic        inv_page;
  logic        inv_region;
  logic        squash_now;
  logic        vmid_equal;
  logic        asid_equal;
  logic        region_equal;
  logic        page_equal;
  logic        page_now;
  logic        region_now;
  logic        busy;

  // Walk registers, clocked only when the slot changes
  logic        data_load;
  logic        data_clk;
  logic        port;
  logic [8:0]  rob_tag;
  logic [35:0] vpn;
  logic [15:0] asid;
  logic [15:0] vmid;
  logic [7:0]  gen;
  logic        store;
  logic        two;
  logic [27:0] root;
  logic [27:0] gpa;
  logic        host;
  logic [1:0]  glevel;
  logic [1:0]  hlevel;
  logic        final_walk;
  logic        cache_hit;
  logic        fill_ok;
  logic [7:0]  gperm;
  logic [39:3] gaddr;
  logic [1:0]  held_status;
  logic        held_ad;
  logic        held_fill;

  logic        step;
  logic        finishing;
  logic        leaf_accessed;
  logic        leaf_dirty;
  logic [7:0]  walk_perm;
  logic        walk_ad;
  logic [27:0] walk_ppn;
  logic        walk_fill;
  logic [1:0]  walk_status;

  // Tell whether tag a is older than tag b
  function automatic logic older(input logic [8:0] a, input logic [8:0] b);
    older = (a[7:0] < b[7:0]) != (a[8] != b[8]);
  endfunction

  // Keep the PPN bits above the leaf's level and take the rest from the source
  function automatic logic [27:0] splice(input logic [27:0] ppn, input logic [26:0] source,
                                         input logic [1:0] level);
    case (level)
      2'd1:    splice = {ppn[27:9], source[8:0]};
      2'd2:    splice = {ppn[27:18], source[17:0]};
      2'd3:    splice = {ppn[27], source[26:0]};
      default: splice = ppn;
    endcase
  endfunction

  function automatic logic [27:0] low_mask(input logic [1:0] level);
    case (level)
      2'd1:    low_mask = 28'h000_01FF;
      2'd2:    low_mask = 28'h003_FFFF;
      2'd3:    low_mask = 28'h7FF_FFFF;
      default: low_mask = 28'h000_0000;
    endcase
  endfunction

  function automatic logic [8:0] va_index(input logic [35:0] page, input logic [1:0] level);
    case (level)
      2'd3:    va_index = page[35:27];
      2'd2:    va_index = page[26:18];
      2'd1:    va_index = page[17:9];
      default: va_index = page[8:0];
    endcase
  endfunction

  function automatic logic [8:0] gpa_index(input logic [27:0] page, input logic [1:0] level);
    case (level)
      2'd3:    gpa_index = {8'd0, page[27]};
      2'd2:    gpa_index = page[26:18];
      2'd1:    gpa_index = page[17:9];
      default: gpa_index = page[8:0];
    endcase
  endfunction

  // Compare with the stage-0 squash and register the hit, so that it acts in the cycle of a stage-1 compare
  assign busy = state != SLOT_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      squash_now <= 1'b0;
    end else begin
      squash_now <= busy & ~alloc_take & squash_valid & ~older(rob_tag, squash_tag);
    end
  end

  // Compare with the invalidation
  assign vmid_equal = vmid == inv_vmid;
  assign asid_equal = asid == inv_asid;
  assign region_equal = vpn[35:9] == inv_vpn[35:9];
  assign page_equal = region_equal & (vpn[8:0] == inv_vpn[8:0]);

  always_comb begin
    case (inv_kind)
      3'd1: begin
        page_now = vmid_equal;
        region_now = vmid_equal;
      end
      3'd2: begin
        page_now = vmid_equal & asid_equal;
        region_now = vmid_equal & asid_equal;
      end
      3'd3: begin
        page_now = vmid_equal & page_equal;
        region_now = vmid_equal & region_equal;
      end
      3'd4: begin
        page_now = vmid_equal & asid_equal & page_equal;
        region_now = vmid_equal & asid_equal & region_equal;
      end
      default: begin
        page_now = 1'b1;
        region_now = 1'b1;
      end
    endcase
    page_now = page_now & inv_active & busy;
    region_now = region_now & inv_active & busy;
  end

  // Finish the walk from the last PTE
  assign step = rsp_mine & (state == SLOT_WAIT);
  assign finishing = step & ((step_code == STEP_DONE) | (step_code == STEP_RETRY));

  assign leaf_accessed = two ? gperm[6] : rsp_perm[6];
  assign leaf_dirty = two ? gperm[7] : rsp_perm[7];
  assign walk_ad = ~leaf_accessed | (store & ~leaf_dirty);
  assign walk_ppn = two ? splice(rsp_ppn, gpa[26:0], hlevel) : splice(rsp_ppn, vpn[26:0], glevel);
  assign walk_fill = two ? fill_ok : (~cache_hit & (glevel == 2'd0));

  always_comb begin
    if (two) begin
      walk_perm = {gperm[7:5], gperm[4:1] & rsp_perm[4:1], 1'b1};
    end else begin
      walk_perm = rsp_perm;
    end
    if (walk_ad) begin
      walk_perm = walk_perm | {store, 1'b1, 6'd0};
    end
  end

  always_comb begin
    if (step_code == STEP_RETRY || inv_page || page_now) begin
      walk_status = STATUS_RETRY;
    end else if (step_fault) begin
      walk_status = STATUS_FAULT;
    end else begin
      walk_status = STATUS_OK;
    end
  end

  // Present a fresh or a held result
  assign finish_held = state == SLOT_HOLD;
  assign finish_valid = (finishing | finish_held) & ~squash_now;

  always_comb begin
    if (finish_held) begin
      finish_status = (inv_page || page_now) ? STATUS_RETRY : held_status;
      finish_ppn = req_addr[39:12];
      finish_perm = gperm;
      finish_ad = held_ad;
      finish_fill = held_fill & ~inv_region & ~region_now;
    end else begin
      finish_status = walk_status;
      finish_ppn = walk_ppn;
      finish_perm = walk_perm;
      finish_ad = walk_ad;
      finish_fill = walk_fill & ~inv_region & ~region_now;
    end
  end

  assign finish_ad_addr = gaddr;
  assign id_port = port;
  assign id_rob_tag = rob_tag;
  assign id_vpn = vpn;
  assign id_asid = asid;
  assign id_vmid = vmid;
  assign id_gen = gen;
  assign id_store = store;
  assign id_two = two;

  // Describe the outstanding read for the response path
  assign ctx_wait = state == SLOT_WAIT;
  assign ctx_squashed = squashed | squash_now;
  assign ctx_go = ~ctx_squashed & ~inv_page & ~page_now;
  assign ctx_host = host;
  assign ctx_two = two;
  assign ctx_final = final_walk;
  assign ctx_level = host ? hlevel : glevel;
  assign ctx_ends = ctx_wait & (~ctx_go | (host ? (final_walk & hlevel == 2'd0) : (~two & glevel == 2'd0)));
  assign ctx_high = host ? (gpa & low_mask(hlevel)) : root;
  assign ctx_pointer_index = host ? gpa_index(gpa, hlevel - 2'd1) : va_index(vpn, glevel - 2'd1);
  assign ctx_leaf_index = va_index(vpn, glevel);

  // Offer the first read
  assign compare = state == SLOT_COMPARE;
  assign first_want = compare & ~squashed & ~squash_now;
  assign miss_addr = two ? {root, 8'd0, gpa[27]} : {gpa, vpn[35:27]};
  assign leaf_index = vpn[8:0];

  // Offer no request in the cycle a squash is seen, since the grant arrives a cycle after the pick
  assign req_valid = (state == SLOT_REQUEST) & ~squashed & ~squash_now;

  // Advance the slot
  always_comb begin
    state_after = state;
    case (state)
      SLOT_CACHE: begin
        state_after = SLOT_COMPARE;
      end
      SLOT_COMPARE: begin
        if (wc_valid) begin
          if (squashed || squash_now) begin
            state_after = SLOT_IDLE;
          end else if (first_taken) begin
            state_after = SLOT_WAIT;
          end else begin
            state_after = SLOT_REQUEST;
          end
        end
      end
      SLOT_REQUEST: begin
        if (grant) begin
          state_after = SLOT_WAIT;
        end else if (squashed || squash_now) begin
          state_after = SLOT_IDLE;
        end
      end
      SLOT_WAIT: begin
        if (step) begin
          if (step_code == STEP_NEXT) begin
            state_after = fast_taken ? SLOT_WAIT : SLOT_REQUEST;
          end else if (finishing && !squash_now && !finish_leave) begin
            state_after = SLOT_HOLD;
          end else begin
            state_after = SLOT_IDLE;
          end
        end
      end
      SLOT_HOLD: begin
        if (squash_now || finish_leave) begin
          state_after = SLOT_IDLE;
        end
      end
      default: begin
        state_after = SLOT_IDLE;
      end
    endcase
  end

  assign state_next = alloc_take ? SLOT_CACHE : state_after;
  assign idle = state == SLOT_IDLE;
  assign hold_next = state_next == SLOT_HOLD;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SLOT_IDLE;
      squashed <= 1'b0;
      inv_page <= 1'b0;
      inv_region <= 1'b0;
    end else begin
      state <= state_next;
      if (alloc_take) begin
        squashed <= alloc_squashed;
        inv_page <= 1'b0;
        inv_region <= 1'b0;
      end else begin
        squashed <= squashed | squash_now;
        inv_page <= inv_page | page_now;
        inv_region <= inv_region | region_now;
      end
    end
  end

  // Gate the walk registers
  assign data_load = alloc_take | (compare & wc_valid) | step;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (alloc_take) begin
      port <= alloc_port;
      rob_tag <= alloc_rob_tag;
      vpn <= alloc_vpn;
      asid <= alloc_asid;
      vmid <= alloc_vmid;
      gen <= alloc_gen;
      store <= alloc_store;
      two <= two_stage;
      root <= host_root;
      gpa <= guest_root;
    end else if (compare) begin
      req_addr <= first_addr;
      req_level <= 1'b0;
      final_walk <= 1'b0;
      cache_hit <= wc_hit;
      glevel <= wc_hit ? 2'd0 : 2'd3;
      hlevel <= 2'd3;
      host <= two & ~wc_hit;
      gaddr <= first_addr;
    end else if (step_code == STEP_NEXT) begin
      req_addr <= next_addr;
      req_level <= 1'b1;
      if (host) begin
        if (step_leaf) begin
          host <= 1'b0;
          gaddr <= next_addr;
        end else begin
          hlevel <= hlevel - 2'd1;
        end
      end else if (!two) begin
        glevel <= glevel - 2'd1;
        gaddr <= next_addr;
      end else begin
        host <= 1'b1;
        hlevel <= 2'd3;
        if (step_leaf) begin
          gpa <= splice(rsp_ppn, vpn[26:0], glevel);
          gperm <= rsp_perm;
          final_walk <= 1'b1;
          fill_ok <= ~cache_hit & (glevel == 2'd0);
        end else begin
          gpa <= rsp_ppn;
          glevel <= glevel - 2'd1;
        end
      end
    end else begin
      // A held result keeps its PPN in the request address and its permissions in gperm
      req_addr[39:12] <= walk_ppn;
      gperm <= walk_perm;
      held_status <= walk_status;
      held_ad <= walk_ad;
      held_fill <= walk_fill;
    end
  end

  // Allocate only a slot that is free in this cycle
  a_alloc_free: assert property (@(posedge clk) disable iff (rst) !alloc_take || state_after == SLOT_IDLE);

endmodule
