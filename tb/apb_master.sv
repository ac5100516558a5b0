// APB4 master
`timescale 1ns/1ps

module apb_master
  import tlb_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam real APB_DRIVE_DELAY = 1.0;
  localparam int WAIT_LIMIT = 2000;

  int transfers;
  int aborted;
  int last_wait_states;
  longint last_done_cycle;
  bit busy;

  initial begin
    transfers = 0;
    aborted = 0;
    last_wait_states = 0;
    last_done_cycle = 0;
    busy = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
  end

  // One APB transfer
  task automatic transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                          input bit [3:0] strb, output bit [31:0] rdata, output bit error);
    int waits;
    bit begun_in_reset;
    while (busy) @(posedge pclk);
    begun_in_reset = !presetn;
    busy = 1'b1;
    #(APB_DRIVE_DELAY);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : 32'h0;
    pstrb = write ? strb : 4'h0;
    pprot = 3'b010;
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (!presetn && !begun_in_reset) begin
        aborted++;
        break;
      end
      if (presetn) begun_in_reset = 1'b0;
      if (pready === 1'b1) break;
      if (pready !== 1'b0) fail($sformatf("APB pready unknown during an access to %h", addr));
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("APB access to %h got no pready in %0d cycles", addr, WAIT_LIMIT));
        break;
      end
    end
    rdata = prdata;
    error = pslverr;
    last_wait_states = waits;
    last_done_cycle = cycle;
    transfers++;
    #(APB_DRIVE_DELAY);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    busy = 1'b0;
  endtask

  // Register read
  task automatic read(input bit [11:0] addr, output bit [31:0] data, output bit error);
    transfer(1'b0, addr, 32'h0, 4'h0, data, error);
  endtask

  // Register write
  task automatic write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb, output bit error);
    bit [31:0] unused;
    transfer(1'b1, addr, data, strb, unused, error);
  endtask

  // pready in and after reset
  int cycles_out_of_reset;

  initial cycles_out_of_reset = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      cycles_out_of_reset = 0;
      if (pready !== 1'b0) fail("APB pready not low while presetn is low");
    end else begin
      cycles_out_of_reset++;
      if (cycles_out_of_reset > 6 && $isunknown(pready)) fail("APB pready unknown after reset");
      if (cycles_out_of_reset > 6 && pready === 1'b1 && psel && penable && $isunknown(pslverr))
        fail("APB pslverr unknown at the end of an access");
    end
  end

endmodule
