// Staging unit testbench
`timescale 1ns/1ps

module tlb_stage_tb;
  import tlb_tb_pkg::*;

  // Clocks and resets
  real period_ns;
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

  // Scan, idle in functional mode
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // Design under test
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
    .lookup0_req_ready     (lookup0_req_ready),
    .lookup0_rsp_valid     (lookup0_rsp_valid),
    .lookup0_rsp_rob_tag   (lookup0_rsp_rob_tag),
    .lookup0_rsp_pa        (lookup0_rsp_pa),
    .lookup0_rsp_perm      (lookup0_rsp_perm),
    .lookup0_rsp_status    (lookup0_rsp_status),
    .lookup1_req_valid     (lookup1_req_valid),
    .lookup1_req_va        (lookup1_req_va),
    .lookup1_req_asid      (lookup1_req_asid),
    .lookup1_req_vmid      (lookup1_req_vmid),
    .lookup1_req_rob_tag   (lookup1_req_rob_tag),
    .lookup1_req_store     (lookup1_req_store),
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

  // Requesters and models
  lookup_driver #(.PORT(0)) u_port0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (lookup0_req_valid),
    .req_ready   (lookup0_req_ready),
    .req_va      (lookup0_req_va),
    .req_asid    (lookup0_req_asid),
    .req_vmid    (lookup0_req_vmid),
    .req_rob_tag (lookup0_req_rob_tag),
    .req_store   (lookup0_req_store)
  );

  lookup_driver #(.PORT(1)) u_port1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (lookup1_req_valid),
    .req_ready   (lookup1_req_ready),
    .req_va      (lookup1_req_va),
    .req_asid    (lookup1_req_asid),
    .req_vmid    (lookup1_req_vmid),
    .req_rob_tag (lookup1_req_rob_tag),
    .req_store   (lookup1_req_store)
  );

  rob_model u_rob (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .rob_commit_valid      (rob_commit_valid),
    .rob_commit_tag        (rob_commit_tag),
    .rob_squash_valid      (rob_squash_valid),
    .rob_squash_tag        (rob_squash_tag),
    .rob_switch_valid      (rob_switch_valid),
    .rob_switch_asid       (rob_switch_asid),
    .rob_switch_vmid       (rob_switch_vmid),
    .rob_switch_guest_root (rob_switch_guest_root),
    .rob_switch_host_root  (rob_switch_host_root),
    .rob_switch_two_stage  (rob_switch_two_stage)
  );

  l2_cache_model u_l2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_tag   (l2_req_tag),
    .l2_req_op    (l2_req_op),
    .l2_req_addr  (l2_req_addr),
    .l2_req_mask  (l2_req_mask),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_tag   (l2_rsp_tag),
    .l2_rsp_data  (l2_rsp_data),
    .l2_rsp_error (l2_rsp_error)
  );

  l2tlb_sink u_l2tlb (
    .clk        (clk),
    .fill_valid (l2tlb_fill_valid),
    .fill_data  (l2tlb_fill_data),
    .fill_ready (l2tlb_fill_ready)
  );

  inv_driver u_inv (
    .clk       (clk),
    .rst_n     (rst_n),
    .inv_valid (inv_valid),
    .inv_kind  (inv_kind),
    .inv_vpn   (inv_vpn),
    .inv_asid  (inv_asid),
    .inv_vmid  (inv_vmid),
    .inv_ack   (inv_ack)
  );

  apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .pstrb   (pstrb),
    .pprot   (pprot),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  tlb_scoreboard u_sb (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .lookup0_req_valid     (lookup0_req_valid),
    .lookup0_req_ready     (lookup0_req_ready),
    .lookup0_req_rob_tag   (lookup0_req_rob_tag),
    .lookup0_rsp_valid     (lookup0_rsp_valid),
    .lookup0_rsp_rob_tag   (lookup0_rsp_rob_tag),
    .lookup0_rsp_pa        (lookup0_rsp_pa),
    .lookup0_rsp_perm      (lookup0_rsp_perm),
    .lookup0_rsp_status    (lookup0_rsp_status),
    .lookup1_req_valid     (lookup1_req_valid),
    .lookup1_req_ready     (lookup1_req_ready),
    .lookup1_req_rob_tag   (lookup1_req_rob_tag),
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
    .l2_req_ready          (l2_req_ready),
    .l2_req_tag            (l2_req_tag),
    .l2_req_op             (l2_req_op),
    .l2_req_addr           (l2_req_addr),
    .l2_req_mask           (l2_req_mask),
    .l2tlb_fill_valid      (l2tlb_fill_valid),
    .l2tlb_fill_data       (l2tlb_fill_data),
    .l2tlb_fill_ready      (l2tlb_fill_ready),
    .inv_valid             (inv_valid),
    .inv_kind              (inv_kind),
    .inv_vpn               (inv_vpn),
    .inv_asid              (inv_asid),
    .inv_vmid              (inv_vmid),
    .inv_ack               (inv_ack)
  );

  // Permission bytes used by the tests
  localparam bit [7:0] PERM_ALL = 8'hdf;
  localparam bit [7:0] PERM_RW_CLEAN = 8'h17;
  localparam bit [7:0] PERM_RW_ACCESSED = 8'h57;
  localparam bit [7:0] PERM_READ_CLEAN = 8'h13;
  localparam bit [7:0] PERM_RX_ACCESSED = 8'h4b;
  localparam bit [7:0] PERM_HOST = 8'hdf;

  // Commit-to-promotion bound under same-bank streams: the fill and the promotion read each wait at most 8
  // cycles plus a 3-cycle ready bubble for their bank, and the rest is pipeline and port delay.
  localparam int PROMOTION_BOUND = 100;

  // Erratum timing
  // P's lookup is presented two cycles after F's handshake. A walk enters the fill buffer two cycles after its
  // leaf response is at the pins, so an invalidation put on the pins three cycles after the leaf response arrives
  // one cycle after the hand-off.
  localparam int ERRATUM_WALK_GAP = 2;
  localparam int ERRATUM_INV_OFFSET = 2;

  // Run settings
  string test;
  bit invalidating;
  int walk_slots;
  longint watchdog_cycles;
  bit [27:0] next_guest_data_ppn;
  int note_count;

  // Clocks, pclk at an odd offset
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8333;
    drive_delay = period_ns * 0.12;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.71;
    forever #5.0 pclk = ~pclk;
  end

  // Level-to-level watch
  // A pointer PTE is answered by the next level's read in the very next cycle.
  bit level_due [16];
  int level_steps;

  always @(posedge clk) begin
    if (level_watch && rst_n) begin
      for (int t = 0; t < 16; t++) begin
        if (level_due[t] && !(l2_req_valid === 1'b1 && l2_req_tag == t && !l2_req_op))
          fail($sformatf("slot %0d did not issue its next level's read in the cycle after its PTE arrived", t));
        else if (level_due[t])
          level_steps++;
        level_due[t] = 1'b0;
      end
      if (l2_rsp_valid && l2_rsp_tag < 16 && !l2_rsp_error && l2_rsp_data[PERM_V] && !l2_rsp_data[PERM_R] &&
          !l2_rsp_data[PERM_W] && !l2_rsp_data[PERM_X])
        level_due[l2_rsp_tag[3:0]] = 1'b1;
    end else begin
      for (int t = 0; t < 16; t++) level_due[t] = 1'b0;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles && watchdog_cycles > 0) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
      report_and_finish();
    end
  end

  // Step past the next edge
  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
    #(drive_delay * 0.5);
  endtask

  // Print a progress line
  function automatic void note(string msg);
    note_count++;
    $display("[%0d] %s: %s", cycle, test, msg);
  endfunction

  // Bench start values
  function automatic void bench_init();
    domain_t none;
    cycle = 0;
    errors = 0;
    checks = 0;
    next_table_ppn = 28'h001_0000;
    next_guest_ppn = 28'h004_0000;
    next_guest_data_ppn = 28'h008_0000;
    next_data_ppn = 28'h020_0000;
    pt_mem.delete();
    table_page.delete();
    pt_error.delete();
    l2_write_seq = 0;
    l2_write_open.delete();
    overlay.delete();
    rewritten.delete();
    invalidating = 1'b0;
    none = '0;
    epochs.delete();
    epoch_cycle.delete();
    epochs.push_back(none);
    epoch_cycle.push_back(0);
    for (int t = 0; t < 512; t++) begin
      rob[t].state = I_FREE;
      rob[t].seq = -1;
      rob[t].port = 0;
      rob[t].va = '0;
      rob[t].store = 1'b0;
      rob[t].asid = '0;
      rob[t].vmid = '0;
      rob[t].alloc_cycle = 0;
      rob[t].hs_cycle = 0;
      rob[t].first_hs_cycle = 0;
      rob[t].done_cycle = 0;
      rob[t].commit_cycle = 0;
      rob[t].squash_cycle = 0;
      rob[t].epoch = 0;
      rob[t].retries = 0;
      rob[t].hit = 1'b0;
      rob[t].fault = 1'b0;
      rob[t].walked = 1'b0;
      rob[t].pa = '0;
      rob[t].perm = '0;
      rob[t].ad_exempt = 1'b0;
      rob[t].zombie = 1'b0;
      rob[t].force_present = 1'b0;
      rob[t].group = 0;
      rob[t].leaf_a = '0;
      rob[t].leaf_b = '0;
    end
    rob_head = '0;
    rob_tail = '0;
    next_seq = 1;
    last_squash_cycle = -100;
    late.delete();
    cmd_commit = 1'b0;
    cmd_commit_tag = '0;
    cmd_squash = 1'b0;
    cmd_squash_tag = '0;
    cmd_switch = 1'b0;
    cmd_switch_domain = '0;
    auto_commit = 1'b1;
    commit_delay = 0;
    commit_hold = 1'b0;
    commit_hold_tag = '0;
    head_announced = 1'b0;
    squash_on_pins = 1'b0;
    zombies = 0;
    rob_limit = 200;
    retry_delay_min = 1;
    retry_delay_max = 4;
    retry_limit = 3000;
    revision_b0 = 1'b0;
    level_watch = 1'b0;
    fill_ready_percent = 100;
    fill_ready_hold_low = 1'b0;
    inv_queue.delete();
    inv_busy = 1'b0;
    inv_start_cycle = 0;
    inv_ack_cycle = 0;
    inv_done = 0;
    inv_begun = 0;
    for (int p = 0; p < 2; p++) begin
      port_queue[p].delete();
      presenting[p] = 1'b0;
      presented[p] = '{'0, 0, 0};
      port_enable[p] = 1'b1;
      port_gap_percent[p] = 0;
    end
    last_read.delete();
    read_log.delete();
    response_log.delete();
    leaf_use.delete();
    head_use.delete();
    store_page.delete();
    watchdog_cycles = 40000;
    walk_slots = 12;
    note_count = 0;
    scan_en = 1'b0;
    scan_in = '0;
  endfunction

  // Address from region, row, bank
  function automatic bit [47:0] make_va(bit [26:0] region, bit [6:0] row, bit [1:0] bank);
    return {region, row, bank, 12'h000} | {36'd0, row[4:0], 3'b000, bank, 2'b00};
  endfunction

  // Aligned data page
  function automatic bit [27:0] data_page(int level);
    bit [27:0] ppn;
    bit [27:0] step;
    step = 28'd1 << (9 * level);
    ppn = (next_data_ppn + step - 1) & ~(step - 1);
    next_data_ppn = ppn + step + 28'h101;
    return ppn;
  endfunction

  // Aligned guest data page
  function automatic bit [27:0] guest_data_page(int level);
    bit [27:0] gppn;
    bit [27:0] step;
    step = 28'd1 << (9 * level);
    gppn = (next_guest_data_ppn + step - 1) & ~(step - 1);
    next_guest_data_ppn = gppn + step + 28'h3;
    return gppn;
  endfunction

  // New domain
  function automatic domain_t new_domain(bit [15:0] asid, bit [15:0] vmid, bit two_stage);
    domain_t domain;
    domain = '0;
    domain.asid = asid;
    domain.vmid = vmid;
    domain.two_stage = two_stage;
    if (two_stage) begin
      domain.host_root = table_alloc();
      domain.guest_root = guest_table_alloc(domain.host_root);
    end else begin
      domain.guest_root = table_alloc();
    end
    return domain;
  endfunction

  // Map a fresh page
  function automatic bit [39:0] map_va(domain_t domain, bit [47:0] va, bit [7:0] perm, int level = 0);
    bit [27:0] gppn;
    bit [27:0] page;
    if (!domain.two_stage) return map_page(domain.guest_root, va, level, data_page(level), perm);
    gppn = guest_data_page(level);
    page = gppn | (va[39:12] & ((28'd1 << (9 * level)) - 1));
    host_map_guest_page(domain.host_root, page, PERM_HOST);
    return map_guest_page(domain.guest_root, domain.host_root, va, level, gppn, perm);
  endfunction

  // Guest PTE address
  function automatic bit [39:0] find_guest_pte(bit [27:0] guest_root, bit [47:0] va, int target_level);
    bit [27:0] table_gppn;
    bit [63:0] word;
    table_gppn = guest_root;
    for (int level = 3; level > target_level; level--) begin
      word = mem_read(pte_addr(host_of_guest(table_gppn), level_index(va, level)));
      table_gppn = word[37:10];
    end
    return pte_addr(host_of_guest(table_gppn), level_index(va, target_level));
  endfunction

  // Leaf PTE address
  function automatic bit [39:0] leaf_of(domain_t domain, bit [47:0] va);
    xlate_t x;
    x = translate(va, domain, 1'b0, cycle);
    return x.leaf_addr;
  endfunction

  // Move a page to a new frame
  function automatic bit [27:0] remap(domain_t domain, bit [47:0] va, bit [7:0] perm);
    bit [39:0] leaf;
    bit [27:0] ppn;
    leaf = leaf_of(domain, va);
    ppn = data_page(0);
    if (domain.two_stage) begin
      ppn = guest_data_page(0);
      host_map_guest_page(domain.host_root, ppn, PERM_HOST);
    end
    mem_change(leaf, pte(ppn, perm));
    return ppn;
  endfunction

  // APB serving process
  int apb_posted;
  int apb_served;
  bit apb_req_write;
  bit [11:0] apb_req_addr;
  bit [31:0] apb_req_data;
  bit [3:0] apb_req_strb;
  bit [31:0] apb_rsp_data;
  bit apb_rsp_error;

  initial begin
    apb_posted = 0;
    apb_served = 0;
    forever begin
      wait (apb_posted > apb_served);
      if (apb_req_write) u_apb.write(apb_req_addr, apb_req_data, apb_req_strb, apb_rsp_error);
      else u_apb.read(apb_req_addr, apb_rsp_data, apb_rsp_error);
      apb_served++;
    end
  end

  // One APB access
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                            output bit [31:0] rdata, output bit error);
    int ticket;
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_data = wdata;
    apb_req_strb = strb;
    apb_posted++;
    ticket = apb_posted;
    wait (apb_served == ticket);
    rdata = apb_rsp_data;
    error = apb_rsp_error;
  endtask

  // Checked APB read
  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data, input bit expect_error = 1'b0);
    bit error;
    apb_access(1'b0, addr, 32'h0, 4'h0, data, error);
    check_apb(addr, error, expect_error, data);
  endtask

  // Checked APB write
  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hf,
                           input bit expect_error = 1'b0);
    bit error;
    bit [31:0] unused;
    apb_access(1'b1, addr, data, strb, unused, error);
    check_apb(addr, error, expect_error, 32'h0);
  endtask

  // APB error and read data
  function automatic void check_apb(bit [11:0] addr, bit error, bit expect_error, bit [31:0] data);
    if (error != expect_error)
      fail($sformatf("APB access to %h answered pslverr %0d, expected %0d", addr, error, expect_error));
    else
      pass();
    if (error && data != 0) fail($sformatf("APB read of %h with PSLVERR returned %h, not zero", addr, data));
  endfunction

  // Allocate and queue a lookup
  task automatic issue(input int port, input bit [47:0] va, input bit store, output bit [8:0] tag,
                       input int group = 0, input longint not_before = 0);
    int waited;
    waited = 0;
    while (!rob_can_alloc()) begin
      tick();
      waited++;
      if (waited == 20000) fail("no room in the ROB for 20000 cycles");
    end
    tag = rob_alloc(port, va, store, group, not_before);
  endtask

  // Offer a lookup
  task automatic offer(input int port, input bit [47:0] va, input bit store = 1'b0, input int group = 0);
    bit [8:0] tag;
    issue(port, va, store, tag, group);
  endtask

  // Lookup still unanswered
  function automatic bit pending(bit [8:0] tag, longint seq);
    return rob[tag].seq == seq && (rob[tag].state == I_QUEUED || rob[tag].state == I_ISSUED);
  endfunction

  // Wait for an answer
  task automatic wait_answer(input bit [8:0] tag, input int limit = 5000);
    longint seq;
    int waited;
    seq = rob[tag].seq;
    waited = 0;
    while (pending(tag, seq) && waited < limit) begin
      tick();
      waited++;
    end
    if (pending(tag, seq)) fail($sformatf("tag %h va %h not answered in %0d cycles", tag, rob[tag].va, limit));
  endtask

  // Wait for a handshake
  task automatic wait_handshake(input bit [8:0] tag, input int limit = 2000);
    longint seq;
    int waited;
    seq = rob[tag].seq;
    waited = 0;
    while (rob[tag].seq == seq && rob[tag].state == I_QUEUED && waited < limit) begin
      tick();
      waited++;
    end
  endtask

  // Wait for the answers of some lookups
  task automatic wait_tags(input bit [8:0] tags [$], input int limit = 5000);
    foreach (tags[i]) wait_answer(tags[i], limit);
  endtask

  // Count unanswered lookups
  function automatic int unanswered();
    bit [8:0] t;
    int count;
    count = 0;
    t = rob_head;
    while (t != rob_tail) begin
      if (rob[t].state == I_QUEUED || rob[t].state == I_ISSUED) count++;
      t++;
    end
    return count;
  endfunction

  // Wait for every answer
  task automatic wait_all_answered(input int limit = 20000);
    int waited;
    waited = 0;
    while ((unanswered() > 0 || zombies > 0) && waited < limit) begin
      tick();
      waited++;
    end
    if (unanswered() > 0) fail($sformatf("%0d lookups still unanswered after %0d cycles", unanswered(), limit));
  endtask

  // Settling process
  int settle_posted;
  int settle_served;
  int settle_quiet_cycles;
  int settle_limit;

  initial begin
    int quiet;
    int waited;
    settle_posted = 0;
    settle_served = 0;
    forever begin
      wait (settle_posted > settle_served);
      waited = 0;
      while ((unanswered() > 0 || zombies > 0) && waited < settle_limit) begin
        @(posedge clk);
        waited++;
      end
      if (unanswered() > 0) fail($sformatf("%0d lookups still unanswered after %0d cycles", unanswered(), settle_limit));
      auto_commit = 1'b1;
      commit_hold = 1'b0;
      quiet = 0;
      waited = 0;
      while (quiet < settle_quiet_cycles && waited < settle_limit) begin
        @(posedge clk);
        waited++;
        if (rob_head == rob_tail && u_l2.outstanding() == 0 && l2_req_valid !== 1'b1 && l2tlb_fill_valid !== 1'b1 &&
            !inv_busy && inv_queue.size() == 0 && !cmd_commit && !cmd_squash && !cmd_switch)
          quiet++;
        else
          quiet = 0;
      end
      if (quiet < settle_quiet_cycles) fail($sformatf("the unit did not settle in %0d cycles", settle_limit));
      settle_served++;
    end
  end

  // Commit all and go quiet
  task automatic settle(input int quiet_cycles = 64, input int limit = 20000);
    int ticket;
    settle_quiet_cycles = quiet_cycles;
    settle_limit = limit;
    settle_posted++;
    ticket = settle_posted;
    wait (settle_served == ticket);
    tick();
  endtask

  // Switch the domain
  task automatic switch_to(input domain_t domain);
    int count;
    count = epochs.size();
    rob_switch(domain);
    while (epochs.size() == count) tick();
    tick(3);
  endtask

  // Advance the ROB with non-lookup instructions
  task automatic rob_jump(input bit [8:0] tag);
    wait_all_answered();
    while (rob_tail != tag) begin
      rob[rob_tail].state = I_DONE;
      rob[rob_tail].seq = next_seq;
      rob[rob_tail].hit = 1'b0;
      rob[rob_tail].fault = 1'b0;
      rob[rob_tail].done_cycle = cycle;
      next_seq++;
      rob_tail++;
    end
    while (rob_head != tag) tick();
    tick(3);
  endtask

  // Invalidate and wait
  task automatic invalidate_wait(input bit [2:0] kind, input bit [35:0] vpn, input bit [15:0] asid,
                                 input bit [15:0] vmid, input bit firmware = 1'b1, input int limit = 5000);
    int done;
    int waited;
    done = inv_done;
    invalidate(kind, vpn, asid, vmid);
    waited = 0;
    while (inv_done == done && waited < limit) begin
      tick();
      waited++;
    end
    if (inv_done == done) fail($sformatf("invalidation kind %0d not acknowledged in %0d cycles", kind, limit));
    if (!revision_b0 && firmware) firmware_flush();
  endtask

  // Flush staging
  task automatic flush_staging(input bit walk_cache = 1'b0);
    bit [31:0] status;
    int polls;
    apb_write(REG_FLUSH, walk_cache ? 32'h3 : 32'h1);
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0]) fail("STATUS bit 0 still set 200 reads after a flush");
  endtask

  // A0 firmware sequence, after inv_ack
  // The TLBs are invalidated locally only once STATUS bit 0 has cleared, because a lookup can still hit the stale
  // row while the FLUSH write crosses from pclk. The L2 TLB goes first, so that no L1 TLB refills from it.
  task automatic firmware_flush();
    flush_staging();
    u_sb.local_l2_tlb_invalidate();
    u_sb.local_l1_tlb_invalidate();
    u_sb.flush_complete();
  endtask

  // Reset and identify
  task automatic boot();
    bit [31:0] data;
    bit error;
    int rise;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (16) @(posedge clk);
    $asserton;
    #(period_ns * 0.37);
    rst_n = 1'b1;
    rise = 0;
    @(posedge clk);
    while (!(lookup0_req_ready === 1'b1 && lookup1_req_ready === 1'b1) && rise < 40) begin
      @(posedge clk);
      rise++;
    end
    if (rise + 1 > READY_AFTER_RESET)
      fail($sformatf("lookup readies rose %0d cycles after rst_n was released, more than %0d", rise + 1,
                     READY_AFTER_RESET));
    if (presetn == 1'b0) begin
      @(posedge pclk);
      #1.3;
      presetn = 1'b1;
    end
    repeat (6) @(posedge pclk);
    tick();
    apb_access(1'b0, REG_ID, 32'h0, 4'h0, data, error);
    if (error || (data != ID_A0 && data != ID_B0))
      fail($sformatf("ID reads %h, error %0d", data, error));
    if (u_apb.last_wait_states != 0) fail($sformatf("ID read took %0d wait states", u_apb.last_wait_states));
    if (data != BENCH_ID)
      fail($sformatf("ID reads %h, but this bench holds the expectations of revision %s", data,
                     BENCH_ID == ID_B0 ? "B0" : "A0"));
    revision_b0 = data == ID_B0;
    apb_read(REG_CONFIG, data);
    walk_slots = data[4:0];
    if (walk_slots < 4 || walk_slots > 16) fail($sformatf("CONFIG gives %0d walk slots", walk_slots));
    u_l2.walk_slots = walk_slots;
    note($sformatf("revision %s, %0d walk slots", revision_b0 ? "B0" : "A0", walk_slots));
  endtask

  // Summary and verdict
  function automatic void report_and_finish();
    $display("[%0d] %s: %0d lookups accepted, %0d responses (%0d hits, %0d from walks, %0d faults, %0d retries)",
             cycle, test, u_sb.handshakes, u_sb.responses, u_sb.fast_hits, u_sb.walked_hits, u_sb.faults,
             u_sb.retries);
    $display("[%0d] %s: %0d L2 reads, %0d L2 writes, %0d L2 TLB fills, %0d invalidations, %0d late responses",
             cycle, test, u_l2.reads, u_l2.writes, u_sb.fills, inv_done, u_sb.late_responses);
    $display("[%0d] %s: %0d checks passed, %0d errors", cycle, test, checks, errors);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // Leaf response cycle
  function automatic longint leaf_response_cycle(bit [39:0] leaf, longint after);
    if (!last_read.exists(leaf[39:3]) || last_read[leaf[39:3]] <= after) return 0;
    return last_read[leaf[39:3]] + u_l2.latency;
  endfunction

  // Hit from staging
  function automatic bit fast_hit(bit [8:0] tag);
    return rob[tag].state inside {I_DONE, I_COMMITTED} && rob[tag].hit &&
           rob[tag].done_cycle - rob[tag].hs_cycle <= HIT_LATENCY_MAX;
  endfunction

  // Expect a walk
  function automatic void expect_walked(bit [8:0] tag, string why);
    if (!(rob[tag].state inside {I_DONE, I_COMMITTED})) fail({"no answer for the lookup that ", why});
    else if (fast_hit(tag)) fail($sformatf("va %h hit from staging although %s", rob[tag].va, why));
    else pass();
  endfunction

  // Expect a staging hit
  function automatic void expect_fast_hit(bit [8:0] tag, string why);
    if (!fast_hit(tag)) fail($sformatf("va %h did not hit from staging although %s", rob[tag].va, why));
    else pass();
  endfunction

  // Release held requests
  function automatic void release_port(int port);
    for (int i = 0; i < port_queue[port].size(); i++) port_queue[port][i].not_before = 0;
  endfunction

  // Release one held request
  function automatic void release_tag(int port, bit [8:0] tag);
    for (int i = 0; i < port_queue[port].size(); i++) begin
      if (port_queue[port][i].tag == tag) port_queue[port][i].not_before = 0;
    end
  endfunction

  // Look up and wait
  task automatic lookup_wait(input int port, input bit [47:0] va, input bit store, output bit [8:0] tag);
    issue(port, va, store, tag);
    wait_answer(tag);
  endtask

  // Warm pages
  task automatic warm(input bit [47:0] pages [$]);
    foreach (pages[i]) offer(i % 2, pages[i]);
    settle();
  endtask

  // Random traffic
  task automatic stress(input domain_t domain, input bit [47:0] pages [$], input int cycles, input int squash_every,
                        input int inv_every);
    int inv_count;
    commit_delay = 8;
    inv_count = 0;
    invalidating = 1'b0;
    for (int k = 0; k < cycles; k++) begin
      for (int p = 0; p < 2; p++) begin
        if (port_queue[p].size() < 3 && rob_can_alloc())
          offer(p, pages[$urandom_range(pages.size() - 1)], $urandom_range(4) == 0);
      end
      if (squash_every > 0 && $urandom_range(squash_every - 1) == 0 && !cmd_squash && !squash_on_pins) begin
        bit [8:0] first;
        first = rob_head;
        while (first != rob_tail && rob[first].state == I_DONE) first++;
        if (first != rob_tail) rob_squash(first + 9'($urandom_range(tag_distance(first, rob_tail) - 1)));
      end
      if (inv_every > 0 && k % inv_every == inv_every / 2 && !invalidating) begin
        bit [47:0] va;
        va = pages[$urandom_range(pages.size() - 1)];
        void'(remap(domain, va, PERM_RW_CLEAN));
        inv_count++;
        invalidating = 1'b1;
        fork
          begin
            invalidate_wait(inv_count % 3 == 0 ? INV_ASID : INV_ASID_VPN, va[47:12], domain.asid, domain.vmid);
            invalidating = 1'b0;
          end
        join_none
      end
      tick();
    end
    commit_delay = 0;
    while (invalidating) tick();
    tick(200);
    settle();
  endtask

  // Sustained workload
  task automatic test_workload();
    domain_t domain;
    bit [47:0] hot [2][$];
    bit [47:0] all_hot [$];
    bit [47:0] fresh [$];
    longint h0;
    longint c0;
    longint h1;
    longint c1;
    real per_cycle;
    real interval;
    real goal;
    int base;
    int walks;
    int index [2];
    int retries_before;
    longint busy_samples;
    longint busy_sum;
    watchdog_cycles = 14000;
    domain = new_domain(16'h0011, 16'h0001, 1'b0);
    switch_to(domain);

    // Warm pages per port
    for (int i = 0; i < 16; i++) begin
      for (int p = 0; p < 2; p++) begin
        bit [47:0] va;
        va = make_va(27'h0000100, i, 2 * p + i % 2);
        void'(map_va(domain, va, PERM_ALL));
        hot[p].push_back(va);
        all_hot.push_back(va);
      end
    end
    note("warming 32 pages");
    warm(all_hot);

    // Two lookups a cycle
    note("both ports offering hits in different banks");
    index[0] = 0;
    index[1] = 0;
    h0 = 0;
    c0 = 0;
    for (int k = 0; k < 460; k++) begin
      for (int p = 0; p < 2; p++) begin
        while (port_queue[p].size() < 6 && rob_can_alloc()) begin
          offer(p, hot[p][index[p] % 16]);
          index[p]++;
        end
      end
      if (k == 40) begin
        h0 = u_sb.handshakes;
        c0 = cycle;
      end
      tick();
    end
    h1 = u_sb.handshakes;
    c1 = cycle;
    per_cycle = real'(h1 - h0) / real'(c1 - c0);
    note($sformatf("%0d lookups accepted in %0d cycles", h1 - h0, c1 - c0));
    settle();

    // Mixed traffic
    note("hits with same-bank traffic, fills, promotions and a sweep");
    for (int k = 0; k < 1200; k++) begin
      for (int p = 0; p < 2; p++) begin
        if (port_queue[p].size() < 3 && rob_can_alloc()) begin
          int pick;
          bit [47:0] va;
          pick = $urandom_range(99);
          if (pick < 2) begin
            va = make_va(27'h0000200 + $urandom_range(3), fresh.size() % 128, fresh.size() % 4);
            void'(map_va(domain, va, PERM_RW_CLEAN));
            fresh.push_back(va);
            offer(p, va, pick == 1);
          end else if (pick < 3) begin
            offer(p, make_va(27'h0003000 + $urandom_range(15), $urandom_range(127), $urandom_range(3)));
          end else if (pick < 6 && fresh.size() > 0) begin
            offer(p, fresh[$urandom_range(fresh.size() - 1)], 1'b1);
          end else begin
            offer(p, all_hot[$urandom_range(31)], pick < 10);
          end
        end
      end
      if (k == 300) invalidate(INV_ASID_VPN, 36'h0_0ff0_0123, domain.asid, domain.vmid);
      tick();
    end
    settle();

    // Walk interval
    // Turn the walk cache off so that walks of pages with A and D set need no log chunk, and only the
    // tracker limits the finished walks that wait for the ROB head.
    note("every walk slot busy with four-level walks");
    apb_write(REG_CTRL, 32'h2);
    retry_delay_min = 1;
    retry_delay_max = 1;
    rob_limit = 6 * walk_slots;
    walks = 8 * walk_slots;
    base = u_sb.walk_done_cycles.size();
    retries_before = u_sb.walk_retries;
    level_steps = 0;
    level_watch = 1'b1;
    fork
      begin
        for (int k = 0; k < walks; k++) begin
          bit [47:0] va;
          va = make_va(27'h0010000 + 27'h40 * k, k % 128, k % 4);
          void'(map_va(domain, va, PERM_ALL));
          offer(k % 2, va);
        end
      end
      begin
        busy_samples = 0;
        busy_sum = 0;
        while (u_sb.walk_done_cycles.size() < base + 5 * walk_slots + 1 && cycle < watchdog_cycles) begin
          tick();
          if (u_sb.walk_done_cycles.size() > base + walk_slots) begin
            busy_sum += u_l2.outstanding();
            busy_samples++;
          end
        end
      end
    join
    level_watch = 1'b0;
    note($sformatf("%0d level-to-level reads followed their PTE by one cycle", level_steps));
    if (level_steps == 0) fail("no level-to-level read was seen while the walk interval was measured");
    settle();
    apb_write(REG_CTRL, 32'h3);
    note($sformatf("%0.2f L2 reads outstanding on average while measuring",
                   real'(busy_sum) / real'(busy_samples > 0 ? busy_samples : 1)));
    if (u_sb.walk_retries != retries_before)
      fail($sformatf("%0d walks answered retry with no invalidation, switch or flush, no update to log and at most %0d tracker entries in use",
                     u_sb.walk_retries - retries_before, rob_limit));
    else
      pass();
    rob_limit = 200;
    retry_delay_max = 4;
    if (u_sb.walk_done_cycles.size() < base + 5 * walk_slots + 1) begin
      fail($sformatf("only %0d walks finished", u_sb.walk_done_cycles.size() - base));
      interval = 1000.0;
    end else begin
      interval = real'(u_sb.walk_done_cycles[base + 5 * walk_slots] - u_sb.walk_done_cycles[base + walk_slots]) /
                 real'(4 * walk_slots);
    end
    goal = interval * real'(walk_slots) / 12.0;

    // Figures and goals
    $display("FIGURE lookups_per_cycle %0.3f", per_cycle);
    $display("FIGURE hit_latency_cycles %0d", u_sb.max_hit_latency);
    $display("FIGURE walk_interval_cycles %0.2f", interval);
    $display("FIGURE walk_slots %0d", walk_slots);
    if (per_cycle < 2.0) fail($sformatf("%0.3f lookups a cycle, goal at least 2.0", per_cycle));
    if (u_sb.max_hit_latency > HIT_LATENCY_MAX)
      fail($sformatf("hit latency %0d cycles, goal at most %0d", u_sb.max_hit_latency, HIT_LATENCY_MAX));
    if (goal > 14.0) fail($sformatf("walk interval %0.2f x %0d / 12 = %0.2f, goal at most 14", interval, walk_slots, goal));
    else pass();
  endtask

  // PTE addresses of a walk
  function automatic void walk_addresses(domain_t domain, bit [47:0] va, ref bit [36:0] addrs [$]);
    addrs.delete();
    for (int level = 3; level >= 0; level--) begin
      bit [39:0] addr;
      addr = find_pte(domain.guest_root, va, level);
      if (addr != 0) addrs.push_back(addr[39:3]);
    end
  endfunction

  // Squashed walk stops
  function automatic void expect_walk_stopped(bit [36:0] addrs [$], longint squash_cycle, string what);
    foreach (addrs[i]) begin
      if (read_log.exists(addrs[i])) begin
        cycle_list_t times;
        times = read_log[addrs[i]];
        foreach (times[j]) begin
          if (times[j] > squash_cycle + 3)
            fail($sformatf("%s: squashed walk read %h at cycle %0d, after its squash at cycle %0d", what,
                           {addrs[i], 3'b000}, times[j], squash_cycle));
        end
      end
    end
    pass();
  endfunction

  // Squash timing
  task automatic test_squash_pipeline();
    domain_t domain;
    bit [47:0] hot [$];
    bit [8:0] tag;
    bit [8:0] reuse;
    bit [8:0] probe;
    bit [8:0] older;
    bit [8:0] younger;
    bit [36:0] addrs [$];
    longint handshake;
    longint leaf_cycle;
    longint squash_cycle;
    bit [39:0] leaf;
    int region;
    watchdog_cycles = 40000;
    domain = new_domain(16'h0021, 16'h0002, 1'b0);
    switch_to(domain);
    fill_ready_percent = 50;
    for (int i = 0; i < 8; i++) begin
      hot.push_back(make_va(27'h0000400, i, i % 4));
      void'(map_va(domain, hot[i], PERM_ALL));
    end
    warm(hot);
    region = 27'h0001000;

    // Squash in the pipeline
    // Offsets 11 to 18 repeat offsets 1 to 4 on both ports with tags whose wrap bit is set.
    for (int d = 1; d <= 18; d++) begin
      bit [47:0] va;
      int port;
      port = (d <= 10) ? d % 2 : (d - 11) / 4;
      if (d == 11) rob_jump(9'h140);
      va = make_va(region + d, d, d % 4);
      void'(map_va(domain, va, PERM_RW_CLEAN));
      walk_addresses(domain, va, addrs);
      issue(port, va, 1'b0, tag);
      wait_handshake(tag);
      handshake = rob[tag].hs_cycle;
      while (cycle < handshake + ((d <= 10) ? d : (d - 11) % 4 + 1) - 1) tick();
      rob_squash(tag);
      tick(4);
      squash_cycle = rob[tag].squash_cycle;
      note($sformatf("squash %0d cycles after the handshake of tag %h on port %0d", squash_cycle - handshake, tag, port));
      issue(port, hot[d % 8], 1'b0, reuse);
      if (reuse != tag) fail($sformatf("the ROB did not reuse tag %h", tag));
      wait_answer(reuse);
      tick(250);
      expect_walk_stopped(addrs, squash_cycle, $sformatf("pipeline squash at +%0d", d));
      settle(16);
      lookup_wait(1 - port, va, 1'b0, probe);
      expect_walked(probe, "a squashed walk stages nothing");
      settle(16);
    end

    // Squash at the hand-off
    for (int d = -3; d <= 6; d++) begin
      bit [47:0] va;
      va = make_va(region + 32 + d + 3, d + 3, (d + 3) % 4);
      leaf = map_va(domain, va, PERM_RW_CLEAN);
      auto_commit = 1'b0;
      issue((d + 3) % 2, va, 1'b0, tag);
      wait_handshake(tag);
      handshake = rob[tag].hs_cycle;
      leaf_cycle = 0;
      while (leaf_cycle == 0 && cycle < handshake + 2000) begin
        tick();
        leaf_cycle = leaf_response_cycle(leaf, handshake);
      end
      while (cycle < leaf_cycle + d - 1) tick();
      rob_squash(tag);
      tick(4);
      auto_commit = 1'b1;
      note($sformatf("squash %0d cycles from the leaf response of tag %h%s", rob[tag].squash_cycle - leaf_cycle, tag,
                     rob[tag].done_cycle != 0 ? ", after its answer" : ""));
      issue((d + 3) % 2, hot[(d + 3) % 8], 1'b0, reuse);
      wait_answer(reuse);
      settle(16);
      lookup_wait((d + 4) % 2, va, 1'b0, probe);
      expect_walked(probe, "a squashed walk with a pending update stages nothing");
      settle(16);
    end

    // Commit with squash
    for (int d = 0; d < 4; d++) begin
      bit [47:0] va_old;
      bit [47:0] va_young;
      va_old = make_va(region + 64 + 2 * d, 2 * d, d);
      va_young = make_va(region + 65 + 2 * d, 2 * d + 1, d);
      void'(map_va(domain, va_old, PERM_RW_CLEAN));
      void'(map_va(domain, va_young, PERM_RW_CLEAN));
      auto_commit = 1'b0;
      issue(0, va_old, d[0], older);
      issue(1, va_young, 1'b0, younger);
      wait_answer(older);
      tick(d * 7);
      cmd_commit = 1'b1;
      cmd_commit_tag = younger;
      rob_squash(younger);
      tick(4);
      note($sformatf("commit to head %h and squash of %h in one cycle", younger, younger));
      auto_commit = 1'b1;
      settle(16);
    end

    // Squashed tag offered
    // Each port gets offsets 0 to 3, once with the tag's wrap bit clear and once with it set.
    for (int k = 0; k < 16; k++) begin
      bit [47:0] va;
      longint start;
      if (k == 8) rob_jump(rob_tail[8] ? 9'h000 : 9'h100);
      va = make_va(region + 96 + k, k, k % 4);
      void'(map_va(domain, va, PERM_RW_CLEAN));
      settle(8);
      start = cycle + 6;
      issue(k / 4 % 2, va, 1'b0, tag, 0, start);
      rob[tag].force_present = 1'b1;
      while (cycle < start - k % 4) tick();
      rob_squash(tag);
      u_sb.squashed_offer_delay = -1;
      tick(12);
      if (rob[tag].hs_cycle != 0)
        note($sformatf("lookup of tag %h on port %0d taken %0d cycles after its squash", tag, k / 4 % 2,
                       rob[tag].hs_cycle - rob[tag].squash_cycle));
      else if (u_sb.squashed_offer_delay >= 0)
        note($sformatf("lookup of tag %h on port %0d taken %0d cycles after its squash", tag, k / 4 % 2,
                       u_sb.squashed_offer_delay));
      else
        fail($sformatf("lookup of tag %h offered after its squash was never taken", tag));
      settle(16);
    end
    settle();

    // Older tag offered beside a squash
    // A live lookup is taken 0 to 3 cycles after a squash of the next younger tag, on each port and in both halves
    // of the tag space, and must be answered.
    note("live lookups taken 0 to 3 cycles after a squash of the next younger tag");
    for (int k = 0; k < 16; k++) begin
      bit [47:0] va;
      bit [8:0] young;
      longint start;
      if (k == 8) rob_jump(rob_tail[8] ? 9'h000 : 9'h100);
      va = make_va(region + 128 + k, k, k % 4);
      void'(map_va(domain, va, PERM_RW_CLEAN));
      settle(8);
      start = cycle + 6;
      issue(k / 4 % 2, va, 1'b0, tag, 0, start);
      issue(1 - k / 4 % 2, va, 1'b0, young, 0, cycle + 100000);
      while (cycle < start - k % 4) tick();
      rob_squash(young);
      wait_answer(tag, 1000);
      if (!(rob[tag].state inside {I_DONE, I_COMMITTED}))
        fail($sformatf("live lookup of tag %h on port %0d, taken beside the squash of tag %h, was dropped", tag,
                       k / 4 % 2, young));
      else if (rob[tag].first_hs_cycle - rob[young].squash_cycle != k % 4)
        fail($sformatf("setup: live lookup of tag %h taken %0d cycles after the squash, not %0d", tag,
                       rob[tag].first_hs_cycle - rob[young].squash_cycle, k % 4));
      else
        pass();
      settle(16);
    end

    case_squash_in_flight(domain);

    // Random squashes
    note("random traffic with squashes");
    begin
      bit [47:0] pages [$];
      for (int i = 0; i < 24; i++) begin
        pages.push_back(make_va(region + 27'h200 + i % 6, 7'h40 + i, i % 4));
        void'(map_va(domain, pages[i], i < 12 ? PERM_RW_CLEAN : PERM_ALL));
      end
      stress(domain, pages, 2500, 30, 0);
    end
  endtask

  // Aliased staging row
  task automatic test_alias_row();
    domain_t domain;
    bit [47:0] page_a;
    bit [47:0] page_b;
    bit [8:0] tag_a;
    bit [8:0] tag_b;
    bit [8:0] tag_c;
    int fills_a;
    int fills_b;
    watchdog_cycles = 20000;
    domain = new_domain(16'h0031, 16'h0003, 1'b0);
    switch_to(domain);
    u_l2.ready_percent = 80;
    fill_ready_percent = 70;

    for (int round = 0; round < 5; round++) begin
      page_a = make_va(27'h0002000 + 2 * round, 7'h11 + round, round % 4);
      page_b = make_va(27'h0002001 + 2 * round, 7'h11 + round, round % 4);
      void'(map_va(domain, page_a, PERM_RW_CLEAN));
      void'(map_va(domain, page_b, PERM_RW_CLEAN));
      fills_a = u_sb.fill_count(page_a, domain);
      fills_b = u_sb.fill_count(page_b, domain);
      case (round)
        0: begin
          note("older A stages, younger B overwrites the row, both commit");
          auto_commit = 1'b0;
          issue(0, page_a, 1'b0, tag_a);
          wait_answer(tag_a);
          issue(1, page_b, 1'b0, tag_b);
          wait_answer(tag_b);
          settle();
          if (u_sb.fill_count(page_a, domain) != fills_a) fail("A promoted although B overwrote its row");
          if (u_sb.fill_count(page_b, domain) != fills_b + 1) fail("B, the row's owner, was not promoted once");
        end
        1: begin
          note("older A stages, wrong-path B overwrites the row and is squashed, A commits");
          auto_commit = 1'b0;
          issue(0, page_a, 1'b0, tag_a);
          wait_answer(tag_a);
          issue(1, page_b, 1'b0, tag_b);
          wait_answer(tag_b);
          rob_squash(tag_b);
          tick(4);
          settle();
          if (u_sb.fill_count(page_a, domain) != fills_a) fail("A promoted although B overwrote its row");
        end
        2: begin
          note("younger B stages, older A overwrites, B is squashed, A keeps the row");
          auto_commit = 1'b0;
          issue(0, page_a, 1'b0, tag_a, 0, cycle + 100000);
          issue(1, page_b, 1'b0, tag_b);
          wait_answer(tag_b);
          release_port(0);
          wait_answer(tag_a);
          rob_squash(tag_b);
          tick(6);
          issue(1, page_a, 1'b0, tag_c);
          wait_answer(tag_c);
          expect_fast_hit(tag_c, "the squash of unlinked B must not clear A's row");
          settle();
          if (u_sb.fill_count(page_a, domain) != fills_a + 1) fail("A was not promoted once");
        end
        3: begin
          note("older A commits, younger B overwrites and is squashed with its update pending");
          auto_commit = 1'b1;
          issue(0, page_a, 1'b0, tag_a);
          wait_answer(tag_a);
          tick(20);
          auto_commit = 1'b0;
          issue(1, page_b, 1'b0, tag_b);
          wait_answer(tag_b);
          rob_squash(tag_b);
          tick(6);
          issue(0, page_b, 1'b0, tag_c);
          wait_answer(tag_c);
          expect_walked(tag_c, "the squash of linked B with pending updates clears its row");
          settle();
        end
        default: begin
          note("A's walk meets an invalidation of A with a new frame");
          auto_commit = 1'b1;
          issue(0, page_a, 1'b0, tag_a);
          tick(60);
          void'(remap(domain, page_a, PERM_RW_CLEAN));
          invalidate_wait(INV_ASID_VPN, page_a[47:12], domain.asid, domain.vmid);
          wait_answer(tag_a);
          issue(1, page_a, 1'b0, tag_c);
          wait_answer(tag_c);
          settle();
        end
      endcase
    end
    settle();

    // Squash clears of every row
    // Batches of 28 loads walk pages with A clear in one 2 MiB region, so each stages its row with a pending
    // update and its own chunk. The batch is squashed before commit, and a second lookup of every page must
    // then walk, because each squash cleared its row.
    note("squashed walks with pending updates clear each of the 512 staging rows");
    u_l2.ready_percent = 100;
    u_l2.latency = 4;
    fill_ready_percent = 100;
    begin
      bit [47:0] pages [$];
      bit [47:0] first;
      bit [8:0] probe;
      bit [8:0] walks_all [$];
      first = make_va(27'h0002400, 7'h00, 0);
      void'(map_va(domain, first, PERM_ALL));
      lookup_wait(0, first, 1'b0, probe);
      settle(16);
      for (int i = 0; i < 512; i++) begin
        pages.push_back(make_va(27'h0002400, 7'(i / 4), 2'(i)));
        if (i > 0) void'(map_va(domain, pages[i], PERM_RW_CLEAN));
      end
      for (int base = 1; base < 512; base += 28) begin
        bit [8:0] walks [$];
        bit [8:0] probes [$];
        auto_commit = 1'b0;
        for (int i = base; i < base + 28 && i < 512; i++) begin
          bit [8:0] tag;
          issue(i % 2, pages[i], 1'b0, tag);
          walks.push_back(tag);
        end
        wait_tags(walks);
        rob_squash(walks[0]);
        tick(6);
        for (int i = base; i < base + 28 && i < 512; i++) begin
          bit [8:0] tag;
          issue((i + 1) % 2, pages[i], 1'b0, tag);
          probes.push_back(tag);
        end
        wait_tags(probes);
        foreach (probes[k]) expect_walked(probes[k], "the squash of its pending owner cleared the row");
        auto_commit = 1'b1;
        settle(16);
      end

      // Every row staged by a committed second lookup must have kept it through the later squashes
      note("each row cleared by a squash leaves every other row staged");
      for (int i = 1; i < 512; i++) begin
        bit [8:0] tag;
        issue(i % 2, pages[i], 1'b0, tag);
        walks_all.push_back(tag);
      end
      wait_tags(walks_all);
      foreach (walks_all[k]) expect_fast_hit(walks_all[k], "only the squashed owners' rows were cleared");
      settle(16);
    end
    u_l2.latency = 40;
    settle();
    u_l2.ready_percent = 80;
    case_row_cleared(domain);
    case_row_overwrite(domain);
  endtask

  // ROB tag wrap
  task automatic test_tag_wrap();
    domain_t domain;
    bit [47:0] hot [$];
    bit [47:0] stores [$];
    bit [8:0] tag;
    bit [8:0] tags [$];
    int fills_before [$];
    watchdog_cycles = 30000;
    domain = new_domain(16'h0041, 16'h0004, 1'b0);
    switch_to(domain);
    for (int i = 0; i < 16; i++) begin
      hot.push_back(make_va(27'h0000500, i, i % 4));
      void'(map_va(domain, hot[i], PERM_ALL));
    end
    warm(hot);
    case_drain_order(domain, hot[0]);
    rob_jump(9'h0c8);
    rob_jump(9'h190);
    rob_jump(9'h1fc);

    // Committed unpromoted stores
    note("stores at tags 0x1fc to 0x005 commit and wait for promotion");
    fill_ready_hold_low = 1'b1;
    u_l2.latency = 150;
    for (int i = 0; i < 10; i++) begin
      bit [47:0] va;
      va = make_va(27'h0003000 + i, 7'h20 + i, i % 4);
      void'(map_va(domain, va, PERM_RW_CLEAN));
      stores.push_back(va);
    end
    for (int i = 0; i < 10; i++) begin
      offer(i % 2, stores[i], 1'b1);
    end
    offer(0, hot[0]);
    wait_all_answered();
    foreach (stores[i]) fills_before.push_back(u_sb.fill_count(stores[i], domain));
    tick(10);
    if (rob_head != 9'h007) fail($sformatf("head at %h, expected 007", rob_head));

    // Full ROB
    note("filling the ROB to 256 lookups from head 0x007");
    rob_limit = 256;
    commit_hold = 1'b1;
    commit_hold_tag = 9'h007;
    for (int i = 0; i < 256; i++) begin
      offer(i % 2, hot[i % 16]);
    end
    wait_all_answered();
    if (rob_tail != 9'h107) fail($sformatf("tail at %h, expected 107", rob_tail));

    // Commit with squash
    note("commit to 0x080 and squash 0x106 in one cycle, as in model cases murphi_commit_before_squash and murphi_dr3_committed_wrap");
    commit_hold = 1'b0;
    auto_commit = 1'b0;
    cmd_commit = 1'b1;
    cmd_commit_tag = 9'h080;
    rob_squash(9'h106);
    tick(6);
    auto_commit = 1'b1;
    rob_limit = 200;
    fill_ready_hold_low = 1'b0;
    u_l2.latency = 40;
    settle();
    foreach (stores[i]) begin
      if (u_sb.fill_count(stores[i], domain) != fills_before[i] + 1)
        fail($sformatf("committed store page %h was not promoted after the wrap", stores[i]));
      else
        pass();
      if (ad_bits(domain, stores[i]) != 2'b11)
        fail($sformatf("committed store page %h lost its accessed or dirty write to the squash after the wrap", stores[i]));
      else
        pass();
    end

    // Second wrap
    note("squashes across the wrap with committed entries waiting");
    fill_ready_hold_low = 1'b1;
    for (int i = 0; i < 6; i++) begin
      bit [47:0] va;
      va = make_va(27'h0003100 + i, 7'h30 + i, i % 4);
      void'(map_va(domain, va, PERM_RW_CLEAN));
      offer(i % 2, va, 1'b1);
    end
    wait_all_answered();
    tick(10);
    for (int i = 0; i < 250; i++) offer(i % 2, hot[i % 16]);
    wait_all_answered();
    rob_squash(rob_tail - 9'd1);
    tick(6);
    rob_squash(rob_tail - 9'd100);
    tick(6);
    fill_ready_hold_low = 1'b0;
    settle();

    // Last chunk for the head
    // The second round finds the same 31 chunks again, so no chunk may stay taken after its drain.
    for (int round = 0; round < 2; round++) begin
      bit [47:0] head_va;
      bit [8:0] head_tag;
      int retries_before;
      longint start;
      note("the last free log chunk goes to the walk of the ROB head, as in model case murphi_head_reserve");
      auto_commit = 1'b0;
      rob_limit = 200;
      tags.delete();
      head_va = make_va(27'h0003200 + 27'h80 * round, 7'h01, 1);
      void'(map_va(domain, head_va, PERM_RW_CLEAN));
      issue(0, head_va, 1'b0, head_tag, 0, cycle + 100000);
      retries_before = u_sb.walk_retries;
      for (int i = 0; i < 48; i++) begin
        bit [47:0] va;
        bit [8:0] tag;
        va = make_va(27'h0003201 + 27'h80 * round + i, 7'h02 + i, i % 4);
        void'(map_va(domain, va, PERM_RW_CLEAN));
        issue(1, va, 1'b0, tag);

        // Let 31 walks finish first, since each of them must find a chunk of the 31 left for other walks
        if (i < 31) tags.push_back(tag);
        if (i == 30) begin
          wait_tags(tags);
          if (u_sb.walk_retries != retries_before)
            fail($sformatf("%0d of 31 walks answered retry while chunks other than the last were free",
                           u_sb.walk_retries - retries_before));
          else
            pass();
        end
      end
      start = cycle;
      while (u_sb.walk_retries == retries_before && cycle < start + 3000) tick();
      if (u_sb.walk_retries == retries_before) fail("no finished walk answered retry with every chunk taken");
      else pass();
      release_port(0);
      wait_answer(head_tag);
      if (!rob[head_tag].hit) fail("the walk of the ROB head did not get the last chunk");
      else pass();
      auto_commit = 1'b1;
      settle();
    end

    // Every tracker entry
    // With the walk cache off and A and D set, no walk needs a chunk, so 95 walks behind a held ROB head
    // take every tracker entry but the last. The 96th answers retry and is squashed, and the head's walk takes
    // the last entry. Each committed walk must then reach the L2 TLB exactly once.
    note("95 walks fill the tracker behind the ROB head, the next answers retry, the head takes the last entry");
    begin
      bit [47:0] pages [$];
      bit [8:0] head_tag;
      bit [8:0] extra_tag;
      int retries_before;
      int fills [$];
      longint start;
      apb_write(REG_CTRL, 32'h2);
      u_l2.latency = 6;
      rob_limit = 200;
      tags.delete();
      for (int i = 0; i < 97; i++) begin
        pages.push_back(make_va(27'h0003400, 7'(i / 4), 2'(i)));
        void'(map_va(domain, pages[i], PERM_ALL));
        fills.push_back(u_sb.fill_count(pages[i], domain));
      end
      issue(0, pages[96], 1'b0, head_tag, 0, cycle + 100000);
      retries_before = u_sb.walk_retries;
      for (int i = 0; i < 95; i++) begin
        issue(1, pages[i], 1'b0, tag);
        tags.push_back(tag);
      end
      wait_tags(tags);
      if (u_sb.walk_retries != retries_before)
        fail($sformatf("%0d of 95 walks answered retry while tracker entries other than the last were free",
                       u_sb.walk_retries - retries_before));
      else
        pass();
      issue(1, pages[95], 1'b0, extra_tag);
      start = cycle;
      while (u_sb.walk_retries == retries_before && cycle < start + 500) tick();
      if (u_sb.walk_retries == retries_before) fail("a walk other than the head's took the last tracker entry");
      else pass();
      rob_squash(extra_tag);
      tick(6);
      release_port(0);
      wait_answer(head_tag);
      if (!rob[head_tag].hit) fail("the walk of the ROB head did not get the last tracker entry");
      else pass();
      settle();
      for (int i = 0; i < 97; i++) begin
        if (u_sb.fill_count(pages[i], domain) != fills[i] + (i == 95 ? 0 : 1))
          fail($sformatf("page %0d of the full tracker, va %h, reached the L2 TLB %0d times, expected %0d", i, pages[i],
                         u_sb.fill_count(pages[i], domain) - fills[i], i == 95 ? 0 : 1));
        else
          pass();
      end
      apb_write(REG_CTRL, 32'h3);
      u_l2.latency = 40;
    end
  endtask

  // Accessed/dirty write to a PTE outstanding at the L2
  function automatic bit write_open(bit [39:0] pte_address);
    foreach (l2_write_open[id]) begin
      if (l2_write_open[id] == pte_address[39:3]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Chunks committed out of walk order
  // Twenty walks with accessed writes hold twenty chunks. The oldest load A walks last and the second B walks
  // fourth, and the younger eighteen walk in between and are squashed at the end. A commits alone and its write
  // goes to the L2, and B commits while that write is outstanding, so the drain must give B's write a tag that has
  // nothing outstanding.
  task automatic case_drain_order(input domain_t domain, input bit [47:0] near);
    bit [47:0] pages [$];
    bit [8:0] tags [$];
    bit [39:0] leaf_a;
    int order [$];
    longint start;
    note("twenty chunks committed out of walk order, so that a drain write waits for its tag");
    for (int i = 0; i < 20; i++) begin
      bit [8:0] tag;
      pages.push_back({near[47:21], 9'h100 + 9'(i), 12'h000});
      void'(map_va(domain, pages[i], PERM_RW_CLEAN));
      issue(1, pages[i], 1'b0, tag, 0, cycle + 100000);
      tags.push_back(tag);
    end
    leaf_a = leaf_of(domain, pages[0]);
    auto_commit = 1'b1;
    commit_hold = 1'b1;
    commit_hold_tag = tags[0];
    u_l2.latency = 100;

    // Walk C1 to C3, B, C4 to C18, then A, one at a time
    order = '{2, 3, 4, 1, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 0};
    foreach (order[i]) begin
      release_tag(1, tags[order[i]]);
      wait_answer(tags[order[i]]);
      if (!rob[tags[order[i]]].hit) fail($sformatf("setup: the walk of va %h did not translate", pages[order[i]]));
    end

    // Commit A, then B once A's write is at the L2
    commit_hold_tag = tags[1];
    start = cycle;
    while (!write_open(leaf_a) && cycle < start + 200) tick();
    if (!write_open(leaf_a)) fail("setup: A's accessed write did not reach the L2 after its commit");
    commit_hold_tag = tags[2];
    tick(150);
    rob_squash(tags[2]);
    tick(6);
    commit_hold = 1'b0;
    settle();
    u_l2.latency = 40;
    expect_accessed(domain, pages[0], 1'b1, "the oldest load, committed alone");
    expect_accessed(domain, pages[1], 1'b1, "the second load, committed while the first load's write was outstanding");
  endtask

  // Invalidation hand-offs
  task automatic test_inv_handoff();
    domain_t domain;
    bit [47:0] hot [$];
    bit [47:0] pages [$];
    bit [8:0] tag;
    bit [8:0] tags [$];
    bit [39:0] leaf;
    longint handshake;
    longint leaf_cycle;
    longint start;
    int waited;
    watchdog_cycles = 60000;
    domain = new_domain(16'h0051, 16'h0005, 1'b0);
    switch_to(domain);
    for (int i = 0; i < 16; i++) begin
      hot.push_back(make_va(27'h0000600, i, i % 4));
      void'(map_va(domain, hot[i], PERM_ALL));
    end
    warm(hot);
    case_voided_fill(domain, hot[1]);

    // Walks in their slots
    note("invalidation against walks in their slots");
    for (int i = 0; i < 4; i++) begin
      pages.push_back(make_va(27'h0004000 + i, 7'h40 + i, i));
      void'(map_va(domain, pages[i], PERM_RW_CLEAN));
      issue(i % 2, pages[i], 1'b0, tag);
      tags.push_back(tag);
    end
    tick(60);
    void'(remap(domain, pages[0], PERM_RW_CLEAN));
    void'(remap(domain, pages[2], PERM_RW_CLEAN));
    invalidate_wait(INV_VPN, pages[0][47:12], 16'h0, domain.vmid);
    invalidate_wait(INV_ASID_VPN, pages[2][47:12], domain.asid, domain.vmid);
    wait_all_answered();
    foreach (pages[i]) offer(i % 2, pages[i]);
    settle();

    // Fill-buffer hand-off
    note("invalidation around the slot-to-fill-buffer hand-off, as in model case murphi_dr4_handoff");
    for (int d = -4; d <= 5; d++) begin
      bit [47:0] va;
      va = make_va(27'h0004100 + d + 4, 7'h50 + d + 4, (d + 4) % 4);
      leaf = map_va(domain, va, PERM_ALL);
      issue((d + 4) % 2, va, 1'b0, tag);
      wait_handshake(tag);
      handshake = rob[tag].hs_cycle;
      leaf_cycle = 0;
      while (leaf_cycle == 0 && cycle < handshake + 2000) begin
        tick();
        leaf_cycle = leaf_response_cycle(leaf, handshake);
      end
      while (cycle < leaf_cycle + d - 1) tick();
      void'(remap(domain, va, PERM_ALL));
      invalidate_wait(INV_ASID_VPN, va[47:12], domain.asid, domain.vmid);
      wait_answer(tag);
      issue((d + 5) % 2, va, 1'b0, tag);
      wait_answer(tag);
      settle(16);
    end

    // Fills around the sweep's read of their row
    // Row r of bank 2 holds page O, which a kind-4 invalidation matches, and page N of the same row walks so that
    // its fill is written about 20 - r cycles after the sweep has read row r (rows 15 to 22). Bank 2 gets no
    // lookups, so its sweep reads row r in the r-th cycle after the first active cycle, and N's fill, which
    // nothing delays, is written four cycles after its leaf response is at the pins. Whether it is written before
    // the read, between the read and the clear, in the clear cycle or later, N matches nothing and must stay
    // valid (design review DR-15).
    note("a fill of another page written in each cycle around the sweep's read and clear of its row, as in model case murphi_dr15_sweep_window");
    begin
      bit [47:0] warmer;
      warmer = make_va(27'h0004501, 7'h7f, 3);
      void'(map_va(domain, warmer, PERM_ALL));
      lookup_wait(0, warmer, 1'b0, tag);
      settle(16);
    end
    for (int row = 15; row <= 22; row++) begin
      bit [47:0] old_va;
      bit [47:0] new_va;
      bit [27:0] new_ppn;
      old_va = make_va(27'h0004500, 7'(row), 2);
      new_va = make_va(27'h0004501, 7'(row), 2);
      void'(map_va(domain, old_va, PERM_ALL));
      leaf = map_va(domain, new_va, PERM_ALL);
      new_ppn = translate(new_va, domain, 1'b0, cycle).ppn;
      lookup_wait(0, old_va, 1'b0, tag);
      expect_walked(tag, "its page was not staged");
      settle(16);
      issue(1, new_va, 1'b0, tag);
      wait_handshake(tag);
      while (!last_read.exists(leaf[39:3]) || last_read[leaf[39:3]] <= rob[tag].hs_cycle) tick();
      leaf_cycle = leaf_response_cycle(leaf, rob[tag].hs_cycle);
      if (leaf_cycle < cycle + 19) fail("setup: the leaf response of the fill's walk came too soon to invalidate ahead of it");
      while (cycle < leaf_cycle - 18) tick();
      invalidate(INV_ASID_VPN, old_va[47:12], domain.asid, domain.vmid);
      wait_answer(tag);
      while (inv_busy) tick();
      if (!(rob[tag].hit && rob[tag].retries == 0 && rob[tag].pa[39:12] == new_ppn))
        fail($sformatf("the walk of va %h, which the invalidation does not match, did not answer hit", new_va));
      else
        pass();
      lookup_wait(0, new_va, 1'b0, tag);
      expect_fast_hit(tag, $sformatf("its fill was written about %0d cycles after the sweep read its row %0d", 20 - row, row));
      if (!revision_b0) firmware_flush();
      settle(16);
    end

    // Hand-off late in the sweep
    // P is in the last row of bank 3, which gets no lookups, and the invalidation of P is timed from the first read
    // of P's four-level walk so that the walk would hand off as the sweep reads row 126. A write in the next
    // cycles would cancel the clear of P's row, so the slot compare, or the hand-off compare at the latest, must
    // drop the walk, and its lookup answers retry.
    note("a walk that would hand off late in the sweep, as in model case murphi_b0_handoff_compare");
    begin
      bit [47:0] va;
      bit [36:0] root_pte;
      bit [27:0] old_ppn;
      va = make_va(27'h0004600, 7'h7f, 3);
      leaf = map_va(domain, va, PERM_ALL);
      old_ppn = translate(va, domain, 1'b0, cycle).ppn;
      root_pte = find_pte(domain.guest_root, va, 3) >> 3;
      issue(0, va, 1'b0, tag);
      wait_handshake(tag);
      while (!last_read.exists(root_pte) || last_read[root_pte] <= rob[tag].hs_cycle) tick();
      leaf_cycle = last_read[root_pte] + 3 * 41 + u_l2.latency;
      while (cycle < leaf_cycle - 126) tick();
      void'(remap(domain, va, PERM_ALL));
      invalidate(INV_ASID_VPN, va[47:12], domain.asid, domain.vmid);
      wait_answer(tag);
      while (inv_busy) tick();
      if (inv_ack_cycle <= leaf_cycle + 2)
        fail($sformatf("setup: inv_ack in cycle %0d came before the walk's hand-off in cycle %0d", inv_ack_cycle,
                       leaf_cycle + 2));
      if (rob[tag].retries == 0)
        fail("the walk that handed off late in the sweep of a matching invalidation did not answer retry");
      else
        pass();
      lookup_wait(1, va, 1'b0, tag);
      if (rob[tag].hit && rob[tag].pa[39:12] == old_ppn) fail("the old translation stayed after inv_ack");
      else pass();
      if (!revision_b0) firmware_flush();
      settle(16);
    end

    // Held L2 TLB fill
    note("invalidation against the held L2 TLB fill, as in model case murphi_dr4_held_fill");
    for (int k = 0; k < 3; k++) begin
      bit [47:0] va;
      va = make_va(27'h0004200 + k, 7'h60 + k, k);
      void'(map_va(domain, va, PERM_ALL));
      fill_ready_hold_low = 1'b1;
      issue(k % 2, va, 1'b0, tag);
      wait_answer(tag);
      start = cycle;
      while (l2tlb_fill_valid !== 1'b1 && cycle < start + 500) tick();
      if (l2tlb_fill_valid !== 1'b1) fail("no L2 TLB fill offered after commit");
      tick(5);
      if (k == 2) void'(remap(domain, va, PERM_ALL));
      invalidate(k == 1 ? INV_ASID : INV_ASID_VPN, va[47:12], domain.asid, domain.vmid);
      while (!inv_busy) tick();
      tick(4);
      if (l2tlb_fill_valid === 1'b1) fail("held L2 TLB fill still offered 3 cycles after a matching invalidation");
      else pass();
      while (inv_busy) tick();
      fill_ready_hold_low = 1'b0;
      if (!revision_b0) firmware_flush();
      settle(16);
    end

    // Held fill and a switch
    note("domain switch against the held L2 TLB fill, as in model case murphi_switch_held_fill");
    for (int k = 0; k < 2; k++) begin
      bit [47:0] va;
      va = make_va(27'h0004280 + k, 7'h68 + k, k);
      void'(map_va(domain, va, PERM_ALL));
      fill_ready_hold_low = 1'b1;
      issue(k, va, 1'b0, tag);
      wait_answer(tag);
      start = cycle;
      while (l2tlb_fill_valid !== 1'b1 && cycle < start + 500) tick();
      if (l2tlb_fill_valid !== 1'b1) fail("no L2 TLB fill offered after commit");
      tick(3);
      switch_to(domain);
      if (l2tlb_fill_valid === 1'b1) fail("held L2 TLB fill still offered after a domain switch cleared its row");
      else pass();
      fill_ready_hold_low = 1'b0;
      settle(16);
    end
    warm(hot);

    // Walk-cache drains
    note("invalidation against walk-cache fills draining at commit");
    for (int d = 0; d < 6; d++) begin
      bit [47:0] first;
      bit [47:0] second;
      bit [39:0] pointer;
      bit [27:0] table_ppn;
      first = make_va(27'h0005000 + 27'h40 * d, 7'h01, 0);
      second = make_va(27'h0005000 + 27'h40 * d, 7'h02, 1);
      void'(map_va(domain, first, PERM_ALL));
      void'(map_va(domain, second, PERM_ALL));
      auto_commit = 1'b0;
      issue(0, first, 1'b0, tag);
      wait_answer(tag);
      auto_commit = 1'b1;
      tick(d);
      pointer = find_pte(domain.guest_root, first, 1);
      table_ppn = table_alloc();
      mem_init(pte_addr(table_ppn, level_index(second, 0)), pte(data_page(0), PERM_ALL));
      mem_init(pte_addr(table_ppn, level_index(first, 0)), pte(data_page(0), PERM_ALL));
      mem_change(pointer, pointer_pte(table_ppn));
      invalidate_wait(INV_VMID, 36'h0, 16'h0, domain.vmid);
      offer(1, second);
      offer(0, first);
      settle(16);
      warm(hot);
    end

    // Sweep under lookups
    note("sweep while lookups are in flight");
    for (int i = 0; i < 8; i++) void'(remap(domain, hot[i], PERM_ALL));
    invalidate(INV_ASID, 36'h0, domain.asid, domain.vmid);
    for (int k = 0; k < 300; k++) begin
      for (int p = 0; p < 2; p++) begin
        if (port_queue[p].size() < 3 && rob_can_alloc()) offer(p, hot[$urandom_range(15)]);
      end
      tick();
    end
    while (inv_busy) tick();
    if (!revision_b0) firmware_flush();
    for (int i = 0; i < 16; i++) offer(i % 2, hot[i]);
    settle();

    // Sweep against lookups of one page
    // Round 0 streams the page on port 0 every cycle, round 1 on both ports with gaps, round 2 on both ports
    // every cycle, while an invalidation of that page sweeps its row.
    note("sweep clearing a row while lookups of it are in flight");
    for (int round = 0; round < 3; round++) begin
      bit [47:0] target;
      bit [27:0] old_ppn;
      int stale;
      int cleared;
      int done;
      int after_ack;
      target = make_va(27'h0004300 + round, 7'h02 + round, round);
      void'(map_va(domain, target, PERM_ALL));
      lookup_wait(0, target, 1'b0, tag);
      settle(16);
      old_ppn = translate(target, domain, 1'b0, cycle).ppn;
      void'(remap(domain, target, PERM_ALL));
      u_sb.watched[target[47:12]] = 1'b1;
      port_gap_percent[0] = (round == 1) ? 50 : 0;
      port_gap_percent[1] = (round == 1) ? 50 : 0;
      done = inv_done;
      invalidate(INV_ASID_VPN, target[47:12], domain.asid, domain.vmid);
      after_ack = 0;
      while (after_ack < 40) begin
        if (inv_done != done) after_ack++;
        if (port_queue[0].size() < 2 && rob_can_alloc()) offer(0, target);
        if (port_queue[1].size() < 2 && rob_can_alloc())
          offer(1, round == 0 ? hot[4 * $urandom_range(3) + 1 + $urandom_range(2)] : target);
        tick();
      end
      port_gap_percent[0] = 0;
      port_gap_percent[1] = 0;
      if (!revision_b0) firmware_flush();
      settle();
      u_sb.check_clear_order(target[47:12], old_ppn, inv_ack_cycle, stale, cleared);
      u_sb.watched.delete(target[47:12]);
      note($sformatf("%0d hits on the old translation, then %0d retries or walks", stale, cleared));
      if (stale == 0 || cleared == 0)
        fail($sformatf("the lookups of va %h did not see the row both before and after its clear", target));
    end

    // Committed dirty writes
    note("committed dirty writes outstanding at an invalidation");
    pages.delete();
    for (int i = 0; i < 20; i++) begin
      pages.push_back(make_va(27'h0006000, 7'h10 + i, i % 4));
      void'(map_va(domain, pages[i], PERM_RW_ACCESSED));
    end
    warm(pages);
    u_l2.latency = 200;
    auto_commit = 1'b0;
    foreach (pages[i]) offer(i % 2, pages[i], 1'b1);
    wait_all_answered();
    auto_commit = 1'b1;
    start = cycle;
    while (l2_write_open.size() < 16 && cycle < start + 200) tick();
    if (l2_write_open.size() < 16)
      fail($sformatf("only %0d of the 16 drain writes that may be outstanding reached the L2 within 200 cycles of their commit",
                     l2_write_open.size()));
    waited = u_sb.inv_writes_waited;
    invalidate_wait(INV_ASID, 36'h0, domain.asid, domain.vmid);
    invalidate_wait(INV_VPN, pages[0][47:12], 16'h0, domain.vmid);
    if (u_sb.inv_writes_waited == waited)
      fail("no committed dirty write was outstanding when the invalidations began");
    note($sformatf("inv_ack waited for %0d committed dirty writes in flight", u_sb.inv_writes_waited - waited));
    u_l2.latency = 40;
    settle();

    case_ack_waits(domain);
    case_inv_commit_in_flight(domain);
    case_drain_word(domain);

    // Random invalidations
    note("random traffic with squashes and invalidations");
    pages.delete();
    for (int i = 0; i < 20; i++) begin
      pages.push_back(make_va(27'h0006100 + i % 5, 7'h50 + i, i % 4));
      void'(map_va(domain, pages[i], PERM_RW_CLEAN));
    end
    stress(domain, pages, 3000, 60, 400);
  endtask

  // Voided walk-cache fills
  // Four walks with accessed writes hold chunks while W walks region R, so W's uncommitted chunk holds an accessed
  // write and a walk-cache fill of R. R's level-1 pointer is moved to a new table that maps W as before and Q to a
  // new frame, and an invalidation of a third page of R voids the fill and keeps the write. Once they commit, W's
  // chunk must drain the write only, so the walk of Q reads the new table. Q's walk takes a chunk freed after the
  // void, and its own walk-cache fill must reach the walk cache, so a walk of a fourth page of R skips the root.
  task automatic case_voided_fill(input domain_t domain, input bit [47:0] near);
    bit [47:0] page_w;
    bit [47:0] page_q;
    bit [47:0] page_z;
    bit [39:0] leaf_w;
    bit [39:0] pointer;
    bit [36:0] root_pte;
    bit [27:0] table_ppn;
    bit [27:0] new_ppn;
    bit [8:0] tag;
    longint mark;
    note("walk-cache fills voided in uncommitted chunks, and a fill in a chunk freed after such a void");
    page_w = make_va(27'h0004080, 7'h05, 2);
    page_q = make_va(27'h0004080, 7'h06, 3);
    page_z = make_va(27'h0004080, 7'h07, 0);
    leaf_w = map_va(domain, page_w, PERM_RW_CLEAN);
    void'(map_va(domain, page_q, PERM_ALL));
    auto_commit = 1'b0;
    for (int i = 0; i < 4; i++) begin
      bit [47:0] va;
      va = {near[47:21], 9'h0c0 + 9'(i), 12'h000};
      void'(map_va(domain, va, PERM_RW_CLEAN));
      lookup_wait(i % 2, va, 1'b0, tag);
    end
    lookup_wait(1, page_w, 1'b0, tag);
    if (!rob[tag].hit) fail("setup: the walk of W did not translate");

    // Move R's table and invalidate another page of R
    pointer = find_pte(domain.guest_root, page_w, 1);
    table_ppn = table_alloc();
    new_ppn = data_page(0);
    mem_init(pte_addr(table_ppn, level_index(page_w, 0)), mem_read(leaf_w));
    mem_init(pte_addr(table_ppn, level_index(page_q, 0)), pte(new_ppn, PERM_ALL));
    mem_change(pointer, pointer_pte(table_ppn));
    void'(map_va(domain, page_z, PERM_ALL));
    invalidate_wait(INV_VPN, {page_w[47:21], 9'h1c7}, 16'h0, domain.vmid);
    auto_commit = 1'b1;
    settle(16);
    if (!mem_read(leaf_w)[PERM_A]) fail("the committed walk's accessed write was lost with its voided walk-cache fill");
    else pass();

    // Walk two more pages of R
    lookup_wait(0, page_q, 1'b0, tag);
    if (!(rob[tag].hit && rob[tag].pa[39:12] == new_ppn))
      fail($sformatf("the walk of va %h after the voided walk-cache fill's chunk drained did not read the new table",
                     page_q));
    else
      pass();
    settle(16);
    root_pte = find_pte(domain.guest_root, page_z, 3) >> 3;
    mark = last_read[root_pte];
    lookup_wait(1, page_z, 1'b0, tag);
    if (last_read[root_pte] != mark) fail("a walk after a committed walk of its region read the root table");
    else pass();
    settle(16);
  endtask

  // Walk responses
  task automatic test_walk_response();
    domain_t domain;
    bit [47:0] hot [$];
    bit [47:0] bank0 [$];
    bit [8:0] tag;
    bit [8:0] misses [$];
    bit [39:0] leaves [$];
    bit fresh_due [2];
    int fresh;
    watchdog_cycles = 20000;
    domain = new_domain(16'h0061, 16'h0006, 1'b0);
    switch_to(domain);
    for (int i = 0; i < 16; i++) begin
      hot.push_back(make_va(27'h0000700, i, i % 4));
      void'(map_va(domain, hot[i], PERM_ALL));
      bank0.push_back(make_va(27'h0000701, 7'h20 + i, 0));
      void'(map_va(domain, bank0[i], PERM_ALL));
    end
    warm(hot);
    warm(bank0);
    fresh = 0;
    fresh_due = '{1'b0, 1'b0};

    // Hit streams with walks
    // A short L2 round trip keeps each walk at the ROB head brief, so the streams never stop for a full ROB.
    note("walks finishing during continuous hit streams");
    u_l2.latency = 10;
    for (int k = 0; k < 900; k++) begin
      if (k % 60 == 0) fresh_due[0] = 1'b1;
      for (int p = 0; p < 2; p++) begin
        while (port_queue[p].size() < 4 && rob_can_alloc()) begin
          if (p == 0 && fresh_due[0]) begin
            bit [47:0] va;
            fresh_due[0] = 1'b0;
            va = make_va(27'h0007000 + fresh, 7'h30 + fresh, fresh % 2);
            leaves.push_back(map_va(domain, va, PERM_ALL));
            fresh++;
            issue(0, va, 1'b0, tag);
            misses.push_back(tag);
          end else begin
            offer(p, hot[4 * $urandom_range(3) + 2 * p + $urandom_range(1)]);
          end
        end
      end
      tick();
    end
    settle();
    u_sb.check_walk_responses(30);

    // Same-bank streams
    // Every walk here stages its own row, so each committed walk must reach the L2 TLB while the streams
    // still run: its fill and its promotion read each get a forced bank cycle.
    note("same-bank streams with waiting fills, as in model case murphi_fill_aging");
    u_sb.promotion_watch = 1'b1;
    for (int k = 0; k < 700; k++) begin
      if (k % 50 == 0) fresh_due = '{1'b1, 1'b1};
      for (int p = 0; p < 2; p++) begin
        while (port_queue[p].size() < 4 && rob_can_alloc()) begin
          if (fresh_due[p]) begin
            bit [47:0] va;
            fresh_due[p] = 1'b0;
            va = make_va(27'h0007100 + fresh, 7'h40 + fresh % 64, 0);
            void'(map_va(domain, va, PERM_RW_CLEAN));
            fresh++;
            offer(p, va, p == 1);
          end else begin
            offer(p, bank0[$urandom_range(15)]);
          end
        end
      end
      tick();
    end
    u_sb.promotion_watch = 1'b0;
    u_sb.check_promotion_delays(PROMOTION_BOUND);
    settle();
    u_sb.check_walk_responses(30);
    u_l2.latency = 40;
  endtask

  // Entry owners
  task automatic test_owner_store();
    domain_t domain;
    bit [47:0] va;
    bit [8:0] load_tag;
    bit [8:0] store_tag;
    bit [8:0] young_tag;
    bit [8:0] owner_tag;
    bit [47:0] stream [$];
    bit [63:0] word;
    int fills;
    int kept;
    watchdog_cycles = 30000;
    domain = new_domain(16'h0071, 16'h0007, 1'b0);
    switch_to(domain);
    u_l2.ready_percent = 70;
    u_l2.jitter = 20;

    for (int round = 0; round < 4; round++) begin
      va = make_va(27'h0008000 + round, 7'h08 + round, round % 4);
      void'(map_va(domain, va, round < 2 ? PERM_RW_CLEAN : PERM_ALL));
      auto_commit = 1'b0;
      fills = u_sb.fill_count(va, domain);
      if (round < 2) begin
        note("older load hits a younger store's entry with a pending dirty write, then the store is squashed");
        issue(0, va, 1'b0, load_tag, 0, cycle + 100000);
        issue(1, va, 1'b1, store_tag);
        wait_answer(store_tag);
        issue(1, va, 1'b0, young_tag);
        wait_answer(young_tag);
        if (round == 1) expect_fast_hit(young_tag, "a younger load uses the store's entry unchanged");
        release_port(0);
        wait_answer(load_tag);
        expect_walked(load_tag, "an older load that finds a younger owner's pending updates misses");
        rob_squash(store_tag);
        tick(6);
        settle();
        word = mem_read(leaf_of(domain, va));
        if (word[PERM_D]) fail($sformatf("the squashed store's dirty bit was written to the PTE of va %h", va));
        else if (!word[PERM_A]) fail($sformatf("the committed older load did not set the accessed bit of va %h", va));
        else pass();
      end else begin
        note("older load takes ownership of a younger load's clean entry, then the younger is squashed");
        issue(0, va, 1'b0, owner_tag, 0, cycle + 100000);
        issue(1, va, 1'b0, young_tag);
        wait_answer(young_tag);
        tick(10);
        release_port(0);
        wait_answer(owner_tag);
        expect_fast_hit(owner_tag, "the entry has no pending updates");
        rob_squash(young_tag);
        tick(6);
        settle();
        if (u_sb.fill_count(va, domain) != fills + 1)
          fail("the entry was not promoted after its new older owner committed");
        else
          pass();
      end
    end

    // Younger hits commit
    note("younger hits on a pending store entry, all commit");
    va = make_va(27'h0008100, 7'h18, 2);
    void'(map_va(domain, va, PERM_RW_CLEAN));
    auto_commit = 1'b0;
    issue(0, va, 1'b1, store_tag);
    wait_answer(store_tag);
    for (int i = 0; i < 4; i++) offer(i % 2, va, i == 3);
    wait_all_answered();
    settle();

    // Ownership in every tracker entry
    // Younger loads on 90 clean pages fill tracker entries 0 to 89 behind their held older loads. The older
    // loads then hit on one port, take ownership, and survive the squash of every younger load, so each page
    // must reach the L2 TLB exactly once. The second pass uses the other port.
    for (int pass_port = 0; pass_port < 2; pass_port++) begin
      bit [47:0] pages [$];
      bit [8:0] older_tags [$];
      bit [8:0] younger_tags [$];
      int fills_before [$];
      note($sformatf("older loads on port %0d take ownership of 90 entries from squashed younger loads", pass_port));
      apb_write(REG_CTRL, 32'h2);
      u_l2.ready_percent = 100;
      u_l2.jitter = 0;
      u_l2.latency = 6;
      auto_commit = 1'b1;
      for (int i = 0; i < 90; i++) begin
        bit [8:0] tag;
        pages.push_back(make_va(27'h0008400 + pass_port, 7'(i / 4), 2'(i)));
        void'(map_va(domain, pages[i], PERM_ALL));
        fills_before.push_back(u_sb.fill_count(pages[i], domain));
        issue(pass_port, pages[i], 1'b0, tag, 0, cycle + 100000);
        older_tags.push_back(tag);
      end
      for (int i = 0; i < 90; i++) begin
        bit [8:0] tag;
        issue(1 - pass_port, pages[i], 1'b0, tag);
        younger_tags.push_back(tag);
      end
      commit_hold = 1'b1;
      commit_hold_tag = older_tags[0];
      wait_tags(younger_tags);
      release_port(pass_port);
      wait_tags(older_tags);
      foreach (older_tags[i]) expect_fast_hit(older_tags[i], "the younger owner's entry has no pending updates");
      rob_squash(younger_tags[0]);
      tick(6);
      commit_hold = 1'b0;
      settle();
      foreach (pages[i]) begin
        if (u_sb.fill_count(pages[i], domain) != fills_before[i] + 1)
          fail($sformatf("va %h, owned by an older load on port %0d after its younger walker was squashed, reached the L2 TLB %0d times",
                         pages[i], pass_port, u_sb.fill_count(pages[i], domain) - fills_before[i]));
        else
          pass();
      end
      apb_write(REG_CTRL, 32'h3);
      u_l2.latency = 40;
    end

    // Older walk into a row held by a younger load
    // The younger load B stages the row and stays uncommitted. The older load A walks another page of the same
    // row while bank 1 streams hits, so that its finished walk waits for the bank. In rounds 0 to 7 an
    // invalidation of A's page reaches the pins at a different offset from A's leaf response, and in rounds 8
    // and 9 A commits before its late write. A's commit must never promote B's row.
    // A walk enters the fill buffer two cycles after its leaf response is at the pins. Up to offset 1 the
    // invalidation is active by the hand-off, which drops the walk, so A answers retry. From offset 2 on A's walk
    // already waits when the invalidation becomes active: A0 writes it over B's row and answers hit (the
    // erratum), and B0 flags it, so its write is dropped and B's row stays.
    note("older load's fill is dropped, flagged or late while a younger uncommitted load holds the row");
    u_l2.ready_percent = 100;
    u_l2.jitter = 0;
    for (int i = 0; i < 8; i++) begin
      stream.push_back(make_va(27'h0008300, 7'h50 + i, 1));
      void'(map_va(domain, stream[i], PERM_ALL));
    end
    warm(stream);
    kept = 0;
    for (int round = 0; round < 10; round++) begin
      bit [47:0] page_a;
      bit [47:0] page_b;
      bit [8:0] tag_a;
      bit [8:0] tag_b;
      bit [8:0] probe;
      bit [39:0] leaf;
      bit suppress;
      string outcome;
      int offset;
      int fills_a;
      int fills_b;
      longint handshake;
      longint leaf_cycle;
      suppress = round < 8;
      offset = suppress ? round - 1 : 0;
      page_a = make_va(27'h0008200 + 2 * round, 7'h30 + round, 1);
      page_b = make_va(27'h0008201 + 2 * round, 7'h30 + round, 1);
      leaf = map_va(domain, page_a, PERM_ALL);
      void'(map_va(domain, page_b, PERM_RW_CLEAN));
      fills_a = u_sb.fill_count(page_a, domain);
      fills_b = u_sb.fill_count(page_b, domain);
      auto_commit = 1'b1;
      issue(0, page_a, 1'b0, tag_a, 0, cycle + 100000);
      issue(1, page_b, 1'b0, tag_b);
      commit_hold = 1'b1;
      commit_hold_tag = tag_b;
      wait_answer(tag_b);
      if (!rob[tag_b].hit) fail($sformatf("the younger load of va %h did not translate", page_b));

      // Walk A with the bank busy around its hand-off
      release_port(0);
      wait_handshake(tag_a);
      handshake = rob[tag_a].hs_cycle;
      leaf_cycle = 0;
      while (leaf_cycle == 0 || cycle < leaf_cycle + offset - 1) begin
        if (leaf_cycle != 0 && cycle > leaf_cycle - 12 && port_queue[1].size() < 3 && rob_can_alloc())
          offer(1, stream[$urandom_range(7)]);
        tick();
        if (leaf_cycle == 0) leaf_cycle = leaf_response_cycle(leaf, handshake);
        if (cycle > handshake + 3000) break;
      end
      if (suppress) begin
        void'(remap(domain, page_a, PERM_ALL));
        invalidate(INV_ASID_VPN, page_a[47:12], domain.asid, domain.vmid);
      end
      for (int k = 0; k < 40; k++) begin
        if (port_queue[1].size() < 3 && rob_can_alloc()) offer(1, stream[$urandom_range(7)]);
        tick();
      end
      while (inv_busy) tick();
      wait_answer(tag_a);

      // Give a wrong promotion time to show while B is uncommitted
      tick(200);
      if (u_sb.fill_count(page_b, domain) != fills_b)
        fail($sformatf("the commit of older va %h promoted the row of younger uncommitted va %h", page_a, page_b));
      else
        pass();

      // See whether A's write left B's row in place
      if (suppress) begin
        lookup_wait(1, page_b, 1'b0, probe);
        if (fast_hit(probe)) kept++;
        outcome = fast_hit(probe) ? "kept" : "overwritten";
        note($sformatf("offset %0d: A answered after %0d retries and B's row was %s", offset, rob[tag_a].retries,
                       outcome));
        if (offset < 2 && rob[tag_a].retries == 0)
          fail($sformatf("offset %0d: A's walk, handed off while the invalidation was active, was not dropped", offset));
        else if (offset >= 2 && !revision_b0 && (rob[tag_a].retries != 0 || fast_hit(probe)))
          fail($sformatf("A0 offset %0d: A's walk, waiting when the invalidation began, was not written over B's row",
                         offset));
        else if (offset >= 2 && revision_b0 && !fast_hit(probe))
          fail($sformatf("B0 offset %0d: A's flagged walk was written over B's row", offset));
        else
          pass();
      end
      if (suppress && !revision_b0) firmware_flush();
      rob_squash(tag_b);
      tick(6);
      commit_hold = 1'b0;
      settle(16);
      if (u_sb.fill_count(page_b, domain) != fills_b)
        fail($sformatf("the squashed load of va %h was promoted", page_b));
      else
        pass();
      if (!suppress) begin
        if (u_sb.fill_count(page_a, domain) != fills_a + 1)
          fail($sformatf("the committed load of va %h was not promoted once after its late write", page_a));
        else
          pass();
        lookup_wait(0, page_a, 1'b0, probe);
        expect_fast_hit(probe, "the squash of an unlinked younger load must not clear the row");
        settle(16);
      end
    end
    if (revision_b0 && kept == 0) fail("B0: no flag dropped the older load's write, so no commit met another load's row");
    else if (!revision_b0 && kept != 0) fail("A0: an invalidation dropped a walk that was already waiting in the fill buffer");
    else pass();
    case_own_link(domain, stream);
    case_older_hit(domain);
  endtask

  // Core reset
  task automatic test_reset_core();
    domain_t domain;
    domain_t reset_domain;
    bit [47:0] hot [$];
    bit [47:0] reset_page;
    bit [31:0] data;
    bit [8:0] tag;
    bit error;
    int rise;
    int done;
    longint release_cycle;
    watchdog_cycles = 20000;
    domain = new_domain(16'h0081, 16'h0008, 1'b0);
    switch_to(domain);
    for (int i = 0; i < 8; i++) begin
      hot.push_back(make_va(27'h0000800, i, i % 4));
      void'(map_va(domain, hot[i], PERM_ALL));
    end
    warm(hot);
    apb_write(REG_CTRL, 32'h2);

    // Map a page in the all-zero domain, because a core reset leaves the domain registers at zero.
    reset_domain = '0;

    for (int round = 0; round < 4; round++) begin
      int writes_before;
      reset_page = make_va(27'h0000801, 7'h05 + round, 1);
      void'(map_va(reset_domain, reset_page, PERM_ALL));

      // Committed dirty writes into a slow L2
      // Rounds 2 and 3 commit stores that set D, then slow the L2 so that their atomic writes wait at its port
      // or are outstanding when the reset comes.
      writes_before = u_l2.writes;
      if (round >= 2) begin
        bit [47:0] dirty [$];
        note("stores commit dirty writes into a slow L2");
        for (int i = 0; i < 6; i++) begin
          dirty.push_back(make_va(27'h0009800 + 8 * round + i, 7'h60 + i, i % 4));
          void'(map_va(domain, dirty[i], PERM_RW_ACCESSED));
        end
        warm(dirty);
        foreach (dirty[i]) offer(i % 2, dirty[i], 1'b1);
        wait_all_answered();
        u_l2.ready_percent = 25;
      end

      // Traffic before the reset
      note(round == 0 ? "traffic with L2 reads outstanding, a held fill and an invalidation"
                      : "traffic with L2 reads outstanding");
      u_l2.latency = 200;
      fill_ready_hold_low = 1'b1;
      for (int i = 0; i < 8; i++) begin
        bit [47:0] va;
        va = make_va(27'h0009000 + 16 * round + i, 7'h10 + i, i % 4);
        void'(map_va(domain, va, PERM_RW_CLEAN));
        offer(i % 2, va, i == 3);
      end
      done = inv_done;
      for (int k = 0; k < 120; k++) begin
        for (int p = 0; p < 2; p++) begin
          if (port_queue[p].size() < 2 && rob_can_alloc()) offer(p, hot[$urandom_range(7)]);
        end
        if (k == 60 && round == 0) invalidate(INV_ASID_VPN, 36'h0_0000_7777, domain.asid, domain.vmid);
        tick();
      end
      if (u_l2.outstanding() == 0) fail("no L2 read outstanding when the core reset starts");
      if (round >= 2 && u_l2.writes == writes_before) fail("no dirty write reached the L2 before the core reset");

      // Core reset with APB accesses
      note($sformatf("rst_n asserted in mid-cycle%s", l2_req_valid === 1'b1 ? " with an L2 request waiting" : ""));
      #(period_ns * (round < 2 ? 0.3 : 0.05 + 0.25 * round));
      rst_n = 1'b0;
      fork
        begin
          apb_access(1'b0, REG_CTRL, 32'h0, 4'h0, data, error);
          if (!error) fail("CTRL read cut by the core reset did not answer PSLVERR");
          else pass();
          repeat (3) @(posedge pclk);
          apb_access(1'b0, REG_CTRL, 32'h0, 4'h0, data, error);
          if (!error || u_apb.last_wait_states != 0)
            fail($sformatf("CTRL read during core reset: pslverr %0d after %0d wait states", error,
                           u_apb.last_wait_states));
          else
            pass();
          apb_access(1'b1, REG_CTRL, 32'h0, 4'hf, data, error);
          if (!error) fail("CTRL write during core reset did not answer PSLVERR");
          apb_access(1'b0, REG_ID, 32'h0, 4'h0, data, error);
          if (error || (data != ID_A0 && data != ID_B0)) fail("ID read during core reset failed");
          else pass();
        end
        begin
          repeat (90) @(posedge clk);
        end
      join
      u_l2.latency = 40;
      u_l2.ready_percent = 100;
      fill_ready_hold_low = 1'b0;

      // Release
      #(period_ns * 0.41);
      rst_n = 1'b1;
      note("rst_n released");
      release_cycle = cycle;
      issue(0, reset_page, 1'b0, tag);
      rise = 0;
      while (lookup0_req_ready !== 1'b1 && rise < 40) begin
        tick();
        rise++;
      end
      if (cycle - release_cycle > READY_AFTER_RESET)
        fail($sformatf("ready rose %0d cycles after the core reset release", cycle - release_cycle));
      else
        pass();
      wait_answer(tag, 1000);
      if (rob[tag].first_hs_cycle > release_cycle + READY_AFTER_RESET + 1 || !rob[tag].hit)
        fail($sformatf("lookup offered at the release: accepted %0d cycles after it, hit %0d",
                       rob[tag].first_hs_cycle - release_cycle, rob[tag].hit));
      else
        pass();
      if (rob[tag].done_cycle < release_cycle + L2_QUIET_CYCLES)
        fail("walk after the core reset ended inside the quiet window");

      // Allow retries only in the first round, because the invalidation held across that reset sweeps
      // the walk cache.
      if (round != 0 && rob[tag].retries != 0)
        fail($sformatf("lookup taken in the first cycle after the core reset answered retry %0d times",
                       rob[tag].retries));
      if (round == 0) begin
        while (inv_done == done && cycle < release_cycle + 2000) tick();
        if (inv_done == done) fail("invalidation held across the core reset was never acknowledged");
        else pass();
      end
      switch_to(domain);
      apb_read(REG_CTRL, data);
      if (data != 32'h3) fail($sformatf("CTRL reads %h after the core reset, expected reset value 3", data));
      else pass();

      // Traffic after the reset
      note("traffic after the core reset");
      for (int k = 0; k < 300; k++) begin
        for (int p = 0; p < 2; p++) begin
          if (port_queue[p].size() < 2 && rob_can_alloc()) begin
            if ($urandom_range(9) == 0) begin
              bit [47:0] va;
              va = make_va(27'h0009100 + 512 * round + k, k % 128, k % 4);
              void'(map_va(domain, va, PERM_RW_CLEAN));
              offer(p, va, p == 1);
            end else begin
              offer(p, hot[$urandom_range(7)]);
            end
          end
        end
        tick();
      end
      settle();
      apb_write(REG_CTRL, 32'h2);
    end
    apb_write(REG_CTRL, 32'h3);

    // Reset with the head unnamed
    // The ROB restarts at tag 0 and sends no commit, as a core does after its reset.
    begin
      bit [47:0] occupiers [$];
      bit [47:0] p0;
      note("core reset, then walks from tag 0 before any commit names the head");
      p0 = make_va(27'h0000a20, 7'h7f, 3);
      void'(map_va(reset_domain, p0, 8'h1f));
      for (int i = 0; i < 30; i++) begin
        occupiers.push_back(make_va(27'h0000a21, 7'(i), 2'(i)));
        void'(map_va(reset_domain, occupiers[i], 8'h1f));
      end
      settle();
      #(period_ns * 0.3);
      rst_n = 1'b0;
      repeat (20) @(posedge clk);
      head_announced = 1'b1;
      #(period_ns * 0.41);
      rst_n = 1'b1;
      tick(10);
      case_reset_head(occupiers, p0);
    end
  endtask

  // APB reset
  task automatic test_reset_apb();
    domain_t domain;
    bit [47:0] hot [$];
    bit [47:0] region_pages [$];
    bit [31:0] data;
    bit error;
    bit [8:0] tag;
    bit [36:0] top_pte;
    longint mark;
    int base;
    watchdog_cycles = 20000;
    domain = new_domain(16'h0091, 16'h0009, 1'b0);
    switch_to(domain);
    u_l2.ready_percent = 75;
    u_l2.jitter = 10;
    fill_ready_percent = 60;
    for (int i = 0; i < 8; i++) begin
      hot.push_back(make_va(27'h0000900, i, i % 4));
      void'(map_va(domain, hot[i], PERM_ALL));
    end
    warm(hot);

    // Registers before the reset
    apb_write(REG_CTRL, 32'h2);
    settle(16);
    apb_write(REG_LOOKUPS, 32'h0);
    base = u_sb.handshakes;

    // APB reset in traffic
    note("presetn asserted during traffic and an APB access");
    fork
      begin
        for (int k = 0; k < 500; k++) begin
          for (int p = 0; p < 2; p++) begin
            if (port_queue[p].size() < 2 && rob_can_alloc()) begin
              if (k % 40 == 0) begin
                bit [47:0] va;
                va = make_va(27'h000a000, 7'h10 + k / 40, (k / 40) % 4);
                void'(map_va(domain, va, PERM_ALL));
                region_pages.push_back(va);
                offer(p, va);
              end else begin
                offer(p, hot[$urandom_range(7)]);
              end
            end
          end
          tick();
        end
      end
      begin
        @(posedge pclk);
        fork
          apb_access(1'b0, REG_STATUS, 32'h0, 4'h0, data, error);
          begin
            @(posedge pclk);
            #2.2;
            presetn = 1'b0;
          end
        join_any
        repeat (6) @(posedge pclk);
        #3.3;
        note("an APB access begun while presetn is low");
        fork
          begin
            apb_access(1'b0, REG_CTRL, 32'h0, 4'h0, data, error);
            if (error || data != 32'h2) fail($sformatf("CTRL access begun in APB reset read %h, error %0d", data, error));
            else pass();
          end
          begin
            repeat (4) @(posedge pclk);
            #1.7;
            presetn = 1'b1;
          end
        join
        note("an APB access in the first cycle after presetn ends");
        apb_access(1'b0, REG_CTRL, 32'h0, 4'h0, data, error);
        if (error || data != 32'h2) fail($sformatf("CTRL reads %h after the APB reset, expected 2", data));
        else pass();
      end
    join
    settle();

    // Walk cache still disabled
    top_pte = find_pte(domain.guest_root, region_pages[0], 3) >> 3;
    mark = last_read.exists(top_pte) ? last_read[top_pte] : 0;
    begin
      bit [47:0] va;
      va = make_va(27'h000a000, 7'h70, 1);
      void'(map_va(domain, va, PERM_ALL));
      lookup_wait(0, va, 1'b0, tag);
    end
    if (!last_read.exists(top_pte) || last_read[top_pte] <= mark)
      fail("walk skipped its upper levels although CTRL disabled the walk cache before the APB reset");
    else
      pass();

    // Counter through the reset
    settle(16);
    apb_read(REG_LOOKUPS, data);
    if (data != u_sb.handshakes - base)
      fail($sformatf("lookups counter %0d after the APB reset, bench counted %0d", data, u_sb.handshakes - base));
    else
      pass();
    apb_write(REG_CTRL, 32'h3);
    settle();
  endtask

  // Invalidation erratum
  // Each case below stages the stale translation in A0 at full size, and B0 must stage nothing old. The walks of
  // the other pages then check the DR-13 half of the B0 flag in both revisions.
  task automatic test_erratum_a0();
    domain_t domain;
    bit [47:0] stream [2][$];
    watchdog_cycles = 40000;
    domain = new_domain(16'h00a1, 16'h0005, 1'b0);
    switch_to(domain);

    // Hits for bank 1 on port 0, and for banks 2 and 3 on port 1
    for (int i = 0; i < 16; i++) begin
      stream[0].push_back(make_va(27'h0000a00, 7'h40 + i, 1));
      stream[1].push_back(make_va(27'h0000a01, 7'h40 + i, 2 + i % 2));
      void'(map_va(domain, stream[0][i], PERM_ALL));
      void'(map_va(domain, stream[1][i], PERM_ALL));
    end

    note("model case murphi_erratum_a0: P's walk waits behind F's fill when an invalidation of P arrives");
    case_waiting_walk(domain, stream, 27'h000b000, 1'b1, ERRATUM_INV_OFFSET);
    note("model case murphi_b0_armed_write: P's walk hands off as the invalidation arrives and is loaded beside bank 0");
    case_waiting_walk(domain, stream, 27'h000b010, 1'b0, ERRATUM_INV_OFFSET - 1);

    // Walks of other pages of the VM
    // Each walk finishes while an invalidation of another page of its VM is active, with hits on both ports, so
    // that its response waits for a bubble.
    for (int k = 0; k < 4; k++) begin
      bit [47:0] va;
      bit [39:0] leaf;
      bit [8:0] tag;
      longint leaf_cycle;
      note("a walk of another page of the VM finishes while an invalidation is active, as in model case murphi_dr13_same_vmid_walk");
      va = make_va(27'h000b100 + k, 7'h10 + k, k);
      leaf = map_va(domain, va, PERM_ALL);
      warm(stream[0]);
      warm(stream[1]);
      issue(k % 2, va, 1'b0, tag);
      wait_handshake(tag);
      while (!last_read.exists(leaf[39:3]) || last_read[leaf[39:3]] <= rob[tag].hs_cycle) tick();
      leaf_cycle = leaf_response_cycle(leaf, rob[tag].hs_cycle);
      invalidate(k == 3 ? INV_VPN : INV_ASID_VPN, 36'h0_0000_6666 + k, domain.asid, domain.vmid);
      while (pending(tag, rob[tag].seq)) begin
        for (int p = 0; p < 2; p++) begin
          if (cycle > leaf_cycle - 12 && port_queue[p].size() < 3 && rob_can_alloc())
            offer(p, stream[p][$urandom_range(15)]);
        end
        tick();
      end
      while (inv_busy) tick();
      if (!(leaf_cycle > inv_start_cycle + 2 && leaf_cycle < inv_ack_cycle))
        fail($sformatf("setup: the walk of va %h finished in cycle %0d, outside the invalidation of cycles %0d to %0d",
                       va, leaf_cycle, inv_start_cycle, inv_ack_cycle));
      if (rob[tag].retries != 0 || !rob[tag].hit)
        fail($sformatf("the walk of va %h, finished during an invalidation of another page of its VM, answered %s",
                       va, rob[tag].retries != 0 ? "retry" : "fault"));
      else
        pass();
      lookup_wait(1 - k % 2, va, 1'b0, tag);
      expect_fast_hit(tag, "its walk finished during an invalidation of another page and was staged");
      if (!revision_b0) firmware_flush();
      settle(16);
    end

    case_head_progress(domain);
    case_erratum_promoted(domain);
  endtask

  // Walk waiting in the fill buffer when an invalidation becomes active
  // P is in row 0 of bank 0, which gets no lookups, so the sweep reads P's row in the first active cycle. Port 0
  // streams hits to bank 1 and port 1 to banks 2 and 3, so that P's response waits for a bubble on port 1. With
  // behind set, F's walk in bank 1 hands off first and its fill waits for the hits to bank 1, so P's write waits
  // behind it. The kind-4 invalidation of P reaches the pins inv_offset cycles after P's leaf response. A0 writes
  // P unmatched after the sweep has read its row: the old translation is staged after inv_ack, P's response and a
  // later lookup hit it, and committing P promotes it to the L2 TLB. The firmware sequence then removes it from
  // staging and from the L1 TLBs and the L2 TLB. B0 flags P and F in the first active cycle, so P answers retry and
  // nothing old is staged or promoted.
  task automatic case_waiting_walk(input domain_t domain, input bit [47:0] stream [2][$], input bit [26:0] region,
                                   input bit behind, input int inv_offset);
    bit [47:0] warmers [$];
    bit [47:0] page_p;
    bit [47:0] page_f;
    bit [39:0] leaf_p;
    bit [39:0] leaf_f;
    bit [27:0] old_ppn;
    bit [27:0] new_ppn;
    bit [8:0] tag_f;
    bit [8:0] tag_p;
    bit [8:0] probe;
    longint leaf_cycle_f;
    longint leaf_cycle_p;
    longint start;
    int fills_p;

    // Put the level-1 pointers of P's and F's regions in the walk cache, so that each walk reads only its leaf
    page_p = make_va(region, 7'h00, 0);
    page_f = make_va(region + 27'h2, 7'h20, 1);
    warmers.push_back(make_va(region, 7'h11, 2));
    warmers.push_back(make_va(region + 27'h2, 7'h11, 3));
    foreach (warmers[i]) void'(map_va(domain, warmers[i], PERM_ALL));
    leaf_p = map_va(domain, page_p, PERM_ALL);
    leaf_f = map_va(domain, page_f, PERM_ALL);
    old_ppn = translate(page_p, domain, 1'b0, cycle).ppn;
    warm(stream[0]);
    warm(stream[1]);
    warm(warmers);
    fills_p = u_sb.fill_count(page_p, domain);

    // Walk F, then P, and hold both uncommitted
    auto_commit = 1'b1;
    commit_hold = 1'b1;
    if (behind) begin
      issue(1, page_f, 1'b0, tag_f);
      commit_hold_tag = tag_f;
      wait_handshake(tag_f);
      issue(1, page_p, 1'b0, tag_p, 0, rob[tag_f].hs_cycle + ERRATUM_WALK_GAP);
    end else begin
      issue(1, page_p, 1'b0, tag_p);
      commit_hold_tag = tag_p;
    end
    wait_handshake(tag_p);
    leaf_cycle_f = 0;
    leaf_cycle_p = 0;
    while (leaf_cycle_p == 0 && cycle < rob[tag_p].hs_cycle + 500) begin
      tick();
      if (behind && leaf_cycle_f == 0) leaf_cycle_f = leaf_response_cycle(leaf_f, rob[tag_f].hs_cycle);
      leaf_cycle_p = leaf_response_cycle(leaf_p, rob[tag_p].hs_cycle);
    end
    if (!behind) leaf_cycle_f = leaf_cycle_p;
    if (leaf_cycle_p == 0 || (behind && (leaf_cycle_f == 0 || leaf_cycle_p <= leaf_cycle_f || leaf_cycle_p > leaf_cycle_f + 4)))
      fail($sformatf("setup: F's leaf response in cycle %0d and P's in cycle %0d, not 1 to 4 cycles after it",
                     leaf_cycle_f, leaf_cycle_p));

    // Stream hits from before the hand-offs, and invalidate P
    while (cycle < leaf_cycle_p + inv_offset) begin
      for (int p = 0; p < 2; p++) begin
        if (cycle > leaf_cycle_f - 12 && port_queue[p].size() < 3 && rob_can_alloc())
          offer(p, stream[p][$urandom_range(15)]);
      end
      tick();
    end
    new_ppn = remap(domain, page_p, PERM_ALL);
    invalidate(INV_ASID_VPN, page_p[47:12], domain.asid, domain.vmid);
    for (int k = 0; k < 40; k++) begin
      for (int p = 0; p < 2; p++) begin
        if (port_queue[p].size() < 3 && rob_can_alloc()) offer(p, stream[p][$urandom_range(15)]);
      end
      tick();
    end
    while (inv_busy) tick();
    note($sformatf("leaf response of P in cycle %0d, invalidation of P from cycle %0d to inv_ack in cycle %0d",
                   leaf_cycle_p, inv_start_cycle, inv_ack_cycle));
    wait_answer(tag_p);

    // Look up P after inv_ack
    lookup_wait(0, page_p, 1'b0, probe);
    if (!revision_b0) begin
      if (!(rob[tag_p].hit && rob[tag_p].retries == 0 && rob[tag_p].pa[39:12] == old_ppn))
        fail("A0: P's walk, waiting in the fill buffer when the invalidation began, did not answer hit on its old frame");
      else
        pass();
      if (!(fast_hit(probe) && rob[probe].pa[39:12] == old_ppn))
        fail($sformatf("A0: the lookup of P after inv_ack did not hit the stale translation (ppn %h) from staging",
                       old_ppn));
      else
        pass();
      if (u_sb.tlb_entry(0, page_p, domain.asid, domain.vmid) != old_ppn)
        fail("A0: the L1 TLB did not install the stale translation after applying the broadcast");
      else
        pass();
      rob[probe].ad_exempt = 1'b1;
    end else begin
      if (rob[tag_p].retries == 0)
        fail("B0: P's walk, flagged while its response waited for a bubble, did not answer retry");
      else
        pass();
      if (rob[probe].hit && rob[probe].pa[39:12] == old_ppn)
        fail("B0: the lookup of P after inv_ack hit the old translation");
      else
        pass();
    end

    // Commit P's walk
    commit_hold_tag = tag_p + 9'd1;
    start = cycle;
    while (u_sb.fill_count(page_p, domain) == fills_p && cycle < start + 200) tick();
    tick(20);
    if (!revision_b0) begin
      if (u_sb.tlb_entry(2, page_p, domain.asid, domain.vmid) != old_ppn)
        fail("A0: committing P's walk did not promote the stale translation to the L2 TLB after inv_ack");
      else
        pass();
      note("A0: the stale translation of P was staged after inv_ack, hit, and promoted to the L2 TLB");

      // Firmware workaround
      // Look P up while the flush crosses, so that a stale hit can reach the L1 TLB after the broadcast.
      fork
        begin
          for (int k = 0; k < 6; k++) begin
            bit [8:0] tag;
            issue(0, page_p, 1'b0, tag);
            wait_answer(tag);
            if (rob[tag].hit && rob[tag].pa[39:12] == old_ppn) rob[tag].ad_exempt = 1'b1;
          end
        end
        firmware_flush();
      join
      for (int p = 0; p < 3; p++) begin
        if (u_sb.tlb_entry(p, page_p, domain.asid, domain.vmid) == old_ppn)
          fail($sformatf("A0: the %s still holds the stale translation of P after the firmware sequence",
                         p < 2 ? $sformatf("L1 TLB of port %0d", p) : "L2 TLB"));
        else
          pass();
      end
    end else begin
      if (u_sb.tlb_entry(2, page_p, domain.asid, domain.vmid) == old_ppn)
        fail("B0: committing P's walk promoted the old translation to the L2 TLB");
      else
        pass();
    end

    // Look up P again and commit
    commit_hold = 1'b0;
    lookup_wait(1, page_p, 1'b0, probe);
    if (rob[probe].hit && rob[probe].pa[39:12] == old_ppn) fail("the lookup of P hit the old translation at the end");
    else if (!(rob[probe].hit && rob[probe].pa[39:12] == new_ppn)) fail("the lookup of P did not translate to its new frame");
    else pass();
    settle(16);
    for (int p = 0; p < 3; p++) begin
      if (u_sb.tlb_entry(p, page_p, domain.asid, domain.vmid) == old_ppn)
        fail($sformatf("the %s holds the old translation of P at the end", p < 2 ? "L1 TLB" : "L2 TLB"));
      else
        pass();
    end
    if (u_sb.tlb_entry(2, page_p, domain.asid, domain.vmid) != new_ppn)
      fail("the commit of P's last lookup did not promote its new translation");
    else
      pass();
  endtask

  // ROB head under back-to-back invalidations
  // Other cores invalidate other pages of the head's VM one after another, and hits to all four banks keep the
  // head's port busy, so that its walk's response waits for a bubble. The head's miss must be answered while the
  // invalidations still run, because a walk that finishes during an invalidation that does not match it is
  // staged. Younger hits are squashed now and then, so that the ROB does not fill behind the head.
  task automatic case_head_progress(input domain_t domain);
    bit [47:0] stream [$];
    bit [47:0] va;
    bit [8:0] tag;
    int done;
    note("the ROB head's miss completes under back-to-back invalidations of other pages of its VM, design review DR-13");
    for (int i = 0; i < 16; i++) begin
      stream.push_back(make_va(27'h0000a40, 7'(i), 2'(i)));
      void'(map_va(domain, stream[i], PERM_ALL));
    end
    warm(stream);
    va = make_va(27'h000b180, 7'h21, 2);
    void'(map_va(domain, va, PERM_ALL));
    done = inv_done;
    for (int k = 0; k < 8; k++) invalidate(k % 2 ? INV_VPN : INV_ASID_VPN, 36'h0_0000_7700 + k, domain.asid, domain.vmid);
    while (!inv_busy) tick();
    tick(20);
    issue(0, va, 1'b0, tag);
    if (tag != rob_head) fail("setup: the lookup is not the ROB head");
    while (pending(tag, rob[tag].seq) && inv_done - done < 8) begin
      if (port_queue[0].size() < 2 && rob_can_alloc()) offer(0, stream[$urandom_range(stream.size() - 1)]);
      if (rob_count() > 100 && !cmd_squash && !squash_on_pins) rob_squash(tag + 9'd1);
      tick();
    end
    wait_answer(tag);
    if (!rob[tag].hit)
      fail($sformatf("the ROB head's walk of va %h was not answered hit under back-to-back invalidations", va));
    else if (rob[tag].done_cycle >= inv_ack_cycle && inv_done - done >= 8)
      fail($sformatf("the ROB head's walk of va %h was answered only after every invalidation ended, after %0d retries",
                     va, rob[tag].retries));
    else
      pass();
    note($sformatf("the head answered hit after %0d retries, with %0d of 8 invalidations acknowledged", rob[tag].retries,
                   inv_done - done));
    while (inv_done - done < 8) tick();
    if (!revision_b0) firmware_flush();
    settle(16);
  endtask

  // Two-stage walks
  task automatic test_two_stage();
    domain_t guest;
    domain_t native;
    bit [47:0] pages [$];
    bit [47:0] faults [$];
    bit [47:0] native_pages [$];
    bit [8:0] tag;
    bit [8:0] tags [$];
    bit [39:0] leaf;
    bit [27:0] gppn;
    bit [36:0] top_pte;
    longint mark;
    watchdog_cycles = 60000;
    u_l2.latency = 12;
    guest = new_domain(16'h00b1, 16'h000b, 1'b1);
    native = new_domain(16'h00b2, 16'h000c, 1'b0);
    switch_to(guest);
    u_l2.jitter = 6;
    fill_ready_percent = 80;

    // Guest 4 KiB pages
    note("two-stage walks of 4 KiB pages and superpages");
    for (int i = 0; i < 6; i++) begin
      pages.push_back(make_va(27'h000c000 + i, 7'h10 + i, i % 4));
      void'(map_va(guest, pages[i], i % 2 ? PERM_RW_CLEAN : PERM_RX_ACCESSED));
    end

    // 2 MiB superpages
    pages.push_back(make_va(27'h000c100, 7'h22, 2));
    void'(map_va(guest, pages[6], PERM_ALL, 1));
    pages.push_back(make_va(27'h000c100, 7'h23, 3));
    gppn = 28'h0c0_0000;
    void'(map_page(guest.host_root, {8'd0, gppn, 12'd0}, 1, host_of_guest(gppn), 8'h43));
    void'(map_guest_page(guest.guest_root, guest.host_root, make_va(27'h000c200, 7'h01, 1), 0, gppn | 28'h5, PERM_ALL));
    pages.push_back(make_va(27'h000c200, 7'h01, 1));

    // 1 GiB superpages
    pages.push_back(make_va(27'h0200000, 7'h31, 1));
    void'(map_va(guest, pages[9], PERM_ALL, 2));
    gppn = 28'h100_0000;
    void'(map_page(guest.host_root, {8'd0, gppn, 12'd0}, 2, host_of_guest(gppn), 8'hdb));
    pages.push_back(make_va(27'h000c300, 7'h02, 2));
    void'(map_guest_page(guest.guest_root, guest.host_root, pages[10], 0, gppn | 28'h123, PERM_ALL));
    foreach (pages[i]) offer(i % 2, pages[i], i == 1);
    settle();
    foreach (pages[i]) begin
      if (i == 7) continue;
      lookup_wait(i % 2, pages[i], 1'b0, tag);
      if (!rob[tag].hit) fail($sformatf("two-stage va %h did not translate", pages[i]));
      else pass();
    end
    settle();

    // Two-stage faults
    note("two-stage faults");
    faults.push_back(make_va(27'h000d000, 7'h01, 0));
    faults.push_back(make_va(27'h000d001, 7'h02, 1));
    void'(map_va(guest, faults[1], PERM_ALL));
    mem_init(find_guest_pte(guest.guest_root, faults[1], 1), pointer_pte(28'h0fe_0000));
    faults.push_back(make_va(27'h000d002, 7'h03, 2));
    void'(map_guest_page(guest.guest_root, guest.host_root, faults[2], 0, 28'h0ff_0000, PERM_ALL));
    faults.push_back(make_va(27'h000d003, 7'h04, 3));
    void'(map_va(guest, faults[3], 8'h45));
    faults.push_back(make_va(27'h000d004, 7'h05, 0));
    leaf = map_va(guest, faults[4], PERM_ALL);
    pt_error[leaf[39:3]] = 1'b1;
    foreach (faults[i]) offer(i % 2, faults[i]);
    settle();
    for (int i = 0; i < 5; i++) begin
      lookup_wait(i % 2, faults[i], 1'b0, tag);
      if (!rob[tag].fault) fail($sformatf("two-stage va %h expected to fault", faults[i]));
      else pass();
    end
    settle();

    // Switch against walks
    note("domain switch against two-stage walks in flight");
    tags.delete();
    for (int i = 0; i < 4; i++) begin
      bit [47:0] va;
      va = make_va(27'h000e000 + i, 7'h30 + i, i);
      void'(map_va(guest, va, PERM_ALL));
      issue(i % 2, va, 1'b0, tag);
      tags.push_back(tag);
    end
    tick(80);
    for (int i = 0; i < 4; i++) begin
      native_pages.push_back(make_va(27'h000c000 + i, 7'h10 + i, i % 4));
      void'(map_va(native, native_pages[i], PERM_ALL));
    end
    switch_to(native);
    wait_all_answered();
    foreach (tags[i]) begin
      if (rob[tags[i]].state inside {I_DONE, I_COMMITTED} && rob[tags[i]].hit)
        fail($sformatf("walk of va %h in flight at a domain switch answered hit", rob[tags[i]].va));
      else
        pass();
    end
    foreach (native_pages[i]) offer(i % 2, native_pages[i]);
    settle();

    // Back to the guest
    note("switch back: the guest's pages walk again");
    switch_to(guest);
    for (int i = 0; i < 4; i++) begin
      lookup_wait(i % 2, pages[i], 1'b0, tag);
      expect_walked(tag, "every staged entry was cleared by the switches");
    end
    settle();

    // Switch against fills
    note("domain switches around walk ends");
    for (int d = -2; d <= 6; d++) begin
      bit [47:0] va;
      longint handshake;
      longint leaf_cycle;
      va = make_va(27'h000e100 + d + 2, 7'h40 + d + 2, (d + 2) % 4);
      leaf = map_va(guest, va, PERM_ALL);
      issue(0, va, 1'b0, tag);
      wait_handshake(tag);
      handshake = rob[tag].hs_cycle;
      leaf_cycle = 0;
      while (leaf_cycle == 0 && cycle < handshake + 3000) begin
        tick();
        leaf_cycle = leaf_response_cycle(leaf, handshake);
      end
      while (cycle < leaf_cycle + d - 1) tick();
      rob_switch(guest);
      wait_all_answered();
      settle(16);
    end

    // Flushes
    note("flush of staging and of the walk cache");
    foreach (pages[i]) offer(i % 2, pages[i]);
    settle();
    flush_staging(1'b0);
    lookup_wait(0, pages[0], 1'b0, tag);
    expect_walked(tag, "FLUSH bit 0 cleared staging");
    settle();
    top_pte = find_guest_pte(guest.guest_root, pages[2], 3) >> 3;
    flush_staging(1'b1);
    mark = last_read.exists(top_pte) ? last_read[top_pte] : 0;
    lookup_wait(1, pages[2], 1'b0, tag);
    if (!last_read.exists(top_pte) || last_read[top_pte] <= mark)
      fail("walk after FLUSH bit 1 did not read the guest root table");
    else
      pass();
    settle();

    // Single-stage superpages
    note("single-stage superpages");
    switch_to(native);
    native_pages.delete();
    for (int level = 1; level <= 3; level++) begin
      bit [26:0] region;
      region = (level == 1) ? 27'h000f100 : (level == 2) ? 27'h0100000 : 27'h0400000;
      native_pages.push_back(make_va(region, 7'h11, 1));
      native_pages.push_back(make_va(region + ((level == 1) ? 27'h0 : 27'h3), 7'h6d, 2));
      void'(map_va(native, native_pages[2 * level - 2], level == 2 ? PERM_RX_ACCESSED : PERM_ALL, level));
    end
    foreach (native_pages[i]) offer(i % 2, native_pages[i], i == 0);
    settle();
    foreach (native_pages[i]) begin
      lookup_wait(i % 2, native_pages[i], 1'b0, tag);
      if (!rob[tag].hit) fail($sformatf("superpage va %h did not translate", native_pages[i]));
      else pass();
    end
    settle();
    u_l2.latency = 40;
  endtask

  // Registers
  task automatic test_apb();
    domain_t domain;
    bit [47:0] hot [$];
    bit [47:0] region [$];
    bit [31:0] data;
    bit [31:0] counts [10];
    bit [8:0] tag;
    bit [36:0] top_pte;
    longint mark;
    int base_handshakes;
    int base_fast_hits;
    int base_retries;
    int base_faults;
    int base_fills;
    int base_walked;
    int base_switches;
    int base_invalidations;
    bit [11:0] unmapped [10];
    watchdog_cycles = 30000;
    domain = new_domain(16'h00c1, 16'h000d, 1'b0);
    switch_to(domain);

    // Identity and reset values
    note("identity and reset values");
    apb_read(REG_ID, data);
    if (u_apb.last_wait_states != 0) fail("ID read with wait states");
    apb_read(REG_CTRL, data);
    if (data != 32'h3) fail($sformatf("CTRL resets to %h, expected 3", data));
    apb_read(REG_FLUSH, data);
    if (data != 32'h0) fail($sformatf("FLUSH reads %h", data));
    apb_read(REG_STATUS, data);
    if (data != 32'h0) fail($sformatf("STATUS reads %h while idle", data));
    apb_read(REG_CONFIG, data);
    if (data != walk_slots) fail($sformatf("CONFIG reads %h", data));
    apb_write(REG_ID, 32'hffff_ffff);
    apb_write(REG_CONFIG, 32'hffff_ffff);
    apb_write(REG_STATUS, 32'hffff_ffff);
    apb_read(REG_ID, data);
    if (data != (revision_b0 ? ID_B0 : ID_A0)) fail("ID changed by a write");
    apb_read(REG_CONFIG, data);
    if (data != walk_slots) fail("CONFIG changed by a write");

    // CTRL and strobes
    note("CTRL writes and strobes");
    apb_write(REG_CTRL, 32'h0);
    apb_read(REG_CTRL, data);
    if (data != 32'h0) fail($sformatf("CTRL reads %h after writing 0", data));
    apb_write(REG_CTRL, 32'h3, 4'he);
    apb_read(REG_CTRL, data);
    if (data != 32'h0) fail("a CTRL write with pstrb[0] low took effect");
    apb_write(REG_CTRL, 32'hffff_ffff, 4'h1);
    apb_read(REG_CTRL, data);
    if (data != 32'h3) fail($sformatf("CTRL reads %h after writing all ones, expected 3", data));
    else pass();

    // Unmapped addresses
    note("unmapped offsets");
    unmapped = '{12'h014, 12'h018, 12'h01c, 12'h048, 12'h04c, 12'h100, 12'h7fc, 12'hffc, 12'h002, 12'h021};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      if (u_apb.last_wait_states != 0) fail($sformatf("unmapped read of %h took wait states", unmapped[i]));
      apb_write(unmapped[i], 32'h1234_5678, 4'hf, 1'b1);
    end

    // Clear counters
    note("counters clear and count");
    for (int i = 0; i < 10; i++) begin
      apb_write(REG_LOOKUPS + 4 * i, 32'hdead_beef);
      apb_read(REG_LOOKUPS + 4 * i, data);
      if (data != 0) fail($sformatf("counter %h reads %h after a clear", REG_LOOKUPS + 4 * i, data));
    end
    base_handshakes = u_sb.handshakes;
    base_fast_hits = u_sb.fast_hits;
    base_retries = u_sb.retries;
    base_faults = u_sb.faults;
    base_fills = u_sb.fills;
    base_walked = u_sb.walked_hits;
    base_switches = u_rob.switches;
    base_invalidations = inv_begun;

    // Counted traffic
    for (int i = 0; i < 12; i++) begin
      hot.push_back(make_va(27'h0000c00, i, i % 4));
      void'(map_va(domain, hot[i], i < 8 ? PERM_ALL : PERM_RW_CLEAN));
    end
    warm(hot);
    for (int k = 0; k < 200; k++) begin
      for (int p = 0; p < 2; p++) begin
        if (port_queue[p].size() < 2 && rob_can_alloc()) begin
          if (k % 50 == 7) offer(p, make_va(27'h000f000 + k, k % 128, p));
          else offer(p, hot[$urandom_range(11)], k % 13 == 0);
        end
      end
      tick();
    end
    settle();
    invalidate_wait(INV_ASID_VPN, 36'h0_0000_4444, domain.asid, domain.vmid, 1'b0);
    switch_to(domain);
    issue(0, make_va(27'h000f800, 1, 1), 1'b0, tag, 0, 0);
    wait_handshake(tag);
    rob_squash(tag);
    tick(6);
    settle();
    for (int i = 0; i < 10; i++) apb_read(REG_LOOKUPS + 4 * i, counts[i]);
    if (counts[0] != u_sb.handshakes - base_handshakes)
      fail($sformatf("lookups counter %0d, bench counted %0d", counts[0], u_sb.handshakes - base_handshakes));
    else pass();
    if (counts[1] != u_sb.fast_hits - base_fast_hits)
      fail($sformatf("hits counter %0d, bench counted %0d", counts[1], u_sb.fast_hits - base_fast_hits));
    else pass();
    if (counts[3] != u_sb.retries - base_retries)
      fail($sformatf("retries counter %0d, bench counted %0d", counts[3], u_sb.retries - base_retries));
    else pass();
    if (counts[4] != u_sb.faults - base_faults)
      fail($sformatf("faults counter %0d, bench counted %0d", counts[4], u_sb.faults - base_faults));
    else pass();
    if (counts[6] != u_sb.fills - base_fills)
      fail($sformatf("promotions counter %0d, bench counted %0d", counts[6], u_sb.fills - base_fills));
    else pass();
    if (counts[7] != inv_begun - base_invalidations)
      fail($sformatf("invalidations counter %0d, bench counted %0d", counts[7], inv_begun - base_invalidations));
    else pass();
    if (counts[8] != u_rob.switches - base_switches)
      fail($sformatf("switches counter %0d, bench counted %0d", counts[8], u_rob.switches - base_switches));
    else pass();
    if (counts[2] < counts[5] || counts[5] < u_sb.walked_hits - base_walked)
      fail($sformatf("walks started %0d, finished %0d, answered hit %0d", counts[2], counts[5],
                     u_sb.walked_hits - base_walked));
    else pass();
    if (counts[9] == 0) fail("squash drops counter did not count the squash of a walking lookup");
    else pass();

    // Counters disabled
    note("counters hold while disabled");
    apb_write(REG_CTRL, 32'h1);
    for (int i = 0; i < 40; i++) offer(i % 2, hot[i % 8]);
    settle();
    apb_read(REG_LOOKUPS, data);
    if (data != counts[0]) fail($sformatf("lookups counter moved to %0d while disabled", data));
    else pass();
    apb_write(REG_CTRL, 32'h3);

    // Walk-cache enable
    note("walk cache enable");
    for (int i = 0; i < 3; i++) begin
      region.push_back(make_va(27'h0010800, 7'h10 + i, i));
      void'(map_va(domain, region[i], PERM_ALL));
    end
    top_pte = find_pte(domain.guest_root, region[0], 3) >> 3;
    lookup_wait(0, region[0], 1'b0, tag);
    settle(16);
    mark = last_read[top_pte];
    lookup_wait(1, region[1], 1'b0, tag);
    if (last_read[top_pte] != mark) fail("walk after a committed walk in the same region read the root table");
    else pass();
    settle(16);
    apb_write(REG_CTRL, 32'h2);
    mark = last_read[top_pte];
    lookup_wait(0, region[2], 1'b0, tag);
    if (last_read[top_pte] == mark) fail("walk with the walk cache disabled skipped the root table");
    else pass();
    apb_write(REG_CTRL, 32'h3);
    settle(16);

    // STATUS while busy
    note("STATUS during walks and an invalidation");
    u_l2.latency = 100;
    for (int i = 0; i < 4; i++) offer(i % 2, make_va(27'h0011000 + i, i, i));
    tick(30);
    invalidate(INV_ASID_VPN, 36'h0_0000_5555, domain.asid, domain.vmid);
    tick(20);
    apb_read(REG_STATUS, data);
    if (data[15:8] == 0 || data[15:8] > walk_slots) fail($sformatf("STATUS busy slots %0d during walks", data[15:8]));
    else pass();
    if (!data[1]) fail("STATUS bit 1 clear during an invalidation");
    else pass();
    u_l2.latency = 40;
    settle();
    apb_read(REG_STATUS, data);
    if (data != 0) fail($sformatf("STATUS reads %h when idle", data));
  endtask

  // Model cases
  // Each task below replays one counterexample of the protocol models, kept in tests/cases under the name that
  // its progress line gives.

  // Accessed and dirty bits of a page's leaf PTE, as {D, A}
  function automatic bit [1:0] ad_bits(domain_t domain, bit [47:0] va);
    bit [63:0] word;
    word = mem_read(leaf_of(domain, va));
    return {word[PERM_D], word[PERM_A]};
  endfunction

  // Expect a number of L2 TLB fills of a page since a mark
  function automatic void expect_fills(bit [47:0] va, domain_t domain, int mark, int count, string what);
    if (u_sb.fill_count(va, domain) != mark + count)
      fail($sformatf("%s: va %h reached the L2 TLB %0d times, expected %0d", what, va,
                     u_sb.fill_count(va, domain) - mark, count));
    else
      pass();
  endfunction

  // Expect the accessed bit of a page
  function automatic void expect_accessed(domain_t domain, bit [47:0] va, bit value, string what);
    bit [1:0] bits;
    bits = ad_bits(domain, va);
    if (bits[0] != value)
      fail($sformatf("%s: accessed bit of va %h is %0d, expected %0d", what, va, bits[0], value));
    else
      pass();
  endfunction

  // Wait for a walk's leaf response
  task automatic wait_leaf(input bit [39:0] leaf, input longint after, output longint leaf_cycle);
    leaf_cycle = 0;
    while (leaf_cycle == 0 && cycle < after + 3000) begin
      tick();
      leaf_cycle = leaf_response_cycle(leaf, after);
    end
  endtask

  // murphi_case1_row_cleared
  // A younger load stages P0, and the older load X reads the row while B's fill of P1 overwrites it. X must
  // retry rather than hit or take ownership, walk again after B's squash, and only P0 may be promoted.
  task automatic case_row_cleared(input domain_t domain);
    int retried;
    retried = 0;
    note("model case murphi_case1_row_cleared: a fill overwrites the row between an older lookup's read and its result");
    for (int d = -4; d <= 4; d++) begin
      bit [47:0] p0;
      bit [47:0] p1;
      bit [8:0] tag_x;
      bit [8:0] tag_a;
      bit [8:0] tag_b;
      bit [39:0] leaf_b;
      longint leaf_cycle;
      int fills0;
      int fills1;
      p0 = make_va(27'h0002600 + 2 * (d + 4), 7'h01, 1);
      p1 = make_va(27'h0002601 + 2 * (d + 4), 7'h01, 1);
      void'(map_va(domain, p0, PERM_ALL));
      leaf_b = map_va(domain, p1, PERM_ALL);
      fills0 = u_sb.fill_count(p0, domain);
      fills1 = u_sb.fill_count(p1, domain);
      auto_commit = 1'b1;
      issue(0, p0, 1'b0, tag_x, 0, cycle + 100000);
      commit_hold = 1'b1;
      commit_hold_tag = tag_x;
      issue(1, p0, 1'b0, tag_a);
      wait_answer(tag_a);
      issue(1, p1, 1'b0, tag_b);
      wait_handshake(tag_b);
      wait_leaf(leaf_b, rob[tag_b].hs_cycle, leaf_cycle);
      while (cycle < leaf_cycle + d) tick();
      release_port(0);
      wait_answer(tag_b);
      wait_answer(tag_x);
      if (rob[tag_x].retries > 0) retried++;
      rob_squash(tag_b);
      tick(6);
      commit_hold = 1'b0;
      settle(16);
      expect_fills(p1, domain, fills1, 0, "the squashed wrong-path load's page");
      if (rob[tag_x].retries > 0) expect_fills(p0, domain, fills0, 1, "the retried older load's own walk");
      else if (u_sb.fill_count(p0, domain) > fills0 + 1) fail($sformatf("va %h promoted twice", p0));
    end
    note($sformatf("%0d of 9 older lookups met the overwrite in flight and answered retry", retried));
    if (retried == 0) fail("no older lookup met the overwrite of its row in flight");
  endtask

  // murphi_case2_own_link
  // The head H and the younger Y walk pages of one row. Y's fill lands first, and H commits before its own
  // fill, which waits for its bank. H's entry may only promote after its own fill, so P0 and never P1.
  task automatic case_own_link(input domain_t domain, input bit [47:0] stream [$]);
    note("model case murphi_case2_own_link: the head commits before its own fill while a younger fill of the row lands");
    for (int d = 0; d < 4; d++) begin
      bit [47:0] p0;
      bit [47:0] p1;
      bit [8:0] tag_h;
      bit [8:0] tag_y;
      bit [39:0] leaf_h;
      longint leaf_cycle;
      int fills0;
      int fills1;
      p0 = make_va(27'h0008600 + 2 * d, 7'h40 + d, 1);
      p1 = make_va(27'h0008601 + 2 * d, 7'h40 + d, 1);
      leaf_h = map_va(domain, p0, PERM_ALL);
      void'(map_va(domain, p1, PERM_ALL));
      fills0 = u_sb.fill_count(p0, domain);
      fills1 = u_sb.fill_count(p1, domain);
      auto_commit = 1'b1;
      issue(0, p0, 1'b0, tag_h, 0, cycle + 2 + 3 * d);
      issue(1, p1, 1'b0, tag_y);
      commit_hold = 1'b1;
      commit_hold_tag = tag_y;
      wait_handshake(tag_h);
      wait_leaf(leaf_h, rob[tag_h].hs_cycle, leaf_cycle);
      while (cycle < leaf_cycle + 30) begin
        if (cycle > leaf_cycle - 14 && port_queue[1].size() < 3 && rob_can_alloc()) offer(1, stream[$urandom_range(7)]);
        tick();
      end
      wait_answer(tag_h);
      wait_answer(tag_y);
      tick(150);
      expect_fills(p1, domain, fills1, 0, "the younger uncommitted load's page after the head's commit");
      expect_fills(p0, domain, fills0, 1, "the committed head's own page");
      rob_squash(tag_y);
      tick(6);
      commit_hold = 1'b0;
      settle(16);
      expect_fills(p1, domain, fills1, 0, "the squashed younger load's page");
    end
  endtask

  // murphi_case5_older_hit
  // Y stages P0 with a pending accessed write, and the older X must walk and log its own write, which sets
  // accessed after Y's squash.
  task automatic case_older_hit(input domain_t domain);
    bit [47:0] p0;
    bit [8:0] tag_x;
    bit [8:0] tag_y;
    int fills0;
    note("model case murphi_case5_older_hit: an older load meets a younger load's pending entry");
    p0 = make_va(27'h0008700, 7'h48, 2);
    void'(map_va(domain, p0, PERM_RW_CLEAN | 8'h08));
    fills0 = u_sb.fill_count(p0, domain);
    auto_commit = 1'b0;
    issue(0, p0, 1'b0, tag_x, 0, cycle + 100000);
    issue(1, p0, 1'b0, tag_y);
    wait_answer(tag_y);
    release_port(0);
    wait_answer(tag_x);
    expect_walked(tag_x, "a younger owner's pending update turns the older hit into a miss");
    rob_squash(tag_y);
    tick(6);
    settle();
    expect_accessed(domain, p0, 1'b1, "the older load's own accessed write");
    expect_fills(p0, domain, fills0, 1, "the older load's own walk");
  endtask

  // murphi_dr1_squash_in_flight
  // The ROB head's miss allocates while its squash is still in the broadcast stages. The slot must drop
  // itself, and the tag reused for P1 must see P1 only.
  task automatic case_squash_in_flight(input domain_t domain);
    note("model case murphi_dr1_squash_in_flight: the head's miss allocates while its squash is in the broadcast stages");
    for (int d = 1; d <= 4; d++) begin
      bit [47:0] p0;
      bit [47:0] p1;
      bit [8:0] tag;
      bit [8:0] reuse;
      bit [36:0] addrs [$];
      bit [39:0] leaf;
      longint handshake;
      longint squash_cycle;
      int fills0;
      int fills1;
      p0 = make_va(27'h0001400 + 2 * d, 7'h50 + d, d % 4);
      p1 = make_va(27'h0001401 + 2 * d, 7'h58 + d, d % 4);
      leaf = map_va(domain, p0, 8'h1f);
      void'(map_va(domain, p1, 8'h1f));

      // Watch only the leaf, since the new walk reads the same upper tables
      addrs.delete();
      addrs.push_back(leaf[39:3]);
      fills0 = u_sb.fill_count(p0, domain);
      fills1 = u_sb.fill_count(p1, domain);
      settle(16);
      auto_commit = 1'b1;
      issue(0, p0, 1'b0, tag);
      if (tag != rob_head) fail("the miss of the squash case is not the ROB head");
      wait_handshake(tag);
      handshake = rob[tag].hs_cycle;
      while (cycle < handshake + d) tick();
      rob_squash(tag);
      tick(4);
      squash_cycle = rob[tag].squash_cycle;
      note($sformatf("squash at the pins %0d cycles after the handshake of the head %h", squash_cycle - handshake, tag));
      issue(1, p1, 1'b0, reuse);
      if (reuse != tag) fail($sformatf("the ROB did not reuse tag %h", tag));
      wait_answer(reuse);
      settle();
      expect_walk_stopped(addrs, squash_cycle, "squash of the head's miss");
      expect_accessed(domain, p0, 1'b0, "the squashed miss");
      expect_accessed(domain, p1, 1'b1, "the new lookup with the reused tag");
      expect_fills(p0, domain, fills0, 0, "the squashed miss");
      expect_fills(p1, domain, fills1, 1, "the new lookup with the reused tag");
    end
  endtask

  // murphi_dr2_row_overwrite
  // A stages P0 with a pending write, and wrong-path B overwrites the row with P1. One cycle commits A and
  // squashes B: A's write drains, nothing is promoted, and B's clean fill stays staged.
  task automatic case_row_overwrite(input domain_t domain);
    bit [47:0] p0;
    bit [47:0] p1;
    bit [8:0] tag_a;
    bit [8:0] tag_b;
    bit [8:0] probe;
    int fills0;
    int fills1;
    note("model case murphi_dr2_row_overwrite: a wrong-path fill overwrites an unpromoted row");
    p0 = make_va(27'h0002700, 7'h02, 2);
    p1 = make_va(27'h0002701, 7'h02, 2);
    void'(map_va(domain, p0, 8'h1f));
    void'(map_va(domain, p1, PERM_ALL));
    fills0 = u_sb.fill_count(p0, domain);
    fills1 = u_sb.fill_count(p1, domain);
    auto_commit = 1'b0;
    issue(0, p0, 1'b0, tag_a);
    wait_answer(tag_a);
    issue(1, p1, 1'b0, tag_b);
    wait_answer(tag_b);
    cmd_commit = 1'b1;
    cmd_commit_tag = tag_b;
    rob_squash(tag_b);
    tick(6);
    settle();
    expect_accessed(domain, p0, 1'b1, "the committed load whose row was overwritten");
    expect_fills(p0, domain, fills0, 0, "the unlinked committed load");
    expect_fills(p1, domain, fills1, 0, "the squashed wrong-path load");
    lookup_wait(0, p1, 1'b0, probe);
    expect_fast_hit(probe, "the squashed load's clean fill stays staged");
    settle(16);
  endtask

  // murphi_case3_ack_waits
  // A committed load's accessed write is still at the L2 when an invalidation of its page arrives, and
  // inv_ack must wait for its response.
  task automatic case_ack_waits(input domain_t domain);
    bit [47:0] p0;
    bit [8:0] tag;
    longint start;
    int waited;
    note("model case murphi_case3_ack_waits: inv_ack waits for a committed accessed write");
    p0 = make_va(27'h0006200, 7'h21, 1);
    void'(map_va(domain, p0, 8'h1f));
    auto_commit = 1'b1;
    lookup_wait(0, p0, 1'b0, tag);
    u_l2.latency = 200;
    start = cycle;
    while (l2_write_open.size() == 0 && cycle < start + 100) tick();
    if (l2_write_open.size() == 0) fail("the committed load's accessed write did not reach the L2");
    waited = u_sb.inv_writes_waited;
    invalidate_wait(INV_ASID_VPN, p0[47:12], domain.asid, domain.vmid);
    if (u_sb.inv_writes_waited == waited) fail("the invalidation began with no committed write in flight");
    else pass();
    expect_accessed(domain, p0, 1'b1, "the write that inv_ack waited for");
    u_l2.latency = 40;
    settle();
  endtask

  // murphi_inv_commit_in_flight
  // The commit of a load with a logged write and the invalidation of its page meet at the pins in one cycle.
  // The write is committed, so it must be sent and inv_ack must wait for its response.
  task automatic case_inv_commit_in_flight(input domain_t domain);
    note("model case murphi_inv_commit_in_flight: an invalidation meets a commit still in the broadcast stages");
    for (int d = 0; d < 2; d++) begin
      bit [47:0] p0;
      bit [8:0] tag;
      bit [63:0] word;
      longint acked;
      p0 = make_va(27'h0006300 + d, 7'h22 + d, d);
      void'(map_va(domain, p0, 8'h1f));
      auto_commit = 1'b0;
      issue(0, p0, 1'b0, tag);
      wait_answer(tag);
      u_l2.latency = 200;
      acked = inv_ack_cycle;
      cmd_commit = 1'b1;
      cmd_commit_tag = tag + 9'd1;
      if (d == 1) tick();
      invalidate(INV_ASID_VPN, p0[47:12], domain.asid, domain.vmid);
      while (inv_ack_cycle == acked) tick();
      note($sformatf("commit at the pins in cycle %0d, invalidation from cycle %0d", rob[tag].commit_cycle,
                     inv_start_cycle));
      expect_accessed(domain, p0, 1'b1, "the committed write at inv_ack");

      // Stop later checks from counting a lost write again
      word = mem_read(leaf_of(domain, p0));
      if (!word[PERM_A]) u_sb.exempt_va(p0);
      while (inv_busy) tick();
      if (!revision_b0) firmware_flush();
      auto_commit = 1'b1;
      u_l2.latency = 40;
      settle();
    end
  endtask

  // murphi_dr4_drain_word
  // A committed walk's walk-cache fill is on its way from the log when an invalidation of its 2 MiB region
  // arrives. After inv_ack the walk cache must hold nothing for the region.
  task automatic case_drain_word(input domain_t domain);
    note("model case murphi_dr4_drain_word: an invalidation of a region meets its walk-cache fill in the drain");
    for (int d = 0; d < 6; d++) begin
      bit [47:0] p0;
      bit [47:0] q;
      bit [8:0] tag;
      bit [36:0] root_pte;
      longint mark;
      p0 = make_va(27'h0006400 + 27'h40 * d, 7'h03, 3);
      q = make_va(27'h0006400 + 27'h40 * d, 7'h04, 0);
      void'(map_va(domain, p0, PERM_ALL));
      void'(map_va(domain, q, PERM_ALL));
      root_pte = find_pte(domain.guest_root, q, 3) >> 3;
      auto_commit = 1'b1;
      lookup_wait(0, p0, 1'b0, tag);
      tick(d);
      invalidate_wait(INV_VPN, p0[47:12], 16'h0, domain.vmid);
      mark = last_read.exists(root_pte) ? last_read[root_pte] : 0;
      lookup_wait(1, q, 1'b0, tag);
      if (!last_read.exists(root_pte) || last_read[root_pte] <= mark)
        fail($sformatf("offset %0d: a walk in the invalidated region skipped the root table", d));
      else
        pass();
      settle(16);
    end
  endtask

  // murphi_erratum_promoted
  // The load that walked P0 commits while its fill waits for bank 0, which streams hits, and an invalidation of
  // P0 meets the waiting fill. A0 may then promote the old translation after inv_ack, and B0 must not.
  task automatic case_erratum_promoted(input domain_t domain);
    bit [47:0] stream [$];
    int promoted;
    promoted = 0;
    note("model case murphi_erratum_promoted: the erratum's late write reaches the L2 TLB");
    for (int i = 0; i < 8; i++) begin
      stream.push_back(make_va(27'h0000a80, 7'h40 + i, 0));
      void'(map_va(domain, stream[i], PERM_ALL));
    end
    warm(stream);
    for (int d = 0; d < 6; d++) begin
      bit [47:0] va;
      bit [8:0] tag;
      bit [39:0] leaf;
      bit [27:0] old_ppn;
      longint leaf_cycle;
      va = make_va(27'h000b200 + d, 7'h00, 0);
      leaf = map_va(domain, va, PERM_ALL);
      old_ppn = translate(va, domain, 1'b0, cycle).ppn;
      auto_commit = 1'b1;
      issue(1, va, 1'b0, tag);
      wait_handshake(tag);
      wait_leaf(leaf, rob[tag].hs_cycle, leaf_cycle);
      while (cycle < leaf_cycle + d - 1) begin
        for (int p = 0; p < 2; p++) begin
          if (port_queue[p].size() < 3 && rob_can_alloc()) offer(p, stream[$urandom_range(7)]);
        end
        tick();
      end
      void'(remap(domain, va, PERM_ALL));
      invalidate(INV_ASID_VPN, va[47:12], domain.asid, domain.vmid);
      for (int k = 0; k < 40; k++) begin
        for (int p = 0; p < 2; p++) begin
          if (port_queue[p].size() < 3 && rob_can_alloc()) offer(p, stream[$urandom_range(7)]);
        end
        tick();
      end
      while (inv_busy) tick();
      wait_all_answered();
      tick(100);
      if (u_sb.tlb_entry(2, va, domain.asid, domain.vmid) == old_ppn) promoted++;
      if (!revision_b0) firmware_flush();
      settle(16);
    end
    note($sformatf("the old translation reached the L2 TLB after inv_ack in %0d of 6 cases", promoted));
    if (revision_b0 && promoted > 0) fail("B0 promoted a translation that an acknowledged invalidation matched");
  endtask

  // murphi_reset_head
  // After a core reset no commit has named the head. Tag 0's walk must still get the last chunk, because
  // younger load 1 holds the last but one with a pending write to the same page, and 30 younger walks hold
  // the rest.
  task automatic case_reset_head(input bit [47:0] pages [$], input bit [47:0] p0);
    bit [8:0] tag_h;
    bit [8:0] tag_y;
    bit [8:0] tags [$];
    note("model case murphi_reset_head: tag 0 is the ROB head from reset");
    rob_head = 9'd0;
    rob_tail = 9'd0;
    head_announced = 1'b1;
    auto_commit = 1'b0;
    issue(0, p0, 1'b0, tag_h, 0, cycle + 100000);
    issue(1, p0, 1'b0, tag_y, 0, cycle + 100000);
    if (tag_h != 9'd0) fail($sformatf("the head after the reset has tag %h, not 0", tag_h));
    foreach (pages[i]) begin
      bit [8:0] tag;
      issue(i % 2, pages[i], 1'b0, tag);
      tags.push_back(tag);
    end
    wait_tags(tags);
    release_port(1);
    wait_answer(tag_y);
    release_port(0);
    wait_answer(tag_h, 2000);
    expect_walked(tag_h, "the head must walk past the younger load's pending entry with the last chunk");

    // Name the head by a commit if its walk is still refused, so that the run can go on
    if (!(rob[tag_h].state inside {I_DONE, I_COMMITTED})) begin
      cmd_commit = 1'b1;
      cmd_commit_tag = rob_head;
      wait_answer(tag_h);
    end
    auto_commit = 1'b1;
    settle();
  endtask

  // Boot and test processes
  bit booted;

  // Hold the design's assertions off until the reset has been applied, because the run may start from
  // random register states.
  initial begin
    $assertoff;
    booted = 1'b0;
    bench_init();
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    test_name = test;
    $display("[0] %s: start", test);
    if (!(test inside {"workload", "squash_pipeline", "alias_row", "tag_wrap", "inv_handoff", "walk_response", "owner_store", "reset_core", "reset_apb", "erratum_a0", "two_stage", "apb"})) begin
      fail({"unknown test ", test});
      report_and_finish();
    end
    boot();
    booted = 1'b1;
  end

  // End of a run
  task automatic end_run();
    settle();
    u_sb.final_checks();
    report_and_finish();
  endtask

  initial begin
    wait (booted);
    if (test == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    wait (booted);
    if (test == "squash_pipeline") begin
      test_squash_pipeline();
      end_run();
    end
  end

  initial begin
    wait (booted);
    if (test == "alias_row") begin
      test_alias_row();
      end_run();
    end
  end

  initial begin
    wait (booted);
    if (test == "tag_wrap") begin
      test_tag_wrap();
      end_run();
    end
  end

  initial begin
    wait (booted);
    if (test == "inv_handoff") begin
      test_inv_handoff();
      end_run();
    end
  end

  initial begin
    wait (booted);
    if (test == "walk_response") begin
      test_walk_response();
      end_run();
    end
  end

  initial begin
    wait (booted);
    if (test == "owner_store") begin
      test_owner_store();
      end_run();
    end
  end

  initial begin
    wait (booted);
    if (test == "reset_core") begin
      test_reset_core();
      end_run();
    end
  end

  initial begin
    wait (booted);
    if (test == "reset_apb") begin
      test_reset_apb();
      end_run();
    end
  end

  initial begin
    wait (booted);
    if (test == "erratum_a0") begin
      test_erratum_a0();
      end_run();
    end
  end

  initial begin
    wait (booted);
    if (test == "two_stage") begin
      test_two_stage();
      end_run();
    end
  end

  initial begin
    wait (booted);
    if (test == "apb") begin
      test_apb();
      end_run();
    end
  end

endmodule
