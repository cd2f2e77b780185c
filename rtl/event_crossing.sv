// =============================================================================
// event_crossing.sv
// Four-phase handshake carrying one event pulse across clocks
// =============================================================================

module event_crossing (
  input  logic source_clk,
  input  logic source_rst,
  input  logic source_event,
  input  logic target_clk,
  input  logic target_rst,
  output logic target_event
);

  logic pending_q;
  logic request_q;
  logic request_sync;
  logic ack_q;
  logic ack_sync;
  logic launch;

  // ---------------------------------------------------------------------------
  // Source side
  // ---------------------------------------------------------------------------

  // An event that meets an open handshake is kept pending and sent once the
  // acknowledge has fallen, because the target may already have taken the
  // earlier request.
  assign launch = (pending_q | source_event) & !request_q & !ack_sync;

  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      pending_q <= (pending_q | source_event) & !launch;
      if (launch) begin
        request_q <= 1'b1;
      end else if (ack_sync) begin
        request_q <= 1'b0;
      end
    end
  end

  // The synchronizers have no reset, so a reset on one side never shows the
  // other side a level that it did not drive.
  sync_2ff u_ack_sync (
    .clk (source_clk),
    .rst (1'b0),
    .d   (ack_q),
    .q   (ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Target side
  // ---------------------------------------------------------------------------

  sync_2ff u_request_sync (
    .clk (target_clk),
    .rst (1'b0),
    .d   (request_q),
    .q   (request_sync)
  );

  always_ff @(posedge target_clk) begin
    if (target_rst) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= request_sync;
    end
  end

  assign target_event = request_sync & !ack_q;

endmodule
