// L2 cache model
`timescale 1ns/1ps

module l2_cache_model
  import tlb_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        l2_req_valid,
  output logic        l2_req_ready,
  input  logic [4:0]  l2_req_tag,
  input  logic        l2_req_op,
  input  logic [39:3] l2_req_addr,
  input  logic [63:0] l2_req_mask,
  output logic        l2_rsp_valid,
  output logic [4:0]  l2_rsp_tag,
  output logic [63:0] l2_rsp_data,
  output logic        l2_rsp_error
);

  // One request waiting for its response
  typedef struct {
    longint due;
    bit [4:0] tag;
    bit op;
    bit [36:0] addr;
    bit [63:0] mask;
    bit error;
    longint write_id;
  } pending_t;

  // Settings a test may change
  int latency;
  int jitter;
  int ready_percent;
  bit ready_hold_low;
  int walk_slots;

  // State
  pending_t pending [$];
  bit tag_busy [32];
  longint release_cycle;
  bit was_in_reset;
  bit reset_applied;
  bit held_valid;
  bit [4:0] held_tag;
  bit held_op;
  bit [36:0] held_addr;
  bit [63:0] held_mask;

  // Counts for the report
  int reads;
  int writes;
  int responses;
  int stale_responses;

  // Recorded accessed/dirty writes
  typedef struct {
    longint cycle;
    bit [36:0] addr;
    bit [63:0] mask;
  } write_t;
  write_t write_log [$];

  initial begin
    latency = 40;
    jitter = 0;
    ready_percent = 100;
    ready_hold_low = 1'b0;
    walk_slots = 16;
    release_cycle = 0;
    was_in_reset = 1'b1;
    reset_applied = 1'b0;
    held_valid = 1'b0;
    held_tag = '0;
    held_op = 1'b0;
    held_addr = '0;
    held_mask = '0;
    reads = 0;
    writes = 0;
    responses = 0;
    stale_responses = 0;
    for (int i = 0; i < 32; i++) tag_busy[i] = 1'b0;
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_tag = '0;
    l2_rsp_data = '0;
    l2_rsp_error = 1'b0;
  end

  // Committed users of a leaf PTE address
  // A lookup that was the ROB head while in flight counts as committed, because its walk takes a chunk that
  // is committed at once and may write before the commit broadcast or after a squash of its tag.
  function automatic bit committed_user(bit [36:0] addr, bit store);
    int loads;
    int stores;
    loads = 0;
    stores = 0;
    if (leaf_use.exists(addr)) begin
      loads += leaf_use[addr].loads;
      stores += leaf_use[addr].stores;
    end
    if (head_use.exists(addr)) begin
      loads += head_use[addr].loads;
      stores += head_use[addr].stores;
    end
    if (store) return stores > 0;
    return loads + stores > 0;
  endfunction

  // Check and take one request
  function automatic void take_request();
    pending_t entry;
    bit [36:0] addr;
    addr = l2_req_addr;
    if (cycle - release_cycle < L2_QUIET_CYCLES)
      fail($sformatf("L2 request tag %0d %0d cycles after core reset release, before the quiet window ended",
                     l2_req_tag, cycle - release_cycle));
    if (tag_busy[l2_req_tag])
      fail($sformatf("L2 request reuses tag %0d with a response outstanding", l2_req_tag));
    if (l2_req_op == 1'b0) begin
      reads++;
      if (l2_req_tag >= 16 || l2_req_tag >= walk_slots)
        fail($sformatf("L2 read with tag %0d, outside the walk slots", l2_req_tag));
      if (l2_req_mask != 64'd0) fail($sformatf("L2 read with mask %h, not zero", l2_req_mask));
      if (!table_page.exists(addr[36:9]))
        fail($sformatf("L2 read of %h, outside every page table", {addr, 3'b000}));
      if (!read_log.exists(addr)) read_log[addr] = {};
      read_log[addr].push_back(cycle);
      if (read_log[addr].size() > 4) void'(read_log[addr].pop_front());
      last_read[addr] = cycle;
    end else begin
      writes++;
      if (l2_req_tag < 16) fail($sformatf("L2 atomic write with tag %0d, not a log drain tag", l2_req_tag));
      if (l2_req_mask != 64'h40 && l2_req_mask != 64'hc0)
        fail($sformatf("L2 atomic write mask %h, not the accessed or accessed and dirty bits", l2_req_mask));
      else if (!committed_user(addr, l2_req_mask[PERM_D]))
        fail($sformatf("L2 atomic write mask %h to PTE %h with no committed %s using it", l2_req_mask,
                       {addr, 3'b000}, l2_req_mask[PERM_D] ? "store or head store" : "lookup or head lookup"));
      else
        pass();
      write_log.push_back('{cycle, addr, l2_req_mask});
      l2_write_seq++;
      l2_write_open[l2_write_seq] = addr;
    end
    entry.due = cycle + latency - 1 + ((jitter > 0) ? $urandom_range(jitter) : 0);
    entry.tag = l2_req_tag;
    entry.op = l2_req_op;
    entry.addr = addr;
    entry.mask = l2_req_mask;
    entry.error = read_error({addr, 3'b000}) && l2_req_op == 1'b0;
    entry.write_id = l2_req_op ? l2_write_seq : 0;
    pending.push_back(entry);
    tag_busy[l2_req_tag] = 1'b1;
  endfunction

  // Sample the request port
  always @(posedge clk) begin
    if (!rst_n) begin
      was_in_reset = 1'b1;
      reset_applied = 1'b1;
      held_valid = 1'b0;
      if (l2_req_valid === 1'b1 && l2_req_ready)
        fail("L2 request accepted while the core is in reset");
    end else begin
      if (was_in_reset) release_cycle = cycle;
      was_in_reset = 1'b0;
      if (held_valid) begin
        if (l2_req_valid !== 1'b1)
          fail($sformatf("L2 request tag %0d withdrawn before it was accepted", held_tag));
        else if (l2_req_tag != held_tag || l2_req_op != held_op || l2_req_addr != held_addr ||
                 l2_req_mask != held_mask)
          fail($sformatf("L2 request tag %0d changed while it waited for ready", held_tag));
      end
      if (l2_req_valid === 1'b1 && l2_req_ready) take_request();
      held_valid = l2_req_valid === 1'b1 && !l2_req_ready;
      held_tag = l2_req_tag;
      held_op = l2_req_op;
      held_addr = l2_req_addr;
      held_mask = l2_req_mask;
    end
  end

  // No request may rise while the core is in reset
  // Start at the first clock edge in reset, since a random start state may raise the request at time 0.
  always @(posedge l2_req_valid) begin
    if (rst_n === 1'b0 && reset_applied) fail("l2_req_valid rose while rst_n is low");
  end

  // Ready and responses
  always @(posedge clk) begin
    int pick;
    #(drive_delay);
    if (ready_hold_low) l2_req_ready <= 1'b0;
    else if (ready_percent >= 100) l2_req_ready <= 1'b1;
    else l2_req_ready <= ($urandom_range(99) < ready_percent);
    pick = -1;
    foreach (pending[i]) begin
      if (pending[i].due <= cycle && (pick < 0 || pending[i].due < pending[pick].due)) pick = i;
    end
    if (pick >= 0) begin
      pending_t entry;
      entry = pending[pick];
      pending.delete(pick);
      tag_busy[entry.tag] = 1'b0;
      l2_rsp_valid <= 1'b1;
      l2_rsp_tag <= entry.tag;
      l2_rsp_error <= entry.error;
      if (entry.op) begin
        l2_write_open.delete(entry.write_id);
        l2_rsp_data <= mem_read({entry.addr, 3'b000});
        pt_mem[entry.addr] = mem_read({entry.addr, 3'b000}) | entry.mask;
      end else begin
        l2_rsp_data <= entry.error ? 64'd0 : mem_read({entry.addr, 3'b000});
        if (!response_log.exists(entry.addr)) response_log[entry.addr] = {};
        response_log[entry.addr].push_back(cycle + 1);
        if (response_log[entry.addr].size() > 4) void'(response_log[entry.addr].pop_front());
      end
      responses++;
      if (!rst_n || cycle - release_cycle < L2_QUIET_CYCLES) stale_responses++;
    end else begin
      l2_rsp_valid <= 1'b0;
      l2_rsp_tag <= '0;
      l2_rsp_data <= '0;
      l2_rsp_error <= 1'b0;
    end
  end

  // Requests still waiting for a response
  function automatic int outstanding();
    return pending.size();
  endfunction

endmodule
