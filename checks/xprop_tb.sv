// Unknown values after reset
`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD_NS = 0.7692;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 40;
  localparam int PRESET_CYCLES = 6;
  localparam int RUN_CYCLES = 1000;

  // An asserted reset reaches the synchronous logic through the synchronizer and two
  // retiming flops, so the outputs are checked from the eighth clk or fourth pclk edge in reset on
  localparam int SETTLE_CYCLES = 8;
  localparam int PSETTLE_CYCLES = 4;
  localparam int L2_LATENCY = 12;
  localparam int LOOKUPS = 24;
  localparam logic [7:0] LEAF_FLAGS = 8'hdf;

  // Ports, named as the design's so that they connect by name
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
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
  logic         l2tlb_fill_valid;
  logic [127:0] l2tlb_fill_data;
  logic         l2tlb_fill_ready;
  logic         inv_valid;
  logic [2:0]   inv_kind;
  logic [35:0]  inv_vpn;
  logic [15:0]  inv_asid;
  logic [15:0]  inv_vmid;
  logic         inv_ack;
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
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  tlb_stage dut (.*);

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Hold every input at rest and both resets asserted from the start
  initial begin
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
    l2_req_ready = 1'b1;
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

  // Count edges and release each reset after its own count
  int cycle = 0;
  int pcycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge pclk) begin
    pcycle <= pcycle + 1;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("xprop: rst_n released at cycle %0d (%0.1f ns)", cycle, $realtime);
  end

  initial begin
    repeat (PRESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    $display("xprop: presetn released at pclk cycle %0d (%0.1f ns)", pcycle, $realtime);
  end

  // Control outputs of each domain
  localparam int CORE_CONTROLS = 13;
  localparam int APB_CONTROLS = 2;

  string core_names [CORE_CONTROLS] = '{
    "lookup0_req_ready", "lookup1_req_ready", "lookup0_rsp_valid", "lookup1_rsp_valid",
    "lookup0_rsp_status", "lookup1_rsp_status", "l2_req_valid", "l2_req_tag", "l2_req_op",
    "l2_req_addr", "l2_req_mask", "l2tlb_fill_valid", "inv_ack"};
  string apb_names [APB_CONTROLS] = '{"pready", "pslverr"};

  logic [CORE_CONTROLS-1:0] core_unknown;
  logic [APB_CONTROLS-1:0] apb_unknown;

  assign core_unknown = {
    $isunknown(inv_ack), $isunknown(l2tlb_fill_valid), $isunknown(l2_req_mask),
    $isunknown(l2_req_addr), $isunknown(l2_req_op), $isunknown(l2_req_tag), $isunknown(l2_req_valid),
    $isunknown(lookup1_rsp_status), $isunknown(lookup0_rsp_status), $isunknown(lookup1_rsp_valid),
    $isunknown(lookup0_rsp_valid), $isunknown(lookup1_req_ready), $isunknown(lookup0_req_ready)};
  assign apb_unknown = {$isunknown(pslverr), $isunknown(pready)};

  // Valid that qualifies each control, or 1 for a control that stands alone
  logic [CORE_CONTROLS-1:0] core_valid;

  assign core_valid = {
    1'b1, 1'b1, {4{l2_req_valid === 1'b1}}, 1'b1,
    lookup1_rsp_valid === 1'b1, lookup0_rsp_valid === 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};

  // Check every cycle once the asserted reset has reached the logic
  int core_unknowns [CORE_CONTROLS];
  int core_unknowns_valid [CORE_CONTROLS];
  int core_last [CORE_CONTROLS];
  int apb_unknowns [APB_CONTROLS];
  int apb_last [APB_CONTROLS];
  int core_checked = 0;
  int apb_checked = 0;

  always @(negedge clk) begin
    if (cycle >= SETTLE_CYCLES) begin
      core_checked++;
      for (int i = 0; i < CORE_CONTROLS; i++) begin
        if (core_unknown[i]) begin
          if (core_unknowns[i] == 0) begin
            $display("xprop: %s unknown first at cycle %0d (%0.1f ns)", core_names[i], cycle, $realtime);
          end
          core_unknowns[i]++;
          core_unknowns_valid[i] += core_valid[i];
          core_last[i] = cycle;
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (pcycle >= PSETTLE_CYCLES) begin
      apb_checked++;
      for (int i = 0; i < APB_CONTROLS; i++) begin
        if (apb_unknown[i]) begin
          if (apb_unknowns[i] == 0) begin
            $display("xprop: %s unknown first at pclk cycle %0d (%0.1f ns)", apb_names[i], pcycle, $realtime);
          end
          apb_unknowns[i]++;
          apb_last[i] = pcycle;
        end
      end
    end
  end

  // Answer every L2 request a fixed time later: reads with a root leaf, or a fault for every fifth response
  typedef struct {
    int due;
    logic [4:0] tag;
    logic op;
  } l2_pending_t;

  l2_pending_t l2_queue [$];
  int l2_requests = 0;
  int l2_responses = 0;

  always @(posedge clk) begin
    if (rst_n && l2_req_valid === 1'b1 && l2_req_ready) begin
      l2_queue.push_back(l2_pending_t'{cycle + L2_LATENCY, l2_req_tag, l2_req_op});
      l2_requests++;
    end
  end

  always @(negedge clk) begin
    l2_rsp_valid = 1'b0;
    l2_rsp_tag = '0;
    l2_rsp_data = '0;
    if (l2_queue.size() > 0 && l2_queue[0].due <= cycle) begin
      l2_pending_t head;
      head = l2_queue.pop_front();
      l2_rsp_valid = 1'b1;
      l2_rsp_tag = head.tag;
      if (!head.op && l2_responses % 5 != 4) begin
        l2_rsp_data = {26'd0, 28'h0040 + head.tag, 2'b00, LEAF_FLAGS};
      end
      l2_responses++;
    end
  end

  // Count the responses of each port by status
  int responses [2][4];

  always @(posedge clk) begin
    if (lookup0_rsp_valid === 1'b1 && !$isunknown(lookup0_rsp_status)) begin
      responses[0][lookup0_rsp_status]++;
    end
    if (lookup1_rsp_valid === 1'b1 && !$isunknown(lookup1_rsp_status)) begin
      responses[1][lookup1_rsp_status]++;
    end
  end

  // Offer lookups on one port and hold each until it is taken
  int lookups_taken [2];

  task automatic offer(input int port, input logic [47:0] va, input logic [8:0] tag, input logic store);
    @(negedge clk);
    if (port == 0) begin
      lookup0_req_valid = 1'b1;
      lookup0_req_va = va;
      lookup0_req_asid = 16'd1;
      lookup0_req_vmid = 16'd2;
      lookup0_req_rob_tag = tag;
      lookup0_req_store = store;
      do @(posedge clk); while (lookup0_req_ready !== 1'b1);
      @(negedge clk);
      lookup0_req_valid = 1'b0;
    end else begin
      lookup1_req_valid = 1'b1;
      lookup1_req_va = va;
      lookup1_req_asid = 16'd1;
      lookup1_req_vmid = 16'd2;
      lookup1_req_rob_tag = tag;
      lookup1_req_store = store;
      do @(posedge clk); while (lookup1_req_ready !== 1'b1);
      @(negedge clk);
      lookup1_req_valid = 1'b0;
    end
    lookups_taken[port]++;
  endtask

  // Switch the domain once after reset, then look up twelve pages twice on each port
  initial begin
    wait (rst_n);
    repeat (8) @(negedge clk);
    rob_switch_valid = 1'b1;
    rob_switch_asid = 16'd1;
    rob_switch_vmid = 16'd2;
    rob_switch_guest_root = 28'h0100;
    rob_switch_host_root = 28'h0200;
    @(negedge clk);
    rob_switch_valid = 1'b0;
    $display("xprop: domain switch at cycle %0d", cycle);
    fork
      for (int i = 0; i < LOOKUPS; i++) begin
        offer(0, 48'h0010_0000_0000 | 48'((i % 12) << 12), 9'(i), i == 5);
        repeat (20) @(negedge clk);
      end
      for (int i = 0; i < LOOKUPS; i++) begin
        offer(1, 48'h0020_0000_0000 | 48'((i % 12) << 21), 9'(32 + i), 1'b0);
        repeat (24) @(negedge clk);
      end
    join
  end

  // Move the ROB head along, and squash the youngest lookups of port 1 once
  initial begin
    wait (rst_n);
    repeat (300) @(negedge clk);
    for (int step = 1; step <= 8; step++) begin
      rob_commit_valid = 1'b1;
      rob_commit_tag = 9'(step * 8);
      @(negedge clk);
      rob_commit_valid = 1'b0;
      repeat (60) @(negedge clk);
      if (step == 4) begin
        rob_squash_valid = 1'b1;
        rob_squash_tag = 9'd50;
        @(negedge clk);
        rob_squash_valid = 1'b0;
      end
    end
  end

  // Invalidate everything once, with the four-phase handshake
  initial begin
    wait (rst_n);
    repeat (450) @(negedge clk);
    inv_valid = 1'b1;
    inv_kind = 3'd0;
    $display("xprop: invalidation raised at cycle %0d", cycle);
    wait (inv_ack === 1'b1);
    @(negedge clk);
    inv_valid = 1'b0;
    wait (inv_ack === 1'b0);
    $display("xprop: invalidation acknowledged by cycle %0d", cycle);
  end

  // APB accesses: ID, a control write, status, configuration, a counter and an unmapped offset
  int apb_done = 0;

  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    pstrb = 4'hf;
    @(negedge pclk);
    penable = 1'b1;
    do @(posedge pclk); while (pready !== 1'b1);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    apb_done++;
  endtask

  initial begin
    wait (presetn && rst_n);
    apb(1'b0, 12'h000, '0);
    apb(1'b1, 12'h004, 32'h3);
    apb(1'b0, 12'h00c, '0);
    apb(1'b0, 12'h010, '0);
    apb(1'b0, 12'h020, '0);
    apb(1'b0, 12'h100, '0);
  end

  // Report the outputs that were unknown and end the run
  initial begin
    int failed;
    wait (rst_n);
    repeat (RUN_CYCLES) @(negedge clk);
    $display("xprop: traffic: %0d and %0d lookups taken, %0d L2 requests, %0d L2 responses, %0d APB accesses",
             lookups_taken[0], lookups_taken[1], l2_requests, l2_responses, apb_done);
    for (int port = 0; port < 2; port++) begin
      $display("xprop: port %0d responses: %0d hits, %0d faults, %0d retries",
               port, responses[port][0], responses[port][1], responses[port][2]);
    end
    $display("xprop: checked %0d clk cycles and %0d pclk cycles", core_checked, apb_checked);
    failed = 0;
    for (int i = 0; i < CORE_CONTROLS; i++) begin
      if (core_unknowns[i]) begin
        failed++;
        $display("xprop: FAIL %s unknown in %0d cycles (%0d of them with its valid high), the last at cycle %0d",
                 core_names[i], core_unknowns[i], core_unknowns_valid[i], core_last[i]);
      end
    end
    for (int i = 0; i < APB_CONTROLS; i++) begin
      if (apb_unknowns[i]) begin
        failed++;
        $display("xprop: FAIL %s unknown in %0d pclk cycles, the last at pclk cycle %0d", apb_names[i], apb_unknowns[i], apb_last[i]);
      end
    end
    if (lookups_taken[0] != LOOKUPS || lookups_taken[1] != LOOKUPS || l2_responses == 0 || apb_done != 6) begin
      failed++;
      $display("xprop: FAIL the traffic did not complete");
    end
    if (failed == 0) begin
      $display("xprop: PASS");
    end else begin
      $error("xprop failed");
    end
    $finish;
  end

endmodule
