// ============================================================================
// scan_tb.sv    shift simulation of the placed scan chains
// ============================================================================

`timescale 1ns / 1ps

module scan_tb #(
  parameter int LANES = 5
);

  // ==========================================================================
  // Clocks and pattern sizes
  // ==========================================================================

  localparam int  CHAINS     = 8;
  localparam real SCAN_HALF  = 5.0;
  localparam real CORE_HALF  = 0.5;
  localparam real TX_HALF    = 0.83335;
  localparam real HCLK_HALF  = 2.0;
  localparam int  MARGIN     = 64;
  localparam int  SEGMENTS   = 4;
  localparam int  MAX_BITS   = 16384;
  localparam int  SHOW_LIMIT = 4;

  // A controller hands over to scan_clk only when its sequencer has left
  // FUNC, about six func_clk cycles after test_mode rises, so the functional
  // clocks run through the entry and stop only afterwards.
  localparam real ENTRY_NS   = 40.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          clk_core      = 1'b0;
  logic          clk_tx        = 1'b0;
  logic          hclk          = 1'b0;
  logic          scan_clk      = 1'b0;
  logic          test_mode     = 1'b0;
  logic          scan_en       = 1'b0;
  logic          test_at_speed = 1'b0;
  logic [7:0]    scan_in       = 8'h00;
  wire  [7:0]    scan_out;

  logic          core_run      = 1'b1;
  logic          tx_run        = 1'b1;
  logic          hclk_run      = 1'b1;

  // Every functional input stays unknown, so the shift is shown not to
  // depend on the functional state or pins.
  logic          rst_core_n    = 1'bx;
  logic          rst_tx_n      = 1'bx;
  logic          ahb_hresetn   = 1'bx;
  logic [24*LANES-1:0] sym_tdata     = 'x;
  logic          sym_tvalid    = 1'bx;
  logic          sym_tlast     = 1'bx;
  logic [31:0]   desc_data     = 'x;
  logic          desc_valid    = 1'bx;
  logic          hop_strobe    = 1'bx;
  logic          ahb_hsel      = 1'bx;
  logic [15:0]   ahb_haddr     = 'x;
  logic [1:0]    ahb_htrans    = 'x;
  logic          ahb_hwrite    = 1'bx;
  logic [2:0]    ahb_hsize     = 'x;
  logic [2:0]    ahb_hburst    = 'x;
  logic [3:0]    ahb_hprot     = 'x;
  logic [31:0]   ahb_hwdata    = 'x;
  logic          ahb_hready    = 1'bx;

  wire           sym_tready;
  wire           desc_ready;
  wire  [24*LANES-1:0] tx_data;
  wire           tx_valid;
  wire           tx_dwell;
  wire  [LANES-1:0] tx_keep;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire           ahb_irq;

  sfrm dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .sym_tdata     (sym_tdata),
    .sym_tvalid    (sym_tvalid),
    .sym_tlast     (sym_tlast),
    .sym_tready    (sym_tready),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .clk_tx        (clk_tx),
    .rst_tx_n      (rst_tx_n),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_dwell      (tx_dwell),
    .tx_keep       (tx_keep),
    .hop_strobe    (hop_strobe),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .test_at_speed (test_at_speed),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Functional clocks
  // ==========================================================================

  always begin
    #(CORE_HALF);
    clk_core = core_run ? ~clk_core : 1'b0;
  end

  always begin
    #(TX_HALF);
    clk_tx = tx_run ? ~clk_tx : 1'b0;
  end

  always begin
    #(HCLK_HALF);
    hclk = hclk_run ? ~hclk : 1'b0;
  end

  // ==========================================================================
  // Clock pulses at the register side of each controller
  // ==========================================================================

  int core_pulses;
  int tx_pulses;
  int ahb_pulses;

  always @(posedge dut.core_clk) begin
    core_pulses++;
  end

  always @(posedge dut.tx_clk) begin
    tx_pulses++;
  end

  always @(posedge dut.ahb_clk) begin
    ahb_pulses++;
  end

  // ==========================================================================
  // Chain description
  // ==========================================================================

  int   chain_length [CHAINS];
  bit   chain_invert [CHAINS];
  int   longest;
  int   segment;
  int   total_bits;
  int   walk_position [CHAINS];

  logic [CHAINS-1:0] stimulus [MAX_BITS];
  logic [CHAINS-1:0] response [MAX_BITS];

  int passed;
  int failed;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      $display("PASS  %s", what);
      passed++;
    end else begin
      $display("FAIL  %s", what);
      failed++;
    end
  endtask

  task automatic read_chains();
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL  no +length%0d given", chain);
        failed++;
        value = 0;
      end
      chain_length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("FAIL  no +invert%0d given", chain);
        failed++;
        value = 0;
      end
      chain_invert[chain] = value[0];
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
  endtask

  // ==========================================================================
  // Stimulus: alternating, walking one, walking zero, pseudo-random, flush
  // ==========================================================================

  task automatic build_stimulus();
    logic [15:0] lfsr;
    segment    = longest + MARGIN;
    total_bits = SEGMENTS * segment + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      walk_position[chain] = segment + 16 + 8 * chain;
      lfsr = 16'hACE1 ^ (16'h1111 * (chain + 1));
      for (int index = 0; index < total_bits; index++) begin
        logic value;
        case (index / segment)
          0: value = (index + chain) % 2;
          1: value = (index == walk_position[chain]);
          2: value = (index != walk_position[chain] + segment);
          3: begin
            value = lfsr[0];
            lfsr  = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
          end
          default: value = 1'b0;
        endcase
        stimulus[index][chain] = value;
      end
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Length and inversion that best explain a failing chain's output over
  // the walking one and walking zero
  task automatic fit_chain(input int chain);
    int best_length;
    int best_invert;
    int best_wrong;
    int wrong;
    best_length = -1;
    best_invert = 0;
    best_wrong  = 2 * segment + 1;
    for (int length = 1; length <= 2 * longest + MARGIN; length++) begin
      for (int invert = 0; invert < 2; invert++) begin
        wrong = 0;
        for (int index = segment; index < 3 * segment && wrong < best_wrong; index++) begin
          if (index + length - 1 < total_bits &&
              response[index + length - 1][chain] !== (stimulus[index][chain] ^ invert[0])) begin
            wrong++;
          end
        end
        if (wrong < best_wrong) begin
          best_wrong  = wrong;
          best_length = length;
          best_invert = invert;
        end
      end
    end
    $display("      chain %0d fits best as %0d flops, inversion %0d, with %0d of %0d walking bits wrong", chain,
             best_length, best_invert, best_wrong, 2 * segment);
  endtask

  task automatic check_chain(input int chain);
    int    length;
    int    compared;
    int    wrong;
    int    unknown;
    logic  expected;
    logic  seen;
    string kind;

    length   = chain_length[chain];
    compared = 0;
    wrong    = 0;
    unknown  = 0;
    for (int index = length - 1; index < total_bits; index++) begin
      expected = stimulus[index - length + 1][chain] ^ chain_invert[chain];
      seen     = response[index][chain];
      compared++;
      if (seen !== expected) begin
        wrong++;
        if (seen !== 1'b0 && seen !== 1'b1) begin
          unknown++;
        end
        if (wrong <= SHOW_LIMIT) begin
          $display("      chain %0d shift %0d: scan_out %b, expected %b", chain, index, seen, expected);
        end
      end
    end

    if (chain_invert[chain]) begin
      kind = "inverting";
    end else begin
      kind = "true";
    end
    check(length > 0 && compared >= 2 * length && wrong == 0,
          $sformatf("chain %0d, %0d flops, %s: %0d bits compared, %0d wrong, %0d unknown",
                    chain, length, kind, compared, wrong, unknown));
    if (wrong != 0) begin
      fit_chain(chain);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int scan_pulses;

    passed = 0;
    failed = 0;
    read_chains();
    if (longest == 0 || SEGMENTS * (longest + MARGIN) + longest > MAX_BITS) begin
      $display("FAIL  chain lengths out of range, longest %0d", longest);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
    build_stimulus();

    // Shift mode entry with the functional clocks running
    #20.0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #(ENTRY_NS);

    // Functional clocks stopped low for the shift
    core_run = 1'b0;
    tx_run   = 1'b0;
    hclk_run = 1'b0;
    #20.0;

    core_pulses = 0;
    tx_pulses   = 0;
    ahb_pulses  = 0;
    scan_pulses = 0;
    for (int index = 0; index < total_bits; index++) begin
      scan_in = stimulus[index];
      #(SCAN_HALF);
      scan_clk = 1'b1;
      scan_pulses++;
      #(SCAN_HALF);
      scan_clk = 1'b0;
      response[index] = scan_out;
    end
    #(SCAN_HALF);

    check(core_pulses == scan_pulses,
          $sformatf("controller A passes scan_clk: %0d of %0d pulses", core_pulses, scan_pulses));
    check(tx_pulses == scan_pulses,
          $sformatf("controller B passes scan_clk: %0d of %0d pulses", tx_pulses, scan_pulses));
    check(ahb_pulses == scan_pulses,
          $sformatf("hclk multiplexer passes scan_clk: %0d of %0d pulses", ahb_pulses, scan_pulses));
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
