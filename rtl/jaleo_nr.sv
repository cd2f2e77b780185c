// =============================================================================
// jaleo_nr.sv
// Jaleo-NR noise-reduction engine, top level
// =============================================================================

module jaleo_nr
  import jaleo_pkg::*;
(
  // clocks and resets
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // input stream
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic [63:0]            s_axis_tdata,
  input  logic [1:0]             s_axis_tuser,
  input  logic                   s_axis_tlast,

  // output stream
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic [63:0]            m_axis_tdata,
  output logic [1:0]             m_axis_tuser,
  output logic                   m_axis_tlast,

  // AHB-Lite
  input  logic                   hsel,
  input  logic [16:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic                   irq,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic core_rst_n_sync;
  logic core_rst;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  assign core_rst = !core_rst_n_sync;

  // ---------------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------------

  // The chains are stitched after placement, and each scan_out is then driven
  // through an AND with scan_en; the RTL holds them low.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Host side to core side
  // ---------------------------------------------------------------------------

  logic         run;
  logic [3:0]   restart_req;
  logic [3:0]   restart_ack;
  logic [4:0]   shift_dense;
  logic [4:0]   shift_gru;
  logic [4:0]   shift_head;
  logic [3:0]   event_frame_done;
  logic [3:0]   event_frame_error;

  logic         host_req;
  logic         host_write;
  logic         host_state;
  logic [10:0]  host_row;
  logic [255:0] host_write_data;
  logic         host_grant;
  logic         host_read_valid;
  logic [255:0] host_read_data;

  // ---------------------------------------------------------------------------
  // Core-side buses
  // ---------------------------------------------------------------------------

  logic         fb_enable;
  logic         fb_write;
  logic [7:0]   fb_address;
  logic [127:0] fb_write_data;
  logic [127:0] fb_read_data;

  logic         feature_fb_req;
  logic [7:0]   feature_fb_address;
  logic         feature_fb_grant;
  logic         df_fb_req;
  logic [7:0]   df_fb_address;
  logic         df_fb_grant;
  logic         gain_fb_req;
  logic [7:0]   gain_fb_address;
  logic         gain_fb_grant;

  logic         beat_valid;
  logic [63:0]  beat_data;
  logic [6:0]   beat_index;
  logic [1:0]   beat_stream;
  logic         frame_abort;
  logic [3:0]   slot_busy;
  logic         frame_done;
  logic [1:0]   frame_done_stream;

  logic         feature_write_req;
  logic [7:0]   feature_write_address;
  logic [63:0]  feature_write_data;
  logic         feature_write_grant;
  logic         frame_ready;
  logic [1:0]   frame_ready_stream;

  logic [WEIGHT_BANKS-1:0]         bank_enable;
  logic [WEIGHT_BANKS-1:0]         bank_write;
  logic [WEIGHT_BANKS-1:0][7:0]    bank_address;
  logic [255:0]                    bank_write_data;
  logic [WEIGHT_BANKS-1:0][255:0]  bank_read_data;

  logic         state_enable;
  logic         state_write;
  logic [7:0]   state_address;
  logic [63:0]  state_write_data;
  logic [63:0]  state_read_data;

  logic         output_start;
  logic [1:0]   output_stream;
  logic [2:0]   output_history;
  logic         output_idle;
  logic         frame_processing;
  logic         host_write_hold;
  logic         gain_valid;
  logic [4:0]   gain_index;
  logic [7:0]   gain_value;
  logic         tap_valid;
  logic [7:0]   tap_value;
  logic         tap_release;

  logic         df_history_enable;
  logic         df_history_write;
  logic [5:0]   df_history_address;
  logic [255:0] df_history_write_data;
  logic [255:0] df_history_read_data;

  logic         df_beat_valid;
  logic         df_beat_ready;
  logic [63:0]  df_beat_data;
  logic         gain_beat_valid;
  logic         gain_beat_ready;
  logic [63:0]  gain_beat_data;

  // ---------------------------------------------------------------------------
  // Host interface (hclk)
  // ---------------------------------------------------------------------------

  ahb_regs u_ahb_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .irq               (irq),
    .run               (run),
    .restart_req       (restart_req),
    .restart_ack       (restart_ack),
    .shift_dense       (shift_dense),
    .shift_gru         (shift_gru),
    .shift_head        (shift_head),
    .event_frame_done  (event_frame_done),
    .event_frame_error (event_frame_error),
    .slot_busy         (slot_busy),
    .core_processing   (frame_processing),
    .host_write_hold   (host_write_hold),
    .host_req          (host_req),
    .host_write        (host_write),
    .host_state        (host_state),
    .host_row          (host_row),
    .host_write_data   (host_write_data),
    .host_grant        (host_grant),
    .host_read_valid   (host_read_valid),
    .host_read_data    (host_read_data)
  );

  // ---------------------------------------------------------------------------
  // Stream input, frame buffer and feature stage
  // ---------------------------------------------------------------------------

  stream_in u_stream_in (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .run                (run),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_index         (beat_index),
    .beat_stream        (beat_stream),
    .frame_abort        (frame_abort),
    .frame_error        (event_frame_error),
    .slot_busy          (slot_busy),
    .frame_done         (frame_done),
    .frame_done_stream  (frame_done_stream),
    .fb_enable          (fb_enable),
    .fb_write           (fb_write),
    .fb_address         (fb_address),
    .fb_write_data      (fb_write_data),
    .feature_fb_req     (feature_fb_req),
    .feature_fb_address (feature_fb_address),
    .feature_fb_grant   (feature_fb_grant),
    .df_fb_req          (df_fb_req),
    .df_fb_address      (df_fb_address),
    .df_fb_grant        (df_fb_grant),
    .gain_fb_req        (gain_fb_req),
    .gain_fb_address    (gain_fb_address),
    .gain_fb_grant      (gain_fb_grant)
  );

  sram_256x128 u_frame_buf (
    .clk        (core_clk),
    .enable     (fb_enable),
    .write      (fb_write),
    .address    (fb_address),
    .write_data (fb_write_data),
    .read_data  (fb_read_data)
  );

  feature_stage u_feature_stage (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_index            (beat_index),
    .beat_stream           (beat_stream),
    .frame_abort           (frame_abort),
    .fb_req                (feature_fb_req),
    .fb_address            (feature_fb_address),
    .fb_grant              (feature_fb_grant),
    .fb_read_data          (fb_read_data),
    .feature_write_req     (feature_write_req),
    .feature_write_address (feature_write_address),
    .feature_write_data    (feature_write_data),
    .feature_write_grant   (feature_write_grant),
    .frame_ready           (frame_ready),
    .frame_ready_stream    (frame_ready_stream)
  );

  // ---------------------------------------------------------------------------
  // Sequencer, MAC array and activation unit
  // ---------------------------------------------------------------------------

  logic                 bus_row_valid;
  logic                 bus_row_bias;
  logic [1:0]           bus_row_channel;
  logic                 bus_row_advance;
  logic                 bus_slot_valid;
  logic [4:0]           bus_slot_offset;
  logic                 bus_host_read;
  logic [1:0]           bus_host_channel;
  logic                 bus_host_read_valid;
  logic [255:0]         bus_host_read_data;
  logic [255:0]         weight_row;
  logic                 weight_bias;
  logic [8*LANES-1:0]   lane_weights;

  logic [7:0]           broadcast_element;
  logic                 broadcast_valid;
  logic                 broadcast_first;
  logic                 broadcast_last;
  logic                 broadcast_split;
  logic                 broadcast_shift;
  logic [31:0]          mac_result;

  logic                 drain_start;
  logic [1:0]           drain_function;
  logic [1:0]           drain_target;
  logic [7:0]           drain_address;
  logic [4:0]           drain_shift;
  logic                 drain_hidden;
  logic [5:0]           drain_count;
  logic [4:0]           drain_position;
  logic                 state_load;
  logic [7:0]           state_base;
  logic                 state_present;
  logic                 state_busy;
  logic                 state_loaded;
  logic                 state_head_ready;
  logic                 act_req;
  logic                 act_write;
  logic [7:0]           act_address;
  logic [63:0]          act_write_data;
  logic                 act_accept;

  sequencer u_sequencer (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .run                   (run),
    .shift_dense           (shift_dense),
    .shift_gru             (shift_gru),
    .shift_head            (shift_head),
    .restart_req           (restart_req),
    .restart_ack           (restart_ack),
    .slot_busy             (slot_busy),
    .frame_ready           (frame_ready),
    .frame_ready_stream    (frame_ready_stream),
    .frame_done            (frame_done),
    .frame_done_stream     (frame_done_stream),
    .feature_write_req     (feature_write_req),
    .feature_write_address (feature_write_address),
    .feature_write_data    (feature_write_data),
    .feature_write_grant   (feature_write_grant),
    .host_req              (host_req),
    .host_write            (host_write),
    .host_state            (host_state),
    .host_row              (host_row),
    .host_write_data       (host_write_data),
    .host_grant            (host_grant),
    .host_read_valid       (host_read_valid),
    .host_read_data        (host_read_data),
    .bank_enable           (bank_enable),
    .bank_write            (bank_write),
    .bank_address          (bank_address),
    .bank_write_data       (bank_write_data),
    .bus_row_valid         (bus_row_valid),
    .bus_row_bias          (bus_row_bias),
    .bus_row_channel       (bus_row_channel),
    .bus_row_advance       (bus_row_advance),
    .bus_slot_valid        (bus_slot_valid),
    .bus_slot_offset       (bus_slot_offset),
    .bus_host_read         (bus_host_read),
    .bus_host_channel      (bus_host_channel),
    .bus_host_read_valid   (bus_host_read_valid),
    .bus_host_read_data    (bus_host_read_data),
    .state_enable          (state_enable),
    .state_write           (state_write),
    .state_address         (state_address),
    .state_write_data      (state_write_data),
    .state_read_data       (state_read_data),
    .broadcast_element     (broadcast_element),
    .broadcast_valid       (broadcast_valid),
    .broadcast_first       (broadcast_first),
    .broadcast_last        (broadcast_last),
    .broadcast_split       (broadcast_split),
    .broadcast_shift       (broadcast_shift),
    .drain_start           (drain_start),
    .drain_function        (drain_function),
    .drain_target          (drain_target),
    .drain_address         (drain_address),
    .drain_shift           (drain_shift),
    .drain_hidden          (drain_hidden),
    .drain_count           (drain_count),
    .drain_position        (drain_position),
    .state_load            (state_load),
    .state_base            (state_base),
    .state_present         (state_present),
    .state_busy            (state_busy),
    .state_loaded          (state_loaded),
    .state_head_ready      (state_head_ready),
    .act_req               (act_req),
    .act_write             (act_write),
    .act_address           (act_address),
    .act_write_data        (act_write_data),
    .act_accept            (act_accept),
    .output_start          (output_start),
    .output_stream         (output_stream),
    .output_history        (output_history),
    .output_idle           (output_idle),
    .host_write_hold       (host_write_hold),
    .frame_processing      (frame_processing),
    .tap_release           (tap_release)
  );

  weight_bus u_weight_bus (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .bank_read       (bank_enable & ~bank_write),
    .bank_read_data  (bank_read_data),
    .row_valid       (bus_row_valid),
    .row_bias        (bus_row_bias),
    .row_channel     (bus_row_channel),
    .row_advance     (bus_row_advance),
    .slot_valid      (bus_slot_valid),
    .slot_offset     (bus_slot_offset),
    .host_read       (bus_host_read),
    .host_channel    (bus_host_channel),
    .weight_row      (weight_row),
    .weight_bias     (weight_bias),
    .lane_weights    (lane_weights),
    .host_read_valid (bus_host_read_valid),
    .host_read_data  (bus_host_read_data)
  );

  mac_array u_mac_array (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .lane_weights      (lane_weights),
    .broadcast_element (broadcast_element),
    .broadcast_valid   (broadcast_valid),
    .broadcast_first   (broadcast_first),
    .broadcast_last    (broadcast_last),
    .broadcast_split   (broadcast_split),
    .broadcast_shift   (broadcast_shift),
    .result            (mac_result)
  );

  act_unit u_act_unit (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .drain_start      (drain_start),
    .drain_function   (drain_function),
    .drain_target     (drain_target),
    .drain_address    (drain_address),
    .drain_shift      (drain_shift),
    .drain_hidden     (drain_hidden),
    .drain_count      (drain_count),
    .drain_position   (drain_position),
    .result           (mac_result),
    .weight_row       (weight_row),
    .weight_bias      (weight_bias),
    .state_load       (state_load),
    .state_base       (state_base),
    .state_present    (state_present),
    .state_busy       (state_busy),
    .state_loaded     (state_loaded),
    .state_head_ready (state_head_ready),
    .act_req          (act_req),
    .act_write        (act_write),
    .act_address      (act_address),
    .act_write_data   (act_write_data),
    .act_accept       (act_accept),
    .state_read_data  (state_read_data),
    .gain_valid       (gain_valid),
    .gain_index       (gain_index),
    .gain_value       (gain_value),
    .tap_valid        (tap_valid),
    .tap_value        (tap_value)
  );

  for (genvar bank = 0; bank < WEIGHT_BANKS; bank++) begin : g_wbank
    sram_256x256 u_wbank (
      .clk        (core_clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  sram_256x64 u_state_mem (
    .clk        (core_clk),
    .enable     (state_enable),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .read_data  (state_read_data)
  );

  // ---------------------------------------------------------------------------
  // Gain stage, deep filter and stream output
  // ---------------------------------------------------------------------------

  gain_stage u_gain_stage (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .output_start    (output_start),
    .output_stream   (output_stream),
    .gain_valid      (gain_valid),
    .gain_index      (gain_index),
    .gain_value      (gain_value),
    .fb_req          (gain_fb_req),
    .fb_address      (gain_fb_address),
    .fb_grant        (gain_fb_grant),
    .fb_read_data    (fb_read_data),
    .beat_valid      (gain_beat_valid),
    .beat_ready      (gain_beat_ready),
    .beat_data       (gain_beat_data)
  );

  deep_filter u_deep_filter (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .output_start       (output_start),
    .output_stream      (output_stream),
    .output_history     (output_history),
    .tap_valid          (tap_valid),
    .tap_value          (tap_value),
    .tap_release        (tap_release),
    .fb_req             (df_fb_req),
    .fb_address         (df_fb_address),
    .fb_grant           (df_fb_grant),
    .fb_read_data       (fb_read_data),
    .history_enable     (df_history_enable),
    .history_write      (df_history_write),
    .history_address    (df_history_address),
    .history_write_data (df_history_write_data),
    .history_read_data  (df_history_read_data),
    .beat_valid         (df_beat_valid),
    .beat_ready         (df_beat_ready),
    .beat_data          (df_beat_data)
  );

  sram_64x256 u_history (
    .clk        (core_clk),
    .enable     (df_history_enable),
    .write      (df_history_write),
    .address    (df_history_address),
    .write_data (df_history_write_data),
    .read_data  (df_history_read_data)
  );

  stream_out u_stream_out (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .output_start      (output_start),
    .output_stream     (output_stream),
    .output_idle       (output_idle),
    .df_beat_valid     (df_beat_valid),
    .df_beat_ready     (df_beat_ready),
    .df_beat_data      (df_beat_data),
    .gain_beat_valid   (gain_beat_valid),
    .gain_beat_ready   (gain_beat_ready),
    .gain_beat_data    (gain_beat_data),
    .frame_done        (frame_done),
    .frame_done_stream (frame_done_stream),
    .event_frame_done  (event_frame_done),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast)
  );

endmodule
