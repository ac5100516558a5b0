// Scoreboard
`timescale 1ns/1ps

module tlb_scoreboard
  import tlb_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lookup0_req_valid,
  input  logic         lookup0_req_ready,
  input  logic [8:0]   lookup0_req_rob_tag,
  input  logic         lookup0_rsp_valid,
  input  logic [8:0]   lookup0_rsp_rob_tag,
  input  logic [39:0]  lookup0_rsp_pa,
  input  logic [7:0]   lookup0_rsp_perm,
  input  logic [1:0]   lookup0_rsp_status,
  input  logic         lookup1_req_valid,
  input  logic         lookup1_req_ready,
  input  logic [8:0]   lookup1_req_rob_tag,
  input  logic         lookup1_rsp_valid,
  input  logic [8:0]   lookup1_rsp_rob_tag,
  input  logic [39:0]  lookup1_rsp_pa,
  input  logic [7:0]   lookup1_rsp_perm,
  input  logic [1:0]   lookup1_rsp_status,
  input  logic         rob_commit_valid,
  input  logic [8:0]   rob_commit_tag,
  input  logic         rob_squash_valid,
  input  logic [8:0]   rob_squash_tag,
  input  logic         rob_switch_valid,
  input  logic [15:0]  rob_switch_asid,
  input  logic [15:0]  rob_switch_vmid,
  input  logic [27:0]  rob_switch_guest_root,
  input  logic [27:0]  rob_switch_host_root,
  input  logic         rob_switch_two_stage,
  input  logic         l2_req_valid,
  input  logic         l2_req_ready,
  input  logic [4:0]   l2_req_tag,
  input  logic         l2_req_op,
  input  logic [39:3]  l2_req_addr,
  input  logic [63:0]  l2_req_mask,
  input  logic         l2tlb_fill_valid,
  input  logic [127:0] l2tlb_fill_data,
  input  logic         l2tlb_fill_ready,
  input  logic         inv_valid,
  input  logic [2:0]   inv_kind,
  input  logic [35:0]  inv_vpn,
  input  logic [15:0]  inv_asid,
  input  logic [15:0]  inv_vmid,
  input  logic         inv_ack
);

  // Invalidation record
  typedef struct {
    bit [2:0] kind;
    bit [35:0] vpn;
    bit [15:0] asid;
    bit [15:0] vmid;
    longint start;
    longint ack;
    longint done;
  } inv_rec_t;

  // Committed hit
  typedef struct {
    longint seq;
    bit [47:0] va;
    bit store;
    bit [15:0] asid;
    bit [15:0] vmid;
    longint hs_cycle;
    longint commit_cycle;
    bit [39:0] leaf_a;
    bit [39:0] leaf_b;
    bit ad_exempt;
  } committed_t;

  // Statistics
  int responses;
  int hits;
  int fast_hits;
  int walked_hits;
  int faults;
  int retries;
  int late_responses;
  int squash_drops_seen;
  int max_hit_latency;
  int min_hit_latency;
  int fills;
  int accepted [2];
  int handshakes;
  longint walk_done_cycles [$];
  int max_retries;
  int walk_retries;
  longint squashed_offer_delay;

  // Invalidation state
  bit inv_active;
  inv_rec_t inv_now;
  inv_rec_t inv_history [$];
  bit ack_seen;
  int ack_high_after_drop;

  // Committed state
  committed_t committed [$];
  longint commit_key [bit [67:0]];
  int fill_counts [bit [67:0]];
  int walk_response_delay;

  // Attempts on watched pages
  typedef struct {
    bit [35:0] vpn;
    int port;
    longint hs_cycle;
    longint rsp_cycle;
    bit [1:0] status;
    bit [27:0] ppn;
  } attempt_t;
  bit watched [bit [35:0]];
  attempt_t attempts [$];

  // Committed accessed/dirty writes outstanding when the invalidation began
  longint inv_write_ids [$];
  int inv_writes_waited;

  // Promotion delays of committed walks
  bit promotion_watch;
  longint promotion_due [bit [67:0]];
  int promotion_max_delay;
  int promotions_timed;

  // Translations held by the core's L1 TLBs, by port and translation key, and by its L2 TLB, by translation key
  bit [27:0] l1_tlb [bit [68:0]];
  bit [27:0] l2_tlb [bit [67:0]];

  // Reset state
  bit in_reset;
  longint reset_release_cycle;
  bit checks_armed;
  int resets_seen;

  initial begin
    responses = 0;
    hits = 0;
    fast_hits = 0;
    walked_hits = 0;
    faults = 0;
    retries = 0;
    late_responses = 0;
    squash_drops_seen = 0;
    max_hit_latency = 0;
    min_hit_latency = 1000;
    fills = 0;
    accepted[0] = 0;
    accepted[1] = 0;
    handshakes = 0;
    max_retries = 0;
    walk_retries = 0;
    squashed_offer_delay = -1;
    walk_response_delay = 0;
    inv_active = 1'b0;
    ack_seen = 1'b0;
    ack_high_after_drop = 0;
    inv_writes_waited = 0;
    promotion_watch = 1'b0;
    promotion_max_delay = 0;
    promotions_timed = 0;
    in_reset = 1'b1;
    reset_release_cycle = 0;
    checks_armed = 1'b0;
    resets_seen = 0;
  end

  // Key of a translation for the fill checks
  function automatic bit [67:0] translation_key(bit [15:0] vmid, bit [15:0] asid, bit [35:0] vpn);
    return {vmid, asid, vpn};
  endfunction

  // Oldest domain of a lookup
  function automatic int first_epoch(longint hs_cycle);
    int e;
    e = epochs.size() - 1;
    while (e > 0 && epoch_cycle[e] > hs_cycle - 3) e--;
    return e;
  endfunction

  // Legal reference translations
  function automatic void candidates(bit [47:0] va, int epoch, ref xlate_t list [$]);
    list.delete();
    for (int e = epoch; e < epochs.size(); e++) begin
      list.push_back(translate(va, epochs[e], 1'b0, cycle));
      if (overlay_open(cycle)) list.push_back(translate(va, epochs[e], 1'b1, cycle));
    end
  endfunction

  // Describe a reference translation
  function automatic string show(xlate_t x);
    if (x.fault) return "fault";
    return $sformatf("ppn %h perm %h", x.ppn, x.perm);
  endfunction

  // Check one response
  function automatic void check_response(int port, bit [8:0] tag, bit [47:0] va, bit store, bit [15:0] asid,
                                         bit [15:0] vmid, longint hs_cycle,
                                         int epoch, bit [1:0] status, bit [39:0] pa, bit [7:0] perm,
                                         output bit walked, output bit [39:0] leaf_a, output bit [39:0] leaf_b);
    xlate_t list [$];
    bit match;
    bit any_fault;
    string expected;
    int latency;
    walked = 1'b0;
    leaf_a = '0;
    leaf_b = '0;
    candidates(va, epoch, list);
    match = 1'b0;
    any_fault = 1'b0;
    expected = "";
    foreach (list[i]) begin
      expected = {expected, (i > 0) ? " or " : "", show(list[i])};
      if (list[i].fault) begin
        any_fault = 1'b1;
        continue;
      end
      if (leaf_a == 0) leaf_a = list[i].leaf_addr;
      else if (list[i].leaf_addr != leaf_a) leaf_b = list[i].leaf_addr;
      if (last_read.exists(list[i].leaf_addr[39:3]) && last_read[list[i].leaf_addr[39:3]] > hs_cycle) walked = 1'b1;
      if (status == STATUS_HIT && pa == {list[i].ppn, va[11:0]} && perm[5:0] == list[i].perm[5:0] &&
          perm[PERM_A] && (perm[PERM_D] || !store) &&
          (!perm[PERM_D] || store || list[i].perm[PERM_D] || store_page.exists(va[47:12])))
        match = 1'b1;
    end
    latency = cycle - hs_cycle;
    if (latency <= HIT_LATENCY_MAX && status != STATUS_RETRY) check_pipeline_clear(port, tag, hs_cycle, latency);
    case (status)
      STATUS_HIT: begin
        hits++;
        if (!match)
          fail($sformatf("port %0d tag %h va %h %s hit pa %h perm %h, expected %s", port, tag, va,
                         store ? "store" : "load", pa, perm, expected));
        else
          pass();
        if (latency > HIT_LATENCY_MAX && walked) begin
          walked_hits++;
          walk_done_cycles.push_back(cycle);
          check_walk_end(port, tag, va, asid, vmid, hs_cycle, leaf_a, leaf_b);
        end else begin
          walked = 1'b0;
          fast_hits++;
          if (latency > max_hit_latency) max_hit_latency = latency;
          if (latency < min_hit_latency) min_hit_latency = latency;
          if (latency > HIT_LATENCY_MAX)
            fail($sformatf("port %0d tag %h va %h hit after %0d cycles with no walk, more than %0d", port, tag,
                           va, latency, HIT_LATENCY_MAX));
          else if (latency < HIT_LATENCY_MIN)
            fail($sformatf("port %0d tag %h va %h hit after %0d cycles, fewer than %0d", port, tag, va, latency,
                           HIT_LATENCY_MIN));
        end
      end
      STATUS_FAULT: begin
        faults++;
        if (!any_fault)
          fail($sformatf("port %0d tag %h va %h fault, expected %s", port, tag, va, expected));
        else
          pass();
      end
      STATUS_RETRY: begin
        retries++;
        if (latency > HIT_LATENCY_MAX && walked) begin
          walk_retries++;
          walk_done_cycles.push_back(cycle);
        end
      end
      default: begin
        fail($sformatf("port %0d tag %h status 3, which is not used", port, tag));
      end
    endcase
  endfunction

  // Put a request back into its port queue in ROB order
  function automatic void queue_by_age(int port, port_req_t request);
    int place;
    port_req_t waiting [$];
    waiting = port_queue[port];
    place = waiting.size();
    foreach (waiting[i]) begin
      if (waiting[i].seq > request.seq) begin
        place = i;
        break;
      end
    end
    port_queue[port].insert(place, request);
  endfunction

  // Leaf response of a walk
  function automatic longint leaf_response(bit [39:0] leaf, longint hs_cycle);
    longint found;
    int count;
    cycle_list_t times;
    found = 0;
    count = 0;
    if (leaf == 0 || !response_log.exists(leaf[39:3])) return 0;
    times = response_log[leaf[39:3]];
    foreach (times[i]) begin
      if (times[i] > hs_cycle && times[i] <= cycle) begin
        found = times[i];
        count++;
      end
    end
    return (count == 1) ? found : 0;
  endfunction

  // Walks met by a switch or invalidation
  function automatic void check_walk_end(int port, bit [8:0] tag, bit [47:0] va, bit [15:0] asid, bit [15:0] vmid,
                                         longint hs_cycle, bit [39:0] leaf_a, bit [39:0] leaf_b);
    longint leaf_cycle;
    leaf_cycle = leaf_response(leaf_a, hs_cycle);
    if (leaf_cycle == 0 || leaf_b != 0) return;
    if (cycle - leaf_cycle > walk_response_delay) walk_response_delay = cycle - leaf_cycle;
    for (int e = 1; e < epochs.size(); e++) begin
      if (epoch_cycle[e] > hs_cycle + 4 && epoch_cycle[e] + 4 <= leaf_cycle)
        fail($sformatf("port %0d tag %h va %h hit from a walk that was in its slot at the switch of cycle %0d",
                       port, tag, va, epoch_cycle[e]));
    end
    // Take the later allocation cycle, 5 after the handshake, since a walked lookup may have waited for its bank.
    foreach (inv_history[i]) begin
      if (hs_cycle + 5 < inv_history[i].ack - 1 && leaf_cycle > inv_history[i].start + 2 &&
          inv_matches(inv_history[i].kind, inv_history[i].vpn, inv_history[i].asid, inv_history[i].vmid,
                      va[47:12], asid, vmid))
        fail($sformatf("port %0d tag %h va %h hit from a walk that was in its slot during the invalidation of cycle %0d",
                       port, tag, va, inv_history[i].start));
    end
    if (inv_active && leaf_cycle > inv_now.start + 2 &&
        inv_matches(inv_now.kind, inv_now.vpn, inv_now.asid, inv_now.vmid, va[47:12], asid,
                    vmid))
      fail($sformatf("port %0d tag %h va %h hit from a walk that was in its slot during the invalidation of cycle %0d",
                     port, tag, va, inv_now.start));
  endfunction

  // Lookups met by a switch
  function automatic void check_pipeline_clear(int port, bit [8:0] tag, longint hs_cycle, int latency);
    longint bank_cycle;
    bank_cycle = hs_cycle + latency - 4;
    for (int e = 1; e < epochs.size(); e++) begin
      if (bank_cycle <= epoch_cycle[e] && cycle >= epoch_cycle[e] + 4)
        fail($sformatf("port %0d tag %h answered %s although the switch of cycle %0d cleared its row in flight",
                       port, tag, "other than retry", epoch_cycle[e]));
    end
  endfunction

  // One response at a port
  function automatic void response(int port, bit [8:0] tag, bit [1:0] status, bit [39:0] pa, bit [7:0] perm);
    bit walked;
    bit [39:0] leaf_a;
    bit [39:0] leaf_b;
    responses++;
    if (rob[tag].state == I_ISSUED && rob[tag].port == port && !rob[tag].zombie) begin
      if (watched.exists(rob[tag].va[47:12]))
        attempts.push_back('{rob[tag].va[47:12], port, rob[tag].hs_cycle, cycle, status, pa[39:12]});
      check_response(port, tag, rob[tag].va, rob[tag].store, rob[tag].asid, rob[tag].vmid, rob[tag].hs_cycle,
                     rob[tag].epoch, status, pa, perm,
                     walked, leaf_a, leaf_b);
      if (status == STATUS_RETRY) begin
        int delay;
        rob[tag].retries++;
        if (rob[tag].retries > max_retries) max_retries = rob[tag].retries;
        if (rob[tag].retries == retry_limit)
          fail($sformatf("port %0d tag %h va %h answered retry %0d times", port, tag, rob[tag].va, retry_limit));
        rob[tag].state = I_QUEUED;
        delay = $urandom_range(retry_delay_max, retry_delay_min);
        queue_by_age(port, '{tag, rob[tag].seq, cycle + delay});
      end else begin
        // Install a hit only in an L1 TLB that lacks the page, since an L1 TLB that holds it asks for no lookup
        if (status == STATUS_HIT && !l1_tlb.exists({port[0], translation_key(rob[tag].vmid, rob[tag].asid, rob[tag].va[47:12])}))
          l1_tlb[{port[0], translation_key(rob[tag].vmid, rob[tag].asid, rob[tag].va[47:12])}] = pa[39:12];
        rob[tag].state = I_DONE;
        rob[tag].done_cycle = cycle;
        rob[tag].hit = status == STATUS_HIT;
        rob[tag].fault = status == STATUS_FAULT;
        rob[tag].walked = walked;
        rob[tag].pa = pa;
        rob[tag].perm = perm;
        rob[tag].leaf_a = leaf_a;
        rob[tag].leaf_b = leaf_b;
      end
      return;
    end
    foreach (late[i]) begin
      if (late[i].port == port && late[i].tag == tag) begin
        if (cycle > late[i].deadline) continue;
        late_responses++;
        check_response(port, tag, late[i].va, late[i].store, late[i].asid, late[i].vmid, late[i].hs_cycle,
                       late[i].epoch, status, pa, perm,
                       walked, leaf_a, leaf_b);
        late.delete(i);
        return;
      end
    end
    fail($sformatf("port %0d response for tag %h, which has no lookup waiting (status %0d pa %h)", port, tag,
                   status, pa));
  endfunction

  // One accepted lookup
  function automatic void handshake(int port, bit [8:0] tag);
    handshakes++;
    accepted[port]++;
    if (presented[port].tag == tag && rob[tag].seq == presented[port].seq && rob[tag].state == I_SQUASHED) begin
      squash_drops_seen++;
      squashed_offer_delay = cycle - rob[tag].squash_cycle;
      if (cycle <= rob[tag].squash_cycle + SQUASH_RSP_WINDOW) return;
      late.push_back('{port, tag, rob[tag].seq, 64'h7fff_ffff_ffff_ffff, rob[tag].va, rob[tag].store,
                       rob[tag].asid, rob[tag].vmid, epochs.size() - 1, cycle});
      rob[tag].zombie = 1'b1;
      zombies++;
      rob_squash(tag);
      return;
    end
    if (rob[tag].state != I_QUEUED || rob[tag].port != port) begin
      fail($sformatf("port %0d accepted tag %h, which the bench did not present", port, tag));
      return;
    end
    rob[tag].state = I_ISSUED;
    rob[tag].hs_cycle = cycle;
    if (rob[tag].store) store_page[rob[tag].va[47:12]] = 1'b1;
    if (rob[tag].first_hs_cycle == 0) rob[tag].first_hs_cycle = cycle;
    rob[tag].epoch = first_epoch(cycle);

    // Start the exemption afresh, because only this attempt's walk can log updates.
    rob[tag].ad_exempt = 1'b0;
    if (inv_active && inv_matches(inv_now.kind, inv_now.vpn, inv_now.asid, inv_now.vmid, rob[tag].va[47:12],
                                  rob[tag].asid, rob[tag].vmid))
      rob[tag].ad_exempt = 1'b1;

    // Exempt A0 lookups until the firmware flush, because a stale entry with a voided chunk can be hit.
    foreach (inv_history[i]) begin
      if (cycle <= inv_history[i].done &&
          inv_matches(inv_history[i].kind, inv_history[i].vpn, inv_history[i].asid, inv_history[i].vmid,
                      rob[tag].va[47:12], rob[tag].asid, rob[tag].vmid))
        rob[tag].ad_exempt = 1'b1;
    end

    // Count a lookup issued at the head
    head_user(tag);
  endfunction

  // Record the head's lookup in flight as a user of its leaf PTEs
  function automatic void head_user(bit [8:0] tag);
    xlate_t list [$];
    bit [36:0] addr;
    if (rob_count() == 0 || tag != rob_head || rob[tag].state != I_ISSUED) return;
    candidates(rob[tag].va, rob[tag].epoch, list);
    foreach (list[i]) begin
      if (list[i].fault) continue;
      addr = list[i].leaf_addr[39:3];
      if (!head_use.exists(addr)) head_use[addr] = '{0, 0};
      if (rob[tag].store) head_use[addr].stores++;
      else head_use[addr].loads++;
    end
  endfunction

  // Commit broadcast
  function automatic void commit(bit [8:0] tag);
    bit [8:0] t;
    bit [67:0] key;
    if (tag_distance(rob_head, tag) > rob_count()) begin
      fail($sformatf("commit of head %h outside the ROB %h..%h", tag, rob_head, rob_tail));
      return;
    end
    t = rob_head;
    while (t != tag) begin
      if (rob[t].state != I_DONE) fail($sformatf("commit passes tag %h, which has not finished", t));
      rob[t].state = I_COMMITTED;
      rob[t].commit_cycle = cycle;
      if (rob[t].hit) begin
        committed_t entry;
        if (rob[t].leaf_a != 0) begin
          if (!leaf_use.exists(rob[t].leaf_a[39:3])) leaf_use[rob[t].leaf_a[39:3]] = '{0, 0};
          if (rob[t].store) leaf_use[rob[t].leaf_a[39:3]].stores++;
          else leaf_use[rob[t].leaf_a[39:3]].loads++;
        end
        if (rob[t].leaf_b != 0) begin
          if (!leaf_use.exists(rob[t].leaf_b[39:3])) leaf_use[rob[t].leaf_b[39:3]] = '{0, 0};
          if (rob[t].store) leaf_use[rob[t].leaf_b[39:3]].stores++;
          else leaf_use[rob[t].leaf_b[39:3]].loads++;
        end
        key = translation_key(rob[t].vmid, rob[t].asid, rob[t].va[47:12]);
        if (!commit_key.exists(key) || commit_key[key] < rob[t].hs_cycle) commit_key[key] = rob[t].hs_cycle;
        if (promotion_watch && rob[t].walked && !promotion_due.exists(key)) promotion_due[key] = cycle;
        entry.seq = rob[t].seq;
        entry.va = rob[t].va;
        entry.store = rob[t].store;
        entry.asid = rob[t].asid;
        entry.vmid = rob[t].vmid;
        entry.hs_cycle = rob[t].hs_cycle;
        entry.commit_cycle = cycle;
        entry.leaf_a = rob[t].leaf_a;
        entry.leaf_b = rob[t].leaf_b;
        entry.ad_exempt = rob[t].ad_exempt;
        committed.push_back(entry);
      end
      t++;
    end
    rob_head = tag;
    head_user(tag);
  endfunction

  // Squash broadcast: tag and every younger instruction
  function automatic void squash(bit [8:0] tag);
    bit [8:0] t;
    squash_on_pins = 1'b0;
    last_squash_cycle = cycle;
    foreach (late[i]) begin
      if (late[i].deadline == 64'h7fff_ffff_ffff_ffff && !older(late[i].tag, tag)) begin
        late[i].deadline = cycle + SQUASH_RSP_WINDOW;
        zombies--;
      end
    end
    if (tag_distance(rob_head, tag) > rob_count()) return;
    t = tag;
    while (t != rob_tail) begin
      if (rob[t].state == I_ISSUED)
        late.push_back('{rob[t].port, t, rob[t].seq, cycle + SQUASH_RSP_WINDOW, rob[t].va, rob[t].store,
                         rob[t].asid, rob[t].vmid, rob[t].epoch, rob[t].hs_cycle});
      if (rob[t].state == I_QUEUED || rob[t].state == I_ISSUED || rob[t].state == I_DONE) begin
        rob[t].state = I_SQUASHED;
        rob[t].squash_cycle = cycle;
      end
      t++;
    end
    rob_tail = tag;
  endfunction

  // Exempt dropped updates
  function automatic void exempt_uncommitted(bit all, bit [2:0] kind, bit [35:0] vpn, bit [15:0] asid,
                                            bit [15:0] vmid);
    bit [8:0] t;
    t = rob_head;
    while (t != rob_tail) begin
      if (all || inv_matches(kind, vpn, asid, vmid, rob[t].va[47:12], rob[t].asid, rob[t].vmid))
        rob[t].ad_exempt = 1'b1;
      t++;
    end
  endfunction

  // Exempt the committed translations of a page from the accessed/dirty checks
  function automatic void exempt_va(bit [47:0] va);
    foreach (committed[i]) begin
      if (committed[i].va[47:12] == va[47:12]) committed[i].ad_exempt = 1'b1;
    end
  endfunction

  // Accessed and dirty bits written
  function automatic bit ad_written(committed_t entry);
    bit [63:0] word;
    bit [63:0] need;
    need = entry.store ? 64'hc0 : 64'h40;

    // Accept a PTE that the test replaced after the lookup, since its old bits are gone.
    if (entry.leaf_a != 0 && rewritten.exists(entry.leaf_a[39:3]) && rewritten[entry.leaf_a[39:3]] >= entry.hs_cycle)
      return 1'b1;
    if (entry.leaf_a != 0) begin
      word = mem_read(entry.leaf_a);
      if ((word & need) == need) return 1'b1;
    end
    if (entry.leaf_b != 0) begin
      word = mem_read(entry.leaf_b);
      if ((word & need) == need) return 1'b1;
    end
    return entry.leaf_a == 0 && entry.leaf_b == 0;
  endfunction

  // Invalidation acknowledged
  function automatic void inv_acknowledged();
    if (cycle - inv_now.start < 128)
      fail($sformatf("inv_ack %0d cycles after the invalidation began, before a sweep of 128 rows could end",
                     cycle - inv_now.start));
    foreach (committed[i]) begin
      // A commit at the pins up to the invalidation's first cycle is kept, even while still in the broadcast stages.
      if (committed[i].ad_exempt || committed[i].commit_cycle > inv_now.start) continue;
      if (!inv_matches(inv_now.kind, inv_now.vpn, inv_now.asid, inv_now.vmid, committed[i].va[47:12],
                       committed[i].asid, committed[i].vmid)) continue;
      if (!ad_written(committed[i]))
        fail($sformatf("inv_ack before the committed %s of va %h wrote its accessed/dirty bits",
                       committed[i].store ? "store" : "load", committed[i].va));
      else
        pass();
    end
    foreach (inv_write_ids[i]) begin
      if (l2_write_open.exists(inv_write_ids[i]))
        fail($sformatf("inv_ack while the L2 atomic write to PTE %h of a committed matching page is still outstanding",
                       {l2_write_open[inv_write_ids[i]], 3'b000}));
      else
        pass();
    end
    inv_writes_waited += inv_write_ids.size();
    inv_now.ack = cycle;
    if (revision_b0) begin
      inv_now.done = cycle;
      overlays_close(cycle);
    end
    inv_history.push_back(inv_now);
    inv_ack_cycle = cycle;
    l1_tlb_invalidate(inv_now.kind, inv_now.vpn, inv_now.asid, inv_now.vmid);
  endfunction

  // Committed accessed/dirty writes in flight that the new invalidation must wait for.
  // A leaf shared with a committed translation that the invalidation does not match is left out, because
  // its write may belong to that translation.
  function automatic void open_matching_writes();
    inv_write_ids.delete();
    foreach (l2_write_open[id]) begin
      int matching;
      int other;
      matching = 0;
      other = 0;
      foreach (committed[i]) begin
        if (committed[i].leaf_a[39:3] != l2_write_open[id] && committed[i].leaf_b[39:3] != l2_write_open[id]) continue;
        if (inv_matches(inv_now.kind, inv_now.vpn, inv_now.asid, inv_now.vmid, committed[i].va[47:12],
                        committed[i].asid, committed[i].vmid))
          matching++;
        else
          other++;
      end
      if (matching > 0 && other == 0) inv_write_ids.push_back(id);
    end
  endfunction

  // Order of a sweep clear against lookups of one page.
  // A hit on the old translation leaves 4 cycles after its bank cycle, and any clear of the row from its bank
  // cycle on turns it into retry, so the clear came at least 4 cycles after that bank cycle. A lookup that answered
  // retry from the pipeline saw a clear or an invalid row by its own bank cycle plus 3, and a lookup that walked
  // saw the row invalid in its bank cycle, at most 2 cycles after its handshake. Either must therefore come
  // after the stale hit's bank cycle, plus 4 for a walk.
  function automatic void check_clear_order(bit [35:0] vpn, bit [27:0] old_ppn, longint ack_cycle, output int stale,
                                            output int cleared);
    stale = 0;
    cleared = 0;
    foreach (attempts[i]) begin
      longint stale_bank;
      if (attempts[i].vpn != vpn) continue;
      if (attempts[i].status != STATUS_HIT || attempts[i].ppn != old_ppn ||
          attempts[i].rsp_cycle - attempts[i].hs_cycle > HIT_LATENCY_MAX) begin
        cleared++;
        continue;
      end
      stale++;
      stale_bank = attempts[i].rsp_cycle - 4;
      if (attempts[i].rsp_cycle >= ack_cycle)
        fail($sformatf("port %0d hit the old translation of vpn %h in cycle %0d, not before inv_ack in cycle %0d",
                       attempts[i].port, vpn, attempts[i].rsp_cycle, ack_cycle));
      else
        pass();
      foreach (attempts[j]) begin
        longint latency;
        if (attempts[j].vpn != vpn) continue;
        latency = attempts[j].rsp_cycle - attempts[j].hs_cycle;
        if (latency <= HIT_LATENCY_MAX && attempts[j].status == STATUS_RETRY && attempts[j].rsp_cycle - 4 <= stale_bank)
          fail($sformatf("port %0d hit the old translation of vpn %h from bank cycle %0d, after a lookup in bank cycle %0d answered retry",
                         attempts[i].port, vpn, stale_bank, attempts[j].rsp_cycle - 4));
        else if (latency > HIT_LATENCY_MAX && attempts[j].hs_cycle + 2 <= stale_bank + 4)
          fail($sformatf("port %0d hit the old translation of vpn %h from bank cycle %0d, although a lookup accepted in cycle %0d found the row invalid",
                         attempts[i].port, vpn, stale_bank, attempts[j].hs_cycle));
        else
          pass();
      end
    end
  endfunction

  // Promotion delays after commit
  function automatic void check_promotion_delays(int bound);
    foreach (promotion_due[key]) begin
      if (cycle - promotion_due[key] > bound)
        fail($sformatf("committed walk of vpn %h not promoted %0d cycles after its commit", key[35:0],
                       cycle - promotion_due[key]));
    end
    if (promotion_max_delay > bound)
      fail($sformatf("a committed walk was promoted %0d cycles after its commit, more than %0d", promotion_max_delay, bound));
    else if (promotions_timed == 0)
      fail("no committed walk was promoted while promotion delays were measured");
    else
      pass();
    $display("[%0d] %s: %0d promotions, longest commit-to-promotion time %0d cycles", cycle, test_name,
             promotions_timed, promotion_max_delay);
    promotion_due.delete();
    promotion_max_delay = 0;
    promotions_timed = 0;
  endfunction

  // One fill to the L2 TLB
  function automatic void fill(bit [127:0] data);
    entry_t entry;
    bit [67:0] key;
    xlate_t list [$];
    bit match;
    fills++;
    entry = decode_entry(data);
    if (!entry.format_ok)
      fail($sformatf("L2 TLB fill %h has bad parity or non-zero bits 126:116", data));
    key = translation_key(entry.vmid, entry.asid, entry.vpn);
    if (promotion_due.exists(key)) begin
      if (cycle - promotion_due[key] > promotion_max_delay) promotion_max_delay = cycle - promotion_due[key];
      promotions_timed++;
      promotion_due.delete(key);
    end
    if (!fill_counts.exists(key)) fill_counts[key] = 0;
    fill_counts[key]++;
    l2_tlb[key] = entry.ppn;
    if (!commit_key.exists(key)) begin
      fail($sformatf("L2 TLB fill of vpn %h asid %h vmid %h, which no committed lookup used", entry.vpn,
                     entry.asid, entry.vmid));
      return;
    end
    if (inv_active && cycle >= inv_now.start + 2 &&
        inv_matches(inv_now.kind, inv_now.vpn, inv_now.asid, inv_now.vmid, entry.vpn, entry.asid, entry.vmid)) begin
      fail($sformatf("L2 TLB fill of vpn %h while a matching invalidation from cycle %0d is active", entry.vpn,
                     inv_now.start));
      return;
    end
    foreach (inv_history[i]) begin
      if (cycle > inv_history[i].done && commit_key[key] < inv_history[i].start &&
          inv_matches(inv_history[i].kind, inv_history[i].vpn, inv_history[i].asid, inv_history[i].vmid,
                      entry.vpn, entry.asid, entry.vmid)) begin
        fail($sformatf("L2 TLB fill of vpn %h asid %h vmid %h from before its invalidation at cycle %0d",
                       entry.vpn, entry.asid, entry.vmid, inv_history[i].start));
        return;
      end
    end
    for (int e = 1; e < epochs.size(); e++) begin
      if (epoch_cycle[e] > commit_key[key] && cycle >= epoch_cycle[e] + 3) begin
        fail($sformatf("L2 TLB fill of vpn %h staged before the switch of cycle %0d", entry.vpn, epoch_cycle[e]));
        return;
      end
    end
    candidates({entry.vpn, 12'd0}, first_epoch(commit_key[key]), list);
    match = 1'b0;
    foreach (list[i]) begin
      if (!list[i].fault && list[i].ppn == entry.ppn && list[i].perm[5:0] == entry.perm[5:0] &&
          entry.perm[PERM_A] && (!entry.perm[PERM_D] || list[i].perm[PERM_D] || store_page.exists(entry.vpn)))
        match = 1'b1;
    end
    if (!match)
      fail($sformatf("L2 TLB fill of vpn %h with ppn %h perm %h differs from the tables", entry.vpn, entry.ppn,
                     entry.perm));
    else
      pass();
  endfunction

  // Apply an invalidation to the L1 TLBs
  function automatic void l1_tlb_invalidate(bit [2:0] kind, bit [35:0] vpn, bit [15:0] asid, bit [15:0] vmid);
    bit [68:0] keys [$];
    foreach (l1_tlb[key]) begin
      if (inv_matches(kind, vpn, asid, vmid, key[35:0], key[51:36], key[67:52])) keys.push_back(key);
    end
    foreach (keys[i]) l1_tlb.delete(keys[i]);
  endfunction

  // Apply an invalidation to the L2 TLB
  function automatic void l2_tlb_invalidate(bit [2:0] kind, bit [35:0] vpn, bit [15:0] asid, bit [15:0] vmid);
    bit [67:0] keys [$];
    foreach (l2_tlb[key]) begin
      if (inv_matches(kind, vpn, asid, vmid, key[35:0], key[51:36], key[67:52])) keys.push_back(key);
    end
    foreach (keys[i]) l2_tlb.delete(keys[i]);
  endfunction

  // Translation of a page held by an L1 TLB (port 0 or 1) or by the L2 TLB (port 2), or zero
  function automatic bit [27:0] tlb_entry(int port, bit [47:0] va, bit [15:0] asid, bit [15:0] vmid);
    bit [67:0] key;
    key = translation_key(vmid, asid, va[47:12]);
    if (port < 2) return l1_tlb.exists({port[0], key}) ? l1_tlb[{port[0], key}] : 28'd0;
    return l2_tlb.exists(key) ? l2_tlb[key] : 28'd0;
  endfunction

  // Quiet ports during reset
  function automatic void check_quiet(string when);
    if (lookup0_req_ready !== 1'b0 || lookup1_req_ready !== 1'b0) fail({"lookup ready not low ", when});
    if (lookup0_rsp_valid !== 1'b0 || lookup1_rsp_valid !== 1'b0) fail({"lookup response valid ", when});
    if (l2_req_valid !== 1'b0) fail({"l2_req_valid not low ", when});
    if (l2tlb_fill_valid !== 1'b0) fail({"l2tlb_fill_valid not low ", when});
    if (inv_ack !== 1'b0) fail({"inv_ack not low ", when});
  endfunction

  // Known outputs
  function automatic void check_known();
    if ($isunknown({lookup0_req_ready, lookup1_req_ready, lookup0_rsp_valid, lookup1_rsp_valid, l2_req_valid,
                    l2tlb_fill_valid, inv_ack}))
      fail("unknown valid, ready or acknowledge output after reset");
    if (lookup0_rsp_valid === 1'b1 && $isunknown({lookup0_rsp_rob_tag, lookup0_rsp_status, lookup0_rsp_pa,
                                                   lookup0_rsp_perm}))
      fail("unknown lookup0 response fields");
    if (lookup1_rsp_valid === 1'b1 && $isunknown({lookup1_rsp_rob_tag, lookup1_rsp_status, lookup1_rsp_pa,
                                                   lookup1_rsp_perm}))
      fail("unknown lookup1 response fields");
    if (l2_req_valid === 1'b1 && $isunknown({l2_req_tag, l2_req_op, l2_req_addr, l2_req_mask}))
      fail("unknown L2 request fields");
    if (l2tlb_fill_valid === 1'b1 && $isunknown(l2tlb_fill_data)) fail("unknown L2 TLB fill data");
  endfunction

  // Lose everything in flight at a core reset
  function automatic void core_reset();
    bit [8:0] t;
    t = rob_head;
    while (t != rob_tail) begin
      if (rob[t].state != I_COMMITTED) begin
        rob[t].state = I_SQUASHED;
        rob[t].squash_cycle = cycle;
      end
      t++;
    end
    rob_head = rob_tail;
    late.delete();
    zombies = 0;
    foreach (committed[i]) begin
      if (!ad_written(committed[i])) committed[i].ad_exempt = 1'b1;
    end
    head_announced = 1'b0;
    squash_on_pins = 1'b0;
    port_queue[0].delete();
    port_queue[1].delete();
    epochs.push_back('0);
    epoch_cycle.push_back(cycle);
    resets_seen++;
  endfunction

  // Handshake outputs fall as soon as rst_n is asserted
  always @(negedge rst_n) begin
    #0.001;
    if (cycle > 0) check_quiet("at once after rst_n fell");
  end

  // Time
  always @(negedge clk) begin
    cycle++;
    if (cycle % 64 == 0 && overlay.size() > 0) overlays_prune(cycle);
    if (cycle % 64 == 0 && late.size() > 0) late_prune();
  end

  // Forget closed windows
  function automatic void late_prune();
    late_t keep [$];
    foreach (late[i]) begin
      if (late[i].deadline >= cycle) keep.push_back(late[i]);
    end
    late = keep;
  endfunction

  // Monitor every port at the clock edge
  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_reset && cycle > 0) core_reset();
      in_reset = 1'b1;
      checks_armed = 1'b0;
      if (cycle > 3) check_quiet("while rst_n is low");
    end else begin
      if (in_reset) reset_release_cycle = cycle;
      in_reset = 1'b0;
      checks_armed = 1'b1;
      check_known();

      // Responses
      if (lookup0_rsp_valid === 1'b1)
        response(0, lookup0_rsp_rob_tag, lookup0_rsp_status, lookup0_rsp_pa, lookup0_rsp_perm);
      if (lookup1_rsp_valid === 1'b1)
        response(1, lookup1_rsp_rob_tag, lookup1_rsp_status, lookup1_rsp_pa, lookup1_rsp_perm);

      // Accepted lookups
      if (lookup0_req_valid && lookup0_req_ready === 1'b1) handshake(0, lookup0_req_rob_tag);
      if (lookup1_req_valid && lookup1_req_ready === 1'b1) handshake(1, lookup1_req_rob_tag);

      // ROB broadcasts, commit before squash
      if (rob_commit_valid) commit(rob_commit_tag);
      if (rob_squash_valid) squash(rob_squash_tag);
      if (rob_switch_valid) begin
        domain_t domain;
        domain.asid = rob_switch_asid;
        domain.vmid = rob_switch_vmid;
        domain.guest_root = rob_switch_guest_root;
        domain.host_root = rob_switch_host_root;
        domain.two_stage = rob_switch_two_stage;
        epochs.push_back(domain);
        epoch_cycle.push_back(cycle);
      end

      // L2 TLB fills
      if (l2tlb_fill_valid === 1'b1 && l2tlb_fill_ready) fill(l2tlb_fill_data);

      // The L2 TLB applies a broadcast to the fills it took up to the second cycle after inv_valid rose
      if (inv_active && cycle == inv_now.start + 2) l2_tlb_invalidate(inv_now.kind, inv_now.vpn, inv_now.asid, inv_now.vmid);

      // Invalidations, four-phase
      if (inv_ack === 1'b1 && !ack_seen) begin
        if (inv_active && inv_valid) begin
          inv_acknowledged();
          inv_active = 1'b0;
        end else begin
          fail("inv_ack rose with no invalidation waiting");
        end
      end
      if (inv_ack === 1'b1 && !inv_valid) begin
        ack_high_after_drop++;
        if (ack_high_after_drop == 4) fail("inv_ack still high 4 cycles after inv_valid fell");
      end else begin
        ack_high_after_drop = 0;
      end
      ack_seen = inv_ack === 1'b1;
      if (inv_valid && !inv_active && !ack_seen) begin
        inv_active = 1'b1;
        inv_now = '{inv_kind, inv_vpn, inv_asid, inv_vmid, cycle, 0, 64'h7fff_ffff_ffff_ffff};
        inv_start_cycle = cycle;
        exempt_uncommitted(1'b0, inv_kind, inv_vpn, inv_asid, inv_vmid);
        open_matching_writes();
      end
    end
  end

  // Fills seen for a page of a domain
  function automatic int fill_count(bit [47:0] va, domain_t domain);
    bit [67:0] key;
    key = translation_key(domain.vmid, domain.asid, va[47:12]);
    return fill_counts.exists(key) ? fill_counts[key] : 0;
  endfunction

  // Walk answer delay
  function automatic void check_walk_responses(int bound);
    if (walk_response_delay > bound)
      fail($sformatf("a walk answered %0d cycles after its leaf response, more than %0d", walk_response_delay, bound));
    else
      pass();
    $display("[%0d] %s: longest leaf-to-answer time %0d cycles", cycle, test_name, walk_response_delay);
    walk_response_delay = 0;
  endfunction

  // Invalidate the L2 TLB locally for every invalidation that the firmware has not yet flushed
  function automatic void local_l2_tlb_invalidate();
    foreach (inv_history[i]) begin
      if (inv_history[i].done > cycle)
        l2_tlb_invalidate(inv_history[i].kind, inv_history[i].vpn, inv_history[i].asid, inv_history[i].vmid);
    end
  endfunction

  // Invalidate the L1 TLBs locally for every invalidation that the firmware has not yet flushed
  function automatic void local_l1_tlb_invalidate();
    foreach (inv_history[i]) begin
      if (inv_history[i].done > cycle)
        l1_tlb_invalidate(inv_history[i].kind, inv_history[i].vpn, inv_history[i].asid, inv_history[i].vmid);
    end
  endfunction

  // Firmware flush done
  function automatic void flush_complete();
    foreach (inv_history[i]) begin
      if (inv_history[i].done > cycle) inv_history[i].done = cycle;
    end
    overlays_close(cycle);
  endfunction

  // Responses still owed by the unit
  function automatic int waiting_lookups();
    bit [8:0] t;
    int count;
    count = 0;
    t = rob_head;
    while (t != rob_tail) begin
      if (rob[t].state == I_ISSUED || rob[t].state == I_QUEUED) count++;
      t++;
    end
    return count;
  endfunction

  // End-of-run checks
  function automatic void final_checks();
    int missing;
    missing = 0;
    foreach (committed[i]) begin
      if (committed[i].ad_exempt) continue;
      if (!ad_written(committed[i])) begin
        missing++;
        if (missing <= 5)
          fail($sformatf("committed %s of va %h (cycle %0d) left PTE %h without its accessed/dirty bits",
                         committed[i].store ? "store" : "load", committed[i].va, committed[i].commit_cycle,
                         committed[i].leaf_a));
      end else begin
        pass();
      end
    end
    if (waiting_lookups() > 0) fail($sformatf("%0d lookups never finished", waiting_lookups()));
  endfunction

endmodule
