// 32 x 46 SRAM macro model

module fakeram_32x46 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [4:0]  addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);

  logic [45:0] words [32];

  // Replace the addressed word
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end
  end

  // Register the word as it was before the edge
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
    end
  end

endmodule
