// Promotion and L2 TLB fill testbench
`timescale 1ns/1ps

module promotion_tb;

  localparam bit [1:0] STATUS_HIT = 2'd0;
  localparam bit [1:0] STATUS_FAULT = 2'd1;
  localparam bit [1:0] STATUS_RETRY = 2'd2;
  localparam bit [27:0] ROOT_PPN = 28'h000_2000;
  localparam bit [7:0] SUPER_PERM = 8'hD7;
  localparam bit [7:0] CLEAN_PERM = 8'h17;
  localparam int PERM_A = 6;
  localparam int L2_LATENCY = 10;
  localparam int QUIET_CYCLES = 256;
  localparam int WALK_SLOTS = 4;
  localparam int TRACKER_ENTRIES = 96;
  localparam int HIT_CYCLES = 5;
  localparam int STREAM_LOOKUPS = 12;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam bit [15:0] DOMAIN_ASID = 16'h0031;
  localparam bit [15:0] DOMAIN_VMID = 16'h0005;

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
  longint last_fill_cycle;

  // Page tables
  bit [63:0] table_word [bit [36:0]];
  bit table_page [bit [27:0]];
  bit [27:0] next_table;
  int read_count [bit [36:0]];

  // Lookups by ROB tag
  bit [47:0] request_va [512];
  bit offer_again [512];
  bit expect_walk [512];
  int retries [512];
  bit outstanding [512];
  bit answered [512];
  bit hit_seen [512];
  int lookup_port [512];
  longint accept_cycle [512];
  longint answer_cycle [512];
  bit [1:0] answer_status [512];

  // Offers waiting for each port
  bit [8:0] offer_queue0 [$];
  bit [8:0] offer_queue1 [$];
  bit offering [2];
  bit offer_taken [2];
  bit [8:0] offer_tag [2];

  // Staged translations by VPN, and their fills
  bit [8:0] owner_tag [bit [35:0]];
  bit owner_committed [bit [35:0]];
  bit owner_squashed [bit [35:0]];
  int fill_count [bit [35:0]];
  bit promotion_checked [bit [35:0]];
  longint first_fill_cycle [bit [35:0]];

  // L2 requests in flight
  typedef struct {
    bit [4:0] tag;
    bit op;
    bit [36:0] address;
    bit [63:0] mask;
    longint due;
  } l2_request_t;

  l2_request_t l2_pending [$];
  bit tag_busy [32];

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

  // Name a response status
  function automatic string status_name(bit [1:0] status);
    case (status)
      STATUS_HIT: return "hit";
      STATUS_FAULT: return "fault";
      STATUS_RETRY: return "retry";
      default: return "status 3";
    endcase
  endfunction

  // Give the pointer PTE of one level, adding its table on first use
  function automatic bit [27:0] table_below(bit [27:0] table_ppn, bit [8:0] index);
    bit [36:0] address;
    address = {table_ppn, index};
    if (!table_word.exists(address)) begin
      next_table++;
      table_page[next_table] = 1'b1;
      table_word[address] = {26'd0, next_table, 10'h001};
    end
    return table_word[address][37:10];
  endfunction

  // Map the 2 MiB page of a VA with a leaf at level 1
  function automatic void map_superpage(bit [47:0] va, bit [27:0] ppn, bit [7:0] perm);
    bit [27:0] table_ppn;
    table_ppn = table_below(ROOT_PPN, va[47:39]);
    table_ppn = table_below(table_ppn, va[38:30]);
    table_word[{table_ppn, va[29:21]}] = {26'd0, ppn, 2'b00, perm};
  endfunction

  // Map one 4 KiB page with a leaf at level 0
  function automatic void map_page(bit [47:0] va, bit [27:0] ppn, bit [7:0] perm);
    bit [27:0] table_ppn;
    table_ppn = table_below(ROOT_PPN, va[47:39]);
    table_ppn = table_below(table_ppn, va[38:30]);
    table_ppn = table_below(table_ppn, va[29:21]);
    table_word[{table_ppn, va[20:12]}] = {26'd0, ppn, 2'b00, perm};
  endfunction

  // Walk the tables as a load would, giving the leaf address and the staged PPN and permission byte
  function automatic bit reference_walk(bit [47:0] va, output bit [36:0] leaf, output bit [27:0] ppn,
                                        output bit [7:0] perm);
    bit [27:0] table_ppn;
    bit [63:0] pte;
    table_ppn = ROOT_PPN;
    for (int level = 3; level >= 0; level--) begin
      leaf = {table_ppn, va[12 + 9 * level +: 9]};
      if (!table_word.exists(leaf)) return 1'b0;
      pte = table_word[leaf];
      if (!pte[0] || (pte[2] && !pte[1])) return 1'b0;
      if (pte[1] || pte[3]) begin
        ppn = pte[37:10];
        for (int bit_index = 0; bit_index < 9 * level; bit_index++) ppn[bit_index] = va[12 + bit_index];
        perm = pte[7:0];
        perm[PERM_A] = 1'b1;
        return 1'b1;
      end
      table_ppn = pte[37:10];
    end
    return 1'b0;
  endfunction

  // Give the L2 address of the leaf PTE of a VA
  function automatic bit [36:0] leaf_of(bit [47:0] va);
    bit [36:0] leaf;
    bit [27:0] ppn;
    bit [7:0] perm;
    void'(reference_walk(va, leaf, ppn, perm));
    return leaf;
  endfunction

  // Give the VA of one 4 KiB piece of a 2 MiB region
  function automatic bit [47:0] region_va(int region, int piece);
    return {9'd1, 9'd2, 9'(region), 9'(piece), 12'(8 * piece + 4 * region)};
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
      if (l2_req_valid !== 1'b0) take_l2_request();
      if (l2tlb_fill_valid !== 1'b0 && l2tlb_fill_valid !== 1'b1) fail("l2tlb_fill_valid is unknown");
      if (l2tlb_fill_valid === 1'b1 && l2tlb_fill_ready === 1'b1) take_fill(l2tlb_fill_data);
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
    lookup_port[tag] = port;
    accept_cycle[tag] = cycle;
    offer_taken[port] = 1'b1;
  endfunction

  // Queue a lookup on a port
  function automatic void queue_lookup(int port, bit [8:0] tag);
    answered[tag] = 1'b0;
    if (port == 0) offer_queue0.push_back(tag);
    else offer_queue1.push_back(tag);
  endfunction

  // Check a response against the outstanding lookup of its tag
  function automatic void take_response(int port, logic valid, bit [8:0] tag, bit [1:0] status, bit [39:0] pa,
                                        bit [7:0] perm);
    bit [36:0] leaf;
    bit [27:0] ppn;
    bit [7:0] expected_perm;
    bit [35:0] page;
    if (valid !== 1'b1) begin
      fail($sformatf("lookup%0d_rsp_valid is unknown", port));
      return;
    end
    if (!outstanding[tag] || lookup_port[tag] != port) begin
      fail($sformatf("response on port %0d for tag %h, which has no lookup outstanding there", port, tag));
      return;
    end
    outstanding[tag] = 1'b0;
    answered[tag] = 1'b1;
    answer_status[tag] = status;
    answer_cycle[tag] = cycle;
    page = request_va[tag][47:12];
    if (status == STATUS_HIT) begin
      hit_seen[tag] = 1'b1;
      if (!reference_walk(request_va[tag], leaf, ppn, expected_perm)) begin
        fail($sformatf("hit for tag %h on the unmapped page %h", tag, page));
      end else if (pa != {ppn, request_va[tag][11:0]} || perm != expected_perm) begin
        fail($sformatf("hit for tag %h gives PA %h perm %h, expected PA %h perm %h", tag, pa, perm,
                       {ppn, request_va[tag][11:0]}, expected_perm));
      end else begin
        pass();
      end
      if (expect_walk[tag]) begin
        owner_tag[page] = tag;
        owner_committed[page] = 1'b0;
        owner_squashed[page] = 1'b0;
        if (!fill_count.exists(page)) fill_count[page] = 0;
      end
    end else if (status == STATUS_RETRY) begin
      if (offer_again[tag]) begin
        retries[tag]++;
        if (retries[tag] > 200) fail($sformatf("lookup of tag %h retried 200 times", tag));
        else queue_lookup(port, tag);
      end
    end else begin
      fail($sformatf("%s for tag %h on a mapped page", status_name(status), tag));
    end
  endfunction

  // Check an L2 TLB fill against the committed translations
  function automatic void take_fill(bit [127:0] data);
    bit [35:0] page;
    bit [36:0] leaf;
    bit [27:0] ppn;
    bit [7:0] perm;
    bit [47:0] va;
    fills++;
    last_fill_cycle = cycle;
    page = data[35:0];
    va = {page, 12'h000};
    if (^data !== 1'b0) fail($sformatf("L2 TLB fill of VPN %h has bad parity", page));
    if (data[126:112] != 15'd0) fail($sformatf("L2 TLB fill of VPN %h has bits [126:112] = %h", page, data[126:112]));
    if (!owner_tag.exists(page)) begin
      fail($sformatf("L2 TLB fill of VPN %h (row %0d), which no walk of this run staged", page, page[8:0]));
    end else if (owner_squashed[page]) begin
      fail($sformatf("L2 TLB fill of VPN %h (row %0d), staged by the walk of tag %h, which was squashed before commit",
                     page, page[8:0], owner_tag[page]));
    end else if (!owner_committed[page]) begin
      fail($sformatf("L2 TLB fill of VPN %h (row %0d), whose walk of tag %h has not committed", page, page[8:0],
                     owner_tag[page]));
    end else if (fill_count[page] > 0) begin
      fail($sformatf("L2 TLB fill of VPN %h (row %0d) a second time, first sent in cycle %0d", page, page[8:0],
                     first_fill_cycle[page]));
    end else if (!reference_walk(va, leaf, ppn, perm)) begin
      fail($sformatf("L2 TLB fill of VPN %h, which the tables do not map", page));
    end else if (data[63:36] != ppn || data[79:64] != DOMAIN_ASID || data[95:80] != DOMAIN_VMID ||
                 data[103:96] != perm) begin
      fail($sformatf("L2 TLB fill of VPN %h carries PPN %h ASID %h VMID %h perm %h, expected %h %h %h %h", page,
                     data[63:36], data[79:64], data[95:80], data[103:96], ppn, DOMAIN_ASID, DOMAIN_VMID, perm));
    end else begin
      pass();
    end
    if (fill_count.exists(page) && fill_count[page] == 0) first_fill_cycle[page] = cycle;
    fill_count[page] = fill_count.exists(page) ? fill_count[page] + 1 : 1;
  endfunction

  // Check and queue an L2 request
  function automatic void take_l2_request();
    l2_request_t entry;
    if (l2_req_valid !== 1'b1) begin
      fail("l2_req_valid is unknown");
      return;
    end
    if (l2_req_ready !== 1'b1) return;
    entry.tag = l2_req_tag;
    entry.op = l2_req_op;
    entry.address = l2_req_addr;
    entry.mask = l2_req_mask;
    entry.due = cycle + L2_LATENCY;
    if (tag_busy[l2_req_tag]) fail($sformatf("L2 tag %0d reused with a response outstanding", l2_req_tag));
    if (l2_req_op == 1'b0) begin
      if (l2_req_mask != 64'd0) fail($sformatf("L2 read with mask %h", l2_req_mask));
      if (!table_page.exists(l2_req_addr[39:12]))
        fail($sformatf("L2 read of %h, outside every page table", {l2_req_addr, 3'b000}));
      read_count[entry.address] = read_count.exists(entry.address) ? read_count[entry.address] + 1 : 1;
    end else if (!table_word.exists(entry.address)) begin
      fail($sformatf("accessed/dirty write to %h, which holds no PTE", {l2_req_addr, 3'b000}));
    end
    tag_busy[l2_req_tag] = 1'b1;
    l2_pending.push_back(entry);
  endfunction

  // Answer each L2 request in the tenth cycle after its handshake
  // Every request takes the same time and one is accepted a cycle, so the oldest is always the one due.
  always @(posedge clk) begin
    l2_request_t entry;
    #(drive_delay);
    l2_req_ready <= rst_n;
    if (rst_n && l2_pending.size() > 0 && l2_pending[0].due <= cycle) begin
      entry = l2_pending.pop_front();
      tag_busy[entry.tag] = 1'b0;
      if (entry.op == 1'b1 && table_word.exists(entry.address))
        table_word[entry.address] = table_word[entry.address] | entry.mask;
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

  // Present the queued lookups, the next one in the cycle after each handshake
  always @(posedge clk) begin
    #(drive_delay);
    for (int port = 0; port < 2; port++) begin
      if (offer_taken[port]) begin
        offering[port] = 1'b0;
        offer_taken[port] = 1'b0;
      end
      if (!offering[port] && rst_n) begin
        if (port == 0 && offer_queue0.size() > 0) begin
          offer_tag[0] = offer_queue0.pop_front();
          offering[0] = 1'b1;
        end else if (port == 1 && offer_queue1.size() > 0) begin
          offer_tag[1] = offer_queue1.pop_front();
          offering[1] = 1'b1;
        end
      end
    end
    lookup0_req_valid = offering[0];
    lookup0_req_va = request_va[offer_tag[0]];
    lookup0_req_rob_tag = offer_tag[0];
    lookup1_req_valid = offering[1];
    lookup1_req_va = request_va[offer_tag[1]];
    lookup1_req_rob_tag = offer_tag[1];
  end

  // Step to the drive point of the next cycle
  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(drive_delay);
    end
  endtask

  // Commit every tag older than the new head
  task automatic commit_to(bit [8:0] head);
    rob_commit_valid = 1'b1;
    rob_commit_tag = head;
    foreach (owner_tag[page]) begin
      if (!owner_committed[page] && !owner_squashed[page] && older(owner_tag[page], head))
        owner_committed[page] = 1'b1;
    end
    tick();
    rob_commit_valid = 1'b0;
    tick(3);
  endtask

  // Squash a tag and every younger one
  task automatic squash_from(bit [8:0] oldest);
    rob_squash_valid = 1'b1;
    rob_squash_tag = oldest;
    foreach (owner_tag[page]) begin
      if (!owner_committed[page] && !owner_squashed[page] && !older(owner_tag[page], oldest))
        owner_squashed[page] = 1'b1;
    end
    tick();
    rob_squash_valid = 1'b0;
    tick(3);
  endtask

  // Walk a page, offering the lookup again after each retry until it hits
  task automatic walk_one(int port, bit [8:0] tag, bit [47:0] va);
    int waited;
    request_va[tag] = va;
    offer_again[tag] = 1'b1;
    expect_walk[tag] = 1'b1;
    retries[tag] = 0;
    hit_seen[tag] = 1'b0;
    queue_lookup(port, tag);
    waited = 0;
    while (!hit_seen[tag] && waited < 1000) begin
      tick();
      waited++;
    end
    offer_again[tag] = 1'b0;
    if (!hit_seen[tag]) fail($sformatf("setup: walk of tag %h (VA %h) gave no hit in 1000 cycles", tag, va));
  endtask

  // Walk a set of pages on both ports at once until each has hit
  task automatic walk_batch(bit [8:0] first_tag, int count, int region, int first_piece);
    int waited;
    int done;
    for (int n = 0; n < count; n++) begin
      bit [8:0] tag;
      tag = first_tag + 9'(n);
      request_va[tag] = region_va(region, first_piece + n);
      offer_again[tag] = 1'b1;
      expect_walk[tag] = 1'b1;
      retries[tag] = 0;
      hit_seen[tag] = 1'b0;
      queue_lookup(n % 2, tag);
    end
    waited = 0;
    do begin
      tick();
      waited++;
      done = 0;
      for (int n = 0; n < count; n++) done += hit_seen[first_tag + 9'(n)];
    end while (done < count && waited < 6000);
    for (int n = 0; n < count; n++) offer_again[first_tag + 9'(n)] = 1'b0;
    if (done < count) fail($sformatf("setup: %0d of %0d walks from tag %h gave no hit in 6000 cycles", count - done,
                                     count, first_tag));
  endtask

  // Walk a page while every tracker entry is taken, and expect a retry
  task automatic refused_walk(int port, bit [8:0] tag, bit [47:0] va);
    int waited;
    int reads_before;
    bit [36:0] leaf;
    leaf = leaf_of(va);
    reads_before = read_count.exists(leaf) ? read_count[leaf] : 0;
    request_va[tag] = va;
    offer_again[tag] = 1'b0;
    expect_walk[tag] = 1'b1;
    hit_seen[tag] = 1'b0;
    queue_lookup(port, tag);
    waited = 0;
    while (!answered[tag] && waited < 400) begin
      tick();
      waited++;
    end
    if (!answered[tag]) begin
      fail($sformatf("walk of tag %h with every tracker entry taken gave no response in 400 cycles", tag));
    end else if (answer_status[tag] != STATUS_RETRY) begin
      fail($sformatf("walk of tag %h answered %s in cycle %0d with every tracker entry taken, expected retry", tag,
                     status_name(answer_status[tag]), answer_cycle[tag]));
    end else if (!read_count.exists(leaf) || read_count[leaf] == reads_before) begin
      fail($sformatf("setup: lookup of tag %h answered retry without walking to its leaf", tag));
    end else begin
      pass();
    end
  endtask

  // Count the committed translations not yet sent to the L2 TLB
  function automatic int unsent();
    int count;
    count = 0;
    foreach (owner_tag[page]) begin
      if (owner_committed[page] && !owner_squashed[page] && fill_count[page] == 0) count++;
    end
    return count;
  endfunction

  // Wait for the committed translations to reach the L2 TLB, then for any stray fill
  task automatic wait_promotions(int limit);
    int waited;
    waited = 0;
    while (unsent() > 0 && waited < limit) begin
      tick();
      waited++;
    end
    tick(120);
  endtask

  // Check that every committed translation went to the L2 TLB, once per page
  // Second fills are reported as they arrive, so this reports each missing page once.
  task automatic check_promotions(string phase);
    int missing;
    missing = 0;
    foreach (owner_tag[page]) begin
      if (owner_committed[page] && !owner_squashed[page] && !promotion_checked.exists(page)) begin
        promotion_checked[page] = 1'b1;
        if (fill_count[page] == 0) begin
          missing++;
          fail($sformatf("%s: committed translation of VPN %h (row %0d, walk of tag %h) never reached the L2 TLB",
                         phase, page, page[8:0], owner_tag[page]));
        end else begin
          pass();
        end
      end
    end
    note($sformatf("%s: %0d L2 TLB fills so far, %0d committed translations missing", phase, fills, missing));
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

  // Wait until the L2 TLB port offers a fill
  task automatic wait_held_fill(string phase, bit [35:0] page);
    int waited;
    waited = 0;
    while (l2tlb_fill_valid !== 1'b1 && waited < 300) begin
      tick();
      waited++;
    end
    if (l2tlb_fill_valid !== 1'b1)
      fail($sformatf("%s: setup: the committed page %h was not offered on l2tlb_fill in 300 cycles", phase, page));
    else if (l2tlb_fill_data[35:0] != page)
      fail($sformatf("%s: setup: l2tlb_fill offers VPN %h, expected %h", phase, l2tlb_fill_data[35:0], page));
    else pass();
  endtask

  // Fill the tracker with committed translations and let a refused walk hand off
  // The last entry goes to the ROB head, so the walk that takes it is walked alone with the head's tag.
  task automatic fill_and_refuse(string phase, bit [8:0] first_tag, int region, int first_piece, int refused_region,
                                 int refused_piece, bit one_at_a_time, output bit [8:0] refused_tag);
    bit [8:0] last_tag;
    map_superpage(region_va(region, 0), 28'h010_0000 + 28'(region * 512), SUPER_PERM);
    map_superpage(region_va(refused_region, 0), 28'h010_0000 + 28'(refused_region * 512), SUPER_PERM);
    l2tlb_fill_ready = 1'b0;
    last_tag = first_tag + 9'(TRACKER_ENTRIES - 1);
    refused_tag = last_tag + 9'd1;
    note($sformatf("%s: %0d committed walks of region %0d, rows %0d to %0d, tags %h to %h, L2 TLB not ready", phase,
                   TRACKER_ENTRIES, region, first_piece, first_piece + TRACKER_ENTRIES - 1, first_tag, last_tag));

    // Walk with the head's tag and commit past each hit
    if (one_at_a_time) begin
      for (int n = 0; n < TRACKER_ENTRIES; n++) begin
        walk_one(n % 2, first_tag + 9'(n), region_va(region, first_piece + n));
        commit_to(first_tag + 9'(n + 1));
        if (n == 0) wait_held_fill(phase, region_va(region, first_piece) >> 12);
        if (n % 32 == 31) note($sformatf("%s: %0d walks staged and committed", phase, n + 1));
      end
    end else begin

      // Commit the first walk alone, so that its fill waits at the port while the others walk in parallel
      walk_one(0, first_tag, region_va(region, first_piece));
      commit_to(first_tag + 9'd1);
      wait_held_fill(phase, region_va(region, first_piece) >> 12);
      walk_batch(first_tag + 9'd1, TRACKER_ENTRIES - 2, region, first_piece + 1);
      commit_to(last_tag);
      note($sformatf("%s: %0d walks staged and committed, the head walks last", phase, TRACKER_ENTRIES - 1));
      walk_one(1, last_tag, region_va(region, first_piece + TRACKER_ENTRIES - 1));
      commit_to(refused_tag);
    end

    // Walk once more with no entry left
    note($sformatf("%s: walk of tag %h to row %0d with every tracker entry taken", phase, refused_tag,
                   refused_piece));
    refused_walk(0, refused_tag, region_va(refused_region, refused_piece));
  endtask

  // Stage two pages with younger tags and squash them, which leaves their rows valid
  task automatic stage_and_squash(string phase, bit [8:0] head, int region, int piece);
    map_superpage(region_va(region, 0), 28'h010_0000 + 28'(region * 512), SUPER_PERM);
    note($sformatf("%s: uncommitted walks of region %0d overwrite rows %0d and %0d, then tags %h and up are squashed",
                   phase, region, piece, piece + 1, head + 9'd1));
    walk_one(0, head + 9'd1, region_va(region, piece));
    walk_one(1, head + 9'd2, region_va(region, piece + 1));
    squash_from(head + 9'd1);
  endtask

  // Run refused_handoff
  task automatic run_refused_handoff();
    bit [8:0] head;
    bit [8:0] refused_tag;

    // Refuse the head's walk of row 96
    fill_and_refuse("pass 1", 9'd0, 1, 0, 1, TRACKER_ENTRIES, 1'b1, refused_tag);
    note("pass 1: L2 TLB ready from now on");
    l2tlb_fill_ready = 1'b1;
    wait_promotions(2000);
    check_promotions("pass 1");

    // Walk the refused page again, now that entries are free
    walk_one(0, refused_tag, region_va(1, TRACKER_ENTRIES));
    head = refused_tag + 9'd1;
    commit_to(head);
    wait_promotions(300);
    check_promotions("pass 1, refused page walked again");

    // Refuse a walk of row 10, which holds a squashed walk's translation
    l2tlb_fill_ready = 1'b0;
    stage_and_squash("pass 2", head, 2, 10);
    fill_and_refuse("pass 2", head, 3, 128, 4, 10, 1'b0, refused_tag);
    squash_from(refused_tag);
    note("pass 2: L2 TLB ready from now on");
    l2tlb_fill_ready = 1'b1;
    wait_promotions(2000);
    check_promotions("pass 2");

    // Refuse a walk of row 20, promoted in pass 1
    head = refused_tag;
    l2tlb_fill_ready = 1'b0;
    stage_and_squash("pass 3", head, 7, 30);
    fill_and_refuse("pass 3", head, 5, 256, 6, 20, 1'b0, refused_tag);
    squash_from(refused_tag);
    note("pass 3: L2 TLB ready from now on");
    l2tlb_fill_ready = 1'b1;
    wait_promotions(2000);
    check_promotions("pass 3");
  endtask

  // Offer a lookup of a staged page in every cycle while its fill transfers
  // The fill is held with ready low, and ready is raised for the one cycle that is offset cycles after the
  // first handshake of the stream.
  task automatic transfer_case(int index, int port, int offset, inout bit [8:0] head);
    bit [47:0] va;
    bit [8:0] first;
    longint start;
    longint transfer;
    int waited;
    int unanswered;
    int leaf_reads;
    bit [8:0] tag;

    // Stage a page with A clear and commit its load
    va = {9'd1, 9'd3, 9'd7, 9'(37 + 9 * index), 12'(16 * index + 8)};
    map_page(va, 28'h020_0100 + 28'(index), CLEAN_PERM);
    l2tlb_fill_ready = 1'b0;
    walk_one(port, head, va);
    commit_to(head + 9'd1);
    head = head + 9'd1;

    // Wait for the held fill
    wait_held_fill($sformatf("case %0d", index), va[47:12]);
    tick(4);

    // Start the stream of younger lookups
    leaf_reads = read_count[leaf_of(va)];
    first = head + 9'd1;
    for (int n = 0; n < STREAM_LOOKUPS; n++) begin
      tag = first + 9'(n);
      request_va[tag] = va;
      offer_again[tag] = 1'b0;
      expect_walk[tag] = 1'b0;
      hit_seen[tag] = 1'b0;
      queue_lookup(port, tag);
    end
    waited = 0;
    while (!(outstanding[first] || answered[first]) && waited < 20) begin
      tick();
      waited++;
    end
    if (!(outstanding[first] || answered[first])) begin
      fail($sformatf("case %0d: setup: the first lookup of the stream was not taken in 20 cycles", index));
      return;
    end
    start = accept_cycle[first];
    transfer = start + offset;
    note($sformatf("case %0d: port %0d, page %h, stream of tags %h to %h from cycle %0d, ready pulse in cycle %0d",
                   index, port, va[47:12], first, first + 9'(STREAM_LOOKUPS - 1), start, transfer));

    // Pulse ready for one cycle
    while (cycle < transfer) tick();
    l2tlb_fill_ready = 1'b1;
    tick();
    l2tlb_fill_ready = 1'b0;
    if (last_fill_cycle != transfer)
      fail($sformatf("case %0d: setup: no L2 TLB transfer in cycle %0d with ready high", index, transfer));
    else pass();

    // Let every lookup answer, walks included
    waited = 0;
    do begin
      tick();
      waited++;
      unanswered = 0;
      for (int n = 0; n < STREAM_LOOKUPS; n++) unanswered += !answered[first + 9'(n)];
    end while (unanswered > 0 && waited < 400);

    // Expect a hit five cycles after every handshake
    for (int n = 0; n < STREAM_LOOKUPS; n++) begin
      tag = first + 9'(n);
      if (!answered[tag]) begin
        fail($sformatf("case %0d: lookup of tag %h accepted in cycle %0d (fill transfer in cycle %0d) got no response",
                       index, tag, accept_cycle[tag], transfer));
      end else if (answer_status[tag] != STATUS_HIT || answer_cycle[tag] != accept_cycle[tag] + HIT_CYCLES) begin
        fail({$sformatf("case %0d: lookup of tag %h accepted in cycle %0d (fill transfer in cycle %0d) ", index, tag,
                        accept_cycle[tag], transfer),
              $sformatf("answered %s in cycle %0d, expected hit in cycle %0d", status_name(answer_status[tag]),
                        answer_cycle[tag], accept_cycle[tag] + HIT_CYCLES)});
      end else begin
        pass();
      end
    end

    // Expect no walk of the staged page
    if (read_count[leaf_of(va)] != leaf_reads)
      fail($sformatf("case %0d: %0d L2 reads of the leaf PTE of staged page %h during the stream, so a lookup walked",
                     index, read_count[leaf_of(va)] - leaf_reads, va[47:12]));
    else pass();

    // Expect the one fill of the page and nothing more
    tick(30);
    if (!fill_count.exists(va[47:12]) || fill_count[va[47:12]] != 1)
      fail($sformatf("case %0d: page %h reached the L2 TLB %0d times, expected once", index, va[47:12],
                     fill_count.exists(va[47:12]) ? fill_count[va[47:12]] : 0));
    else pass();
    if (l2tlb_fill_valid !== 1'b0) fail($sformatf("case %0d: l2tlb_fill_valid high after the transfer", index));
    else pass();

    // Squash the stream, whose tags the next case reuses
    squash_from(first);
  endtask

  // Run transfer_lookup
  task automatic run_transfer_lookup();
    bit [8:0] head;
    head = 9'd0;
    for (int index = 0; index < 8; index++) transfer_case(index, index % 2, 1 + index, head);
    l2tlb_fill_ready = 1'b1;
    wait_promotions(300);
    check_promotions("transfer_lookup");
  endtask

  // Close the run with its verdict
  function automatic void finish_run();
    for (int t = 0; t < 512; t++) begin
      if (outstanding[t]) fail($sformatf("lookup of tag %h is still unanswered", t));
    end
    $display("[%0d] %0d checks passed, %0d errors, %0d L2 TLB fills", cycle, checks, errors, fills);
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
    last_fill_cycle = -1;
    next_table = ROOT_PPN;
    table_page[ROOT_PPN] = 1'b1;
    for (int t = 0; t < 512; t++) begin
      request_va[t] = '0;
      offer_again[t] = 1'b0;
      expect_walk[t] = 1'b0;
      retries[t] = 0;
      outstanding[t] = 1'b0;
      answered[t] = 1'b0;
      hit_seen[t] = 1'b0;
    end
    for (int t = 0; t < 32; t++) tag_busy[t] = 1'b0;
    offering[0] = 1'b0;
    offering[1] = 1'b0;
    offer_taken[0] = 1'b0;
    offer_taken[1] = 1'b0;
    offer_tag[0] = '0;
    offer_tag[1] = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    lookup0_req_valid = 1'b0;
    lookup0_req_va = '0;
    lookup0_req_asid = DOMAIN_ASID;
    lookup0_req_vmid = DOMAIN_VMID;
    lookup0_req_rob_tag = '0;
    lookup0_req_store = 1'b0;
    lookup1_req_valid = 1'b0;
    lookup1_req_va = '0;
    lookup1_req_asid = DOMAIN_ASID;
    lookup1_req_vmid = DOMAIN_VMID;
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
    l2tlb_fill_ready = 1'b0;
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

  // Run the test named by +test
  initial begin
    bit [31:0] config_value;
    bit apb_error;
    int walk_slots;
    string test;

    // Check the run's name
    if (!$value$plusargs("test=%s", test)) test = "";
    if (test != "refused_handoff" && test != "transfer_lookup")
      fail($sformatf("unknown test '%s', this bench runs refused_handoff and transfer_lookup", test));

    // Reset both domains and release them
    repeat (16) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    tick(8);
    if (lookup0_req_ready !== 1'b1 || lookup1_req_ready !== 1'b1) fail("lookup readies low 8 cycles after reset");

    // Read the slot count and switch to the test domain during the L2 quiet window
    apb_read(12'h010, config_value, apb_error);
    walk_slots = config_value[4:0];
    if (apb_error) fail("CONFIG read answered PSLVERR");
    if (walk_slots != WALK_SLOTS) fail($sformatf("CONFIG gives %0d walk slots, the runs are planned for %0d",
                                                 walk_slots, WALK_SLOTS));
    tick();
    rob_switch_valid = 1'b1;
    rob_switch_asid = DOMAIN_ASID;
    rob_switch_vmid = DOMAIN_VMID;
    rob_switch_guest_root = ROOT_PPN;
    rob_switch_host_root = 28'd0;
    rob_switch_two_stage = 1'b0;
    tick();
    rob_switch_valid = 1'b0;
    tick(QUIET_CYCLES);
    note($sformatf("test %s, clock period %0.4f ns, %0d walk slots, L2 answers %0d cycles after each request", test,
                   period_ns, walk_slots, L2_LATENCY));

    if (test == "refused_handoff") run_refused_handoff();
    else if (test == "transfer_lookup") run_transfer_lookup();
    finish_run();
  end

endmodule
