// L2 port ordering testbench
`timescale 1ns/1ps

module l2_port_tb;

  localparam bit [1:0] STATUS_HIT = 2'd0;
  localparam bit [1:0] STATUS_RETRY = 2'd2;
  localparam bit [27:0] ROOT_PPN = 28'h000_1000;
  localparam bit [7:0] LEAF_PERM = 8'hD7;
  localparam bit [7:0] LEAF_PERM_UNACCESSED = 8'h97;
  localparam bit [7:0] PERM_ACCESSED = 8'h40;
  localparam int READ_LATENCY = 12;
  localparam int LONGEST_RESPONSE = 250;
  localparam int QUIET_CYCLES = 256;
  localparam int WALK_SLOTS = 4;
  localparam int MAX_WALKS = 500;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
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

  // APB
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
  int fills;
  longint reset_release_cycle;

  // Page tables
  bit [63:0] table_word [bit [36:0]];
  bit [27:0] next_table;

  // Walks, each with tables of its own, so that every PTE address names one walk and one level
  int walk_count;
  bit [47:0] walk_va [MAX_WALKS];
  bit [27:0] walk_ppn [MAX_WALKS];
  bit [7:0] walk_perm [MAX_WALKS];
  bit [8:0] walk_tag [MAX_WALKS];
  bit [36:0] walk_address [MAX_WALKS][4];
  int walk_slot [MAX_WALKS];
  int walk_next_level [MAX_WALKS];
  longint walk_due [MAX_WALKS];
  longint walk_presented [MAX_WALKS][4];
  longint walk_squash [MAX_WALKS];
  int address_walk [bit [36:0]];
  int address_level [bit [36:0]];

  // Slot tags of squashed walks, with the squash cycle, until a new walk takes the slot
  longint slot_squash [16];

  // Lookups by ROB tag
  bit outstanding [512];
  bit answered [512];
  bit [1:0] answer_status [512];
  int lookup_port [512];
  int lookup_walk [512];
  longint handshake_cycle [512];
  bit squashed [512];
  longint squash_deadline [512];
  int squashed_port [512];

  // L2 model
  typedef struct {
    bit [4:0] tag;
    bit op;
    bit [36:0] address;
    longint accepted;
  } request_t;

  request_t pending [$];
  bit hold_address [bit [36:0]];
  longint release_cycle [bit [36:0]];
  longint answered_cycle [bit [36:0]];
  longint transfer_cycle [bit [36:0]];
  longint refuse_until [bit [36:0]];
  longint stall_first;
  longint stall_last;
  bit tag_busy [32];
  int drains_presented;
  longint last_drain_cycle;

  // Request held at the port by back-pressure
  bit port_held;
  bit [4:0] held_tag;
  bit held_op;
  bit [36:0] held_address;
  bit [63:0] held_mask;

  // Planned broadcasts
  bit commit_wanted;
  bit [8:0] commit_target;
  bit commit_planned;
  longint commit_cycle;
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

  // Print a progress line
  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Tell whether tag a is older than tag b
  function automatic bit older(bit [8:0] a, bit [8:0] b);
    return (a[7:0] < b[7:0]) != (a[8] != b[8]);
  endfunction

  // Write a cycle offset with its sign
  function automatic string signed_offset(longint value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  // Name a read by its level
  function automatic string read_name(int level);
    return level == 3 ? "first read" : $sformatf("level-%0d read", level);
  endfunction

  // Create a walk with its own four tables
  function automatic int new_walk(bit [7:0] perm);
    int walk;
    bit [47:0] va;
    bit [27:0] table_ppn;
    bit [36:0] address;
    if (walk_count >= MAX_WALKS) begin
      fail($sformatf("bench: more than %0d walks", MAX_WALKS));
      finish_run();
    end
    walk = walk_count;
    walk_count++;
    va = {9'(walk + 1), 9'(walk * 7 + 3), 9'(walk * 11 + 5), 9'(walk * 13 + 9), 12'(walk * 8)};
    walk_va[walk] = va;
    walk_ppn[walk] = 28'h080_0000 + 28'(walk);
    walk_perm[walk] = perm;
    walk_slot[walk] = -1;
    walk_next_level[walk] = 3;
    walk_due[walk] = -1;
    walk_squash[walk] = -1;
    table_ppn = ROOT_PPN;
    for (int level = 3; level >= 0; level--) begin
      address = {table_ppn, va[12 + 9 * level +: 9]};
      walk_address[walk][level] = address;
      walk_presented[walk][level] = -1;
      address_walk[address] = walk;
      address_level[address] = level;
      if (level > 0) begin
        next_table++;
        table_word[address] = {26'd0, next_table, 10'h001};
        table_ppn = next_table;
      end else begin
        table_word[address] = {26'd0, walk_ppn[walk], 2'b00, perm};
      end
    end
    return walk;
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
      if (lookup0_req_valid && lookup0_req_ready === 1'b1) take_lookup(0, lookup0_req_rob_tag);
      if (lookup1_req_valid && lookup1_req_ready === 1'b1) take_lookup(1, lookup1_req_rob_tag);
      if (lookup0_rsp_valid !== 1'b0)
        take_response(0, lookup0_rsp_valid, lookup0_rsp_rob_tag, lookup0_rsp_status, lookup0_rsp_pa, lookup0_rsp_perm);
      if (lookup1_rsp_valid !== 1'b0)
        take_response(1, lookup1_rsp_valid, lookup1_rsp_rob_tag, lookup1_rsp_status, lookup1_rsp_pa, lookup1_rsp_perm);
      watch_l2_port();
      if (l2tlb_fill_valid === 1'b1 && l2tlb_fill_ready) fills++;
    end else begin
      port_held = 1'b0;
    end
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
  end

  // Record a lookup handshake
  function automatic void take_lookup(int port, bit [8:0] tag);
    if (outstanding[tag]) fail($sformatf("bench offered tag %h while its lookup is outstanding", tag));
    outstanding[tag] = 1'b1;
    answered[tag] = 1'b0;
    squashed[tag] = 1'b0;
    lookup_port[tag] = port;
    handshake_cycle[tag] = cycle;
  endfunction

  // Check a response against the walk of its tag
  function automatic void take_response(int port, logic valid, bit [8:0] tag, bit [1:0] status, bit [39:0] pa,
                                        bit [7:0] perm);
    int walk;
    bit [39:0] expected_pa;
    bit [7:0] expected_perm;
    if (valid !== 1'b1) begin
      fail($sformatf("lookup%0d_rsp_valid is unknown", port));
      return;
    end
    if (squashed[tag] && squashed_port[tag] == port && cycle <= squash_deadline[tag]) begin
      squashed[tag] = 1'b0;
      note($sformatf("response of squashed tag %h on port %0d, inside the two cycles after its squash", tag, port));
      return;
    end
    if (!outstanding[tag] || lookup_port[tag] != port) begin
      fail($sformatf("response status %0d on port %0d for ROB tag %h, which has no lookup outstanding there%s",
                     status, port, tag, squashed[tag] ? " (squashed more than two cycles before)" : ""));
      return;
    end
    outstanding[tag] = 1'b0;
    answered[tag] = 1'b1;
    answer_status[tag] = status;
    if (status == STATUS_HIT) begin
      walk = lookup_walk[tag];
      expected_pa = {walk_ppn[walk], walk_va[walk][11:0]};
      expected_perm = walk_perm[walk] | PERM_ACCESSED;
      if (pa != expected_pa || perm != expected_perm)
        fail($sformatf("hit for ROB tag %h gives PA %h perm %h, expected %h perm %h", tag, pa, perm, expected_pa,
                       expected_perm));
      else pass();
    end else if (status != STATUS_RETRY) begin
      fail($sformatf("status %0d for ROB tag %h on a mapped page", status, tag));
    end
  endfunction

  // Follow the L2 request port: presentations, stability under back-pressure and transfers
  function automatic void watch_l2_port();
    if (l2_req_valid === 1'b0) begin
      if (port_held) fail($sformatf("l2_req_valid fell without a transfer of tag %0d", held_tag));
      port_held = 1'b0;
      return;
    end
    if (l2_req_valid !== 1'b1) begin
      fail("l2_req_valid is unknown");
      port_held = 1'b0;
      return;
    end
    if (port_held) begin
      if (l2_req_tag != held_tag || l2_req_op != held_op || l2_req_addr != held_address || l2_req_mask != held_mask)
        fail($sformatf(
          "L2 request changed before its transfer, tag %0d op %0d address %h became tag %0d op %0d address %h",
          held_tag, held_op, {held_address, 3'b000}, l2_req_tag, l2_req_op, {l2_req_addr, 3'b000}));
    end else begin
      take_presentation();
    end
    if (l2_req_ready === 1'b1) begin
      take_transfer();
      port_held = 1'b0;
    end else begin
      port_held = 1'b1;
      held_tag = l2_req_tag;
      held_op = l2_req_op;
      held_address = l2_req_addr;
      held_mask = l2_req_mask;
    end
  endfunction

  // Check that no level-to-level read has waited while another request was presented
  // A read is due from the cycle after the response it follows, and the port register is loaded a cycle before it
  // shows, so a request presented in cycle p passed over a read that was due by p-1.
  function automatic void check_order(string what);
    bit passed_over;
    passed_over = 1'b0;
    for (int walk = 0; walk < walk_count; walk++) begin
      if (walk_due[walk] >= 0 && walk_due[walk] < cycle && !(walk_squash[walk] >= 0 && walk_squash[walk] < cycle)) begin
        fail($sformatf("%s presented while the level-%0d read of tag %0d (ROB tag %h) has waited since cycle %0d",
                       what, walk_next_level[walk], walk_slot[walk], walk_tag[walk], walk_due[walk]));
        passed_over = 1'b1;
      end
    end
    if (!passed_over) pass();
  endfunction

  // Classify a new request at the port and check it
  function automatic void take_presentation();
    bit [36:0] address;
    int tag;
    int walk;
    int level;
    longint squash_at;
    address = l2_req_addr;
    tag = l2_req_tag;
    if (cycle - reset_release_cycle <= QUIET_CYCLES)
      fail($sformatf("L2 request %0d cycles after the core reset, inside the quiet window",
                     cycle - reset_release_cycle));

    // Order drain writes behind waiting level-to-level reads
    if (l2_req_op == 1'b1) begin
      if (tag < 16) fail($sformatf("accessed/dirty write on walk tag %0d", tag));
      if (!address_walk.exists(address) || address_level[address] != 0 || l2_req_mask != 64'h40)
        fail($sformatf("accessed/dirty write of %h with mask %h, not the accessed bit of a leaf PTE",
                       {address, 3'b000}, l2_req_mask));
      drains_presented++;
      last_drain_cycle = cycle;
      check_order($sformatf("drain write of tag %0d", tag));
      return;
    end

    // Find the walk and level of the read
    if (l2_req_mask != 64'd0) fail($sformatf("L2 read with mask %h", l2_req_mask));
    if (!address_walk.exists(address)) begin
      fail($sformatf("L2 read of %h on tag %0d, outside every walk's tables", {address, 3'b000}, tag));
      return;
    end
    walk = address_walk[address];
    level = address_level[address];

    // Reject new reads from squashed walks and from squashed slots that have no new walk
    squash_at = walk_squash[walk];
    if (squash_at < 0 && tag < 16 && slot_squash[tag] >= 0 && cycle >= slot_squash[tag] + 3) begin
      if (level == 3) slot_squash[tag] = -1;
      else squash_at = slot_squash[tag];
    end
    if (squash_at >= 0 && cycle >= squash_at + 3)
      fail($sformatf(
        "%s of ROB tag %h presented on tag %0d in cycle %0d, %0d cycles after its squash at the pins in cycle %0d",
        read_name(level), walk_tag[walk], tag, cycle, cycle - squash_at, squash_at));
    else if (squash_at >= 0) pass();

    // Follow the walk
    if (level == 3) begin
      if (tag >= WALK_SLOTS) fail($sformatf("first read of ROB tag %h on tag %0d, which is no walk slot",
                                            walk_tag[walk], tag));
      if (walk_slot[walk] >= 0) fail($sformatf("first read of ROB tag %h presented again on tag %0d",
                                               walk_tag[walk], tag));
      walk_slot[walk] = tag;
      check_order($sformatf("first read of tag %0d (ROB tag %h)", tag, walk_tag[walk]));
    end else if (walk_slot[walk] != tag) begin
      fail($sformatf("%s of ROB tag %h on tag %0d, but its walk reads on tag %0d", read_name(level),
                     walk_tag[walk], tag, walk_slot[walk]));
    end else if (walk_next_level[walk] != level || walk_due[walk] < 0) begin
      fail($sformatf("%s of ROB tag %h presented before the response that it follows", read_name(level),
                     walk_tag[walk]));
    end else begin
      pass();
    end
    if (walk_next_level[walk] == level) walk_due[walk] = -1;
    walk_presented[walk][level] = cycle;
  endfunction

  // Accept a request into the L2 model
  function automatic void take_transfer();
    request_t entry;
    entry.tag = l2_req_tag;
    entry.op = l2_req_op;
    entry.address = l2_req_addr;
    entry.accepted = cycle;
    if (tag_busy[entry.tag]) fail($sformatf("L2 tag %0d reused with a response outstanding", entry.tag));
    tag_busy[entry.tag] = 1'b1;
    if (entry.op == 1'b0) transfer_cycle[entry.address] = cycle;
    pending.push_back(entry);
  endfunction

  // Tell whether a read waits in the L2 model for its planned response
  function automatic bit parked(bit [36:0] address);
    foreach (pending[i]) begin
      if (pending[i].op == 1'b0 && pending[i].address == address) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Tell whether the L2 takes a request in this cycle
  function automatic bit ready_now();
    if (!rst_n) return 1'b0;
    if (cycle >= stall_first && cycle <= stall_last) return 1'b0;
    if (l2_req_valid === 1'b1 && l2_req_op === 1'b0 && refuse_until.exists(l2_req_addr) &&
        cycle <= refuse_until[l2_req_addr]) return 1'b0;
    return 1'b1;
  endfunction

  // Register a response with the walk that it answers
  function automatic void give_response(request_t entry);
    int walk;
    int level;
    if (cycle - entry.accepted > LONGEST_RESPONSE)
      fail($sformatf("bench: response of tag %0d %0d cycles after its request, beyond the L2's longest response time",
                     entry.tag, cycle - entry.accepted));
    if (entry.op == 1'b1) return;
    answered_cycle[entry.address] = cycle;
    walk = address_walk[entry.address];
    level = address_level[entry.address];
    if (level > 0) begin
      walk_next_level[walk] = level - 1;
      walk_due[walk] = cycle + 1;
    end
  endfunction

  // Drive ready and answer the L2 requests, planned responses in their cycle and the rest after the latency
  always @(posedge clk) begin
    int pick;
    int planned;
    bit [36:0] address;
    #(drive_delay);
    l2_req_ready <= ready_now();
    pick = -1;
    planned = 0;
    foreach (pending[i]) begin
      address = pending[i].address;
      if (pending[i].op == 1'b0 && hold_address.exists(address)) begin
        if (release_cycle.exists(address) && release_cycle[address] <= cycle) begin
          if (release_cycle[address] < cycle)
            fail($sformatf("setup: response of %h planned for cycle %0d, its read was taken in cycle %0d",
                           {address, 3'b000}, release_cycle[address], pending[i].accepted));
          if (planned > 0) fail($sformatf("setup: two responses planned for cycle %0d", cycle));
          if (planned == 0) pick = i;
          planned++;
        end
      end else if (planned == 0 && pick < 0 && pending[i].accepted + READ_LATENCY <= cycle) begin
        pick = i;
      end
    end
    if (pick >= 0 && rst_n) begin
      request_t entry;
      entry = pending[pick];
      pending.delete(pick);
      tag_busy[entry.tag] = 1'b0;
      if (entry.op == 1'b0) begin
        hold_address.delete(entry.address);
        release_cycle.delete(entry.address);
      end
      give_response(entry);
      l2_rsp_valid <= 1'b1;
      l2_rsp_tag <= entry.tag;
      l2_rsp_data <= (entry.op == 1'b0) ? table_word[entry.address] : 64'd0;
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
      if (commit_wanted || (commit_planned && cycle == commit_cycle)) begin
        commit_wanted = 1'b0;
        commit_planned = 1'b0;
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
            if (lookup_walk[t] >= 0) begin
              walk_squash[lookup_walk[t]] = cycle;
              if (walk_slot[lookup_walk[t]] >= 0) slot_squash[walk_slot[lookup_walk[t]]] = cycle;
            end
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

  // Offer the lookup of a walk and hold it until its handshake
  task automatic offer(int port, bit [8:0] tag, int walk);
    int waited;
    waited = 0;
    lookup_walk[tag] = walk;
    walk_tag[walk] = tag;
    if (port == 0) begin
      lookup0_req_valid = 1'b1;
      lookup0_req_va = walk_va[walk];
      lookup0_req_asid = DOMAIN_ASID;
      lookup0_req_vmid = DOMAIN_VMID;
      lookup0_req_rob_tag = tag;
      lookup0_req_store = 1'b0;
    end else begin
      lookup1_req_valid = 1'b1;
      lookup1_req_va = walk_va[walk];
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
  task automatic start_walk(int port, bit [8:0] tag, int walk);
    for (int attempt = 0; attempt < 20; attempt++) begin
      answered[tag] = 1'b0;
      offer(port, tag, walk);
      tick(10);
      if (!answered[tag]) return;
      if (answer_status[tag] != STATUS_RETRY) begin
        fail($sformatf("setup: lookup of tag %h answered status %0d before its walk read its leaf", tag,
                       answer_status[tag]));
        return;
      end
      tick(2 + attempt);
    end
    fail($sformatf("lookup of tag %h got no walk slot in 20 attempts", tag));
  endtask

  // Wait until a held read has reached the L2 model
  task automatic wait_parked(bit [36:0] address, string what);
    int waited;
    waited = 0;
    while (!parked(address) && waited < 200) begin
      tick();
      waited++;
    end
    if (!parked(address)) fail($sformatf("setup: %s never reached the L2", what));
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
      fail($sformatf("%s: ROB tag %h got no response in %0d cycles", what, tag, limit));
      outstanding[tag] = 1'b0;
    end else if (answer_status[tag] != STATUS_HIT)
      fail($sformatf("%s: ROB tag %h answered status %0d, not hit", what, tag, answer_status[tag]));
    else pass();
  endtask

  // Wait until every L2 request has been answered
  task automatic wait_l2_idle(int limit);
    int waited;
    waited = 0;
    while ((pending.size() > 0 || l2_req_valid === 1'b1) && waited < limit) begin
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

  // Make one APB access
  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] write_data, output bit [31:0] data,
                            output bit error);
    int waited;
    bit ready_seen;
    @(posedge pclk);
    #1.0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write_data;
    pstrb = write ? 4'hF : 4'h0;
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
    pwrite = 1'b0;
    if (!ready_seen) fail($sformatf("APB access to %h not ready after 200 cycles", address));
  endtask

  // ROB tags of a case, moving on by eight for each case
  function automatic bit [8:0] case_base(int index);
    return 9'(8 * index + 8);
  endfunction

  // Check that every slot takes a walk: all of them at once, with their first reads held
  task automatic check_slots_free(bit [8:0] base, string after);
    int walk [WALK_SLOTS];
    int parked_count;
    bit seen [16];
    int waited;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      walk[s] = new_walk(LEAF_PERM);
      hold_address[walk_address[walk[s]][3]] = 1'b1;
    end
    for (int s = 0; s < WALK_SLOTS; s++) start_walk(s % 2, base + 9'(s), walk[s]);
    waited = 0;
    do begin
      parked_count = 0;
      for (int s = 0; s < WALK_SLOTS; s++) parked_count += parked(walk_address[walk[s]][3]);
      if (parked_count < WALK_SLOTS) tick();
      waited++;
    end while (parked_count < WALK_SLOTS && waited < 200);
    for (int t = 0; t < 16; t++) seen[t] = 1'b0;
    for (int s = 0; s < WALK_SLOTS; s++) begin
      if (walk_slot[walk[s]] >= 0) seen[walk_slot[walk[s]]] = 1'b1;
    end
    if (parked_count < WALK_SLOTS)
      fail($sformatf("%s: only %0d of %0d new walks hold a slot at once", after, parked_count, WALK_SLOTS));
    else pass();
    for (int s = 0; s < WALK_SLOTS; s++) begin
      if (!seen[s]) fail($sformatf("%s: no new walk read on slot tag %0d", after, s));
    end
    for (int s = 0; s < WALK_SLOTS; s++) release_cycle[walk_address[walk[s]][3]] = cycle + 2 + s;
    for (int s = 0; s < WALK_SLOTS; s++) wait_answer(base + 9'(s), 300, $sformatf("%s, new walk", after));
  endtask

  // Level-to-level read against a first read or a drain while the port is stalled
  // Walks A and B wait for their level-2 PTEs, answered in cycles r and r+1, while the L2 holds ready low from
  // r+1 to r+stall. Walk N's lookup is taken lead cycles before r, or with drain set the finished walk D, whose
  // leaf has A clear, is committed lead cycles before r so that its accessed write is asked for around the stall.
  task automatic level_case(int index, int stall, int lead, bit drain);
    bit [8:0] base;
    int walk_a;
    int walk_b;
    int walk_n;
    int walk_d;
    longint r;
    string competitor;

    base = case_base(index);
    commit_to(base);

    // Finish walk D, which logs its accessed write
    if (drain) begin
      walk_d = new_walk(LEAF_PERM_UNACCESSED);
      start_walk(1, base, walk_d);
      wait_answer(base, 200, "walk D");
      wait_l2_idle(100);
    end

    // Park walks A and B on their level-2 reads
    walk_a = new_walk(LEAF_PERM);
    walk_b = new_walk(LEAF_PERM);
    hold_address[walk_address[walk_a][2]] = 1'b1;
    hold_address[walk_address[walk_b][2]] = 1'b1;
    start_walk(0, base + 9'd1, walk_a);
    start_walk(1, base + 9'd2, walk_b);
    wait_parked(walk_address[walk_a][2], "level-2 read of walk A");
    wait_parked(walk_address[walk_b][2], "level-2 read of walk B");

    // Take the lookup of N, or plan the commit of D, and answer A and B around the stall
    if (drain) begin
      r = cycle + lead + 2;
      commit_target = base + 9'd1;
      commit_cycle = r - lead;
      commit_planned = 1'b1;
      competitor = $sformatf("D committed at r-%0d", lead);
    end else begin
      walk_n = new_walk(LEAF_PERM);
      offer(0, base + 9'd3, walk_n);
      r = handshake_cycle[base + 9'd3] + lead;
      competitor = $sformatf("N taken at r-%0d", lead);
    end
    release_cycle[walk_address[walk_a][2]] = r;
    release_cycle[walk_address[walk_b][2]] = r + 1;
    stall_first = r + 1;
    stall_last = r + stall;
    note($sformatf("case %0d: A and B answered in cycles %0d and %0d, ready low until r+%0d, %s", index, r, r + 1,
                   stall, competitor));
    while (cycle < r + stall + 4) tick();

    // Check that the responses came as planned
    if (!answered_cycle.exists(walk_address[walk_a][2]) || answered_cycle[walk_address[walk_a][2]] != r ||
        !answered_cycle.exists(walk_address[walk_b][2]) || answered_cycle[walk_address[walk_b][2]] != r + 1)
      fail($sformatf("setup: level-2 PTEs of A and B not answered in cycles %0d and %0d", r, r + 1));
    else pass();

    // Let every walk finish with a hit
    wait_answer(base + 9'd1, 300, "walk A");
    wait_answer(base + 9'd2, 300, "walk B");
    if (!drain) wait_answer(base + 9'd3, 300, "walk N");
    wait_l2_idle(300);
    stall_first = 1;
    stall_last = 0;

    // Report the order seen at the port
    if (drain)
      note($sformatf("case %0d: level-1 reads of A and B presented at r+%0d and r+%0d, drain write of D at r%s",
                     index, walk_presented[walk_a][1] - r, walk_presented[walk_b][1] - r,
                     signed_offset(last_drain_cycle - r)));
    else
      note($sformatf("case %0d: level-1 reads of A and B presented at r+%0d and r+%0d, first read of N at r%s",
                     index, walk_presented[walk_a][1] - r, walk_presented[walk_b][1] - r,
                     signed_offset(walk_presented[walk_n][3] - r)));
  endtask

  // Squash of a walk whose first read waits behind level-to-level reads
  // Walks A, B and C wait for their level-2 PTEs, answered in cycles r, r+1 and r+2, and walk N's lookup is taken
  // lead cycles before r. With stall set the L2 then holds ready low for that many cycles. Every live tag of the
  // case is squashed at the pins in cycle r+offset.
  task automatic squash_waiting_first(int index, int stall, int lead, int offset);
    bit [8:0] base;
    int walk [4];
    longint r;
    int answered_count;

    base = case_base(index);
    commit_to(base);

    // Park A, B and C on their level-2 reads
    for (int w = 0; w < 4; w++) walk[w] = new_walk(LEAF_PERM);
    for (int w = 0; w < 3; w++) hold_address[walk_address[walk[w]][2]] = 1'b1;
    for (int w = 0; w < 3; w++) start_walk(w % 2, base + 9'(w), walk[w]);
    for (int w = 0; w < 3; w++) wait_parked(walk_address[walk[w]][2], "level-2 read of a parked walk");

    // Take N's lookup, then plan the responses, the stall and the squash
    offer(1, base + 9'd3, walk[3]);
    r = handshake_cycle[base + 9'd3] + lead;
    for (int w = 0; w < 3; w++) release_cycle[walk_address[walk[w]][2]] = r + w;
    if (stall > 0) begin
      stall_first = r + 3;
      stall_last = r + 2 + stall;
    end
    squash_cycle = r + offset;
    squash_target = base;
    squash_planned = 1'b1;
    note($sformatf("case %0d: A, B and C answered from cycle %0d, N taken at r-%0d, stall %0d, squash at r%s",
                   index, r, lead, stall, signed_offset(offset)));
    while (cycle < r + stall + 30) tick();

    // Check that the responses and the squash came in the planned cycles
    if (squash_done_cycle != r + offset) fail($sformatf("setup: squash not in cycle %0d", r + offset));
    else pass();
    for (int w = 0; w < 3; w++) begin
      if (!answered_cycle.exists(walk_address[walk[w]][2]) || answered_cycle[walk_address[walk[w]][2]] != r + w)
        fail($sformatf("setup: level-2 PTE of parked walk %0d not answered in cycle %0d", w, r + w));
    end

    // Expect no hit for the squashed lookups
    wait_l2_idle(300);
    stall_first = 1;
    stall_last = 0;
    tick(20);
    answered_count = 0;
    for (int w = 0; w < 4; w++) answered_count += answered[base + 9'(w)];
    if (answered_count > 0) fail($sformatf("%0d squashed lookups of case %0d were answered", answered_count, index));
    else pass();
    note($sformatf("case %0d: first read of N %s", index, walk_presented[walk[3]][3] < 0 ? "never presented" :
                   $sformatf("presented at q%s", signed_offset(walk_presented[walk[3]][3] - squash_done_cycle))));

    // Check that every slot takes a new walk
    check_slots_free(base + 9'd4, $sformatf("after case %0d", index));
    wait_l2_idle(300);
  endtask

  // Squash of a walk whose level-to-level read waits while the L2 holds another read
  // Walk A waits for its level-2 PTE. Walk B, which is older, presents its first read, and the L2 refuses it. A's PTE
  // is answered while B's read waits, A's lookup is squashed delay cycles later, and the L2 takes B's read in
  // cycle q+extra+1.
  task automatic squash_waiting_level(int index, int delay, int extra);
    bit [8:0] base;
    int walk_a;
    int walk_b;
    longint r;
    longint q;
    int waited;

    base = case_base(index);
    commit_to(base);

    // Park A on its level-2 read
    walk_b = new_walk(LEAF_PERM);
    walk_a = new_walk(LEAF_PERM);
    hold_address[walk_address[walk_a][2]] = 1'b1;
    start_walk(0, base + 9'd1, walk_a);
    wait_parked(walk_address[walk_a][2], "level-2 read of walk A");

    // Hold B's first read at the port
    refuse_until[walk_address[walk_b][3]] = NEVER;
    start_walk(1, base, walk_b);
    waited = 0;
    while (walk_presented[walk_b][3] < 0 && waited < 100) begin
      tick();
      waited++;
    end
    if (walk_presented[walk_b][3] < 0) fail("setup: first read of walk B never presented");

    // Answer A, squash it and let the L2 take B's read
    r = cycle + 2;
    q = r + delay;
    release_cycle[walk_address[walk_a][2]] = r;
    squash_cycle = q;
    squash_target = base + 9'd1;
    squash_planned = 1'b1;
    refuse_until[walk_address[walk_b][3]] = q + extra;
    note($sformatf("case %0d: A answered in cycle %0d while B's read waits, squash of A at r+%0d, B taken at q+%0d",
                   index, r, delay, extra + 1));
    while (cycle < q + extra + 30) tick();

    // Check the planned cycles
    if (squash_done_cycle != q) fail($sformatf("setup: squash not in cycle %0d", q));
    else if (!answered_cycle.exists(walk_address[walk_a][2]) || answered_cycle[walk_address[walk_a][2]] != r)
      fail($sformatf("setup: level-2 PTE of A not answered in cycle %0d", r));
    else if (!transfer_cycle.exists(walk_address[walk_b][3]) ||
             transfer_cycle[walk_address[walk_b][3]] != q + extra + 1)
      fail($sformatf("setup: first read of B not taken in cycle %0d", q + extra + 1));
    else pass();

    // Expect a hit for B and nothing for A
    wait_answer(base, 300, "walk B");
    wait_l2_idle(300);
    tick(20);
    if (answered[base + 9'd1]) fail($sformatf("squashed lookup of ROB tag %h was answered", base + 9'd1));
    else pass();
    note($sformatf("case %0d: level-1 read of A %s", index, walk_presented[walk_a][1] < 0 ? "never presented" :
                   $sformatf("presented at q%s", signed_offset(walk_presented[walk_a][1] - q))));

    // Check that every slot takes a new walk
    check_slots_free(base + 9'd2, $sformatf("after case %0d", index));
    wait_l2_idle(300);
  endtask

  // Close the run with its verdict
  function automatic void finish_run();
    for (int t = 0; t < 512; t++) begin
      if (outstanding[t]) fail($sformatf("lookup of ROB tag %h is still unanswered", t));
    end
    $display("[%0d] %0d checks passed, %0d errors, %0d walks, %0d drain writes, %0d L2 TLB fills", cycle, checks,
             errors, walk_count, drains_presented, fills);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // Set the inputs to their idle values
  initial begin
    cycle = 0;
    errors = 0;
    checks = 0;
    fills = 0;
    walk_count = 0;
    drains_presented = 0;
    last_drain_cycle = -1;
    next_table = ROOT_PPN;
    stall_first = 1;
    stall_last = 0;
    port_held = 1'b0;
    commit_wanted = 1'b0;
    commit_planned = 1'b0;
    squash_planned = 1'b0;
    squash_done_cycle = -1;
    switch_wanted = 1'b0;
    for (int t = 0; t < 512; t++) begin
      outstanding[t] = 1'b0;
      answered[t] = 1'b0;
      squashed[t] = 1'b0;
      lookup_walk[t] = -1;
    end
    for (int t = 0; t < 32; t++) tag_busy[t] = 1'b0;
    for (int t = 0; t < 16; t++) slot_squash[t] = -1;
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
    bit [31:0] config_value;
    bit [31:0] unused;
    bit apb_error;
    int walk_slots;
    int stalls [4];
    string test;

    // Check the run's name
    if (!$value$plusargs("test=%s", test)) test = "level_priority";
    if (test != "level_priority" && test != "squashed_read")
      fail($sformatf("unknown test %s, this bench runs level_priority and squashed_read", test));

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

    // Read the slot count, turn the walk cache off and switch to the test domain during the L2 quiet window
    // With the walk cache off every walk starts at the root and no walk-cache fill takes the allocation port.
    apb_access(1'b0, 12'h010, 32'h0, config_value, apb_error);
    walk_slots = config_value[4:0];
    if (apb_error) fail("CONFIG read answered PSLVERR");
    apb_access(1'b1, 12'h004, 32'h0000_0002, unused, apb_error);
    if (apb_error) fail("CTRL write answered PSLVERR");
    switch_wanted = 1'b1;
    tick(QUIET_CYCLES);
    note($sformatf("%s: clock period %0.4f ns, %0d walk slots, read latency %0d cycles", test, period_ns,
                   walk_slots, READ_LATENCY));
    if (walk_slots != WALK_SLOTS) fail($sformatf("CONFIG gives %0d walk slots, the cases are planned for %0d",
                                                 walk_slots, WALK_SLOTS));

    // Step the stall length and the time of the competing request over the cycles around the two responses
    index = 0;
    stalls = '{1, 2, 4, 7};
    if (test == "level_priority") begin
      foreach (stalls[i]) begin
        for (int lead = 3; lead <= 8; lead++) begin
          level_case(index, stalls[i], lead, 1'b0);
          index++;
        end
      end
      for (int lead = 2; lead <= 14; lead++) begin
        level_case(index, 4, lead, 1'b1);
        index++;
      end
    end

    // Squash walks whose reads wait in the arbiter, first reads and then level-to-level reads
    if (test == "squashed_read") begin
      for (int stall = 0; stall <= 6; stall += 6) begin
        for (int lead = 4; lead <= 7; lead++) begin
          for (int offset = -1; offset <= 2; offset++) begin
            squash_waiting_first(index, stall, lead, offset);
            index++;
          end
        end
      end
      for (int delay = 6; delay <= 40; delay += 17) begin
        for (int extra = 0; extra <= 2; extra++) begin
          squash_waiting_level(index, delay, extra == 2 ? 30 : extra);
          index++;
        end
      end
      squash_waiting_level(index, 6, 420);
    end

    finish_run();
  end

endmodule
