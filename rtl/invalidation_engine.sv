// Invalidation engine

module invalidation_engine
  import tlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Invalidation pins
  input  logic              inv_valid,
  input  logic [2:0]        inv_kind,
  input  logic [35:0]       inv_vpn,
  input  logic [15:0]       inv_asid,
  input  logic [15:0]       inv_vmid,
  output logic              inv_ack,

  // Active invalidation
  output inv_t              inv,
  output logic              inv_start,
  input  logic              walk_busy,

  // Sweep reads
  output logic [3:0]        sweep_req,
  output logic [3:0][6:0]   sweep_row,
  input  logic [3:0]        sweep_grant,

  // Swept rows, compared two cycles after their read and cleared the cycle after
  input  logic [3:0][127:0] bank_rdata,
  output logic [3:0][6:0]   check_row,
  input  logic [3:0]        check_row_valid,
  input  clear_event_t      fills,
  output logic [3:0]        sweep_clear,
  output logic [3:0][6:0]   sweep_clear_row
);

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    RELEASE
  } inv_state_t;

  inv_state_t       state;
  logic             pin_valid;
  logic [2:0]       pin_kind;
  logic [35:0]      pin_vpn;
  logic [15:0]      pin_asid;
  logic [15:0]      pin_vmid;
  logic [3:0][7:0]  next_row;
  logic [3:0]       read_valid;
  logic [3:0][6:0]  read_row;
  logic [3:0]       data_valid;
  logic [3:0][6:0]  data_row;
  logic [3:0]       fill_hit_read;
  logic [3:0]       fill_hit_data;
  logic [3:0]       row_match;
  logic [2:0]       drain;
  logic             swept;
  logic             finish;
  logic             active;

  // Register the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= inv_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_kind <= inv_kind;
    pin_vpn <= inv_vpn;
    pin_asid <= inv_asid;
    pin_vmid <= inv_vmid;
  end

  // Present the active invalidation from the first cycle of the pin register.
  // The requester holds its fields until the acknowledge, so the pin registers serve.
  assign active = pin_valid && state != RELEASE;
  assign inv.active = active;
  assign inv.kind = pin_kind;
  assign inv.vpn = pin_vpn;
  assign inv.asid = pin_asid;
  assign inv.vmid = pin_vmid;
  assign inv_start = active && state == IDLE;

  // Request one row per bank until all 128 are read
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sweep_req[b] = active && !next_row[b][7];
      sweep_row[b] = next_row[b][6:0];
    end
  end

  // Cancel a compare whose row a fill rewrote after the read
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_hit_read[b] = fills.fill_valid && fills.fill_idx == {read_row[b], 2'(b)};
      fill_hit_data[b] = fills.fill_valid && fills.fill_idx == {data_row[b], 2'(b)};
    end
  end

  // Follow each read to its compare
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst || !active) begin
        next_row[b] <= '0;
        read_valid[b] <= 1'b0;
        data_valid[b] <= 1'b0;
      end else begin
        if (sweep_grant[b]) begin
          next_row[b] <= next_row[b] + 8'd1;
        end
        read_valid[b] <= sweep_grant[b];
        data_valid[b] <= read_valid[b] && !fill_hit_read[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_row <= sweep_row;
    data_row <= read_row;
  end

  // Compare the row, and clear it the next cycle on a match
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      stage_entry_t row_data;
      row_data = bank_rdata[b];
      check_row[b] = data_row[b];
      row_match[b] = data_valid[b] && !fill_hit_data[b] && check_row_valid[b] &&
                     inv_match(inv, row_data.vpn, row_data.asid, row_data.vmid);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      sweep_clear <= '0;
    end else begin
      sweep_clear <= row_match;
    end
  end

  always_ff @(posedge clk) begin
    sweep_clear_row <= data_row;
  end

  // End the sweep and let the reads made before the last clear leave.
  // The sweep itself outlasts every lookup accepted before the invalidation.
  always_comb begin
    swept = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (!next_row[b][7] || read_valid[b] || data_valid[b] || sweep_clear[b]) begin
        swept = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !active || !swept) begin
      drain <= '0;
    end else if (drain != 3'd4) begin
      drain <= drain + 3'd1;
    end
  end

  assign finish = active && drain == 3'd4 && !walk_busy;

  // Step the invalidation.
  // The acknowledge stays high until the pin register shows valid low.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      inv_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (active) begin
            state <= ACTIVE;
          end
        end
        ACTIVE: begin
          if (finish) begin
            state <= RELEASE;
            inv_ack <= 1'b1;
          end else if (!pin_valid) begin
            state <= IDLE;
          end
        end
        RELEASE: begin
          if (!pin_valid) begin
            state <= IDLE;
            inv_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          inv_ack <= 1'b0;
        end
      endcase
    end
  end

endmodule
