// L2 port and arbiter

module l2_arbiter #(
  parameter int WALK_SLOTS = 12
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        quiet,

  // slot requests
  input  logic [WALK_SLOTS-1:0]       slot_req,
  input  logic [WALK_SLOTS-1:0]       slot_req_level,
  input  logic [WALK_SLOTS-1:0][36:0] slot_req_addr,
  output logic [WALK_SLOTS-1:0]       slot_grant,

  // first read straight from the walk-cache compare
  input  logic        first_valid,
  input  logic [3:0]  first_tag,
  input  logic [39:3] first_addr,
  output logic        first_taken,

  // accessed/dirty writes from the log
  input  logic        drain_valid,
  input  logic [4:0]  drain_tag,
  input  logic [39:3] drain_addr,
  input  logic        drain_dirty,
  output logic        drain_taken,

  // outstanding read of each slot
  input  logic [WALK_SLOTS-1:0]       ctx_wait,
  input  logic [WALK_SLOTS-1:0]       ctx_go,
  input  logic [WALK_SLOTS-1:0]       ctx_squashed,
  input  logic [WALK_SLOTS-1:0]       ctx_host,
  input  logic [WALK_SLOTS-1:0]       ctx_two,
  input  logic [WALK_SLOTS-1:0]       ctx_final,
  input  logic [WALK_SLOTS-1:0]       ctx_ends,
  input  logic [WALK_SLOTS-1:0][1:0]  ctx_level,
  input  logic [WALK_SLOTS-1:0][27:0] ctx_high,
  input  logic [WALK_SLOTS-1:0][8:0]  ctx_pointer_index,
  input  logic [WALK_SLOTS-1:0][8:0]  ctx_leaf_index,

  // registered response and the step it makes
  output logic [WALK_SLOTS-1:0] rsp_slot,
  output logic        rsp_drain,
  output logic [3:0]  rsp_drain_tag,
  output logic [27:0] rsp_ppn,
  output logic [7:0]  rsp_perm,
  output logic [1:0]  step_code,
  output logic        step_fault,
  output logic        step_leaf,
  output logic [39:3] next_addr,
  output logic        fast_taken,
  output logic        rsp_ends,

  // L2 port
  output logic        l2_req_valid,
  input  logic        l2_req_ready,
  output logic [4:0]  l2_req_tag,
  output logic        l2_req_op,
  output logic [39:3] l2_req_addr,
  output logic [63:0] l2_req_mask,
  input  logic        l2_rsp_valid,
  input  logic [4:0]  l2_rsp_tag,
  // PTE bits 9:8 and 63:38 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] l2_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        l2_rsp_error
);

  localparam int RING = WALK_SLOTS + 1;

  localparam logic [1:0] STEP_NEXT  = 2'd0;
  localparam logic [1:0] STEP_DONE  = 2'd1;
  localparam logic [1:0] STEP_RETRY = 2'd2;
  localparam logic [1:0] STEP_DROP  = 2'd3;

  logic        rsp_valid;
  logic [4:0]  rsp_tag;

  logic        pin_slot_valid;
  logic [3:0]  pin_slot;
  logic [WALK_SLOTS-1:0] pin_onehot;
  logic        pin_wait;
  logic        pin_ends;
  logic        pin_go;
  logic        pin_squashed;
  logic        pin_host;
  logic        pin_two;
  logic        pin_final;
  logic [1:0]  pin_level;
  logic [27:0] pin_high;
  logic [8:0]  pin_pointer_index;
  logic [8:0]  pin_leaf_index;
  logic        walk_rsp_pin;

  logic [27:0] pin_ppn;
  logic        pin_leaf;
  logic        pin_bad;
  logic        pin_root;
  logic [1:0]  pin_code;
  logic        pin_fault;
  logic [27:0] pin_take_ppn;
  logic        pin_take_high;
  logic [8:0]  pin_index;

  logic [27:0] next_table;
  logic [8:0]  next_index;
  logic        fast_valid;
  logic [27:0] pin_table;
  logic [27:0] port_table;
  logic [8:0]  port_index;
  logic [3:0]  port_tag;
  logic        port_open;

  logic        req_valid;
  logic [4:0]  req_tag;
  logic        req_op;
  logic        req_dirty;
  logic [39:3] req_addr;
  logic        port_stall;
  logic        load_ok;
  logic        any_level;

  logic [$clog2(RING)-1:0] ring_pointer;
  logic [RING-1:0]         level_ring;
  logic [RING-1:0]         other_ring;
  logic                    level_found;
  logic                    other_found;
  logic [$clog2(RING)-1:0] level_pick;
  logic [$clog2(RING)-1:0] other_pick;
  logic [$clog2(RING)-1:0] pick;
  logic                    pick_valid;
  logic [WALK_SLOTS-1:0]   pick_slot;
  logic                    cand_valid;
  logic                    cand_level;
  logic                    cand_drain;
  logic [WALK_SLOTS-1:0]   cand_slot;
  logic [39:3]             cand_addr;
  logic [4:0]              cand_tag;
  logic                    cand_load;
  logic                    cand_live;
  logic [WALK_SLOTS-1:0]   cand_hold;
  logic [WALK_SLOTS-1:0]   slot_open;
  logic                    stalled_next;
  logic                    stalled_next_q;
  logic                    level_waiting;
  logic                    level_ahead;

  function automatic logic [27:0] low_mask(input logic [1:0] level);
    case (level)
      2'd1:    low_mask = 28'h000_01FF;
      2'd2:    low_mask = 28'h003_FFFF;
      2'd3:    low_mask = 28'h7FF_FFFF;
      default: low_mask = 28'h000_0000;
    endcase
  endfunction

  // Select the responding slot's context from the tag pins
  assign pin_slot = l2_rsp_tag[3:0];
  assign pin_slot_valid = l2_rsp_valid & ~l2_rsp_tag[4] & (32'(pin_slot) < WALK_SLOTS);
  assign walk_rsp_pin = l2_rsp_valid & ~l2_rsp_tag[4];

  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_pin
    assign pin_onehot[s] = pin_slot_valid & (pin_slot == 4'(s));
  end

  always_comb begin
    pin_wait = 1'b0;
    pin_ends = 1'b0;
    pin_go = 1'b0;
    pin_squashed = 1'b0;
    pin_host = 1'b0;
    pin_two = 1'b0;
    pin_final = 1'b0;
    pin_level = '0;
    pin_high = '0;
    pin_pointer_index = '0;
    pin_leaf_index = '0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      if (pin_onehot[s]) begin
        pin_wait = pin_wait | ctx_wait[s];
        pin_ends = pin_ends | ctx_ends[s];
        pin_go = pin_go | ctx_go[s];
        pin_squashed = pin_squashed | ctx_squashed[s];
        pin_host = pin_host | ctx_host[s];
        pin_two = pin_two | ctx_two[s];
        pin_final = pin_final | ctx_final[s];
        pin_level = pin_level | ctx_level[s];
        pin_high = pin_high | ctx_high[s];
        pin_pointer_index = pin_pointer_index | ctx_pointer_index[s];
        pin_leaf_index = pin_leaf_index | ctx_leaf_index[s];
      end
    end
  end

  assign rsp_ends = ~quiet & pin_ends;

  // Decode the PTE at the pins, where the input delay leaves the larger share of the cycle
  assign pin_ppn = l2_rsp_data[37:10];
  assign pin_leaf = l2_rsp_data[1] | l2_rsp_data[3];
  assign pin_bad = l2_rsp_error | ~l2_rsp_data[0] | (l2_rsp_data[2] & ~l2_rsp_data[1]);
  assign pin_root = ~pin_host & pin_two;

  always_comb begin
    pin_fault = 1'b0;
    if (!pin_go) begin
      pin_code = pin_squashed ? STEP_DROP : STEP_RETRY;
    end else if (pin_bad || (!pin_leaf && pin_level == 2'd0)) begin
      pin_code = STEP_DONE;
      pin_fault = 1'b1;
    end else if (pin_leaf && (pin_host ? pin_final : !pin_two)) begin
      pin_code = STEP_DONE;
    end else begin
      pin_code = STEP_NEXT;
    end
  end

  // Prepare the next read: a pointer, a guest read after a host leaf, or a host root read
  assign pin_take_ppn = pin_root ? 28'd0 : (pin_leaf ? ~low_mask(pin_level) : {28{1'b1}});
  assign pin_take_high = pin_root | pin_leaf;
  assign pin_table = (pin_ppn & pin_take_ppn) | (pin_high & {28{pin_take_high}});

  always_comb begin
    if (pin_root) begin
      pin_index = {8'd0, pin_ppn[27]};
    end else if (pin_leaf) begin
      pin_index = pin_leaf_index;
    end else begin
      pin_index = pin_pointer_index;
    end
  end

  // Register the response and its step
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_slot <= '0;
      fast_valid <= 1'b0;
    end else begin
      rsp_valid <= l2_rsp_valid & ~quiet;
      for (int s = 0; s < WALK_SLOTS; s++) begin
        rsp_slot[s] <= pin_onehot[s] & ~quiet & ctx_wait[s];
      end
      fast_valid <= pin_slot_valid & pin_wait & ~quiet & (pin_code == STEP_NEXT) & ~port_stall;
    end
  end

  // Keep copies that are zero unless a walk response leaves the port register empty, so the port sees an OR of registers
  assign port_open = walk_rsp_pin & ~port_stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_table <= '0;
      port_index <= '0;
      port_tag <= '0;
    end else begin
      port_table <= port_open ? pin_table : 28'd0;
      port_index <= port_open ? pin_index : 9'd0;
      port_tag <= port_open ? l2_rsp_tag[3:0] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag <= l2_rsp_tag;
    rsp_ppn <= pin_ppn;
    rsp_perm <= l2_rsp_data[7:0];
    step_code <= pin_code;
    step_fault <= pin_fault;
    step_leaf <= pin_leaf;
    next_table <= pin_table;
    next_index <= pin_index;
  end

  assign rsp_drain = rsp_valid & rsp_tag[4];
  assign rsp_drain_tag = rsp_tag[3:0];

  assign next_addr = {next_table, next_index};
  assign fast_taken = fast_valid;

  // Leave out of the round robin the candidate's slot and a slot whose grant is on its way
  assign cand_hold = cand_valid ? cand_slot : '0;
  assign slot_open = slot_req & ~slot_grant & ~cand_hold;

  // Round robin over the slots and the drain
  assign any_level = |(slot_open & slot_req_level);
  assign level_ring = {1'b0, slot_open & slot_req_level};
  assign other_ring = {drain_valid, slot_open};

  always_comb begin
    level_found = 1'b0;
    other_found = 1'b0;
    level_pick = '0;
    other_pick = '0;
    for (int i = RING; i >= 1; i--) begin
      if (level_ring[(32'(ring_pointer) + i) % RING]) begin
        level_found = 1'b1;
        level_pick = $clog2(RING)'((32'(ring_pointer) + i) % RING);
      end
      if (other_ring[(32'(ring_pointer) + i) % RING]) begin
        other_found = 1'b1;
        other_pick = $clog2(RING)'((32'(ring_pointer) + i) % RING);
      end
    end
  end

  // Drop a candidate whose slot has stopped asking, which a squash does
  assign cand_live = cand_drain | (|(cand_slot & slot_req));

  // Hold the round-robin winner in a candidate register, so that the port load sees registers only.
  // A level request takes the register from a first read or drain that waits there.
  assign pick_valid = ~quiet & (any_level ? level_found : other_found) &
                      (~cand_valid | ~cand_live | (any_level & ~cand_level));
  assign pick = any_level ? level_pick : other_pick;

  for (genvar s = 0; s < WALK_SLOTS; s++) begin : g_grant
    assign pick_slot[s] = pick_valid & (32'(pick) == s);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
      ring_pointer <= '0;
    end else if (pick_valid) begin
      cand_valid <= 1'b1;
      ring_pointer <= pick;
    end else if (cand_load || !cand_live) begin
      cand_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      cand_level <= any_level;
      cand_drain <= 32'(pick) == WALK_SLOTS;
      cand_slot <= pick_slot;
    end
  end

  always_comb begin
    cand_addr = cand_drain ? drain_addr : '0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      if (cand_slot[s]) begin
        cand_addr = cand_addr | slot_req_addr[s];
      end
    end
  end

  always_comb begin
    cand_tag = cand_drain ? drain_tag : 5'd0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      if (cand_slot[s]) begin
        cand_tag = cand_tag | 5'(s);
      end
    end
  end

  // Tell the slot a cycle after its read is loaded, so that a slot squashed
  // before then has sent nothing and leaves at once
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_grant <= '0;
    end else begin
      slot_grant <= cand_load ? cand_slot : '0;
    end
  end

  // Keep level requests first while they are on their way to the candidate register.
  // A walk answered while the port was stalled asks through the round robin two
  // cycles after its response, and may then wait a cycle for the register.
  assign stalled_next = (|rsp_slot) & (step_code == STEP_NEXT) & ~fast_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stalled_next_q <= 1'b0;
      level_waiting <= 1'b0;
    end else begin
      stalled_next_q <= stalled_next;
      level_waiting <= any_level;
    end
  end

  assign level_ahead = stalled_next | stalled_next_q | level_waiting;

  // Keep the port register for a stalled request, else load level requests, first reads, then the rest
  assign port_stall = (fast_valid | req_valid) & ~l2_req_ready;
  assign load_ok = ~port_stall & ~walk_rsp_pin & ~quiet;

  assign first_taken = load_ok & first_valid & ~level_ahead & ~(cand_valid & cand_level);
  assign cand_load = load_ok & cand_valid & cand_live & (cand_level | (~first_valid & ~level_ahead));
  assign drain_taken = cand_load & cand_drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      req_op <= 1'b0;
      req_dirty <= 1'b0;
    end else if (port_stall) begin
      req_valid <= 1'b1;
      if (fast_valid) begin
        req_op <= 1'b0;
        req_dirty <= 1'b0;
      end
    end else begin
      req_valid <= first_taken | cand_load;
      req_op <= cand_load & ~first_taken & cand_drain;
      req_dirty <= cand_load & ~first_taken & cand_drain & drain_dirty;
    end
  end

  // Clear the port register when it empties, so that the port is an OR of registers
  always_ff @(posedge clk) begin
    if (rst) begin
      req_tag <= 5'd0;
      req_addr <= '0;
    end else if (port_stall && fast_valid) begin
      req_tag <= {1'b0, rsp_tag[3:0]};
      req_addr <= next_addr;
    end else if (first_taken) begin
      req_tag <= {1'b0, first_tag};
      req_addr <= first_addr;
    end else if (cand_load) begin
      req_tag <= cand_tag;
      req_addr <= cand_addr;
    end else if (!port_stall) begin
      req_tag <= 5'd0;
      req_addr <= '0;
    end
  end

  // Drive the port: the fast read's fields are zero unless the port register is empty
  assign l2_req_valid = fast_valid | req_valid;
  assign l2_req_tag = {req_tag[4], req_tag[3:0] | port_tag};
  assign l2_req_op = req_op;
  assign l2_req_addr = {port_table | req_addr[39:12], port_index | req_addr[11:3]};
  assign l2_req_mask = {56'd0, req_dirty, req_op, 6'd0};

endmodule
