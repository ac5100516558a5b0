// Fill buffer

module fill_buffer
  import tlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Finished walks from the walk engine
  input  logic              done_valid,
  output logic              done_ready,
  input  logic              done_port,
  input  logic [8:0]        done_rob_tag,
  input  logic [35:0]       done_vpn,
  input  logic [15:0]       done_asid,
  input  logic [15:0]       done_vmid,
  input  logic [7:0]        done_gen,
  input  logic [1:0]        done_status,
  input  logic [27:0]       done_ppn,
  input  logic [7:0]        done_perm,
  input  logic              done_chunk_valid,
  input  logic [4:0]        done_chunk,
  input  logic              done_pending,

  // Request table
  input  logic              done_found,
  input  logic [11:0]       done_offset,
  output logic              done_take,

  // Broadcasts
  input  logic              squash0_valid,
  input  logic [8:0]        squash0_tag,
  input  logic              squash1_valid,
  input  logic [8:0]        squash1_tag,
  input  logic              head_valid,
  input  logic [8:0]        head_tag,

  // Current generation and invalidation
  input  logic [7:0]        gen,
  input  inv_t              inv,

  // Tracker allocation
  input  logic              track_free_any,
  input  logic              track_free_many,
  input  logic [6:0]        track_free_entry,
  output logic              track_alloc_capture,
  output logic              track_alloc,
  output logic              track_alloc_at_once,
  output logic [8:0]        track_alloc_tag,
  output logic [8:0]        track_alloc_idx,
  output logic              track_alloc_chunk_valid,
  output logic [4:0]        track_alloc_chunk,
  output logic              track_alloc_pending,

  // End of each entry's write, written or dropped
  output logic [1:0]        track_done_valid,
  output logic [1:0][6:0]   track_done_entry,
  output logic [1:0]        track_done_written,

  // Chunks of results that stage nothing
  output logic [31:0]       chunk_drop,

  // Response cycles
  input  logic [1:0]        check_empty,
  output logic [1:0]        bubble,
  output logic [1:0]        walk_rsp_valid,
  output logic [1:0][8:0]   walk_rsp_tag,
  output logic [1:0][39:0]  walk_rsp_pa,
  output logic [1:0][7:0]   walk_rsp_perm,
  output logic [1:0][1:0]   walk_rsp_status,

  // Bank write
  output logic              fill_req,
  output logic [8:0]        fill_idx,
  input  logic              fill_grant,
  output logic              fill_write_enable,
  output logic              fill_pending,
  output logic [3:0]        write_load,
  output logic [6:0]        write_row,
  output logic [127:0]      write_data,

  // Squash drops
  output logic              ev_squash_drop
);

  // Entry state
  logic [1:0]        valid;
  logic [1:0]        rsp_pending;
  logic [1:0]        write_pending;
  logic [1:0]        bubble_sent;
  logic [1:0][2:0]   bubble_age;
  logic              first;

  // Entry payload
  logic [1:0]        port;
  logic [1:0][8:0]   rob_tag;
  logic [1:0][1:0]   status;
  logic [1:0][35:0]  vpn;
  logic [1:0][15:0]  asid;
  logic [1:0][15:0]  vmid;
  logic [1:0][7:0]   entry_gen;
  logic [1:0][27:0]  ppn;
  logic [1:0][7:0]   perm;
  logic [1:0][11:0]  offset;
  logic [1:0]        pending;
  logic [1:0][6:0]   track_entry;

  // Write selection
  logic              write_armed;
  logic              write_index;

  // Hand-off decisions
  logic              slot;
  logic              dead;
  logic              inv_hit;
  logic              stale;
  logic              is_head;
  logic              track_ok;
  logic              staged;
  logic [1:0]        take_status;
  logic              keep;
  logic [1:0]        take;
  logic [1:0]        capture;
  logic [1:0]        entry_clk;

  // Per-entry terms
  logic [1:0]        entry_kill;
  logic [1:0]        entry_void;
  logic [1:0]        rsp_send;
  logic [1:0]        write_drop;
  logic [1:0]        write_end;
  logic              load;
  logic              load_index;
  logic              older;
  logic              younger;
  stage_entry_t      load_entry;
  logic [1:0]        entry_parity;

  // Accept a finished walk into a free entry
  assign done_ready = !valid[0] || !valid[1];
  assign done_take = done_valid && done_ready;
  assign slot = valid[0];

  // Judge the finished walk at the input.
  // Squashed or unknown walks vanish, and matched, stale or unplaced results answer retry.
  assign dead = rob_squashed(squash0_valid, squash0_tag, done_rob_tag) ||
                rob_squashed(squash1_valid, squash1_tag, done_rob_tag) || !done_found;
  assign inv_hit = inv.active && inv_match(inv, done_vpn, done_asid, done_vmid);
  assign stale = done_gen != gen;
  assign is_head = head_valid && done_rob_tag == head_tag;
  assign track_ok = track_free_many || (track_free_any && is_head);
  assign staged = done_status == STATUS_HIT && !inv_hit && !stale && track_ok;

  always_comb begin
    if (staged) begin
      take_status = STATUS_HIT;
    end else if (done_status == STATUS_FAULT && !inv_hit && !stale) begin
      take_status = STATUS_FAULT;
    end else begin
      take_status = STATUS_RETRY;
    end
  end

  assign keep = done_take && !dead;
  assign take[0] = keep && slot == 1'b0;
  assign take[1] = keep && slot == 1'b1;
  assign capture[0] = done_take && slot == 1'b0;
  assign capture[1] = done_take && slot == 1'b1;

  // Allocate the tracker entry
  assign track_alloc_capture = done_take;
  assign track_alloc = keep && staged;
  assign track_alloc_at_once = is_head && !track_free_many;
  assign track_alloc_tag = done_rob_tag;
  assign track_alloc_idx = done_vpn[8:0];
  assign track_alloc_chunk_valid = done_chunk_valid;
  assign track_alloc_chunk = done_chunk;
  assign track_alloc_pending = done_pending;

  // Drop the chunk of a result that stages nothing
  always_comb begin
    chunk_drop = '0;
    if (done_take && done_chunk_valid && (dead || !staged)) begin
      chunk_drop[done_chunk] = 1'b1;
    end
  end

  // Store every hand-off in the free entry; the valid bit says whether it is kept
  for (genvar i = 0; i < 2; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic        port_q;
    logic [8:0]  rob_tag_q;
    logic [1:0]  status_q;
    logic [35:0] vpn_q;
    logic [15:0] asid_q;
    logic [15:0] vmid_q;
    logic [7:0]  gen_q;
    logic [27:0] ppn_q;
    logic [7:0]  perm_q;
    logic [11:0] offset_q;
    logic        pending_q;
    logic [6:0]  track_entry_q;

    always_ff @(posedge entry_clk[i]) begin
      port_q <= done_port;
      rob_tag_q <= done_rob_tag;
      status_q <= take_status;
      vpn_q <= done_vpn;
      asid_q <= done_asid;
      vmid_q <= done_vmid;
      gen_q <= done_gen;
      ppn_q <= done_ppn;
      perm_q <= done_perm;
      offset_q <= done_offset;
      pending_q <= done_pending;
      track_entry_q <= track_free_entry;
    end

    assign port[i] = port_q;
    assign rob_tag[i] = rob_tag_q;
    assign status[i] = status_q;
    assign vpn[i] = vpn_q;
    assign asid[i] = asid_q;
    assign vmid[i] = vmid_q;
    assign entry_gen[i] = gen_q;
    assign ppn[i] = ppn_q;
    assign perm[i] = perm_q;
    assign offset[i] = offset_q;
    assign pending[i] = pending_q;
    assign track_entry[i] = track_entry_q;
  end

  // Drop terms of a waiting entry.
  // A squash removes the entry. An older generation voids it, so it writes nothing
  // and answers retry if it has not answered yet. An entry that was already waiting
  // when an invalidation became active is never compared with it (the A0 erratum).
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      entry_kill[i] = valid[i] && rob_squashed(squash1_valid, squash1_tag, rob_tag[i]);
      entry_void[i] = entry_gen[i] != gen;
    end
  end

  // Send responses in empty check cycles, the older entry first
  assign older = first;
  assign younger = !first;

  always_comb begin
    rsp_send = '0;
    for (int p = 0; p < 2; p++) begin
      if (valid[older] && rsp_pending[older] && !entry_kill[older] && port[older] == p[0] && check_empty[p]) begin
        rsp_send[older] = 1'b1;
      end else if (valid[younger] && rsp_pending[younger] && !entry_kill[younger] && port[younger] == p[0] &&
                   check_empty[p]) begin
        rsp_send[younger] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic         pick;
      logic [1:0]   send_status;
      pick = (rsp_send[older] && port[older] == p[0]) ? older : younger;
      send_status = status[pick];
      if (send_status == STATUS_HIT && entry_void[pick]) begin
        send_status = STATUS_RETRY;
      end
      walk_rsp_valid[p] = rsp_send[pick] && port[pick] == p[0];
      walk_rsp_tag[p] = rob_tag[pick];
      walk_rsp_status[p] = send_status;
      walk_rsp_pa[p] = (send_status == STATUS_HIT) ? {ppn[pick], offset[pick]} : '0;
      walk_rsp_perm[p] = (send_status == STATUS_HIT) ? perm[pick] : '0;
    end
  end

  // Ask each port for an empty response cycle, again if none came
  always_comb begin
    bubble = '0;
    for (int i = 0; i < 2; i++) begin
      if (valid[i] && rsp_pending[i] && !bubble_sent[i]) begin
        bubble[port[i]] = 1'b1;
      end
    end
  end

  // Compute each entry's parity ahead of the write choice
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      entry_parity[i] = ^{entry_gen[i], perm[i], vmid[i], asid[i], ppn[i], vpn[i]};
    end
  end

  // Pick the next write and load it beside its bank
  always_comb begin
    load = 1'b0;
    load_index = older;
    if (!write_armed) begin
      if (valid[older] && write_pending[older] && !entry_kill[older] && !entry_void[older]) begin
        load = 1'b1;
        load_index = older;
      end else if (valid[younger] && write_pending[younger] && !entry_kill[younger] && !entry_void[younger]) begin
        load = 1'b1;
        load_index = younger;
      end
    end
  end

  always_comb begin
    load_entry.vpn = vpn[load_index];
    load_entry.ppn = ppn[load_index];
    load_entry.asid = asid[load_index];
    load_entry.vmid = vmid[load_index];
    load_entry.perm = perm[load_index];
    load_entry.gen = entry_gen[load_index];
    load_entry.zero = '0;
    load_entry.parity = entry_parity[load_index];
  end

  assign write_data = load_entry;
  assign write_row = vpn[load_index][8:2];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_load[b] = load && vpn[load_index][1:0] == b[1:0];
    end
  end

  // Request the bank
  assign fill_req = write_armed;
  assign fill_idx = vpn[write_index][8:0];
  assign fill_pending = pending[write_index];

  // Staging write-enable term.
  // The write is suppressed when its entry is squashed or void. Entries that entered
  // while an invalidation is active passed the hand-off compare, so none is compared here.
  assign fill_write_enable = fill_grant && !entry_kill[write_index] && !entry_void[write_index];

  // End granted writes and those dropped while waiting
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      write_drop[i] = valid[i] && write_pending[i] && (entry_kill[i] || entry_void[i]);
      write_end[i] = (write_armed && write_index == i[0] && fill_grant) || write_drop[i];
      track_done_valid[i] = write_end[i];
      track_done_entry[i] = track_entry[i];
      track_done_written[i] = write_armed && write_index == i[0] && fill_write_enable;
    end
  end

  // Update the entries
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      rsp_pending <= '0;
      write_pending <= '0;
      bubble_sent <= '0;
      bubble_age <= '0;
      first <= 1'b0;
      write_armed <= 1'b0;
      write_index <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (take[i]) begin
          valid[i] <= 1'b1;
          rsp_pending[i] <= 1'b1;
          write_pending[i] <= staged;
          bubble_sent[i] <= 1'b0;
          bubble_age[i] <= '0;
        end else begin
          if (entry_kill[i] || (!(rsp_pending[i] && !rsp_send[i]) && !(write_pending[i] && !write_end[i]))) begin
            valid[i] <= 1'b0;
          end
          if (entry_kill[i] || rsp_send[i]) begin
            rsp_pending[i] <= 1'b0;
          end
          if (write_end[i]) begin
            write_pending[i] <= 1'b0;
          end
          if (bubble[port[i]] && rsp_pending[i] && !bubble_sent[i]) begin
            bubble_sent[i] <= 1'b1;
            bubble_age[i] <= '0;
          end else if (bubble_sent[i] && bubble_age[i] == 3'd7) begin
            bubble_sent[i] <= 1'b0;
          end else if (bubble_sent[i]) begin
            bubble_age[i] <= bubble_age[i] + 3'd1;
          end
        end
      end

      // Track the age order
      if (take[0] || take[1]) begin
        first <= valid[!slot] ? !slot : slot;
      end

      // Arm the loaded write until it ends
      if (load) begin
        write_armed <= 1'b1;
        write_index <= load_index;
      end else if (write_armed && write_end[write_index]) begin
        write_armed <= 1'b0;
      end
    end
  end

  assign ev_squash_drop = (done_take && dead) || (|entry_kill);

  // Check that the armed write belongs to a waiting entry
  always_ff @(posedge clk) begin
    if (!rst) begin
      a_write_owner : assert (!write_armed || (valid[write_index] && write_pending[write_index]));
    end
  end

endmodule
