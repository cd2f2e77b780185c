// =============================================================================
// stream_out.sv
// Output stream transmitter with registered AXI4-Stream outputs
// =============================================================================

module stream_out
  import jaleo_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        output_start,
  input  logic [1:0]  output_stream,
  output logic        output_idle,

  input  logic        df_beat_valid,
  output logic        df_beat_ready,
  input  logic [63:0] df_beat_data,
  input  logic        gain_beat_valid,
  output logic        gain_beat_ready,
  input  logic [63:0] gain_beat_data,

  output logic        frame_done,
  output logic [1:0]  frame_done_stream,
  output logic [3:0]  event_frame_done,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast
);

  localparam int DF_BEATS = DF_BINS / 2;

  // ---------------------------------------------------------------------------
  // Beat source
  // ---------------------------------------------------------------------------

  logic        sending;
  logic [1:0]  frame_stream;
  logic [6:0]  take_count;
  logic        df_phase;
  logic        source_valid;
  logic [63:0] source_data;
  logic        take;

  logic        out_valid;
  logic        skid_valid;

  assign df_phase        = take_count < 7'(DF_BEATS);
  assign source_valid    = df_phase ? df_beat_valid : gain_beat_valid;
  assign source_data     = df_phase ? df_beat_data : gain_beat_data;
  assign df_beat_ready   = sending && !skid_valid && df_phase;
  assign gain_beat_ready = sending && !skid_valid && !df_phase;
  assign take            = sending && !skid_valid && source_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      sending    <= 1'b0;
      take_count <= 7'd0;
    end else if (output_start) begin
      sending    <= 1'b1;
      take_count <= 7'd0;
    end else if (take) begin
      sending    <= take_count != 7'(BEATS - 1);
      take_count <= take_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_start) begin
      frame_stream <= output_stream;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and skid buffer
  // ---------------------------------------------------------------------------

  logic        transfer;
  logic        out_load;
  logic        skid_load;
  logic        out_clk;
  logic        skid_clk;
  logic [63:0] skid_data;
  logic [1:0]  skid_user;
  logic        skid_last;

  // m_axis_tready only steers loads, so no port sees it combinationally
  assign transfer  = m_axis_tvalid && m_axis_tready;
  assign out_load  = (!out_valid || m_axis_tready) && (skid_valid || take);
  assign skid_load = take && out_valid && !m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= out_load || (out_valid && !m_axis_tready);
      skid_valid <= skid_load || (skid_valid && !m_axis_tready);
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_axis_tdata <= skid_valid ? skid_data : source_data;
  end

  // control outputs stay known from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tuser <= 2'd0;
      m_axis_tlast <= 1'b0;
    end else if (out_load) begin
      m_axis_tuser <= skid_valid ? skid_user : frame_stream;
      m_axis_tlast <= skid_valid ? skid_last : take_count == 7'(BEATS - 1);
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= source_data;
    skid_user <= frame_stream;
    skid_last <= take_count == 7'(BEATS - 1);
  end

  // The reset asserts asynchronously, so it also gates the port directly: no
  // beat is offered at the first clock edge of a reset.
  assign m_axis_tvalid = out_valid && !rst;

  // ---------------------------------------------------------------------------
  // Frame completion
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      output_idle      <= 1'b1;
      frame_done       <= 1'b0;
      event_frame_done <= 4'd0;
    end else begin
      if (output_start) begin
        output_idle <= 1'b0;
      end else if (transfer && m_axis_tlast) begin
        output_idle <= 1'b1;
      end
      frame_done <= transfer && m_axis_tlast;
      for (int stream = 0; stream < STREAMS; stream++) begin
        event_frame_done[stream] <= transfer && m_axis_tlast && m_axis_tuser == 2'(stream);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && m_axis_tlast) begin
      frame_done_stream <= m_axis_tuser;
    end
  end

endmodule
