// Deferred-update log

module update_log (
  input  logic        clk,
  input  logic        rst,

  // chunk allocation by a finished walk
  output logic [4:0]  free_chunk,
  output logic        free_any,
  output logic        free_many,
  output logic        record_space,
  output logic        record_space_next,
  input  logic        alloc_valid,
  input  logic        alloc_committed,
  input  logic [35:0] alloc_vpn,
  input  logic [15:0] alloc_asid,
  input  logic [15:0] alloc_vmid,
  input  logic        alloc_ad,
  input  logic [39:3] alloc_ad_addr,
  input  logic        alloc_dirty,
  input  logic        alloc_fill,
  input  logic [87:0] alloc_fill_word,

  // tracker control
  input  logic [31:0] chunk_commit,
  input  logic [31:0] chunk_drop,
  input  logic        release_valid,
  input  logic [4:0]  release_chunk,

  // invalidation
  input  logic        inv_active,
  input  logic [2:0]  inv_kind,
  input  logic [35:0] inv_vpn,
  input  logic [15:0] inv_asid,
  input  logic [15:0] inv_vmid,
  output logic        inv_busy,

  // accessed/dirty writes to L2
  output logic        drain_valid,
  output logic [4:0]  drain_tag,
  output logic [39:3] drain_addr,
  output logic        drain_dirty,
  input  logic        drain_taken,
  input  logic        rsp_valid,
  input  logic [3:0]  rsp_tag,

  // walk-cache fills
  output logic        fill_valid,
  output logic [87:0] fill_word,
  input  logic        fill_taken
);

  localparam int CHUNKS = 32;
  localparam logic [2:0] VOID_DELAY = 3'd6;

  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_FIRST,
    DRAIN_SECOND
  } drain_state_t;

  // Chunk state
  logic [CHUNKS-1:0] busy;
  logic [CHUNKS-1:0] committed;
  logic [CHUNKS-1:0] dropped;
  logic [CHUNKS-1:0] ready;
  logic [CHUNKS-1:0] ad_stored;
  logic [CHUNKS-1:0] ad_wait;
  logic [CHUNKS-1:0] fill_stored;
  logic [CHUNKS-1:0] fill_wait;
  logic [CHUNKS-1:0] fill_void;
  logic [CHUNKS-1:0][35:0] key_vpn;
  logic [CHUNKS-1:0][15:0] key_asid;
  logic [CHUNKS-1:0][15:0] key_vmid;

  logic [CHUNKS-1:0] committed_now;
  logic [CHUNKS-1:0] page_match;
  logic [CHUNKS-1:0] region_match;
  logic [CHUNKS-1:0] void_all;
  logic [CHUNKS-1:0] ad_match;
  logic [CHUNKS-1:0] void_fill;
  logic [CHUNKS-1:0] free_first;
  logic              match_active;
  logic [2:0]        match_age;
  logic              void_allowed;
  logic [2:0]        match_kind;
  logic [35:0]       match_vpn;
  logic [15:0]       match_asid;
  logic [15:0]       match_vmid;
  logic [CHUNKS-1:0] eligible;
  logic [CHUNKS-1:0] free_vector;

  // Record queue
  logic [1:0]        record_valid;
  logic [1:0][4:0]   record_chunk;
  logic [1:0]        record_ad;
  logic [1:0][37:0]  record_ad_word;
  logic [1:0]        record_fill;
  logic [1:0][87:0]  record_fill_word;
  logic              record_second;
  logic              record_done;
  logic              record_first_slot;

  // Macro ports
  logic        even_en;
  logic        even_we;
  logic [6:0]  even_addr;
  logic [63:0] even_wdata;
  // Even words use their low 38 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] even_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        odd_en;
  logic        odd_we;
  logic [6:0]  odd_addr;
  logic [63:0] odd_wdata;
  logic [63:0] odd_rdata;

  // Drain sequencer
  drain_state_t drain_state;
  logic [4:0]   drain_chunk;
  logic         drain_ad;
  logic         drain_fill;
  logic [4:0]   drain_pointer;
  logic         pick_valid;
  logic [4:0]   pick;
  logic         choice_valid;
  logic [4:0]   choice;
  logic         start;
  logic         read_first;
  logic         read_second;
  logic         ad_pending;
  logic         low_pending;
  logic         high_pending;
  logic [3:0]   ad_tag;
  logic [4:0]   fill_chunk;
  logic         fill_held;
  logic         fill_done;
  logic         fill_dead;
  logic         ad_busy;
  logic         fill_busy;
  logic         even_write;
  logic         odd_write;

  // Match a chunk against the invalidation: bit 0 by page, bit 1 by 2 MiB region
  function automatic logic [1:0] inv_hits(input logic [2:0] kind, input logic [35:0] page,
                                          input logic [15:0] asid, input logic [15:0] vmid,
                                          input logic [35:0] chunk_vpn, input logic [15:0] chunk_asid,
                                          input logic [15:0] chunk_vmid);
    logic vmid_equal;
    logic asid_equal;
    logic page_equal;
    logic region_equal;
    vmid_equal = chunk_vmid == vmid;
    asid_equal = chunk_asid == asid;
    region_equal = chunk_vpn[35:9] == page[35:9];
    page_equal = region_equal & (chunk_vpn[8:0] == page[8:0]);
    case (kind)
      3'd1:    inv_hits = {2{vmid_equal}};
      3'd2:    inv_hits = {2{vmid_equal & asid_equal}};
      3'd3:    inv_hits = {vmid_equal & region_equal, vmid_equal & page_equal};
      3'd4:    inv_hits = {vmid_equal & asid_equal & region_equal, vmid_equal & asid_equal & page_equal};
      default: inv_hits = 2'b11;
    endcase
  endfunction

  // Find free chunks
  assign free_vector = ~busy;
  assign free_any = |free_vector;
  assign free_many = |(free_vector & (free_vector - 32'd1));

  always_comb begin
    free_chunk = 5'd0;
    for (int c = CHUNKS - 1; c >= 0; c--) begin
      if (free_vector[c]) begin
        free_chunk = 5'(c);
      end
    end
  end

  assign free_first = free_vector & (~free_vector + 32'd1);

  // Copy the invalidation beside the chunks; the walk-cache sweep covers the cycle this costs
  always_ff @(posedge clk) begin
    if (rst) begin
      match_active <= 1'b0;
      match_age <= '0;
    end else begin
      match_active <= inv_active;
      match_age <= !inv_active ? 3'd0 : (match_age == 3'd7) ? match_age : match_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    match_kind <= inv_kind;
    match_vpn <= inv_vpn;
    match_asid <= inv_asid;
    match_vmid <= inv_vmid;
  end

  // Match the invalidation and the commits
  assign committed_now = committed | chunk_commit;

  // Void uncommitted chunks only once every commit that reached the ROB pins
  // before the invalidation has passed the broadcast stages and the tracker;
  // such a chunk is committed by then and its write completes before inv_ack.
  assign void_allowed = (match_age >= VOID_DELAY);

  for (genvar c = 0; c < CHUNKS; c++) begin : g_match
    logic [1:0] hits;
    assign hits = inv_hits(match_kind, match_vpn, match_asid, match_vmid, key_vpn[c], key_asid[c], key_vmid[c]);
    assign page_match[c] = match_active & busy[c] & hits[0];
    assign region_match[c] = match_active & busy[c] & hits[1];
  end

  // Apply the match a cycle later, deciding against the commits of the matching cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      inv_busy <= 1'b0;
      ad_match <= '0;
      void_all <= '0;
      void_fill <= '0;
    end else begin
      ad_match <= page_match & committed_now & (ad_stored | ad_wait);
      inv_busy <= |ad_match;
      void_all <= page_match & ~committed_now & {CHUNKS{void_allowed}};
      void_fill <= region_match;
    end
  end

  // Write records in order, the odd word beside the first even word
  assign record_space = ~record_valid[1];
  assign record_space_next = ~record_valid[1] & (~record_valid[0] | record_done);
  assign record_done = record_valid[0] & (record_second | ~(record_ad[0] & record_fill[0]));
  assign record_first_slot = record_valid[0] & ~record_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 2'b00;
      record_second <= 1'b0;
    end else begin
      record_second <= record_valid[0] & ~record_done;
      if (record_done) begin
        record_valid <= {1'b0, record_valid[1]};
      end
      if (alloc_valid) begin
        if (record_first_slot || (record_valid[1] && record_done)) begin
          record_valid[1] <= 1'b1;
        end else begin
          record_valid[0] <= 1'b1;
        end
      end
    end
  end

  // Load record data whenever its entry may take a push; only the valid bits wait for the allocation
  always_ff @(posedge clk) begin
    if ((record_first_slot && !record_valid[1]) || (record_valid[1] && record_done)) begin
      record_chunk[1] <= free_chunk;
      record_ad[1] <= alloc_ad;
      record_ad_word[1] <= {alloc_dirty, alloc_ad_addr};
      record_fill[1] <= alloc_fill;
      record_fill_word[1] <= alloc_fill_word;
    end
    if (record_done && record_valid[1]) begin
      record_chunk[0] <= record_chunk[1];
      record_ad[0] <= record_ad[1];
      record_ad_word[0] <= record_ad_word[1];
      record_fill[0] <= record_fill[1];
      record_fill_word[0] <= record_fill_word[1];
    end else if (!record_valid[0] || record_done) begin
      record_chunk[0] <= free_chunk;
      record_ad[0] <= alloc_ad;
      record_ad_word[0] <= {alloc_dirty, alloc_ad_addr};
      record_fill[0] <= alloc_fill;
      record_fill_word[0] <= alloc_fill_word;
    end
  end

  // Drive the even macro: accessed/dirty word at row 4c, fill high word at row 4c+1
  assign even_write = record_valid[0] & (record_second | record_ad[0] | record_fill[0]);
  assign odd_write = record_valid[0] & ~record_second & record_fill[0];

  always_comb begin
    even_en = 1'b0;
    even_we = 1'b0;
    even_addr = {drain_chunk, 1'b0, ~drain_ad};
    even_wdata = {40'd0, record_fill_word[0][87:64]};
    if (even_write) begin
      even_en = 1'b1;
      even_we = 1'b1;
      if (!record_second && record_ad[0]) begin
        even_addr = {record_chunk[0], 2'b00};
        even_wdata = {26'd0, record_ad_word[0]};
      end else begin
        even_addr = {record_chunk[0], 2'b01};
      end
    end else if (read_first) begin
      even_en = drain_ad | drain_fill;
    end else if (read_second) begin
      even_en = 1'b1;
      even_addr = {drain_chunk, 2'b01};
    end
  end

  // Drive the odd macro: fill low word at row 4c
  assign odd_en = odd_write | (read_first & drain_fill);
  assign odd_we = odd_write;
  assign odd_addr = odd_write ? {record_chunk[0], 2'b00} : {drain_chunk, 2'b00};
  assign odd_wdata = record_fill_word[0][63:0];

  sram_128x64 u_even (
    .clk   (clk),
    .en    (even_en),
    .we    (even_we),
    .addr  (even_addr),
    .wdata (even_wdata),
    .rdata (even_rdata)
  );

  sram_128x64 u_odd (
    .clk   (clk),
    .en    (odd_en),
    .we    (odd_we),
    .addr  (odd_addr),
    .wdata (odd_wdata),
    .rdata (odd_rdata)
  );

  // Pick a committed chunk round robin
  assign ad_busy = drain_valid | ad_pending;
  assign fill_busy = fill_held | low_pending | high_pending;

  for (genvar c = 0; c < CHUNKS; c++) begin : g_eligible
    logic has_ad;
    logic has_fill;
    assign has_ad = ad_stored[c];
    assign has_fill = fill_stored[c] & ~fill_void[c];
    assign eligible[c] = busy[c] & committed[c] & ready[c] & (has_ad | has_fill) & (~has_ad | ~ad_wait[c ^ 16]);
  end

  always_comb begin
    pick_valid = 1'b0;
    pick = 5'd0;
    for (int i = CHUNKS; i >= 1; i--) begin
      if (eligible[5'(drain_pointer + 5'(i))]) begin
        pick_valid = 1'b1;
        pick = 5'(drain_pointer + 5'(i));
      end
    end
  end

  // Register the choice, then start it if the chunk is still eligible
  always_ff @(posedge clk) begin
    if (rst) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    choice <= pick;
  end

  assign start = (drain_state == DRAIN_IDLE) & choice_valid & eligible[choice] &
                 ~(ad_stored[choice] & ad_busy) & ~(fill_stored[choice] & ~fill_void[choice] & fill_busy);

  // Read the picked chunk when the macros are free of writes
  assign read_first = (drain_state == DRAIN_FIRST) &
                      ~(even_write & (drain_ad | drain_fill)) &
                      ~(odd_write & drain_fill);
  assign read_second = (drain_state == DRAIN_SECOND) & ~even_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_state <= DRAIN_IDLE;
      drain_pointer <= 5'd0;
      ad_pending <= 1'b0;
      low_pending <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      ad_pending <= read_first & drain_ad;
      low_pending <= read_first & drain_fill;
      high_pending <= (read_first & drain_fill & ~drain_ad) | read_second;
      case (drain_state)
        DRAIN_IDLE: begin
          if (start) begin
            drain_state <= DRAIN_FIRST;
            drain_pointer <= choice;
          end
        end
        DRAIN_FIRST: begin
          if (read_first) begin
            drain_state <= (drain_ad & drain_fill) ? DRAIN_SECOND : DRAIN_IDLE;
          end
        end
        default: begin
          if (read_second) begin
            drain_state <= DRAIN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      drain_chunk <= choice;
      drain_ad <= ad_stored[choice];
      drain_fill <= fill_stored[choice] & ~fill_void[choice];
    end
  end

  // Hold the accessed/dirty request for the L2 arbiter
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
    end else if (ad_pending) begin
      drain_valid <= 1'b1;
    end else if (drain_taken) begin
      drain_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ad_pending) begin
      ad_tag <= drain_chunk[3:0];
      drain_addr <= even_rdata[36:0];
      drain_dirty <= even_rdata[37];
    end
  end

  assign drain_tag = {1'b1, ad_tag};

  // Hold the walk-cache fill
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_held <= 1'b0;
      fill_dead <= 1'b0;
    end else if (high_pending) begin
      fill_held <= 1'b1;
      fill_dead <= fill_void[drain_chunk] | void_fill[drain_chunk];
    end else begin
      if (fill_done) begin
        fill_held <= 1'b0;
      end
      fill_dead <= fill_dead | void_fill[fill_chunk];
    end
  end

  always_ff @(posedge clk) begin
    if (low_pending) begin
      fill_word[63:0] <= odd_rdata;
    end
    if (high_pending) begin
      fill_word[87:64] <= even_rdata[23:0];
      fill_chunk <= drain_chunk;
    end
  end

  // Drop a fill that an invalidation voided; the walk cache holds fills back in its first cycle
  assign fill_valid = fill_held & ~fill_dead;
  assign fill_done = fill_held & (fill_taken | fill_dead);

  // Update each chunk
  for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
    logic allocate;
    logic drop;
    logic picked;
    logic answered;
    logic written;
    logic finished;

    assign allocate = alloc_valid & (free_chunk == 5'(c));
    assign drop = (chunk_drop[c] | (release_valid & (release_chunk == 5'(c)))) & ~committed_now[c];
    assign picked = start & (choice == 5'(c));
    assign answered = rsp_valid & (rsp_tag == 4'(c % 16)) & ad_wait[c];
    assign written = record_done & (record_chunk[0] == 5'(c));
    assign finished = ready[c] & ~ad_stored[c] & ~ad_wait[c] & ~(fill_stored[c] & ~fill_void[c]) &
                      ~fill_wait[c] & (committed[c] | dropped[c]);

    always_ff @(posedge clk) begin
      if (rst) begin
        busy[c] <= 1'b0;
        committed[c] <= 1'b0;
        dropped[c] <= 1'b0;
        ready[c] <= 1'b0;
        ad_stored[c] <= 1'b0;
        ad_wait[c] <= 1'b0;
        fill_stored[c] <= 1'b0;
        fill_wait[c] <= 1'b0;
        fill_void[c] <= 1'b0;
      end else if (allocate) begin
        busy[c] <= 1'b1;
        committed[c] <= alloc_committed;
        dropped[c] <= 1'b0;
        ready[c] <= 1'b0;
        ad_stored[c] <= alloc_ad;
        ad_wait[c] <= 1'b0;
        fill_stored[c] <= alloc_fill;
        fill_wait[c] <= 1'b0;
        fill_void[c] <= 1'b0;
      end else if (busy[c]) begin
        committed[c] <= committed_now[c];
        if (written) begin
          ready[c] <= 1'b1;
        end
        if (drop) begin
          dropped[c] <= 1'b1;
          ad_stored[c] <= 1'b0;
          fill_stored[c] <= 1'b0;
        end
        if (void_all[c]) begin
          ad_stored[c] <= 1'b0;
        end
        if (void_fill[c]) begin
          fill_void[c] <= 1'b1;
        end
        if (picked) begin
          ad_stored[c] <= 1'b0;
          ad_wait[c] <= ad_stored[c];
          fill_stored[c] <= 1'b0;
          fill_wait[c] <= fill_stored[c] & ~fill_void[c];
        end
        if (answered) begin
          ad_wait[c] <= 1'b0;
        end
        if (fill_done && fill_chunk == 5'(c)) begin
          fill_wait[c] <= 1'b0;
        end
        if (finished) begin
          busy[c] <= 1'b0;
        end
      end
    end

    // Load the keys of the next free chunk every cycle, ahead of the late allocation
    always_ff @(posedge clk) begin
      if (free_first[c]) begin
        key_vpn[c] <= alloc_vpn;
        key_asid[c] <= alloc_asid;
        key_vmid[c] <= alloc_vmid;
      end
    end
  end

endmodule
