// Four-entry lookup queue of one slice, sending on the slice's input credits.
module top_lookup_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // HEADS, TARGET BITS FROM THE ROUTER
  input  logic        host_target,
  input  logic        host_go,
  input  logic [55:0] host_entry,      // {op, line, tag, ifid}
  input  logic        dev_target,
  input  logic        dev_go,
  input  logic [55:0] dev_entry,
  output logic        host_space,
  output logic        dev_space,

  // SLICE LOOKUP PORT
  output logic        lk_valid,
  output logic [2:0]  lk_op,
  output logic [31:0] lk_line,
  output logic [15:0] lk_tag,
  output logic [4:0]  lk_ifid,
  input  logic        lk_credit,

  output logic        empty
);

  localparam int N       = 4;
  localparam int CREDITS = 8;

  // SLOTS
  // Slots are unordered. The lines in one queue always differ, so only
  // fairness needs the age order.
  logic [55:0]  slot [N];
  logic [N-1:0] slot_valid;
  logic [N-1:0] older [N];      // older[i][j]: slot i arrived before slot j
  logic [N-1:0] free;
  logic [N-1:0] host_slot;
  logic [N-1:0] dev_slot;
  logic [N-1:0] free_reversed;
  logic [N-1:0] dev_slot_reversed;
  logic         two_free;

  assign free = ~slot_valid;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      free_reversed[i] = free[N-1-i];
    end
  end

  assign host_slot         = free & (~free + 1'b1);
  assign dev_slot_reversed = free_reversed & (~free_reversed + 1'b1);

  always_comb begin
    for (int i = 0; i < N; i++) begin
      dev_slot[i] = dev_slot_reversed[N-1-i];
    end
  end

  assign two_free   = (free != '0) && (host_slot != dev_slot);
  assign host_space = (free != '0);
  // The last free slot goes to the host when both heads target this slice.
  assign dev_space  = (free != '0) && (two_free || !host_target);

  // CREDITS
  logic [3:0] credits;
  logic       credit_back;
  logic       credit_ok;

  assign credit_ok = (credits != 4'd0);

  // SEND
  // A waiting slot goes first, oldest first. With none waiting, a head that
  // allocates this cycle goes straight to the output flop.
  logic [N-1:0] oldest;
  logic         any_waiting;
  logic         send_slot;
  logic         bypass;
  logic         bypass_host;
  logic         bypass_dev;
  logic         host_take;
  logic         dev_take;
  logic         send;
  logic [55:0]  oldest_entry;
  logic [55:0]  send_entry;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      oldest[i] = slot_valid[i];
      for (int j = 0; j < N; j++) begin
        if (j != i && slot_valid[j] && older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    oldest_entry = '0;
    for (int i = 0; i < N; i++) begin
      oldest_entry = oldest_entry | (slot[i] & {56{oldest[i]}});
    end
  end

  assign any_waiting = (slot_valid != '0);
  assign send_slot   = credit_ok && any_waiting;
  assign bypass      = credit_ok && !any_waiting;
  assign bypass_host = bypass && host_target;
  assign bypass_dev  = bypass && !host_target && dev_target;
  assign host_take   = host_go && host_target;
  assign dev_take    = dev_go && dev_target;
  assign send        = send_slot || (bypass_host && host_take) || (bypass_dev && dev_take);
  assign send_entry  = any_waiting ? oldest_entry : (host_target ? host_entry : dev_entry);

  // OUTPUT FLOP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
    end else begin
      lk_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    {lk_op, lk_line, lk_tag, lk_ifid} <= send_entry;
  end

  // SLOT STATE
  logic [N-1:0] write_host;
  logic [N-1:0] write_dev;

  assign write_host = host_slot & {N{host_target}};
  assign write_dev  = dev_slot & {N{dev_target}} & ~write_host;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (send_slot && oldest[i]) begin
          slot_valid[i] <= 1'b0;
        end else if (host_take && !bypass_host && host_slot[i]) begin
          slot_valid[i] <= 1'b1;
        end else if (dev_take && !bypass_dev && dev_slot[i]) begin
          slot_valid[i] <= 1'b1;
        end
      end
    end
  end

  // The target slots are free, so data and age are written on the target
  // alone and the valid bit follows the decision. A slot's clock gate opens
  // for those writes.
  for (genvar i = 0; i < N; i++) begin : g_slot
    logic        load;
    logic        slot_clk;
    logic [55:0] entry_q;

    assign load = write_host[i] || write_dev[i];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (write_host[i]) begin
        entry_q <= host_entry;
      end else if (write_dev[i]) begin
        entry_q <= dev_entry;
      end
    end

    assign slot[i] = entry_q;
  end

  // AGE
  // A write makes its slot the newest; the host write of a cycle counts as
  // older than the device write.
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (i != j) begin
          if (write_dev[i]) begin
            older[i][j] <= 1'b0;
          end else if (write_dev[j]) begin
            older[i][j] <= 1'b1;
          end else if (write_host[i]) begin
            older[i][j] <= 1'b0;
          end else if (write_host[j]) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // CREDIT COUNT
  // The send is decided late, so it only selects between two sums.
  logic [3:0] credits_kept;
  logic [3:0] credits_after_send;

  assign credits_kept       = credits + {3'd0, credit_back};
  assign credits_after_send = credits + {3'd0, credit_back} - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_back <= 1'b0;
      credits     <= 4'(CREDITS);
    end else begin
      credit_back <= lk_credit;
      credits     <= send ? credits_after_send : credits_kept;
    end
  end

  assign empty = !any_waiting && !lk_valid && (credits == 4'(CREDITS));

endmodule
