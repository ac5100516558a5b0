// Two-flop synchronizer

module sync_cell (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
      q <= 1'b0;
    end else begin
      capture <= d;
      q <= capture;
    end
  end

endmodule
