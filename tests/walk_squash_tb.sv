// Walk hand-off squash testbench
`timescale 1ns/1ps

module walk_squash_tb;

  localparam bit [1:0] STATUS_HIT = 2'd0;
  localparam bit [1:0] STATUS_FAULT = 2'd1;
  localparam bit [1:0] STATUS_RETRY = 2'd2;
  localparam bit [27:0] ROOT_PPN = 28'h000_1000;
  localparam bit [7:0] LEAF_PERM = 8'hD7;
  localparam int READ_LATENCY = 8;
  localparam int QUIET_CYCLES = 256;
  localparam int WALK_SLOTS = 4;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam bit [15:0] DOMAIN_ASID = 16'h0042;
  localparam bit [15:0] DOMAIN_VMID = 16'h0007;

  // Clocks and resets
  real period_ns;
  real drive_delay;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // Lookup ports
  logic         lookup0_req_valid;
  logic [47:0]  lookup0_req_va;
  logic [15:0]  lookup0_req_asid;
  logic [15:0]  lookup0_req_vmid;
  logic [8:0]   lookup0_req_rob_tag;
  logic         lookup0_req_store;
  logic         lookup0_req_ready;
  logic         lookup0_rsp_valid;
  logic [8:0]   lookup0_rsp_rob_tag;
  logic [39:0]  lookup0_rsp_pa;
  logic [7:0]   lookup0_rsp_perm;
  logic [1:0]   lookup0_rsp_status;
  logic         lookup1_req_valid;
  logic [47:0]  lookup1_req_va;
  logic [15:0]  lookup1_req_asid;
  logic [15:0]  lookup1_req_vmid;
  logic [8:0]   lookup1_req_rob_tag;
  logic         lookup1_req_store;
  logic         lookup1_req_ready;
  logic         lookup1_rsp_valid;
  logic [8:0]   lookup1_rsp_rob_tag;
  logic [39:0]  lookup1_rsp_pa;
  logic [7:0]   lookup1_rsp_perm;
  logic [1:0]   lookup1_rsp_status;

  // ROB broadcasts
  logic         rob_commit_valid;
  logic [8:0]   rob_commit_tag;
  logic         rob_squash_valid;
  logic [8:0]   rob_squash_tag;
  logic         rob_switch_valid;
  logic [15:0]  rob_switch_asid;
  logic [15:0]  rob_switch_vmid;
  logic [27:0]  rob_switch_guest_root;
  logic [27:0]  rob_switch_host_root;
  logic         rob_switch_two_stage;

  // L2 port
  logic         l2_req_valid;
  logic [4:0]   l2_req_tag;
  logic         l2_req_op;
  logic [39:3]  l2_req_addr;
  logic [63:0]  l2_req_mask;
  logic         l2_req_ready;
  logic         l2_rsp_valid;
  logic [4:0]   l2_rsp_tag;
  logic [63:0]  l2_rsp_data;
  logic         l2_rsp_error;

  // L2 TLB and invalidation
  logic         l2tlb_fill_valid;
  logic [127:0] l2tlb_fill_data;
  logic         l2tlb_fill_ready;
  logic         inv_valid;
  logic [2:0]   inv_kind;
  logic [35:0]  inv_vpn;
  logic [15:0]  inv_asid;
  logic [15:0]  inv_vmid;
  logic         inv_ack;

  // APB, idle
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [3:0]   pstrb;
  logic [2:0]   pprot;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  // Scan, off
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  tlb_stage dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .pclk                  (pclk),
    .presetn               (presetn),
    .lookup0_req_valid     (lookup0_req_valid),
    .lookup0_req_va        (lookup0_req_va),
    .lookup0_req_asid      (lookup0_req_asid),
    .lookup0_req_vmid      (lookup0_req_vmid),
    .lookup0_req_rob_tag   (lookup0_req_rob_tag),
    .lookup0_req_store     (lookup0_req_store),
    .lookup1_req_valid     (lookup1_req_valid),
    .lookup1_req_va        (lookup1_req_va),
    .lookup1_req_asid      (lookup1_req_asid),
    .lookup1_req_vmid      (lookup1_req_vmid),
    .lookup1_req_rob_tag   (lookup1_req_rob_tag),
    .lookup1_req_store     (lookup1_req_store),
    .lookup0_req_ready     (lookup0_req_ready),
    .lookup0_rsp_valid     (lookup0_rsp_valid),
    .lookup0_rsp_rob_tag   (lookup0_rsp_rob_tag),
    .lookup0_rsp_pa        (lookup0_rsp_pa),
    .lookup0_rsp_perm      (lookup0_rsp_perm),
    .lookup0_rsp_status    (lookup0_rsp_status),
    .lookup1_req_ready     (lookup1_req_ready),
    .lookup1_rsp_valid     (lookup1_rsp_valid),
    .lookup1_rsp_rob_tag   (lookup1_rsp_rob_tag),
    .lookup1_rsp_pa        (lookup1_rsp_pa),
    .lookup1_rsp_perm      (lookup1_rsp_perm),
    .lookup1_rsp_status    (lookup1_rsp_status),
    .rob_commit_valid      (rob_commit_valid),
    .rob_commit_tag        (rob_commit_tag),
    .rob_squash_valid      (rob_squash_valid),
    .rob_squash_tag        (rob_squash_tag),
    .rob_switch_valid      (rob_switch_valid),
    .rob_switch_asid       (rob_switch_asid),
    .rob_switch_vmid       (rob_switch_vmid),
    .rob_switch_guest_root (rob_switch_guest_root),
    .rob_switch_host_root  (rob_switch_host_root),
    .rob_switch_two_stage  (rob_switch_two_stage),
    .l2_req_valid          (l2_req_valid),
    .l2_req_tag            (l2_req_tag),
    .l2_req_op             (l2_req_op),
    .l2_req_addr           (l2_req_addr),
    .l2_req_mask           (l2_req_mask),
    .l2_req_ready          (l2_req_ready),
    .l2_rsp_valid          (l2_rsp_valid),
    .l2_rsp_tag            (l2_rsp_tag),
    .l2_rsp_data           (l2_rsp_data),
    .l2_rsp_error          (l2_rsp_error),
    .l2tlb_fill_valid      (l2tlb_fill_valid),
    .l2tlb_fill_data       (l2tlb_fill_data),
    .l2tlb_fill_ready      (l2tlb_fill_ready),
    .inv_valid             (inv_valid),
    .inv_kind              (inv_kind),
    .inv_vpn               (inv_vpn),
    .inv_asid              (inv_asid),
    .inv_vmid              (inv_vmid),
    .inv_ack               (inv_ack),
    .psel                  (psel),
    .penable               (penable),
    .pwrite                (pwrite),
    .paddr                 (paddr),
    .pwdata                (pwdata),
    .pstrb                 (pstrb),
    .pprot                 (pprot),
    .prdata                (prdata),
    .pready                (pready),
    .pslverr               (pslverr),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // Time and verdict
  longint cycle;
  int errors;
  int checks;
  int late_responses;
  int fills;
  longint reset_release_cycle;

  // Page tables
  bit [63:0] table_word [bit [36:0]];
  bit table_page [bit [27:0]];
  bit [27:0] next_table;
  bit [36:0] leaf_address [bit [35:0]];
  bit [27:0] leaf_ppn [bit [35:0]];

  // Lookups by ROB tag
  bit outstanding [512];
  bit answered [512];
  bit [1:0] answer_status [512];
  int lookup_port [512];
  bit [47:0] lookup_va [512];
  bit squashed [512];
  longint squash_deadline [512];
  int squashed_port [512];

  // L2 reads and responses
  typedef struct {
    bit [4:0] tag;
    bit op;
    bit [36:0] address;
    longint due;
    bit held;
  } pending_t;

  pending_t pending [$];
  bit hold_address [bit [36:0]];
  longint release_cycle [bit [36:0]];
  longint answered_cycle [bit [36:0]];
  int read_count [bit [36:0]];
  bit tag_busy [32];

  // Planned broadcasts
  bit commit_wanted;
  bit [8:0] commit_target;
  bit squash_planned;
  longint squash_cycle;
  bit [8:0] squash_target;
  longint squash_done_cycle;
  bit switch_wanted;

  // Report a failure or a passed check
  function automatic void fail(string message);
    errors++;
    $display("[%0d] ERROR: %s", cycle, message);
  endfunction

  function automatic void pass();
    checks++;
  endfunction

  // Tell whether tag a is older than tag b
  function automatic bit older(bit [8:0] a, bit [8:0] b);
    return (a[7:0] < b[7:0]) != (a[8] != b[8]);
  endfunction

  // Build the tables of one 4 KiB page
  function automatic void map_page(bit [47:0] va, bit [27:0] ppn);
    bit [27:0] table_ppn;
    bit [36:0] address;
    table_ppn = ROOT_PPN;
    for (int level = 3; level > 0; level--) begin
      address = {table_ppn, va[12 + 9 * level +: 9]};
      if (!table_word.exists(address)) begin
        next_table++;
        table_page[next_table] = 1'b1;
        table_word[address] = {26'd0, next_table, 10'h001};
      end
      table_ppn = table_word[address][37:10];
    end
    address = {table_ppn, va[20:12]};
    table_word[address] = {26'd0, ppn, 2'b00, LEAF_PERM};
    leaf_address[va[47:12]] = address;
    leaf_ppn[va[47:12]] = ppn;
  endfunction

  // Generate the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.7692;
    drive_delay = period_ns * 0.12;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #2.9;
    forever #5.0 pclk = ~pclk;
  end

  // Sample the ports at each edge, then count the cycle
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (lookup0_req_valid && lookup0_req_ready === 1'b1) take_lookup(0, lookup0_req_rob_tag, lookup0_req_va);
      if (lookup1_req_valid && lookup1_req_ready === 1'b1) take_lookup(1, lookup1_req_rob_tag, lookup1_req_va);
      if (lookup0_rsp_valid !== 1'b0)
        take_response(0, lookup0_rsp_valid, lookup0_rsp_rob_tag, lookup0_rsp_status, lookup0_rsp_pa, lookup0_rsp_perm);
      if (lookup1_rsp_valid !== 1'b0)
        take_response(1, lookup1_rsp_valid, lookup1_rsp_rob_tag, lookup1_rsp_status, lookup1_rsp_pa, lookup1_rsp_perm);
      if (l2_req_valid !== 1'b0) take_l2_request();
      if (l2tlb_fill_valid === 1'b1 && l2tlb_fill_ready) fills++;
    end
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
  end

  // Record a lookup handshake
  function automatic void take_lookup(int port, bit [8:0] tag, bit [47:0] va);
    if (outstanding[tag]) fail($sformatf("bench offered tag %h while its lookup is outstanding", tag));
    outstanding[tag] = 1'b1;
    answered[tag] = 1'b0;
    squashed[tag] = 1'b0;
    lookup_port[tag] = port;
    lookup_va[tag] = va;
  endfunction

  // Check a response against the outstanding lookup of its tag
  function automatic void take_response(int port, logic valid, bit [8:0] tag, bit [1:0] status, bit [39:0] pa,
                                        bit [7:0] perm);
    bit [35:0] page;
    if (valid !== 1'b1) begin
      fail($sformatf("lookup%0d_rsp_valid is unknown", port));
      return;
    end
    if (squashed[tag] && squashed_port[tag] == port && cycle <= squash_deadline[tag]) begin
      squashed[tag] = 1'b0;
      late_responses++;
      $display("[%0d] response of squashed tag %h on port %0d, inside the two cycles after its squash", cycle, tag,
               port);
      return;
    end
    if (!outstanding[tag] || lookup_port[tag] != port) begin
      fail($sformatf("response on port %0d for tag %h, which has no lookup outstanding there%s", port, tag,
                     squashed[tag] ? " (squashed more than two cycles before)" : ""));
      return;
    end
    outstanding[tag] = 1'b0;
    answered[tag] = 1'b1;
    answer_status[tag] = status;
    page = lookup_va[tag][47:12];
    if (status == STATUS_HIT) begin
      if (!leaf_ppn.exists(page)) begin
        fail($sformatf("hit for tag %h on an unmapped page %h", tag, page));
      end else if (pa != {leaf_ppn[page], lookup_va[tag][11:0]} || perm != LEAF_PERM) begin
        fail($sformatf("hit for tag %h gives PA %h perm %h, expected %h perm %h", tag, pa, perm,
                       {leaf_ppn[page], lookup_va[tag][11:0]}, LEAF_PERM));
      end else begin
        pass();
      end
    end else if (status != STATUS_RETRY) begin
      fail($sformatf("status %0d for tag %h on a mapped page", status, tag));
    end
  endfunction

  // Check and queue an L2 request
  function automatic void take_l2_request();
    pending_t entry;
    if (l2_req_valid !== 1'b1) begin
      fail("l2_req_valid is unknown");
      return;
    end
    if (!l2_req_ready) return;
    entry.tag = l2_req_tag;
    entry.op = l2_req_op;
    entry.address = l2_req_addr;
    entry.due = cycle + READ_LATENCY - 1;
    entry.held = 1'b0;
    if (cycle - reset_release_cycle <= QUIET_CYCLES)
      fail($sformatf("L2 request %0d cycles after the core reset, inside the quiet window",
                     cycle - reset_release_cycle));
    if (tag_busy[l2_req_tag]) fail($sformatf("L2 tag %0d reused with a response outstanding", l2_req_tag));
    if (l2_req_op == 1'b0) begin
      if (l2_req_mask != 64'd0) fail($sformatf("L2 read with mask %h", l2_req_mask));
      if (!table_page.exists(l2_req_addr[39:12]))
        fail($sformatf("L2 read of %h, outside every page table", {l2_req_addr, 3'b000}));
      read_count[entry.address] = read_count.exists(entry.address) ? read_count[entry.address] + 1 : 1;
      entry.held = hold_address.exists(entry.address);
    end
    tag_busy[l2_req_tag] = 1'b1;
    pending.push_back(entry);
  endfunction

  // Tell whether the read of an address waits for its release
  function automatic bit parked(bit [36:0] address);
    foreach (pending[i]) begin
      if (pending[i].held && pending[i].address == address) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Give the cycle from which a request may be answered, or -1 while it is held
  function automatic longint due_cycle(pending_t entry);
    if (!entry.held) return entry.due;
    if (release_cycle.exists(entry.address)) return release_cycle[entry.address];
    return -1;
  endfunction

  // Answer the L2 requests, held leaf reads at their release cycle
  always @(posedge clk) begin
    int pick;
    longint due;
    longint pick_due;
    #(drive_delay);
    l2_req_ready <= rst_n;
    pick = -1;
    pick_due = 0;
    foreach (pending[i]) begin
      due = due_cycle(pending[i]);
      if (due >= 0 && due <= cycle && (pick < 0 || due < pick_due)) begin
        pick = i;
        pick_due = due;
      end
    end
    if (pick >= 0 && rst_n) begin
      pending_t entry;
      entry = pending[pick];
      pending.delete(pick);
      tag_busy[entry.tag] = 1'b0;
      if (entry.held) begin
        answered_cycle[entry.address] = cycle;
        hold_address.delete(entry.address);
        release_cycle.delete(entry.address);
      end
      l2_rsp_valid <= 1'b1;
      l2_rsp_tag <= entry.tag;
      l2_rsp_data <= (entry.op == 1'b0 && table_word.exists(entry.address)) ? table_word[entry.address] : 64'd0;
      l2_rsp_error <= 1'b0;
    end else begin
      l2_rsp_valid <= 1'b0;
      l2_rsp_tag <= '0;
      l2_rsp_data <= '0;
      l2_rsp_error <= 1'b0;
    end
  end

  // Drive the ROB broadcasts
  // A squash ends every outstanding lookup that it covers, which may still answer in the next two cycles.
  always @(posedge clk) begin
    #(drive_delay);
    rob_commit_valid <= 1'b0;
    rob_squash_valid <= 1'b0;
    rob_switch_valid <= 1'b0;
    if (rst_n) begin
      if (commit_wanted) begin
        commit_wanted = 1'b0;
        rob_commit_valid <= 1'b1;
        rob_commit_tag <= commit_target;
      end
      if (switch_wanted) begin
        switch_wanted = 1'b0;
        rob_switch_valid <= 1'b1;
        rob_switch_asid <= DOMAIN_ASID;
        rob_switch_vmid <= DOMAIN_VMID;
        rob_switch_guest_root <= ROOT_PPN;
        rob_switch_host_root <= 28'd0;
        rob_switch_two_stage <= 1'b0;
      end
      if (squash_planned && cycle == squash_cycle) begin
        squash_planned = 1'b0;
        squash_done_cycle = cycle;
        rob_squash_valid <= 1'b1;
        rob_squash_tag <= squash_target;
        for (int t = 0; t < 512; t++) begin
          if (outstanding[t] && !older(9'(t), squash_target)) begin
            outstanding[t] = 1'b0;
            squashed[t] = 1'b1;
            squash_deadline[t] = cycle + 2;
            squashed_port[t] = lookup_port[t];
          end
        end
      end
    end
  end

  // Step to the drive point of the next cycle
  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(drive_delay);
    end
  endtask

  // Print a progress line
  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Offer one lookup and hold it until its handshake
  task automatic offer(int port, bit [8:0] tag, bit [47:0] va);
    int waited;
    waited = 0;
    if (port == 0) begin
      lookup0_req_valid = 1'b1;
      lookup0_req_va = va;
      lookup0_req_asid = DOMAIN_ASID;
      lookup0_req_vmid = DOMAIN_VMID;
      lookup0_req_rob_tag = tag;
      lookup0_req_store = 1'b0;
    end else begin
      lookup1_req_valid = 1'b1;
      lookup1_req_va = va;
      lookup1_req_asid = DOMAIN_ASID;
      lookup1_req_vmid = DOMAIN_VMID;
      lookup1_req_rob_tag = tag;
      lookup1_req_store = 1'b0;
    end
    do begin
      tick();
      waited++;
    end while (!(outstanding[tag] || answered[tag]) && waited < 100);
    if (port == 0) lookup0_req_valid = 1'b0;
    else lookup1_req_valid = 1'b0;
    if (waited >= 100) fail($sformatf("lookup of tag %h on port %0d was not taken in 100 cycles", tag, port));
  endtask

  // Start a walk, offering the lookup again after a retry
  task automatic start_walk(int port, bit [8:0] tag, bit [47:0] va);
    for (int attempt = 0; attempt < 20; attempt++) begin
      answered[tag] = 1'b0;
      offer(port, tag, va);
      tick(10);
      if (!answered[tag]) return;
      if (answer_status[tag] != STATUS_RETRY) begin
        fail($sformatf("setup: lookup of tag %h answered status %0d before its walk read its leaf", tag,
                       answer_status[tag]));
        return;
      end
      tick(2 + attempt);
    end
    fail($sformatf("setup: lookup of tag %h got no walk slot in 20 attempts", tag));
  endtask

  // Wait for the answer of a live lookup
  task automatic wait_answer(bit [8:0] tag, int limit, string what);
    int waited;
    waited = 0;
    while (!answered[tag] && waited < limit) begin
      tick();
      waited++;
    end
    if (!answered[tag]) begin
      fail($sformatf("%s: tag %h got no response in %0d cycles", what, tag, limit));
      outstanding[tag] = 1'b0;
    end else if (answer_status[tag] != STATUS_HIT)
      fail($sformatf("%s: tag %h answered status %0d, not hit", what, tag, answer_status[tag]));
    else pass();
  endtask

  // Wait until every L2 request has been answered
  task automatic wait_l2_idle(int limit);
    int waited;
    waited = 0;
    while (pending.size() > 0 && waited < limit) begin
      tick();
      waited++;
    end
    if (pending.size() > 0) fail($sformatf("%0d L2 requests still unanswered after %0d cycles", pending.size(), limit));
  endtask

  // Commit every tag older than the new head
  task automatic commit_to(bit [8:0] head);
    commit_target = head;
    commit_wanted = 1'b1;
    tick(4);
  endtask

  // Read one register over APB
  task automatic apb_read(bit [11:0] address, output bit [31:0] data, output bit error);
    int waited;
    bit ready_seen;
    @(posedge pclk);
    #1.0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 200);
    ready_seen = pready === 1'b1;
    data = prdata;
    error = pslverr === 1'b1 || !ready_seen;
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    if (!ready_seen) fail($sformatf("APB read of %h not ready after 200 cycles", address));
  endtask

  // Virtual address of one walk of a case
  function automatic bit [47:0] case_address(int index, int walk);
    return {9'd1, 9'(index + 2), 9'(walk + 3), 9'(index * 5 + walk * 3 + 7), 12'(64 * walk + index)};
  endfunction

  // Finish walks next to a stage-0 squash
  // Walks 0 to older_walks - 1 end on the consecutive cycles before the target walk, so that the fill buffer
  // is busy when the target leaves its slot. The squash is at the pins offset cycles after the target's last
  // PTE, and offset 0 puts it in the stage-0 compare in the cycle the target moves into the output register.
  // With covering set it squashes the target's tag, otherwise the tag just younger, which another walk holds.
  task automatic run_case(int index, bit [8:0] base, int older_walks, int offset, bit covering);
    bit [47:0] va [4];
    bit [36:0] leaf [4];
    bit [8:0] tag [4];
    int walks;
    int target;
    bit [8:0] squash_tag;
    longint release_at;
    int probe_reads;
    string relation;

    // Name the walks and map their pages
    // The younger tag gets its own walk only while a slot is left for it.
    target = older_walks;
    walks = (covering || older_walks + 2 > WALK_SLOTS) ? older_walks + 1 : older_walks + 2;
    for (int w = 0; w < walks; w++) begin
      tag[w] = base + 9'(w);
      va[w] = case_address(index, w);
      map_page(va[w], 28'h080_0000 + 28'(16 * index + w));
      leaf[w] = leaf_address[va[w][47:12]];
      hold_address[leaf[w]] = 1'b1;
    end
    squash_tag = covering ? tag[target] : tag[target] + 9'd1;
    relation = covering ? "covers the target" : "younger than the target";
    note($sformatf("case %0d: %0d older walks, target tag %h, squash of %h %0d cycles from its last PTE, %s",
                   index, older_walks, tag[target], squash_tag, offset, relation));

    // Move the head to the first tag of the case
    commit_to(base);

    // Start the walks and wait until each waits for its leaf PTE
    for (int w = 0; w < walks; w++) start_walk(w % 2, tag[w], va[w]);
    for (int w = 0; w < walks; w++) begin
      int waited;
      waited = 0;
      while (!parked(leaf[w]) && waited < 600) begin
        tick();
        waited++;
      end
      if (!parked(leaf[w])) fail($sformatf("setup: walk of tag %h never read its leaf PTE", tag[w]));
    end

    // Plan the leaf responses and the squash
    release_at = cycle + 4 + older_walks;
    for (int w = 0; w < older_walks; w++) release_cycle[leaf[w]] = release_at - older_walks + w;
    release_cycle[leaf[target]] = release_at;
    if (walks > target + 1) release_cycle[leaf[target + 1]] = release_at + 4;
    squash_cycle = release_at + offset;
    squash_target = squash_tag;
    squash_planned = 1'b1;
    while (cycle < release_at + 6) tick();

    // Check that the responses and the squash came in the planned cycles
    if (!answered_cycle.exists(leaf[target]) || answered_cycle[leaf[target]] != release_at)
      fail($sformatf("setup: leaf PTE of tag %h not answered in cycle %0d", tag[target], release_at));
    else if (squash_done_cycle - answered_cycle[leaf[target]] != offset)
      fail($sformatf("setup: squash %0d cycles from the leaf PTE, not %0d", squash_done_cycle -
                     answered_cycle[leaf[target]], offset));
    else pass();

    // Expect hits for the walks older than the squash, and nothing for the squashed ones
    for (int w = 0; w < older_walks; w++) wait_answer(tag[w], 200, "walk older than the squash");
    if (!covering) wait_answer(tag[target], 200, "walk leaving beside a squash of a younger tag");
    tick(40);
    wait_l2_idle(300);
    if (covering) begin
      if (answered[tag[target]]) fail($sformatf("squashed walk of tag %h was answered", tag[target]));
      else pass();
    end else if (walks > target + 1) begin
      if (answered[tag[target + 1]]) fail($sformatf("squashed walk of tag %h was answered", tag[target + 1]));
      else pass();
    end

    // Look up the squashed target's page again, which must walk because nothing was staged
    if (covering) begin
      probe_reads = read_count.exists(leaf[target]) ? read_count[leaf[target]] : 0;
      offer(target % 2, squash_tag, va[target]);
      wait_answer(squash_tag, 300, "lookup after the squashed walk");
      if (read_count[leaf[target]] == probe_reads)
        fail($sformatf("page of the squashed walk of tag %h hit without a walk, so the walk was staged",
                       tag[target]));
      else pass();
      wait_l2_idle(300);
    end
    tick(8);
  endtask

  // Close the run with its verdict
  function automatic void finish_run();
    for (int t = 0; t < 512; t++) begin
      if (outstanding[t]) fail($sformatf("lookup of tag %h is still unanswered", t));
    end
    $display("[%0d] %0d checks passed, %0d errors, %0d late responses, %0d L2 TLB fills", cycle, checks, errors,
             late_responses, fills);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // Set the inputs to their idle values
  initial begin
    cycle = 0;
    errors = 0;
    checks = 0;
    late_responses = 0;
    fills = 0;
    next_table = ROOT_PPN;
    table_page[ROOT_PPN] = 1'b1;
    commit_wanted = 1'b0;
    squash_planned = 1'b0;
    squash_done_cycle = -1;
    switch_wanted = 1'b0;
    for (int t = 0; t < 512; t++) begin
      outstanding[t] = 1'b0;
      answered[t] = 1'b0;
      squashed[t] = 1'b0;
    end
    for (int t = 0; t < 32; t++) tag_busy[t] = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    lookup0_req_valid = 1'b0;
    lookup0_req_va = '0;
    lookup0_req_asid = '0;
    lookup0_req_vmid = '0;
    lookup0_req_rob_tag = '0;
    lookup0_req_store = 1'b0;
    lookup1_req_valid = 1'b0;
    lookup1_req_va = '0;
    lookup1_req_asid = '0;
    lookup1_req_vmid = '0;
    lookup1_req_rob_tag = '0;
    lookup1_req_store = 1'b0;
    rob_commit_valid = 1'b0;
    rob_commit_tag = '0;
    rob_squash_valid = 1'b0;
    rob_squash_tag = '0;
    rob_switch_valid = 1'b0;
    rob_switch_asid = '0;
    rob_switch_vmid = '0;
    rob_switch_guest_root = '0;
    rob_switch_host_root = '0;
    rob_switch_two_stage = 1'b0;
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_tag = '0;
    l2_rsp_data = '0;
    l2_rsp_error = 1'b0;
    l2tlb_fill_ready = 1'b1;
    inv_valid = 1'b0;
    inv_kind = '0;
    inv_vpn = '0;
    inv_asid = '0;
    inv_vmid = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Run the cases
  initial begin
    int index;
    bit [8:0] base;
    bit [31:0] config_value;
    bit apb_error;
    int walk_slots;
    string test;

    // Check the run's name
    if (!$value$plusargs("test=%s", test)) test = "walk_squash";
    if (test != "walk_squash") fail($sformatf("unknown test %s, this bench runs walk_squash", test));

    // Reset both domains and release them
    repeat (16) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    tick(8);
    if (lookup0_req_ready !== 1'b1 || lookup1_req_ready !== 1'b1) fail("lookup readies low 8 cycles after reset");

    // Read the slot count and switch to the test domain during the L2 quiet window
    apb_read(12'h010, config_value, apb_error);
    walk_slots = config_value[4:0];
    if (apb_error) fail("CONFIG read answered PSLVERR");
    switch_wanted = 1'b1;
    tick(QUIET_CYCLES);
    note($sformatf("clock period %0.4f ns, %0d walk slots, domain ASID %h VMID %h", period_ns, walk_slots,
                   DOMAIN_ASID, DOMAIN_VMID));

    // Step the tags so that cases sit on both sides of each wrap
    // With every slot busy the target finishes while the fill buffer is full and leaves a cycle late.
    if (walk_slots != WALK_SLOTS) fail($sformatf("CONFIG gives %0d walk slots, the cases are planned for %0d",
                                                 walk_slots, WALK_SLOTS));
    index = 0;
    for (int covering = 0; covering < 2; covering++) begin
      for (int older_walks = 0; older_walks < WALK_SLOTS; older_walks++) begin
        for (int offset = -1; offset <= ((older_walks == WALK_SLOTS - 1) ? 2 : 1); offset++) begin
          base = 9'h0FD + 9'(index * 9'h080) + 9'(index % 3);
          run_case(index, base, older_walks, offset, covering[0]);
          index++;
        end
      end
    end

    finish_run();
  end

endmodule
