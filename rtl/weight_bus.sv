// =============================================================================
// weight_bus.sv
// Weight bank merge into the MAC weight register
// =============================================================================

module weight_bus
  import jaleo_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic [WEIGHT_BANKS-1:0]               bank_read,
  input  logic [WEIGHT_BANKS-1:0][ROW_BITS-1:0] bank_read_data,
  input  logic                                  row_valid,
  input  logic                                  row_bias,
  input  logic [1:0]                            row_channel,
  input  logic                                  row_advance,
  input  logic                                  slot_valid,
  input  logic [4:0]                            slot_offset,
  input  logic                                  host_read,
  input  logic [1:0]                            host_channel,
  output logic [ROW_BITS-1:0]                   weight_row,
  output logic                                  weight_bias,
  output logic [8*LANES-1:0]                    lane_weights,
  output logic                                  host_read_valid,
  output logic [ROW_BITS-1:0]                   host_read_data
);

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------

  localparam int CHANNELS = 4;

  // A serves banks 0 and 1, B banks 2 and 3, C bank 4, D banks 5 and 6
  function automatic int bank_channel(input int bank);
    case (bank)
      0, 1:    return 0;
      2, 3:    return 1;
      4:       return 2;
      default: return 3;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Bank select, aligned with the SRAM outputs
  // ---------------------------------------------------------------------------

  logic [WEIGHT_BANKS-1:0] bank_select_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_select_q <= '0;
    end else begin
      bank_select_q <= bank_read;
    end
  end

  // ---------------------------------------------------------------------------
  // AND-OR merge and channel registers
  // ---------------------------------------------------------------------------

  logic [CHANNELS-1:0][ROW_BITS-1:0] channel_merge;
  logic [CHANNELS-1:0]               channel_load;
  logic [CHANNELS-1:0][ROW_BITS-1:0] channel_q;

  always_comb begin
    channel_merge = '0;
    channel_load  = '0;
    for (int bank = 0; bank < WEIGHT_BANKS; bank++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (bank_channel(bank) == channel) begin
          channel_merge[channel] |= bank_read_data[bank] & {ROW_BITS{bank_select_q[bank]}};
          channel_load[channel]  |= bank_select_q[bank];
        end
      end
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic                channel_clk;
    logic [ROW_BITS-1:0] register_q;

    clock_gate u_channel_gate (
      .clk         (clk),
      .enable      (channel_load[channel]),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      register_q <= channel_merge[channel];
    end

    assign channel_q[channel] = register_q;
  end

  // ---------------------------------------------------------------------------
  // Row and host tags
  // ---------------------------------------------------------------------------

  logic                row_valid_q;
  logic                row_bias_q;
  logic [1:0]          row_channel_q;
  logic                row_load_q;
  logic                row_load_bias_q;
  logic [CHANNELS-1:0] row_select_q;
  logic                host_read_q;
  logic [1:0]          host_channel_q;
  logic                host_read_return_q;
  logic [1:0]          host_channel_return_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid_q           <= 1'b0;
      row_bias_q            <= 1'b0;
      row_channel_q         <= '0;
      row_load_q            <= 1'b0;
      row_load_bias_q       <= 1'b0;
      row_select_q          <= '0;
      host_read_q           <= 1'b0;
      host_channel_q        <= '0;
      host_read_return_q    <= 1'b0;
      host_channel_return_q <= '0;
    end else begin
      row_valid_q           <= row_valid;
      row_bias_q            <= row_bias;
      row_channel_q         <= row_channel;
      row_load_q            <= row_valid_q || row_bias_q;
      row_load_bias_q       <= row_bias_q;
      row_select_q          <= CHANNELS'(row_valid_q || row_bias_q) << row_channel_q;
      host_read_q           <= host_read;
      host_channel_q        <= host_channel;
      host_read_return_q    <= host_read_q;
      host_channel_return_q <= host_channel_q;
    end
  end

  // ---------------------------------------------------------------------------
  // 4:1 merge and weight register
  // ---------------------------------------------------------------------------

  logic [ROW_BITS-1:0] row_merge;
  logic                weight_clk;
  logic [ROW_BITS-1:0] weight_q;
  logic                weight_bias_q;

  always_comb begin
    row_merge = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      row_merge |= channel_q[channel] & {ROW_BITS{row_select_q[channel]}};
    end
  end

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (row_load_q),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_q <= row_merge;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_bias_q <= 1'b0;
    end else begin
      weight_bias_q <= row_load_bias_q;
    end
  end

  assign weight_row  = weight_q;
  assign weight_bias = weight_bias_q;

  // ---------------------------------------------------------------------------
  // Two-row window and lane select
  // ---------------------------------------------------------------------------

  if (LANES < 32) begin : g_window

    // The window moves by LANES or by the lane count of a layer's last sweep,
    // so the offset is always a multiple of the largest power of two that
    // divides them all. The shifter leaves out the offset bits below it.
    localparam int DENSE_LAST_BUSY = HIDDEN - (DENSE_SWEEPS - 1) * LANES;
    localparam int GRU_LAST_BUSY   = 3 * HIDDEN - (GRU_SWEEPS - 1) * LANES;
    localparam int HEAD_LAST_BUSY  = HEAD_OUTPUTS - (HEAD_SWEEPS - 1) * LANES;
    localparam int STEP_MASK       = LANES | DENSE_LAST_BUSY | GRU_LAST_BUSY | HEAD_LAST_BUSY;
    localparam int STEP_BITS       = STEP_MASK % 8 == 0 ? 3 : STEP_MASK % 4 == 0 ? 2 : STEP_MASK % 2 == 0 ? 1 : 0;

    logic                  row_advance_q;
    logic                  row_load_advance_q;
    logic                  slot_valid_q;
    logic                  slot_merge_q;
    logic                  slot_select_q;
    logic [4:0]            slot_offset_q;
    logic [4:0]            merge_offset_q;
    logic [4:0]            select_offset_q;
    logic                  previous_clk;
    logic [ROW_BITS-1:0]   previous_q;
    logic [4:0]            step_offset;
    logic [2*ROW_BITS-1:0] window;
    logic [2*ROW_BITS-1:0] shifted;
    logic                  select_clk;
    logic [8*LANES-1:0]    select_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        row_advance_q      <= 1'b0;
        row_load_advance_q <= 1'b0;
        slot_valid_q       <= 1'b0;
        slot_merge_q       <= 1'b0;
        slot_select_q      <= 1'b0;
      end else begin
        row_advance_q      <= row_advance;
        row_load_advance_q <= (row_valid_q || row_bias_q) && row_advance_q;
        slot_valid_q       <= slot_valid;
        slot_merge_q       <= slot_valid_q;
        slot_select_q      <= slot_merge_q;
      end
    end

    always_ff @(posedge clk) begin
      slot_offset_q   <= slot_offset;
      merge_offset_q  <= slot_offset_q;
      select_offset_q <= merge_offset_q;
    end

    // An advance moves the high row down as the next row enters the weight
    // register. A bias row advances too when the slot after it starts in the
    // high row, so that row is kept while the bias row passes.
    clock_gate u_previous_gate (
      .clk         (clk),
      .enable      (row_load_advance_q),
      .test_enable (scan_en),
      .gated_clk   (previous_clk)
    );

    always_ff @(posedge previous_clk) begin
      previous_q <= weight_q;
    end

    assign step_offset = select_offset_q >> STEP_BITS << STEP_BITS;
    assign window      = {weight_q, previous_q};
    assign shifted     = window >> {step_offset, 3'b000};

    clock_gate u_select_gate (
      .clk         (clk),
      .enable      (slot_select_q),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
      select_q <= shifted[8*LANES-1:0];
    end

    assign lane_weights = select_q;

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(slot_select_q && step_offset != select_offset_q))
          else $error("window offset off its step");
      end
    end
  end else begin : g_row
    assign lane_weights = weight_q;
  end

  // ---------------------------------------------------------------------------
  // Host read return
  // ---------------------------------------------------------------------------

  assign host_read_valid = host_read_return_q;
  assign host_read_data  = channel_q[host_channel_return_q];

endmodule
