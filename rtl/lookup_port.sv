// Lookup port

module lookup_port
  import tlb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Request pins
  input  logic        req_valid,
  input  lookup_req_t req,
  output logic        req_ready,
  output logic        accept,

  // Ready control for the next cycle
  input  logic        hold,

  // Squash broadcasts, stages 0 and 1
  input  logic        squash0_valid,
  input  logic [8:0]  squash0_tag,
  input  logic        squash1_valid,
  input  logic [8:0]  squash1_tag,

  // Bank candidate
  output logic        candidate_valid,
  output logic        candidate_late,
  output lookup_req_t candidate,
  input  logic        candidate_lose,

  // Squash drop event
  output logic        squash_drop
);

  lookup_req_t entry;
  logic        entry_valid;
  logic        entry_late;
  logic        entry_kill;
  logic        keep;

  // Accept a request
  assign accept = req_valid && req_ready;
  assign keep = accept && !rob_squashed(squash0_valid, squash0_tag, req.rob_tag) &&
                !rob_squashed(squash1_valid, squash1_tag, req.rob_tag);

  // Capture it at the pins
  always_ff @(posedge clk) begin
    if (accept) begin
      entry <= req;
    end
  end

  // Drop a squashed entry
  assign entry_kill = rob_squashed(squash1_valid, squash1_tag, entry.rob_tag);

  // Track the entry through its one or two bank cycles.
  // A request that lost its bank stays one cycle as the late candidate. The ready
  // was already low for that cycle, so nothing new arrives behind it.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      entry_late <= 1'b0;
    end else if (keep) begin
      entry_valid <= 1'b1;
      entry_late <= 1'b0;
    end else begin
      entry_valid <= entry_valid && candidate_lose && !entry_kill;
      entry_late <= entry_valid && candidate_lose && !entry_kill;
    end
  end

  // Register the ready
  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !hold;
    end
  end

  assign squash_drop = (accept && !keep) || (entry_valid && candidate_lose && entry_kill);

  assign candidate_valid = entry_valid;
  assign candidate_late = entry_late;
  assign candidate = entry;

  // Check that a late request never loses and that none arrives behind it
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_late_wins : assert (!(entry_late && candidate_lose));
      a_no_overrun : assert (!(accept && entry_valid && candidate_lose));
    end
  end

endmodule
