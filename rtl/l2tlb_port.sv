// Promotion read and L2 TLB fill port

module l2tlb_port
  import tlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Candidate from the tracker
  input  logic              candidate_valid,
  input  logic [8:0]        candidate_idx,
  output logic              take,

  // Promotion read
  output logic              read_req,
  output logic [8:0]        read_idx,
  input  logic              read_grant,
  input  logic              row_valid,
  input  logic [3:0][127:0] bank_rdata,

  // Clears and the active invalidation
  input  clear_event_t      clears,
  input  inv_t              inv,

  // Result for the tracker
  output logic              done,
  output logic              cancel,

  // Accepted promotion
  output logic              promote_valid,
  output logic [8:0]        promote_idx,
  output logic              promote_now,
  output logic              fill_sent,

  // Fill pins
  output logic              fill_valid,
  output logic [127:0]      fill_data,
  input  logic              fill_ready
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    READ,
    DATA,
    HELD,
    SENT,
    WITHDRAWN,
    CANCELLED
  } promotion_state_t;

  promotion_state_t state;
  logic [8:0]   idx;
  logic         idx_valid;
  logic         disturbed;
  logic         cleared_now;
  stage_entry_t row_data;
  stage_entry_t held;
  logic         data_inv_hit;
  logic         held_inv_hit;
  logic         accepted;
  logic         load;
  logic         held_clk;

  // Watch the row for clears and overwrites
  assign cleared_now = row_cleared(clears, idx);

  // Take a candidate when idle
  assign take = state == IDLE && candidate_valid;

  // Read the row
  assign read_req = state == REQUEST;
  assign read_idx = idx;

  // Check the row read
  assign row_data = bank_rdata[idx[1:0]];
  assign data_inv_hit = inv.active && inv_match(inv, row_data.vpn, row_data.asid, row_data.vmid);
  assign load = state == DATA && !disturbed && !cleared_now && idx_valid && !data_inv_hit;

  // Check the held fill
  assign held_inv_hit = inv.active && inv_match(inv, held.vpn, held.asid, held.vmid);
  assign accepted = state == HELD && fill_ready;

  // Report the outcome, for a held fill the cycle after it ends.
  // A clear cancels, and the tracker reads the row again if it is still linked.
  // An invalid row or a matching invalidation ends the promotion with nothing sent.
  always_comb begin
    done = 1'b0;
    cancel = 1'b0;
    case (state)
      REQUEST: begin
        cancel = cleared_now;
      end
      DATA: begin
        cancel = disturbed || cleared_now;
        done = !cancel && (!idx_valid || data_inv_hit);
      end
      SENT, WITHDRAWN: begin
        done = 1'b1;
      end
      CANCELLED: begin
        cancel = 1'b1;
      end
      default: begin
        done = 1'b0;
        cancel = 1'b0;
      end
    endcase
  end

  // Step the promotion
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      fill_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (cancel) begin
            state <= IDLE;
          end else if (read_grant) begin
            state <= READ;
          end
        end
        READ: begin
          state <= DATA;
        end
        DATA: begin
          if (load) begin
            state <= HELD;
            fill_valid <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        HELD: begin
          if (accepted) begin
            state <= SENT;
            fill_valid <= 1'b0;
          end else if (held_inv_hit) begin
            state <= WITHDRAWN;
            fill_valid <= 1'b0;
          end else if (cleared_now) begin
            state <= CANCELLED;
            fill_valid <= 1'b0;
          end
        end
        SENT, WITHDRAWN, CANCELLED: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      idx <= candidate_idx;
      disturbed <= row_cleared(clears, candidate_idx);
    end else if (state == DATA || state == HELD) begin
      disturbed <= cleared_now;
    end else begin
      disturbed <= disturbed || cleared_now;
    end
    if (state == REQUEST) begin
      idx_valid <= row_valid;
    end
  end

  // Hold the fill
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= row_data;
  end

  assign fill_data = held;

  // Mark the row promoted the cycle after the handshake.
  // The ready pin only ends the hold, to keep its path short, and a row
  // rewritten since the read is left alone.
  assign promote_valid = state == SENT && !disturbed && !cleared_now;
  assign promote_idx = idx;

  // Tell the lookups reading the row's flags in the marking cycle, since the
  // tracker entry that owned the row leaves in this cycle too. A clear of the
  // row in this cycle disturbs such a lookup anyway, so it is left out here.
  assign promote_now = state == SENT && !disturbed;

  // Report every transfer, also one whose row is not marked promoted
  assign fill_sent = state == SENT;

endmodule
