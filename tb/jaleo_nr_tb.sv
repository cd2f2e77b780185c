// =============================================================================
// jaleo_nr_tb.sv
// Self-checking top-level testbench of Jaleo-NR
// =============================================================================

`timescale 1ns/1ps

module jaleo_nr_tb;

  import jaleo_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int          FILE_FRAMES     = 8;
  localparam int          STREAM_BEATS    = FILE_FRAMES * BEATS;
  localparam int          IMAGE_ROWS      = WEIGHT_ROWS + BIAS_ROWS;
  localparam int          STATE_WORDS     = 16;

  localparam real         HCLK_PERIOD     = 2.5;
  localparam real         HCLK_OFFSET     = 0.613;
  localparam real         CORE_DRIVE      = 0.1;
  localparam real         HCLK_DRIVE      = 0.2;
  localparam real         SAMPLE_LEAD     = 0.04;
  localparam real         WATCHDOG_NS     = 400000.0;

  localparam logic [16:0] ADDR_CTRL       = 17'h18000;
  localparam logic [16:0] ADDR_STATUS     = 17'h18004;
  localparam logic [16:0] ADDR_IRQ_STATUS = 17'h18008;
  localparam logic [16:0] ADDR_IRQ_ENABLE = 17'h1800C;
  localparam logic [16:0] ADDR_SHIFT      = 17'h18010;
  localparam logic [16:0] ADDR_INFO       = 17'h18014;
  localparam logic [16:0] ADDR_STATE      = 17'h10000;

  localparam logic [31:0] SHIFT_RESET     = 32'h0008_0808;
  localparam logic [31:0] SHIFT_FIELDS    = 32'h001f_1f1f;
  localparam logic [31:0] INFO_VALUE      = {8'd0, 8'd1, 8'(SCAN_CHAINS), 8'(LANES)};
  localparam logic [31:0] CTRL_RUN        = 32'h0000_0001;

  // A vector file that is missing or short leaves this marker in place.
  localparam logic [63:0] UNREAD          = 64'h5eed_0bad_5eed_0bad;

  localparam logic [1:0]  TRANS_IDLE      = 2'b00;
  localparam logic [1:0]  TRANS_BUSY      = 2'b01;
  localparam logic [1:0]  TRANS_NONSEQ    = 2'b10;
  localparam logic [1:0]  TRANS_SEQ       = 2'b11;
  localparam logic [2:0]  SIZE_WORD       = 3'd2;

  localparam int          AHB_WAIT_LIMIT  = 6000;
  localparam int          FRAME_BOUND     = 53000 / LANES + 450;
  localparam int          FRAME_LIMIT     = FRAME_BOUND + 500;
  localparam int          IRQ_LAG_LIMIT   = 16;
  localparam int          RUN_LAG         = 16;

  localparam int          LONG_STALL_BEAT    = 20;
  localparam int          LONG_STALL_CYCLES  = 4500;

  localparam int          CORE_COMMIT_ROW    = 2 * BANK_ROWS + 9;
  localparam int          FABRIC_COMMIT_ROW  = 4 * BANK_ROWS + 77;
  localparam int          READBACK_ROWS [12] = '{0, 1, 255, 256, 767, 1023, 1024, 1535, 1663, 1664, 1700, 1747};

  // Reads placed in the head sweeps of a frame, whose first head rows are in banks 3 and 4
  localparam int          LATE_READ_BEAT     = 2;
  localparam int          LATE_READ_ROW      = 4 * BANK_ROWS + 150;
  localparam int          LATE_NEXT_ROW      = 4 * BANK_ROWS + 40;
  localparam int          LATE_READ_WORD     = 3;
  localparam int          LATE_NEXT_WORD     = 5;
  localparam int          LATE_STATE_WORD    = 8'hf1;
  localparam int          LATE_NEXT_STATE    = 8'hf2;
  localparam int          LATE_COMMIT_ROW    = 3 * BANK_ROWS + 100;
  localparam int          LATE_NEXT_COMMIT   = 6 * BANK_ROWS + 60;

  localparam int          RELOAD_ROW         = 5 * BANK_ROWS + 30;
  localparam int          RELOAD_READ_ROW    = 2 * BANK_ROWS + 201;
  localparam int          RELOAD_STATE_WORD  = 8'hf4;
  localparam logic [63:0] RELOAD_STATE_VALUE = 64'h6a09_e667_bb67_ae85;
  localparam int          RELOAD_GRU_DELAY   = 600;

  // SHIFT accesses wait for the core, as memory accesses do.
  localparam int          SHIFT_WAIT_LIMIT   = 12;
  localparam int          SHIFT_HEAD_OFF     = 31;

  // Fabric resets of the shift_hold run, in cycles after an output beat,
  // and the output hold that places one after the heads
  localparam int          HOLD_DENSE_DELAY   = 60;
  localparam int          HOLD_GRU_DELAY     = 700;
  localparam int          HOLD_HEAD_DELAY    = 50;
  localparam int          HOLD_OUTPUT_BEAT   = 40;
  localparam int          HOLD_OUTPUT_CYCLES = 900;

  // Row 0 commit and run clear swept across a frame start. The host write
  // leaves a fixed number of cycles after the frame's first beat, and the
  // last beat is placed at each offset from that write in turn.
  localparam int          RACE_WRITE_CYCLE   = 250;
  localparam int          RACE_FIRST         = -9;
  localparam int          RACE_LAST          = 3;
  localparam int          RACE_SIDE_STEPS    = 3;

  // ===========================================================================
  // Types
  // ===========================================================================

  typedef enum int {
    FRAME_GOOD,
    FRAME_EARLY_LAST,
    FRAME_MISSING_LAST,
    FRAME_USER_CHANGE
  } frame_kind_t;

  typedef struct {
    int          stream;
    int          frame;
    frame_kind_t kind;
    int          error_beat;
    int          extra_beats;
    bit          check_data;
    bit          heads_off;
  } frame_item_t;

  typedef struct {
    int stream;
    int frame;
    int last_input_cycle;
    bit idle;
    bit check_data;
    bit heads_off;
  } expect_item_t;

  typedef struct {
    logic [16:0] address;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        select;
    logic [31:0] write_data;
  } ahb_request_t;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic                   core_clk;
  logic                   core_rst_n;
  logic                   hclk;
  logic                   hresetn;

  logic                   s_axis_tvalid;
  logic                   s_axis_tready;
  logic [63:0]            s_axis_tdata;
  logic [1:0]             s_axis_tuser;
  logic                   s_axis_tlast;

  logic                   m_axis_tvalid;
  logic                   m_axis_tready;
  logic [63:0]            m_axis_tdata;
  logic [1:0]             m_axis_tuser;
  logic                   m_axis_tlast;

  logic                   hsel;
  logic [16:0]            haddr;
  logic [1:0]             htrans;
  logic                   hwrite;
  logic [2:0]             hsize;
  logic [31:0]            hwdata;
  logic                   hready;
  logic [31:0]            hrdata;
  logic                   hreadyout;
  logic                   hresp;
  logic                   irq;

  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // single-slave bus: a deselected data phase is answered by the default slave
  logic                   ahb_data_selected;

  assign hready = ahb_data_selected ? hreadyout : 1'b1;

  jaleo_nr dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real core_period;
  real core_high;
  real core_low;
  int  core_cycle;
  int  hclk_cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.889;
    end
    core_high  = $floor(core_period * 500.0) / 1000.0;
    core_low   = core_period - core_high;
    core_cycle = 0;
    core_clk   = 1'b0;
    forever begin
      #(core_low);
      core_clk = 1'b1;
      core_cycle++;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  // The odd offset keeps hclk edges off the core_clk grid.
  initial begin
    hclk_cycle = 0;
    hclk       = 1'b0;
    #(HCLK_OFFSET);
    forever begin
      hclk = 1'b1;
      hclk_cycle++;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================

  // verdict and vectors
  event         bench_stop;
  string        test_name;
  int           error_count;
  string        case_dir;
  logic [255:0] weight_image  [IMAGE_ROWS];
  logic [31:0]  shift_file    [1];
  logic [31:0]  shift_value;
  logic [63:0]  frames_in     [STREAMS * STREAM_BEATS];
  logic [63:0]  frames_out    [STREAMS * STREAM_BEATS];
  logic [63:0]  state_words   [STREAMS * FILE_FRAMES * STATE_WORDS];
  logic [63:0]  feature_words [STREAMS * FILE_FRAMES * FEATURE_WORDS];

  // stream input
  frame_item_t  send_queue[$];
  frame_item_t  input_item;
  bit           input_busy;
  bit           input_presenting;
  int           input_beat;
  int           input_gap_percent;
  int unsigned  input_random;
  int           input_reset_samples;
  bit           input_idle_at_first;
  bit           input_release_check;
  int           items_sent;
  int           first_beats;
  int           last_first_beat_cycle;
  int           input_last_cycle;
  expect_item_t expect_queue[$];

  // stream output
  int           output_beat;
  int           output_frames;
  int           framing_only_frames;
  int           output_reset_samples;
  int           output_mismatches;
  logic [63:0]  output_first_got;
  logic [63:0]  output_first_expected;
  int           output_first_beat;
  bit           output_stalled;
  logic [63:0]  stalled_data;
  logic [1:0]   stalled_user;
  logic         stalled_last;
  int           completion_cycle[$];
  int           last_completion_cycle [STREAMS];
  int           last_completed_frame  [STREAMS];
  int           latency_worst;
  int           latency_frames;
  int           ready_percent;
  int unsigned  output_random;
  bit           hold_armed;
  bit           hold_started;
  int           hold_frame;
  int           hold_beat;
  int           hold_cycles;
  int           hold_until;
  int           hold_stall_cycles;
  bit           scan_checked;

  // fabric side
  int           fabric_reset_samples;
  bit           irq_forbidden;

  // AHB-Lite master
  ahb_request_t ahb_requests[$];
  logic [31:0]  ahb_read_data[$];
  bit           ahb_error[$];
  int           ahb_waits[$];
  int           ahb_accepted;
  bit           ahb_aborted;

  // scenario
  int           next_frame [STREAMS];
  int           fabric_reset_cycle;
  logic [255:0] commit_row_contents;

  // ===========================================================================
  // Procedures
  // ===========================================================================

  // Procedures live in a class so that the simulator compiles each one once
  // instead of copying it into every caller.
  class bench;

    // -------------------------------------------------------------------------
    // Drive and sample points
    // -------------------------------------------------------------------------

    // Inputs change shortly after an edge and outputs are read just before one.
    static task automatic core_drive_point();
      @(posedge core_clk);
      #(CORE_DRIVE);
    endtask

    static task automatic core_sample_point();
      @(negedge core_clk);
      #(core_low - SAMPLE_LEAD);
    endtask

    static task automatic hclk_drive_point();
      @(posedge hclk);
      #(HCLK_DRIVE);
    endtask

    static task automatic hclk_sample_point();
      @(negedge hclk);
      #(HCLK_PERIOD / 2.0 - SAMPLE_LEAD);
    endtask

    static task automatic wait_core(input int cycles);
      repeat (cycles) begin
        core_sample_point();
      end
    endtask

    static task automatic wait_hclk(input int cycles);
      repeat (cycles) begin
        hclk_sample_point();
      end
    endtask

    // =========================================================================
    // Verdict
    // =========================================================================

    static task automatic finish_bench();
      $display("%s: %0d errors, %0d frames out (%0d checked for framing only), %0d core cycles, %0d hclk cycles",
               test_name, error_count, output_frames, framing_only_frames, core_cycle, hclk_cycle);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;

      // $finish takes effect at the end of the time step; the caller stops here.
      @(bench_stop);
    endtask

    static task automatic fail(input string message);
      error_count++;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
      if (error_count >= 20) begin
        finish_bench();
      end
    endtask

    static task automatic fatal(input string message);
      fail(message);
      finish_bench();
    endtask

    static task automatic note(input string message);
      $display("%0.3f ns: %s", $realtime, message);
    endtask

    // =========================================================================
    // Test vectors
    // =========================================================================

    static task automatic check_read(input string file_name, input logic [63:0] first, input logic [63:0] last);
      if (first == UNREAD || last == UNREAD) begin
        fatal($sformatf("%s is missing or short", file_name));
      end
    endtask

    static task automatic load_vectors();
      string file_name;
      int    frame_base;
      int    state_base;
      int    feature_base;

      if (!$value$plusargs("cases=%s", case_dir)) begin
        case_dir = "tests/cases";
      end

      foreach (weight_image[row]) begin
        weight_image[row] = {4{UNREAD}};
      end
      shift_file[0] = UNREAD[31:0];
      foreach (frames_in[index]) begin
        frames_in[index]  = UNREAD;
        frames_out[index] = UNREAD;
      end
      foreach (state_words[index]) begin
        state_words[index] = UNREAD;
      end
      foreach (feature_words[index]) begin
        feature_words[index] = UNREAD;
      end

      file_name = $sformatf("%s/weights_l%0d.hex", case_dir, LANES);
      $readmemh(file_name, weight_image);
      check_read(file_name, weight_image[0][63:0], weight_image[IMAGE_ROWS-1][63:0]);

      file_name = $sformatf("%s/shift.hex", case_dir);
      $readmemh(file_name, shift_file);
      check_read(file_name, 64'(shift_file[0]), 64'(shift_file[0]));
      shift_value = shift_file[0];

      for (int stream = 0; stream < STREAMS; stream++) begin
        frame_base   = stream * STREAM_BEATS;
        state_base   = stream * FILE_FRAMES * STATE_WORDS;
        feature_base = stream * FILE_FRAMES * FEATURE_WORDS;

        file_name = $sformatf("%s/frames_in_s%0d.hex", case_dir, stream);
        $readmemh(file_name, frames_in, frame_base, frame_base + STREAM_BEATS - 1);
        check_read(file_name, frames_in[frame_base], frames_in[frame_base+STREAM_BEATS-1]);

        file_name = $sformatf("%s/frames_out_s%0d.hex", case_dir, stream);
        $readmemh(file_name, frames_out, frame_base, frame_base + STREAM_BEATS - 1);
        check_read(file_name, frames_out[frame_base], frames_out[frame_base+STREAM_BEATS-1]);

        file_name = $sformatf("%s/state_s%0d.hex", case_dir, stream);
        $readmemh(file_name, state_words, state_base, state_base + FILE_FRAMES * STATE_WORDS - 1);
        check_read(file_name, state_words[state_base], state_words[state_base+FILE_FRAMES*STATE_WORDS-1]);

        file_name = $sformatf("%s/features_s%0d.hex", case_dir, stream);
        $readmemh(file_name, feature_words, feature_base, feature_base + FILE_FRAMES * FEATURE_WORDS - 1);
        check_read(file_name, feature_words[feature_base], feature_words[feature_base+FILE_FRAMES*FEATURE_WORDS-1]);
      end
    endtask

    // =========================================================================
    // Pacing
    // =========================================================================

    // Own generators keep the pacing the same in every simulator and netlist.
    static function automatic int unsigned next_random(inout int unsigned state);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    static function automatic bit chance(inout int unsigned state, input int percent);
      return (next_random(state) % 100) < percent;
    endfunction

    // =========================================================================
    // Stream input
    // =========================================================================

    static function automatic int item_length(input frame_item_t item);
      case (item.kind)
        FRAME_EARLY_LAST:   return item.error_beat + 1;
        FRAME_MISSING_LAST: return BEATS + item.extra_beats;
        default:            return BEATS;
      endcase
    endfunction

    static function automatic logic [63:0] item_data(input frame_item_t item, input int beat);
      return frames_in[item.stream * STREAM_BEATS + (item.frame * BEATS + beat) % STREAM_BEATS];
    endfunction

    static function automatic logic [1:0] item_user(input frame_item_t item, input int beat);
      if (item.kind == FRAME_USER_CHANGE && beat >= item.error_beat) begin
        return 2'((item.stream + 1) % STREAMS);
      end
      return 2'(item.stream);
    endfunction

    // A run may hold a frame's last beat until a given cycle.
    static function automatic bit last_beat_held();
      return input_beat == item_length(input_item) - 1 && core_cycle < input_last_cycle;
    endfunction

    static task automatic input_accept();
      if (input_beat == 0) begin
        input_idle_at_first   = (expect_queue.size() == 0);
        last_first_beat_cycle = core_cycle;
        first_beats++;
      end

      input_beat++;
      input_presenting = 1'b0;

      if (input_beat == item_length(input_item)) begin
        if (input_item.kind == FRAME_GOOD) begin
          expect_queue.push_back('{
            stream:           input_item.stream,
            frame:            input_item.frame,
            last_input_cycle: core_cycle,
            idle:             input_idle_at_first && expect_queue.size() == 0,
            check_data:       input_item.check_data,
            heads_off:        input_item.heads_off
          });
        end
        input_busy = 1'b0;
        items_sent++;
      end
    endtask

    static task automatic input_drive();
      bit may_start;

      may_start = core_rst_n || input_reset_samples >= 2;
      if (!input_busy && send_queue.size() > 0 && may_start) begin
        input_item       = send_queue.pop_front();
        input_busy       = 1'b1;
        input_presenting = 1'b0;
        input_beat       = 0;
      end

      if (input_busy && !input_presenting && !chance(input_random, input_gap_percent) && !last_beat_held()) begin
        input_presenting = 1'b1;
        s_axis_tdata     = item_data(input_item, input_beat);
        s_axis_tuser     = item_user(input_item, input_beat);
        s_axis_tlast     = input_beat == item_length(input_item) - 1;
      end

      s_axis_tvalid = input_presenting;
    endtask

    static task automatic input_driver();
      forever begin
        core_sample_point();

        if (!core_rst_n) begin
          input_reset_samples++;
          if (input_reset_samples == 1) begin
            input_busy       = 1'b0;
            input_presenting = 1'b0;
          end else if (s_axis_tready) begin
            fail("s_axis_tready high during the core reset");
          end
        end else begin
          if (input_reset_samples > 0 && input_release_check) begin
            input_release_check = 1'b0;
            if (!s_axis_tvalid) begin
              fail("bench: no input beat presented in the first cycle after the core reset");
            end
          end
          input_reset_samples = 0;
          if (s_axis_tvalid && s_axis_tready) begin
            input_accept();
          end
        end

        core_drive_point();
        input_drive();
      end
    endtask

    // =========================================================================
    // Stream output
    // =========================================================================

    // With shift_head at 31 every head pre-activation rounds to 0 or -1,
    // which gives gains of 128 and taps of 0. The deep-filter bins then
    // leave as 0 and every other bin as half its input, rounded away from 0.
    static function automatic logic [63:0] heads_off_beat(input logic [63:0] input_beat, input int beat);
      logic [63:0] data;
      int          part;
      if (beat < DF_BINS / 2) begin
        return '0;
      end
      for (int index = 0; index < 4; index++) begin
        part = int'($signed(input_beat[16*index +: 16]));
        part = part >= 0 ? (part * 128 + 128) >>> 8 : -((-part * 128 + 128) >>> 8);
        data[16*index +: 16] = 16'(part);
      end
      return data;
    endfunction

    static task automatic output_accept();
      expect_item_t current;
      int           index;
      int           latency;
      logic [63:0]  expected;

      if (expect_queue.size() == 0) begin
        fail($sformatf("output beat of stream %0d with no frame outstanding", m_axis_tuser));
        return;
      end
      current = expect_queue[0];

      if (m_axis_tuser != 2'(current.stream)) begin
        fail($sformatf("output beat %0d carries stream %0d, expected frame %0d of stream %0d", output_beat,
                       m_axis_tuser, current.frame, current.stream));
      end
      if (m_axis_tlast != (output_beat == BEATS - 1)) begin
        fail($sformatf("TLAST %0d on output beat %0d of stream %0d", m_axis_tlast, output_beat, current.stream));
      end

      index = current.stream * STREAM_BEATS + current.frame * BEATS + output_beat;
      expected = current.heads_off ? heads_off_beat(frames_in[index], output_beat) : frames_out[index];
      if (current.check_data && m_axis_tdata != expected) begin
        if (output_mismatches == 0) begin
          output_first_beat     = output_beat;
          output_first_got      = m_axis_tdata;
          output_first_expected = expected;
        end
        output_mismatches++;
      end

      output_beat++;
      if (output_beat < BEATS) begin
        return;
      end

      // frame complete
      if (output_mismatches > 0) begin
        fail($sformatf("frame %0d of stream %0d: %0d beats differ, first beat %0d got %h expected %h",
                       current.frame, current.stream, output_mismatches, output_first_beat, output_first_got,
                       output_first_expected));
      end
      void'(expect_queue.pop_front());
      output_beat       = 0;
      output_mismatches = 0;
      output_frames++;
      if (!current.check_data) begin
        framing_only_frames++;
      end
      completion_cycle.push_back(core_cycle);
      last_completion_cycle[current.stream] = core_cycle;
      last_completed_frame[current.stream]  = current.frame;

      if (current.idle) begin
        latency = core_cycle - current.last_input_cycle;
        latency_frames++;
        if (latency > latency_worst) begin
          latency_worst = latency;
        end
        note($sformatf("frame %0d of stream %0d found the engine idle, latency %0d cycles", current.frame,
                       current.stream, latency));
      end
    endtask

    static task automatic output_monitor();
      forever begin
        core_sample_point();

        if (!core_rst_n) begin
          output_reset_samples++;
          output_stalled = 1'b0;
          if (output_reset_samples == 1) begin
            expect_queue.delete();
            output_beat       = 0;
            output_mismatches = 0;
          end else if (m_axis_tvalid) begin
            fail("m_axis_tvalid high during the core reset");
          end
        end else begin
          output_reset_samples = 0;

          // held beat
          if (output_stalled) begin
            if (!m_axis_tvalid) begin
              fail("m_axis_tvalid fell before the beat was taken");
            end else if (m_axis_tdata != stalled_data || m_axis_tuser != stalled_user
                         || m_axis_tlast != stalled_last) begin
              fail("output beat changed while m_axis_tready was low");
            end
          end

          if (m_axis_tvalid && m_axis_tready) begin
            output_accept();
          end
          output_stalled = m_axis_tvalid && !m_axis_tready;
          stalled_data   = m_axis_tdata;
          stalled_user   = m_axis_tuser;
          stalled_last   = m_axis_tlast;

          // back-pressure hold
          if (hold_armed && !hold_started && output_frames == hold_frame && output_beat == hold_beat
              && m_axis_tvalid) begin
            hold_started = 1'b1;
            hold_until   = core_cycle + hold_cycles;
            note($sformatf("m_axis_tready held low for %0d cycles at beat %0d of output frame %0d", hold_cycles,
                           hold_beat, hold_frame));
          end
          if (hold_started && core_cycle < hold_until && m_axis_tvalid) begin
            hold_stall_cycles++;
          end
          if (hold_started && core_cycle >= hold_until) begin
            hold_armed   = 1'b0;
            hold_started = 1'b0;
          end

          if (scan_checked && scan_out != '0) begin
            fail("scan_out not low while scan_en is low");
          end
        end

        core_drive_point();
        if (hold_armed && (hold_started || output_frames == hold_frame && output_beat == hold_beat)) begin
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = chance(output_random, ready_percent);
        end
      end
    endtask

    // =========================================================================
    // Fabric-side checks
    // =========================================================================

    static task automatic fabric_monitor();
      forever begin
        hclk_sample_point();
        if (!hresetn) begin
          fabric_reset_samples++;
          if (fabric_reset_samples >= 2 && !hreadyout) begin
            fail("hreadyout low during hresetn");
          end
          if (fabric_reset_samples >= 2 && irq) begin
            fail("irq high during hresetn");
          end
        end else begin
          fabric_reset_samples = 0;
          if (irq_forbidden && irq) begin
            fail("irq high with no enabled event pending");
          end
        end
      end
    endtask

    static task automatic watchdog();
      #(WATCHDOG_NS);
      fatal("watchdog expired");
    endtask

    // =========================================================================
    // AHB-Lite master
    // =========================================================================

    static task automatic ahb_clear();
      ahb_requests.delete();
      ahb_read_data.delete();
      ahb_error.delete();
      ahb_waits.delete();
    endtask

    static task automatic ahb_push(input logic [16:0] address, input logic write, input logic [31:0] write_data,
                            input logic [1:0] trans = TRANS_NONSEQ, input logic [2:0] size = SIZE_WORD,
                            input logic select = 1'b1);
      ahb_requests.push_back('{
        address:    address,
        write:      write,
        size:       size,
        trans:      trans,
        select:     select,
        write_data: write_data
      });
    endtask

    // Runs the queued transfers as one pipelined sequence. A fabric reset
    // abandons the rest, as it resets the master too.
    static task automatic ahb_execute(input bit start_now = 1'b0);
      int  next_index;
      int  data_index;
      int  waits;
      bit  error_first;

      next_index   = 0;
      data_index   = -1;
      waits        = 0;
      error_first  = 1'b0;
      ahb_accepted = 0;
      ahb_aborted  = 1'b0;
      foreach (ahb_requests[index]) begin
        ahb_read_data.push_back('0);
        ahb_error.push_back(1'b0);
        ahb_waits.push_back(0);
      end

      if (!start_now) begin
        hclk_drive_point();
      end

      forever begin
        // address phase
        if (next_index < ahb_requests.size()) begin
          hsel   = ahb_requests[next_index].select;
          haddr  = ahb_requests[next_index].address;
          htrans = ahb_requests[next_index].trans;
          hwrite = ahb_requests[next_index].write;
          hsize  = ahb_requests[next_index].size;
        end else begin
          hsel   = 1'b0;
          htrans = TRANS_IDLE;
          hwrite = 1'b0;
        end

        // data phase
        if (data_index >= 0 && ahb_requests[data_index].write) begin
          hwdata = ahb_requests[data_index].write_data;
        end

        hclk_sample_point();

        if (!hresetn) begin
          ahb_aborted = 1'b0;
          if (data_index >= 0 || next_index < ahb_requests.size()) begin
            ahb_aborted = 1'b1;
          end
          hclk_drive_point();
          hsel              = 1'b0;
          htrans            = TRANS_IDLE;
          hwrite            = 1'b0;
          ahb_data_selected = 1'b0;
          return;
        end

        if (hready) begin
          if (data_index >= 0 && ahb_data_selected) begin
            ahb_read_data[data_index] = hrdata;
            ahb_error[data_index]     = hresp;
            ahb_waits[data_index]     = waits;
            if (hresp && !error_first) begin
              fail($sformatf("ERROR response at %h without its first cycle", ahb_requests[data_index].address));
            end
            if (!hresp && error_first) begin
              fail($sformatf("ERROR response at %h ended with OKAY", ahb_requests[data_index].address));
            end
          end
          waits       = 0;
          error_first = 1'b0;
          if (next_index < ahb_requests.size()) begin
            data_index = next_index;
            next_index++;
            ahb_accepted = next_index;
          end else begin
            data_index = -1;
          end
        end else begin
          if (hresp) begin
            if (error_first) begin
              fail($sformatf("ERROR response at %h longer than two cycles", ahb_requests[data_index].address));
            end
            error_first = 1'b1;
          end else if (error_first) begin
            fail($sformatf("ERROR response at %h not completed in its second cycle",
                           ahb_requests[data_index].address));
          end
          waits++;
          if (waits > AHB_WAIT_LIMIT) begin
            fatal($sformatf("AHB transfer at %h not completed in %0d hclk cycles",
                            ahb_requests[data_index].address, AHB_WAIT_LIMIT));
          end
        end

        hclk_drive_point();
        ahb_data_selected = data_index >= 0 && ahb_requests[data_index].select;
        if (data_index < 0 && next_index >= ahb_requests.size()) begin
          break;
        end
      end

      hsel   = 1'b0;
      htrans = TRANS_IDLE;
      hwrite = 1'b0;
    endtask

    // -------------------------------------------------------------------------
    // Register access
    // -------------------------------------------------------------------------

    static function automatic bit is_shift(input logic [16:0] address);
      return address[16:2] == ADDR_SHIFT[16:2];
    endfunction

    // SHIFT is served by the core and waits for it, other registers do not.
    static task automatic check_register_response(input string what);
      int wait_limit;
      wait_limit = is_shift(ahb_requests[0].address) ? SHIFT_WAIT_LIMIT : 0;
      if (ahb_aborted) begin
        fail($sformatf("%s abandoned by a fabric reset", what));
      end else if (ahb_error[0]) begin
        fail($sformatf("%s answered ERROR", what));
      end else if (ahb_waits[0] > wait_limit) begin
        fail($sformatf("%s took %0d wait states", what, ahb_waits[0]));
      end
    endtask

    static task automatic reg_write(input logic [16:0] address, input logic [31:0] data, input bit start_now = 1'b0);
      ahb_clear();
      ahb_push(address, 1'b1, data);
      ahb_execute(start_now);
      check_register_response($sformatf("register write %h", address));
    endtask

    static task automatic reg_read(input logic [16:0] address, output logic [31:0] data, input bit start_now = 1'b0);
      ahb_clear();
      ahb_push(address, 1'b0, '0);
      ahb_execute(start_now);
      check_register_response($sformatf("register read %h", address));
      data = ahb_read_data[0];
    endtask

    static task automatic reg_check(input logic [16:0] address, input logic [31:0] expected, input string name,
                             input logic [31:0] mask = '1);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) != (expected & mask)) begin
        fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
      end
    endtask

    // A SHIFT write refused while a frame is processed ends in a two-cycle
    // ERROR and leaves SHIFT as it was.
    static task automatic shift_refused(input logic [31:0] data, input logic [31:0] kept, input string when,
                                        input bit start_now = 1'b0);
      logic [31:0] after;
      ahb_clear();
      ahb_push(ADDR_SHIFT, 1'b1, data);
      ahb_execute(start_now);
      if (ahb_aborted) begin
        fatal($sformatf("bench: SHIFT write %s abandoned", when));
      end else if (!ahb_error[0]) begin
        fail($sformatf("SHIFT write of %h %s answered OKAY", data, when));
      end
      reg_read(ADDR_SHIFT, after);
      if ((after & SHIFT_FIELDS) != (kept & SHIFT_FIELDS)) begin
        fail($sformatf("SHIFT reads %h after a write of %h refused %s, expected %h", after, data, when, kept));
      end
    endtask

    // Polls a register until the masked value appears.
    static task automatic reg_poll(input logic [16:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input int limit_hclk, input string name);
      logic [31:0] data;
      int          start;
      start = hclk_cycle;
      forever begin
        reg_read(address, data);
        if ((data & mask) == (expected & mask)) begin
          break;
        end
        if (hclk_cycle - start > limit_hclk) begin
          fatal($sformatf("%s still reads %h after %0d hclk cycles, expected %h (mask %h)", name, data,
                          limit_hclk, expected, mask));
        end
      end
    endtask

    static task automatic wait_irq(input logic level, input int limit_hclk, input string why);
      int start;
      start = hclk_cycle;
      forever begin
        hclk_sample_point();
        if (irq === level) begin
          break;
        end
        if (hclk_cycle - start > limit_hclk) begin
          fail($sformatf("irq not %0d within %0d hclk cycles %s", level, limit_hclk, why));
          break;
        end
      end
    endtask

    static task automatic expect_irq_low(input int cycles, input string why);
      repeat (cycles) begin
        hclk_sample_point();
        if (irq) begin
          fail($sformatf("irq high %s", why));
          break;
        end
      end
    endtask

    // -------------------------------------------------------------------------
    // Memory access
    // -------------------------------------------------------------------------

    static function automatic logic [16:0] row_address(input int row, input int word);
      return 17'(row * 32 + word * 4);
    endfunction

    static function automatic logic [16:0] state_address(input int word, input int half);
      return ADDR_STATE + 17'(word * 8 + half * 4);
    endfunction

    static task automatic push_row_write(input int row, input logic [255:0] data);
      for (int word = 0; word < 8; word++) begin
        ahb_push(row_address(row, word), 1'b1, data[32*word +: 32], word == 0 ? TRANS_NONSEQ : TRANS_SEQ);
      end
    endtask

    static task automatic push_row_read(input int row);
      for (int word = 0; word < 8; word++) begin
        ahb_push(row_address(row, word), 1'b0, '0, word == 0 ? TRANS_NONSEQ : TRANS_SEQ);
      end
    endtask

    static function automatic logic [255:0] gathered_row(input int first);
      logic [255:0] data;
      for (int word = 0; word < 8; word++) begin
        data[32*word +: 32] = ahb_read_data[first + word];
      end
      return data;
    endfunction

    static function automatic bit any_error();
      foreach (ahb_error[index]) begin
        if (ahb_error[index]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static task automatic row_read(input int row, output logic [255:0] data, output bit error);
      ahb_clear();
      push_row_read(row);
      ahb_execute();
      data  = gathered_row(0);
      error = any_error() || ahb_aborted;
    endtask

    static task automatic row_write(input int row, input logic [255:0] data, output bit error);
      ahb_clear();
      push_row_write(row, data);
      ahb_execute();
      error = any_error() || ahb_aborted;
    endtask

    static task automatic row_check(input int row, input logic [255:0] expected, input string why);
      logic [255:0] data;
      bit           error;
      row_read(row, data, error);
      if (error) begin
        fail($sformatf("weight row %0d read answered ERROR %s", row, why));
      end else if (data != expected) begin
        fail($sformatf("weight row %0d reads %h, expected %h %s", row, data, expected, why));
      end
    endtask

    static task automatic state_read(input int word, output logic [63:0] data, output bit error);
      ahb_clear();
      ahb_push(state_address(word, 0), 1'b0, '0, TRANS_NONSEQ);
      ahb_push(state_address(word, 1), 1'b0, '0, TRANS_SEQ);
      ahb_execute();
      data  = {ahb_read_data[1], ahb_read_data[0]};
      error = any_error() || ahb_aborted;
    endtask

    static task automatic state_write(input int word, input logic [63:0] data, output bit error);
      ahb_clear();
      ahb_push(state_address(word, 0), 1'b1, data[31:0], TRANS_NONSEQ);
      ahb_push(state_address(word, 1), 1'b1, data[63:32], TRANS_SEQ);
      ahb_execute();
      error = any_error() || ahb_aborted;
    endtask

    static task automatic state_check(input int word, input logic [63:0] expected, input string name);
      logic [63:0] data;
      bit          error;
      state_read(word, data, error);
      if (error) begin
        fail($sformatf("%s (state word %h) read answered ERROR", name, word));
      end else if (data != expected) begin
        fail($sformatf("%s (state word %h) reads %h, expected %h", name, word, data, expected));
      end
    endtask

    // GRU state and features of a stream against the model after a given frame
    static task automatic check_stream_memory(input int stream, input int frame);
      int state_base;
      int feature_base;
      state_base   = (stream * FILE_FRAMES + frame) * STATE_WORDS;
      feature_base = (stream * FILE_FRAMES + frame) * FEATURE_WORDS;
      for (int word = 0; word < STATE_WORDS; word++) begin
        state_check(STATE_H_BASE + 16 * stream + word, state_words[state_base+word],
                    $sformatf("GRU state word %0d of stream %0d after frame %0d", word, stream, frame));
      end
      for (int word = 0; word < FEATURE_WORDS; word++) begin
        state_check(STATE_FEATURE_BASE + FEATURE_WORDS * stream + word, feature_words[feature_base+word],
                    $sformatf("feature word %0d of stream %0d, frame %0d", word, stream, frame));
      end
    endtask

    // Transfers that must end in a two-cycle ERROR and leave no trace
    static task automatic expect_error(input logic [16:0] address, input logic write, input logic [2:0] size,
                                input string what);
      ahb_clear();
      ahb_push(address, write, 32'hffff_ffff, TRANS_NONSEQ, size);
      ahb_execute();
      if (!ahb_error[0]) begin
        fail($sformatf("%s at %h answered OKAY, expected ERROR", what, address));
      end
    endtask

    static task automatic load_weights();
      int first_wait;

      ahb_clear();
      for (int row = 0; row < IMAGE_ROWS; row++) begin
        push_row_write(row, weight_image[row]);
      end
      ahb_execute();

      // The first memory access after a fabric reset may wait.
      first_wait = -1;
      foreach (ahb_error[index]) begin
        if (ahb_error[index]) begin
          fatal($sformatf("weight load write at %h answered ERROR", ahb_requests[index].address));
        end
        if (index > 0 && index % 8 != 7 && ahb_waits[index] != 0 && first_wait < 0) begin
          first_wait = index;
        end
      end
      if (first_wait >= 0) begin
        fail($sformatf("staging write at %h took %0d wait states", ahb_requests[first_wait].address,
                       ahb_waits[first_wait]));
      end
      note($sformatf("weight image of %0d rows loaded", IMAGE_ROWS));
    endtask

    // =========================================================================
    // Scenario helpers
    // =========================================================================

    static task automatic send(input int stream, input int frame, input frame_kind_t kind = FRAME_GOOD,
                        input int error_beat = 0, input int extra_beats = 0, input bit heads_off = 1'b0);
      if (frame >= FILE_FRAMES) begin
        fatal($sformatf("bench: frame %0d of stream %0d is beyond the vector files", frame, stream));
      end
      send_queue.push_back('{
        stream:      stream,
        frame:       frame,
        kind:        kind,
        error_beat:  error_beat,
        extra_beats: extra_beats,
        check_data:  1'b1,
        heads_off:   heads_off
      });
    endtask

    static task automatic send_next(input int stream);
      send(stream, next_frame[stream]);
      next_frame[stream]++;
    endtask

    static function automatic bit input_drained();
      return send_queue.size() == 0 && !input_busy;
    endfunction

    static task automatic wait_drained(input int limit, input string what);
      int start;
      start = core_cycle;
      forever begin
        core_sample_point();
        if (input_drained() && expect_queue.size() == 0) begin
          break;
        end
        if (core_cycle - start > limit) begin
          fatal($sformatf("%s: traffic not drained in %0d cycles (%0d items to send, %0d frames outstanding)",
                          what, limit, send_queue.size() + 32'(input_busy), expect_queue.size()));
        end
      end
    endtask

    static task automatic wait_completions(input int count, input int limit, input string what);
      int start;
      start = core_cycle;
      forever begin
        core_sample_point();
        if (output_frames >= count) begin
          break;
        end
        if (core_cycle - start > limit) begin
          fatal($sformatf("%s: %0d of %0d frames completed after %0d cycles", what, output_frames, count, limit));
        end
      end
    endtask

    static task automatic wait_items_sent(input int count, input int limit, input string what);
      int start;
      start = core_cycle;
      forever begin
        core_sample_point();
        if (items_sent >= count) begin
          break;
        end
        if (core_cycle - start > limit) begin
          fatal($sformatf("%s: input stalled after %0d of %0d items", what, items_sent, count));
        end
      end
    endtask

    static function automatic bit outstanding(input int stream, input int frame);
      foreach (expect_queue[index]) begin
        if (expect_queue[index].stream == stream && expect_queue[index].frame == frame) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static function automatic int outstanding_of(input int stream);
      int count;
      count = 0;
      foreach (expect_queue[index]) begin
        if (expect_queue[index].stream == stream) begin
          count++;
        end
      end
      return count;
    endfunction

    static task automatic power_up();
      hresetn    = 1'b0;
      core_rst_n = 1'b0;
      wait_hclk(6);
      hclk_drive_point();
      hresetn = 1'b1;
      core_drive_point();
      core_rst_n = 1'b1;
      wait_core(8);
      scan_checked = 1'b1;
    endtask

    static task automatic configure(input logic [31:0] irq_enable, input bit run = 1'b1);
      load_weights();
      reg_write(ADDR_SHIFT, shift_value);
      reg_check(ADDR_SHIFT, shift_value, "SHIFT", 32'h001f_1f1f);
      reg_write(ADDR_IRQ_ENABLE, irq_enable);
      if (run) begin
        reg_write(ADDR_CTRL, CTRL_RUN);
      end
    endtask

    static task automatic check_status_idle(input string when);
      reg_poll(ADDR_STATUS, 32'h0, 32'hf3, 8, $sformatf("STATUS %s", when));
    endtask

    // =========================================================================
    // Run: sustained workload
    // =========================================================================

    static task automatic test_workload();
      int          rotation_first;
      int          steady_first;
      int          steady_last;
      int          interval_min;
      int          interval_max;
      int          interval;
      int          frame_cycles;
      logic [31:0] status;

      configure(32'h0f);

      // first frame to an idle engine
      send_next(0);
      wait_drained(2 * FRAME_LIMIT, "first frame");
      wait_irq(1'b1, IRQ_LAG_LIMIT, "after the first frame");
      reg_check(ADDR_IRQ_STATUS, 32'h01, "IRQ_STATUS after the first frame");
      reg_write(ADDR_IRQ_STATUS, 32'h01);
      reg_check(ADDR_IRQ_STATUS, 32'h00, "IRQ_STATUS after its clear");
      wait_irq(1'b0, 4, "after IRQ_STATUS was cleared");

      // four streams in rotation, every frame of the vector files but one
      rotation_first = output_frames;
      for (int index = 0; index < STREAMS * FILE_FRAMES - 2; index++) begin
        send_next((index + 1) % STREAMS);
      end

      wait_completions(rotation_first + 2, 3 * FRAME_LIMIT, "rotation");
      if (expect_queue.size() < 2) begin
        fail("bench: rotation did not keep the engine loaded");
      end else begin
        reg_read(ADDR_STATUS, status);
        if (status[0] != 1'b1 || status[1] != 1'b0 || status[4 + expect_queue[$].stream] != 1'b1) begin
          fail($sformatf("STATUS reads %h with frames of streams %0d to %0d outstanding", status,
                         expect_queue[0].stream, expect_queue[$].stream));
        end
      end

      wait_drained(STREAMS * FILE_FRAMES * FRAME_LIMIT, "rotation");

      // steady interval over the rotation, after its first three completions
      steady_first = rotation_first + 3;
      steady_last  = completion_cycle.size() - 1;
      interval_min = 1 << 30;
      interval_max = 0;
      for (int index = steady_first + 1; index <= steady_last; index++) begin
        interval = completion_cycle[index] - completion_cycle[index-1];
        interval_min = interval < interval_min ? interval : interval_min;
        interval_max = interval > interval_max ? interval : interval_max;
      end
      frame_cycles = (completion_cycle[steady_last] - completion_cycle[steady_first] + steady_last - steady_first - 1)
                     / (steady_last - steady_first);
      note($sformatf("steady completions %0d to %0d: mean interval %0d, shortest %0d, longest %0d cycles",
                     steady_first, steady_last, frame_cycles, interval_min, interval_max));

      // frame_done bits of all streams, cleared one by one
      reg_check(ADDR_IRQ_STATUS, 32'h0f, "IRQ_STATUS after the rotation");
      reg_write(ADDR_IRQ_STATUS, 32'h00);
      reg_check(ADDR_IRQ_STATUS, 32'h0f, "IRQ_STATUS after writing zeros");
      reg_write(ADDR_IRQ_STATUS, 32'h05);
      reg_check(ADDR_IRQ_STATUS, 32'h0a, "IRQ_STATUS after clearing streams 0 and 2");
      wait_hclk(4);
      if (!irq) begin
        fail("irq fell with frame_done bits still set");
      end
      reg_write(ADDR_IRQ_STATUS, 32'h0a);
      reg_check(ADDR_IRQ_STATUS, 32'h00, "IRQ_STATUS after clearing all");
      wait_irq(1'b0, 4, "after IRQ_STATUS was cleared");

      // last frame to an idle engine after a pause, with stream 3 masked
      reg_write(ADDR_IRQ_ENABLE, 32'h07);
      wait_core(300);
      send_next(3);
      wait_drained(2 * FRAME_LIMIT, "frame after the pause");
      expect_irq_low(IRQ_LAG_LIMIT, "for a frame of a masked stream");
      reg_check(ADDR_IRQ_STATUS, 32'h08, "IRQ_STATUS after the masked frame");
      reg_write(ADDR_IRQ_ENABLE, 32'h0f);
      wait_irq(1'b1, 4, "after the mask was opened");
      reg_write(ADDR_IRQ_STATUS, 32'h08);
      wait_irq(1'b0, 4, "after IRQ_STATUS was cleared");
      check_status_idle("at the end of the workload");

      if (latency_frames < 2) begin
        fail($sformatf("bench: only %0d frames found the engine idle", latency_frames));
      end
      $display("FIGURE frame_cycles %0d", frame_cycles);
      $display("FIGURE latency_cycles %0d", latency_worst);
      $display("FIGURE lanes %0d", LANES);
    endtask

    // =========================================================================
    // Run: core reset in mid-traffic
    // =========================================================================

    // A memory access that the reset catches in flight must end in ERROR.
    static task automatic core_reset_with_read(input int row, input int word);
      int          reset_hclk;
      int          done_hclk;
      logic [31:0] data;
      bit          error;

      reset_hclk = 0;
      done_hclk  = 0;
      fork
        begin
          ahb_clear();
          ahb_push(row_address(row, word), 1'b0, '0);
          ahb_execute();
          done_hclk = hclk_cycle;
          data      = ahb_read_data[0];
          error     = ahb_error[0];
        end
        begin
          forever begin
            core_sample_point();
            if (ahb_accepted >= 1) begin
              break;
            end
          end
          core_drive_point();
          core_rst_n = 1'b0;
          reset_hclk = hclk_cycle;
        end
      join

      // A read whose data had already crossed may still end OKAY while the
      // reset reaches the fabric side, which takes up to three hclk cycles.
      if (error) begin
        note("weight read in flight at the core reset answered ERROR");
      end else if (done_hclk > reset_hclk + 3) begin
        fail($sformatf("weight read in flight at the core reset answered OKAY %0d hclk cycles into the reset",
                       done_hclk - reset_hclk));
      end else if (data != weight_image[row][32*word +: 32]) begin
        fail($sformatf("weight read before the core reset returned %h, expected %h", data,
                       weight_image[row][32*word +: 32]));
      end
    endtask

    static task automatic release_core_reset();
      core_drive_point();
      core_rst_n = 1'b1;
    endtask

    // A row commit caught by a core reset is done whole or not at all.
    static task automatic core_reset_during_commit(input int row, input int delay, input logic [255:0] pattern);
      logic [255:0] row_before;
      logic [255:0] after;
      bit           error;

      row_read(row, row_before, error);
      fork
        begin
          ahb_clear();
          push_row_write(row, pattern);
          ahb_execute();
        end
        begin
          forever begin
            core_sample_point();
            if (ahb_accepted >= 8) begin
              break;
            end
          end
          wait_core(delay);
          core_drive_point();
          core_rst_n = 1'b0;
        end
      join
      wait_core(30);
      release_core_reset();
      reg_poll(ADDR_STATUS, 32'h0, 32'h2, 16, "STATUS.core_reset after the core reset");

      row_read(row, after, error);
      if (error) begin
        fail($sformatf("row %0d read answered ERROR after STATUS.core_reset fell", row));
      end else if (after != row_before && after != pattern) begin
        fail($sformatf("row %0d partly written by a commit caught %0d cycles into the core reset: %h", row, delay,
                       after));
      end
    endtask

    static task automatic wait_input_beat(input int stream, input int beat);
      int start;
      start = core_cycle;
      forever begin
        core_sample_point();
        if (input_busy && input_item.stream == stream && input_beat >= beat) begin
          break;
        end
        if (core_cycle - start > 4 * FRAME_LIMIT) begin
          fatal($sformatf("beat %0d of stream %0d never taken", beat, stream));
        end
      end
    endtask

    static task automatic test_core_reset();
      logic [63:0]  state;
      bit           error;
      int           start;

      configure(32'h0f);
      ready_percent = 50;

      // traffic with the output slowed
      send_next(0);
      send_next(1);
      send_next(2);
      start = core_cycle;
      forever begin
        core_sample_point();
        if (output_frames == 0 && output_beat >= 30) begin
          break;
        end
        if (core_cycle - start > 4 * FRAME_LIMIT) begin
          fatal("first output frame never reached beat 30");
        end
      end

      // stream 3 starts while stream 0 is being sent, with a restart pending
      send_next(3);
      wait_input_beat(3, 1);
      reg_write(ADDR_CTRL, CTRL_RUN | 32'h80);
      reg_check(ADDR_CTRL, CTRL_RUN | 32'h80, "CTRL with a restart of busy stream 3");
      wait_input_beat(3, 16);
      if (output_beat == 0 || expect_queue.size() < 3 || !input_busy) begin
        fatal("bench: core reset not placed in mid-traffic");
      end
      note($sformatf("core reset at input beat %0d and output beat %0d, %0d frames held", input_beat,
                     output_beat, expect_queue.size()));

      core_reset_with_read(3 * BANK_ROWS + 40, 5);
      for (int stream = 0; stream < STREAMS; stream++) begin
        next_frame[stream] = 0;
      end

      // registers during the reset, memories answer ERROR
      reg_poll(ADDR_STATUS, 32'h2, 32'hf3, 8, "STATUS during the core reset");
      reg_check(ADDR_CTRL, CTRL_RUN, "CTRL.run during the core reset", 32'h1);
      reg_write(ADDR_IRQ_ENABLE, 32'hff);
      reg_check(ADDR_IRQ_ENABLE, 32'hff, "IRQ_ENABLE written during the core reset");
      reg_write(ADDR_IRQ_ENABLE, 32'h0f);
      expect_error(ADDR_SHIFT, 1'b0, SIZE_WORD, "SHIFT read during the core reset");
      expect_error(ADDR_SHIFT, 1'b1, SIZE_WORD, "SHIFT write during the core reset");
      expect_error(row_address(100, 2), 1'b0, SIZE_WORD, "weight read during the core reset");
      ahb_clear();
      ahb_push(state_address(STATE_FEATURE_BASE, 0), 1'b0, '0, TRANS_NONSEQ);
      ahb_execute();
      if (!ahb_error[0]) begin
        fail("state memory read during the core reset answered OKAY");
      end
      ahb_clear();
      ahb_push(row_address(100, 0), 1'b1, weight_image[100][31:0]);
      ahb_execute();
      if (!ahb_error[0]) begin
        fail("staging write during the core reset answered OKAY");
      end
      ahb_clear();
      ahb_push(row_address(100, 7), 1'b1, weight_image[100][255:224]);
      ahb_execute();
      if (!ahb_error[0]) begin
        fail("weight row commit during the core reset answered OKAY");
      end

      // first input beat in the first cycle after the reset
      send_next(0);
      wait_core(20);
      input_release_check = 1'b1;
      release_core_reset();
      note("core reset released with a first beat presented");

      // The core reset returned SHIFT to its reset value. It is written again
      // while the first frame is still arriving, before that frame starts.
      reg_poll(ADDR_STATUS, 32'h0, 32'h2, 16, "STATUS.core_reset after the core reset");
      reg_check(ADDR_SHIFT, SHIFT_RESET, "SHIFT after the core reset");
      reg_write(ADDR_SHIFT, shift_value);
      reg_check(ADDR_SHIFT, shift_value, "SHIFT written after the core reset");
      reg_poll(ADDR_CTRL, CTRL_RUN, 32'hf1, 16, "CTRL after the core reset (pending restart completed)");
      ahb_clear();
      ahb_push(row_address(100, 2), 1'b0, '0);
      ahb_execute();
      if (ahb_error[0] || ahb_read_data[0] != weight_image[100][95:64]) begin
        fail($sformatf("first weight read after STATUS.core_reset fell: error %0d data %h, expected %h",
                       ahb_error[0], ahb_read_data[0], weight_image[100][95:64]));
      end

      // every stream replayed from frame 0
      ready_percent = 100;
      for (int index = 1; index < 8; index++) begin
        send_next(index % STREAMS);
      end
      wait_drained(10 * FRAME_LIMIT, "traffic after the core reset");
      reg_check(ADDR_IRQ_STATUS, 32'h0f, "IRQ_STATUS after the traffic", 32'h0f);

      // row commits caught by core resets at several points
      for (int delay = 0; delay < 8; delay += 2) begin
        core_reset_during_commit(CORE_COMMIT_ROW, delay, ~weight_image[CORE_COMMIT_ROW] ^ 256'(delay));
      end
      row_write(CORE_COMMIT_ROW, weight_image[CORE_COMMIT_ROW], error);
      row_check(CORE_COMMIT_ROW, weight_image[CORE_COMMIT_ROW], "after its restore");

      // a last frame shows cleared counters and intact weights
      reg_check(ADDR_SHIFT, SHIFT_RESET, "SHIFT after the core resets of the commits");
      reg_write(ADDR_SHIFT, shift_value);
      next_frame[2] = 0;
      send_next(2);
      wait_drained(2 * FRAME_LIMIT, "frame after the commit resets");
      state_read(STATE_H_BASE + 16 * 2, state, error);
      if (error || state != state_words[2 * FILE_FRAMES * STATE_WORDS]) begin
        fail($sformatf("GRU state word 0 of stream 2 reads %h (error %0d), expected %h", state, error,
                       state_words[2 * FILE_FRAMES * STATE_WORDS]));
      end
      check_status_idle("at the end of the run");
    endtask

    // =========================================================================
    // Run: fabric reset in mid-traffic and during a row commit
    // =========================================================================

    // Asserts hresetn for a number of hclk cycles and releases it at a drive
    // point, so that the caller's next transfer starts in the first cycle.
    static task automatic fabric_reset_pulse(input int cycles, input bit write_during);
      hclk_drive_point();
      hresetn            = 1'b0;
      fabric_reset_cycle = core_cycle;
      hsel               = 1'b0;
      htrans             = TRANS_IDLE;
      ahb_data_selected  = 1'b0;
      hclk_drive_point();

      // ignored write of run
      if (write_during) begin
        hsel   = 1'b1;
        haddr  = ADDR_CTRL;
        htrans = TRANS_NONSEQ;
        hwrite = 1'b1;
        hsize  = SIZE_WORD;
        hclk_drive_point();
        hsel   = 1'b0;
        htrans = TRANS_IDLE;
        hwdata = CTRL_RUN;
        hclk_drive_point();
      end

      repeat (cycles) begin
        hclk_drive_point();
      end
      hresetn = 1'b1;
    endtask

    // SHIFT belongs to the core and keeps its value through a fabric reset.
    static task automatic check_reset_registers(input logic [31:0] shift, input string when);
      reg_check(ADDR_CTRL, 32'h0, $sformatf("CTRL %s", when));
      reg_check(ADDR_IRQ_STATUS, 32'h0, $sformatf("IRQ_STATUS %s", when));
      reg_check(ADDR_IRQ_ENABLE, 32'h0, $sformatf("IRQ_ENABLE %s", when));
      reg_check(ADDR_SHIFT, shift, $sformatf("SHIFT %s", when));
      reg_check(ADDR_INFO, INFO_VALUE, $sformatf("INFO %s", when));
    endtask

    // The row holds either its old contents or the pattern afterwards.
    static task automatic fabric_reset_during_commit(input int row, input int delay, input logic [255:0] pattern);
      logic [255:0] after;
      bit           error;
      logic [31:0]  data;

      fork
        begin
          ahb_clear();
          push_row_write(row, pattern);
          ahb_execute();
        end
        begin
          forever begin
            hclk_sample_point();
            if (ahb_accepted >= 8) begin
              break;
            end
          end
          repeat (delay) begin
            hclk_sample_point();
          end
          fabric_reset_pulse(3, 1'b0);
        end
      join

      // first transfer after the release writes, the next reads it back
      reg_write(ADDR_IRQ_ENABLE, 32'h5a, 1'b1);
      reg_read(ADDR_IRQ_ENABLE, data);
      if (data != 32'h5a) begin
        fail($sformatf("write in the first cycle after hresetn lost: IRQ_ENABLE reads %h", data));
      end

      row_read(row, after, error);
      if (error) begin
        fail($sformatf("row %0d read answered ERROR after a fabric reset", row));
      end else if (after == pattern) begin
        commit_row_contents = pattern;
      end else if (after != commit_row_contents) begin
        fail($sformatf("row %0d partly written by a commit caught %0d hclk cycles into hresetn: %h", row, delay,
                       after));
      end
    endtask

    static task automatic test_fabric_reset();
      logic [31:0]  data;
      bit           error;
      expect_item_t head;
      int           head_cycles;
      int           held_at_reset;
      int           frames_at_reset;

      configure(32'h0f);

      // stream 3 runs ahead and is idle at the reset
      send_next(3);
      for (int index = 0; index < 6; index++) begin
        send_next(index % 3);
      end
      wait_completions(2, 4 * FRAME_LIMIT, "traffic before the fabric reset");
      wait_core(200);
      if (outstanding_of(3) != 0 || expect_queue.size() < 2) begin
        fatal("bench: fabric reset not placed as planned");
      end

      // The two oldest frames may have started. They finish with the SHIFT of
      // the core, so every frame stays checked against the model.
      head            = expect_queue[0];
      held_at_reset   = expect_queue.size();
      frames_at_reset = output_frames;
      send_next(3);
      note($sformatf("fabric reset with %0d frames held, frame %0d of stream %0d in progress", expect_queue.size(),
                     head.frame, head.stream));

      fabric_reset_pulse(6, 1'b1);
      reg_read(ADDR_SHIFT, data, 1'b1);
      if (data != shift_value) begin
        fail($sformatf("read in the first cycle after hresetn returned SHIFT %h, expected %h", data, shift_value));
      end
      check_reset_registers(shift_value, "after the fabric reset");

      // the frame in progress completes with run at 0, no new frame starts
      head_cycles = 0;
      forever begin
        core_sample_point();
        if (last_completion_cycle[head.stream] > fabric_reset_cycle
            && last_completed_frame[head.stream] == head.frame) begin
          break;
        end
        head_cycles++;
        if (head_cycles > FRAME_LIMIT + 400) begin
          fatal("frame in progress at the fabric reset did not complete");
        end
      end
      // long enough for a third frame to complete had it started
      wait_core(2 * FRAME_BOUND + 200);
      if (first_beats > 0 && last_first_beat_cycle > fabric_reset_cycle + RUN_LAG) begin
        fail($sformatf("first beat taken %0d cycles after the fabric reset cleared run",
                       last_first_beat_cycle - fabric_reset_cycle));
      end
      reg_check(ADDR_CTRL, 32'h0, "CTRL while frames finish");

      if (held_at_reset > 2 && output_frames - frames_at_reset > 2) begin
        fail($sformatf("%0d frames completed with run at 0, at most two had started", output_frames
                       - frames_at_reset));
      end

      // configuration again, SHIFT kept by the core
      reg_write(ADDR_IRQ_ENABLE, 32'h0f);
      reg_write(ADDR_CTRL, CTRL_RUN);
      wait_drained(6 * FRAME_LIMIT, "frames held at the fabric reset");
      reg_check(ADDR_SHIFT, shift_value, "SHIFT after the frames held at the fabric reset");
      for (int stream = 0; stream < STREAMS; stream++) begin
        send_next(stream);
      end
      wait_drained(6 * FRAME_LIMIT, "traffic after the fabric reset");

      // row commits caught by fabric resets in every cycle of the handshake
      reg_write(ADDR_CTRL, 32'h0);
      check_status_idle("before the row commits");
      commit_row_contents = weight_image[FABRIC_COMMIT_ROW];
      for (int delay = 0; delay < 8; delay++) begin
        fabric_reset_during_commit(FABRIC_COMMIT_ROW, delay, weight_image[FABRIC_COMMIT_ROW] ^ {8{32'(delay + 1)}});
      end
      row_write(FABRIC_COMMIT_ROW, weight_image[FABRIC_COMMIT_ROW], error);
      row_check(FABRIC_COMMIT_ROW, weight_image[FABRIC_COMMIT_ROW], "after its restore");
      row_check(0, weight_image[0], "after the fabric resets");
      row_check(IMAGE_ROWS - 1, weight_image[IMAGE_ROWS-1], "after the fabric resets");

      // traffic again
      reg_check(ADDR_SHIFT, shift_value, "SHIFT after the row commits");
      reg_write(ADDR_IRQ_ENABLE, 32'h0f);
      reg_write(ADDR_CTRL, CTRL_RUN);
      for (int stream = 0; stream < STREAMS; stream++) begin
        send_next(stream);
      end
      wait_drained(6 * FRAME_LIMIT, "traffic after the row commits");
      check_status_idle("at the end of the run");
    endtask

    // =========================================================================
    // Run: output back-pressure
    // =========================================================================

    static task automatic test_backpressure();
      int accepted_before;
      int start;

      configure(32'h0f);

      // a long hold at the start of the first frame, while the heads run
      hold_armed        = 1'b1;
      hold_frame        = 0;
      hold_beat         = 0;
      hold_cycles       = 1200;
      hold_stall_cycles = 0;
      send_next(0);
      start = core_cycle;
      forever begin
        core_sample_point();
        if (hold_started) begin
          break;
        end
        if (core_cycle - start > 2 * FRAME_LIMIT) begin
          fatal("first output frame never started");
        end
      end

      // the other streams arrive during the hold
      accepted_before = items_sent;
      send_next(1);
      send_next(2);
      send_next(3);
      forever begin
        core_sample_point();
        if (!hold_armed) begin
          break;
        end
      end
      if (hold_stall_cycles < 1000) begin
        fail($sformatf("first hold stalled the output for %0d cycles only", hold_stall_cycles));
      end
      if (items_sent - accepted_before != 3 || output_frames != 0) begin
        fail($sformatf("during the hold %0d frames arrived and %0d completed", items_sent - accepted_before,
                       output_frames));
      end

      // random back-pressure and input gaps, a second hold in the gain beats
      ready_percent     = 60;
      input_gap_percent = 25;
      hold_armed        = 1'b1;
      hold_frame        = 5;
      hold_beat         = 40;
      hold_cycles       = 1100;
      hold_stall_cycles = 0;
      for (int index = 0; index < 8; index++) begin
        send_next(index % STREAMS);
      end
      wait_drained(14 * FRAME_LIMIT, "traffic under back-pressure");
      if (hold_stall_cycles < 1000) begin
        fail($sformatf("second hold stalled the output for %0d cycles only", hold_stall_cycles));
      end

      long_stall();
      check_status_idle("at the end of the run");
    endtask

    // A stall in the gain beats of one frame, longer than all sweeps of the
    // frame queued behind it, must not let that frame's gains replace them.
    static task automatic long_stall();
      expect_item_t held;
      expect_item_t behind;
      int           held_index;
      int           held_last_cycle;
      int           behind_first_cycle;
      int           start;

      ready_percent     = 100;
      input_gap_percent = 0;
      held_index        = output_frames;
      hold_armed        = 1'b1;
      hold_frame        = held_index;
      hold_beat         = LONG_STALL_BEAT;
      hold_cycles       = LONG_STALL_CYCLES;
      hold_stall_cycles = 0;
      send_next(0);
      send_next(1);

      start = core_cycle;
      forever begin
        core_sample_point();
        if (hold_started) begin
          break;
        end
        if (core_cycle - start > 2 * FRAME_LIMIT) begin
          fatal("long stall never started");
        end
      end
      if (expect_queue.size() != 2) begin
        fatal($sformatf("bench: %0d frames queued at the start of the long stall, expected 2", expect_queue.size()));
      end
      held   = expect_queue[0];
      behind = expect_queue[1];

      // order of the two frames at the output
      held_last_cycle    = -1;
      behind_first_cycle = -1;
      start              = core_cycle;
      forever begin
        core_sample_point();
        if (held_last_cycle < 0 && output_frames > held_index) begin
          held_last_cycle = core_cycle;
        end
        if (behind_first_cycle < 0 && (output_frames > held_index + 1
                                       || output_frames == held_index + 1 && output_beat > 0)) begin
          behind_first_cycle = core_cycle;
        end
        if (output_frames >= held_index + 2) begin
          break;
        end
        if (core_cycle - start > LONG_STALL_CYCLES + 3 * FRAME_LIMIT) begin
          fatal("frames around the long stall did not complete");
        end
      end

      if (hold_stall_cycles < LONG_STALL_CYCLES) begin
        fail($sformatf("long stall held the output for %0d cycles only", hold_stall_cycles));
      end
      if (behind_first_cycle <= held_last_cycle) begin
        fail($sformatf("first beat of stream %0d at cycle %0d, not after the last beat of stream %0d at cycle %0d",
                       behind.stream, behind_first_cycle, held.stream, held_last_cycle));
      end
      note($sformatf("frame of stream %0d held %0d cycles at beat %0d, next frame completed %0d cycles after it",
                     held.stream, hold_stall_cycles, LONG_STALL_BEAT,
                     last_completion_cycle[behind.stream] - held_last_cycle));
    endtask

    // =========================================================================
    // Run: stream restart
    // =========================================================================

    static task automatic test_restart();
      int          clear_cycle;
      int          start;
      logic [3:0]  pending;
      logic [31:0] control;

      configure(32'h0f);

      for (int index = 0; index < 8; index++) begin
        send_next(index % STREAMS);
      end
      send_next(2);

      // restart of stream 2 while its frame 2 waits in the slot
      start = core_cycle;
      forever begin
        core_sample_point();
        if (outstanding(2, 2)) begin
          break;
        end
        if (core_cycle - start > 12 * FRAME_LIMIT) begin
          fatal("frame 2 of stream 2 never arrived");
        end
      end
      reg_write(ADDR_CTRL, CTRL_RUN | 32'h40);
      reg_check(ADDR_CTRL, CTRL_RUN | 32'h40, "CTRL with stream 2 restart pending");
      reg_write(ADDR_CTRL, CTRL_RUN);
      reg_check(ADDR_CTRL, CTRL_RUN | 32'h40, "CTRL after writing a zero restart bit");

      // the other streams run on
      send_next(0);
      send_next(1);
      send_next(3);
      reg_poll(ADDR_CTRL, CTRL_RUN, 32'hf1, 6 * FRAME_LIMIT, "CTRL.restart[2]");
      clear_cycle = core_cycle;
      if (outstanding(2, 2)) begin
        fail("restart of stream 2 completed while its frame was still in the slot");
      end
      note($sformatf("stream 2 restart seen complete %0d cycles after its last frame", clear_cycle
                     - last_completion_cycle[2]));

      next_frame[2] = 0;
      send_next(2);
      send_next(2);
      wait_drained(12 * FRAME_LIMIT, "traffic after the restart");

      // restarts of three busy streams
      send_next(1);
      send_next(3);
      send_next(0);
      start = core_cycle;
      forever begin
        core_sample_point();
        if (expect_queue.size() == 3 && expect_queue[0].stream == 1 && output_beat >= 16) begin
          break;
        end
        if (core_cycle - start > 3 * FRAME_LIMIT) begin
          fatal("bench: restarts of busy streams not placed as planned");
        end
      end
      reg_write(ADDR_CTRL, CTRL_RUN | 32'hb0);
      pending = 4'b1011;
      start   = hclk_cycle;
      while (pending != 4'b0000) begin
        reg_read(ADDR_CTRL, control);
        for (int stream = 0; stream < STREAMS; stream++) begin
          if (pending[stream] && !control[4 + stream]) begin
            pending[stream] = 1'b0;
            if (outstanding_of(stream) != 0) begin
              fail($sformatf("restart of stream %0d completed while its frame was still in the slot", stream));
            end
          end
        end
        if (hclk_cycle - start > 6 * FRAME_LIMIT) begin
          fatal($sformatf("CTRL still reads %h after %0d hclk cycles of busy restarts", control, 6 * FRAME_LIMIT));
        end
      end

      next_frame[0] = 0;
      next_frame[1] = 0;
      next_frame[3] = 0;
      send_next(1);
      send_next(3);
      send_next(0);
      wait_drained(8 * FRAME_LIMIT, "traffic after the busy restarts");

      // restarts of idle streams complete at once
      reg_write(ADDR_CTRL, CTRL_RUN | 32'ha0);
      reg_poll(ADDR_CTRL, CTRL_RUN, 32'hf1, 16, "CTRL restarts of idle streams");
      next_frame[1] = 0;
      next_frame[3] = 0;
      send_next(1);
      send_next(3);
      send_next(0);
      wait_drained(4 * FRAME_LIMIT, "traffic after the idle restarts");
      check_status_idle("at the end of the run");
    endtask

    // =========================================================================
    // Run: framing errors
    // =========================================================================

    static task automatic check_frame_error(input int item, input logic [31:0] error_bits, input string what);
      wait_items_sent(item, 8 * FRAME_LIMIT, what);
      wait_irq(1'b1, IRQ_LAG_LIMIT, $sformatf("after %s", what));
      reg_check(ADDR_IRQ_STATUS, error_bits, $sformatf("IRQ_STATUS.frame_error after %s", what), 32'hf0);
      reg_write(ADDR_IRQ_STATUS, error_bits);
      wait_irq(1'b0, 4, $sformatf("after clearing the error of %s", what));
    endtask

    // Clears run while an item is on the input, which must still end.
    static task automatic clear_run_inside(input int item, input string what);
      reg_write(ADDR_CTRL, 32'h0);
      wait_core(RUN_LAG);
      if (!input_busy || items_sent != item - 1) begin
        fatal($sformatf("bench: %s ended before run fell", what));
      end
      wait_items_sent(item, 4 * BEATS, $sformatf("%s with run at 0", what));
    endtask

    static task automatic test_framing();
      int frame_item;
      int discard_item;
      int first_beats_before;

      configure(32'hf0);

      for (int stream = 0; stream < STREAMS; stream++) begin
        send_next(stream);
      end

      // TLAST early, then the next good frame
      send(1, 5, FRAME_EARLY_LAST, 60);
      send_next(1);
      check_frame_error(5, 32'h20, "TLAST at beat 60 of stream 1");

      // TLAST missing at beat 127
      send(2, 5, FRAME_MISSING_LAST, 0, 3);
      send_next(2);
      check_frame_error(7, 32'h40, "no TLAST at beat 127 of stream 2");

      // TUSER changes in mid-frame
      send(3, 5, FRAME_USER_CHANGE, 40);
      send_next(3);
      check_frame_error(9, 32'h80, "TUSER change at beat 40 of stream 3");

      // TLAST on the first beat
      send(0, 5, FRAME_EARLY_LAST, 0);
      send_next(0);
      check_frame_error(11, 32'h10, "TLAST at beat 0 of stream 0");

      wait_drained(10 * FRAME_LIMIT, "traffic after the framing errors");

      // run cleared inside a frame
      frame_item = items_sent + 1;
      send_next(1);
      wait_input_beat(1, 16);
      clear_run_inside(frame_item, "frame of stream 1");
      reg_write(ADDR_CTRL, CTRL_RUN);

      // run cleared inside a discard
      discard_item = items_sent + 1;
      send(2, 6, FRAME_MISSING_LAST, 0, 64);
      send_next(2);
      wait_input_beat(2, BEATS + 8);
      clear_run_inside(discard_item, "discard of stream 2");
      first_beats_before = first_beats;
      check_frame_error(discard_item, 32'h40, "no TLAST at beat 127 of stream 2 with run cleared");
      if (first_beats != first_beats_before) begin
        fail("first beat taken after a discard while run was 0");
      end
      reg_write(ADDR_CTRL, CTRL_RUN);

      wait_drained(4 * FRAME_LIMIT, "traffic after run was set again");
      expect_irq_low(8, "with only frame_error enabled and none set");
      reg_check(ADDR_IRQ_STATUS, 32'h0f, "IRQ_STATUS after the good frames");
      check_status_idle("at the end of the run");
    endtask

    // =========================================================================
    // Run: registers, map and memory read-back
    // =========================================================================

    static task automatic check_map();
      logic [31:0] data;

      // reset values and field widths
      check_reset_registers(SHIFT_RESET, "after power-up");
      reg_check(ADDR_STATUS, 32'h0, "STATUS after power-up");
      reg_write(ADDR_IRQ_ENABLE, 32'hffff_ffff);
      reg_check(ADDR_IRQ_ENABLE, 32'h0000_00ff, "IRQ_ENABLE written with ones");
      reg_write(ADDR_SHIFT, 32'hffff_ffff);
      reg_check(ADDR_SHIFT, 32'h001f_1f1f, "SHIFT written with ones");
      reg_write(ADDR_CTRL, 32'hffff_ff00);
      reg_check(ADDR_CTRL, 32'h0, "CTRL written with undefined ones");

      // reserved registers read 0 and ignore writes
      reg_write(17'h18018, 32'hffff_ffff);
      reg_write(17'h1801c, 32'hffff_ffff);
      reg_write(17'h18020, 32'hffff_ffff);
      reg_check(17'h18018, 32'h0, "reserved 0x18018");
      reg_check(17'h1801c, 32'h0, "reserved 0x1801c");
      reg_check(17'h18020, 32'h0, "reserved 0x18020");
      reg_check(17'h1fffc, 32'h0, "reserved 0x1fffc");

      // byte lanes of the address ignored
      reg_write(ADDR_SHIFT + 17'd3, 32'h0001_0203);
      reg_check(ADDR_SHIFT + 17'd1, 32'h0001_0203, "SHIFT written and read with haddr[1:0] set");

      // ERROR regions and sizes
      expect_error(17'h0e000, 1'b0, SIZE_WORD, "read of the reserved region above the image");
      expect_error(17'h0fffc, 1'b1, SIZE_WORD, "write of the reserved region above the image");
      expect_error(17'h10800, 1'b0, SIZE_WORD, "read of the reserved region above the state memory");
      expect_error(17'h17ffc, 1'b1, SIZE_WORD, "write of the reserved region below the registers");
      expect_error(ADDR_IRQ_ENABLE, 1'b1, 3'd0, "byte write");
      expect_error(ADDR_IRQ_ENABLE, 1'b1, 3'd1, "halfword write");
      expect_error(ADDR_SHIFT, 1'b0, 3'd3, "doubleword read");
      expect_error(row_address(3, 1), 1'b0, 3'd1, "halfword weight read");
      expect_error(state_address(5, 0), 1'b1, 3'd0, "byte state write");
      reg_check(ADDR_IRQ_ENABLE, 32'hff, "IRQ_ENABLE after refused writes");

      // transfers that carry nothing
      ahb_clear();
      ahb_push(ADDR_IRQ_ENABLE, 1'b1, 32'h0, TRANS_NONSEQ, SIZE_WORD, 1'b0);
      ahb_push(ADDR_IRQ_ENABLE, 1'b1, 32'h0, TRANS_IDLE);
      ahb_push(ADDR_IRQ_ENABLE, 1'b1, 32'h0, TRANS_BUSY);
      ahb_execute();
      foreach (ahb_error[index]) begin
        if (ahb_error[index] || ahb_waits[index] != 0) begin
          fail($sformatf("transfer %0d with no data phase answered ERROR or waited", index));
        end
      end
      reg_check(ADDR_IRQ_ENABLE, 32'hff, "IRQ_ENABLE after unselected, IDLE and BUSY writes");

      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      reg_write(ADDR_SHIFT, SHIFT_RESET);
      reg_read(ADDR_INFO, data);
      note($sformatf("INFO %h", data));
    endtask

    static task automatic check_staging();
      logic [63:0]  word_before;
      logic [255:0] row_data;
      bit           error;
      int           row;

      // state words commit on the high half
      state_write('hf8, 64'h0123_4567_89ab_cdef, error);
      state_check('hf8, 64'h0123_4567_89ab_cdef, "working word after a full write");
      ahb_clear();
      ahb_push(state_address('hf8, 0), 1'b1, 32'h5555_aaaa);
      ahb_execute();
      state_check('hf8, 64'h0123_4567_89ab_cdef, "working word after a low-half write");
      ahb_clear();
      ahb_push(state_address('hf8, 1), 1'b1, 32'h3c3c_c3c3);
      ahb_execute();
      state_check('hf8, 64'h3c3c_c3c3_5555_aaaa, "working word after its high half");

      // weight rows commit on word 7
      row = 5 * BANK_ROWS + 3;
      row_data = ~weight_image[row];
      ahb_clear();
      for (int word = 0; word < 7; word++) begin
        ahb_push(row_address(row, word), 1'b1, row_data[32*word +: 32], word == 0 ? TRANS_NONSEQ : TRANS_SEQ);
      end
      ahb_execute();
      row_check(row, weight_image[row], "after staging words 0 to 6");
      ahb_clear();
      ahb_push(row_address(row, 7), 1'b1, row_data[255:224]);
      ahb_execute();
      row_check(row, row_data, "after its word 7");
      row_write(row, weight_image[row], error);
      row_check(row, weight_image[row], "after its restore");
    endtask

    static task automatic test_readback();
      int          rows [$];
      int          start;
      int unsigned seed;

      check_map();
      configure(32'h00, 1'b0);
      irq_forbidden = 1'b1;

      // bank edges, the last weight row, bias rows and a few others
      foreach (READBACK_ROWS[index]) begin
        rows.push_back(READBACK_ROWS[index]);
      end
      seed = 32'h0bad_cafe;
      for (int index = 0; index < 4; index++) begin
        rows.push_back(int'(next_random(seed) % IMAGE_ROWS));
      end
      foreach (rows[index]) begin
        row_check(rows[index], weight_image[rows[index]], "after the load");
      end
      check_staging();

      // no first beat while run is 0
      send_next(0);
      wait_core(300);
      if (first_beats != 0) begin
        fail("first beat taken while run was 0");
      end
      reg_write(ADDR_CTRL, CTRL_RUN);
      for (int stream = 1; stream < STREAMS; stream++) begin
        send_next(stream);
      end

      // stream 0 read back while the others run
      start = core_cycle;
      forever begin
        core_sample_point();
        if (last_completed_frame[0] == 0 && last_completion_cycle[0] > start) begin
          break;
        end
        if (core_cycle - start > 3 * FRAME_LIMIT) begin
          fatal("frame 0 of stream 0 did not complete");
        end
      end
      if (expect_queue.size() == 0) begin
        fail("bench: read-back found the engine idle");
      end
      check_stream_memory(0, 0);
      for (int bank = 0; bank < WEIGHT_BANKS; bank++) begin
        row_check(bank * BANK_ROWS + 17 * bank + 5, weight_image[bank * BANK_ROWS + 17 * bank + 5], "during traffic");
      end

      for (int stream = 0; stream < STREAMS; stream++) begin
        send_next(stream);
      end
      wait_drained(10 * FRAME_LIMIT, "traffic of the read-back");
      for (int stream = 0; stream < STREAMS; stream++) begin
        check_stream_memory(stream, 1);
      end
      check_status_idle("at the end of the run");
      reg_check(ADDR_IRQ_STATUS, 32'h0f, "IRQ_STATUS with no interrupt enabled");
    endtask

    // =========================================================================
    // Run: memory access cut short by a fabric reset
    // =========================================================================

    // What a host writes again after a fabric reset. SHIFT is the core's
    // and is only read.
    static task automatic restore_configuration();
      reg_check(ADDR_SHIFT, shift_value, "SHIFT after a fabric reset");
      reg_write(ADDR_IRQ_ENABLE, 32'h0f);
      reg_write(ADDR_CTRL, CTRL_RUN);
    endtask

    // Beats 0 to 15 leave as the head sweeps give their taps, so a low beat
    // of a frame places the caller inside that frame's head sweeps.
    static task automatic wait_output_beat(input int frame_index, input int beat);
      int start;
      start = core_cycle;
      forever begin
        core_sample_point();
        if (output_frames == frame_index && output_beat >= beat) begin
          break;
        end
        if (output_frames > frame_index || core_cycle - start > 3 * FRAME_LIMIT) begin
          fatal($sformatf("bench: beat %0d of output frame %0d not seen", beat, frame_index));
        end
      end
    endtask

    // A one-cycle fabric reset cuts a read short while it waits, and a read
    // of another address follows in the first cycle after the release.
    static task automatic reset_during_read(input logic [16:0] address, input logic [16:0] next_address,
                                            input logic [31:0] cut_data, input logic [31:0] next_data,
                                            input int delay, input string what);
      bit cut_short;

      cut_short = 1'b0;
      fork
        begin
          ahb_clear();
          ahb_push(address, 1'b0, '0);
          ahb_execute();
          cut_short = ahb_aborted;
        end
        begin
          forever begin
            hclk_sample_point();
            if (ahb_accepted >= 1) begin
              break;
            end
          end
          repeat (delay) begin
            hclk_sample_point();
          end
          fabric_reset_pulse(0, 1'b0);
        end
      join
      if (!cut_short) begin
        fatal($sformatf("bench: %s read at %h completed before the fabric reset %0d cycles in", what, address,
                        delay));
      end

      ahb_clear();
      ahb_push(next_address, 1'b0, '0);
      ahb_execute(1'b1);
      if (ahb_aborted || ahb_error[0]) begin
        fail($sformatf("%s read at %h in the first cycle after hresetn answered ERROR", what, next_address));
      end else if (ahb_read_data[0] != next_data) begin
        fail($sformatf("%s read at %h after a reset %0d cycles into the read of %h returned %h, expected %h (cut %h)",
                       what, next_address, delay, address, ahb_read_data[0], next_data, cut_data));
      end
      note($sformatf("%s read cut %0d hclk cycles into its wait, next read held %0d hclk cycles", what, delay,
                     ahb_waits[0]));

      restore_configuration();
    endtask

    static task automatic push_commit(input bit state, input int index, input logic [255:0] data,
                                      input bit last_only = 1'b0);
      if (state) begin
        if (!last_only) begin
          ahb_push(state_address(index, 0), 1'b1, data[31:0], TRANS_NONSEQ);
        end
        ahb_push(state_address(index, 1), 1'b1, data[63:32], last_only ? TRANS_NONSEQ : TRANS_SEQ);
      end else if (last_only) begin
        ahb_push(row_address(index, 7), 1'b1, data[255:224]);
      end else begin
        push_row_write(index, data);
      end
    endtask

    static task automatic read_back(input bit state, input int index, output logic [255:0] data, output bit error);
      logic [63:0] word;
      if (state) begin
        state_read(index, word, error);
        data = 256'(word);
      end else begin
        row_read(index, data, error);
      end
    endtask

    // A commit cut short by a one-cycle fabric reset leaves its target old or
    // new as a whole, and a commit of another pattern to another address in
    // the first cycle after the release writes exactly that pattern.
    static task automatic reset_during_commit(input bit state, input int index, input int next_index, input int delay,
                                              input logic [255:0] pattern, input logic [255:0] next_pattern,
                                              inout logic [255:0] contents);
      string        what;
      int           last_word;
      bit           cut_short;
      bit           error;
      logic [255:0] after;

      what      = state ? "state word" : "weight row";
      last_word = state ? 2 : 8;
      cut_short = 1'b0;
      fork
        begin
          ahb_clear();
          push_commit(state, index, pattern);
          ahb_execute();
          cut_short = ahb_aborted;
        end
        begin
          forever begin
            hclk_sample_point();
            if (ahb_accepted >= last_word) begin
              break;
            end
          end
          repeat (delay) begin
            hclk_sample_point();
          end
          fabric_reset_pulse(0, 1'b0);
        end
      join
      if (!cut_short) begin
        fatal($sformatf("bench: %s %0d commit completed before the fabric reset %0d cycles in", what, index, delay));
      end

      ahb_clear();
      push_commit(state, next_index, next_pattern);
      ahb_execute(1'b1);
      if (ahb_aborted || any_error()) begin
        fail($sformatf("%s %0d commit in the first cycle after hresetn answered ERROR", what, next_index));
      end
      note($sformatf("%s commit cut %0d hclk cycles into its wait, next commit held %0d hclk cycles", what, delay,
                     ahb_waits[0]));

      read_back(state, next_index, after, error);
      if (error) begin
        fail($sformatf("%s %0d read answered ERROR after the commits", what, next_index));
      end else if (after != next_pattern) begin
        fail($sformatf("%s %0d committed after a reset %0d cycles into another commit reads %h, expected %h", what,
                       next_index, delay, after, next_pattern));
      end

      read_back(state, index, after, error);
      if (error) begin
        fail($sformatf("%s %0d read answered ERROR after the commits", what, index));
      end else if (after == pattern) begin
        contents = pattern;
      end else if (after != contents) begin
        fail($sformatf("%s %0d cut %0d cycles into its commit reads %h, neither old %h nor new %h", what, index,
                       delay, after, contents, pattern));
      end
    endtask

    static task automatic test_late_ack();
      logic [31:0]  read_data;
      logic [31:0]  next_data;
      logic [63:0]  state_value;
      logic [63:0]  next_state_value;
      logic [255:0] row_contents;
      logic [255:0] state_contents;
      bit           error;
      int           frame_index;
      int           read_waits;
      int           state_waits;

      configure(32'h0f);
      read_data        = weight_image[LATE_READ_ROW][32*LATE_READ_WORD +: 32];
      next_data        = weight_image[LATE_NEXT_ROW][32*LATE_NEXT_WORD +: 32];
      state_value      = 64'hc3a5_0f96_1e2d_3c4b;
      next_state_value = 64'h0123_8899_4567_ccdd;
      if (read_data == next_data) begin
        fatal("bench: the two weight words read are equal");
      end
      state_write(LATE_STATE_WORD, state_value, error);
      state_write(LATE_NEXT_STATE, next_state_value, error);

      for (int index = 0; index < 3 * STREAMS; index++) begin
        send_next(index % STREAMS);
      end

      // Waits of whole reads in the head sweeps. The reads are apart, because
      // an access right behind another also waits for its handshake to close.
      wait_output_beat(0, LATE_READ_BEAT);
      ahb_clear();
      ahb_push(row_address(LATE_READ_ROW, LATE_READ_WORD), 1'b0, '0);
      ahb_execute();
      read_waits = ahb_waits[0];
      if (ahb_error[0] || ahb_read_data[0] != read_data) begin
        fail($sformatf("weight read in the head sweeps returned %h, expected %h", ahb_read_data[0], read_data));
      end
      wait_hclk(8);
      ahb_clear();
      ahb_push(state_address(LATE_STATE_WORD, 0), 1'b0, '0);
      ahb_execute();
      state_waits = ahb_waits[0];
      if (ahb_error[0] || ahb_read_data[0] != state_value[31:0]) begin
        fail($sformatf("state read in the head sweeps returned %h, expected %h", ahb_read_data[0],
                       state_value[31:0]));
      end
      note($sformatf("weight read in the head sweeps waits %0d hclk cycles, state read %0d", read_waits,
                     state_waits));

      // reads cut short in the head sweeps of successive frames
      frame_index = 1;
      for (int delay = 0; delay < read_waits - 1; delay++) begin
        wait_output_beat(frame_index, LATE_READ_BEAT);
        reset_during_read(row_address(LATE_READ_ROW, LATE_READ_WORD), row_address(LATE_NEXT_ROW, LATE_NEXT_WORD),
                          read_data, next_data, delay, "weight");
        frame_index = output_frames + 1;
      end
      for (int delay = 0; delay < state_waits - 1; delay += 2) begin
        wait_output_beat(frame_index, LATE_READ_BEAT);
        reset_during_read(state_address(LATE_STATE_WORD, 0), state_address(LATE_NEXT_STATE, 1), state_value[31:0],
                          next_state_value[63:32], delay, "state");
        frame_index = output_frames + 1;
      end
      wait_drained(12 * FRAME_LIMIT, "traffic with the cut reads");

      // commits cut short with the engine idle
      ahb_clear();
      push_commit(1'b0, LATE_COMMIT_ROW, weight_image[LATE_COMMIT_ROW]);
      ahb_execute();
      read_waits = ahb_waits[7];
      error      = any_error();
      ahb_clear();
      push_commit(1'b1, LATE_STATE_WORD, 256'(state_value));
      ahb_execute();
      state_waits = ahb_waits[1];
      if (error || any_error()) begin
        fail("commits with the engine idle answered ERROR");
      end
      note($sformatf("row commit waits %0d hclk cycles, state word commit %0d", read_waits, state_waits));
      row_contents = weight_image[LATE_COMMIT_ROW];
      for (int delay = 0; delay < read_waits - 1; delay++) begin
        reset_during_commit(1'b0, LATE_COMMIT_ROW, LATE_NEXT_COMMIT, delay,
                            ~weight_image[LATE_COMMIT_ROW] ^ {8{32'(delay)}},
                            weight_image[LATE_NEXT_COMMIT] ^ {8{32'(delay + 1) << 8}}, row_contents);
      end
      state_contents = 256'(state_value);
      for (int delay = 0; delay < state_waits - 1; delay++) begin
        reset_during_commit(1'b1, LATE_STATE_WORD, LATE_NEXT_STATE, delay, 256'(64'(~state_value ^ 64'(delay))),
                            256'(64'(next_state_value ^ 64'(delay + 1) << 16)), state_contents);
      end

      // image restored, traffic again
      row_write(LATE_COMMIT_ROW, weight_image[LATE_COMMIT_ROW], error);
      row_write(LATE_NEXT_COMMIT, weight_image[LATE_NEXT_COMMIT], error);
      row_check(LATE_COMMIT_ROW, weight_image[LATE_COMMIT_ROW], "after its restore");
      row_check(LATE_NEXT_COMMIT, weight_image[LATE_NEXT_COMMIT], "after its restore");
      restore_configuration();
      for (int stream = 0; stream < STREAMS; stream++) begin
        send_next(stream);
      end
      wait_drained(6 * FRAME_LIMIT, "traffic after the cut commits");
      check_status_idle("at the end of the run");
    endtask

    // =========================================================================
    // Run: weight reload while the core finishes a frame
    // =========================================================================

    // While a frame is processed a state write and a row commit end in ERROR
    // and write nothing, while staging writes and reads are served as usual.
    static task automatic refused_writes(input logic [255:0] data, input string when);
      ahb_clear();
      push_commit(1'b1, RELOAD_STATE_WORD, 256'(~RELOAD_STATE_VALUE));
      push_commit(1'b0, RELOAD_ROW, data);
      ahb_execute();
      if (ahb_aborted) begin
        fatal($sformatf("bench: writes %s abandoned", when));
      end
      if (ahb_error[0]) begin
        fail($sformatf("low half of a state word %s answered ERROR", when));
      end else if (ahb_waits[0] != 0) begin
        fail($sformatf("low half of a state word %s took %0d wait states", when, ahb_waits[0]));
      end
      if (!ahb_error[1]) begin
        fail($sformatf("state word commit %s answered OKAY", when));
      end
      for (int word = 0; word < 7; word++) begin
        if (ahb_error[2 + word]) begin
          fail($sformatf("staging write of word %0d %s answered ERROR", word, when));
        end else if (ahb_waits[2 + word] != 0) begin
          fail($sformatf("staging write of word %0d %s took %0d wait states", word, when, ahb_waits[2 + word]));
        end
      end
      if (!ahb_error[9]) begin
        fail($sformatf("row commit %s answered OKAY", when));
      end

      row_check(RELOAD_READ_ROW, weight_image[RELOAD_READ_ROW], when);
      state_check(RELOAD_STATE_WORD, RELOAD_STATE_VALUE, $sformatf("state word read %s", when));
    endtask

    static function automatic bit frame_done(input expect_item_t item, input int after_cycle);
      return last_completion_cycle[item.stream] > after_cycle && last_completed_frame[item.stream] == item.frame;
    endfunction

    static task automatic test_weight_reload();
      logic [255:0] reload_data;
      logic [31:0]  status;
      logic [31:0]  slots;
      bit           error;
      expect_item_t current;
      int           start;
      int           commits;
      int           status_reads;
      int           read_cycle;
      int           status_lag;

      configure(32'h0f);
      reload_data = ~weight_image[RELOAD_ROW];
      status_lag  = int'(4.0 * HCLK_PERIOD / core_period) + 1;
      state_write(RELOAD_STATE_WORD, RELOAD_STATE_VALUE, error);
      reg_check(ADDR_STATUS, 32'h0, "STATUS.active with the engine idle", 32'h4);

      // writes refused while a frame is held at the output
      hold_armed        = 1'b1;
      hold_frame        = 0;
      hold_beat         = 40;
      hold_cycles       = 1500;
      hold_stall_cycles = 0;
      send_next(0);
      send_next(1);
      start = core_cycle;
      forever begin
        core_sample_point();
        if (hold_started) begin
          break;
        end
        if (core_cycle - start > 2 * FRAME_LIMIT) begin
          fatal("first output frame never reached its hold");
        end
      end
      reg_check(ADDR_STATUS, 32'h5, "STATUS with a frame held at the output", 32'h7);
      refused_writes(reload_data, "while a frame is held at the output");
      if (!hold_armed) begin
        fatal("bench: refused writes outlasted the hold");
      end
      wait_drained(3 * FRAME_LIMIT, "frames around the refused writes");
      row_check(RELOAD_ROW, weight_image[RELOAD_ROW], "after commits refused in traffic");
      state_check(RELOAD_STATE_WORD, RELOAD_STATE_VALUE, "state word after writes refused in traffic");

      // fabric reset in the GRU sweeps of a frame, two more queued
      check_status_idle("before the fabric reset");
      send_next(2);
      send_next(3);
      send_next(0);
      reg_poll(ADDR_STATUS, 32'h4, 32'h4, FRAME_LIMIT, "STATUS.active at the start of a frame");
      wait_core(RELOAD_GRU_DELAY);
      if (expect_queue.size() != 3 || output_beat != 0 || !input_drained()) begin
        fatal("bench: fabric reset not placed in the GRU sweeps with two frames queued");
      end
      current = expect_queue[0];
      slots   = '0;
      slots[4 + expect_queue[1].stream] = 1'b1;
      slots[4 + expect_queue[2].stream] = 1'b1;
      fabric_reset_pulse(3, 1'b0);

      // SHIFT written in the first cycle after the release is refused
      shift_refused(SHIFT_RESET, shift_value, "in the first cycle after a fabric reset in a frame", 1'b1);
      reg_write(ADDR_IRQ_ENABLE, 32'h0f);
      reg_check(ADDR_STATUS, 32'h5, "STATUS after the fabric reset", 32'h7);
      row_check(RELOAD_READ_ROW, weight_image[RELOAD_READ_ROW], "after the fabric reset");
      refused_writes(reload_data, "after the fabric reset");

      // commits while the frame's heads still run
      commits = 0;
      while (expect_queue[0].stream == current.stream && output_beat < 16) begin
        reg_read(ADDR_STATUS, status);
        if (status[2] != 1'b1) begin
          fail($sformatf("STATUS reads %h before output beat 16 of the frame in progress", status));
        end
        ahb_clear();
        push_commit(1'b0, RELOAD_ROW, reload_data, 1'b1);
        ahb_execute();
        if (!ahb_error[0]) begin
          fail($sformatf("row commit %0d while the frame finishes answered OKAY", commits));
        end
        commits++;
      end
      if (commits < 4) begin
        fatal($sformatf("bench: only %0d commits placed in the head sweeps", commits));
      end

      // STATUS.active falls with the frame's last beat
      status_reads = 0;
      start        = hclk_cycle;
      forever begin
        reg_read(ADDR_STATUS, status);
        read_cycle = core_cycle;
        status_reads++;
        if (status[2]) begin
          if (frame_done(current, fabric_reset_cycle)
              && read_cycle - last_completion_cycle[current.stream] > status_lag) begin
            fail($sformatf("STATUS.active still 1 %0d cycles after the last beat", read_cycle
                           - last_completion_cycle[current.stream]));
            break;
          end
        end else begin
          if (!frame_done(current, fabric_reset_cycle)) begin
            fail("STATUS.active 0 before the last beat of the frame in progress");
          end
          break;
        end
        if (hclk_cycle - start > FRAME_LIMIT) begin
          fatal("STATUS.active never fell after the fabric reset");
        end
      end
      note($sformatf("%0d commits refused, STATUS.active fell after %0d reads, %0d cycles after the fabric reset",
                     commits, status_reads, read_cycle - fabric_reset_cycle));
      reg_check(ADDR_STATUS, 32'h1 | slots, "STATUS with two frames held at run 0", 32'hf7);

      // staging kept its words, so word 7 alone commits the row
      ahb_clear();
      push_commit(1'b0, RELOAD_ROW, reload_data, 1'b1);
      ahb_execute();
      if (ahb_error[0]) begin
        fail("row commit with STATUS.active at 0 answered ERROR");
      end
      row_check(RELOAD_ROW, reload_data, "committed by word 7 after the refusals");
      state_check(RELOAD_STATE_WORD, RELOAD_STATE_VALUE, "state word after the refused writes");

      // reload and traffic on the old image
      row_write(RELOAD_ROW, weight_image[RELOAD_ROW], error);
      row_check(RELOAD_ROW, weight_image[RELOAD_ROW], "after the reload");
      state_write(RELOAD_STATE_WORD, ~RELOAD_STATE_VALUE, error);
      state_check(RELOAD_STATE_WORD, ~RELOAD_STATE_VALUE, "state word written with STATUS.active at 0");
      reg_write(ADDR_CTRL, CTRL_RUN);
      wait_drained(3 * FRAME_LIMIT, "frames held at the reload");
      check_status_idle("at the end of the run");
      reg_check(ADDR_STATUS, 32'h0, "STATUS.active at the end of the run", 32'h4);
    endtask

    // =========================================================================
    // Run: SHIFT held by the core through fabric resets and refused writes
    // =========================================================================

    // A short fabric reset, after which the host reads SHIFT in the first
    // cycle, restores its own registers and tries to change SHIFT.
    static task automatic fabric_reset_in_frame(input logic [31:0] other_shift, input string where);
      logic [31:0] data;
      note($sformatf("fabric reset in the %s, output frame %0d at beat %0d", where, output_frames, output_beat));
      fabric_reset_pulse(1, 1'b0);
      reg_read(ADDR_SHIFT, data, 1'b1);
      if (data != shift_value) begin
        fail($sformatf("SHIFT read in the first cycle after a fabric reset in the %s returned %h, expected %h",
                       where, data, shift_value));
      end
      reg_check(ADDR_CTRL, 32'h0, $sformatf("CTRL after a fabric reset in the %s", where));
      reg_write(ADDR_IRQ_ENABLE, 32'h0f);
      reg_write(ADDR_CTRL, CTRL_RUN);
      shift_refused(other_shift, shift_value, $sformatf("after a fabric reset in the %s", where));
    endtask

    static task automatic test_shift_hold();
      logic [31:0] heads_off;
      int          stream;
      int          frame;
      int          start;

      configure(32'h0f);
      heads_off = (shift_value & ~32'h001f_0000) | 32'(SHIFT_HEAD_OFF) << 16;
      if (heads_off == shift_value) begin
        fatal("bench: the vectors already use the largest head shift");
      end

      // nine frames of four streams queued behind each other
      for (int index = 0; index < 9; index++) begin
        send_next(index % STREAMS);
      end

      // A queued frame starts as the heads of the one before it end, when
      // that frame's first gain beat (beat 16) leaves. Resets are placed from
      // there in the dense layer and in the GRU, by the cycles of section 4.2
      // of the specification. Beats 0 to 15 leave during the head sweeps.
      wait_output_beat(0, DF_BINS / 2);
      wait_core(HOLD_DENSE_DELAY);
      fabric_reset_in_frame(heads_off, "dense layer");

      wait_output_beat(1, DF_BINS / 2);
      wait_core(HOLD_GRU_DELAY);
      if (output_frames != 2 || output_beat != 0) begin
        fatal("bench: fabric reset not placed before the heads of output frame 2");
      end
      fabric_reset_in_frame(heads_off, "GRU");

      wait_output_beat(3, LATE_READ_BEAT);
      wait_core(HOLD_HEAD_DELAY);
      fabric_reset_in_frame(heads_off, "head sweeps");
      if (output_frames != 3 || output_beat >= DF_BINS / 2) begin
        fail("bench: the head sweeps ended before the host had restored its registers");
      end

      // and one while the gain beats of a frame are held at the output
      hold_armed        = 1'b1;
      hold_frame        = 4;
      hold_beat         = HOLD_OUTPUT_BEAT;
      hold_cycles       = HOLD_OUTPUT_CYCLES;
      hold_stall_cycles = 0;
      start = core_cycle;
      forever begin
        core_sample_point();
        if (hold_started) begin
          break;
        end
        if (core_cycle - start > 3 * FRAME_LIMIT) begin
          fatal("bench: output frame never reached its hold");
        end
      end
      wait_core(100);
      fabric_reset_in_frame(heads_off, "gain beats held at the output");
      if (!hold_started || output_beat != HOLD_OUTPUT_BEAT) begin
        fail("bench: the output hold ended before the host had restored its registers");
      end
      wait_drained(10 * FRAME_LIMIT, "frames around the fabric resets");
      reg_check(ADDR_SHIFT, shift_value, "SHIFT after the fabric resets");

      // A SHIFT written between frames is used by the next frame. Its head
      // shift takes every head output to a known value, and the dense and
      // GRU shifts it keeps leave the state as the model has it.
      check_status_idle("before SHIFT is changed");
      reg_write(ADDR_SHIFT, heads_off);
      reg_check(ADDR_SHIFT, heads_off, "SHIFT written between frames");
      stream = 1;
      frame  = next_frame[stream];
      send(stream, frame, FRAME_GOOD, 0, 0, 1'b1);
      next_frame[stream]++;
      reg_poll(ADDR_STATUS, 32'h4, 32'h4, FRAME_LIMIT, "STATUS.active in the frame with the new SHIFT");
      shift_refused(shift_value, heads_off, "in the frame with the new SHIFT");
      wait_drained(2 * FRAME_LIMIT, "frame with the new SHIFT");
      check_stream_memory(stream, frame);

      // the vectors' SHIFT again for a frame of every stream
      reg_write(ADDR_SHIFT, shift_value);
      reg_check(ADDR_SHIFT, shift_value, "SHIFT written back between frames");
      for (int index = 0; index < STREAMS; index++) begin
        send_next(index);
      end
      wait_drained(6 * FRAME_LIMIT, "frames after SHIFT was written back");
      check_status_idle("at the end of the run");
    endtask

    // =========================================================================
    // Run: row commit and run clear racing a frame start
    // =========================================================================

    // Both clocks return to the same phase after this many core_clk cycles
    // (2,500 at 0.889 ns). Steps that start this far apart see the same
    // crossing and differ only in the offset of the last beat.
    static function automatic int phase_cycles();
      int core_ps;
      int hclk_ps;
      int divisor;
      int remainder;
      int next;
      core_ps   = $rtoi(core_high * 1000.0 + 0.5) + $rtoi(core_low * 1000.0 + 0.5);
      hclk_ps   = $rtoi(HCLK_PERIOD * 1000.0 + 0.5);
      divisor   = hclk_ps;
      remainder = core_ps;
      while (remainder != 0) begin
        next      = divisor % remainder;
        divisor   = remainder;
        remainder = next;
      end
      return hclk_ps / divisor;
    endfunction

    static task automatic wait_until_cycle(input int cycle, input string what);
      do begin
        core_sample_point();
      end while (core_cycle < cycle);
      if (core_cycle != cycle) begin
        fatal($sformatf("bench: %s placed at cycle %0d, planned %0d", what, core_cycle, cycle));
      end
    endtask

    static function automatic int expect_index(input int stream, input int frame);
      foreach (expect_queue[index]) begin
        if (expect_queue[index].stream == stream && expect_queue[index].frame == frame) begin
          return index;
        end
      end
      return -1;
    endfunction

    static task automatic restart_stream(input int stream);
      reg_write(ADDR_CTRL, CTRL_RUN | 32'(1) << (4 + stream));
      reg_poll(ADDR_CTRL, CTRL_RUN, 32'hf1, 16, $sformatf("CTRL.restart[%0d] with slot %0d empty", stream, stream));
      next_frame[stream] = 0;
    endtask

    // Host side of one step. The firmware order clears run, reads STATUS,
    // writes row 0 whole and sets run again. Otherwise word 7 alone commits
    // the words staged before.
    static task automatic race_write(input bit firmware, output bit refused, output bit active);
      logic [31:0] status;
      bit          error;

      active = 1'b0;
      if (!firmware) begin
        ahb_clear();
        ahb_push(row_address(0, 7), 1'b1, weight_image[0][255:224]);
        ahb_execute();
        refused = ahb_error[0] || ahb_aborted;
        return;
      end

      reg_write(ADDR_CTRL, 32'h0);
      reg_read(ADDR_STATUS, status);
      active = status[2];
      row_write(0, weight_image[0], error);
      for (int word = 0; word < 7; word++) begin
        if (ahb_error[word]) begin
          fail($sformatf("staging write of word %0d of row 0 after run was cleared answered ERROR", word));
        end
      end
      refused = ahb_error[7] || ahb_aborted;
      if (active && !refused) begin
        fail("row 0 commit answered OKAY after STATUS.active read 1");
      end
      reg_write(ADDR_CTRL, CTRL_RUN);
    endtask

    // One step of a sweep. A frame that started before the commit used the
    // damaged row 0, so it is checked for framing only and its stream is
    // restarted. After an OKAY the frame must equal the model.
    static task automatic race_step(input bit firmware, input int offset, input int stream, inout int anchor,
                                    input logic [255:0] damaged, output bit refused);
      int    frame;
      int    index;
      int    errors_before;
      int    last_cycle;
      bit    active;
      bit    error;
      string result;

      if (next_frame[stream] >= FILE_FRAMES) begin
        restart_stream(stream);
      end
      frame = next_frame[stream];

      // words 0 to 6 of the correct row staged
      if (!firmware) begin
        ahb_clear();
        for (int word = 0; word < 7; word++) begin
          ahb_push(row_address(0, word), 1'b1, weight_image[0][32*word +: 32], word == 0 ? TRANS_NONSEQ : TRANS_SEQ);
        end
        ahb_execute();
        if (any_error() || ahb_aborted) begin
          fail("staging write of row 0 answered ERROR with the engine idle");
        end
      end

      // frame from the anchor, host write at a fixed cycle after it
      if (anchor == 0) begin
        anchor = core_cycle + 4;
      end
      while (anchor < core_cycle + 4) begin
        anchor += phase_cycles();
      end
      errors_before = error_count;
      last_cycle    = anchor + RACE_WRITE_CYCLE + offset;
      wait_until_cycle(anchor - 1, "step anchor");
      input_last_cycle = last_cycle;
      send(stream, frame);
      fork
        begin
          wait_until_cycle(anchor + RACE_WRITE_CYCLE, "host write");
          race_write(firmware, refused, active);
        end
        begin
          forever begin
            core_sample_point();
            if (input_drained() || core_cycle > last_cycle) begin
              break;
            end
          end
        end
      join

      index = expect_index(stream, frame);
      if (index < 0 || expect_queue[index].last_input_cycle != last_cycle) begin
        fatal($sformatf("bench: last beat of frame %0d of stream %0d not taken in cycle %0d", frame, stream,
                        last_cycle));
      end
      if (refused) begin
        expect_queue[index].check_data = 1'b0;
      end
      wait_drained(2 * FRAME_LIMIT, "frame of a race step");

      if (refused) begin
        row_check(0, damaged, "after a refused commit");
        result = "not compared";
      end else begin
        row_check(0, weight_image[0], "after a commit answered OKAY");
        row_write(0, damaged, error);
        if (error) begin
          fail("damaged row 0 written again with the engine idle answered ERROR");
        end
        next_frame[stream]++;
        result = "compared with the model";
      end

      // A wrong frame leaves a wrong GRU state, which the restart hides.
      if (refused || error_count != errors_before) begin
        restart_stream(stream);
        result = {result, ", stream restarted"};
      end

      $display("RACE %-6s offset %3d  last beat %7d  active %s  commit %-5s  frame %0d of stream %0d %-41s  %s",
               firmware ? "run" : "commit", offset, last_cycle, firmware ? (active ? "1" : "0") : "-",
               refused ? "ERROR" : "OKAY", frame, stream, result, error_count == errors_before ? "pass" : "FAIL");
    endtask

    static task automatic race_sweep(input bit firmware, input logic [255:0] damaged);
      int anchor;
      int okay_steps;
      int refused_steps;
      bit refused;

      anchor        = 0;
      okay_steps    = 0;
      refused_steps = 0;
      for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
        race_step(firmware, offset, (offset - RACE_FIRST) % STREAMS, anchor, damaged, refused);
        if (refused) begin
          refused_steps++;
        end else begin
          okay_steps++;
        end
      end
      input_last_cycle = 0;

      note($sformatf("%s sweep: %0d steps on a phase grid of %0d core cycles, %0d commits answered OKAY, %0d ERROR",
                     firmware ? "run clear" : "row commit", RACE_LAST - RACE_FIRST + 1, phase_cycles(), okay_steps,
                     refused_steps));
      if (okay_steps < RACE_SIDE_STEPS || refused_steps < RACE_SIDE_STEPS) begin
        fail($sformatf("bench: the %s sweep did not cross the frame start with %0d steps on each side",
                       firmware ? "run clear" : "row commit", RACE_SIDE_STEPS));
      end
    endtask

    static task automatic test_commit_race();
      logic [255:0] damaged;
      bit           error;

      configure(32'h0);
      damaged = ~weight_image[0];
      row_write(0, damaged, error);
      if (error) begin
        fatal("damaged row 0 write answered ERROR with the engine idle");
      end

      race_sweep(1'b0, damaged);
      race_sweep(1'b1, damaged);
      check_status_idle("at the end of the run");
    endtask

  endclass

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    error_count           = 0;
    send_queue.delete();
    expect_queue.delete();
    input_busy            = 1'b0;
    input_presenting      = 1'b0;
    input_beat            = 0;
    input_gap_percent     = 0;
    input_random          = 32'h2545_f491;
    input_reset_samples   = 0;
    input_idle_at_first   = 1'b0;
    input_release_check   = 1'b0;
    items_sent            = 0;
    first_beats           = 0;
    last_first_beat_cycle = 0;
    input_last_cycle      = 0;
    output_beat           = 0;
    output_frames         = 0;
    framing_only_frames   = 0;
    output_reset_samples  = 0;
    output_mismatches     = 0;
    output_stalled        = 1'b0;
    latency_worst         = 0;
    latency_frames        = 0;
    ready_percent         = 100;
    output_random         = 32'h9e37_79b9;
    hold_armed            = 1'b0;
    hold_started          = 1'b0;
    hold_frame            = 0;
    hold_beat             = 0;
    hold_cycles           = 0;
    hold_until            = 0;
    hold_stall_cycles     = 0;
    scan_checked          = 1'b0;
    fabric_reset_samples  = 0;
    fabric_reset_cycle    = 0;
    irq_forbidden         = 1'b0;
    ahb_data_selected     = 1'b0;
    ahb_accepted          = 0;
    ahb_aborted           = 1'b0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      next_frame[stream]            = 0;
      last_completion_cycle[stream] = -1;
      last_completed_frame[stream]  = -1;
    end

    // idle inputs
    core_rst_n    = 1'b0;
    hresetn       = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b0;
    hsel          = 1'b0;
    haddr         = '0;
    htrans        = TRANS_IDLE;
    hwrite        = 1'b0;
    hsize         = SIZE_WORD;
    hwdata        = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    bench::load_vectors();
    bench::note($sformatf("run %s, core_clk %0.3f ns, LANES %0d, SHIFT %h", test_name, core_period, LANES,
                          shift_value));

    fork
      bench::input_driver();
      bench::output_monitor();
      bench::fabric_monitor();
      bench::watchdog();
    join_none

    bench::power_up();
    case (test_name)
      "workload":      bench::test_workload();
      "core_reset":    bench::test_core_reset();
      "fabric_reset":  bench::test_fabric_reset();
      "backpressure":  bench::test_backpressure();
      "restart":       bench::test_restart();
      "framing":       bench::test_framing();
      "readback":      bench::test_readback();
      "late_ack":      bench::test_late_ack();
      "weight_reload": bench::test_weight_reload();
      "shift_hold":    bench::test_shift_hold();
      "commit_race":   bench::test_commit_race();
      default:         bench::fail($sformatf("unknown run %s", test_name));
    endcase
    bench::finish_bench();
  end

endmodule
