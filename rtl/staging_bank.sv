// Staging bank

module staging_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Read access
  input  logic         read_en,
  input  logic [6:0]   read_row,

  // Write data, loaded ahead of the write cycle
  input  logic         write_load,
  input  logic [6:0]   write_row_in,
  input  logic [127:0] write_data_in,

  // Write cycle
  input  logic         write_grant,
  input  logic         write_allow,

  // Read register and its parity check
  output logic [127:0] read_data,
  output logic         read_parity_ok
);

  logic [6:0]   write_row;
  logic [127:0] write_data;
  logic         write_enable;
  logic         macro_en;
  logic [6:0]   macro_addr;
  logic [63:0]  low_rdata;
  logic [63:0]  high_rdata;
  logic         read_pending;
  logic         write_clk;
  logic         read_clk;

  // Write-enable term
  assign write_enable = write_grant && write_allow;

  // Drive the macros
  assign macro_en = read_en || write_enable;
  assign macro_addr = write_grant ? write_row : read_row;

  sram_128x64 u_low (
    .clk   (clk),
    .en    (macro_en),
    .we    (write_enable),
    .addr  (macro_addr),
    .wdata (write_data[63:0]),
    .rdata (low_rdata)
  );

  sram_128x64 u_high (
    .clk   (clk),
    .en    (macro_en),
    .we    (write_enable),
    .addr  (macro_addr),
    .wdata (write_data[127:64]),
    .rdata (high_rdata)
  );

  // Load the write register
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= write_row_in;
    write_data <= write_data_in;
  end

  // Capture read data the cycle after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_en;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= {high_rdata, low_rdata};
  end

  // Check parity beside the bank, ahead of the crossbar
  assign read_parity_ok = !(^read_data);

endmodule
