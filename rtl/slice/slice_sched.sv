// Scheduler: picks the one operation a cycle that reads the tag macros.
module slice_sched #(
  parameter int HR_DEPTH    = 8,
  parameter int DR_DEPTH    = 8,
  parameter int MQ_DEPTH    = 8,
  parameter int BI_DEPTH    = 4,
  parameter int RETRY_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_busy,

  // SOURCES
  input  logic        cand_valid,
  input  logic        cand_update,
  input  logic [4:0]  cand_entry,
  input  logic [31:0] cand_line,
  input  logic [2:0]  cand_op,
  input  logic [15:0] cand_tag,
  input  logic [4:0]  cand_ifid,
  input  logic        retry_valid,
  input  logic [2:0]  retry_op,
  input  logic [31:0] retry_line,
  input  logic [15:0] retry_tag,
  input  logic [4:0]  retry_ifid,
  input  logic        pc_valid,
  input  logic [7:0]  pc_set,
  input  logic        iq_valid,
  input  logic [2:0]  iq_op,
  input  logic [31:0] iq_line,
  input  logic [15:0] iq_tag,
  input  logic [4:0]  iq_ifid,

  // OPERATIONS IN FLIGHT
  input  logic [3:0]  stage_valid,
  input  logic [31:0] stage_set,
  input  logic [3:0]  stage_host,
  input  logic [3:0]  stage_hr,
  input  logic [3:0]  stage_dr,
  input  logic [3:0]  stage_mq,
  input  logic [3:0]  stage_retry,
  input  logic        write_tag_busy,
  input  logic        write_plru_busy,

  // QUEUE LEVELS
  input  logic [3:0]  hr_count,
  input  logic        hr_pop,
  input  logic [3:0]  dr_count,
  input  logic        dr_pop,
  input  logic        dr_side_push,
  input  logic [3:0]  mq_count,
  input  logic        mq_pop,
  input  logic [2:0]  bi_count,
  input  logic        bi_pop,
  input  logic        bi_push,
  input  logic [3:0]  retry_count,
  output logic        dr_side_room,
  output logic        bi_room,

  // ISSUE
  output logic        issue,
  output logic        issue_lookup,
  output logic        issue_replay,
  output logic        issue_update,
  output logic        issue_clear,
  output logic [2:0]  issue_op,
  output logic [31:0] issue_line,
  output logic [15:0] issue_tag,
  output logic [4:0]  issue_ifid,
  output logic [4:0]  issue_entry,
  output logic        issue_hr,
  output logic        issue_dr,
  output logic        issue_mq,
  output logic        issue_retry,
  output logic        iq_pop,
  output logic        retry_pop,
  output logic        pend_issue,
  output logic        pc_ready,

  // READ PORT
  output logic        read_any,
  output logic        read_host,
  output logic [7:0]  read_set
);

  // SET AND PLRU WORD CONFLICTS
  // A set with an operation between its tag read and its write-back waits,
  // and so does a host lookup whose PLRU word is in the same window. The
  // window is counted for every operation, written back or not.
  function automatic logic blocked(
    input logic [7:0]  set,
    input logic        host,
    input logic [3:0]  valid,
    input logic [31:0] sets,
    input logic [3:0]  hosts
  );
    logic hit;
    hit = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (valid[k] && (sets[8*k +: 8] == set)) begin
        hit = 1'b1;
      end
      if (valid[k] && host && hosts[k] && (sets[8*k+2 +: 6] == set[7:2])) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // ROOM FLAGS
  // Each flag says that one more operation can be admitted next cycle with
  // a slot kept for it in that queue. It counts the entries, the operations
  // in flight that may push, and one admitted in this cycle.
  logic room_hr;
  logic room_dr;
  logic room_mq;
  logic room_retry;

  logic [5:0] hr_used;
  logic [5:0] dr_used;
  logic [5:0] mq_used;
  logic [5:0] retry_used;
  logic [5:0] bi_used;

  function automatic logic [5:0] ones(input logic [3:0] flags);
    return 6'(flags[0]) + 6'(flags[1]) + 6'(flags[2]) + 6'(flags[3]);
  endfunction

  // The counts leave out this cycle's pop, which comes from a ready input
  // late in the cycle and only decides a count that sits exactly at the
  // limit.
  assign hr_used    = 6'(hr_count) + ones(stage_valid & stage_hr) + 6'd1;
  assign dr_used    = 6'(dr_count) + 6'(dr_side_push) + ones(stage_valid & stage_dr) + 6'd1;
  assign mq_used    = 6'(mq_count) + ones(stage_valid & stage_mq) + 6'd1;
  assign retry_used = 6'(retry_count) + ones(stage_valid & stage_retry) + 6'd1;
  assign bi_used    = 6'(bi_count) + 6'(bi_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_hr      <= 1'b0;
      room_dr      <= 1'b0;
      room_mq      <= 1'b0;
      room_retry   <= 1'b0;
      dr_side_room <= 1'b0;
      bi_room      <= 1'b0;
    end else begin
      room_hr      <= (hr_used < 6'(HR_DEPTH)) || (hr_pop && (hr_used == 6'(HR_DEPTH)));
      room_dr      <= (dr_used < 6'(DR_DEPTH)) || (dr_pop && (dr_used == 6'(DR_DEPTH)));
      room_mq      <= (mq_used < 6'(MQ_DEPTH)) || (mq_pop && (mq_used == 6'(MQ_DEPTH)));
      room_retry   <= retry_used < 6'(RETRY_DEPTH);
      dr_side_room <= (dr_used < 6'(DR_DEPTH - 1)) || (dr_pop && (dr_used == 6'(DR_DEPTH - 1)));
      bi_room      <= (bi_used < 6'(BI_DEPTH)) || (bi_pop && (bi_used == 6'(BI_DEPTH)));
    end
  end

  // SOURCE CHECKS
  logic cand_host;
  logic retry_host;
  logic iq_host;
  logic pc_open;
  logic pc_taken;
  logic cand_go;
  logic retry_go;
  logic pc_go;
  logic iq_go;

  assign cand_host  = !cand_update && !cand_op[2];
  assign retry_host = !retry_op[2];
  assign iq_host    = !iq_op[2];
  assign pc_open    = pc_valid && !pc_taken;

  assign cand_go  = !blocked(cand_line[7:0], cand_host, stage_valid, stage_set, stage_host)
                 && room_mq
                 && (!cand_host || (room_hr && !write_plru_busy));
  // A retried lookup keeps its own retry slot, so it needs no new one.
  assign retry_go = !blocked(retry_line[7:0], retry_host, stage_valid, stage_set, stage_host)
                 && room_mq
                 && (retry_host ? (room_hr && !write_plru_busy) : room_dr);
  assign pc_go    = !blocked(pc_set, 1'b0, stage_valid, stage_set, stage_host);
  assign iq_go    = !blocked(iq_line[7:0], iq_host, stage_valid, stage_set, stage_host)
                 && room_mq
                 && room_retry
                 && (iq_host ? (room_hr && !write_plru_busy) : room_dr);

  // PRIORITY
  // Update passes and replays come first, then retries, poison clears and
  // new lookups. Only the first source that has work may go in a cycle.
  logic pick_cand;
  logic pick_retry;
  logic pick_pc;
  logic pick_iq;
  logic open;

  assign pick_cand  = cand_valid;
  assign pick_retry = !cand_valid && retry_valid;
  assign pick_pc    = !cand_valid && !retry_valid && pc_open;
  assign pick_iq    = !cand_valid && !retry_valid && !pc_open && iq_valid;
  assign open       = !init_busy && !write_tag_busy;

  assign iq_pop     = open && pick_iq && iq_go;
  assign retry_pop  = open && pick_retry && retry_go;
  assign pend_issue = open && pick_cand && cand_go;
  assign issue      = iq_pop || retry_pop || pend_issue || (open && pick_pc && pc_go);

  // The request arrives through a register, so it is still seen for two
  // cycles after the ready pulse. It is taken once and then ignored until it
  // drops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_ready <= 1'b0;
      pc_taken <= 1'b0;
    end else begin
      pc_ready <= open && pick_pc && pc_go;
      if (open && pick_pc && pc_go) begin
        pc_taken <= 1'b1;
      end else if (!pc_valid) begin
        pc_taken <= 1'b0;
      end
    end
  end

  // DESCRIPTOR
  always_comb begin
    issue_lookup = 1'b0;
    issue_replay = 1'b0;
    issue_update = 1'b0;
    issue_clear  = 1'b0;
    issue_entry  = cand_entry;
    if (pick_cand) begin
      issue_update = cand_update;
      issue_replay = !cand_update;
      issue_op     = cand_op;
      issue_line   = cand_line;
      issue_tag    = cand_tag;
      issue_ifid   = cand_ifid;
    end else if (pick_retry) begin
      issue_lookup = 1'b1;
      issue_op     = retry_op;
      issue_line   = retry_line;
      issue_tag    = retry_tag;
      issue_ifid   = retry_ifid;
    end else if (pick_pc) begin
      issue_clear  = 1'b1;
      issue_op     = 3'd0;
      issue_line   = {24'd0, pc_set};
      issue_tag    = '0;
      issue_ifid   = '0;
    end else begin
      issue_lookup = 1'b1;
      issue_op     = iq_op;
      issue_line   = iq_line;
      issue_tag    = iq_tag;
      issue_ifid   = iq_ifid;
    end
  end

  // Queue slots kept for the operation until its result stage.
  logic issue_host;

  assign issue_host  = (issue_lookup || issue_replay) && !issue_op[2];
  assign issue_hr    = issue_host;
  assign issue_dr    = issue_lookup && issue_op[2];
  assign issue_mq    = issue_lookup || issue_replay || issue_update;
  assign issue_retry = issue_lookup;

  // READ PORT
  // The set goes to the macros whether or not the operation may go, so a
  // read that is not issued is a harmless extra read.
  assign read_set  = issue_line[7:0];
  assign read_any  = cand_valid || retry_valid || pc_open || iq_valid;
  assign read_host = issue_host;

endmodule
