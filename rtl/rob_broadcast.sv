// ROB broadcast registers

module rob_broadcast #(
  parameter int COPIES = 8
) (
  input  logic                    clk,
  input  logic                    rst,

  // ROB pins
  input  logic                    commit_valid,
  input  logic [8:0]              commit_tag,
  input  logic                    squash_valid,
  input  logic [8:0]              squash_tag,
  input  logic                    switch_valid,
  input  logic [27:0]             switch_guest_root,
  input  logic [27:0]             switch_host_root,
  input  logic                    switch_two_stage,

  // Stage 0
  output logic                    commit0_valid,
  output logic [8:0]              commit0_tag,
  output logic                    squash0_valid,
  output logic [8:0]              squash0_tag,
  output logic                    switch0_valid,

  // Stage 1, one copy per consumer cluster
  output logic [COPIES-1:0]       commit1_valid,
  output logic [COPIES-1:0][8:0]  commit1_tag,
  output logic [COPIES-1:0]       squash1_valid,
  output logic [COPIES-1:0][8:0]  squash1_tag,

  // ROB head after the last commit
  output logic                    head_valid,
  output logic [8:0]              head_tag,

  // Current domain
  output logic [27:0]             guest_root,
  output logic [27:0]             host_root,
  output logic                    two_stage
);

  // Register the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      commit0_valid <= 1'b0;
      squash0_valid <= 1'b0;
      switch0_valid <= 1'b0;
    end else begin
      commit0_valid <= commit_valid;
      squash0_valid <= squash_valid;
      switch0_valid <= switch_valid;
    end
  end

  always_ff @(posedge clk) begin
    commit0_tag <= commit_tag;
    squash0_tag <= squash_tag;
  end

  // Take the new domain with the switch
  always_ff @(posedge clk) begin
    if (rst) begin
      guest_root <= '0;
      host_root <= '0;
      two_stage <= 1'b0;
    end else if (switch_valid) begin
      guest_root <= switch_guest_root;
      host_root <= switch_host_root;
      two_stage <= switch_two_stage;
    end
  end

  // Copy stage 0 for each cluster
  always_ff @(posedge clk) begin
    if (rst) begin
      commit1_valid <= '0;
      squash1_valid <= '0;
    end else begin
      commit1_valid <= {COPIES{commit0_valid}};
      squash1_valid <= {COPIES{squash0_valid}};
    end
  end

  always_ff @(posedge clk) begin
    commit1_tag <= {COPIES{commit0_tag}};
    squash1_tag <= {COPIES{squash0_tag}};
  end

  // Follow the head
  // Take tag 0 as the head from reset, so that the head's walk can take the
  // last chunk and tracker entry before the first commit broadcast.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b1;
      head_tag <= '0;
    end else if (commit0_valid) begin
      head_valid <= 1'b1;
      head_tag <= commit0_tag;
    end
  end

endmodule
