// Bank arbiter and read crossbar

module staging_crossbar
  import tlb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Lookup candidates, one per port
  input  logic [1:0]           candidate_valid,
  input  logic [1:0]           candidate_late,
  input  logic [1:0][8:0]      candidate_idx,
  output logic [1:0]           candidate_issue,
  output logic [1:0]           candidate_lose,

  // Requests at the pins, for the registered readies
  input  logic [1:0]           req_valid,
  input  logic [1:0]           req_ready,
  input  logic [1:0][1:0]      req_bank,
  output logic [1:0]           ready_hold,

  // Fill write, held off while a lookup compares its row
  input  logic                 fill_req,
  input  logic [8:0]           fill_idx,
  input  logic                 fill_hold,
  output logic                 fill_grant,

  // Sweep rows
  input  logic [3:0]           sweep_req,
  input  logic [3:0][6:0]      sweep_row,
  output logic [3:0]           sweep_grant,

  // Promotion read
  input  logic                 promotion_req,
  input  logic [8:0]           promotion_idx,
  output logic                 promotion_grant,

  // Bank reads and the write grant
  output logic [3:0]           bank_read,
  output logic [3:0][6:0]      bank_row,
  output logic [3:0]           bank_fill,

  // Read data to the check registers
  input  logic [3:0][127:0]    bank_rdata,
  input  logic [3:0]           bank_parity_ok,
  input  logic [1:0][1:0]      check_bank,
  output logic [1:0][127:0]    check_rdata,
  output logic [1:0]           check_parity_ok
);

  localparam int FILL = 0;
  localparam int SWEEP = 1;
  localparam int PROMOTION = 2;

  logic             conflict;
  logic             both_fresh;
  logic             winner;
  logic             fresh_winner;
  logic             fresh_winner_next;
  logic [3:0]       lookup_busy;
  logic [3:0][1:0]  port_of_bank;
  logic [3:0][2:0]  other_req;
  logic [3:0][2:0]  other_grant;
  logic [3:0][1:0]  turn;
  logic [3:0]       fill_bank_grant;
  logic [3:0]       promotion_bank_grant;
  logic [5:0][3:0]  wait_count;
  logic [5:0]       waiting;
  logic [5:0]       served;
  logic             force_cycle;
  logic [1:0]       pin_in;
  logic [1:0]       lose_next;

  // Resolve a bank conflict between the ports.
  // A late lookup always wins, and two fresh ones take turns.
  assign conflict = candidate_valid[0] && candidate_valid[1] && candidate_idx[0][1:0] == candidate_idx[1][1:0];
  assign both_fresh = !candidate_late[0] && !candidate_late[1];
  assign winner = candidate_late[0] ? 1'b0 : candidate_late[1] ? 1'b1 : fresh_winner;
  assign candidate_issue[0] = candidate_valid[0] && (!conflict || winner == 1'b0);
  assign candidate_issue[1] = candidate_valid[1] && (!conflict || winner == 1'b1);
  assign candidate_lose = candidate_valid & ~candidate_issue;
  assign fresh_winner_next = (conflict && both_fresh) ? !fresh_winner : fresh_winner;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_winner <= 1'b0;
    end else begin
      fresh_winner <= fresh_winner_next;
    end
  end

  // Predict next cycle's losers from the pins.
  // A request accepted now loses next cycle to the other port's late request,
  // or to its fresh request when that port has the turn. Its port then keeps
  // ready low for that cycle.
  assign pin_in = req_valid & req_ready;
  assign lose_next[0] = pin_in[0] &&
                        ((candidate_lose[1] && candidate_idx[1][1:0] == req_bank[0]) ||
                         (pin_in[1] && req_bank[1] == req_bank[0] && fresh_winner_next));
  assign lose_next[1] = pin_in[1] &&
                        ((candidate_lose[0] && candidate_idx[0][1:0] == req_bank[1]) ||
                         (pin_in[0] && req_bank[0] == req_bank[1] && !fresh_winner_next));

  // Mark the banks that lookups need
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup_busy[b] = (candidate_valid[0] && candidate_idx[0][1:0] == b[1:0]) ||
                       (candidate_valid[1] && candidate_idx[1][1:0] == b[1:0]);
      port_of_bank[b] = {candidate_issue[1] && candidate_idx[1][1:0] == b[1:0],
                         candidate_issue[0] && candidate_idx[0][1:0] == b[1:0]};
    end
  end

  // Share each free bank among fill, sweep and promotion in turn
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] order;
      other_req[b][FILL] = fill_req && !fill_hold && fill_idx[1:0] == b[1:0];
      other_req[b][SWEEP] = sweep_req[b];
      other_req[b][PROMOTION] = promotion_req && promotion_idx[1:0] == b[1:0];
      order = '0;
      case (turn[b])
        2'd1: begin
          if (other_req[b][SWEEP]) begin
            order[SWEEP] = 1'b1;
          end else if (other_req[b][PROMOTION]) begin
            order[PROMOTION] = 1'b1;
          end else if (other_req[b][FILL]) begin
            order[FILL] = 1'b1;
          end
        end
        2'd2: begin
          if (other_req[b][PROMOTION]) begin
            order[PROMOTION] = 1'b1;
          end else if (other_req[b][FILL]) begin
            order[FILL] = 1'b1;
          end else if (other_req[b][SWEEP]) begin
            order[SWEEP] = 1'b1;
          end
        end
        default: begin
          if (other_req[b][FILL]) begin
            order[FILL] = 1'b1;
          end else if (other_req[b][SWEEP]) begin
            order[SWEEP] = 1'b1;
          end else if (other_req[b][PROMOTION]) begin
            order[PROMOTION] = 1'b1;
          end
        end
      endcase
      other_grant[b] = lookup_busy[b] ? 3'b000 : order;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        turn[b] <= 2'd0;
      end else if (other_grant[b][FILL]) begin
        turn[b] <= 2'd1;
      end else if (other_grant[b][SWEEP]) begin
        turn[b] <= 2'd2;
      end else if (other_grant[b][PROMOTION]) begin
        turn[b] <= 2'd0;
      end
    end
  end

  // Collect the grants
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_bank_grant[b] = other_grant[b][FILL];
      promotion_bank_grant[b] = other_grant[b][PROMOTION];
      sweep_grant[b] = other_grant[b][SWEEP];
    end
  end

  assign fill_grant = |fill_bank_grant;
  assign promotion_grant = |promotion_bank_grant;

  // Drive the bank controls
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = (|port_of_bank[b]) || sweep_grant[b] || promotion_bank_grant[b];
      bank_fill[b] = fill_bank_grant[b];
      if (port_of_bank[b][0]) begin
        bank_row[b] = candidate_idx[0][8:2];
      end else if (port_of_bank[b][1]) begin
        bank_row[b] = candidate_idx[1][8:2];
      end else if (promotion_bank_grant[b]) begin
        bank_row[b] = promotion_idx[8:2];
      end else begin
        bank_row[b] = sweep_row[b];
      end
    end
  end

  // Count the cycles each fill, sweep row or promotion read has waited
  assign waiting = {promotion_req, sweep_req, fill_req};
  assign served = {promotion_grant, sweep_grant, fill_grant};

  always_ff @(posedge clk) begin
    for (int r = 0; r < 6; r++) begin
      if (rst || !waiting[r] || served[r]) begin
        wait_count[r] <= '0;
      end else if (wait_count[r] != 4'(FORCE_WAIT)) begin
        wait_count[r] <= wait_count[r] + 4'd1;
      end
    end
  end

  // Hold both readies low while one of them is overdue
  always_comb begin
    force_cycle = 1'b0;
    for (int r = 0; r < 6; r++) begin
      if (waiting[r] && !served[r] && wait_count[r] >= 4'(FORCE_WAIT - 1)) begin
        force_cycle = 1'b1;
      end
    end
  end

  assign ready_hold = lose_next | {2{force_cycle}};

  // Select the read data of each check register
  assign check_rdata[0] = bank_rdata[check_bank[0]];
  assign check_rdata[1] = bank_rdata[check_bank[1]];
  assign check_parity_ok[0] = bank_parity_ok[check_bank[0]];
  assign check_parity_ok[1] = bank_parity_ok[check_bank[1]];

endmodule
