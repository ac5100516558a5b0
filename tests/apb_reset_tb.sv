// APB reset and core register writes testbench
`timescale 1ns/1ps

module apb_reset_tb;

  localparam bit [1:0] STATUS_HIT = 2'd0;
  localparam bit [1:0] STATUS_RETRY = 2'd2;
  localparam bit [27:0] ROOT_PPN = 28'h000_1000;
  localparam bit [7:0] LEAF_PERM = 8'hD7;
  localparam int READ_LATENCY = 8;
  localparam int QUIET_CYCLES = 256;
  localparam int WALK_SLOTS = 4;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam bit [15:0] DOMAIN_ASID = 16'h0042;
  localparam bit [15:0] DOMAIN_VMID = 16'h0007;
  localparam bit [11:0] ADDRESS_FLUSH = 12'h008;
  localparam bit [11:0] ADDRESS_CONFIG = 12'h010;
  localparam bit [11:0] ADDRESS_SWITCHES = 12'h040;
  localparam real PCLK_PERIOD = 10.0;
  localparam int PHASES = 5;
  localparam int SWITCH_INTERVAL = 4;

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
  int pready_checks;

  // Page tables
  bit [63:0] table_word [bit [36:0]];
  bit table_page [bit [27:0]];
  bit [27:0] next_table;
  bit [27:0] leaf_ppn [bit [35:0]];

  // Lookups by ROB tag
  bit outstanding [512];
  bit answered [512];
  bit [1:0] answer_status [512];
  int lookup_port [512];
  bit [47:0] lookup_va [512];

  // L2 reads and responses
  typedef struct {
    bit [4:0] tag;
    bit op;
    bit [36:0] address;
    longint due;
  } pending_t;

  pending_t pending [$];
  int l2_reads;
  bit tag_busy [32];

  // Last L2 TLB fill
  bit [127:0] fill_data;

  // Planned broadcasts
  bit commit_wanted;
  bit [8:0] commit_target;
  bit switch_wanted;
  bit switch_stream;
  longint switch_cycles [$];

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
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Sample the ports at each edge, then count the cycle
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (lookup0_req_valid && lookup0_req_ready === 1'b1) take_lookup(0, lookup0_req_rob_tag, lookup0_req_va);
      if (lookup1_req_valid && lookup1_req_ready === 1'b1) take_lookup(1, lookup1_req_rob_tag, lookup1_req_va);
      if (lookup0_rsp_valid !== 1'b0) take_response(0, lookup0_rsp_valid, lookup0_rsp_rob_tag, lookup0_rsp_status,
                                                    lookup0_rsp_pa, lookup0_rsp_perm);
      if (lookup1_rsp_valid !== 1'b0) take_response(1, lookup1_rsp_valid, lookup1_rsp_rob_tag, lookup1_rsp_status,
                                                    lookup1_rsp_pa, lookup1_rsp_perm);
      if (l2_req_valid !== 1'b0) take_l2_request();
      if (l2tlb_fill_valid !== 1'b0) take_fill();
    end
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
  end

  // Hold pready low while presetn is low
  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      if (pready !== 1'b0) fail($sformatf("pready is %b at a pclk edge while presetn is low", pready));
      else pready_checks++;
    end
  end

  // Record a lookup handshake
  function automatic void take_lookup(int port, bit [8:0] tag, bit [47:0] va);
    if (outstanding[tag]) fail($sformatf("bench offered tag %h while its lookup is outstanding", tag));
    outstanding[tag] = 1'b1;
    answered[tag] = 1'b0;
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
    if (!outstanding[tag] || lookup_port[tag] != port) begin
      fail($sformatf("response on port %0d for tag %h, which has no lookup outstanding there", port, tag));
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
    if (tag_busy[l2_req_tag]) fail($sformatf("L2 tag %0d reused with a response outstanding", l2_req_tag));
    if (l2_req_op == 1'b0) begin
      l2_reads++;
      if (!table_page.exists(l2_req_addr[39:12]))
        fail($sformatf("L2 read of %h, outside every page table", {l2_req_addr, 3'b000}));
    end
    tag_busy[l2_req_tag] = 1'b1;
    pending.push_back(entry);
  endfunction

  // Keep the data of a transferred L2 TLB fill
  function automatic void take_fill();
    if (l2tlb_fill_valid !== 1'b1) begin
      fail("l2tlb_fill_valid is unknown");
      return;
    end
    if (!l2tlb_fill_ready) return;
    fills++;
    fill_data = l2tlb_fill_data;
  endfunction

  // Answer the L2 requests in order of their due cycle
  always @(posedge clk) begin
    int pick;
    #(drive_delay);
    l2_req_ready <= rst_n;
    pick = -1;
    foreach (pending[i]) begin
      if (pending[i].due <= cycle && (pick < 0 || pending[i].due < pending[pick].due)) pick = i;
    end
    if (pick >= 0 && rst_n) begin
      pending_t entry;
      entry = pending[pick];
      pending.delete(pick);
      tag_busy[entry.tag] = 1'b0;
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
  // The switch stream repeats the current domain, so it only steps the switch counter and the generation.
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
      if (switch_wanted || (switch_stream && cycle % SWITCH_INTERVAL == 0)) begin
        switch_wanted = 1'b0;
        switch_cycles.push_back(cycle);
        rob_switch_valid <= 1'b1;
        rob_switch_asid <= DOMAIN_ASID;
        rob_switch_vmid <= DOMAIN_VMID;
        rob_switch_guest_root <= ROOT_PPN;
        rob_switch_host_root <= 28'd0;
        rob_switch_two_stage <= 1'b0;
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

  // Offer one lookup on port 0 and hold it until its handshake
  task automatic offer(bit [8:0] tag, bit [47:0] va);
    int waited;
    waited = 0;
    lookup0_req_valid = 1'b1;
    lookup0_req_va = va;
    lookup0_req_asid = DOMAIN_ASID;
    lookup0_req_vmid = DOMAIN_VMID;
    lookup0_req_rob_tag = tag;
    lookup0_req_store = 1'b0;
    do begin
      tick();
      waited++;
    end while (!(outstanding[tag] || answered[tag]) && waited < 100);
    lookup0_req_valid = 1'b0;
    if (waited >= 100) fail($sformatf("lookup of tag %h was not taken in 100 cycles", tag));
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

  // Write a core register with an access begun during an APB reset
  // presetn falls phase ns after a pclk edge. The setup phase is sampled at the setup_edge-th pclk edge after
  // the fall, and psel rises after the fall in every case, so the access never began before the reset.
  task automatic apb_write_in_reset(bit [11:0] address, bit [31:0] data, real phase, int setup_edge, real length,
                                    output longint setup_cycle, output longint done_cycle);
    int waited;
    bit ready_seen;

    // Drop presetn between two pclk edges and plan its release
    @(posedge pclk);
    #(phase);
    presetn = 1'b0;
    fork
      begin
        #(length);
        presetn = 1'b1;
      end
    join_none

    // Begin the access and hold it until pready
    if (setup_edge == 1) begin
      #0.2;
    end else begin
      repeat (setup_edge - 1) @(posedge pclk);
      #1.0;
    end
    setup_cycle = cycle;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    pstrb = 4'hF;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 200);
    ready_seen = pready === 1'b1;
    done_cycle = cycle;

    // Check the completion
    if (!ready_seen) fail($sformatf("write of %h begun in the APB reset not ready after 200 pclk cycles", address));
    else if (pslverr !== 1'b0) fail($sformatf("write of %h begun in the APB reset answered pslverr %b", address,
                                              pslverr));
    else pass();
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    wait (presetn === 1'b1);
  endtask

  // Stage a fresh page, commit it and return the generation of its L2 TLB fill
  task automatic probe_generation(int index, bit [8:0] tag, output bit [7:0] generation, output bit valid);
    bit [47:0] va;
    int reads_before;
    int fills_before;
    int waited;

    va = {9'd1, 9'(index / 64 + 2), 9'(index % 64 + 5), 9'(index * 7 + 3), 12'(index * 8)};
    map_page(va, 28'h090_0000 + 28'(index));
    valid = 1'b0;
    generation = '0;

    // Walk the page, offering it again after a retry
    commit_to(tag);
    reads_before = l2_reads;
    for (int attempt = 0; attempt < 10 && !(answered[tag] && answer_status[tag] == STATUS_HIT); attempt++) begin
      answered[tag] = 1'b0;
      offer(tag, va);
      waited = 0;
      while (!answered[tag] && waited < 400) begin
        tick();
        waited++;
      end
    end
    if (!answered[tag] || answer_status[tag] != STATUS_HIT) begin
      fail($sformatf("probe %0d: lookup of tag %h on a fresh page gave no hit", index, tag));
      return;
    end
    if (l2_reads == reads_before) begin
      fail($sformatf("probe %0d: fresh page %h hit without a walk", index, va[47:12]));
      return;
    end

    // Commit the owner and take the promotion
    fills_before = fills;
    commit_to(tag + 9'd1);
    waited = 0;
    while (fills == fills_before && waited < 300) begin
      tick();
      waited++;
    end
    if (fills == fills_before) begin
      fail($sformatf("probe %0d: no L2 TLB fill within 300 cycles of the commit of tag %h", index, tag));
      return;
    end
    if (fill_data[35:0] != va[47:12]) begin
      fail($sformatf("probe %0d: L2 TLB fill carries VPN %h, expected %h", index, fill_data[35:0], va[47:12]));
      return;
    end
    generation = fill_data[111:104];
    valid = 1'b1;
  endtask

  // Case parameters
  function automatic real case_phase(int index);
    return 0.6 + 2.2 * real'(index % PHASES);
  endfunction

  function automatic int case_edge(int index);
    return 1 + (index / PHASES) % 3;
  endfunction

  function automatic real case_length(int index);
    return 20.0 + 10.0 * real'((index % PHASES + 2 * ((index / PHASES) % 3) + 3 * (index / (3 * PHASES))) % 5);
  endfunction

  function automatic string case_name(int index);
    return $sformatf("fall %0.1f ns after a pclk edge, setup at edge %0d, reset %0.0f ns", case_phase(index),
                     case_edge(index), case_length(index));
  endfunction

  // Flush staging with a write begun in the APB reset
  // One flush steps the domain generation by one, which the next promoted entry carries.
  task automatic run_flush_case(int index, inout bit [7:0] generation);
    bit [7:0] seen;
    bit valid;
    longint setup_cycle;
    longint done_cycle;

    apb_write_in_reset(ADDRESS_FLUSH, 32'h1, case_phase(index), case_edge(index), case_length(index), setup_cycle,
                       done_cycle);
    tick(8);
    probe_generation(index + 1, 9'(8 + 2 * index), seen, valid);
    if (!valid) return;
    if (seen != generation + 8'd1)
      fail($sformatf("flush case %0d (%s): generation %0d after the write, expected %0d, so %0d flushes",
                     index, case_name(index), seen, 8'(generation + 8'd1), 8'(seen - generation)));
    else pass();
    note($sformatf("flush case %0d: %s, setup in cycle %0d, done in cycle %0d, generation %0d to %0d", index,
                   case_name(index), setup_cycle, done_cycle, generation, seen));
    generation = seen;
  endtask

  // Clear the domain switch counter with a write begun in the APB reset
  // Switches arrive every few cycles throughout. One clear between the setup and pready keeps every switch
  // from the completion on and none from a few cycles before the setup.
  task automatic run_clear_case(int index);
    longint setup_cycle;
    longint done_cycle;
    longint stream_end;
    int least;
    int most;
    bit [31:0] value;
    bit apb_error;

    switch_cycles.delete();
    switch_stream = 1'b1;
    tick(40);
    apb_write_in_reset(ADDRESS_SWITCHES, 32'h0, case_phase(index), case_edge(index), case_length(index),
                       setup_cycle, done_cycle);
    stream_end = cycle + 24;
    while (cycle < stream_end) tick();
    switch_stream = 1'b0;
    tick(8);

    // Count the switches that must and may be kept
    least = 0;
    most = 0;
    foreach (switch_cycles[i]) begin
      if (switch_cycles[i] >= done_cycle) least++;
      if (switch_cycles[i] > setup_cycle - 3) most++;
    end

    apb_read(ADDRESS_SWITCHES, value, apb_error);
    if (apb_error) fail($sformatf("clear case %0d: read of the switch counter answered PSLVERR", index));
    else if (value < least || value > most)
      fail($sformatf("clear case %0d (%s): counter reads %0d, expected %0d to %0d for one clear in cycles %0d to %0d",
                     index, case_name(index), value, least, most, setup_cycle, done_cycle));
    else pass();
    note($sformatf("clear case %0d: %s, setup in cycle %0d, done in cycle %0d, counter %0d, %0d to %0d allowed", index,
                   case_name(index), setup_cycle, done_cycle, value, least, most));
  endtask

  // Close the run with its verdict
  function automatic void finish_run();
    for (int t = 0; t < 512; t++) begin
      if (outstanding[t]) fail($sformatf("lookup of tag %h is still unanswered", t));
    end
    if (pready_checks == 0) fail("pready was never sampled while presetn was low");
    $display("[%0d] %0d checks passed, %0d errors, %0d pclk edges in reset with pready low, %0d L2 TLB fills",
             cycle, checks, errors, pready_checks, fills);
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
    pready_checks = 0;
    l2_reads = 0;
    next_table = ROOT_PPN;
    table_page[ROOT_PPN] = 1'b1;
    commit_wanted = 1'b0;
    switch_wanted = 1'b0;
    switch_stream = 1'b0;
    for (int t = 0; t < 512; t++) begin
      outstanding[t] = 1'b0;
      answered[t] = 1'b0;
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
    bit [31:0] config_value;
    bit apb_error;
    bit [7:0] generation;
    bit valid;
    int cases;
    string test;

    // Check the run's name
    if (!$value$plusargs("test=%s", test)) test = "apb_reset_write";
    if (test != "apb_reset_write") fail($sformatf("unknown test %s, this bench runs apb_reset_write", test));

    // Reset both domains and release them
    repeat (16) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    tick(8);

    // Read the slot count and switch to the test domain during the L2 quiet window
    apb_read(ADDRESS_CONFIG, config_value, apb_error);
    if (apb_error) fail("CONFIG read answered PSLVERR");
    if (config_value[4:0] != WALK_SLOTS)
      fail($sformatf("CONFIG gives %0d walk slots, expected %0d", config_value[4:0], WALK_SLOTS));
    switch_wanted = 1'b1;
    tick(QUIET_CYCLES);
    note($sformatf("clock period %0.4f ns, %0d walk slots, domain ASID %h VMID %h", period_ns, config_value[4:0],
                   DOMAIN_ASID, DOMAIN_VMID));

    // Take the generation before the first flush
    probe_generation(0, 9'd6, generation, valid);
    if (!valid) finish_run();
    note($sformatf("generation %0d before the flushes", generation));

    // Sweep the fall phase, the setup edge and the reset length
    cases = 6 * PHASES;
    for (int index = 0; index < cases; index++) run_flush_case(index, generation);
    for (int index = 0; index < cases; index++) run_clear_case(index);

    finish_run();
  end

endmodule
