// Steady walk-rate testbench
`timescale 1ns/1ps

module walk_rate_tb #(
  parameter int WALK_SLOTS = 4
);

  localparam bit [1:0] STATUS_HIT = 2'd0;
  localparam bit [1:0] STATUS_FAULT = 2'd1;
  localparam bit [1:0] STATUS_RETRY = 2'd2;
  localparam bit [27:0] ROOT_PPN = 28'h000_1000;
  localparam bit [7:0] LEAF_PERM = 8'hD7;
  localparam bit [15:0] DOMAIN_ASID = 16'h0042;
  localparam bit [15:0] DOMAIN_VMID = 16'h0007;
  localparam int QUIET_CYCLES = 300;
  localparam int MAX_IN_FLIGHT = 250;
  localparam int STALL_LIMIT = 3000;

  // Clocks and resets
  real period_ns;
  real drive_delay;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // Lookup ports
  logic         lookup_req_valid [2];
  logic [47:0]  lookup_req_va [2];
  logic [8:0]   lookup_req_rob_tag [2];
  logic         lookup_req_ready [2];
  logic         lookup_rsp_valid [2];
  logic [8:0]   lookup_rsp_rob_tag [2];
  logic [39:0]  lookup_rsp_pa [2];
  logic [7:0]   lookup_rsp_perm [2];
  logic [1:0]   lookup_rsp_status [2];

  // ROB broadcasts
  logic         rob_commit_valid;
  logic [8:0]   rob_commit_tag;
  logic         rob_switch_valid;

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

  // L2 TLB, invalidation and APB
  logic         l2tlb_fill_valid;
  logic [127:0] l2tlb_fill_data;
  logic         inv_ack;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [7:0]   scan_out;

  tlb_stage #(
    .WALK_SLOTS(WALK_SLOTS)
  ) dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .pclk                  (pclk),
    .presetn               (presetn),
    .lookup0_req_valid     (lookup_req_valid[0]),
    .lookup0_req_va        (lookup_req_va[0]),
    .lookup0_req_asid      (DOMAIN_ASID),
    .lookup0_req_vmid      (DOMAIN_VMID),
    .lookup0_req_rob_tag   (lookup_req_rob_tag[0]),
    .lookup0_req_store     (1'b0),
    .lookup1_req_valid     (lookup_req_valid[1]),
    .lookup1_req_va        (lookup_req_va[1]),
    .lookup1_req_asid      (DOMAIN_ASID),
    .lookup1_req_vmid      (DOMAIN_VMID),
    .lookup1_req_rob_tag   (lookup_req_rob_tag[1]),
    .lookup1_req_store     (1'b0),
    .lookup0_req_ready     (lookup_req_ready[0]),
    .lookup0_rsp_valid     (lookup_rsp_valid[0]),
    .lookup0_rsp_rob_tag   (lookup_rsp_rob_tag[0]),
    .lookup0_rsp_pa        (lookup_rsp_pa[0]),
    .lookup0_rsp_perm      (lookup_rsp_perm[0]),
    .lookup0_rsp_status    (lookup_rsp_status[0]),
    .lookup1_req_ready     (lookup_req_ready[1]),
    .lookup1_rsp_valid     (lookup_rsp_valid[1]),
    .lookup1_rsp_rob_tag   (lookup_rsp_rob_tag[1]),
    .lookup1_rsp_pa        (lookup_rsp_pa[1]),
    .lookup1_rsp_perm      (lookup_rsp_perm[1]),
    .lookup1_rsp_status    (lookup_rsp_status[1]),
    .rob_commit_valid      (rob_commit_valid),
    .rob_commit_tag        (rob_commit_tag),
    .rob_squash_valid      (1'b0),
    .rob_squash_tag        (9'd0),
    .rob_switch_valid      (rob_switch_valid),
    .rob_switch_asid       (DOMAIN_ASID),
    .rob_switch_vmid       (DOMAIN_VMID),
    .rob_switch_guest_root (ROOT_PPN),
    .rob_switch_host_root  (28'd0),
    .rob_switch_two_stage  (1'b0),
    .l2_req_valid          (l2_req_valid),
    .l2_req_tag            (l2_req_tag),
    .l2_req_op             (l2_req_op),
    .l2_req_addr           (l2_req_addr),
    .l2_req_mask           (l2_req_mask),
    .l2_req_ready          (l2_req_ready),
    .l2_rsp_valid          (l2_rsp_valid),
    .l2_rsp_tag            (l2_rsp_tag),
    .l2_rsp_data           (l2_rsp_data),
    .l2_rsp_error          (1'b0),
    .l2tlb_fill_valid      (l2tlb_fill_valid),
    .l2tlb_fill_data       (l2tlb_fill_data),
    .l2tlb_fill_ready      (1'b1),
    .inv_valid             (1'b0),
    .inv_kind              (3'd0),
    .inv_vpn               (36'd0),
    .inv_asid              (16'd0),
    .inv_vmid              (16'd0),
    .inv_ack               (inv_ack),
    .psel                  (psel),
    .penable               (penable),
    .pwrite                (pwrite),
    .paddr                 (paddr),
    .pwdata                (pwdata),
    .pstrb                 (4'hF),
    .pprot                 (3'd0),
    .prdata                (prdata),
    .pready                (pready),
    .pslverr               (pslverr),
    .scan_en               (1'b0),
    .scan_in               (8'd0),
    .scan_out              (scan_out)
  );

  // Settings of the run
  int ctrl;
  int load_percent;
  int run_cycles;
  int ramp_cycles;
  int in_flight_limit;
  int latency;
  real bound;
  bit bound_given;

  // Time and verdict
  longint cycle;
  longint traffic_start;
  int errors;
  int checks;

  // Page tables, built on demand
  bit [63:0] table_word [bit [36:0]];
  int address_level [bit [36:0]];
  bit [27:0] next_table;

  // Loads by ROB tag
  bit [47:0] load_va [512];
  bit in_flight [512];
  bit done [512];
  bit offered [512];
  int walks_started;
  bit [8:0] head;
  bit [8:0] next_tag;
  int in_flight_count;
  bit [8:0] retry_queue [2][$];

  // Lookup ports
  bit port_busy [2];
  bit [8:0] port_tag [2];

  // Counts and completion times
  longint walk_end_cycles [$];
  longint hit_cycles [$];
  int retries;
  int updates;
  longint last_progress;
  longint last_read_cycle [16];
  longint leaf_cycle [16];
  int level_gap_min;
  int restart_gaps [$];

  // L2 model
  typedef struct {
    longint due;
    bit [4:0] tag;
    bit op;
    bit [36:0] address;
  } request_t;
  request_t pending [$];
  bit tag_busy [32];

  // Report a failure
  function automatic void fail(string message);
    errors++;
    $display("[%0d] ERROR: %s", cycle, message);
  endfunction

  // Print a progress line
  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Give the page of a walk, with every table level of its own above the leaf table
  // Bits 46 to 21 differ for each walk, so that no walk can start from the walk cache.
  function automatic bit [47:0] walk_va(int walk);
    return {1'b0, 8'(walk), 9'(walk >> 8), 9'(walk * 37 + 11), 9'(walk * 5 + 3), 12'h000};
  endfunction

  // Enter the PTEs of a page into the tables
  function automatic void map_page(bit [47:0] va);
    bit [27:0] table_ppn;
    bit [36:0] address;
    table_ppn = ROOT_PPN;
    for (int level = 3; level > 0; level--) begin
      address = {table_ppn, va[12 + 9 * level +: 9]};
      if (!table_word.exists(address)) begin
        next_table++;
        table_word[address] = {26'd0, next_table, 10'h001};
        address_level[address] = level;
      end
      table_ppn = table_word[address][37:10];
    end
    address = {table_ppn, va[20:12]};
    table_word[address] = {26'd0, leaf_ppn(va), 2'b00, LEAF_PERM};
    address_level[address] = 0;
  endfunction

  // Give the physical page of a virtual page
  function automatic bit [27:0] leaf_ppn(bit [47:0] va);
    return 28'h400_0000 ^ 28'(va[47:12]);
  endfunction

  // Generate the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8333;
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
      for (int port = 0; port < 2; port++) begin
        if (port_busy[port] && lookup_req_ready[port] === 1'b1) begin
          port_busy[port] = 1'b0;
          offered[port_tag[port]] = 1'b1;
        end
        if (lookup_rsp_valid[port] !== 1'b0) take_response(port);
      end
      if (l2_req_valid === 1'b1 && l2_req_ready) take_request();
    end
    cycle++;
  end

  // Check a response and follow its load
  function automatic void take_response(int port);
    bit [8:0] tag;
    bit [39:0] expected_pa;
    tag = lookup_rsp_rob_tag[port];
    if (lookup_rsp_valid[port] !== 1'b1) begin
      fail($sformatf("lookup%0d_rsp_valid is unknown", port));
      return;
    end
    if (!in_flight[tag] || done[tag] || !offered[tag]) begin
      fail($sformatf("response on port %0d for ROB tag %h, which has no lookup outstanding", port, tag));
      return;
    end
    offered[tag] = 1'b0;
    case (lookup_rsp_status[port])
      STATUS_HIT: begin
        expected_pa = {leaf_ppn(load_va[tag]), 12'h000};
        if (lookup_rsp_pa[port] != expected_pa || lookup_rsp_perm[port] != LEAF_PERM) begin
          fail($sformatf("hit for ROB tag %h gives PA %h perm %h, expected %h perm %h", tag, lookup_rsp_pa[port],
                         lookup_rsp_perm[port], expected_pa, LEAF_PERM));
        end else begin
          checks++;
        end
        done[tag] = 1'b1;
        hit_cycles.push_back(cycle);
        last_progress = cycle;
      end
      STATUS_RETRY: begin
        retries++;
        retry_queue[port].push_back(tag);
      end
      default: begin
        fail($sformatf("status %0d for ROB tag %h on a mapped page", lookup_rsp_status[port], tag));
        done[tag] = 1'b1;
      end
    endcase
  endfunction

  // Take an L2 request, answered after the round trip
  function automatic void take_request();
    request_t entry;
    entry.due = cycle + latency;
    entry.tag = l2_req_tag;
    entry.op = l2_req_op;
    entry.address = l2_req_addr;
    if (tag_busy[entry.tag]) fail($sformatf("L2 tag %0d reused with a response outstanding", entry.tag));
    tag_busy[entry.tag] = 1'b1;
    if (entry.op == 1'b1) begin
      updates++;
    end else if (!table_word.exists(entry.address)) begin
      fail($sformatf("L2 read of %h, outside the page tables", {entry.address, 3'b000}));
    end else begin
      if (address_level[entry.address] < 3 && entry.tag < 16 && last_read_cycle[entry.tag] >= 0 &&
          cycle - last_read_cycle[entry.tag] < level_gap_min)
        level_gap_min = int'(cycle - last_read_cycle[entry.tag]);
      if (entry.tag < 16) last_read_cycle[entry.tag] = cycle;
      if (address_level[entry.address] == 3 && entry.tag < 16 && leaf_cycle[entry.tag] >= 0 &&
          cycle >= traffic_start + ramp_cycles)
        restart_gaps.push_back(int'(cycle - leaf_cycle[entry.tag]));
    end
    pending.push_back(entry);
  endfunction

  // Answer the L2 requests whose round trip ends at the next edge
  always @(posedge clk) begin
    #(drive_delay);
    l2_rsp_valid <= 1'b0;
    l2_rsp_tag <= '0;
    l2_rsp_data <= '0;
    if (rst_n && pending.size() > 0 && pending[0].due <= cycle) begin
      request_t entry;
      entry = pending.pop_front();
      tag_busy[entry.tag] = 1'b0;
      if (entry.due < cycle) fail("bench: two L2 responses due in one cycle");
      l2_rsp_valid <= 1'b1;
      l2_rsp_tag <= entry.tag;
      if (entry.op == 1'b0) begin
        l2_rsp_data <= table_word[entry.address];
        if (address_level[entry.address] == 0 && cycle >= traffic_start) walk_end_cycles.push_back(cycle);
        if (address_level[entry.address] == 0 && entry.tag < 16) leaf_cycle[entry.tag] = cycle;
      end
    end
  end

  // Commit every load that is answered and has no unanswered load ahead of it
  function automatic void move_head();
    bit [8:0] start;
    start = head;
    while (head != next_tag && done[head]) begin
      in_flight[head] = 1'b0;
      done[head] = 1'b0;
      in_flight_count--;
      head++;
    end
    if (head != start) begin
      rob_commit_valid <= 1'b1;
      rob_commit_tag <= head;
    end
  endfunction

  // Take the oldest retried lookup of a port from its queue
  function automatic bit [8:0] oldest_retry(int port);
    int pick;
    pick = 0;
    foreach (retry_queue[port][i]) begin
      if (8'(retry_queue[port][i] - head) < 8'(retry_queue[port][pick] - head)) pick = i;
    end
    oldest_retry = retry_queue[port][pick];
    retry_queue[port].delete(pick);
  endfunction

  // Offer the oldest retried lookup first, else a new load's lookup
  function automatic void offer(int port);
    bit [8:0] tag;
    if (port_busy[port] || $urandom_range(99) >= load_percent) begin
      if (!port_busy[port]) lookup_req_valid[port] <= 1'b0;
      return;
    end
    if (retry_queue[port].size() > 0) begin
      tag = oldest_retry(port);
    end else if (in_flight_count < in_flight_limit) begin
      tag = next_tag;
      next_tag++;
      load_va[tag] = walk_va(walks_started);
      map_page(load_va[tag]);
      walks_started++;
      in_flight[tag] = 1'b1;
      done[tag] = 1'b0;
      in_flight_count++;
    end else begin
      lookup_req_valid[port] <= 1'b0;
      return;
    end
    port_busy[port] = 1'b1;
    port_tag[port] = tag;
    lookup_req_valid[port] <= 1'b1;
    lookup_req_va[port] <= load_va[tag];
    lookup_req_rob_tag[port] <= tag;
  endfunction

  // Drive the core's side after each edge
  always @(posedge clk) begin
    #(drive_delay);
    rob_commit_valid <= 1'b0;
    if (rst_n && traffic_start > 0 && cycle >= traffic_start) begin
      move_head();
      for (int port = 0; port < 2; port++) offer(port);
    end
  end

  // Make one APB write
  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    int waited;
    @(posedge pclk);
    #1.0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 200);
    if (pready !== 1'b1 || pslverr === 1'b1) fail($sformatf("APB write to %h failed", address));
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // Give the mean interval between the events of a window, in cycles
  function automatic real interval(longint times [$], longint first, longint last, output int count);
    count = 0;
    foreach (times[i]) begin
      if (times[i] >= first && times[i] < last) count++;
    end
    return count > 0 ? real'(last - first) / real'(count) : 0.0;
  endfunction

  // Give the mean of a list of gaps
  function automatic real mean(int values [$]);
    longint sum;
    sum = 0;
    foreach (values[i]) sum += values[i];
    return values.size() > 0 ? real'(sum) / real'(values.size()) : 0.0;
  endfunction

  // Give the largest of a list of gaps
  function automatic int longest(int values [$]);
    int result;
    result = 0;
    foreach (values[i]) if (values[i] > result) result = values[i];
    return result;
  endfunction

  // Set the inputs to their idle values
  initial begin
    cycle = 0;
    traffic_start = 0;
    errors = 0;
    checks = 0;
    retries = 0;
    updates = 0;
    walks_started = 0;
    in_flight_count = 0;
    head = '0;
    next_tag = '0;
    next_table = ROOT_PPN;
    level_gap_min = 1000;
    for (int t = 0; t < 512; t++) begin
      in_flight[t] = 1'b0;
      done[t] = 1'b0;
      offered[t] = 1'b0;
    end
    for (int t = 0; t < 32; t++) tag_busy[t] = 1'b0;
    for (int t = 0; t < 16; t++) begin
      last_read_cycle[t] = -1;
      leaf_cycle[t] = -1;
    end
    for (int port = 0; port < 2; port++) begin
      port_busy[port] = 1'b0;
      lookup_req_valid[port] = 1'b0;
      lookup_req_va[port] = '0;
      lookup_req_rob_tag[port] = '0;
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    rob_commit_valid = 1'b0;
    rob_commit_tag = '0;
    rob_switch_valid = 1'b0;
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_tag = '0;
    l2_rsp_data = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // Run the measurement
  initial begin
    int walks;
    int hits;
    real walk_interval;
    real hit_interval;
    real scaled;
    longint window_end;

    // Read the settings
    if (!$value$plusargs("ctrl=%d", ctrl)) ctrl = 2;
    if (!$value$plusargs("load=%d", load_percent)) load_percent = 100;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 8000;
    if (!$value$plusargs("ramp=%d", ramp_cycles)) ramp_cycles = 400;
    if (!$value$plusargs("in_flight=%d", in_flight_limit)) in_flight_limit = MAX_IN_FLIGHT;
    if (!$value$plusargs("latency=%d", latency)) latency = 40;
    bound_given = $value$plusargs("bound=%f", bound);
    if (in_flight_limit < 1 || in_flight_limit > MAX_IN_FLIGHT)
      fail($sformatf("in_flight=%0d, the ROB tag window allows 1 to %0d", in_flight_limit, MAX_IN_FLIGHT));
    note($sformatf("%0d walk slots, CTRL %0d, lookups offered on %0d%% of cycles a port, at most %0d loads in flight, L2 round trip %0d cycles",
                   WALK_SLOTS, ctrl, load_percent, in_flight_limit, latency));

    // Reset both domains, set CTRL and switch to the test domain
    repeat (16) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    apb_write(12'h004, 32'(ctrl));
    @(posedge clk);
    #(drive_delay);
    rob_switch_valid = 1'b1;
    @(posedge clk);
    #(drive_delay);
    rob_switch_valid = 1'b0;
    l2_req_ready = 1'b1;
    while (cycle < QUIET_CYCLES) @(posedge clk);

    // Offer lookups, and stop at the end of the window or when no walk ends for a long time
    traffic_start = cycle + 1;
    last_progress = traffic_start;
    window_end = traffic_start + ramp_cycles + run_cycles;
    while (cycle < window_end) begin
      @(posedge clk);
      if (cycle % 2000 == 0)
        note($sformatf("%0d walks ended, %0d hits, %0d retries, %0d loads in flight", walk_end_cycles.size(),
                       hit_cycles.size(), retries, in_flight_count));
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no hit for %0d cycles", STALL_LIMIT));
        break;
      end
    end

    // Figures of the window after the ramp
    walk_interval = interval(walk_end_cycles, traffic_start + ramp_cycles, window_end, walks);
    hit_interval = interval(hit_cycles, traffic_start + ramp_cycles, window_end, hits);
    scaled = walk_interval * real'(WALK_SLOTS) / 12.0;
    note($sformatf("%0d walks ended and %0d lookups hit in %0d cycles, %0d retries, %0d accessed/dirty writes",
                   walks, hits, run_cycles, retries, updates));
    note($sformatf("shortest gap between reads of one slot %0d cycles", level_gap_min));
    note($sformatf("a slot's next first read came %0.2f cycles after its leaf PTE on average, %0d at most",
                   mean(restart_gaps), longest(restart_gaps)));
    $display("FIGURE walk_interval_cycles %0.2f", walk_interval);
    $display("FIGURE walk_interval_scaled %0.2f", scaled);
    $display("FIGURE hit_interval_cycles %0.2f", hit_interval);
    if (walks == 0) fail("no walk ended in the window");
    if (updates > 0) fail($sformatf("%0d accessed/dirty writes for pages with A and D set", updates));
    if (level_gap_min != latency + 1)
      fail($sformatf("bench: reads of one slot %0d cycles apart at the closest, the round trip and the response register give %0d",
                     level_gap_min, latency + 1));
    if (bound_given && scaled > bound)
      fail($sformatf("walk interval %0.2f x %0d / 12 = %0.2f, bound %0.2f", walk_interval, WALK_SLOTS, scaled, bound));
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
