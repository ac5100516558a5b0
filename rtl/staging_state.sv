// Staging state flops

module staging_state
  import tlb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // Clears, and the fill written this cycle
  input  clear_event_t        clears,
  input  logic                fill_pending,

  // Promotion accepted by the L2 TLB
  input  logic                promote_valid,
  input  logic [8:0]          promote_idx,
  input  logic                promote_now,

  // Lookup reads
  input  logic [1:0][8:0]     lookup_idx,
  output logic [1:0]          lookup_valid,
  output logic [1:0]          lookup_pending,
  output logic [1:0]          lookup_promoted,

  // Promotion read
  input  logic [8:0]          promotion_idx,
  output logic                promotion_valid,

  // Sweep reads, one row per bank
  input  logic [3:0][6:0]     sweep_row,
  output logic [3:0]          sweep_valid,

  // Domain generation and flush status
  input  logic                flush,
  output logic [7:0]          gen,
  output logic                flush_busy
);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] promoted;
  logic [ENTRIES-1:0] fill_set;
  logic [ENTRIES-1:0] row_clear;
  logic [ENTRIES-1:0] promote_set;
  logic [2:0]         flush_count;

  // Decode the writes of this cycle
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      fill_set[i] = clears.fill_valid && clears.fill_idx == 9'(i);
      promote_set[i] = promote_valid && promote_idx == 9'(i);
      row_clear[i] = (clears.sweep_valid[i % BANKS] && clears.sweep_row[i % BANKS] == 7'(i / BANKS)) ||
                     (clears.row_valid && clears.row_idx == 9'(i));
    end
  end

  // Update the valid flops.
  // A fill beats a row clear of the same cycle, and a clear of every row beats both.
  always_ff @(posedge clk) begin
    if (rst || clears.all) begin
      valid <= '0;
    end else begin
      valid <= fill_set | (valid & ~row_clear);
    end
  end

  // Update the pending and promoted flops
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      promoted <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (fill_set[i]) begin
          pending[i] <= fill_pending;
          promoted[i] <= 1'b0;
        end else if (promote_set[i]) begin
          pending[i] <= 1'b0;
          promoted[i] <= 1'b1;
        end
      end
    end
  end

  // Read for the lookups, with a promotion of this cycle applied.
  // The row's tracker entry leaves as the row is marked, so a lookup reading
  // the old flags now would find pending updates and no owner a cycle later.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic marking;
      marking = promote_now && promote_idx == lookup_idx[p];
      lookup_valid[p] = valid[lookup_idx[p]];
      lookup_pending[p] = pending[lookup_idx[p]] && !marking;
      lookup_promoted[p] = promoted[lookup_idx[p]] || marking;
    end
  end

  // Read for the promotion and the sweep
  assign promotion_valid = valid[promotion_idx];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sweep_valid[b] = valid[{sweep_row[b], 2'(b)}];
    end
  end

  // Step the generation on a switch or flush
  always_ff @(posedge clk) begin
    if (rst) begin
      gen <= '0;
    end else if (clears.all) begin
      gen <= gen + 8'd1;
    end
  end

  // Report a flush until the reads made before its clear have left
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_count <= '0;
    end else if (flush) begin
      flush_count <= 3'd5;
    end else if (flush_count != 3'd0) begin
      flush_count <= flush_count - 3'd1;
    end
  end

  assign flush_busy = flush_count != 3'd0;

endmodule
