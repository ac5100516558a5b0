// ROB broadcast model
`timescale 1ns/1ps

module rob_model
  import tlb_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        rob_commit_valid,
  output logic [8:0]  rob_commit_tag,
  output logic        rob_squash_valid,
  output logic [8:0]  rob_squash_tag,
  output logic        rob_switch_valid,
  output logic [15:0] rob_switch_asid,
  output logic [15:0] rob_switch_vmid,
  output logic [27:0] rob_switch_guest_root,
  output logic [27:0] rob_switch_host_root,
  output logic        rob_switch_two_stage
);

  int commits;
  int squashes;
  int switches;

  initial begin
    commits = 0;
    squashes = 0;
    switches = 0;
    rob_commit_valid = 1'b0;
    rob_commit_tag = '0;
    rob_squash_valid = 1'b0;
    rob_squash_tag = '0;
    rob_switch_valid = 1'b0;
    rob_switch_asid = '0;
    rob_switch_vmid = '0;
    rob_switch_guest_root = '0;
    rob_switch_host_root = '0;
    rob_switch_two_stage = 1'b0;
  end

  // New head after the finished instructions at the head
  function automatic bit [8:0] commit_point();
    bit [8:0] tag;
    tag = rob_head;
    while (tag != rob_tail && rob[tag].state == I_DONE && rob[tag].done_cycle + commit_delay <= cycle) begin
      if (commit_hold && !older(tag, commit_hold_tag)) break;
      tag++;
    end
    return tag;
  endfunction

  // Drive the broadcasts
  always @(posedge clk) begin
    bit [8:0] head;
    #(drive_delay);
    rob_commit_valid <= 1'b0;
    rob_squash_valid <= 1'b0;
    rob_switch_valid <= 1'b0;
    if (rst_n) begin
      head = commit_point();
      if (cmd_commit) begin
        cmd_commit = 1'b0;
        rob_commit_valid <= 1'b1;
        rob_commit_tag <= cmd_commit_tag;
        commits++;
      end else if ((auto_commit && head != rob_head) || !head_announced) begin
        head_announced = 1'b1;
        rob_commit_valid <= 1'b1;
        rob_commit_tag <= head;
        commits++;
      end
      if (cmd_squash) begin
        cmd_squash = 1'b0;
        rob_squash_valid <= 1'b1;
        rob_squash_tag <= cmd_squash_tag;
        squash_on_pins = 1'b1;
        squashes++;
      end
      if (cmd_switch) begin
        cmd_switch = 1'b0;
        rob_switch_valid <= 1'b1;
        rob_switch_asid <= cmd_switch_domain.asid;
        rob_switch_vmid <= cmd_switch_domain.vmid;
        rob_switch_guest_root <= cmd_switch_domain.guest_root;
        rob_switch_host_root <= cmd_switch_domain.host_root;
        rob_switch_two_stage <= cmd_switch_domain.two_stage;
        switches++;
      end
    end
  end

endmodule
