// APB slave on pclk with the ID register and the pclk half of the register crossing.
module apb_regs (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        core_rst_n,
  input  logic        apb_psel,
  // An access starts on psel with no open access and pready low, which
  // holds in every setup cycle, so penable is never needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        xreq,
  output logic [3:0]  xaddr,
  output logic        xwrite,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic [31:0] xrdata,
  input  logic        xerr
);

  localparam logic [31:0] ID_VALUE = 32'h5346_0002;

  // ACCESS DECODE
  // An access starts in its setup cycle, or in its first access cycle when
  // the setup fell in the last cycles of the synchronized reset, so an access
  // right after presetn ends is not lost.
  logic start;
  logic addr_ok;
  logic is_id;
  logic local_done;
  logic waiting;                    // a core register access is open

  assign start      = apb_psel && !apb_pready && !waiting;
  assign addr_ok    = (apb_paddr[11:6] == 6'd0) && (apb_paddr[1:0] == 2'd0)
                   && (!apb_paddr[5] || (apb_paddr[4:2] == 3'd0));
  assign is_id      = (apb_paddr[5:2] == 4'd0);
  assign local_done = !addr_ok || is_id || !core_rst_n;

  // ACKNOWLEDGE SYNCHRONIZER
  // The core reset clears this half of the crossing too, so neither half is
  // left in the middle of a handshake.
  logic cross_rst_n;
  logic ack_seen;

  assign cross_rst_n = prst_n && core_rst_n;

  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (cross_rst_n),
    .d     (xack),
    .q     (ack_seen)
  );

  // HELD ACCESS
  // Address, write flag and data are loaded one pclk cycle or more before
  // the request rises and hold until the next access starts, which is only
  // after the request has dropped. The core half samples them under its
  // synchronized request, so they need no synchronizer.
  always_ff @(posedge pclk) begin
    if (start) begin
      xaddr  <= apb_paddr[5:2];
      xwrite <= apb_pwrite;
      xwdata <= apb_pwdata;
    end
  end

  // REQUEST
  // A new request waits until the acknowledge of the last one has dropped.
  always_ff @(posedge pclk) begin
    if (!cross_rst_n) begin
      xreq <= 1'b0;
    end else if (waiting && !xreq && !ack_seen) begin
      xreq <= 1'b1;
    end else if (xreq && ack_seen) begin
      xreq <= 1'b0;
    end
  end

  // COMPLETION
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      waiting     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      if (start && local_done) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= !addr_ok || !is_id;
        apb_prdata  <= (addr_ok && is_id) ? ID_VALUE : 32'd0;
      end else if (start) begin
        waiting <= 1'b1;
      end else if (waiting && !core_rst_n) begin
        // core reset during the access
        waiting     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= 32'd0;
      end else if (waiting && xreq && ack_seen) begin
        waiting     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= xerr;
        apb_prdata  <= xrdata;
      end
    end
  end

endmodule
