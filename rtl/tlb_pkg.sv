// Staging unit types

package tlb_pkg;

  // Address and tag widths
  localparam int VA_BITS = 48;
  localparam int PA_BITS = 40;
  localparam int VPN_BITS = 36;
  localparam int PPN_BITS = 28;
  localparam int OFFSET_BITS = 12;
  localparam int ASID_BITS = 16;
  localparam int VMID_BITS = 16;
  localparam int ROB_TAG_BITS = 9;
  localparam int GEN_BITS = 8;
  localparam int PERM_BITS = 8;

  // Staging array
  localparam int BANKS = 4;
  localparam int BANK_BITS = 2;
  localparam int ROWS = 128;
  localparam int ROW_BITS = 7;
  localparam int ENTRIES = 512;
  localparam int IDX_BITS = 9;
  localparam int ENTRY_BITS = 128;

  // Tracker and log
  localparam int TRACKER_ENTRIES = 96;
  localparam int TRACKER_BITS = 7;
  localparam int CHUNKS = 32;
  localparam int CHUNK_BITS = 5;

  // Cycles a fill, sweep row or promotion read waits before it forces a bank cycle
  localparam int FORCE_WAIT = 8;

  // Lookup response status
  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_FAULT = 2'd1;
  localparam logic [1:0] STATUS_RETRY = 2'd2;

  // Permission byte
  localparam int PERM_V = 0;
  localparam int PERM_R = 1;
  localparam int PERM_W = 2;
  localparam int PERM_X = 3;
  localparam int PERM_U = 4;
  localparam int PERM_G = 5;
  localparam int PERM_A = 6;
  localparam int PERM_D = 7;

  // Invalidation kinds
  localparam logic [2:0] INV_ALL = 3'd0;
  localparam logic [2:0] INV_VMID = 3'd1;
  localparam logic [2:0] INV_VMID_ASID = 3'd2;
  localparam logic [2:0] INV_VMID_VPN = 3'd3;
  localparam logic [2:0] INV_VMID_ASID_VPN = 3'd4;

  // Lookup request
  typedef struct packed {
    logic [47:0] va;
    logic [15:0] asid;
    logic [15:0] vmid;
    logic [8:0]  rob_tag;
    logic        store;
  } lookup_req_t;

  // Staged entry, as stored in a bank row and sent on the L2 TLB fill port.
  // The parity bit makes the XOR of all 128 bits zero.
  typedef struct packed {
    logic        parity;
    logic [14:0] zero;
    logic [7:0]  gen;
    logic [7:0]  perm;
    logic [15:0] vmid;
    logic [15:0] asid;
    logic [27:0] ppn;
    logic [35:0] vpn;
  } stage_entry_t;

  // Active invalidation
  typedef struct packed {
    logic        active;
    logic [2:0]  kind;
    logic [35:0] vpn;
    logic [15:0] asid;
    logic [15:0] vmid;
  } inv_t;

  // Valid-bit clears and overwrites of one cycle, seen by reads in flight
  typedef struct packed {
    logic            all;
    logic [3:0]      sweep_valid;
    logic [3:0][6:0] sweep_row;
    logic            row_valid;
    logic [8:0]      row_idx;
    logic            fill_valid;
    logic [8:0]      fill_idx;
  } clear_event_t;

  // Bits to number n items
  function automatic int index_bits(input int n);
    int bits;
    bits = 1;
    while ((1 << bits) < n) begin
      bits++;
    end
    return bits;
  endfunction

  // Whether ROB tag a is older than tag b
  function automatic logic rob_older(input logic [8:0] a, input logic [8:0] b);
    return (a[7:0] < b[7:0]) != (a[8] != b[8]);
  endfunction

  // Whether a squash broadcast covers a tag, the squashed tag itself included
  function automatic logic rob_squashed(input logic valid, input logic [8:0] squash_tag,
                                        input logic [8:0] tag);
    return valid && !rob_older(tag, squash_tag);
  endfunction

  // Kinds 0 and 5 to 7 target every VMID
  function automatic logic inv_all_vmids(input logic [2:0] kind);
    return kind == INV_ALL || kind > INV_VMID_ASID_VPN;
  endfunction

  // Invalidation against a translation (the active bit is not included)
  function automatic logic inv_match(input inv_t inv, input logic [35:0] vpn,
                                     input logic [15:0] asid, input logic [15:0] vmid);
    logic vmid_hit;
    logic asid_hit;
    logic vpn_hit;
    logic hit;
    vmid_hit = inv.vmid == vmid;
    asid_hit = inv.asid == asid;
    vpn_hit = inv.vpn == vpn;
    case (inv.kind)
      INV_VMID: hit = vmid_hit;
      INV_VMID_ASID: hit = vmid_hit && asid_hit;
      INV_VMID_VPN: hit = vmid_hit && vpn_hit;
      INV_VMID_ASID_VPN: hit = vmid_hit && asid_hit && vpn_hit;
      default: hit = 1'b1;
    endcase
    return hit;
  endfunction

  // Clear or overwrite of one staging row in this cycle
  function automatic logic row_cleared(input clear_event_t event_now, input logic [8:0] idx);
    logic sweep_hit;
    sweep_hit = event_now.sweep_valid[idx[1:0]] && event_now.sweep_row[idx[1:0]] == idx[8:2];
    return event_now.all || sweep_hit || (event_now.row_valid && event_now.row_idx == idx) ||
           (event_now.fill_valid && event_now.fill_idx == idx);
  endfunction

endpackage
