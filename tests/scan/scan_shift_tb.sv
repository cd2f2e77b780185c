// =============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // ---------------------------------------------------------------------------
  // Bench constants
  // ---------------------------------------------------------------------------

  // SCAN_WIDTH and MAX_LENGTH come from the netlist and the chain table.
  localparam int      CHAINS       = `SCAN_WIDTH;
  localparam int      PATTERN_BITS = 64;
  localparam int      CYCLES       = `MAX_LENGTH + PATTERN_BITS;
  localparam realtime SHIFT_PERIOD = 5.0;
  localparam realtime HCLK_OFFSET  = 1.7;
  localparam realtime TIME_LIMIT   = SHIFT_PERIOD * (CYCLES + 16) + HCLK_OFFSET;

  localparam int CORE_CLOCK = 0;
  localparam int HCLK_CLOCK = 1;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic hclk     = 1'b0;

  initial begin
    forever begin
      #(SHIFT_PERIOD / 2.0);
      core_clk = !core_clk;
    end
  end

  // The offset keeps the two domains apart, as the tester may.
  initial begin
    #(HCLK_OFFSET);
    forever begin
      #(SHIFT_PERIOD / 2.0);
      hclk = !hclk;
    end
  end

  // ---------------------------------------------------------------------------
  // Netlist under test
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire               s_axis_tready;
  wire               m_axis_tvalid;
  wire  [63:0]       m_axis_tdata;
  wire  [1:0]        m_axis_tuser;
  wire               m_axis_tlast;
  wire  [31:0]       hrdata;
  wire               hreadyout;
  wire               hresp;
  wire               irq;

  // Resets stay released. Shift mode loads SI whatever the reset.
  jaleo_nr u_dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (2'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .hsel          (1'b0),
    .haddr         (17'd0),
    .htrans        (2'd0),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Chain table and patterns
  // ---------------------------------------------------------------------------

  int                      chain_clock  [CHAINS];
  int                      chain_length [CHAINS];
  logic [PATTERN_BITS-1:0] pattern      [CHAINS];
  logic [CYCLES-1:0]       observed     [CHAINS];
  int                      errors       = 0;
  int                      seed         = 1;
  bit                      core_done    = 1'b0;
  bit                      hclk_done    = 1'b0;

  // One line a chain: port, clock (0 core_clk, 1 hclk), flops.
  task automatic read_chains();
    string table_file;
    int    handle;
    int    port;
    int    clock;
    int    length;

    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = -1;
    end

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("ERROR no +chains table");
      $finish;
    end
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $display("ERROR cannot open %s", table_file);
      $finish;
    end

    while ($fscanf(handle, "%d %d %d\n", port, clock, length) == 3) begin
      chain_clock[port]  = clock;
      chain_length[port] = length;
    end
    $fclose(handle);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] < 1) begin
        $display("ERROR chain %0d missing from %s", chain, table_file);
        errors++;
      end
    end
  endtask

  // Each chain gets 0011 and then random bits of its own, so a chain that
  // reaches another port shows too.
  task automatic make_patterns();
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = '0;
      pattern[chain][3:0] = 4'b1100;
      for (int bit_index = 4; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = $random(seed);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // The bit driven at step k is taken at the next rising edge, so step
  // k + length finds it at scan_out, inverted once by each SDFH stage. A step
  // records the ports of its domain before it drives their next bit.
  task automatic shift_step(input int clock, input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] == clock) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain]         = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end
  endtask

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      shift_step(CORE_CLOCK, cycle);
    end
    core_done = 1'b1;
  end

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge hclk);
      shift_step(HCLK_CLOCK, cycle);
    end
    hclk_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  function automatic int wrong_bits(input int chain, input int delay, input logic invert);
    int count = 0;
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      if (observed[chain][bit_index + delay] !== (pattern[chain][bit_index] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // A failing chain is searched for the delay and polarity at which its
  // pattern does come out.
  task automatic check_chain(input int chain);
    int   length;
    logic invert;
    int   wrong;
    int   found;
    logic found_invert;

    length = chain_length[chain];
    invert = length[0];
    wrong  = wrong_bits(chain, length, invert);

    if (wrong == 0) begin
      $display("CHAIN %2d %-8s %4d flops  pass", chain, chain_clock[chain] == CORE_CLOCK ? "core_clk" : "hclk",
               length);
      return;
    end

    errors++;
    found = -1;
    for (int delay = 1; delay + PATTERN_BITS <= CYCLES && found < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
        if (wrong_bits(chain, delay, polarity[0]) == 0) begin
          found        = delay;
          found_invert = polarity[0];
        end
      end
    end

    if (found >= 0) begin
      $display("CHAIN %2d %-8s %4d flops  FAIL, %0d of %0d bits wrong; the pattern comes out after %0d shifts%s",
               chain, chain_clock[chain] == CORE_CLOCK ? "core_clk" : "hclk", length, wrong, PATTERN_BITS, found,
               found_invert != invert ? " with the other polarity" : "");
    end else begin
      $display("CHAIN %2d %-8s %4d flops  FAIL, %0d of %0d bits wrong; the pattern never comes out", chain,
               chain_clock[chain] == CORE_CLOCK ? "core_clk" : "hclk", length, wrong, PATTERN_BITS);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    read_chains();
    make_patterns();
    wait (core_done && hclk_done);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] >= 1) begin
        check_chain(chain);
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS %0d chains, %0d bits each", CHAINS, PATTERN_BITS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

  // time-out
  initial begin
    #(TIME_LIMIT);
    $display("SCAN FAIL simulation time-out");
    $finish;
  end

endmodule
