// Back-invalidate acknowledgements: checked against the open back-invalidates and sent to their slice.
module top_bi_ack #(
  parameter int PENDING_DEPTH = 15
) (
  input  logic         clk,
  input  logic         rst_n,

  // CAPTURED HOST WORD
  input  logic         port_valid,
  input  logic [63:0]  port_data,

  // BACK-INVALIDATE TAKEN BY THE HOST, FROM A FLOP
  input  logic         sent,
  input  logic [6:0]   sent_id,

  // PENDING RESULTS DELIVERED, THE SAME FLOPS THAT DRIVE DV
  input  logic [3:0]   done_valid,
  input  logic [4:0]   done_entry,

  // SLICE ACKNOWLEDGE PORTS; ENTRY AND LINE GO TO ALL FOUR SLICES
  output logic [3:0]   ack_valid,
  output logic [4:0]   ack_entry,
  output logic [31:0]  ack_line,

  output logic         proto_err
);

  // OPEN BACK-INVALIDATES
  logic [PENDING_DEPTH-1:0] open_bi [4];

  // CHECK
  logic       is_ack;
  logic [1:0] ack_slice;
  logic [4:0] ack_id_entry;
  logic       listed;
  logic       well_formed;
  logic       good;

  assign is_ack       = port_valid && (port_data[63:62] == 2'd3);
  assign ack_slice    = port_data[52:51];
  assign ack_id_entry = port_data[50:46];
  assign well_formed  = (port_data[61:53] == 9'd0) && (port_data[45:34] == 12'd0)
                        && (port_data[1:0] == ack_slice);

  always_comb begin
    listed = 1'b0;
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      if (ack_id_entry == 5'(e)) begin
        listed = open_bi[ack_slice][e];
      end
    end
  end

  assign good = is_ack && well_formed && listed;

  // OPEN BITS
  // A bit stays set from the send until the entry's device result is
  // delivered, not just until the acknowledgement. The line of an
  // acknowledgement is checked in the slice, so one with a wrong line must
  // leave the bit set for the correct one that follows; a repeated
  // acknowledgement then reaches the slice, which reports it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        open_bi[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int e = 0; e < PENDING_DEPTH; e++) begin
          if (sent && sent_id == {2'(s), 5'(e)}) begin
            open_bi[s][e] <= 1'b1;
          end else if (done_valid[s] && done_entry == 5'(e)) begin
            open_bi[s][e] <= 1'b0;
          end
        end
      end
    end
  end

  // SLICE PORTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= '0;
      proto_err <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        ack_valid[s] <= good && (ack_slice == 2'(s));
      end
      proto_err <= is_ack && !good;
    end
  end

  always_ff @(posedge clk) begin
    ack_entry <= ack_id_entry;
    ack_line  <= port_data[33:2];
  end

endmodule
