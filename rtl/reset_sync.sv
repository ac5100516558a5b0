// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_sync_n,
  output logic rst
);

  logic [1:0] release_stage;
  logic [1:0] reset_stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  assign rst_sync_n = release_stage[1];

  // Retime both edges of the logic reset
  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], ~rst_sync_n};
  end

  assign rst = reset_stage[1];

endmodule
