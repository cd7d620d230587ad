// ============================================================================
// reset_tb.sv    four-state reset simulation of the RTL
// ============================================================================

`timescale 1ns / 1ps

module reset_tb #(
  parameter int LANES = 5
);

  // ==========================================================================
  // Clocks, reset lengths and run lengths in ns
  // ==========================================================================

  localparam real CORE_PERIOD  = 1.0;
  localparam real TX_PERIOD    = 1.6667;
  localparam real HCLK_PERIOD  = 4.0;
  localparam real SCAN_PERIOD  = 10.0;

  localparam real CORE_RESET   = 40.0;
  localparam real TX_RESET     = 40.0;
  localparam int  AHB_RESET    = 2;

  localparam real LATE_RELEASE = 20.0;
  localparam real INPUT_DELAY  = 0.2;
  localparam real AHB_INPUT    = 1.0;
  localparam real START_X      = 25.0;
  localparam real IDLE_RUN     = 1000.0;
  localparam real DWELL_RUN    = 2500.0;
  localparam real ALONE_RUN    = 600.0;
  localparam int  WAIT_LIMIT   = 64;
  localparam int  INPUT_LIMIT  = 20000;
  localparam real WATCHDOG     = 40000.0;

  // ==========================================================================
  // Registers, plan entry and frame
  // ==========================================================================

  localparam logic [15:0] ADDR_ID     = 16'h0000;
  localparam logic [15:0] ADDR_CTRL   = 16'h0010;
  localparam logic [15:0] ADDR_LAST   = 16'h0034;
  localparam logic [15:0] ADDR_SHADOW = 16'h1000;

  // Dwell 0 of beam 5, code 1234, 48 units, last entry of the plan
  localparam logic [63:0] PLAN_ENTRY  = (64'd1 << 42) | (64'd48 << 26) | (64'd1234 << 8) | 64'd5;

  // Short 32APSK frame for beam 5 and dwell 0: 36 slots, 810 beats
  localparam logic [31:0] DESCRIPTOR  = (32'd5 << 7) | (32'd1 << 5) | 32'd24;
  localparam int          FRAME_BEATS = 36 * 90 / 4;

  // A dwell of 48 units with three pilot blocks is 1,107 beats.
  localparam int          STROBE_CYCLES = 1200;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          clk_core      = 1'bx;
  logic          clk_tx        = 1'bx;
  logic          hclk          = 1'bx;
  logic          scan_clk      = 1'bx;
  logic          rst_core_n    = 1'bx;
  logic          rst_tx_n      = 1'bx;
  logic          ahb_hresetn   = 1'bx;

  logic          test_mode     = 1'b0;
  logic          scan_en       = 1'b0;
  logic          test_at_speed = 1'b0;
  logic [7:0]    scan_in       = 'x;

  // Idle stimulus. Data without its valid stays unknown.
  logic [24*LANES-1:0] sym_tdata     = 'x;
  logic          sym_tvalid    = 1'b0;
  logic          sym_tlast     = 1'bx;
  logic [31:0]   desc_data     = 'x;
  logic          desc_valid    = 1'b0;
  logic          hop_strobe    = 1'b0;
  logic          ahb_hsel      = 1'b0;
  logic [15:0]   ahb_haddr     = 'x;
  logic [1:0]    ahb_htrans    = 2'b00;
  logic          ahb_hwrite    = 1'bx;
  logic [2:0]    ahb_hsize     = 'x;
  logic [2:0]    ahb_hburst    = 'x;
  logic [3:0]    ahb_hprot     = 'x;
  logic [31:0]   ahb_hwdata    = 'x;
  wire           ahb_hready;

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
  wire  [7:0]    scan_out;

  // The block is the only slave on the bus.
  assign ahb_hready = ahb_hreadyout;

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
  // Clocks
  // ==========================================================================

  // Each clock starts unknown and runs from its own phase, set by the seed.
  int  seed;
  int  random_state;
  real core_phase;
  real tx_phase;
  real hclk_phase;
  real scan_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed;
    core_phase   = 0.1 + ($unsigned($random(random_state)) % 900) / 1000.0;
    tx_phase     = 0.1 + ($unsigned($random(random_state)) % 1500) / 1000.0;
    hclk_phase   = 0.1 + ($unsigned($random(random_state)) % 3800) / 1000.0;
    scan_phase   = 0.1 + ($unsigned($random(random_state)) % 9800) / 1000.0;
  end

  initial begin
    #(core_phase);
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(tx_phase);
    clk_tx = 1'b0;
    forever begin
      #(TX_PERIOD / 2);
      clk_tx = ~clk_tx;
    end
  end

  initial begin
    #(hclk_phase);
    hclk = 1'b0;
    forever begin
      #(HCLK_PERIOD / 2);
      hclk = ~hclk;
    end
  end

  initial begin
    #(scan_phase);
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2);
      scan_clk = ~scan_clk;
    end
  end

  // ==========================================================================
  // Output monitors
  // ==========================================================================

  // Checking starts when every reset pin has been released once.
  bit checking = 1'b0;

  function automatic bit unknown(input logic [24*LANES-1:0] value);
    return (^value) === 1'bx;
  endfunction

  localparam int OUTPUTS    = 10;
  localparam int SYM_TREADY = 0;
  localparam int DESC_READY = 1;
  localparam int TX_VALID   = 2;
  localparam int TX_DWELL   = 3;
  localparam int TX_KEEP    = 4;
  localparam int TX_DATA    = 5;
  localparam int HREADYOUT  = 6;
  localparam int HRESP      = 7;
  localparam int IRQ        = 8;
  localparam int SCAN_OUT   = 9;

  string output_name [OUTPUTS] = '{"sym_tready", "desc_ready", "tx_valid", "tx_dwell", "tx_keep",
                                    "tx_data", "ahb_hreadyout", "ahb_hresp", "ahb_irq", "scan_out"};
  string output_clock [OUTPUTS] = '{"clk_core", "clk_core", "clk_tx", "clk_tx", "clk_tx",
                                     "clk_tx", "hclk", "hclk", "hclk", "scan_clk"};
  int  sampled [OUTPUTS];
  int  unknown_cycles [OUTPUTS];
  real first_unknown [OUTPUTS];

  int  idle_cycles;
  int  idle_not_zero;
  real first_not_zero;
  int  valid_cycles;
  int  changes;
  int  unknown_changes;
  real first_unknown_change;
  bit  unknown_before_reset;

  task automatic sample(input int index, input logic [24*LANES-1:0] value);
    if (!checking) begin
      return;
    end
    sampled[index]++;
    if (unknown(value)) begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_cycles[index]++;
    end
  endtask

  always @(negedge clk_core) begin
    sample(SYM_TREADY, sym_tready);
    sample(DESC_READY, desc_ready);
  end

  // tx_data carries symbols or zero in every cycle, so it is never
  // don't-care. With tx_valid low the whole beat must be zero.
  always @(negedge clk_tx) begin
    sample(TX_VALID, tx_valid);
    sample(TX_DWELL, tx_dwell);
    sample(TX_KEEP, tx_keep);
    sample(TX_DATA, tx_data);
    if (checking && tx_valid === 1'b1) begin
      valid_cycles++;
    end
    if (checking && tx_valid === 1'b0) begin
      idle_cycles++;
      if (tx_data !== '0 || tx_keep !== '0 || tx_dwell !== 1'b0) begin
        if (idle_not_zero == 0) begin
          first_not_zero = $realtime;
        end
        idle_not_zero++;
      end
    end
  end

  always @(negedge hclk) begin
    sample(HREADYOUT, ahb_hreadyout);
    sample(HRESP, ahb_hresp);
    sample(IRQ, ahb_irq);
  end

  always @(negedge scan_clk) begin
    sample(SCAN_OUT, scan_out);
  end

  // Any change of a control output, between clock edges as well
  always @(sym_tready or desc_ready or tx_valid or tx_dwell or tx_keep or ahb_hreadyout or ahb_hresp
           or ahb_irq or scan_out) begin
    if (!checking) begin
      if (unknown({sym_tready, desc_ready, tx_valid, tx_dwell, tx_keep, ahb_hreadyout, ahb_hresp,
                   ahb_irq, scan_out})) begin
        unknown_before_reset = 1'b1;
      end
    end else begin
      changes++;
      if (unknown({sym_tready, desc_ready, tx_valid, tx_dwell, tx_keep, ahb_hreadyout, ahb_hresp,
                   ahb_irq, scan_out})) begin
        if (unknown_changes == 0) begin
          first_unknown_change = $realtime;
        end
        unknown_changes++;
      end
    end
  end

  // ==========================================================================
  // AHB transfers
  // ==========================================================================

  int transfers;
  int transfers_hung;
  int reads_okay;
  int reads_unknown_data;
  int errors;
  int write_errors;

  task automatic align_hclk();
    @(posedge hclk);
    #(AHB_INPUT);
  endtask

  // One word transfer, called just after an hclk edge. A transfer issued
  // right after ahb_hresetn rises lands in the first cycle out of reset.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot  = 4'b0011;
    @(posedge hclk);
    #(AHB_INPUT);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    ahb_hburst = 'x;
    ahb_hprot  = 'x;
    ahb_hwdata = write ? data : 'x;

    transfers++;
    waited = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1 || waited >= WAIT_LIMIT) begin
        break;
      end
      waited++;
    end
    if (ahb_hreadyout !== 1'b1) begin
      transfers_hung++;
      $display("      transfer to 0x%04h (hwrite %b) got no response in %0d cycles", address, write, WAIT_LIMIT);
    end else if (ahb_hresp !== 1'b0) begin
      errors++;
      if (write) begin
        write_errors++;
        $display("      write of 0x%04h at %0.3f ns got ERROR", address, $realtime);
      end
    end else if (!write) begin
      reads_okay++;
      if (unknown(ahb_hrdata)) begin
        reads_unknown_data++;
        $display("      read of 0x%04h at %0.3f ns returned %h", address, $realtime, ahb_hrdata);
      end
    end
    #(AHB_INPUT);
    ahb_hwdata = 'x;
  endtask

  // ID, HSTATUS and every core register
  task automatic read_registers();
    for (int address = ADDR_ID; address <= ADDR_LAST; address += 4) begin
      if (address < 16'h0008 || address >= ADDR_CTRL) begin
        ahb_transfer(1'b0, 16'(address), 'x);
      end
    end
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // The first strobe follows 16 cycles after the strobes are turned on.
  bit strobes_on = 1'b0;
  int strobe_wait;

  always @(posedge clk_tx) begin
    if (strobes_on && strobe_wait == 0) begin
      strobe_wait = STROBE_CYCLES;
      #(INPUT_DELAY);
      hop_strobe = 1'b1;
    end else begin
      strobe_wait = strobes_on ? strobe_wait - 1 : 16;
      #(INPUT_DELAY);
      hop_strobe = 1'b0;
    end
  end

  // ENABLE is set with the strobes stopped.
  task automatic enable_packer();
    strobes_on = 1'b0;
    @(posedge clk_tx);
    #(2 * INPUT_DELAY);
    align_hclk();
    ahb_transfer(1'b1, ADDR_CTRL, 32'h1);
  endtask

  // The entry goes into both pages, through the shadow page and a swap that
  // takes effect at once while the packer is stopped. A core reset makes
  // page 0 active again, and it must then hold the plan as well.
  task automatic load_plan();
    align_hclk();
    for (int page = 0; page < 2; page++) begin
      ahb_transfer(1'b1, ADDR_SHADOW, PLAN_ENTRY[31:0]);
      ahb_transfer(1'b1, ADDR_SHADOW + 16'd4, PLAN_ENTRY[63:32]);
      ahb_transfer(1'b1, ADDR_CTRL, 32'h2);
    end
  endtask

  int descriptors_sent;
  int beats_sent;

  task automatic send_descriptor();
    int waited;
    @(posedge clk_core);
    #(INPUT_DELAY);
    desc_valid = 1'b1;
    desc_data  = DESCRIPTOR;
    waited     = 0;
    forever begin
      @(posedge clk_core);
      if (desc_ready === 1'b1 || waited >= INPUT_LIMIT) begin
        break;
      end
      waited++;
    end
    if (waited < INPUT_LIMIT) begin
      descriptors_sent++;
    end else begin
      $display("      descriptor not taken in %0d cycles", INPUT_LIMIT);
    end
    #(INPUT_DELAY);
    desc_valid = 1'b0;
    desc_data  = 'x;
  endtask

  task automatic send_frame();
    int waited;
    bit taken;
    @(posedge clk_core);
    #(INPUT_DELAY);
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      sym_tvalid = 1'b1;
      sym_tdata  = {$random(random_state), $random(random_state), $random(random_state)};
      sym_tlast  = beat == FRAME_BEATS - 1;
      waited     = 0;
      forever begin
        @(posedge clk_core);
        taken = sym_tready === 1'b1;
        if (taken || waited >= INPUT_LIMIT) begin
          break;
        end
        waited++;
      end
      #(INPUT_DELAY);
      if (!taken) begin
        $display("      frame beat %0d not taken in %0d cycles", beat, INPUT_LIMIT);
        break;
      end
      beats_sent++;
    end
    sym_tvalid = 1'b0;
    sym_tdata  = 'x;
    sym_tlast  = 1'bx;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic hold_core_reset(input real length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic hold_tx_reset(input real length);
    rst_tx_n = 1'b0;
    #(length);
    rst_tx_n = 1'b1;
  endtask

  // Released just after an hclk edge, so that the slave sees it low at
  // exactly the given number of rising edges.
  task automatic hold_ahb_reset(input int cycles);
    ahb_hresetn = 1'b0;
    repeat (cycles) begin
      @(posedge hclk);
    end
    #(AHB_INPUT);
    ahb_hresetn = 1'b1;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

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

  task automatic report();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] == 0) begin
        check(sampled[index] > 0,
              $sformatf("%s known in all %0d %s cycles", output_name[index], sampled[index],
                        output_clock[index]));
      end else begin
        check(1'b0, $sformatf("%s unknown in %0d of %0d %s cycles, first at %0.3f ns", output_name[index],
                              unknown_cycles[index], sampled[index], output_clock[index],
                              first_unknown[index]));
      end
    end
    if (idle_not_zero == 0) begin
      check(idle_cycles > 0, $sformatf("tx_data, tx_keep and tx_dwell zero in all %0d cycles with tx_valid low",
                                       idle_cycles));
    end else begin
      check(1'b0, $sformatf("tx beat not zero with tx_valid low in %0d of %0d cycles, first at %0.3f ns",
                            idle_not_zero, idle_cycles, first_not_zero));
    end
    if (unknown_changes == 0) begin
      check(changes > 0, $sformatf("no control output unknown between edges, %0d changes", changes));
    end else begin
      check(1'b0, $sformatf("control outputs unknown after %0d of %0d changes, first at %0.3f ns",
                            unknown_changes, changes, first_unknown_change));
    end
    check(transfers > 0 && transfers_hung == 0 && write_errors == 0,
          $sformatf("AHB transfers answered: %0d of %0d, %0d ERROR, %0d of them writes", transfers - transfers_hung,
                    transfers, errors, write_errors));
    check(reads_okay > 0 && reads_unknown_data == 0,
          $sformatf("ahb_hrdata known in %0d of %0d OKAY reads", reads_okay - reads_unknown_data, reads_okay));
    check(descriptors_sent == 1 && beats_sent == FRAME_BEATS && valid_cycles > 0,
          $sformatf("traffic: %0d descriptor and %0d of %0d beats into the west port, %0d valid beats at the east port",
                    descriptors_sent, beats_sent, FRAME_BEATS, valid_cycles));
    check(unknown_before_reset, "control outputs unknown before the first reset");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(WATCHDOG);
    check(1'b0, $sformatf("sequence still running after %0.0f ns", WATCHDOG));
    report();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    string order;

    passed = 0;
    failed = 0;
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    $display("order %s, seed %0d", order, seed);

    // All-unknown start with every clock running
    #(START_X);

    // The three resets go low together and are released in the given order.
    // The one released last is held longer than its minimum.
    if (order == "together") begin
      fork
        hold_core_reset(CORE_RESET);
        hold_tx_reset(TX_RESET);
        hold_ahb_reset(AHB_RESET);
      join
    end else if (order == "core_last") begin
      fork
        hold_core_reset(CORE_RESET + LATE_RELEASE);
        hold_tx_reset(TX_RESET);
        hold_ahb_reset(AHB_RESET);
      join
    end else if (order == "tx_last") begin
      fork
        hold_core_reset(CORE_RESET);
        hold_tx_reset(TX_RESET + LATE_RELEASE);
        hold_ahb_reset(AHB_RESET);
      join
    end else if (order == "ahb_last") begin
      fork
        hold_core_reset(CORE_RESET);
        hold_tx_reset(TX_RESET);
        hold_ahb_reset(int'((CORE_RESET + LATE_RELEASE) / HCLK_PERIOD));
      join
    end else begin
      check(1'b0, {"unknown order ", order});
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    checking = 1'b1;

    // Idle after the first resets, with a read in the first cycle
    if (order != "ahb_last") begin
      align_hclk();
    end
    read_registers();
    #(IDLE_RUN);

    // One frame and dummy frames through two dwells
    load_plan();
    enable_packer();
    fork
      send_descriptor();
      send_frame();
    join
    strobes_on = 1'b1;
    #(DWELL_RUN);
    align_hclk();
    read_registers();

    // Each reset alone at its minimum length in mid-traffic, with a
    // core-side read inside the core reset
    fork
      hold_core_reset(CORE_RESET);
      begin
        #(CORE_RESET / 2);
        align_hclk();
        ahb_transfer(1'b0, ADDR_CTRL, 'x);
      end
    join
    #(ALONE_RUN);
    align_hclk();
    read_registers();
    enable_packer();
    strobes_on = 1'b1;
    #(DWELL_RUN);

    hold_tx_reset(TX_RESET);
    #(ALONE_RUN);
    align_hclk();
    read_registers();
    enable_packer();
    strobes_on = 1'b1;
    #(DWELL_RUN);

    align_hclk();
    hold_ahb_reset(AHB_RESET);
    read_registers();
    #(ALONE_RUN);

    report();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
