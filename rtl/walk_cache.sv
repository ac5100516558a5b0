// Walk cache

module walk_cache (
  input  logic        clk,
  input  logic        rst,

  // allocation lookup
  input  logic        alloc_ready,
  input  logic        alloc_fire,
  input  logic [26:0] alloc_region,
  input  logic [15:0] alloc_asid,
  input  logic [15:0] alloc_vmid,
  input  logic        alloc_two_stage,
  output logic        result_valid,
  output logic        result_hit,
  output logic [27:0] result_ppn,

  // port schedule
  input  logic        slot_idle,
  output logic        maint_next,

  // fill from the log drain
  input  logic        fill_valid,
  input  logic [87:0] fill_word,
  output logic        fill_taken,

  // invalidation sweep
  input  logic        inv_active,
  input  logic        inv_start,
  input  logic [2:0]  inv_kind,
  input  logic [26:0] inv_region,
  input  logic [15:0] inv_asid,
  input  logic [15:0] inv_vmid,
  output logic        sweep_busy,

  input  logic        wc_enable,
  input  logic        wc_flush
);

  localparam int SETS = 32;
  localparam int WAYS = 4;
  localparam int KEPT = 83;
  localparam int FILL_PATIENCE = 15;

  // Entry fields (92 bits, the top 9 unused)
  localparam int PPN_LSB  = 0;
  localparam int TWO_BIT  = 28;
  localparam int VMID_LSB = 29;
  localparam int ASID_LSB = 45;
  localparam int TAG_LSB  = 61;

  logic [SETS-1:0][WAYS-1:0] entry_valid;
  logic [SETS-1:0][2:0]      entry_age;

  logic        sweep_active;
  logic [4:0]  sweep_next;
  logic [4:0]  sweep_set;
  logic        sweep_read;
  logic        fill_write;
  logic [3:0]  fill_wait;
  logic        sweep_claim;
  logic        fill_claim;

  logic [4:0]  port_set;
  logic [4:0]  lookup_set;
  logic [4:0]  fill_set;
  logic [WAYS-1:0] fill_ways_valid;
  logic [1:0]  fill_way;
  logic        fill_write_now;
  logic [91:0] fill_entry;

  logic [2*WAYS-1:0]        macro_en;
  logic [2*WAYS-1:0]        macro_we;
  logic [2*WAYS-1:0][45:0]  macro_wdata;
  logic [2*WAYS-1:0][45:0]  macro_rdata;

  logic            read_alloc;
  logic            read_sweep;
  logic [4:0]      read_set;
  logic [WAYS-1:0] read_valid;
  logic [21:0]     read_tag;
  logic [15:0]     read_asid;
  logic [15:0]     read_vmid;
  logic            read_two_stage;

  logic            check_alloc;
  logic            check_sweep;
  logic [4:0]      check_set;
  logic [WAYS-1:0] check_valid;
  logic [21:0]     check_tag;
  logic [15:0]     check_asid;
  logic [15:0]     check_vmid;
  logic            check_two_stage;
  logic [WAYS-1:0][KEPT-1:0] check_entry;

  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_swept;
  logic            clear_valid;
  logic [4:0]      clear_set;
  logic [WAYS-1:0] clear_ways;
  logic            hit_found;
  logic [1:0]      hit_way;

  // Pick a victim from the tree bits
  function automatic logic [1:0] tree_victim(input logic [2:0] age);
    if (!age[0]) begin
      tree_victim = {1'b0, age[1]};
    end else begin
      tree_victim = {1'b1, age[2]};
    end
  endfunction

  // Point the tree bits away from a used way
  function automatic logic [2:0] tree_touch(input logic [2:0] age, input logic [1:0] way);
    tree_touch = age;
    tree_touch[0] = ~way[1];
    if (!way[1]) begin
      tree_touch[1] = ~way[0];
    end else begin
      tree_touch[2] = ~way[0];
    end
  endfunction

  // Match an entry against the invalidation
  function automatic logic inv_hits(input logic [2:0] kind, input logic [26:0] region,
                                    input logic [15:0] asid, input logic [15:0] vmid,
                                    input logic [21:0] entry_tag, input logic [15:0] entry_asid,
                                    input logic [15:0] entry_vmid, input logic [4:0] set);
    logic vmid_equal;
    logic asid_equal;
    logic region_equal;
    vmid_equal = entry_vmid == vmid;
    asid_equal = entry_asid == asid;
    region_equal = {entry_tag, set} == region;
    case (kind)
      3'd1:    inv_hits = vmid_equal;
      3'd2:    inv_hits = vmid_equal & asid_equal;
      3'd3:    inv_hits = vmid_equal & region_equal;
      3'd4:    inv_hits = vmid_equal & asid_equal & region_equal;
      default: inv_hits = 1'b1;
    endcase
  endfunction

  // Schedule the port for the next cycle
  assign sweep_claim = inv_start | sweep_active;
  assign fill_claim = fill_valid & ~fill_write & ~sweep_claim & (~slot_idle | fill_wait == 4'(FILL_PATIENCE));
  assign maint_next = sweep_claim | fill_claim;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_read <= 1'b0;
      fill_write <= 1'b0;
      fill_wait <= 4'd0;
    end else begin
      sweep_read <= sweep_claim;
      fill_write <= fill_claim;
      if (!fill_valid || fill_claim) begin
        fill_wait <= 4'd0;
      end else if (fill_wait != 4'(FILL_PATIENCE)) begin
        fill_wait <= fill_wait + 4'd1;
      end
    end
  end

  // Step through the sets once per invalidation
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_next <= 5'd0;
    end else if (inv_start) begin
      sweep_active <= 1'b1;
      sweep_next <= 5'd1;
    end else if (sweep_active) begin
      sweep_next <= sweep_next + 5'd1;
      if (sweep_next == 5'd31) begin
        sweep_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inv_start) begin
      sweep_set <= 5'd0;
    end else if (sweep_active) begin
      sweep_set <= sweep_next;
    end
  end

  assign sweep_busy = sweep_active | sweep_read | read_sweep | check_sweep | clear_valid;

  // Choose the fill way
  assign fill_set = fill_word[65:61];
  assign fill_ways_valid = entry_valid[fill_set];

  always_comb begin
    fill_way = tree_victim(entry_age[fill_set]);
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!fill_ways_valid[w]) begin
        fill_way = 2'(w);
      end
    end
  end

  // Hold a fill back in the first cycle of an invalidation, before the log has matched it
  assign fill_write_now = fill_write & fill_valid & wc_enable & ~inv_start;
  assign fill_taken = fill_write & fill_valid & ~inv_start;
  assign fill_entry = {9'd0, fill_word[87:66], fill_word[60:0]};

  // Drive the macros
  assign lookup_set = sweep_read ? sweep_set : alloc_region[4:0];
  assign port_set = fill_write ? fill_set : lookup_set;

  // Read every way while a slot may be allocated, so the late alloc_valid stays off the macro pins
  for (genvar m = 0; m < 2 * WAYS; m++) begin : g_macro
    assign macro_we[m] = fill_write_now & (fill_way == 2'(m / 2));
    assign macro_en[m] = alloc_ready | sweep_read | macro_we[m];
    assign macro_wdata[m] = fill_entry[46 * (m % 2) +: 46];

    sram_32x46 u_sram (
      .clk   (clk),
      .en    (macro_en[m]),
      .we    (macro_we[m]),
      .addr  (port_set),
      .wdata (macro_wdata[m]),
      .rdata (macro_rdata[m])
    );
  end

  // Register the access beside the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      read_alloc <= 1'b0;
      read_sweep <= 1'b0;
      check_alloc <= 1'b0;
      check_sweep <= 1'b0;
    end else begin
      read_alloc <= alloc_fire;
      read_sweep <= sweep_read;
      check_alloc <= read_alloc;
      check_sweep <= read_sweep;
    end
  end

  always_ff @(posedge clk) begin
    read_set <= lookup_set;
    read_valid <= wc_flush ? '0 : entry_valid[lookup_set];
    read_tag <= alloc_region[26:5];
    read_asid <= alloc_asid;
    read_vmid <= alloc_vmid;
    read_two_stage <= alloc_two_stage;
    check_set <= read_set;
    check_valid <= wc_flush ? '0 : read_valid;
    check_tag <= read_tag;
    check_asid <= read_asid;
    check_vmid <= read_vmid;
    check_two_stage <= read_two_stage;
  end

  // Capture the read data
  for (genvar w = 0; w < WAYS; w++) begin : g_capture
    always_ff @(posedge clk) begin
      if (read_alloc || read_sweep) begin
        check_entry[w] <= {macro_rdata[2 * w + 1][KEPT - 47:0], macro_rdata[2 * w]};
      end
    end
  end

  // Compare the ways
  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign way_hit[w] = check_valid[w] &
                        (check_entry[w][TAG_LSB +: 22] == check_tag) &
                        (check_entry[w][ASID_LSB +: 16] == check_asid) &
                        (check_entry[w][VMID_LSB +: 16] == check_vmid) &
                        (check_entry[w][TWO_BIT] == check_two_stage);
    assign way_swept[w] = check_valid[w] & inv_hits(inv_kind, inv_region, inv_asid, inv_vmid,
                                                     check_entry[w][TAG_LSB +: 22],
                                                     check_entry[w][ASID_LSB +: 16],
                                                     check_entry[w][VMID_LSB +: 16],
                                                     check_set);
  end

  always_comb begin
    hit_found = 1'b0;
    hit_way = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_found = 1'b1;
        hit_way = 2'(w);
      end
    end
  end

  assign result_valid = check_alloc;
  assign result_hit = check_alloc & hit_found & wc_enable;
  assign result_ppn = check_entry[hit_way][PPN_LSB +: 28];

  // Update valid and replacement state
  // Register the sweep result, then clear the matching ways
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= check_sweep & inv_active;
    end
  end

  always_ff @(posedge clk) begin
    clear_set <= check_set;
    clear_ways <= way_swept;
  end

  always_ff @(posedge clk) begin
    if (rst || wc_flush) begin
      entry_valid <= '0;
    end else begin
      if (clear_valid) begin
        entry_valid[clear_set] <= entry_valid[clear_set] & ~clear_ways;
      end
      if (fill_write_now) begin
        entry_valid[fill_set][fill_way] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_age <= '0;
    end else if (fill_write_now) begin
      entry_age[fill_set] <= tree_touch(entry_age[fill_set], fill_way);
    end else if (result_hit) begin
      entry_age[check_set] <= tree_touch(entry_age[check_set], hit_way);
    end
  end

endmodule
