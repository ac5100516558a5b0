// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.0;
  localparam int MARGIN = 64;
  localparam int HEADER = 32;
  localparam int PATTERN_MAX = LONGEST + MARGIN;

  logic clk;
  logic pclk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Design in shift mode with every other input at rest
  tlb_stage dut (
    .clk                   (clk),
    .rst_n                 (1'b1),
    .pclk                  (pclk),
    .presetn               (1'b1),
    .lookup0_req_valid     (1'b0),
    .lookup0_req_va        ('0),
    .lookup0_req_asid      ('0),
    .lookup0_req_vmid      ('0),
    .lookup0_req_rob_tag   ('0),
    .lookup0_req_store     (1'b0),
    .lookup0_req_ready     (),
    .lookup0_rsp_valid     (),
    .lookup0_rsp_rob_tag   (),
    .lookup0_rsp_pa        (),
    .lookup0_rsp_perm      (),
    .lookup0_rsp_status    (),
    .lookup1_req_valid     (1'b0),
    .lookup1_req_va        ('0),
    .lookup1_req_asid      ('0),
    .lookup1_req_vmid      ('0),
    .lookup1_req_rob_tag   ('0),
    .lookup1_req_store     (1'b0),
    .lookup1_req_ready     (),
    .lookup1_rsp_valid     (),
    .lookup1_rsp_rob_tag   (),
    .lookup1_rsp_pa        (),
    .lookup1_rsp_perm      (),
    .lookup1_rsp_status    (),
    .rob_commit_valid      (1'b0),
    .rob_commit_tag        ('0),
    .rob_squash_valid      (1'b0),
    .rob_squash_tag        ('0),
    .rob_switch_valid      (1'b0),
    .rob_switch_asid       ('0),
    .rob_switch_vmid       ('0),
    .rob_switch_guest_root ('0),
    .rob_switch_host_root  ('0),
    .rob_switch_two_stage  (1'b0),
    .l2_req_valid          (),
    .l2_req_tag            (),
    .l2_req_op             (),
    .l2_req_addr           (),
    .l2_req_mask           (),
    .l2_req_ready          (1'b0),
    .l2_rsp_valid          (1'b0),
    .l2_rsp_tag            ('0),
    .l2_rsp_data           ('0),
    .l2_rsp_error          (1'b0),
    .l2tlb_fill_valid      (),
    .l2tlb_fill_data       (),
    .l2tlb_fill_ready      (1'b0),
    .inv_valid             (1'b0),
    .inv_kind              ('0),
    .inv_vpn               ('0),
    .inv_asid              ('0),
    .inv_vmid              ('0),
    .inv_ack               (),
    .psel                  (1'b0),
    .penable               (1'b0),
    .pwrite                (1'b0),
    .paddr                 ('0),
    .pwdata                ('0),
    .pstrb                 ('0),
    .pprot                 ('0),
    .prdata                (),
    .pready                (),
    .pslverr               (),
    .scan_en               (1'b1),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // Run both clocks at the shift rate, pclk out of phase with clk
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever #(PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Build each chain's pattern: a walking one, a walking zero, then random bits
  logic pattern [CHAINS][PATTERN_MAX];
  int unsigned random_state;
  bit patterns_ready = 1'b0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state = 32'h1234_5678 + chain * 32'h9e37_79b9;
      for (int i = 0; i < PATTERN_MAX; i++) begin
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        if (i < HEADER / 2) begin
          pattern[chain][i] = (i == chain);
        end else if (i < HEADER) begin
          pattern[chain][i] = (i != HEADER / 2 + chain);
        end else begin
          pattern[chain][i] = random_state[16];
        end
      end
    end
    patterns_ready = 1'b1;
  end

  // Shift each chain on its own clock and compare what leaves it
  int edges [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_known [CHAINS];
  bit finished [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clock = CHAIN_ON_PCLK[chain] ? pclk : clk;
    int length;
    int total;
    logic expected;
    logic seen;

    initial begin
      wait (patterns_ready);
      length = CHAIN_LENGTH[chain];
      total = (length < 0 ? LONGEST : length) * 2 + MARGIN;
      edges[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_known[chain] = -1;
      finished[chain] = 1'b0;
      scan_in[chain] = pattern[chain][0];
      while (edges[chain] < total) begin
        @(posedge chain_clock);
        edges[chain]++;
        @(negedge chain_clock);

        // Compare what left the chain after this many edges
        seen = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(seen)) begin
          first_known[chain] = edges[chain];
        end
        if (length >= 0 && edges[chain] >= length && edges[chain] - length < length + MARGIN) begin
          expected = pattern[chain][edges[chain] - length] ^ CHAIN_INVERTS[chain];
          if ($isunknown(seen)) begin
            unknowns[chain]++;
          end else if (seen !== expected) begin
            mismatches[chain]++;
          end
          if (seen !== expected && mismatches[chain] + unknowns[chain] <= 3) begin
            $display("scan: chain %0d after %0d edges: expected %b, saw %b", chain, edges[chain], expected, seen);
          end
        end

        // Present the next bit before the next edge
        scan_in[chain] = (edges[chain] < PATTERN_MAX) ? pattern[chain][edges[chain]] : 1'b0;
      end
      finished[chain] = 1'b1;
    end
  end

  // Report each chain once all have shifted
  initial begin
    int failed;
    wait (finished.and());
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] < 0 && first_known[chain] < 0) begin
        failed++;
        $display("scan: chain %0d FAIL: not traced, and its output stayed unknown for %0d edges", chain, edges[chain]);
      end else if (CHAIN_LENGTH[chain] < 0) begin
        failed++;
        $display("scan: chain %0d FAIL: not traced; its output was first known after %0d edges", chain, first_known[chain]);
      end else if (mismatches[chain] || unknowns[chain]) begin
        failed++;
        $display("scan: chain %0d FAIL: %0d flops, %0d mismatches and %0d unknown bits in %0d compared",
                 chain, CHAIN_LENGTH[chain], mismatches[chain], unknowns[chain], CHAIN_LENGTH[chain] + MARGIN);
      end else if (first_known[chain] != CHAIN_LENGTH[chain]) begin
        failed++;
        $display("scan: chain %0d FAIL: %0d flops, but the first known output came after %0d edges",
                 chain, CHAIN_LENGTH[chain], first_known[chain]);
      end else begin
        $display("scan: chain %0d pass: %0d flops, %0s, pattern of %0d bits out after exactly %0d edges",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "not inverting",
                 CHAIN_LENGTH[chain] + MARGIN, CHAIN_LENGTH[chain]);
      end
    end
    if (failed) begin
      $display("scan: shift FAIL, %0d of %0d chains failed", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("scan: shift PASS");
    end
    $finish;
  end

endmodule
