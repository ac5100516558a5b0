// L2 TLB fill sink
`timescale 1ns/1ps

module l2tlb_sink
  import tlb_tb_pkg::*;
(
  input  logic         clk,
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  output logic         fill_ready
);

  int fills;

  initial begin
    fills = 0;
    fill_ready = 1'b0;
  end

  // Count accepted fills
  always @(posedge clk) begin
    if (fill_valid === 1'b1 && fill_ready) fills++;
  end

  // Drive ready
  always @(posedge clk) begin
    #(drive_delay);
    if (fill_ready_hold_low) fill_ready <= 1'b0;
    else if (fill_ready_percent >= 100) fill_ready <= 1'b1;
    else fill_ready <= ($urandom_range(99) < fill_ready_percent);
  end

endmodule
