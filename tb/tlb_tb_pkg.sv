// Testbench state and reference translation
`timescale 1ns/1ps

package tlb_tb_pkg;

  // Permission bits
  localparam int PERM_V = 0;
  localparam int PERM_R = 1;
  localparam int PERM_W = 2;
  localparam int PERM_X = 3;
  localparam int PERM_U = 4;
  localparam int PERM_G = 5;
  localparam int PERM_A = 6;
  localparam int PERM_D = 7;

  // Response status
  localparam bit [1:0] STATUS_HIT = 2'd0;
  localparam bit [1:0] STATUS_FAULT = 2'd1;
  localparam bit [1:0] STATUS_RETRY = 2'd2;

  // Invalidation kinds
  localparam bit [2:0] INV_ALL = 3'd0;
  localparam bit [2:0] INV_VMID = 3'd1;
  localparam bit [2:0] INV_ASID = 3'd2;
  localparam bit [2:0] INV_VPN = 3'd3;
  localparam bit [2:0] INV_ASID_VPN = 3'd4;

  // Register offsets
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_FLUSH = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_CONFIG = 12'h010;
  localparam bit [11:0] REG_LOOKUPS = 12'h020;
  localparam bit [11:0] REG_HITS = 12'h024;
  localparam bit [11:0] REG_WALKS_STARTED = 12'h028;
  localparam bit [11:0] REG_RETRIES = 12'h02C;
  localparam bit [11:0] REG_FAULTS = 12'h030;
  localparam bit [11:0] REG_WALKS_DONE = 12'h034;
  localparam bit [11:0] REG_PROMOTIONS = 12'h038;
  localparam bit [11:0] REG_INVALIDATIONS = 12'h03C;
  localparam bit [11:0] REG_SWITCHES = 12'h040;
  localparam bit [11:0] REG_SQUASH_DROPS = 12'h044;
  localparam bit [31:0] ID_A0 = 32'h5453_00A0;
  localparam bit [31:0] ID_B0 = 32'h5453_00B0;

  // Revision whose expectations this bench holds
  localparam bit [31:0] BENCH_ID = ID_A0;

  // Quiet window after a core reset
  localparam int L2_QUIET_CYCLES = 256;

  // Hit latency bounds
  localparam int HIT_LATENCY_MIN = 5;
  localparam int HIT_LATENCY_MAX = 6;

  // Squashed responses after the squash
  localparam int SQUASH_RSP_WINDOW = 2;

  // Readies after a reset release
  localparam int READY_AFTER_RESET = 8;

  // Protection domain
  typedef struct packed {
    bit [15:0] asid;
    bit [15:0] vmid;
    bit [27:0] guest_root;
    bit [27:0] host_root;
    bit two_stage;
  } domain_t;

  // One translation of the reference walk
  typedef struct packed {
    bit fault;
    bit [27:0] ppn;
    bit [7:0] perm;
    bit [39:0] leaf_addr;
  } xlate_t;

  // Instruction states of the ROB model
  typedef enum int {
    I_FREE,
    I_QUEUED,
    I_ISSUED,
    I_DONE,
    I_COMMITTED,
    I_SQUASHED
  } istate_t;

  // One ROB entry, always a lookup
  typedef struct {
    istate_t state;
    longint seq;
    int port;
    bit [47:0] va;
    bit store;
    bit [15:0] asid;
    bit [15:0] vmid;
    longint alloc_cycle;
    longint hs_cycle;
    longint first_hs_cycle;
    longint done_cycle;
    longint commit_cycle;
    longint squash_cycle;
    int epoch;
    int retries;
    bit hit;
    bit fault;
    bit walked;
    bit [39:0] pa;
    bit [7:0] perm;
    bit ad_exempt;
    bit zombie;
    bit force_present;
    int group;
    bit [39:0] leaf_a;
    bit [39:0] leaf_b;
  } instr_t;

  // One lookup request waiting at a port
  typedef struct {
    bit [8:0] tag;
    longint seq;
    longint not_before;
  } port_req_t;

  // Squashed lookup record
  typedef struct {
    int port;
    bit [8:0] tag;
    longint seq;
    longint deadline;
    bit [47:0] va;
    bit store;
    bit [15:0] asid;
    bit [15:0] vmid;
    int epoch;
    longint hs_cycle;
  } late_t;

  // Replaced page-table word
  typedef struct {
    bit [36:0] addr;
    bit [63:0] value;
    longint close_cycle;
  } overlay_t;

  // Committed user of a leaf PTE
  typedef struct {
    int loads;
    int stores;
  } leaf_use_t;

  // Time and failures
  real drive_delay;
  longint cycle;
  int errors;
  int checks;
  string test_name;
  bit quiet;

  // Page-table memory and the pages that hold tables
  bit [63:0] pt_mem [bit [36:0]];
  bit table_page [bit [27:0]];
  bit pt_error [bit [36:0]];
  overlay_t overlay [$];
  longint rewritten [bit [36:0]];
  bit [27:0] next_table_ppn;
  bit [27:0] next_guest_ppn;
  bit [27:0] next_data_ppn;

  // Domains, one per switch
  domain_t epochs [$];
  longint epoch_cycle [$];

  // ROB model
  instr_t rob [512];
  bit [8:0] rob_head;
  bit [8:0] rob_tail;
  longint next_seq;
  longint last_squash_cycle;
  late_t late [$];

  // Requested ROB broadcasts
  bit cmd_commit;
  bit [8:0] cmd_commit_tag;
  bit cmd_squash;
  bit [8:0] cmd_squash_tag;
  bit cmd_switch;
  domain_t cmd_switch_domain;
  bit auto_commit;
  int commit_delay;
  bit commit_hold;
  bit [8:0] commit_hold_tag;
  bit head_announced;
  bit squash_on_pins;
  int zombies;
  int rob_limit;
  int retry_delay_min;
  int retry_delay_max;
  int retry_limit;
  bit revision_b0;

  // L2 TLB sink settings
  int fill_ready_percent;
  bit fill_ready_hold_low;

  // Requested invalidations
  typedef struct {
    bit [2:0] kind;
    bit [35:0] vpn;
    bit [15:0] asid;
    bit [15:0] vmid;
  } inv_req_t;
  inv_req_t inv_queue [$];
  bit inv_busy;
  longint inv_start_cycle;
  longint inv_ack_cycle;
  int inv_done;
  int inv_begun;

  // Port request queues
  port_req_t port_queue [2][$];
  bit presenting [2];
  port_req_t presented [2];
  bit port_enable [2];
  int port_gap_percent [2];

  // Accessed/dirty writes accepted by the L2 and not yet answered, by sequence number
  longint l2_write_seq;
  bit [36:0] l2_write_open [longint];

  // Level-to-level reads are watched while the walk interval is measured
  bit level_watch;

  // Reads, committed leaf users and leaf users at the ROB head
  longint last_read [bit [36:0]];
  typedef longint cycle_list_t [$];
  cycle_list_t read_log [bit [36:0]];
  cycle_list_t response_log [bit [36:0]];
  leaf_use_t leaf_use [bit [36:0]];
  leaf_use_t head_use [bit [36:0]];
  bit store_page [bit [35:0]];

  // Report a failed check
  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, msg);
    if (errors == 40) $display("ERROR cycle %0d: further errors are counted, not printed", cycle);
  endfunction

  // Count a passed check
  function automatic void pass();
    checks++;
  endfunction

  // Age compare of ROB tags: a is older than b
  function automatic bit older(bit [8:0] a, bit [8:0] b);
    return (a[7:0] < b[7:0]) != (a[8] != b[8]);
  endfunction

  // Distance from a to b in ROB order
  function automatic int tag_distance(bit [8:0] a, bit [8:0] b);
    bit [8:0] d;
    d = b - a;
    return d;
  endfunction

  // Build a PTE
  function automatic bit [63:0] pte(bit [27:0] ppn, bit [7:0] perm);
    bit [63:0] word;
    word = '0;
    word[37:10] = ppn;
    word[7:0] = perm;
    return word;
  endfunction

  // Table pointer PTE
  function automatic bit [63:0] pointer_pte(bit [27:0] ppn);
    return pte(ppn, 8'h01);
  endfunction

  // Address of entry idx in table ppn
  function automatic bit [39:0] pte_addr(bit [27:0] ppn, bit [8:0] idx);
    return {ppn, idx, 3'b000};
  endfunction

  // Index of a walk level
  function automatic bit [8:0] level_index(bit [47:0] va, int level);
    return va[12 + 9 * level +: 9];
  endfunction

  // Write a page-table word
  function automatic void mem_write(bit [39:0] addr, bit [63:0] value);
    pt_mem[addr[39:3]] = value;
    table_page[addr[39:12]] = 1'b1;
  endfunction

  // Current memory word
  function automatic bit [63:0] mem_read(bit [39:0] addr);
    if (pt_mem.exists(addr[39:3])) return pt_mem[addr[39:3]];
    return 64'd0;
  endfunction

  // Old or current word
  function automatic bit [63:0] ref_read(bit [39:0] addr, bit use_old, longint at_cycle);
    if (use_old) begin
      foreach (overlay[i]) begin
        if (overlay[i].addr == addr[39:3] && overlay[i].close_cycle >= at_cycle) return overlay[i].value;
      end
    end
    return mem_read(addr);
  endfunction

  // Any old word visible
  function automatic bit overlay_open(longint at_cycle);
    foreach (overlay[i]) begin
      if (overlay[i].close_cycle >= at_cycle) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Initial page-table word
  function automatic void mem_init(bit [39:0] addr, bit [63:0] value);
    mem_write(addr, value);
  endfunction

  // Replace a page-table word
  function automatic void mem_change(bit [39:0] addr, bit [63:0] value);
    overlay_t entry;
    bit found;
    found = 1'b0;
    foreach (overlay[i]) begin
      if (overlay[i].addr == addr[39:3] && overlay[i].close_cycle == 64'h7fff_ffff_ffff_ffff) found = 1'b1;
    end
    if (!found) begin
      entry.addr = addr[39:3];
      entry.value = mem_read(addr);
      entry.close_cycle = 64'h7fff_ffff_ffff_ffff;
      overlay.push_back(entry);
    end
    mem_write(addr, value);
    rewritten[addr[39:3]] = cycle;
  endfunction

  // Close old words
  function automatic void overlays_close(longint at_cycle);
    foreach (overlay[i]) begin
      if (overlay[i].close_cycle > at_cycle) overlay[i].close_cycle = at_cycle;
    end
  endfunction

  // Drop overlays that no later result can show
  function automatic void overlays_prune(longint at_cycle);
    overlay_t keep [$];
    foreach (overlay[i]) begin
      if (overlay[i].close_cycle >= at_cycle) keep.push_back(overlay[i]);
    end
    overlay = keep;
  endfunction

  // Allocate a zeroed page-table page
  function automatic bit [27:0] table_alloc();
    bit [27:0] ppn;
    ppn = next_table_ppn;
    next_table_ppn++;
    return ppn;
  endfunction

  // Allocate a data page number
  function automatic bit [27:0] data_alloc();
    bit [27:0] ppn;
    ppn = next_data_ppn;
    next_data_ppn += 28'h101;
    return ppn;
  endfunction

  // Host page of a guest page
  function automatic bit [27:0] host_of_guest(bit [27:0] gppn);
    return gppn ^ 28'h800_0000;
  endfunction

  // Single-stage mapping
  function automatic bit [39:0] map_page(bit [27:0] root, bit [47:0] va, int leaf_level, bit [27:0] ppn,
                                         bit [7:0] perm);
    bit [27:0] table_ppn;
    bit [39:0] addr;
    bit [63:0] word;
    table_ppn = root;
    for (int level = 3; level > leaf_level; level--) begin
      addr = pte_addr(table_ppn, level_index(va, level));
      word = mem_read(addr);
      if (!word[PERM_V] || word[PERM_R] || word[PERM_X]) begin
        word = pointer_pte(table_alloc());
        mem_write(addr, word);
      end
      table_ppn = word[37:10];
    end
    addr = pte_addr(table_ppn, level_index(va, leaf_level));
    mem_write(addr, pte(ppn, perm));
    return addr;
  endfunction

  // PTE address at a level
  function automatic bit [39:0] find_pte(bit [27:0] root, bit [47:0] va, int target_level);
    bit [27:0] table_ppn;
    bit [39:0] addr;
    bit [63:0] word;
    table_ppn = root;
    for (int level = 3; level > target_level; level--) begin
      addr = pte_addr(table_ppn, level_index(va, level));
      word = mem_read(addr);
      if (!word[PERM_V] || word[PERM_R] || word[PERM_X]) return 40'd0;
      table_ppn = word[37:10];
    end
    return pte_addr(table_ppn, level_index(va, target_level));
  endfunction

  // Host mapping of a guest page
  function automatic void host_map_guest_page(bit [27:0] host_root, bit [27:0] gppn, bit [7:0] perm);
    bit [39:0] leaf;
    leaf = map_page(host_root, {8'd0, gppn, 12'd0}, 0, host_of_guest(gppn), perm);
  endfunction

  // Guest table page
  function automatic bit [27:0] guest_table_alloc(bit [27:0] host_root);
    bit [27:0] gppn;
    gppn = next_guest_ppn;
    next_guest_ppn++;
    host_map_guest_page(host_root, gppn, 8'hd7);
    return gppn;
  endfunction

  // Guest mapping
  function automatic bit [39:0] map_guest_page(bit [27:0] guest_root, bit [27:0] host_root, bit [47:0] va,
                                               int leaf_level, bit [27:0] gppn, bit [7:0] perm);
    bit [27:0] table_gppn;
    bit [39:0] addr;
    bit [63:0] word;
    table_gppn = guest_root;
    for (int level = 3; level > leaf_level; level--) begin
      addr = pte_addr(host_of_guest(table_gppn), level_index(va, level));
      word = mem_read(addr);
      if (!word[PERM_V] || word[PERM_R] || word[PERM_X]) begin
        word = pointer_pte(guest_table_alloc(host_root));
        mem_write(addr, word);
      end
      table_gppn = word[37:10];
    end
    addr = pte_addr(host_of_guest(table_gppn), level_index(va, leaf_level));
    mem_write(addr, pte(gppn, perm));
    return addr;
  endfunction

  // Whether a read of addr answers with an error
  function automatic bit read_error(bit [39:0] addr);
    return pt_error.exists(addr[39:3]);
  endfunction

  // One walk step
  function automatic bit walk_step(bit [39:0] addr, bit [47:0] va, int level, bit use_old, longint at_cycle,
                                   ref xlate_t result, ref bit [27:0] table_ppn);
    bit [63:0] word;
    bit [27:0] mask;
    if (read_error(addr)) begin
      result.fault = 1'b1;
      return 1'b1;
    end
    word = ref_read(addr, use_old, at_cycle);
    if (!word[PERM_V] || (word[PERM_W] && !word[PERM_R])) begin
      result.fault = 1'b1;
      return 1'b1;
    end
    if (word[PERM_R] || word[PERM_X]) begin
      mask = (28'd1 << (9 * level)) - 28'd1;
      result.ppn = (word[37:10] & ~mask) | (va[39:12] & mask);
      result.perm = word[7:0];
      result.leaf_addr = addr;
      return 1'b1;
    end
    if (level == 0) begin
      result.fault = 1'b1;
      return 1'b1;
    end
    table_ppn = word[37:10];
    return 1'b0;
  endfunction

  // Single-stage or host walk
  function automatic xlate_t walk_single(bit [27:0] root, bit [47:0] va, bit use_old, longint at_cycle);
    xlate_t result;
    bit [27:0] table_ppn;
    result = '0;
    table_ppn = root;
    for (int level = 3; level >= 0; level--) begin
      if (walk_step(pte_addr(table_ppn, level_index(va, level)), va, level, use_old, at_cycle, result, table_ppn))
        return result;
    end
    result.fault = 1'b1;
    return result;
  endfunction

  // Guest walk
  function automatic xlate_t walk_guest(bit [27:0] root, bit [47:0] va, bit [27:0] host_root, bit use_old,
                                        longint at_cycle);
    xlate_t result;
    xlate_t host;
    bit [27:0] table_ppn;
    bit [39:0] addr;
    result = '0;
    table_ppn = root;
    for (int level = 3; level >= 0; level--) begin
      addr = pte_addr(table_ppn, level_index(va, level));
      host = walk_single(host_root, {8'd0, addr}, use_old, at_cycle);
      if (host.fault) begin
        result.fault = 1'b1;
        return result;
      end
      if (walk_step({host.ppn, addr[11:0]}, va, level, use_old, at_cycle, result, table_ppn)) return result;
    end
    result.fault = 1'b1;
    return result;
  endfunction

  // Reference translation
  function automatic xlate_t translate(bit [47:0] va, domain_t domain, bit use_old, longint at_cycle);
    xlate_t guest;
    xlate_t host;
    xlate_t result;
    if (!domain.two_stage) return walk_single(domain.guest_root, va, use_old, at_cycle);
    guest = walk_guest(domain.guest_root, va, domain.host_root, use_old, at_cycle);
    if (guest.fault) return guest;
    host = walk_single(domain.host_root, {8'd0, guest.ppn, va[11:0]}, use_old, at_cycle);
    if (host.fault) return host;
    result = '0;
    result.ppn = host.ppn;
    result.perm = guest.perm;
    result.perm[PERM_R] = guest.perm[PERM_R] & host.perm[PERM_R];
    result.perm[PERM_W] = guest.perm[PERM_W] & host.perm[PERM_W];
    result.perm[PERM_X] = guest.perm[PERM_X] & host.perm[PERM_X];
    result.perm[PERM_U] = guest.perm[PERM_U] & host.perm[PERM_U];
    result.leaf_addr = guest.leaf_addr;
    return result;
  endfunction

  // Whether an invalidation covers a translation
  function automatic bit inv_matches(bit [2:0] kind, bit [35:0] inv_vpn, bit [15:0] inv_asid,
                                     bit [15:0] inv_vmid, bit [35:0] vpn, bit [15:0] asid, bit [15:0] vmid);
    case (kind)
      INV_VMID: return vmid == inv_vmid;
      INV_ASID: return vmid == inv_vmid && asid == inv_asid;
      INV_VPN: return vmid == inv_vmid && vpn == inv_vpn;
      INV_ASID_VPN: return vmid == inv_vmid && asid == inv_asid && vpn == inv_vpn;
      default: return 1'b1;
    endcase
  endfunction

  // Staged entry as it leaves on the L2 TLB fill port
  typedef struct packed {
    bit [35:0] vpn;
    bit [27:0] ppn;
    bit [7:0] perm;
    bit [15:0] asid;
    bit [15:0] vmid;
    bit [7:0] generation;
    bit format_ok;
  } entry_t;

  // Decode a staged entry
  function automatic entry_t decode_entry(bit [127:0] data);
    entry_t entry;
    entry.vpn = data[35:0];
    entry.ppn = data[63:36];
    entry.asid = data[79:64];
    entry.vmid = data[95:80];
    entry.perm = data[103:96];
    entry.generation = data[111:104];
    entry.format_ok = (^data) == 1'b0 && data[126:112] == 15'd0;
    return entry;
  endfunction

  // Current domain
  function automatic domain_t domain_now();
    return epochs[epochs.size() - 1];
  endfunction

  // Number of instructions in the ROB
  function automatic int rob_count();
    return tag_distance(rob_head, rob_tail);
  endfunction

  // Whether a new instruction may enter the ROB now
  function automatic bit rob_can_alloc();
    if (rob_count() >= rob_limit) return 1'b0;
    if (cmd_squash || squash_on_pins || zombies > 0) return 1'b0;
    if (cycle - last_squash_cycle < 4) return 1'b0;
    for (int p = 0; p < 2; p++) begin
      if (presenting[p] && rob[presented[p].tag].seq == presented[p].seq &&
          rob[presented[p].tag].state == I_SQUASHED) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Allocate a lookup
  function automatic bit [8:0] rob_alloc(int port, bit [47:0] va, bit store, int group, longint not_before);
    bit [8:0] tag;
    domain_t domain;
    instr_t entry;
    domain = domain_now();
    tag = rob_tail;
    entry = rob[tag];
    entry.state = I_QUEUED;
    entry.seq = next_seq;
    entry.port = port;
    entry.va = va;
    entry.store = store;
    entry.asid = domain.asid;
    entry.vmid = domain.vmid;
    entry.alloc_cycle = cycle;
    entry.hs_cycle = 0;
    entry.first_hs_cycle = 0;
    entry.done_cycle = 0;
    entry.commit_cycle = 0;
    entry.squash_cycle = 0;
    entry.epoch = 0;
    entry.retries = 0;
    entry.hit = 1'b0;
    entry.fault = 1'b0;
    entry.walked = 1'b0;
    entry.pa = '0;
    entry.perm = '0;
    entry.ad_exempt = 1'b0;
    entry.zombie = 1'b0;
    entry.force_present = 1'b0;
    entry.group = group;
    entry.leaf_a = '0;
    entry.leaf_b = '0;
    rob[tag] = entry;
    port_queue[port].push_back('{tag, next_seq, not_before});
    next_seq++;
    rob_tail = tag + 9'd1;
    return tag;
  endfunction

  // Request a squash
  function automatic void rob_squash(bit [8:0] tag);
    if (cmd_squash && older(cmd_squash_tag, tag)) return;
    cmd_squash = 1'b1;
    cmd_squash_tag = tag;
  endfunction

  // Ask for a domain switch
  function automatic void rob_switch(domain_t domain);
    cmd_switch = 1'b1;
    cmd_switch_domain = domain;
  endfunction

  // Ask for an invalidation
  function automatic void invalidate(bit [2:0] kind, bit [35:0] vpn, bit [15:0] asid, bit [15:0] vmid);
    inv_queue.push_back('{kind, vpn, asid, vmid});
  endfunction

endpackage
