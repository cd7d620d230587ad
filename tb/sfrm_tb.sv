// ============================================================================
// sfrm_tb.sv    self-checking top-level testbench
// ============================================================================

module sfrm_tb;

  import sfrm_model_pkg::*;

  localparam int      L              = sfrm_pkg::LANES;
  localparam realtime SKEW           = 0.1;
  localparam int      AHB_WAIT_LIMIT = 40;
  localparam int      HOP_LIMIT      = 8;
  localparam int      BUFFER_LINES   = 512;
  localparam int      LINE_SYMBOLS   = 16;
  localparam int      WAIT_STATES    = 16;
  localparam real     TX_PERIOD      = 5.0 / 3.0;

  // Address map
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_HSTATUS     = 16'h0004;
  localparam logic [15:0] ADDR_CTRL        = 16'h0010;
  localparam logic [15:0] ADDR_STATUS      = 16'h0014;
  localparam logic [15:0] ADDR_IRQ_STATUS  = 16'h0018;
  localparam logic [15:0] ADDR_IRQ_ENABLE  = 16'h001C;
  localparam logic [15:0] ADDR_DROP_COUNT  = 16'h0020;
  localparam logic [15:0] ADDR_FILL_COUNT  = 16'h0024;
  localparam logic [15:0] ADDR_UNDER_COUNT = 16'h0028;
  localparam logic [15:0] ADDR_SF_CONFIG   = 16'h002C;
  localparam logic [15:0] ADDR_SF_COUNT    = 16'h0030;
  localparam logic [15:0] ADDR_DWELL_SEQ   = 16'h0034;
  localparam logic [15:0] ADDR_SHADOW      = 16'h1000;
  localparam logic [15:0] ADDR_ACTIVE      = 16'h1800;
  localparam logic [31:0] ID_VALUE         = 32'h5346524D;

  // Register bits
  localparam int CTRL_ENABLE    = 0;
  localparam int CTRL_SWAP      = 1;
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_PAGE    = 2;
  localparam int STATUS_ARMED   = 3;
  localparam int IRQ_DROP       = 0;
  localparam int IRQ_FILL       = 1;
  localparam int IRQ_RESTART    = 2;
  localparam int IRQ_UNDERRUN   = 3;
  localparam int IRQ_EARLY      = 4;
  localparam int IRQ_SWAP       = 5;

  // Strobe kinds
  localparam int STROBE_START  = 0;
  localparam int STROBE_IGNORE = 1;

  // A short frame of 32APSK takes 37 units, the shortest PL frame.
  localparam int SHORT_32APSK = 24;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk_core;
  logic              rst_core_n;
  logic [24*L-1:0]   sym_tdata;
  logic              sym_tvalid;
  logic              sym_tlast;
  logic              sym_tready;
  logic [31:0]       desc_data;
  logic              desc_valid;
  logic              desc_ready;
  logic              clk_tx;
  logic              rst_tx_n;
  logic [24*L-1:0]   tx_data;
  logic              tx_valid;
  logic              tx_dwell;
  logic [L-1:0]      tx_keep;
  logic              hop_strobe;
  logic              hclk;
  logic              ahb_hresetn;
  logic              ahb_hsel;
  logic [15:0]       ahb_haddr;
  logic [1:0]        ahb_htrans;
  logic              ahb_hwrite;
  logic [2:0]        ahb_hsize;
  logic [2:0]        ahb_hburst;
  logic [3:0]        ahb_hprot;
  logic [31:0]       ahb_hwdata;
  logic              ahb_hready;
  logic [31:0]       ahb_hrdata;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic              ahb_irq;
  logic              scan_clk;
  logic              scan_en;
  logic              test_mode;
  logic              test_at_speed;
  logic [7:0]        scan_in;
  logic [7:0]        scan_out;

  // One slave on the bus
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
  // Run state
  // ==========================================================================

  string       test_name;
  int          seed;
  int          failures = 0;
  bit          finished = 1'b0;
  realtime     deadline = 1.0e6;
  sfrm_checker chk;
  logic [15:0] sf_config = 16'h0000;

  longint core_cycles = 0;
  longint tx_cycles   = 0;
  longint hclk_cycles = 0;

  task automatic fail(string text);
    failures++;
    if (failures <= 60) begin
      $display("[%0.3f ns] ERROR %s: %s", $realtime, test_name, text);
    end
  endtask

  task automatic info(string text);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, text);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime core_period  = 1.0;
  realtime core_nominal = 1.0;
  bit      scan_clock_on = 1'b0;

  initial begin
    real period_value;
    period_value = 1.0;
    void'($value$plusargs("period_ns=%f", period_value));
    core_period  = period_value;
    core_nominal = period_value;
    clk_core = 1'b0;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // 600 MHz as three cycles in exactly 5 ns, so that clk_tx, clk_core and
  // hclk return to the same phases every 20 ns. The collision sweeps rely on
  // that to repeat one crossing at a chosen offset.
  initial begin
    clk_tx = 1'b0;
    #0.3;
    forever begin
      for (int step = 0; step < 3; step++) begin
        clk_tx = 1'b1;
        #0.833;
        clk_tx = 1'b0;
        #((step == 2) ? 0.833 : 0.834);
      end
    end
  end

  initial begin
    hclk = 1'b0;
    #0.7;
    forever begin
      hclk = 1'b1;
      #2.0;
      hclk = 1'b0;
      #2.0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5.0;
      scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
    end
  end

  // Cycle numbers change on the falling edge, so that they are stable at
  // every rising edge where they are read.
  always @(negedge clk_core) begin
    core_cycles++;
  end

  always @(negedge clk_tx) begin
    tx_cycles++;
  end

  always @(negedge hclk) begin
    hclk_cycles++;
  end

  // ==========================================================================
  // Plan pages as the host knows them
  // ==========================================================================

  plan_page_t plan_mem [2];
  int         active_page = 0;

  function automatic plan_page_t empty_page();
    plan_page_t page;
    for (int index = 0; index < 256; index++) begin
      page[index] = '0;
    end
    return page;
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  int     ahb_worst_waits  = 0;
  longint core_reset_edges = 0;
  int     irq_writes_open  = 0;

  // Called just after a rising hclk edge, with the address phase to be driven.
  task automatic ahb_transfer_now(input bit write, input logic [15:0] address, input logic [2:0] size,
                                  input logic [31:0] data, output logic [31:0] read_data, output bit error_seen,
                                  output int waits, output bit aborted);
    bit first_error;
    read_data   = '0;
    error_seen  = 1'b0;
    first_error = 1'b0;
    waits       = 0;
    aborted     = 1'b0;
    ahb_hsel    = 1'b1;
    ahb_haddr   = address;
    ahb_htrans  = 2'b10;
    ahb_hwrite  = write;
    ahb_hsize   = size;
    ahb_hburst  = 3'b000;
    ahb_hprot   = 4'b0011;

    // Address phase
    forever begin
      @(posedge hclk);
      if (!ahb_hresetn) begin
        aborted = 1'b1;
        break;
      end
      if (ahb_hready) begin
        break;
      end
    end
    #SKEW;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : 32'h0;
    if (aborted) begin
      ahb_hwdata = '0;
      return;
    end

    // Data phase
    forever begin
      @(posedge hclk);
      if (!ahb_hresetn) begin
        aborted = 1'b1;
        break;
      end
      if (ahb_hreadyout) begin
        break;
      end
      if (ahb_hresp) begin
        first_error = 1'b1;
      end
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB %s of 0x%04h stalls the bus for over %0d wait states", write ? "write" : "read",
                       address, AHB_WAIT_LIMIT));
        aborted = 1'b1;
        break;
      end
    end
    if (!aborted) begin
      read_data  = ahb_hrdata;
      error_seen = ahb_hresp;
      if (error_seen && !first_error) begin
        fail($sformatf("ERROR response to 0x%04h without its first cycle", address));
      end
      if (!error_seen && first_error) begin
        fail($sformatf("hresp high with hreadyout low, then OKAY, at 0x%04h", address));
      end
      if (waits > ahb_worst_waits) begin
        ahb_worst_waits = waits;
      end
    end
    #SKEW;
    ahb_hwdata = '0;
  endtask

  // Every transfer goes through one server process, so that the bus code is
  // compiled once rather than at each call.
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    bit          now;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  int           ahb_posted  = 0;
  int           ahb_started = 0;
  int           ahb_served  = 0;
  logic [31:0]  ahb_result_data;
  bit           ahb_result_error;
  int           ahb_result_waits;
  bit           ahb_result_aborted;
  event         ahb_posted_event;
  event         ahb_served_event;

  initial begin
    ahb_request_t request;
    logic [31:0]  read_data;
    bit           error_seen;
    int           waits;
    bit           aborted;
    realtime      issued;
    longint       resets_before;
    bit           irq_write;
    forever begin
      while (ahb_posted == ahb_started) begin
        @(ahb_posted_event);
      end
      request = ahb_requests.pop_front();
      ahb_started++;
      if (!request.now) begin
        @(posedge hclk);
        #SKEW;
      end
      issued        = $realtime;
      resets_before = core_reset_edges;
      irq_write     = request.write && (request.address == ADDR_IRQ_STATUS || request.address == ADDR_IRQ_ENABLE ||
                                        request.address == ADDR_CTRL);
      irq_writes_open += irq_write ? 1 : 0;
      ahb_transfer_now(request.write, request.address, request.size, request.data, read_data, error_seen, waits,
                       aborted);
      follow_irq_registers(request.write, request.address, request.data, read_data, error_seen, aborted, issued,
                           resets_before);
      irq_writes_open -= irq_write ? 1 : 0;
      ahb_result_data    = read_data;
      ahb_result_error   = error_seen;
      ahb_result_waits   = waits;
      ahb_result_aborted = aborted;
      ahb_served++;
      ->ahb_served_event;
    end
  end

  // now: the caller is just after a rising hclk edge and the address phase
  // starts at once.
  task automatic ahb_request(input bit write, input logic [15:0] address, input logic [2:0] size,
                             input logic [31:0] data, input bit now, output logic [31:0] read_data,
                             output bit error_seen, output int waits, output bit aborted);
    ahb_request_t request;
    int           ticket;
    request.write   = write;
    request.address = address;
    request.size    = size;
    request.data    = data;
    request.now     = now;
    ahb_requests.push_back(request);
    ahb_posted++;
    ticket = ahb_posted;
    ->ahb_posted_event;
    while (ahb_served < ticket) begin
      @(ahb_served_event);
    end
    read_data  = ahb_result_data;
    error_seen = ahb_result_error;
    waits      = ahb_result_waits;
    aborted    = ahb_result_aborted;
  endtask

  // --------------------------------------------------------------------------
  // Interrupt registers against the model
  // --------------------------------------------------------------------------
  // Every answered access to IRQ_STATUS and IRQ_ENABLE goes to the model. A
  // write raced by a core or AHB reset may or may not have landed, and a
  // read raced by a core reset is not judged. An ERROR otherwise changes
  // nothing.

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges++;
      chk.irq_core_reset($realtime);
    end
  end

  task automatic follow_irq_registers(bit write, logic [15:0] address, logic [31:0] data, logic [31:0] read_data,
                                      bit error_seen, bit aborted, realtime issued, longint resets_before);
    bit status;
    bit raced;
    if (address != ADDR_IRQ_STATUS && address != ADDR_IRQ_ENABLE) begin
      return;
    end
    status = (address == ADDR_IRQ_STATUS);
    raced  = aborted || core_reset_edges != resets_before || !rst_core_n;
    if (write && raced) begin
      chk.irq_write_unknown(status, data, $realtime);
    end else if (write && !error_seen && status) begin
      chk.irq_status_written(data, issued, $realtime);
    end else if (write && !error_seen) begin
      chk.irq_enable_written(data, $realtime);
    end else if (!write && !raced && !error_seen && status) begin
      chk.irq_status_read(read_data, issued);
    end else if (!write && !raced && !error_seen) begin
      chk.irq_enable_read(read_data);
    end
  endtask

  // ahb_irq follows the registers within 4 hclk cycles of the core, or
  // within a few more with the core slowed, and is low through either reset.
  // The model learns of a write at its OKAY, after the core has taken it, so
  // the line is not judged while a write that can move it is under way.
  realtime irq_line_quiet_until = 0.0;
  int      irq_line_checks      = 0;
  int      irq_rises            = 0;
  bit      irq_before           = 1'b0;

  always @(posedge hclk) begin
    int expected;
    if (!rst_core_n || !ahb_hresetn || irq_writes_open != 0) begin
      irq_line_quiet_until = $realtime + 100.0;
    end
    expected = chk.irq_line();
    if (expected >= 0 && $realtime > irq_line_quiet_until && $realtime > chk.irq_changed_at + 100.0) begin
      irq_line_checks++;
      if (ahb_irq !== 1'(expected)) begin
        fail($sformatf("ahb_irq is %b, the model gives %0d (IRQ_ENABLE 0x%02h, SWAP_DONE %0d)", ahb_irq, expected,
                       chk.irq_enable, chk.swap_done));
        irq_line_quiet_until = $realtime + 1000.0;
      end
    end
    if (ahb_hresetn && rst_core_n) begin
      irq_rises += (ahb_irq === 1'b1 && !irq_before) ? 1 : 0;
      irq_before = (ahb_irq === 1'b1);
    end
  end

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] data, output logic [31:0] read_data, output bit error_seen,
                              output int waits);
    bit aborted;
    ahb_request(write, address, size, data, 1'b0, read_data, error_seen, waits, aborted);
    if (aborted && ahb_hresetn) begin
      error_seen = 1'b1;
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit          error_seen;
    int          waits;
    ahb_transfer(1'b1, address, 3'b010, value, unused, error_seen, waits);
    if (error_seen) begin
      fail($sformatf("write of 0x%08h to 0x%04h got ERROR", value, address));
    end
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    bit error_seen;
    int waits;
    ahb_transfer(1'b0, address, 3'b010, 32'h0, value, error_seen, waits);
    if (error_seen) begin
      fail($sformatf("read of 0x%04h got ERROR", address));
    end
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] mask, logic [31:0] wanted, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (wanted & mask)) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value, wanted,
                     mask));
    end
  endtask

  task automatic expect_error(bit write, logic [15:0] address, logic [2:0] size, string what);
    expect_error_within(write, address, size, AHB_WAIT_LIMIT, what);
  endtask

  // The first cycle of an ERROR response has hreadyout low, so an answer
  // without wait states counts one here.
  task automatic expect_error_within(bit write, logic [15:0] address, logic [2:0] size, int wait_states, string what);
    logic [31:0] value;
    bit          error_seen;
    int          waits;
    ahb_transfer(write, address, size, 32'hA5A5_5A5A, value, error_seen, waits);
    if (!error_seen) begin
      fail($sformatf("%s: %s of 0x%04h (size %0d) got OKAY, expected ERROR", what, write ? "write" : "read",
                     address, size));
    end else if (waits > wait_states + 1) begin
      fail($sformatf("%s: ERROR after %0d wait states, at most %0d expected", what, waits - 1, wait_states));
    end
  endtask

  // IDLE and BUSY get a zero-wait OKAY.
  task automatic check_idle_transfer(logic [1:0] kind);
    @(posedge hclk);
    #SKEW;
    ahb_hsel   = 1'b1;
    ahb_haddr  = ADDR_IRQ_ENABLE;
    ahb_htrans = kind;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'b010;
    @(posedge hclk);
    #SKEW;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0000_001B;
    @(posedge hclk);
    if (!ahb_hreadyout || ahb_hresp) begin
      fail($sformatf("htrans %b: hreadyout %b, hresp %b, expected a zero-wait OKAY", kind, ahb_hreadyout, ahb_hresp));
    end
    #SKEW;
    ahb_hwdata = '0;
  endtask

  // --------------------------------------------------------------------------
  // Plan access
  // --------------------------------------------------------------------------

  // Byte, halfword or word write into the shadow window; value right-aligned.
  task automatic plan_store(logic [10:0] offset, logic [2:0] size, logic [31:0] value);
    logic [31:0] bus;
    logic [31:0] unused;
    bit          error_seen;
    int          waits;
    int          bytes;
    int          page;
    bus   = value << (8 * offset[1:0]);
    bytes = 1 << size;
    ahb_transfer(1'b1, ADDR_SHADOW + {5'b0, offset}, size, bus, unused, error_seen, waits);
    if (error_seen) begin
      fail($sformatf("plan write to shadow offset 0x%03h got ERROR", offset));
      return;
    end
    page = 1 - active_page;
    for (int index = 0; index < bytes; index++) begin
      plan_mem[page][offset / 8][8 * ((offset % 8) + index) +: 8] = value[8 * index +: 8];
    end
  endtask

  task automatic plan_write_entry(int entry, logic [63:0] value);
    plan_store(11'(8 * entry), 3'b010, value[31:0]);
    plan_store(11'(8 * entry + 4), 3'b010, value[63:32]);
  endtask

  task automatic plan_write_page(plan_page_t page, int entries);
    for (int entry = 0; entry < entries; entry++) begin
      plan_write_entry(entry, page[entry]);
    end
  endtask

  // Reads entries back through a window and compares with the host's copy.
  task automatic plan_check(bit shadow, int first, int count, string what);
    logic [31:0] value;
    logic [63:0] wanted;
    int          page;
    page = shadow ? 1 - active_page : active_page;
    for (int entry = first; entry < first + count; entry++) begin
      wanted = plan_mem[page][entry];
      reg_read((shadow ? ADDR_SHADOW : ADDR_ACTIVE) + 16'(8 * entry), value);
      if (value != wanted[31:0]) begin
        fail($sformatf("%s: %s entry %0d low word 0x%08h, expected 0x%08h", what, shadow ? "shadow" : "active",
                       entry, value, wanted[31:0]));
      end
      reg_read((shadow ? ADDR_SHADOW : ADDR_ACTIVE) + 16'(8 * entry + 4), value);
      if (value != wanted[63:32]) begin
        fail($sformatf("%s: %s entry %0d high word 0x%08h, expected 0x%08h", what, shadow ? "shadow" : "active",
                       entry, value, wanted[63:32]));
      end
    end
  endtask

  // ==========================================================================
  // West port
  // ==========================================================================

  typedef struct {
    logic [31:0] descriptor;
    int          beats;
    int          pause_beat;
    realtime     pause_ns;
  } west_frame_t;

  west_frame_t descriptor_jobs [$];
  west_frame_t data_jobs [$];
  bit          west_flush         = 1'b0;
  bit          west_data_hold     = 1'b0;
  int          descriptors_taken  = 0;
  bit          west_monitor_on    = 1'b0;
  int          west_pause_percent = 0;
  int          west_pause_cycles  = 8;
  int          desc_gap_percent   = 0;
  int          frames_generated   = 0;
  realtime     pause_started      = 0.0;
  realtime     pause_ended        = 0.0;

  // First-burst measurement
  bit          measure_armed  = 1'b0;
  bit          measuring      = 1'b0;
  bit          measure_done   = 1'b0;
  longint      measure_first  = 0;
  longint      measure_last   = 0;
  longint      measure_beats  = 0;
  longint      measure_cycles = 0;

  function automatic logic [24*L-1:0] random_beat();
    logic [24*L-1:0] data;
    logic [23:0]     value;
    for (int lane = 0; lane < L; lane++) begin
      do begin
        value = 24'($urandom());
        case ($urandom_range(0, 15))
          0:       value[11:0] = 12'h800;
          1:       value[23:12] = 12'h800;
          2:       value[11:0] = 12'h7FF;
          default: ;
        endcase
      end while (value == '0);
      data[24 * lane +: 24] = value;
    end
    return data;
  endfunction

  // The pause, if any, follows the beat that carries input symbol
  // pause_symbol - 1.
  task automatic queue_frame(logic [31:0] descriptor, int symbols, int pause_symbol, realtime pause_ns);
    west_frame_t job;
    job.descriptor = descriptor;
    job.beats      = (symbols + L - 1) / L;
    if (job.beats < 1) begin
      job.beats = 1;
    end
    job.pause_beat = (pause_symbol < 0) ? -1 : (pause_symbol + L - 1) / L;
    job.pause_ns   = pause_ns;
    descriptor_jobs.push_back(job);
    data_jobs.push_back(job);
    frames_generated++;
  endtask

  function automatic int frame_symbols(logic [31:0] descriptor);
    return UNIT_SYMBOLS * payload_slots(descriptor[4:0], descriptor[5]);
  endfunction

  task automatic flush_west();
    west_flush = 1'b1;
    descriptor_jobs.delete();
    data_jobs.delete();
    repeat (3) @(posedge clk_core);
    descriptor_jobs.delete();
    data_jobs.delete();
  endtask

  // Descriptors
  initial begin
    west_frame_t job;
    desc_valid = 1'b0;
    desc_data  = '0;
    forever begin
      @(posedge clk_core);
      if (west_flush || descriptor_jobs.size() == 0) begin
        continue;
      end
      if (desc_gap_percent > 0 && $urandom_range(0, 99) < desc_gap_percent) begin
        repeat ($urandom_range(1, 20)) @(posedge clk_core);
      end
      if (west_flush || descriptor_jobs.size() == 0) begin
        continue;
      end
      job = descriptor_jobs.pop_front();
      #SKEW;
      desc_valid = 1'b1;
      desc_data  = job.descriptor;
      forever begin
        @(posedge clk_core);
        if (desc_ready || west_flush) begin
          break;
        end
      end
      #SKEW;
      desc_valid = 1'b0;
      desc_data  = '0;
    end
  end

  // Frame data
  initial begin
    west_frame_t job;
    bit          busy;
    int          beat;
    int          pause;
    sym_tvalid = 1'b0;
    sym_tlast  = 1'b0;
    sym_tdata  = '0;
    busy       = 1'b0;
    beat       = 0;
    @(posedge clk_core);
    forever begin
      if (west_flush) begin
        busy = 1'b0;
      end
      if (!busy && !west_flush && !west_data_hold && data_jobs.size() > 0) begin
        job  = data_jobs.pop_front();
        busy = 1'b1;
        beat = 0;
      end
      if (!busy) begin
        #SKEW;
        sym_tvalid = 1'b0;
        sym_tlast  = 1'b0;
        sym_tdata  = '0;
        @(posedge clk_core);
        continue;
      end

      // Random pause before a beat
      if (!measuring && !measure_armed && west_pause_percent > 0 && $urandom_range(0, 99) < west_pause_percent) begin
        pause = $urandom_range(1, west_pause_cycles);
        #SKEW;
        sym_tvalid = 1'b0;
        sym_tlast  = 1'b0;
        repeat (pause) @(posedge clk_core);
      end

      #SKEW;
      sym_tvalid = 1'b1;
      sym_tdata  = random_beat();
      sym_tlast  = (beat == job.beats - 1);
      forever begin
        @(posedge clk_core);
        if (sym_tready || west_flush) begin
          break;
        end
      end
      if (west_flush) begin
        continue;
      end
      beat++;

      // Planned pause
      if (beat == job.pause_beat) begin
        #SKEW;
        sym_tvalid    = 1'b0;
        sym_tlast     = 1'b0;
        pause_started = $realtime;
        #(job.pause_ns - SKEW);
        pause_ended = $realtime;
        @(posedge clk_core);
      end
      if (beat == job.beats) begin
        busy = 1'b0;
      end
    end
  end

  // Transfers at the west port
  longint beats_accepted = 0;

  always @(posedge clk_core) begin
    if (sym_tvalid && sym_tready) begin
      beats_accepted++;
    end
    if (west_monitor_on) begin
      if (sym_tvalid && sym_tready) begin
        chk.input_beat(sym_tdata, sym_tlast, $realtime);
      end
      if (desc_valid && desc_ready) begin
        chk.input_descriptor(desc_data, $realtime);
        descriptors_taken++;
      end
    end
    if (measuring) begin
      if (sym_tvalid && sym_tready) begin
        measure_beats++;
        measure_last = core_cycles;
      end else begin
        measure_cycles = sym_tvalid ? core_cycles - measure_first : measure_last - measure_first + 1;
        measuring      = 1'b0;
        measure_done   = 1'b1;
      end
    end else if (measure_armed && sym_tvalid && sym_tready) begin
      measure_armed = 1'b0;
      measuring     = 1'b1;
      measure_first = core_cycles;
      measure_last  = core_cycles;
      measure_beats = 1;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer lines met by input beats
  // --------------------------------------------------------------------------
  // Frames fill the buffer in order from line 0 after a core reset, each from
  // a new line, and a frame takes ceil(P / 16) lines. After a frame whose
  // input ends early the next start line is no longer known here.

  int     line_payloads [$];
  int     line_next          = 0;
  bit     line_known         = 1'b1;
  int     line_start         = 0;
  int     line_taken         = 0;
  int     line_payload       = -1;
  longint line_inner_hits [L];
  longint line_closing_hits [2];

  task automatic line_tracker_reset();
    line_payloads.delete();
    line_next         = 0;
    line_known        = 1'b1;
    line_payload      = -1;
  endtask

  task automatic line_tracker_beat(bit last);
    bit inner;
    int symbol;
    if (line_payload < 0) begin
      line_payload = (line_payloads.size() > 0) ? line_payloads.pop_front() : 0;
      line_start   = line_next;
      line_taken   = 0;
    end

    // A line that starts in lane 1 or later ends in the same beat.
    inner = 1'b0;
    for (int lane = 1; lane < L; lane++) begin
      symbol = line_taken + lane;
      if (symbol < line_payload && symbol % LINE_SYMBOLS == 0) begin
        line_inner_hits[lane]++;
        inner = 1'b1;
      end
    end
    if (inner && line_known && line_taken < line_payload && line_taken + L >= line_payload &&
        line_payload % LINE_SYMBOLS != 0) begin
      line_closing_hits[(line_start + (line_payload - 1) / LINE_SYMBOLS) % 2]++;
    end
    line_taken += L;

    if (last) begin
      if (line_taken < line_payload) begin
        line_known = 1'b0;
      end
      line_next    = (line_start + (line_payload + LINE_SYMBOLS - 1) / LINE_SYMBOLS) % BUFFER_LINES;
      line_payload = -1;
    end
  endtask

  always @(posedge clk_core) begin
    if (west_monitor_on) begin
      if (desc_valid && desc_ready) begin
        line_payloads.push_back(frame_symbols(desc_data));
      end
      if (sym_tvalid && sym_tready) begin
        line_tracker_beat(sym_tlast);
      end
    end
  end

  // Every lane at which a line boundary falls inside a beat, and a frame end
  // that completes a line and a partial last line in one beat, in each group.
  task automatic check_line_cover(string what);
    if (LINE_SYMBOLS % L == 0) begin
      return;
    end
    for (int lane = 1; lane < L; lane++) begin
      if (line_inner_hits[lane] == 0) begin
        fail($sformatf("%s: no input beat had a line boundary before lane %0d", what, lane));
      end
    end
    for (int group = 0; group < 2; group++) begin
      if (line_closing_hits[group] == 0) begin
        fail($sformatf("%s: no frame ended with two line writes in one beat in group %0d", what, group));
      end
    end
    info($sformatf("line boundaries inside a beat by lane %p, closing double writes by group %p", line_inner_hits,
                   line_closing_hits));
  endtask

  // ==========================================================================
  // Traffic generator
  // ==========================================================================

  plan_page_t traffic_page;
  plan_page_t traffic_next_page;
  longint     traffic_swap_dwell = -1;
  longint     traffic_dwell      = 0;
  int         traffic_entry      = 0;
  longint     traffic_unit       = 0;
  bit         traffic_on         = 1'b0;
  longint     traffic_stop_dwell = 1 << 30;
  int         traffic_ahead      = 600;
  int         traffic_gap_percent = 10;
  bit         traffic_normals    = 1'b0;
  bit         traffic_odd_input  = 1'b0;
  int         traffic_long_slack = 60;

  task automatic traffic_restart(plan_page_t page);
    traffic_page       = page;
    traffic_swap_dwell = -1;
    traffic_dwell      = 0;
    traffic_entry      = 0;
    traffic_unit       = 0;
  endtask

  // One frame that fits in room units, or a zero descriptor.
  function automatic logic [31:0] pick_frame(longint room, logic [7:0] beam, logic [7:0] seq);
    int          choices [$];
    int          slots;
    int          kind;
    logic [4:0]  modcod;
    logic        short_frame;
    for (int candidate = 0; candidate < 8; candidate++) begin
      short_frame = (candidate < 4);
      modcod      = (candidate % 4 == 0) ? 5'd1 : (candidate % 4 == 1) ? 5'd12 : (candidate % 4 == 2) ? 5'd18 : 5'd24;
      slots       = payload_slots(modcod, short_frame);
      if (!short_frame && (!traffic_normals || 1 + slots + traffic_long_slack > room)) begin
        continue;
      end
      if (1 + slots <= room) begin
        choices.push_back(candidate);
      end
    end
    if (choices.size() == 0) begin
      return '0;
    end
    kind        = choices[$urandom_range(0, choices.size() - 1)];
    short_frame = (kind < 4);
    case (kind % 4)
      0:       modcod = 5'($urandom_range(1, 11));
      1:       modcod = 5'($urandom_range(12, 17));
      2:       modcod = 5'($urandom_range(18, 23));
      default: modcod = 5'($urandom_range(24, 28));
    endcase
    return make_descriptor(modcod, short_frame, 1'($urandom_range(0, 1)), beam, seq);
  endfunction

  task automatic traffic_plan_dwell();
    logic [63:0] value;
    logic [31:0] descriptor;
    logic [7:0]  beam;
    longint      position;
    longint      finish;
    longint      room;
    longint      sf_position;
    int          symbols;
    int          roll;
    if (traffic_swap_dwell >= 0 && traffic_dwell >= traffic_swap_dwell && traffic_entry == 0) begin
      traffic_page       = traffic_next_page;
      traffic_swap_dwell = -1;
    end
    value    = traffic_page[traffic_entry];
    beam     = value[7:0];
    position = traffic_unit;
    finish   = traffic_unit + entry_units(value);
    while (position < finish) begin
      sf_position = position % SF_UNITS;
      if (sf_position < SF_HEADER_UNITS) begin
        position = position - sf_position + SF_HEADER_UNITS;
        continue;
      end
      room = position - sf_position + SF_UNITS - position;
      if (finish - position < room) begin
        room = finish - position;
      end
      if ($urandom_range(0, 99) < traffic_gap_percent) begin
        position++;
        continue;
      end
      descriptor = pick_frame(room, beam, 8'(traffic_dwell % 256));
      if (descriptor == '0) begin
        position += room;
        continue;
      end
      symbols = frame_symbols(descriptor);
      // Every fifth frame ends its input early, every seventh runs past P.
      if (traffic_odd_input) begin
        roll = frames_generated % 35;
        if (roll % 5 == 2) begin
          symbols = symbols - 90 * $urandom_range(1, 5) - $urandom_range(0, 3);
        end else if (roll % 7 == 3) begin
          symbols = symbols + $urandom_range(1, 12);
        end
      end
      queue_frame(descriptor, symbols, -1, 0.0);
      if (chk.verbose) begin
        info($sformatf("frame %0d for dwell %0d at unit %0d: modcod %0d, %s, %0d units, %0d symbols", frames_generated - 1,
                       traffic_dwell, position, descriptor[4:0], descriptor[5] ? "short" : "normal",
                       1 + payload_slots(descriptor[4:0], descriptor[5]), symbols));
      end
      position += 1 + payload_slots(descriptor[4:0], descriptor[5]);
    end
    traffic_unit  = finish;
    traffic_entry = next_entry(value, traffic_entry);
    traffic_dwell++;
  endtask

  initial begin
    forever begin
      @(posedge clk_tx);
      if (traffic_on && traffic_dwell < traffic_stop_dwell && traffic_unit < chk.unit + traffic_ahead) begin
        traffic_plan_dwell();
      end
    end
  end

  // ==========================================================================
  // East port
  // ==========================================================================

  bit     east_monitor_on    = 1'b0;
  bit     expect_quiet       = 1'b0;
  bit     strobe_auto        = 1'b0;
  int     strobe_gap_min     = 2;
  int     strobe_gap_max     = 12;
  int     strobe_width_max   = 3;
  bit     start_pending      = 1'b0;
  longint start_cycle        = 0;
  int     idle_cycles        = 0;
  bit     late_start_allowed = 1'b0;
  int     hop_worst          = -1;
  int     hop_count          = 0;
  int     late_starts        = 0;
  int     last_latency       = 0;
  int     slow_latency [$];
  int     strobes_ignored    = 0;

  // Called just after a rising clk_tx edge.
  task automatic send_strobe(int kind, int width);
    #SKEW;
    hop_strobe = 1'b1;
    if (kind == STROBE_START) begin
      start_pending = 1'b1;
      start_cycle   = tx_cycles + 1;
    end else begin
      strobes_ignored++;
    end
    repeat (width) @(posedge clk_tx);
    #SKEW;
    hop_strobe = 1'b0;
  endtask

  initial begin
    int gap;
    hop_strobe = 1'b0;
    gap = 4;
    forever begin
      @(posedge clk_tx);
      if (strobe_auto && !start_pending && !chk.in_dwell && idle_cycles >= gap) begin
        send_strobe(STROBE_START, $urandom_range(1, strobe_width_max));
        gap = $urandom_range(strobe_gap_min, strobe_gap_max);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cover at the east port
  // --------------------------------------------------------------------------
  // A packer beat takes from the prefetch FIFO the payload symbols that it
  // carries, so the payload symbols of each beat give the size of a pop and
  // the frame's payload index gives its position. The FIFO holds L lines and
  // starts each frame at position 0.

  localparam int FIFO_SYMBOLS = LINE_SYMBOLS * L;

  longint      pop_hits [L+1][FIFO_SYMBOLS];
  bit          pilot_lanes [L];
  int          keep_patterns [logic [L-1:0]];
  longint      dwell_beat_counts [$];
  longint      dwell_cycle_counts [$];
  sfrm_frame   cover_frame;
  int          cover_index;
  longint      cover_dwells;

  function automatic void cover_pop(int first, int count);
    if (count >= 0 && count <= L) begin
      pop_hits[count][first % FIFO_SYMBOLS]++;
    end
  endfunction

  // Lane of the first symbol of each pilot block of a dwell
  function automatic void cover_pilots(longint first_unit, int units);
    longint symbols;
    symbols = 0;
    for (int unit = 0; unit < units; unit++) begin
      symbols += UNIT_SYMBOLS;
      if ((first_unit + unit) % BLOCK_UNITS == BLOCK_UNITS - 1) begin
        pilot_lanes[symbols % L] = 1'b1;
        symbols += PILOT_SYMBOLS;
      end
    end
  endfunction

  task automatic east_cover_before();
    cover_frame  = chk.sending_unknown ? null : chk.sending;
    cover_index  = chk.payload_index;
    cover_dwells = chk.dwells_done;
  endtask

  task automatic east_cover_after();
    sfrm_frame now_frame;
    if (!tx_valid) begin
      return;
    end
    keep_patterns[tx_keep] = 1;
    now_frame = chk.sending_unknown ? null : chk.sending;
    if (cover_frame != null && now_frame == cover_frame) begin
      cover_pop(cover_index, chk.payload_index - cover_index);
    end else if (cover_frame != null) begin
      cover_pop(cover_index, cover_frame.payload() - cover_index);
    end
    if (now_frame != null && now_frame != cover_frame) begin
      cover_pop(0, chk.payload_index);
    end
    if (chk.dwells_done != cover_dwells) begin
      dwell_beat_counts.push_back(chk.beats - chk.dwell_first_beat);
      dwell_cycle_counts.push_back(chk.cycle - chk.dwell_first_cycle + 1);
      cover_pilots(chk.dwell_end_unit - chk.units, chk.units);
    end
  endtask

  // Pops of every size, the full size at every position, and pilot blocks
  // and dwell ends at every lane.
  task automatic check_pop_cover(string what);
    int positions;
    for (int count = 0; count <= L; count++) begin
      positions = 0;
      for (int position = 0; position < FIFO_SYMBOLS; position++) begin
        positions += (pop_hits[count][position] != 0) ? 1 : 0;
      end
      info($sformatf("pops of %0d symbols at %0d of %0d positions", count, positions, FIFO_SYMBOLS));
      if (positions == 0 || (count == L && LINE_SYMBOLS % L != 0 && positions != FIFO_SYMBOLS)) begin
        fail($sformatf("%s: pops of %0d symbols at %0d FIFO positions", what, count, positions));
      end
    end
  endtask

  // Field lengths are multiples of 18 symbols, so only lanes that are
  // multiples of gcd(18, L) can be reached.
  task automatic check_lane_cover(string what, bit keeps);
    logic [L-1:0] pattern;
    int           step;
    step = 1;
    for (int divisor = 2; divisor <= L; divisor++) begin
      if (18 % divisor == 0 && L % divisor == 0) begin
        step = divisor;
      end
    end
    for (int lane = 0; lane < L; lane += step) begin
      if (!pilot_lanes[lane]) begin
        fail($sformatf("%s: no pilot block started in lane %0d", what, lane));
      end
    end
    for (int kept = step; kept <= L && keeps; kept += step) begin
      pattern = L'((1 << kept) - 1);
      if (!keep_patterns.exists(pattern)) begin
        fail($sformatf("%s: tx_keep %b never seen", what, pattern));
      end
    end
    if (keeps && keep_patterns.size() != L / step) begin
      fail($sformatf("%s: %0d tx_keep patterns seen", what, keep_patterns.size()));
    end
  endtask

  always @(posedge clk_tx) begin
    int latency;
    if (east_monitor_on) begin
      east_cover_before();
      chk.tx_cycle(tx_valid, tx_dwell, tx_keep, tx_data, tx_cycles, $realtime);
      east_cover_after();
      if (tx_valid && expect_quiet) begin
        fail("a beat left the east port while the output was not armed");
      end
      if (tx_valid && tx_dwell) begin
        if (!start_pending) begin
          fail("a dwell started without a hop strobe");
        end else begin
          latency = int'(tx_cycles - start_cycle);
          last_latency = latency;
          start_pending = 1'b0;
          // Where late starts are allowed the first beat need not be
          // ready, so those latencies stay out of the figure.
          if (late_start_allowed) begin
            slow_latency.push_back(latency);
            late_starts += (latency > HOP_LIMIT) ? 1 : 0;
          end else if (latency <= HOP_LIMIT) begin
            hop_count++;
            if (latency > hop_worst) begin
              hop_worst = latency;
            end
          end else begin
            hop_count++;
            hop_worst = latency;
            fail($sformatf("dwell %0d started %0d clk_tx cycles after its strobe", chk.dwell_count - 1, latency));
          end
        end
      end
      if (chk.in_dwell) begin
        idle_cycles = 0;
      end else begin
        idle_cycles++;
      end
    end
  end

  // Ports behind a reset: no transfer once the reset has passed its
  // synchronizer, and no output beat once a held core reset has reached the
  // output side (the 40 ns minimum covers every synchronizer).
  int      tx_reset_cycles   = 0;
  int      core_reset_cycles = 0;
  realtime core_reset_fell   = 0.0;

  always @(negedge rst_core_n) begin
    core_reset_fell = $realtime;
  end

  always @(posedge clk_tx) begin
    tx_reset_cycles = rst_tx_n ? 0 : tx_reset_cycles + 1;
    if (tx_valid && tx_reset_cycles > 6) begin
      fail($sformatf("tx_valid is high %0d clk_tx cycles into rst_tx_n", tx_reset_cycles));
    end
    if (tx_valid && !rst_core_n && $realtime - core_reset_fell > 40.0) begin
      fail("tx_valid is high 40 ns into rst_core_n");
    end
  end

  // Set by the runs while CTRL.ENABLE is known to be low
  bit west_closed_expected = 1'b0;

  always @(posedge clk_core) begin
    core_reset_cycles = rst_core_n ? 0 : core_reset_cycles + 1;
    if (west_closed_expected && (sym_tready || desc_ready)) begin
      fail($sformatf("sym_tready %b, desc_ready %b with CTRL.ENABLE low", sym_tready, desc_ready));
    end
    if ((sym_tready || desc_ready) && core_reset_cycles > 6) begin
      fail($sformatf("sym_tready %b, desc_ready %b, %0d cycles into rst_core_n", sym_tready, desc_ready,
                     core_reset_cycles));
    end
  end

  bit irq_seen = 1'b0;

  always @(posedge hclk) begin
    if (ahb_hresetn && ahb_irq) begin
      irq_seen = 1'b1;
    end
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_dwells(longint count, realtime limit, string what);
    realtime give_up_at;
    give_up_at = $realtime + limit;
    while (chk.dwells_done < count) begin
      if ($realtime > give_up_at) begin
        fail($sformatf("%s: %0d dwells done after %0.0f ns, %0d expected", what, chk.dwells_done, limit, count));
        finish_run();
      end
      #10.0;
    end
  endtask

  task automatic wait_dwell_started(longint count, realtime limit, string what);
    realtime give_up_at;
    give_up_at = $realtime + limit;
    while (chk.dwells_started < count || !chk.in_dwell) begin
      if ($realtime > give_up_at) begin
        fail($sformatf("%s: %0d dwells started after %0.0f ns, %0d expected", what, chk.dwells_started, limit,
                       count));
        finish_run();
      end
      #5.0;
    end
  endtask

  task automatic wait_core_out_of_reset(string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < 40; attempt++) begin
      reg_read(ADDR_HSTATUS, value);
      if (!value[0]) begin
        return;
      end
    end
    fail($sformatf("%s: HSTATUS still shows the core in reset", what));
  endtask

  task automatic wait_armed(bit armed, string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < 40; attempt++) begin
      reg_read(ADDR_STATUS, value);
      if (value[STATUS_ARMED] == armed) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS.ARMED did not become %0d", what, armed));
  endtask

  // Waits until the packer has stalled on a full output FIFO, so DWELL_SEQ is
  // steady, and returns it.
  task automatic steady_dwell_seq(output int seq_value);
    logic [31:0] first;
    logic [31:0] second;
    for (int attempt = 0; attempt < 20; attempt++) begin
      reg_read(ADDR_DWELL_SEQ, first);
      #200.0;
      reg_read(ADDR_DWELL_SEQ, second);
      if (first == second) begin
        seq_value = int'(first[7:0]);
        return;
      end
    end
    fail("DWELL_SEQ never settled with the strobes stopped");
    seq_value = int'(second[7:0]);
  endtask

  // ==========================================================================
  // Host sequences
  // ==========================================================================

  task automatic power_on_reset(realtime core_ns, realtime tx_ns, int ahb_cycles);
    rst_core_n  = 1'b0;
    rst_tx_n    = 1'b0;
    ahb_hresetn = 1'b0;
    fork
      begin
        #(core_ns);
        rst_core_n = 1'b1;
      end
      begin
        #(tx_ns);
        rst_tx_n = 1'b1;
      end
      begin
        repeat (ahb_cycles) @(posedge hclk);
        #SKEW;
        ahb_hresetn = 1'b1;
      end
    join
  endtask

  // Clears RESTART and checks that the interrupt follows.
  task automatic clear_irq(logic [31:0] bits);
    logic [31:0] status;
    logic [31:0] enable;
    reg_write(ADDR_IRQ_STATUS, bits);
    reg_read(ADDR_IRQ_STATUS, status);
    reg_read(ADDR_IRQ_ENABLE, enable);
    repeat (2) @(posedge hclk);
    if (ahb_irq != |(status & enable & 32'h3F)) begin
      fail($sformatf("ahb_irq is %b with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", ahb_irq, status, enable));
    end
  endtask

  task automatic check_irq_pin(string what);
    logic [31:0] status;
    logic [31:0] enable;
    reg_read(ADDR_IRQ_STATUS, status);
    reg_read(ADDR_IRQ_ENABLE, enable);
    repeat (2) @(posedge hclk);
    if (ahb_irq != |(status & enable & 32'h3F)) begin
      fail($sformatf("%s: ahb_irq is %b with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", what, ahb_irq, status, enable));
    end
  endtask

  // Swap while the packer is not running: at once, and SWAP_DONE is set
  // before the OKAY.
  task automatic swap_now();
    logic [31:0] status;
    logic [31:0] control;
    logic [31:0] irq_status;
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_RUNNING]) begin
      fail("swap_now called while the packer runs");
    end
    reg_write(ADDR_CTRL, 32'h2);
    chk.swap_at_once($realtime);
    reg_read(ADDR_IRQ_STATUS, irq_status);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_CTRL, control);
    if (status[STATUS_PENDING] || control[CTRL_SWAP]) begin
      fail($sformatf("a swap while not running is still pending (STATUS 0x%02h, CTRL 0x%02h)", status, control));
    end
    if (status[STATUS_PAGE] == active_page[0]) begin
      fail($sformatf("a swap while not running left ACTIVE_PAGE at %0d", status[STATUS_PAGE]));
    end
    if (!irq_status[IRQ_SWAP]) begin
      fail($sformatf("IRQ_STATUS 0x%02h after a swap while not running, SWAP_DONE expected", irq_status));
    end
    active_page = 1 - active_page;
  endtask

  // Programs a plan into the shadow page and makes it active before ENABLE.
  task automatic load_plan(plan_page_t page, int entries);
    plan_write_page(page, entries);
    swap_now();
    plan_check(1'b0, 0, entries, "plan after the swap");
  endtask

  // The first strobe waits until the input has filled the buffer or has all
  // gone in, so that the first dwells find their frames.
  task automatic start_strobes();
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(posedge clk_core);
      if (sym_tvalid && !sym_tready) begin
        break;
      end
      if (data_jobs.size() == 0 && descriptor_jobs.size() == 0 && !sym_tvalid && !desc_valid) begin
        break;
      end
    end
    #100.0;
    strobe_auto = 1'b1;
  endtask

  // The host sets ENABLE with the strobes stopped; the first strobe after it
  // releases dwell 0.
  task automatic enable_output(int resync);
    chk.start_epoch(plan_mem[active_page], sf_config, resync);
    expect_quiet  = 1'b0;
    start_pending = 1'b0;
    idle_cycles   = 0;
    west_closed_expected = 1'b0;
    reg_write(ADDR_CTRL, 32'h1);
    wait_armed(1'b1, "enable");
    reg_expect(ADDR_STATUS, 32'h9, 32'h9, "STATUS after ENABLE");
  endtask

  task automatic bring_up(plan_page_t page, int entries, logic [31:0] irq_enable);
    chk.set_sf_config(sf_config);
    wait_core_out_of_reset("bring-up");
    west_closed_expected = 1'b1;
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    load_plan(page, entries);
    reg_write(ADDR_SF_CONFIG, {16'h0, sf_config});
    reg_expect(ADDR_SF_CONFIG, 32'h0FFF, {16'h0, sf_config}, "SF_CONFIG");
    reg_write(ADDR_IRQ_ENABLE, irq_enable);
    clear_irq(32'h3F);
    west_monitor_on = 1'b1;
    east_monitor_on = 1'b1;
  endtask

  // Final register checks of a run without restarts.
  task automatic check_counters(int drops, int fills, bit underruns_allowed, string what);
    logic [31:0] value;
    reg_expect(ADDR_DROP_COUNT, 32'hFFFF, 32'(drops), {what, ": DROP_COUNT"});
    reg_expect(ADDR_FILL_COUNT, 32'hFFFF, 32'(fills), {what, ": FILL_COUNT"});
    if (!underruns_allowed) begin
      reg_expect(ADDR_UNDER_COUNT, 32'hFFFF, 32'h0, {what, ": UNDER_COUNT"});
    end
    reg_read(ADDR_SF_COUNT, value);
    if (value[15:0] != 16'(chk.superframes_started) && value[15:0] != 16'(chk.superframes_started + 1)) begin
      fail($sformatf("%s: SF_COUNT is %0d, the port showed %0d superframes", what, value[15:0],
                     chk.superframes_started));
    end
    reg_read(ADDR_DWELL_SEQ, value);
    if (chk.dwell_count > 0 && value[7:0] != 8'((chk.dwell_count - 1) % 256) && value[7:0] != 8'(chk.dwell_count % 256)) begin
      fail($sformatf("%s: DWELL_SEQ is %0d, the port is at dwell %0d", what, value[7:0], chk.dwell_count - 1));
    end
  endtask

  // ==========================================================================
  // Plans
  // ==========================================================================

  function automatic plan_page_t workload_plan();
    plan_page_t page;
    page    = empty_page();
    page[0] = make_entry(8'd10, 18'd1234, 16'd48, 1'b0);
    page[1] = make_entry(8'd11, 18'd77777, 16'd45, 1'b0);
    page[2] = make_entry(8'd12, 18'd262142, 16'd400, 1'b0);
    page[3] = make_entry(8'd13, 18'd0, 16'd4, 1'b0);
    page[4] = make_entry(8'd10, 18'd5, 16'd197, 1'b0);
    page[5] = make_entry(8'd14, 18'd131071, 16'd161, 1'b0);
    page[6] = make_entry(8'd15, 18'd200000, 16'd2, 1'b0);
    page[7] = make_entry(8'd16, 18'd3, 16'd323, 1'b1);
    return page;
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    plan_page_t page;
    page = workload_plan();
    deadline = 150000.0;
    power_on_reset(100.0, 100.0, 4);
    bring_up(page, 8, 32'h3F);
    traffic_restart(page);
    traffic_normals = 1'b1;
    traffic_gap_percent = 5;
    traffic_stop_dwell  = 10;
    traffic_on = 1'b1;
    while (frames_generated < 6) begin
      @(posedge clk_core);
    end

    // The first burst into the empty buffer is measured, and the strobes
    // start once it has filled the buffer.
    measure_armed = 1'b1;
    enable_output(0);
    for (int cycle = 0; cycle < 20000 && !measure_done; cycle++) begin
      @(posedge clk_core);
    end
    strobe_auto = 1'b1;
    wait_dwells(3, 20000.0, "workload start");
    west_pause_percent = 3;
    west_pause_cycles  = 12;
    desc_gap_percent   = 5;
    wait_dwells(12, 100000.0, "workload");
    strobe_auto = 1'b0;
    #500.0;

    if (!measure_done) begin
      fail("the first input burst was not measured");
    end
    if (chk.pending_frames() != 0) begin
      fail($sformatf("%0d frames are still queued at the end", chk.pending_frames()));
    end
    if (chk.frames_sent != frames_generated) begin
      fail($sformatf("%0d frames generated, %0d sent", frames_generated, chk.frames_sent));
    end
    if (chk.frames_dropped != 0 || chk.frames_filled != 0 || chk.underrun_cycles != 0) begin
      fail($sformatf("drops %0d, fills %0d, underrun cycles %0d in the workload", chk.frames_dropped,
                     chk.frames_filled, chk.underrun_cycles));
    end
    check_counters(0, 0, 1'b0, "workload");
    reg_expect(ADDR_IRQ_STATUS, 32'h3F, 32'h0, "workload IRQ_STATUS");
    check_irq_pin("workload");
    $display("FIGURE sym_beats_per_cycle %0.4f", (measure_cycles == 0) ? 0.0 : real'(measure_beats) / real'(measure_cycles));
    $display("FIGURE tx_beats_per_cycle %0.4f", chk.tx_beats_per_cycle());
    info($sformatf("first burst: %0d beats in %0d cycles; dwells: %0d beats in %0d cycles; %0d frames, %0d dummies",
                   measure_beats, measure_cycles, chk.dwell_beats, chk.dwell_cycles, chk.frames_sent, chk.dummies));
  endtask

  // ==========================================================================
  // Run: long frames back to back over a whole superframe
  // ==========================================================================

  task automatic run_longframes();
    plan_page_t  page;
    logic [15:0] new_config;
    longint      headers_before;
    page    = empty_page();
    page[0] = make_entry(8'd7, 18'd4242, 16'd6640, 1'b0);
    page[1] = make_entry(8'd8, 18'd99, 16'd100, 1'b1);
    deadline = 400000.0;
    power_on_reset(100.0, 100.0, 4);
    bring_up(page, 2, 32'h3F);
    for (int frame = 0; frame < 18; frame++) begin
      queue_frame(make_descriptor(5'($urandom_range(1, 11)), 1'b0, 1'b0, 8'd7, 8'd0), 32400, -1, 0.0);
    end
    queue_frame(make_descriptor(5'd25, 1'b1, 1'b0, 8'd8, 8'd1), 3240, -1, 0.0);
    queue_frame(make_descriptor(5'd27, 1'b1, 1'b1, 8'd8, 8'd1), 3240, -1, 0.0);
    enable_output(0);

    // The first strobe waits for a full buffer, so the first frame is eligible
    // at unit 8.
    for (int cycle = 0; cycle < 20000 && sym_tready; cycle++) begin
      @(posedge clk_core);
    end
    #100.0;
    strobe_auto = 1'b1;

    // A new SF_CONFIG written in the middle of the first superframe is used
    // from the second header on.
    while (chk.frames_sent < 6) begin
      #100.0;
    end
    new_config = {4'h0, ~sf_config[11:8], ~sf_config[7:0]};
    reg_write(ADDR_SF_CONFIG, {16'h0, new_config});
    reg_expect(ADDR_SF_CONFIG, 32'hFFFF_FFFF, {16'h0, new_config}, "SF_CONFIG written while running");
    chk.schedule_sf_config(new_config);
    headers_before = chk.sf_headers_done;

    // The W1C sweep runs inside the superframe-long dwell 0.
    sweep_clear_against_event("long frames");

    wait_dwells(2, 300000.0, "long frames");
    strobe_auto = 1'b0;
    #200.0;

    if (headers_before != 1 || chk.sf_config_waiting) begin
      fail($sformatf("the new SF_CONFIG was not checked on the second header (%0d headers before the write)",
                     headers_before));
    end
    if (chk.frames_sent != 20) begin
      fail($sformatf("%0d frames sent, 20 expected", chk.frames_sent));
    end
    if (chk.dummies_between_frames != 0) begin
      fail($sformatf("%0d dummy frames between back-to-back long frames", chk.dummies_between_frames));
    end
    // 6640 - 8 - 18 x 361 = 134 units in the first superframe, 100 - 8 - 2 x 37 = 18 in the second
    if (chk.dummies_per_dwell.size() < 2 || chk.dummies_per_dwell[0] != 134 || chk.dummies_per_dwell[1] != 18) begin
      fail($sformatf("dummy frames per dwell %p, 134 and 18 expected", chk.dummies_per_dwell));
    end
    if (chk.pilot_blocks != 415 + 6) begin
      fail($sformatf("%0d pilot blocks, 421 expected", chk.pilot_blocks));
    end
    if (chk.superframes_started != 2 || chk.sf_headers_done != 2) begin
      fail($sformatf("%0d superframes started, %0d headers, 2 expected", chk.superframes_started, chk.sf_headers_done));
    end
    check_counters(0, 0, 1'b0, "long frames");

    // Dwell 0 is one whole superframe.
    if (dwell_beat_counts.size() < 1 || dwell_beat_counts[0] != longint'((SF_SYMBOLS + L - 1) / L)) begin
      fail($sformatf("dwell 0 took %0d beats, one superframe is %0d", (dwell_beat_counts.size() > 0) ?
                     dwell_beat_counts[0] : 0, (SF_SYMBOLS + L - 1) / L));
    end
    // Lane counts that divide a line reach fewer pop sizes and pilot lanes.
    if (LINE_SYMBOLS % L != 0) begin
      check_pop_cover("long frames");
      check_lane_cover("long frames", 1'b0);
    end
  endtask

  // ==========================================================================
  // Run: drops, and a swap whose new page lacks the last dwell's beam
  // ==========================================================================

  task automatic run_drops();
    plan_page_t page;
    plan_page_t next_page;
    int         seq_value;
    int         sent_wanted [$];
    int         dropped_wanted [$];
    logic [31:0] value;
    page    = empty_page();
    page[0] = make_entry(8'd1, 18'd100, 16'd8, 1'b0);
    page[1] = make_entry(8'd2, 18'd200, 16'd36, 1'b0);
    page[2] = make_entry(8'd3, 18'd300, 16'd80, 1'b0);
    page[3] = make_entry(8'd4, 18'd400, 16'd60, 1'b0);
    page[4] = make_entry(8'd5, 18'd500, 16'd140, 1'b0);
    page[5] = make_entry(8'd6, 18'd600, 16'd80, 1'b0);
    page[6] = make_entry(8'd7, 18'd700, 16'd80, 1'b0);
    page[7] = make_entry(8'd8, 18'd800, 16'd80, 1'b1);
    next_page    = empty_page();
    next_page[0] = make_entry(8'd20, 18'd777, 16'd60, 1'b0);
    next_page[1] = make_entry(8'd21, 18'd888, 16'd40, 1'b1);
    deadline = 200000.0;
    power_on_reset(100.0, 100.0, 4);
    bring_up(page, 8, 32'h21);
    plan_write_page(next_page, 2);

    // Frame 0 misses dwell 1 by one unit.
    queue_frame(make_descriptor(SHORT_32APSK, 1'b1, 1'b0, 8'd2, 8'd1), 3240, -1, 0.0);
    // Frame 1 goes in dwell 2.
    queue_frame(make_descriptor(5'd25, 1'b1, 1'b0, 8'd3, 8'd2), 3240, -1, 0.0);
    // Frame 2 is longer than every dwell of beam 4.
    queue_frame(make_descriptor(5'd2, 1'b1, 1'b0, 8'd4, 8'd3), 8100, -1, 0.0);
    // Frame 3 names a beam that dwell 4 does not carry; frame 4 goes in dwell 4.
    queue_frame(make_descriptor(5'd26, 1'b1, 1'b0, 8'd9, 8'd4), 3240, -1, 0.0);
    queue_frame(make_descriptor(5'd27, 1'b1, 1'b1, 8'd5, 8'd4), 3240, -1, 0.0);
    // Frame 5 has an invalid MODCOD; frame 6 goes in dwell 5.
    queue_frame(make_descriptor(5'd29, 1'b1, 1'b0, 8'd6, 8'd5), 40, -1, 0.0);
    queue_frame(make_descriptor(5'd28, 1'b1, 1'b0, 8'd6, 8'd5), 3240, -1, 0.0);
    // Frames 7 and 8 are late for beam 2; frame 9 goes in dwell 6.
    queue_frame(make_descriptor(5'd24, 1'b1, 1'b0, 8'd2, 8'd1), 3240, -1, 0.0);
    queue_frame(make_descriptor(5'd24, 1'b1, 1'b0, 8'd2, 8'd1), 3240, -1, 0.0);
    queue_frame(make_descriptor(5'd24, 1'b1, 1'b1, 8'd7, 8'd6), 3240, -1, 0.0);
    // Frames 10 and 11 belong to the old page's last dwell, frame 12 to the new page.
    queue_frame(make_descriptor(5'd24, 1'b1, 1'b0, 8'd8, 8'd7), 3240, -1, 0.0);
    queue_frame(make_descriptor(5'd24, 1'b1, 1'b1, 8'd8, 8'd7), 3240, -1, 0.0);
    queue_frame(make_descriptor(5'd24, 1'b1, 1'b0, 8'd20, 8'd8), 3240, -1, 0.0);
    sent_wanted    = '{1, 4, 6, 9, 10, 11, 12};
    dropped_wanted = '{0, 2, 3, 5, 7, 8};

    enable_output(0);
    start_strobes();

    // Swap while the packer waits inside dwell 6
    wait_dwells(6, 40000.0, "drops");
    strobe_auto = 1'b0;
    steady_dwell_seq(seq_value);
    if (seq_value != 6) begin
      fail($sformatf("DWELL_SEQ is %0d with the port waiting for dwell 6", seq_value));
    end
    reg_write(ADDR_CTRL, 32'h3);
    reg_expect(ADDR_DWELL_SEQ, 32'hFF, 32'(seq_value), "DWELL_SEQ across the swap request");
    chk.schedule_swap(plan_mem[1 - active_page], chk.packer_dwell(seq_value) + 2, $realtime);
    reg_expect(ADDR_CTRL, 32'h3, 32'h3, "CTRL with a swap pending");
    reg_expect(ADDR_STATUS, 32'h7, {29'h0, active_page[0], 2'b11}, "STATUS with a swap pending");
    reg_expect(ADDR_IRQ_STATUS, 32'h3F, 32'h01, "IRQ_STATUS with a swap pending");
    expect_error(1'b1, ADDR_SHADOW + 16'h0010, 3'b010, "shadow write while a swap is pending");
    strobe_auto = 1'b1;

    wait_dwells(10, 40000.0, "drops after the swap");
    strobe_auto = 1'b0;
    #300.0;
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_PENDING] || value[STATUS_PAGE] == active_page[0]) begin
      fail($sformatf("STATUS 0x%02h after the swap", value));
    end else begin
      active_page = 1 - active_page;
    end
    plan_check(1'b0, 0, 2, "new active page");
    plan_check(1'b1, 0, 8, "old page now shadow");

    if (!same_numbers(chk.sent_numbers, sent_wanted)) begin
      fail($sformatf("frames sent %p, expected %p", chk.sent_numbers, sent_wanted));
    end
    if (!same_numbers(chk.dropped_numbers, dropped_wanted)) begin
      fail($sformatf("frames dropped %p, expected %p", chk.dropped_numbers, dropped_wanted));
    end
    if (chk.swaps_taken != 1) begin
      fail("the swap did not reach the east port at dwell 8");
    end
    if (!irq_seen || !ahb_irq) begin
      fail($sformatf("ahb_irq after the drops: seen %b, now %b", irq_seen, ahb_irq));
    end
    reg_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h21, "IRQ_STATUS after the drops and the swap");
    check_counters(6, 0, 1'b0, "drops");
    clear_irq(32'h01);
    if (!ahb_irq) begin
      fail("ahb_irq falls with DROP cleared and SWAP_DONE still set and enabled");
    end
    clear_irq(32'h20);
    if (ahb_irq) begin
      fail("ahb_irq stays high after DROP and SWAP_DONE are cleared");
    end

    // Drops against new descriptors, with DROP_COUNT read meanwhile
    sweep_drop_against_descriptor("drops");
  endtask

  // ==========================================================================
  // Run: plan access, register errors and swaps
  // ==========================================================================

  task automatic check_byte_access();
    logic [31:0] value;
    logic [63:0] wanted;
    int          entry;
    entry = 200;

    // Words, then bytes over them, then halfwords
    plan_store(11'(8 * entry), 3'b010, 32'h8765_4321);
    plan_store(11'(8 * entry + 4), 3'b010, 32'hFEDC_BA98);
    plan_store(11'(8 * entry + 1), 3'b000, 32'h0000_00A1);
    plan_store(11'(8 * entry + 6), 3'b000, 32'h0000_00B6);
    plan_store(11'(8 * entry + 2), 3'b001, 32'h0000_C3C2);
    plan_store(11'(8 * entry + 4), 3'b001, 32'h0000_D5D4);
    plan_store(11'(8 * entry + 7), 3'b000, 32'h0000_00E7);
    plan_check(1'b1, entry, 1, "bytes and halfwords");
    wanted = 64'hE7B6_D5D4_C3C2_A121;
    if (plan_mem[1 - active_page][entry] != wanted) begin
      fail($sformatf("host copy of entry %0d is %h, expected %h", entry, plan_mem[1 - active_page][entry], wanted));
    end

    // Every byte by itself, reserved bits included
    for (int index = 0; index < 8; index++) begin
      plan_store(11'(8 * (entry + 1) + index), 3'b000, 32'(8'h11 * (index + 1)));
    end
    plan_check(1'b1, entry + 1, 1, "single bytes");

    // Byte and halfword reads
    for (int index = 0; index < 8; index++) begin
      ahb_read_sized(ADDR_SHADOW + 16'(8 * entry + index), 3'b000, value);
      if (value[8 * (index % 4) +: 8] != wanted[8 * index +: 8]) begin
        fail($sformatf("byte read %0d of entry %0d is 0x%02h, expected 0x%02h", index, entry,
                       value[8 * (index % 4) +: 8], wanted[8 * index +: 8]));
      end
    end
    for (int index = 0; index < 8; index += 2) begin
      ahb_read_sized(ADDR_SHADOW + 16'(8 * entry + index), 3'b001, value);
      if (value[8 * (index % 4) +: 16] != wanted[8 * index +: 16]) begin
        fail($sformatf("halfword read %0d of entry %0d is 0x%04h, expected 0x%04h", index, entry,
                       value[8 * (index % 4) +: 16], wanted[8 * index +: 16]));
      end
    end
  endtask

  // Transfers wider than a word get ERROR from the hclk side in both windows
  // and leave the entry as it was.
  task automatic check_plan_size_errors();
    int entry;
    entry = 200;
    expect_error_within(1'b1, ADDR_SHADOW + 16'(8 * entry), 3'b011, 0, "doubleword write to the shadow page");
    expect_error_within(1'b0, ADDR_SHADOW + 16'(8 * entry), 3'b011, 0, "doubleword read of the shadow page");
    expect_error_within(1'b1, ADDR_ACTIVE + 16'(8 * entry), 3'b011, 0, "doubleword write to the active page");
    expect_error_within(1'b0, ADDR_ACTIVE + 16'(8 * entry), 3'b011, 0, "doubleword read of the active page");
    expect_error_within(1'b1, ADDR_SHADOW + 16'(8 * entry + 4), 3'b100, 0, "128-bit write to the shadow page");
    expect_error_within(1'b0, ADDR_ACTIVE + 16'(8 * entry + 4), 3'b111, 0, "1024-bit read of the active page");
    plan_check(1'b1, entry, 1, "entry after wide transfers");
  endtask

  task automatic ahb_read_sized(logic [15:0] address, logic [2:0] size, output logic [31:0] value);
    bit error_seen;
    int waits;
    ahb_transfer(1'b0, address, size, 32'h0, value, error_seen, waits);
    if (error_seen) begin
      fail($sformatf("read of 0x%04h, size %0d, got ERROR", address, size));
    end
  endtask

  task automatic check_register_errors();
    logic [31:0] value;
    bit          error_seen;
    int          waits;

    // hclk-side registers answer at once
    ahb_transfer(1'b0, ADDR_ID, 3'b010, 32'h0, value, error_seen, waits);
    if (error_seen || value != ID_VALUE || waits != 0) begin
      fail($sformatf("ID read: 0x%08h, error %b, %0d wait states", value, error_seen, waits));
    end
    ahb_transfer(1'b0, ADDR_HSTATUS, 3'b010, 32'h0, value, error_seen, waits);
    if (error_seen || value != 32'h0 || waits != 0) begin
      fail($sformatf("HSTATUS read: 0x%08h, error %b, %0d wait states", value, error_seen, waits));
    end

    // Unmapped
    expect_error(1'b0, 16'h0008, 3'b010, "unmapped");
    expect_error(1'b1, 16'h000C, 3'b010, "unmapped");
    expect_error(1'b0, 16'h0038, 3'b010, "unmapped");
    expect_error(1'b1, 16'h0100, 3'b010, "unmapped");
    expect_error(1'b0, 16'h0FFC, 3'b010, "unmapped");
    expect_error(1'b0, 16'h2000, 3'b010, "unmapped");
    expect_error(1'b1, 16'hFFFC, 3'b010, "unmapped");

    // Not a word
    expect_error(1'b0, ADDR_ID, 3'b000, "byte read of ID");
    expect_error(1'b0, ADDR_CTRL, 3'b000, "byte read of CTRL");
    expect_error(1'b1, ADDR_IRQ_ENABLE, 3'b001, "halfword write of IRQ_ENABLE");
    expect_error(1'b1, ADDR_SF_CONFIG + 16'h1, 3'b000, "byte write into SF_CONFIG");
    expect_error(1'b0, ADDR_STATUS, 3'b011, "doubleword read of STATUS");
    expect_error(1'b1, ADDR_IRQ_ENABLE, 3'b011, "doubleword write of IRQ_ENABLE");
    expect_error(1'b0, ADDR_HSTATUS, 3'b001, "halfword read of HSTATUS");

    // Read-only
    expect_error(1'b1, ADDR_ID, 3'b010, "write to ID");
    expect_error(1'b1, ADDR_HSTATUS, 3'b010, "write to HSTATUS");
    expect_error(1'b1, ADDR_STATUS, 3'b010, "write to STATUS");
    expect_error(1'b1, ADDR_DROP_COUNT, 3'b010, "write to DROP_COUNT");
    expect_error(1'b1, ADDR_FILL_COUNT, 3'b010, "write to FILL_COUNT");
    expect_error(1'b1, ADDR_UNDER_COUNT, 3'b010, "write to UNDER_COUNT");
    expect_error(1'b1, ADDR_SF_COUNT, 3'b010, "write to SF_COUNT");
    expect_error(1'b1, ADDR_DWELL_SEQ, 3'b010, "write to DWELL_SEQ");
    expect_error(1'b1, ADDR_ACTIVE, 3'b010, "write to the active page");
    expect_error(1'b1, ADDR_ACTIVE + 16'h07FD, 3'b000, "byte write to the active page");

    // The refused writes changed nothing
    reg_expect(ADDR_SF_CONFIG, 32'hFFFF_FFFF, 32'h0, "SF_CONFIG after refused writes");
    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h04, "IRQ_ENABLE after refused writes");

    // IDLE and BUSY
    check_idle_transfer(2'b00);
    check_idle_transfer(2'b01);
    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h04, "IRQ_ENABLE after IDLE and BUSY transfers");
  endtask

  task automatic run_swap();
    plan_page_t  first_page;
    plan_page_t  second_page;
    int          seq_value;
    logic [31:0] value;
    deadline = 250000.0;
    power_on_reset(100.0, 100.0, 4);
    chk.set_sf_config(sf_config);
    wait_core_out_of_reset("swap");

    // Reset values
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after reset");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
    reg_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h04, "IRQ_STATUS after reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h04, "IRQ_ENABLE after reset");
    reg_expect(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after reset");
    reg_expect(ADDR_FILL_COUNT, 32'hFFFF_FFFF, 32'h0, "FILL_COUNT after reset");
    reg_expect(ADDR_UNDER_COUNT, 32'hFFFF_FFFF, 32'h0, "UNDER_COUNT after reset");
    reg_expect(ADDR_SF_CONFIG, 32'hFFFF_FFFF, 32'h0, "SF_CONFIG after reset");
    reg_expect(ADDR_SF_COUNT, 32'hFFFF_FFFF, 32'h0, "SF_COUNT after reset");
    reg_expect(ADDR_DWELL_SEQ, 32'hFFFF_FFFF, 32'h0, "DWELL_SEQ after reset");
    repeat (4) @(posedge hclk);
    if (!ahb_irq) begin
      fail("ahb_irq is low after reset with RESTART set and enabled");
    end

    // IRQ_STATUS clears only the bits written as one, and IRQ_ENABLE holds
    // six bits.
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFB);
    reg_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h04, "IRQ_STATUS after writing ones to the clear bits");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE after writing all ones");
    reg_write(ADDR_IRQ_ENABLE, 32'h3B);
    repeat (4) @(posedge hclk);
    if (ahb_irq) begin
      fail("ahb_irq is high with RESTART set and masked");
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h04);
    repeat (4) @(posedge hclk);
    if (!ahb_irq) begin
      fail("ahb_irq is low with RESTART set and enabled");
    end
    reg_write(ADDR_IRQ_STATUS, 32'h04);
    reg_expect(ADDR_IRQ_STATUS, 32'h3F, 32'h00, "IRQ_STATUS after clearing RESTART");
    repeat (4) @(posedge hclk);
    if (ahb_irq) begin
      fail("ahb_irq is high with IRQ_STATUS clear");
    end
    reg_write(ADDR_SF_CONFIG, 32'h0000_0ABC);
    reg_expect(ADDR_SF_CONFIG, 32'h0FFF, 32'h0ABC, "SF_CONFIG written");
    reg_write(ADDR_SF_CONFIG, 32'h0);

    check_register_errors();
    check_byte_access();
    check_plan_size_errors();

    // First page
    first_page    = empty_page();
    first_page[0] = make_entry(8'd30, 18'd11, 16'd60, 1'b0);
    first_page[1] = make_entry(8'd31, 18'd12, 16'd12, 1'b0);
    first_page[2] = make_entry(8'd32, 18'd13, 16'd9, 1'b1);
    first_page[3] = 64'hFFFF_F800_0000_0000;
    second_page    = empty_page();
    second_page[0] = make_entry(8'd40, 18'd262000, 16'd47, 1'b0);
    second_page[1] = make_entry(8'd41, 18'd4000, 16'd45, 1'b1);
    second_page[2] = 64'hABCD_E800_0000_0000;
    load_plan(first_page, 4);
    plan_check(1'b0, 200, 2, "byte-written entries in the active page");
    plan_write_page(second_page, 3);
    reg_write(ADDR_SF_CONFIG, {16'h0, sf_config});
    reg_write(ADDR_IRQ_ENABLE, 32'h3F);
    clear_irq(32'h3F);
    west_monitor_on = 1'b1;
    east_monitor_on = 1'b1;
    queue_frame(make_descriptor(5'd24, 1'b1, 1'b1, 8'd30, 8'd0), 3240, -1, 0.0);
    queue_frame(make_descriptor(5'd28, 1'b1, 1'b0, 8'd40, 8'd6), 3240, -1, 0.0);
    enable_output(0);
    start_strobes();

    // Swap requested while the packer waits in dwell 3, the second round's
    // entry 0, so dwell 4 (entry 1) is fetched from the old page and dwell 6
    // is the new page's entry 0.
    wait_dwells(3, 20000.0, "swap");
    strobe_auto = 1'b0;
    steady_dwell_seq(seq_value);
    if (seq_value != 3) begin
      fail($sformatf("DWELL_SEQ is %0d with the port waiting for dwell 3", seq_value));
    end
    reg_write(ADDR_CTRL, 32'h3);
    chk.schedule_swap(plan_mem[1 - active_page], chk.packer_dwell(seq_value) + 2, $realtime);
    reg_expect(ADDR_STATUS, 32'h2, 32'h2, "STATUS.SWAP_PENDING");

    // A second request while the swap is pending adds nothing.
    reg_write(ADDR_CTRL, 32'h3);
    chk.swap_requested($realtime);
    reg_expect(ADDR_STATUS, 32'h6, {29'h0, active_page[0], 2'b10}, "STATUS after a second swap request");
    reg_expect(ADDR_IRQ_STATUS, 32'h20, 32'h0, "SWAP_DONE with the swap pending");
    expect_error_within(1'b1, ADDR_SHADOW + 16'h0008, 3'b010, WAIT_STATES,
                        "shadow word write while a swap is pending");
    expect_error_within(1'b1, ADDR_SHADOW + 16'h0011, 3'b000, WAIT_STATES,
                        "shadow byte write while a swap is pending");
    plan_check(1'b1, 0, 3, "shadow read while a swap is pending");
    expect_error(1'b1, ADDR_ACTIVE + 16'h0008, 3'b010, "active page write while a swap is pending");
    strobe_auto = 1'b1;

    // SWAP_DONE is cleared in dwell 6, long before the packer fetches entry 0
    // again for dwell 8, and stays clear: the two requests made one swap.
    wait_dwell_started(7, 40000.0, "swap taken");
    reg_expect(ADDR_IRQ_STATUS, 32'h20, 32'h20, "SWAP_DONE once the new page has reached the port");
    clear_irq(32'h20);
    wait_dwells(9, 40000.0, "swap taken");
    strobe_auto = 1'b0;
    #300.0;
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_PENDING] || value[STATUS_PAGE] == active_page[0]) begin
      fail($sformatf("STATUS 0x%02h after the swap", value));
    end else begin
      active_page = 1 - active_page;
    end
    reg_expect(ADDR_IRQ_STATUS, 32'h20, 32'h0, "SWAP_DONE a plan round after the swap");
    reg_expect(ADDR_CTRL, 32'h3, 32'h1, "CTRL after the swap");
    plan_check(1'b0, 0, 3, "active page after the swap");
    plan_check(1'b1, 0, 4, "shadow page after the swap");
    if (chk.swaps_taken != 1) begin
      fail("the new page's first dwell did not reach the port as dwell 6");
    end
    if (chk.frames_sent != 2) begin
      fail($sformatf("%0d frames sent, 2 expected", chk.frames_sent));
    end
    check_counters(0, 0, 1'b0, "swap");

    // Swap requests, then host accesses, against the dwell fetch. The swap
    // sweep finds the offset at which a request meets the fetch, and the
    // access sweep covers the cycles around it.
    plan_write_entry(0, make_entry(8'd33, 18'd3333, 16'(SHORT_UNITS), 1'b1));
    swap_while_waiting("swap");
    plan_write_entry(0, make_entry(8'd34, 18'd4444, 16'(LONG_UNITS), 1'b1));
    sweep_swap_against_fetch("swap");
    sweep_plan_against_fetch(fetch_meet_point - 24, fetch_meet_point + 2, "swap");
    search_count_against_drop("swap");
    sweep_swap_access("swap");
  endtask

  // ==========================================================================
  // Run: odd-length dwells
  // ==========================================================================

  task automatic run_oddlen();
    plan_page_t page;
    page    = empty_page();
    page[0] = make_entry(8'd50, 18'd17, 16'd45, 1'b0);
    page[1] = make_entry(8'd51, 18'd99999, 16'd47, 1'b0);
    page[2] = make_entry(8'd52, 18'd262141, 16'd5, 1'b0);
    page[3] = make_entry(8'd53, 18'd3, 16'd13, 1'b0);
    page[4] = make_entry(8'd54, 18'd65536, 16'd61, 1'b0);
    page[5] = make_entry(8'd55, 18'd1, 16'd3, 1'b0);
    page[6] = make_entry(8'd56, 18'd150000, 16'd101, 1'b0);
    page[7] = make_entry(8'd57, 18'd42, 16'd46, 1'b1);
    deadline = 150000.0;
    power_on_reset(100.0, 100.0, 4);
    bring_up(page, 8, 32'h3F);
    traffic_restart(page);
    traffic_odd_input   = 1'b1;
    traffic_gap_percent = 20;
    traffic_stop_dwell  = 30;
    traffic_on          = 1'b1;
    strobe_gap_min      = 1;
    strobe_gap_max      = 3;
    strobe_width_max    = 6;
    west_pause_percent  = 5;
    desc_gap_percent    = 10;
    enable_output(0);
    start_strobes();
    wait_dwells(32, 120000.0, "odd-length dwells");
    strobe_auto = 1'b0;
    #300.0;
    if (chk.partial_beats < 20) begin
      fail($sformatf("only %0d dwells ended inside a beat", chk.partial_beats));
    end
    if (chk.frames_short_input == 0) begin
      fail("no frame with short input reached the port");
    end
    if (chk.frames_sent != frames_generated || chk.frames_dropped != 0) begin
      fail($sformatf("%0d frames generated, %0d sent, %0d dropped", frames_generated, chk.frames_sent,
                     chk.frames_dropped));
    end
    check_counters(0, int'(chk.frames_short_input), 1'b0, "odd-length dwells");
    check_lane_cover("odd-length dwells", 1'b1);
  endtask

  // ==========================================================================
  // Run: a full descriptor queue, then frames and drops through every entry
  // ==========================================================================

  task automatic run_queue();
    plan_page_t  page;
    logic [31:0] value;
    logic [4:0]  invalid [4] = '{5'd0, 5'd29, 5'd30, 5'd31};
    page    = empty_page();
    page[0] = make_entry(8'd90, 18'd9000, 16'd5200, 1'b1);
    deadline = 400000.0;
    power_on_reset(100.0, 100.0, 4);
    bring_up(page, 1, 32'h3F);

    // 192 frames pass four times through the 48 entries. Frames with an
    // invalid MODCOD and very little input take the even entries in the
    // first and third passes and the odd entries in the second, and the
    // other 120 frames are sent. So every entry goes from a sent frame to a
    // dropped one and back, and holds a dropped frame while later frames are
    // written. Frames 68 and 129 are normal frames longer than the buffer,
    // each in an entry whose last frame was dropped. Each starts from a full
    // buffer, and a pause of 5,000 ns at input symbol 10,400 then runs it
    // dry.
    west_data_hold = 1'b1;
    for (int frame = 0; frame < 192; frame++) begin
      if ((frame % 2 == 0 && frame / 48 != 1 && frame / 48 != 3) || (frame % 2 == 1 && frame / 48 == 1)) begin
        queue_frame(make_descriptor(invalid[frame % 4], 1'b1, 1'b0, 8'd90, 8'd0), 4 * $urandom_range(1, 3), -1, 0.0);
      end else if (frame == 68 || frame == 129) begin
        queue_frame(make_descriptor(5'($urandom_range(24, 28)), 1'b0, 1'($urandom_range(0, 1)), 8'd90, 8'd0), 12960,
                    10400, 5000.0);
      end else begin
        queue_frame(make_descriptor(5'($urandom_range(24, 28)), 1'b1, 1'($urandom_range(0, 1)), 8'd90, 8'd0), 3240,
                    -1, 0.0);
      end
    end

    // Descriptors alone: the queue takes exactly 48.
    enable_output(0);
    repeat (400) @(posedge clk_core);
    if (descriptors_taken != 48 || desc_ready) begin
      fail($sformatf("the descriptor queue took %0d descriptors (desc_ready %b), 48 expected", descriptors_taken,
                     desc_ready));
    end

    // Frame 0 is dropped before any of its input has arrived, and its input
    // is discarded when it comes.
    strobe_auto = 1'b1;
    #2000.0;
    if (chk.frames_dropped != 1 || chk.frames_sent != 0) begin
      fail($sformatf("%0d frames dropped and %0d sent with the input held, 1 and 0 expected", chk.frames_dropped,
                     chk.frames_sent));
    end
    west_data_hold = 1'b0;
    poll_on = 1'b1;
    fork
      poll_counter(ADDR_DROP_COUNT, 72, "descriptor queue");
    join_none
    wait_dwells(1, 350000.0, "descriptor queue");
    poll_on = 1'b0;
    strobe_auto = 1'b0;
    #300.0;
    if (chk.frames_filled != 2) begin
      fail($sformatf("%0d frames ran dry in the descriptor queue run, 2 expected", chk.frames_filled));
    end
    if (chk.frames_sent != 120 || chk.frames_dropped != 72 || chk.pending_frames() != 0) begin
      fail($sformatf("%0d frames sent, %0d dropped, %0d queued; 120, 72 and 0 expected", chk.frames_sent,
                     chk.frames_dropped, chk.pending_frames()));
    end
    check_counters(72, 2, 1'b0, "descriptor queue");
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[5:0] != 6'b000011) begin
      fail($sformatf("IRQ_STATUS 0x%02h after the drops and fills, DROP and FILL alone expected", value));
    end
  endtask

  // ==========================================================================
  // Run: a plan of 256 entries, sequence numbers past 255
  // ==========================================================================

  task automatic run_wrap();
    plan_page_t  page;
    logic [31:0] value;
    int          seq_value;
    int          near;
    int          sent_wanted [$];
    int          dropped_wanted [$];

    // No entry sets LAST; lengths of 0 to 3 units are taken as 4.
    page = empty_page();
    for (int entry = 0; entry < 256; entry++) begin
      page[entry] = make_entry(8'(entry), 18'(1000 + 997 * entry), 16'(entry % 4), 1'b0);
    end
    page[0]   = make_entry(8'd0, 18'd5, 16'd50, 1'b0);
    page[255] = make_entry(8'd255, 18'd262000, 16'd45, 1'b0);
    deadline = 250000.0;
    power_on_reset(100.0, 100.0, 4);
    bring_up(page, 256, 32'h3F);
    queue_frame(make_descriptor(5'd24, 1'b1, 1'b0, 8'd0, 8'd0), 3240, -1, 0.0);
    enable_output(0);
    start_strobes();

    // A frame 128 dwells ahead is late; one 127 ahead waits for its dwell,
    // where it does not fit, and is dropped after it.
    wait_dwells(12, 20000.0, "wrap");
    strobe_auto = 1'b0;
    steady_dwell_seq(seq_value);
    near = (seq_value + 127) % 256;
    queue_frame(make_descriptor(5'd25, 1'b1, 1'b0, 8'd7, 8'((seq_value + 128) % 256)), 3240, -1, 0.0);
    queue_frame(make_descriptor(5'd26, 1'b1, 1'b0, 8'(near), 8'(near)), 3240, -1, 0.0);
    // These wait behind it for dwell 255 and for dwell 256, which is 0 again.
    queue_frame(make_descriptor(5'd27, 1'b1, 1'b1, 8'd255, 8'd255), 3240, -1, 0.0);
    queue_frame(make_descriptor(5'd28, 1'b1, 1'b0, 8'd0, 8'd0), 3240, -1, 0.0);
    strobe_auto = 1'b1;
    wait_dwells(seq_value + 40, 40000.0, "wrap, frames queued");
    reg_expect(ADDR_DROP_COUNT, 32'hFFFF, 32'h1, "DROP_COUNT with a frame 127 dwells ahead waiting");
    wait_dwells(258, 150000.0, "wrap, second round");
    strobe_auto = 1'b0;
    #300.0;

    sent_wanted    = '{0, 3, 4};
    dropped_wanted = '{1, 2};
    if (!same_numbers(chk.sent_numbers, sent_wanted) || !same_numbers(chk.dropped_numbers, dropped_wanted)) begin
      fail($sformatf("frames sent %p and dropped %p; %p and %p expected", chk.sent_numbers, chk.dropped_numbers,
                     sent_wanted, dropped_wanted));
    end
    check_counters(2, 0, 1'b0, "wrap");
    reg_read(ADDR_DWELL_SEQ, value);
    info($sformatf("DWELL_SEQ %0d after %0d dwells", value[7:0], chk.dwell_count));
  endtask

  // ==========================================================================
  // Run: line boundaries, input pauses and a packer at full rate
  // ==========================================================================

  localparam real SLOW_CORE = 2.0;

  task automatic run_pause();
    plan_page_t  page;
    logic [31:0] value;
    longint      full_rate_beats;
    longint      full_rate_cycles;
    real         full_rate;
    page    = empty_page();
    page[0] = make_entry(8'd5, 18'd321, 16'd600, 1'b0);
    page[1] = make_entry(8'd5, 18'd4321, 16'd1200, 1'b0);
    page[2] = make_entry(8'd5, 18'd99, 16'd400, 1'b1);
    deadline = 200000.0;
    power_on_reset(100.0, 100.0, 4);
    bring_up(page, 3, 32'h3F);

    // Dwell 0: short QPSK and 16APSK frames back to back. Each ends in a
    // partial line (8,100 = 506 x 16 + 4 and 4,050 = 253 x 16 + 2), so each
    // frame after the first starts after a partial line, and beats meet line
    // boundaries at every lane.
    for (int pair = 0; pair < 4; pair++) begin
      queue_frame(make_descriptor(5'($urandom_range(1, 11)), 1'b1, 1'($urandom_range(0, 1)), 8'd5, 8'd0), 8100, -1,
                  0.0);
      queue_frame(make_descriptor(5'($urandom_range(18, 23)), 1'b1, 1'($urandom_range(0, 1)), 8'd5, 8'd0), 4050, -1,
                  0.0);
    end

    // Dwell 1: each pause starts at symbol 15,000 of a 32,400-symbol frame,
    // well after the frame started from a full buffer.
    queue_frame(make_descriptor(5'd3, 1'b0, 1'b0, 8'd5, 8'd1), 32400, 15000, 2600.0);
    queue_frame(make_descriptor(5'd7, 1'b0, 1'b1, 8'd5, 8'd1), 32400, 15000, 4000.0);
    queue_frame(make_descriptor(5'd24, 1'b1, 1'b0, 8'd5, 8'd1), 3240, -1, 0.0);
    queue_frame(make_descriptor(5'd13, 1'b1, 1'b1, 8'd5, 8'd1), 5400, -1, 0.0);

    // Dwell 2: wholly buffered short QPSK frames
    for (int frame = 0; frame < 3; frame++) begin
      queue_frame(make_descriptor(5'($urandom_range(1, 11)), 1'b1, 1'($urandom_range(0, 1)), 8'd5, 8'd2), 8100, -1,
                  0.0);
    end
    enable_output(0);
    start_strobes();

    while (chk.frames_sent < 10) begin
      if ($realtime > 100000.0) begin
        fail("the second paused frame never started");
        finish_run();
      end
      #50.0;
    end
    if (chk.frames_filled != 0) begin
      fail("a pause of 2,600 ns zero-filled the frame");
    end
    reg_expect(ADDR_FILL_COUNT, 32'hFFFF, 32'h0, "FILL_COUNT after a pause of 2,600 ns");
    info($sformatf("first pause %0.0f ns", pause_ended - pause_started));

    // With the core at 500 MHz the port drains faster than the packer fills,
    // so the packer and the prefetch FIFO run at one beat in every cycle
    // through dwell 2, and the dwells start late.
    while (chk.frames_sent < 12) begin
      #50.0;
    end
    late_start_allowed = 1'b1;
    core_period = SLOW_CORE * core_nominal;
    wait_dwells(3, 120000.0, "pause");
    core_period = core_nominal;
    strobe_auto = 1'b0;
    #300.0;
    info($sformatf("second pause %0.0f ns", pause_ended - pause_started));

    if (chk.frames_sent != 15 || chk.frames_filled != 1) begin
      fail($sformatf("%0d frames sent, %0d zero-filled; 15 and 1 expected", chk.frames_sent, chk.frames_filled));
    end
    full_rate_beats  = dwell_beat_counts[2];
    full_rate_cycles = dwell_cycle_counts[2];
    full_rate = real'(full_rate_beats) / real'(full_rate_cycles) * SLOW_CORE * core_nominal / TX_PERIOD;
    info($sformatf("dwell 2: %0d beats in %0d clk_tx cycles, %0.3f beats per clk_core cycle", full_rate_beats,
                   full_rate_cycles, full_rate));
    if (full_rate < 0.98) begin
      fail($sformatf("the packer gave %0.3f beats per clk_core cycle in dwell 2, 1.0 expected", full_rate));
    end
    check_line_cover("pause");
    check_counters(0, 1, 1'b1, "pause");
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[5:0] != 6'b001010) begin
      fail($sformatf("IRQ_STATUS 0x%02h after the zero fill and the slow core, FILL and UNDERRUN expected", value));
    end
  endtask

  // ==========================================================================
  // Run: a full frame buffer, a late long frame and every interrupt bit
  // ==========================================================================

  function automatic int frame_lines(logic [31:0] descriptor);
    return (frame_symbols(descriptor) + LINE_SYMBOLS - 1) / LINE_SYMBOLS;
  endfunction

  // Each bit alone: its enable passes it, W1C clears it and no other, and
  // the enable of a cleared bit passes none of the bits still set.
  task automatic check_irq_bits(string what);
    logic [31:0] value;
    logic [5:0]  left;
    left = 6'h3F;
    for (int index = 0; index < 6; index++) begin
      reg_write(ADDR_IRQ_ENABLE, 32'(1) << index);
      repeat (4) @(posedge hclk);
      if (!ahb_irq) begin
        fail($sformatf("%s: ahb_irq low with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", what, left, 6'(1) << index));
      end
      reg_write(ADDR_IRQ_ENABLE, 32'h3F & ~(32'(1) << index));
      repeat (4) @(posedge hclk);
      if (ahb_irq != |(left & ~(6'(1) << index))) begin
        fail($sformatf("%s: ahb_irq %b with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", what, ahb_irq, left,
                       6'h3F & ~(6'(1) << index)));
      end
      reg_write(ADDR_IRQ_STATUS, 32'(1) << index);
      left = left & ~(6'(1) << index);
      reg_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'(left), $sformatf("%s: IRQ_STATUS after W1C of bit %0d", what,
                                                                     index));
      reg_write(ADDR_IRQ_ENABLE, 32'(1) << index);
      repeat (4) @(posedge hclk);
      if (ahb_irq) begin
        fail($sformatf("%s: ahb_irq high with IRQ_STATUS 0x%02h and IRQ_ENABLE 0x%02h", what, left, 6'(1) << index));
      end
    end
    reg_read(ADDR_IRQ_ENABLE, value);
    if (value != 32'h20) begin
      fail($sformatf("%s: IRQ_ENABLE reads 0x%08h, 0x20 written", what, value));
    end
  endtask

  task automatic run_buffer();
    plan_page_t  page;
    logic [31:0] under_count;
    logic [31:0] holding [3];
    longint      wanted_beats;
    longint      taken;
    longint      started_count;
    int          free_lines;
    int          sent_wanted [$];
    int          dropped_wanted [$];
    page    = empty_page();
    page[0] = make_entry(8'd1, 18'd111, 16'd100, 1'b0);
    page[1] = make_entry(8'd2, 18'd2222, 16'd500, 1'b0);
    page[2] = make_entry(8'd3, 18'd33333, 16'd100, 1'b1);
    deadline = 200000.0;
    power_on_reset(100.0, 100.0, 4);
    bring_up(page, 3, 32'h00);

    // Frames 0 and 2 wait for dwell 1 and hold 254 lines each. Frame 1 has
    // an invalid MODCOD, so it has no payload and its input takes no line.
    // Frame 3 then finds the last 4 lines and stalls on the first beat that
    // needs a fifth.
    holding[0] = make_descriptor(5'd18, 1'b1, 1'b0, 8'd2, 8'd1);
    holding[1] = make_descriptor(5'd0, 1'b1, 1'b0, 8'd2, 8'd1);
    holding[2] = make_descriptor(5'd20, 1'b1, 1'b1, 8'd2, 8'd1);
    queue_frame(holding[0], frame_symbols(holding[0]), -1, 0.0);
    queue_frame(holding[1], 8100, -1, 0.0);
    queue_frame(holding[2], frame_symbols(holding[2]), -1, 0.0);
    queue_frame(make_descriptor(5'd25, 1'b1, 1'b0, 8'd2, 8'd1), 3240, -1, 0.0);

    // Dwell 3 (beam 1) sends frame 4, and frame 5 does not fit in the rest
    // of it. Frame 5 waits with its first 8,192 symbols in the buffer and is
    // dropped at once after the dwell. Frame 6, also longer than the buffer,
    // needs its own input in the buffer and goes in dwell 4. Frame 7 ends
    // its input early and is zero-filled in dwell 5, and frame 8 waits for
    // beam 1's next dwell.
    queue_frame(make_descriptor(5'd24, 1'b1, 1'b0, 8'd1, 8'd3), 3240, -1, 0.0);
    queue_frame(make_descriptor(5'd2, 1'b0, 1'b0, 8'd1, 8'd3), 32400, -1, 0.0);
    queue_frame(make_descriptor(5'd26, 1'b0, 1'b1, 8'd2, 8'd4), 12960, -1, 0.0);
    queue_frame(make_descriptor(5'd27, 1'b1, 1'b0, 8'd3, 8'd5), 3240 - 902, -1, 0.0);
    queue_frame(make_descriptor(5'd12, 1'b1, 1'b1, 8'd1, 8'd6), 5400, -1, 0.0);
    sent_wanted    = '{0, 2, 3, 4, 6, 7, 8};
    dropped_wanted = '{1, 5};

    // The strobes stay stopped, so the packer fills the output FIFO in
    // dwell 0 and reads nothing from the buffer.
    enable_output(0);
    repeat (10000) @(posedge clk_core);
    free_lines   = BUFFER_LINES - frame_lines(holding[0]) - frame_lines(holding[2]);
    wanted_beats = (frame_symbols(holding[0]) + L - 1) / L + 8100 / L + (frame_symbols(holding[2]) + L - 1) / L
                 + free_lines * LINE_SYMBOLS / L;
    if (beats_accepted != wanted_beats || sym_tready || !sym_tvalid) begin
      fail($sformatf("%0d beats taken into a full buffer (sym_tready %b), %0d expected with %0d lines left for frame 3",
                     beats_accepted, sym_tready, wanted_beats, free_lines));
    end
    taken = beats_accepted;
    repeat (1000) @(posedge clk_core);
    if (beats_accepted != taken) begin
      fail($sformatf("%0d beats taken with the buffer full and nothing sent", beats_accepted - taken));
    end
    reg_expect(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT with the head frame waiting");

    // Dwell 4 is under way at the port, so the packer has taken the drop.
    strobe_auto = 1'b1;
    wait_dwell_started(5, 60000.0, "buffer, dwell 4");
    reg_expect(ADDR_DROP_COUNT, 32'hFFFF, 32'h2, "DROP_COUNT once dwell 3 has ended");

    // A strobe inside dwell 4
    strobe_auto = 1'b0;
    #1000.0;
    @(posedge clk_tx);
    send_strobe(STROBE_IGNORE, 1);
    started_count = chk.dwells_started;
    #500.0;
    if (chk.dwells_started != started_count) begin
      fail("a strobe inside dwell 4 started a dwell");
    end
    strobe_auto = 1'b1;
    wait_dwells(7, 60000.0, "buffer, dwell 6");

    // A core at a twentieth of its rate for 1 us leaves the output FIFO
    // empty inside dwell 7.
    wait_dwell_started(8, 20000.0, "buffer, dwell 7");
    #2000.0;
    core_period = 20.0 * core_nominal;
    #1000.0;
    core_period = core_nominal;
    wait_dwells(8, 40000.0, "buffer, dwell 7");
    strobe_auto = 1'b0;
    #500.0;

    if (!same_numbers(chk.sent_numbers, sent_wanted) || !same_numbers(chk.dropped_numbers, dropped_wanted)) begin
      fail($sformatf("frames sent %p and dropped %p; %p and %p expected", chk.sent_numbers, chk.dropped_numbers,
                     sent_wanted, dropped_wanted));
    end
    if (chk.frames_filled != 0 || chk.frames_short_input != 1 || chk.underrun_cycles == 0) begin
      fail($sformatf("%0d frames ran dry, %0d ended early and %0d underrun cycles; 0, 1 and some expected",
                     chk.frames_filled, chk.frames_short_input, chk.underrun_cycles));
    end
    check_counters(2, 1, 1'b1, "buffer");
    reg_read(ADDR_UNDER_COUNT, under_count);
    if (under_count[15:0] == 0) begin
      fail("UNDER_COUNT is 0 after the slow core");
    end

    // An output reset between dwells adds RESTART to the four event bits,
    // and a swap with the packer stopped adds SWAP_DONE.
    chk.begin_restart();
    rst_tx_n = 1'b0;
    #40.0;
    rst_tx_n = 1'b1;
    #300.0;
    reg_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1F, "IRQ_STATUS with every event seen");
    swap_now();
    reg_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h3F, "IRQ_STATUS with every event and a swap seen");
    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE before the interrupt checks");
    if (ahb_irq) begin
      fail("ahb_irq high with IRQ_ENABLE 0");
    end
    check_irq_bits("buffer");

    check_full_buffer_head("buffer");
  endtask

  // Frame 9 fills dwell 0 of a new plan and goes from a full buffer. Frame
  // 10, a short QPSK frame of 507 lines, waits behind it for want of room and
  // is dropped once the next field opens dwell 1, but its lines stay held
  // until frame 9 has left the packer. Long frame 11 of dwell 1 then fills
  // the other 5 lines exactly, so all 512 lines are committed when the
  // decision for the first unit of dwell 1 freezes, and frame 11 must go
  // there and fill the dwell.
  task automatic check_full_buffer_head(string what);
    plan_page_t  page;
    logic [31:0] frames [3];
    logic [31:0] drops_before;
    int          first;
    int          sent_before;
    int          dropped_before;
    int          dwell_index;
    longint      dwells_before;
    page    = empty_page();
    page[0] = make_entry(8'd40, 18'd4000, 16'd153, 1'b0);
    page[1] = make_entry(8'd41, 18'd4100, 16'd145, 1'b1);
    load_plan(page, 2);
    reg_read(ADDR_DROP_COUNT, drops_before);

    frames[0] = make_descriptor(5'd26, 1'b0, 1'b0, 8'd40, 8'd0);
    frames[1] = make_descriptor(5'd3, 1'b1, 1'b1, 8'd40, 8'd0);
    frames[2] = make_descriptor(5'd25, 1'b0, 1'b1, 8'd41, 8'd1);
    if ((BUFFER_LINES - frame_lines(frames[1])) * LINE_SYMBOLS % L != 0 || frame_symbols(frames[2]) <= 8192) begin
      fail($sformatf("%s: frame 11 cannot fill the buffer exactly behind frame 10", what));
    end
    first          = frames_generated;
    sent_before    = chk.sent_numbers.size();
    dropped_before = chk.dropped_numbers.size();
    dwell_index    = chk.dummies_per_dwell.size();
    dwells_before  = chk.dwells_done;
    for (int index = 0; index < 3; index++) begin
      queue_frame(frames[index], frame_symbols(frames[index]), -1, 0.0);
    end
    enable_output(0);
    start_strobes();
    wait_dwells(dwells_before + 2, 40000.0, {what, ", full buffer"});
    strobe_auto = 1'b0;
    #300.0;

    if (chk.sent_numbers.size() != sent_before + 2 || chk.dropped_numbers.size() != dropped_before + 1 ||
        chk.sent_numbers[sent_before] != first || chk.sent_numbers[sent_before + 1] != first + 2 ||
        chk.dropped_numbers[dropped_before] != first + 1) begin
      fail($sformatf("%s: frames sent %p and dropped %p; %0d and %0d sent, %0d dropped expected", what,
                     chk.sent_numbers[sent_before:$], chk.dropped_numbers[dropped_before:$], first, first + 2,
                     first + 1));
    end
    if (chk.dummies_per_dwell.size() < dwell_index + 2 || chk.dummies_per_dwell[dwell_index] != 0 ||
        chk.dummies_per_dwell[dwell_index + 1] != 0) begin
      fail($sformatf("%s: dummy frames per dwell %p, none expected in the two dwells with every line committed",
                     what, chk.dummies_per_dwell[dwell_index:$]));
    end
    reg_expect(ADDR_DROP_COUNT, 32'hFFFF, drops_before + 1, {what, ": DROP_COUNT after the full-buffer dwells"});
  endtask

  // ==========================================================================
  // Run: hop strobe events and underrun
  // ==========================================================================

  task automatic run_events();
    plan_page_t  page;
    logic [31:0] value;
    logic [31:0] under_count;
    longint      started_count;
    longint      slow_starts;
    page    = empty_page();
    page[0] = make_entry(8'd60, 18'd600, 16'd30, 1'b0);
    page[1] = make_entry(8'd61, 18'd601, 16'd23, 1'b0);
    page[2] = make_entry(8'd62, 18'd602, 16'd40, 1'b1);
    deadline = 150000.0;
    power_on_reset(100.0, 100.0, 4);
    bring_up(page, 3, 32'h18);
    traffic_restart(page);
    traffic_stop_dwell = 40;
    traffic_on = 1'b1;

    // Strobes while not armed are ignored.
    expect_quiet = 1'b1;
    for (int strobe = 0; strobe < 3; strobe++) begin
      @(posedge clk_tx);
      send_strobe(STROBE_IGNORE, 2);
      repeat (20) @(posedge clk_tx);
    end
    reg_expect(ADDR_STATUS, 32'h9, 32'h0, "STATUS before ENABLE");
    enable_output(0);
    start_strobes();
    wait_dwells(2, 20000.0, "events");

    // An early strobe is ignored and the next dwell still waits for its own.
    wait_dwell_started(4, 20000.0, "events");
    strobe_auto = 1'b0;
    repeat (20) @(posedge clk_tx);
    send_strobe(STROBE_IGNORE, 1);
    started_count = chk.dwells_started;
    wait_dwells(chk.dwells_done + 1, 20000.0, "early strobe");
    repeat (40) @(posedge clk_tx);
    if (chk.dwells_started != started_count) begin
      fail("a dwell started after an early strobe without its own strobe");
    end
    reg_read(ADDR_IRQ_STATUS, value);
    if (!value[IRQ_EARLY]) begin
      fail($sformatf("IRQ_STATUS 0x%02h after an early strobe", value));
    end
    check_irq_pin("early strobe");
    clear_irq(32'h10);
    strobe_auto = 1'b1;
    wait_dwells(chk.dwells_done + 2, 20000.0, "after the early strobe");

    // A core at a twentieth of its rate cannot keep the FIFO filled, and a
    // strobe right after a dwell finds the next first beat not yet there.
    late_start_allowed = 1'b1;
    strobe_gap_min     = 0;
    strobe_gap_max     = 1;
    slow_starts        = chk.dwells_started;
    core_period        = 20.0 * core_nominal;
    wait_dwells(chk.dwells_done + 4, 80000.0, "slow core");
    core_period = core_nominal;
    wait_dwells(chk.dwells_done + 3, 20000.0, "core back at speed");
    slow_starts        = chk.dwells_started - slow_starts;
    late_start_allowed = 1'b0;
    strobe_gap_min     = 2;
    strobe_gap_max     = 12;
    wait_dwells(chk.dwells_done + 3, 20000.0, "full speed");
    // Clearing ENABLE closes the west port and leaves the packer running.
    strobe_auto = 1'b0;
    reg_write(ADDR_CTRL, 32'h0);
    repeat (20) @(posedge clk_core);
    west_closed_expected = 1'b1;
    repeat (200) @(posedge clk_core);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.RUNNING with ENABLE cleared");
    reg_expect(ADDR_CTRL, 32'h3, 32'h0, "CTRL with ENABLE cleared");
    west_closed_expected = 1'b0;
    reg_write(ADDR_CTRL, 32'h1);
    wait_armed(1'b1, "ENABLE set again");
    strobe_auto = 1'b1;
    wait_dwells(chk.dwells_done + 3, 20000.0, "ENABLE set again");
    strobe_auto = 1'b0;
    traffic_on  = 1'b0;
    #300.0;

    if (chk.underrun_cycles == 0 || late_starts == 0) begin
      fail($sformatf("the slow core caused %0d underrun cycles and %0d late starts", chk.underrun_cycles, late_starts));
    end
    reg_read(ADDR_UNDER_COUNT, under_count);
    if (under_count[15:0] < 16'(chk.underrun_gaps) || under_count[15:0] > 16'(chk.underrun_cycles + slow_starts)) begin
      fail($sformatf("UNDER_COUNT %0d outside %0d gaps to %0d cycles and %0d dwell starts", under_count[15:0],
                     chk.underrun_gaps, chk.underrun_cycles, slow_starts));
    end
    reg_read(ADDR_IRQ_STATUS, value);
    if (!value[IRQ_UNDERRUN]) begin
      fail($sformatf("IRQ_STATUS 0x%02h after underruns", value));
    end
    check_irq_pin("underrun");
    info($sformatf("underrun: %0d cycles in %0d gaps, UNDER_COUNT %0d, hop latency with the core slow %p",
                   chk.underrun_cycles, chk.underrun_gaps, under_count[15:0], slow_latency));

    // ENABLE against strobes, once armed and while arming
    clear_irq(32'h3F);
    sweep_enable_against_strobe("events");
    sweep_strobe_against_arming("events");
  endtask

  // ==========================================================================
  // Run: each reset alone in mid-traffic
  // ==========================================================================

  function automatic plan_page_t short_plan();
    plan_page_t page;
    page    = empty_page();
    page[0] = make_entry(8'd70, 18'd7000, 16'd50, 1'b0);
    page[1] = make_entry(8'd71, 18'd7100, 16'd41, 1'b0);
    page[2] = make_entry(8'd72, 18'd7200, 16'd39, 1'b1);
    return page;
  endfunction

  // Host restart after a restart or a core reset; the strobes are stopped.
  // A swap still pending at a restart of the output domain has taken effect
  // once the packer stopped, and SWAP_DONE is set with RESTART.
  task automatic restart_host(int resync, logic [31:0] irq_enable);
    logic [31:0] value;
    int          errors_before;
    longint      dwells_before;
    bit          swapped;
    swapped = chk.restart_settled($realtime);
    if (swapped) begin
      active_page = 1 - active_page;
    end
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_RUNNING] || value[STATUS_ARMED] || value[STATUS_PENDING] ||
        value[STATUS_PAGE] != active_page[0]) begin
      fail($sformatf("STATUS 0x%02h after the restart, ACTIVE_PAGE %0d expected", value, active_page));
    end
    reg_expect(ADDR_CTRL, 32'h3, 32'h0, "CTRL after the restart");
    west_closed_expected = 1'b1;
    reg_read(ADDR_IRQ_STATUS, value);
    if (!value[IRQ_RESTART] || (swapped && !value[IRQ_SWAP])) begin
      fail($sformatf("IRQ_STATUS 0x%02h after the restart, RESTART%s expected", value,
                     swapped ? " and SWAP_DONE" : ""));
    end

    // Strobes before the host re-arms are ignored.
    expect_quiet = 1'b1;
    @(posedge clk_tx);
    send_strobe(STROBE_IGNORE, 2);
    repeat (30) @(posedge clk_tx);
    reg_write(ADDR_SF_CONFIG, {16'h0, sf_config});
    reg_write(ADDR_IRQ_ENABLE, irq_enable);
    clear_irq(32'h3F);
    enable_output(resync);
    errors_before = chk.errors;
    dwells_before = chk.dwells_done;
    start_strobes();

    // The checker expects entry 0 of the active page, and the length,
    // code and beam of that dwell show at the port.
    wait_dwells(dwells_before + 1, 20000.0, "first dwell after re-arming");
    if (chk.errors != errors_before || chk.dwells_done != dwells_before + 1) begin
      fail($sformatf("the first dwell after re-arming is not entry 0 (beam %0d, code %0d, %0d units)",
                     plan_mem[active_page][0][7:0], plan_mem[active_page][0][25:8],
                     entry_units(plan_mem[active_page][0])));
    end
  endtask

  task automatic run_resets();
    plan_page_t  page;
    logic [31:0] value;
    bit          error_seen;
    int          waits;
    bit          aborted;
    bit          accepted;
    longint      done_before;
    longint      dropped_before;
    longint      sent_before;
    plan_page_t  second;
    page = short_plan();
    second    = empty_page();
    second[0] = make_entry(8'd80, 18'd8000, 16'd44, 1'b0);
    second[1] = make_entry(8'd81, 18'd8100, 16'd57, 1'b1);
    deadline = 400000.0;
    scan_clock_on = 1'b1;
    power_on_reset(100.0, 100.0, 4);
    bring_up(page, 3, 32'h3F);
    plan_write_page(second, 2);
    traffic_restart(page);
    traffic_gap_percent = 10;
    traffic_on = 1'b1;
    west_pause_percent = 2;
    enable_output(0);
    start_strobes();
    wait_dwell_started(3, 20000.0, "resets");

    // AHB reset alone; a write in its first cycle after release
    info("AHB reset in mid-traffic");
    @(posedge hclk);
    #SKEW;
    ahb_hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #SKEW;
    ahb_hresetn = 1'b1;
    ahb_request(1'b1, ADDR_IRQ_ENABLE, 3'b010, 32'h3B, 1'b1, value, error_seen, waits, aborted);
    if (error_seen || aborted) begin
      fail("the write in the first cycle after the AHB reset was refused");
    end
    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3B, "IRQ_ENABLE written in the first cycle after the AHB reset");
    reg_write(ADDR_IRQ_ENABLE, 32'h3F);
    done_before = chk.dwells_done;
    wait_dwells(done_before + 2, 20000.0, "traffic across the AHB reset");

    // Output reset alone, held across a strobe
    info("output reset in mid-traffic");
    wait_dwell_started(chk.dwells_started + 1, 20000.0, "output reset");
    #300.0;
    chk.begin_restart();
    rst_tx_n = 1'b0;
    strobe_auto = 1'b0;
    repeat (10) @(posedge clk_tx);
    send_strobe(STROBE_IGNORE, 2);
    #60.0;
    @(posedge hclk);
    #SKEW;
    rst_tx_n = 1'b1;
    ahb_request(1'b0, ADDR_IRQ_ENABLE, 3'b010, 32'h0, 1'b1, value, error_seen, waits, aborted);
    if (error_seen || aborted || value != 32'h3F) begin
      fail($sformatf("read in the first cycle after the output reset: 0x%08h, error %b", value, error_seen));
    end
    #300.0;
    // Queued frames are kept, and the new epoch numbers its dwells as the
    // old one did, so the generator carries on and the kept frames go out
    // when their dwells come round again.
    sent_before = chk.frames_sent;
    restart_host(2, 32'h3F);
    done_before = chk.dwells_done;
    wait_dwells(done_before + 12, 60000.0, "traffic after the output reset");
    if (chk.frames_sent < sent_before + 5) begin
      fail($sformatf("%0d frames went out in 12 dwells after the output reset", chk.frames_sent - sent_before));
    end

    // Core reset alone, held across a strobe; accesses during it get ERROR.
    // A swap requested as entry 0 starts at the port waits a plan round for
    // its fetch, so it is pending when the reset comes, and is discarded.
    info("core reset in mid-traffic, with a swap pending");
    do begin
      wait_dwell_started(chk.dwells_started + 1, 20000.0, "core reset");
    end while (chk.entry != 0);
    reg_write(ADDR_CTRL, 32'h3);
    chk.schedule_swap(plan_mem[1 - active_page], chk.dwell_count + 2, $realtime);
    reg_expect(ADDR_STATUS, 32'h6, {29'h0, active_page[0], 2'b10}, "STATUS before the core reset");
    chk.begin_restart();
    traffic_on = 1'b0;
    west_monitor_on = 1'b0;
    rst_core_n = 1'b0;
    flush_west();
    strobe_auto = 1'b0;
    repeat (12) @(posedge clk_tx);
    send_strobe(STROBE_IGNORE, 2);
    reg_expect(ADDR_HSTATUS, 32'h1, 32'h1, "HSTATUS during the core reset");
    expect_error_within(1'b0, ADDR_CTRL, 3'b010, 0, "core register read during the core reset");
    expect_error_within(1'b1, ADDR_SHADOW, 3'b010, 0, "plan write during the core reset");
    expect_error_within(1'b0, ADDR_SHADOW + 16'h0004, 3'b010, 0, "shadow page read during the core reset");
    expect_error_within(1'b1, ADDR_SHADOW + 16'h000B, 3'b000, 0, "shadow byte write during the core reset");
    expect_error_within(1'b0, ADDR_ACTIVE + 16'h0010, 3'b010, 0, "active page read during the core reset");
    expect_error_within(1'b0, ADDR_ACTIVE + 16'h0016, 3'b001, 0, "active halfword read during the core reset");
    #40.0;
    @(posedge hclk);
    #SKEW;
    rst_core_n = 1'b1;
    west_closed_expected = 1'b1;
    ahb_request(1'b1, ADDR_IRQ_ENABLE, 3'b010, 32'h11, 1'b1, value, error_seen, waits, aborted);
    accepted = !error_seen && !aborted;
    wait_core_out_of_reset("core reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, accepted ? 32'h11 : 32'h04,
               "IRQ_ENABLE after a write in the first cycle after the core reset");
    reg_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h04, "IRQ_STATUS after the core reset");
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after the core reset");
    reg_expect(ADDR_SF_CONFIG, 32'hFFFF_FFFF, 32'h0, "SF_CONFIG after the core reset");
    reg_expect(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 32'h0, "DROP_COUNT after the core reset");
    reg_expect(ADDR_FILL_COUNT, 32'hFFFF_FFFF, 32'h0, "FILL_COUNT after the core reset");
    reg_expect(ADDR_UNDER_COUNT, 32'hFFFF_FFFF, 32'h0, "UNDER_COUNT after the core reset");
    reg_expect(ADDR_SF_COUNT, 32'hFFFF_FFFF, 32'h0, "SF_COUNT after the core reset");
    reg_expect(ADDR_DWELL_SEQ, 32'hFFFF_FFFF, 32'h0, "DWELL_SEQ after the core reset");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the core reset");
    reg_expect(ADDR_HSTATUS, 32'hFFFF_FFFF, 32'h0, "HSTATUS after the core reset");
    check_irq_pin("core reset");

    // Page 0 is active again and both pages are kept.
    active_page = 0;
    plan_check(1'b0, 0, 2, "active page after the core reset");
    plan_check(1'b1, 0, 3, "shadow page after the core reset");

    // The mapper is flushed and restarted with new frames.
    chk.flush_input();
    line_tracker_reset();
    dropped_before = chk.frames_dropped;
    west_flush = 1'b0;
    west_monitor_on = 1'b1;
    traffic_restart(plan_mem[0]);
    traffic_on = 1'b1;
    restart_host(0, 32'h3F);
    done_before = chk.dwells_done;
    wait_dwells(done_before + 5, 40000.0, "traffic after the core reset");
    strobe_auto = 1'b0;
    traffic_on  = 1'b0;
    #300.0;
    reg_expect(ADDR_STATUS, 32'h6, 32'h0, "STATUS after the core reset and five dwells");
    reg_expect(ADDR_IRQ_STATUS, 32'h20, 32'h0, "SWAP_DONE after the core reset and five dwells");
    if (chk.frames_sent < 10) begin
      fail($sformatf("only %0d frames went out in the resets run", chk.frames_sent));
    end
    reg_read(ADDR_DROP_COUNT, value);
    if (value[15:0] != 16'(chk.frames_dropped - dropped_before)) begin
      fail($sformatf("DROP_COUNT %0d after the core reset, the port showed %0d drops", value[15:0],
                     chk.frames_dropped - dropped_before));
    end

    // Each reset against a dwell start and an early strobe in flight, and
    // an output reset against ENABLE
    sweep_reset_against_crossings("resets");
    sweep_reset_against_enable("resets");
    sweep_restart_against_swap("resets");
  endtask

  // ==========================================================================
  // Run: resets at their minimum length, from a random state
  // ==========================================================================

  // Kinds of reset
  localparam int RESET_CORE = 0;
  localparam int RESET_TX   = 1;
  localparam int RESET_AHB  = 2;
  localparam int RESET_ALL  = 3;

  task automatic pulse_resets(int kind);
    fork
      begin
        if (kind == RESET_CORE || kind == RESET_ALL) begin
          rst_core_n = 1'b0;
          #40.0;
          rst_core_n = 1'b1;
        end
      end
      begin
        if (kind == RESET_TX || kind == RESET_ALL) begin
          rst_tx_n = 1'b0;
          #40.0;
          rst_tx_n = 1'b1;
        end
      end
      begin
        if (kind == RESET_AHB || kind == RESET_ALL) begin
          @(posedge hclk);
          #SKEW;
          ahb_hresetn = 1'b0;
          repeat (2) @(posedge hclk);
          #SKEW;
          ahb_hresetn = 1'b1;
        end
      end
    join
  endtask

  // Core write raced by a reset asserted delay_ns after its address phase
  task automatic reset_during_write(int kind, realtime delay_ns, logic [15:0] address, logic [31:0] pattern,
                                    output bit completed, output bit error_seen);
    logic [31:0] unused;
    int          waits;
    bit          aborted;
    completed  = 1'b0;
    error_seen = 1'b0;
    fork
      begin
        @(posedge hclk);
        #SKEW;
        ahb_request(1'b1, address, 3'b010, pattern, 1'b1, unused, error_seen, waits, aborted);
        completed = !aborted;
      end
      begin
        @(posedge hclk);
        #(SKEW + delay_ns);
        pulse_resets(kind);
      end
    join
    if (ahb_hsel || ahb_htrans != 2'b00) begin
      #SKEW;
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
    end
  endtask

  // Core read raced by a core reset asserted delay_ns after its address phase
  task automatic reset_during_read(realtime delay_ns, logic [15:0] address, output logic [31:0] value,
                                   output bit completed, output bit error_seen);
    int waits;
    bit aborted;
    completed  = 1'b0;
    error_seen = 1'b0;
    fork
      begin
        @(posedge hclk);
        #SKEW;
        ahb_request(1'b0, address, 3'b010, 32'h0, 1'b1, value, error_seen, waits, aborted);
        completed = !aborted;
      end
      begin
        @(posedge hclk);
        #(SKEW + delay_ns);
        pulse_resets(RESET_CORE);
      end
    join
    if (ahb_hsel || ahb_htrans != 2'b00) begin
      #SKEW;
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
    end
  endtask

  task automatic run_minresets();
    plan_page_t  page;
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] earlier;
    bit          completed;
    bit          error_seen;
    int          waits;
    bit          aborted;
    int          write_waits;
    realtime     delay_ns;
    bit          to_plan;
    int          written;
    int          next_active;
    page = short_plan();
    deadline = 800000.0;

    // Every reset at its minimum from the start state that the run was given
    rst_core_n  = 1'b0;
    rst_tx_n    = 1'b0;
    ahb_hresetn = 1'b0;
    #0.5;
    fork
      begin
        #40.0;
        rst_core_n = 1'b1;
      end
      begin
        #40.0;
        rst_tx_n = 1'b1;
      end
    join_none
    repeat (2) @(posedge hclk);
    #SKEW;
    ahb_hresetn = 1'b1;
    // The first hclk cycle after the AHB reset carries a read of ID.
    ahb_request(1'b0, ADDR_ID, 3'b010, 32'h0, 1'b1, value, error_seen, waits, aborted);
    if (error_seen || aborted || value != ID_VALUE || waits != 0) begin
      fail($sformatf("ID in the first cycle after the AHB reset: 0x%08h, error %b, %0d waits", value, error_seen,
                     waits));
    end
    #50.0;
    bring_up(page, 3, 32'h3F);
    plan_write_page(page, 3);
    enable_output(0);
    start_strobes();
    wait_dwells(2, 20000.0, "after the first reset");

    // Length of a core-side write in hclk cycles
    ahb_transfer(1'b1, ADDR_IRQ_ENABLE, 3'b010, 32'h3F, value, error_seen, write_waits);
    info($sformatf("a core-side write takes %0d wait states", write_waits));

    // Odd steps race a plan write instead of a register write; plan contents
    // are kept through every reset.
    for (int kind = RESET_CORE; kind <= RESET_ALL; kind++) begin
      for (int step = 0; step <= write_waits + 2; step++) begin
        delay_ns    = 4.0 * step + 0.25 * (step % 4);
        to_plan     = (step % 2 == 1);
        written     = 1 - active_page;
        next_active = (kind == RESET_CORE || kind == RESET_ALL) ? 0 : active_page;
        if (to_plan) begin
          pattern = $urandom();
          reg_read(ADDR_SHADOW + 16'd800, earlier);
        end else begin
          pattern = 32'(6'($urandom_range(0, 63)));
          reg_read(ADDR_IRQ_ENABLE, earlier);
        end
        if (kind != RESET_AHB) begin
          strobe_auto = 1'b0;
          chk.begin_restart();
        end
        reset_during_write(kind, delay_ns, to_plan ? ADDR_SHADOW + 16'd800 : ADDR_IRQ_ENABLE, pattern, completed,
                           error_seen);
        if (kind != RESET_AHB && kind != RESET_TX) begin
          wait_core_out_of_reset("minimum core reset");
        end
        #100.0;
        if (to_plan) begin
          reg_read(((written == next_active) ? ADDR_ACTIVE : ADDR_SHADOW) + 16'd800, value);
          if (kind == RESET_CORE && !completed) begin
            fail($sformatf("a plan write stalled at a core reset %0.2f ns into it", delay_ns));
          end
          if (kind == RESET_TX && (!completed || error_seen)) begin
            fail($sformatf("a plan write got %s at an output reset %0.2f ns into it", completed ? "ERROR" : "no response",
                           delay_ns));
          end
          if (completed && !error_seen && kind != RESET_ALL && value != pattern) begin
            fail($sformatf("plan word 0x%08h after an OKAY write of 0x%08h raced by a reset", value, pattern));
          end else if (value != pattern && value != earlier) begin
            fail($sformatf("plan word 0x%08h after a write of 0x%08h over 0x%08h raced by a reset", value, pattern,
                           earlier));
          end
          plan_mem[written][100][31:0] = value;
        end else begin
          reg_read(ADDR_IRQ_ENABLE, value);
          case (kind)
            RESET_AHB: begin
              if (value != earlier && value != pattern) begin
                fail($sformatf("IRQ_ENABLE 0x%02h after an AHB reset during its write of 0x%02h", value, pattern));
              end
            end
            RESET_TX: begin
              if (!completed || error_seen) begin
                fail($sformatf("a core-side write got %s at an output reset %0.2f ns into it",
                               completed ? "ERROR" : "no response", delay_ns));
              end else if (value != pattern) begin
                fail($sformatf("IRQ_ENABLE 0x%02h after an OKAY write of 0x%02h across an output reset", value,
                               pattern));
              end
            end
            default: begin
              if (kind == RESET_CORE && !completed) begin
                fail($sformatf("a core-side write stalled at a core reset %0.2f ns into it", delay_ns));
              end
              if (value != 32'h04 && !(completed && !error_seen && value == pattern)) begin
                fail($sformatf("IRQ_ENABLE 0x%02h after a core reset during a write of 0x%02h", value, pattern));
              end
            end
          endcase
        end
        reg_write(ADDR_IRQ_ENABLE, 32'h3F);
        reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE after the reset");

        // Core or output restart: the host brings the output up again.
        if (kind != RESET_AHB) begin
          if (kind != RESET_TX) begin
            active_page = 0;
          end
          restart_host(0, 32'h3F);
          wait_dwells(chk.dwells_done + 1, 20000.0, "dwell after a minimum reset");
        end
      end
    end

    // Reads raced by a core reset. An OKAY carries the word that the core
    // read before the reset reached it.
    for (int step = 0; step < 48; step++) begin
      delay_ns = 8.0 + 0.5 * step + 0.125 * (step % 4);
      to_plan  = (step % 2 == 1);
      reg_read(to_plan ? ADDR_SHADOW + 16'd800 : ADDR_IRQ_ENABLE, earlier);
      strobe_auto = 1'b0;
      chk.begin_restart();
      reset_during_read(delay_ns, to_plan ? ADDR_SHADOW + 16'd800 : ADDR_IRQ_ENABLE, value, completed, error_seen);
      if (!completed) begin
        fail($sformatf("a core-side read stalled at a core reset %0.2f ns into it", delay_ns));
      end else if (!error_seen && value != earlier) begin
        fail($sformatf("%s read raced by a core reset %0.2f ns into it: OKAY with 0x%08h, the core held 0x%08h",
                       to_plan ? "plan" : "IRQ_ENABLE", delay_ns, value, earlier));
      end
      wait_core_out_of_reset("core reset during a read");
      #100.0;
      reg_write(ADDR_IRQ_ENABLE, 32'h3F);
      active_page = 0;
      restart_host(0, 32'h3F);
      wait_dwells(chk.dwells_done + 1, 20000.0, "dwell after a core reset during a read");
    end

    // Shadow writes refused because a swap is pending, raced by a core reset.
    // The core did not complete them, so each ends with ERROR and the word is
    // unchanged. The strobes are stopped, so the packer stalls and the swap
    // stays pending until the reset discards it.
    for (int step = 0; step < 24; step++) begin
      delay_ns = 8.0 + 1.0 * step + 0.25 * (step % 4);
      written  = 1 - active_page;
      wait_between_dwells();
      reg_read(ADDR_SHADOW + 16'd808, earlier);
      reg_write(ADDR_CTRL, 32'h3);
      reg_read(ADDR_STATUS, value);
      if (!value[STATUS_PENDING]) begin
        fail($sformatf("STATUS 0x%02h: no swap pending with the strobes stopped", value));
      end
      pattern = ~earlier;
      chk.begin_restart();
      reset_during_write(RESET_CORE, delay_ns, ADDR_SHADOW + 16'd808, pattern, completed, error_seen);
      if (!completed) begin
        fail($sformatf("a refused plan write stalled at a core reset %0.2f ns into it", delay_ns));
      end else if (!error_seen) begin
        fail($sformatf("a plan write refused while a swap was pending ended with OKAY at a core reset %0.2f ns into it",
                       delay_ns));
      end
      wait_core_out_of_reset("core reset during a refused write");
      #100.0;
      reg_read(((written == 0) ? ADDR_ACTIVE : ADDR_SHADOW) + 16'd808, value);
      if (value != earlier) begin
        fail($sformatf("plan word 0x%08h after a refused write of 0x%08h over 0x%08h", value, pattern, earlier));
      end
      reg_write(ADDR_IRQ_ENABLE, 32'h3F);
      active_page = 0;
      restart_host(0, 32'h3F);
      wait_dwells(chk.dwells_done + 1, 20000.0, "dwell after a core reset during a refused write");
    end
    strobe_auto = 1'b0;
    #300.0;
  endtask

  // ==========================================================================
  // Requests that meet
  // ==========================================================================
  // clk_core, clk_tx and hclk return to the same phases every 20 ns, that is
  // every twelfth clk_tx edge, so a trial started on such an edge repeats
  // every crossing of an earlier trial cycle for cycle.

  localparam int PATTERN_TX_EDGES = 12;

  // The wait first lets the handshake of the last host access settle, so
  // that the next access starts its request on its own hclk edge.
  task automatic wait_pattern_start();
    #60.0;
    do begin
      @(posedge clk_tx);
    end while (tx_cycles % PATTERN_TX_EDGES != 0);
  endtask

  // --------------------------------------------------------------------------
  // W1C of an IRQ bit in the cycle that raises it
  // --------------------------------------------------------------------------
  // An early strobe inside a dwell raises EARLY. Each offset between the
  // strobe and an AHB access is tried twice: with a read of IRQ_STATUS, and
  // with a W1C of EARLY one hclk cycle earlier, since a write needs one more
  // hclk cycle before its request. Both reach the core in the same cycle.
  // The event wins, so the bit must stay set exactly when the read did not
  // see it yet, the same cycle included.

  task automatic early_access(int strobe_edge, int access_edge, bit clear, output bit seen);
    logic [31:0] value;
    bit          error_seen;
    int          waits;
    bit          aborted;
    wait_pattern_start();
    fork
      begin
        repeat (strobe_edge) @(posedge clk_tx);
        send_strobe(STROBE_IGNORE, 1);
      end
      begin
        repeat (access_edge + (clear ? 1 : 2)) @(posedge hclk);
        #SKEW;
        ahb_request(clear, ADDR_IRQ_STATUS, 3'b010, 32'h10, 1'b1, value, error_seen, waits, aborted);
        if (error_seen || aborted) begin
          fail("IRQ_STATUS access in the early strobe sweep got ERROR");
        end
      end
    join
    #100.0;
    if (clear) begin
      reg_read(ADDR_IRQ_STATUS, value);
    end
    seen = value[IRQ_EARLY];
    reg_write(ADDR_IRQ_STATUS, 32'h10);
  endtask

  task automatic sweep_clear_against_event(string what);
    bit read_seen;
    bit kept;
    int kept_count;
    int cleared_count;
    kept_count    = 0;
    cleared_count = 0;
    for (int strobe_edge = 0; strobe_edge < PATTERN_TX_EDGES; strobe_edge++) begin
      for (int access_edge = 0; access_edge < 5; access_edge++) begin
        if (!chk.in_dwell) begin
          fail($sformatf("%s: the port left the dwell during the sweep", what));
          return;
        end
        early_access(strobe_edge, access_edge, 1'b0, read_seen);
        early_access(strobe_edge, access_edge, 1'b1, kept);
        if (kept == read_seen) begin
          fail($sformatf("%s: strobe at edge %0d, access at hclk edge %0d: the read saw EARLY %0d, the W1C left it %0d",
                         what, strobe_edge, access_edge, read_seen, kept));
        end
        kept_count    += kept ? 1 : 0;
        cleared_count += kept ? 0 : 1;
      end
    end
    info($sformatf("%s: W1C against EARLY left the bit set %0d times and cleared it %0d times", what, kept_count,
                   cleared_count));
    if (kept_count == 0 || cleared_count == 0) begin
      fail($sformatf("%s: the sweep did not cross the event (%0d kept, %0d cleared)", what, kept_count,
                     cleared_count));
    end
  endtask

  // --------------------------------------------------------------------------
  // ENABLE written as a strobe arrives, with the output armed
  // --------------------------------------------------------------------------
  // ENABLE written 0 or 1 leaves an armed output armed, so each strobe
  // starts its dwell within the latency and raises no event.

  task automatic sweep_enable_against_strobe(string what);
    logic [31:0] value;
    logic [31:0] under_before;
    longint      started_before;
    bit          error_seen;
    int          waits;
    bit          aborted;
    strobe_auto = 1'b0;
    reg_read(ADDR_UNDER_COUNT, under_before);
    for (int strobe_edge = 0; strobe_edge < PATTERN_TX_EDGES; strobe_edge++) begin
      while (chk.in_dwell || idle_cycles < 4) begin
        @(posedge clk_tx);
      end
      started_before = chk.dwells_started;
      wait_pattern_start();
      fork
        begin
          repeat (strobe_edge) @(posedge clk_tx);
          send_strobe(STROBE_START, 1);
        end
        begin
          repeat (2) @(posedge hclk);
          #SKEW;
          ahb_request(1'b1, ADDR_CTRL, 3'b010, 32'(strobe_edge % 2), 1'b1, value, error_seen, waits, aborted);
          if (error_seen || aborted) begin
            fail($sformatf("%s: CTRL write against a strobe got ERROR", what));
          end
        end
      join
      #200.0;
      if (chk.dwells_started != started_before + 1) begin
        fail($sformatf("%s: a strobe met by a write of ENABLE = %0d started %0d dwells", what, strobe_edge % 2,
                       chk.dwells_started - started_before));
      end
    end
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_STATUS, 32'h9, 32'h9, {what, ": STATUS after ENABLE writes against strobes"});
    reg_expect(ADDR_UNDER_COUNT, 32'hFFFF, under_before, {what, ": UNDER_COUNT after ENABLE writes against strobes"});
    reg_expect(ADDR_IRQ_STATUS, 32'h3F, 32'h0, {what, ": IRQ_STATUS after ENABLE writes against strobes"});
  endtask

  // --------------------------------------------------------------------------
  // Strobe in the first cycles after arming
  // --------------------------------------------------------------------------
  // The output is disarmed by a reset of the output domain, and the strobe
  // is swept across the clk_tx cycle in which ENABLE arms it. A strobe seen
  // before that cycle is ignored and raises nothing. From that cycle on it
  // starts dwell 0, late and counted in UNDER_COUNT if the first beat is not
  // there yet.

  task automatic sweep_strobe_against_arming(string what);
    logic [31:0] value;
    logic [31:0] under_before;
    longint      started_before;
    longint      done_before;
    int          ignored;
    int          taken;
    int          late;
    bit          error_seen;
    int          waits;
    bit          aborted;
    bit          started;
    bit          counted;
    realtime     strobe_time;
    realtime     okay_time;
    realtime     last_ignored;
    last_ignored = 0.0;
    ignored = 0;
    taken   = 0;
    late    = 0;
    strobe_auto = 1'b0;
    late_start_allowed = 1'b1;
    for (int strobe_edge = 8; strobe_edge < 26; strobe_edge++) begin
      chk.begin_restart();
      rst_tx_n = 1'b0;
      #40.0;
      rst_tx_n = 1'b1;
      #200.0;
      reg_expect(ADDR_STATUS, 32'h9, 32'h0, {what, ": STATUS after the output reset"});
      reg_write(ADDR_IRQ_STATUS, 32'h3F);
      reg_read(ADDR_UNDER_COUNT, under_before);
      chk.start_epoch(plan_mem[active_page], sf_config, 0);
      expect_quiet   = 1'b0;
      start_pending  = 1'b0;
      idle_cycles    = 0;
      started_before = chk.dwells_started;
      done_before    = chk.dwells_done;
      wait_pattern_start();
      fork
        begin
          repeat (strobe_edge) @(posedge clk_tx);
          strobe_time = $realtime;
          send_strobe(STROBE_START, 1);
        end
        begin
          @(posedge hclk);
          #SKEW;
          ahb_request(1'b1, ADDR_CTRL, 3'b010, 32'h1, 1'b1, value, error_seen, waits, aborted);
          okay_time = $realtime;
          if (error_seen || aborted) begin
            fail($sformatf("%s: ENABLE write got ERROR", what));
          end
        end
      join
      #300.0;
      started = chk.dwells_started != started_before;
      if (!started && strobe_time > okay_time) begin
        fail($sformatf("%s: a strobe %0.1f ns after the OKAY of the ENABLE write was ignored", what,
                       strobe_time - okay_time));
      end
      if (!started) begin
        last_ignored = okay_time - strobe_time;
        ignored++;
        start_pending = 1'b0;
        @(posedge clk_tx);
        send_strobe(STROBE_START, 1);
      end else begin
        taken++;
      end
      wait_dwells(done_before + 1, 5000.0, {what, ": dwell 0 after a strobe against arming"});
      reg_read(ADDR_UNDER_COUNT, value);
      if (value[15:0] - under_before[15:0] > 16'd1 || (started && last_latency > HOP_LIMIT &&
          value[15:0] == under_before[15:0]) || (!started && value[15:0] != under_before[15:0])) begin
        fail($sformatf("%s: strobe at edge %0d %s (latency %0d), UNDER_COUNT from %0d to %0d", what, strobe_edge,
                       started ? "taken" : "ignored", last_latency, under_before[15:0], value[15:0]));
      end
      counted = value[15:0] != under_before[15:0];
      late   += counted ? 1 : 0;
      reg_read(ADDR_IRQ_STATUS, value);
      if (value[IRQ_EARLY] || value[IRQ_UNDERRUN] != counted) begin
        fail($sformatf("%s: IRQ_STATUS 0x%02h after a strobe at edge %0d against arming", what, value, strobe_edge));
      end
    end
    late_start_allowed = 1'b0;
    info($sformatf("%s: strobes against arming: %0d ignored, %0d taken, %0d of them late; the last ignored came %0.1f ns before the OKAY",
                   what, ignored, taken, late, last_ignored));
    if (ignored == 0 || taken == 0) begin
      fail($sformatf("%s: the sweep did not cross the arming edge (%0d ignored, %0d taken)", what, ignored, taken));
    end
  endtask

  // --------------------------------------------------------------------------
  // Plan accesses against the dwell fetch
  // --------------------------------------------------------------------------
  // With a plan of one 4-unit dwell the packer fetches entry 0 for every
  // dwell. While the strobes wait the packer stands in the dwell at the port,
  // and a strobe sets it going, so it fetches the dwell after next a fixed
  // time after the strobe. The accesses are swept across that time.

  localparam int SHORT_UNITS = 4;
  localparam int LONG_UNITS  = 5;

  task automatic wait_between_dwells();
    strobe_auto = 1'b0;
    while (chk.in_dwell || start_pending || idle_cycles < 4) begin
      @(posedge clk_tx);
    end
  endtask

  task automatic swap_while_waiting(string what);
    int seq_value;
    wait_between_dwells();
    steady_dwell_seq(seq_value);
    reg_write(ADDR_CTRL, 32'h3);
    chk.schedule_swap(plan_mem[1 - active_page], chk.packer_dwell(seq_value) + 2, $realtime);
    strobe_auto = 1'b1;
    wait_dwells(chk.dwells_done + 4, 20000.0, {what, ": swap to a plan of one dwell"});
    reg_expect(ADDR_STATUS, 32'h2, 32'h0, {what, ": SWAP_PENDING after the swap"});
    reg_expect(ADDR_IRQ_STATUS, 32'h20, 32'h20, {what, ": SWAP_DONE after the swap"});
    clear_irq(32'h20);
    active_page = 1 - active_page;
  endtask

  // Shadow writes of every size and active page reads, swept in thirds of a
  // ns across the two cycles in which a write takes the plan slot. The fetch
  // goes first and the host access a cycle later. The checker follows every
  // dwell, and the entries read back as written.
  task automatic sweep_plan_against_fetch(int first_point, int last_point, string what);
    logic [31:0] value;
    logic [31:0] unused;
    logic [2:0]  size;
    logic [10:0] offset;
    logic [31:0] data;
    bit          error_seen;
    int          waits;
    bit          aborted;
    int          trial;
    if (entry_units(plan_mem[active_page][0]) != SHORT_UNITS) begin
      swap_while_waiting(what);
    end

    // Plan contents are undefined after power-up, and the sweep writes
    // single bytes and halves, so its entries start from known values.
    for (int entry = 100; entry < 150; entry++) begin
      plan_write_entry(entry, '0);
    end
    trial = 0;
    for (int point = first_point; point <= last_point; point++) begin
      for (int access = 0; access < 2; access++) begin
        size   = 3'(trial % 3);
        offset = 11'(8 * (100 + trial % 50) + ((size == 0) ? trial % 8 : (size == 1) ? 2 * (trial % 4) :
                                                                   4 * (trial % 2)));
        data   = $urandom();
        wait_between_dwells();
        while (pilots_in(chk.unit, SHORT_UNITS) != 0) begin
          @(posedge clk_tx);
          send_strobe(STROBE_START, 1);
          wait_dwells(chk.dwells_done + 1, 2000.0, {what, ": dwell before the plan access sweep"});
          wait_between_dwells();
        end
        wait_pattern_start();
        fork
          begin
            repeat (swap_strobe_edge[point]) @(posedge clk_tx);
            send_strobe(STROBE_START, 1);
          end
          begin
            repeat (swap_access_edge[point] + (access == 0 ? 1 : 2)) @(posedge hclk);
            #SKEW;
            if (access == 1) begin
              ahb_request(1'b0, ADDR_ACTIVE, 3'b010, 32'h0, 1'b1, value, error_seen, waits, aborted);
              if (value != plan_mem[active_page][0][31:0]) begin
                fail($sformatf("%s: active entry 0 reads 0x%08h against the fetch", what, value));
              end
            end else begin
              ahb_request(1'b1, ADDR_SHADOW + {5'b0, offset}, size, data << (8 * offset[1:0]), 1'b1, unused,
                          error_seen, waits, aborted);
              for (int index = 0; index < (1 << size); index++) begin
                plan_mem[1 - active_page][offset / 8][8 * ((offset % 8) + index) +: 8] = data[8 * index +: 8];
              end
            end
            if (error_seen || aborted) begin
              fail($sformatf("%s: plan access against the fetch got ERROR", what));
            end
          end
        join
        trial++;
      end
    end
    wait_dwells(chk.dwells_done + 1, 5000.0, {what, ": last dwell of the plan access sweep"});
    plan_check(1'b1, 100, 50, {what, ": shadow entries written against the fetch"});
    plan_check(1'b0, 0, 1, {what, ": active entry after the sweep"});
  endtask

  task automatic wait_port_quiet(int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk_tx);
      quiet = tx_valid ? 0 : quiet + 1;
    end
  endtask

  // Beats of each dwell, counted without the checker
  longint plain_beats = 0;
  longint plain_dwells [$];

  always @(posedge clk_tx) begin
    if (tx_valid) begin
      if (tx_dwell && plain_beats != 0) begin
        plain_dwells.push_back(plain_beats);
        plain_beats = 0;
      end
      plain_beats++;
    end
  end

  // A swap request against the fetch of entry 0. The pages alternate
  // between one dwell of 4 units and one of 5, so the dwell lengths show
  // where the swap took effect. A request before the fetch of the dwell
  // after next is taken by it, and a later one by the next fetch. Offsets
  // between the strobe and the request are tried on a grid of 1/3 ns, and a
  // search per page finds two neighbouring offsets with different outcomes.
  // Their requests reach the core in neighbouring cycles, so the later one
  // reached it in the cycle of the fetch. The dwell released by the strobe
  // holds no pilot block, so the fetch comes at the same time in every trial.

  int     grid_unit;
  int     fetch_meet_point = 24;
  int     swap_access_edge [$];
  int     swap_strobe_edge [$];

  function automatic bit long_dwell(longint beats);
    return beats > longint'((SHORT_UNITS * UNIT_SYMBOLS + PILOT_SYMBOLS + L - 1) / L);
  endfunction

  task automatic release_plain_dwell();
    wait_port_quiet(6);
    #SKEW;
    hop_strobe = 1'b1;
    @(posedge clk_tx);
    #SKEW;
    hop_strobe = 1'b0;
    while (tx_valid == 1'b0) begin
      @(posedge clk_tx);
    end
    wait_port_quiet(6);
  endtask

  // Grid points of an access at hclk edge a and a strobe at clk_tx edge t
  // after the start of the pattern, ordered by the access's offset 12a - 5t
  // after the strobe in thirds of a ns.
  task automatic build_grid(int first_offset, int last_offset, ref int access_edges [$], ref int tx_edges [$]);
    int offsets [$];
    int offset;
    int used [int];
    for (int access_edge = 0; access_edge < 40; access_edge++) begin
      for (int tx_edge = 0; tx_edge < 3 * PATTERN_TX_EDGES; tx_edge++) begin
        offset = 12 * access_edge - 5 * tx_edge;
        if (offset >= first_offset && offset <= last_offset && !used.exists(offset)) begin
          used[offset] = 1;
          offsets.push_back(offset - first_offset);
        end
      end
    end
    // Sorted from zero, since the sort takes the values as unsigned
    offsets.sort();
    access_edges.delete();
    tx_edges.delete();
    foreach (offsets[index]) begin
      offsets[index] += first_offset;
      for (int tx_edge = 0; tx_edge < 3 * PATTERN_TX_EDGES; tx_edge++) begin
        if ((offsets[index] + 5 * tx_edge) % 12 == 0 && offsets[index] + 5 * tx_edge >= 0) begin
          access_edges.push_back((offsets[index] + 5 * tx_edge) / 12);
          tx_edges.push_back(tx_edge);
          break;
        end
      end
    end
  endtask

  task automatic swap_trial(int point, string what, output int first_new);
    logic [31:0] value;
    bit          error_seen;
    int          waits;
    bit          aborted;
    int          old_units;
    int          new_units;
    int          strobe_edge;
    int          access_edge;
    old_units   = entry_units(plan_mem[active_page][0]);
    new_units   = entry_units(plan_mem[1 - active_page][0]);
    strobe_edge = swap_strobe_edge[point];
    access_edge = swap_access_edge[point];

    // Dwells that hold a pilot block go out first.
    while (pilots_in(grid_unit, old_units) != 0) begin
      release_plain_dwell();
      grid_unit += old_units;
    end
    plain_dwells.delete();
    plain_beats = 0;
    wait_pattern_start();
    fork
      begin
        repeat (strobe_edge) @(posedge clk_tx);
        #SKEW;
        hop_strobe = 1'b1;
        @(posedge clk_tx);
        #SKEW;
        hop_strobe = 1'b0;
      end
      begin
        repeat (access_edge + 1) @(posedge hclk);
        #SKEW;
        ahb_request(1'b1, ADDR_CTRL, 3'b010, 32'h3, 1'b1, value, error_seen, waits, aborted);
        chk.swap_requested($realtime);
        if (error_seen || aborted) begin
          fail($sformatf("%s: swap request against the fetch got ERROR", what));
        end
      end
    join
    while (plain_beats == 0) begin
      @(posedge clk_tx);
    end
    for (int dwell = 1; dwell < 6; dwell++) begin
      release_plain_dwell();
    end

    // Dwells 0 to 4 are listed; dwell 5 is the last one released.
    first_new = -1;
    foreach (plain_dwells[index]) begin
      if (first_new < 0 && long_dwell(plain_dwells[index]) == (new_units > old_units)) begin
        first_new = index;
      end
    end
    if (first_new < 0) begin
      first_new = 5;
    end
    for (int index = 0; index < plain_dwells.size(); index++) begin
      if (long_dwell(plain_dwells[index]) != ((index >= first_new) == (new_units > old_units))) begin
        fail($sformatf("%s: dwell lengths %p after a swap against the fetch", what, plain_dwells));
        break;
      end
    end
    for (int dwell = 0; dwell < 6; dwell++) begin
      grid_unit += (dwell >= first_new) ? new_units : old_units;
    end
    reg_expect(ADDR_STATUS, 32'h2, 32'h0, {what, ": SWAP_PENDING after a swap against the fetch"});
    chk.swap_taken($realtime);
    reg_expect(ADDR_IRQ_STATUS, 32'h20, 32'h20, {what, ": SWAP_DONE after a swap against the fetch"});
    reg_write(ADDR_IRQ_STATUS, 32'h20);
    active_page = 1 - active_page;
  endtask

  task automatic sweep_swap_against_fetch(string what);
    int low [2];
    int high [2];
    int stage [2];
    int point;
    int first_new;
    int kind;
    build_grid(0, 320, swap_access_edge, swap_strobe_edge);
    wait_between_dwells();
    grid_unit = int'(chk.unit);
    east_monitor_on = 1'b0;
    for (kind = 0; kind < 2; kind++) begin
      low[kind]   = 0;
      high[kind]  = swap_access_edge.size() - 1;
      stage[kind] = 0;
    end

    // Each trial swaps the pages, so the two searches take turns.
    for (int trial = 0; trial < 40 && (stage[0] < 3 || stage[1] < 3); trial++) begin
      kind = (entry_units(plan_mem[active_page][0]) == SHORT_UNITS) ? 0 : 1;
      case (stage[kind])
        0:       point = low[kind];
        1:       point = high[kind];
        2:       point = (low[kind] + high[kind]) / 2;
        default: point = high[kind];
      endcase
      swap_trial(point, what, first_new);
      if (first_new != 2 && first_new != 3) begin
        fail($sformatf("%s: a swap request %0d/3 ns after the strobe took effect at dwell %0d", what,
                       12 * swap_access_edge[point] - 5 * swap_strobe_edge[point], first_new));
        stage[kind] = 3;
      end else begin
        case (stage[kind])
          0: begin
            stage[kind] = (first_new == 2) ? 1 : 3;
            if (first_new != 2) begin
              fail($sformatf("%s: a swap request with the strobe waited for a second fetch", what));
            end
          end
          1: begin
            stage[kind] = (first_new == 3) ? 2 : 3;
            if (first_new != 3) begin
              fail($sformatf("%s: a swap request %0d/3 ns after the strobe was taken by the first fetch", what,
                             12 * swap_access_edge[point] - 5 * swap_strobe_edge[point]));
            end
          end
          2: begin
            if (first_new == 2) begin
              low[kind] = point;
            end else begin
              high[kind] = point;
            end
            if (high[kind] - low[kind] <= 1) begin
              stage[kind] = 3;
            end
          end
          default: begin
            if (first_new != 3) begin
              fail($sformatf("%s: a swap request at the found offset was taken by the first fetch", what));
            end
          end
        endcase
      end
    end
    fetch_meet_point = high[0];
    for (kind = 0; kind < 2; kind++) begin
      info($sformatf("%s: with a %0d-unit dwell active the fetch meets a swap request %0d/3 ns after the strobe",
                     what, kind == 0 ? SHORT_UNITS : LONG_UNITS,
                     12 * swap_access_edge[high[kind]] - 5 * swap_strobe_edge[high[kind]]));
      if (stage[kind] != 3 || high[kind] - low[kind] != 1) begin
        fail($sformatf("%s: the swap search with %0d units did not close (%0d to %0d)", what,
                       kind == 0 ? SHORT_UNITS : LONG_UNITS, low[kind], high[kind]));
      end
    end

    // The checker takes up again from a restart.
    chk.begin_restart();
    rst_tx_n = 1'b0;
    #40.0;
    rst_tx_n = 1'b1;
    #300.0;
    east_monitor_on = 1'b1;
    restart_host(0, 32'h3F);
    plan_check(1'b0, 0, 1, {what, ": active page after the swap sweep"});
    plan_check(1'b1, 0, 1, {what, ": shadow page after the swap sweep"});
  endtask

  // --------------------------------------------------------------------------
  // Host accesses in the cycle of a swap
  // --------------------------------------------------------------------------
  // Both pages hold one dwell of 4 units. Each trial restarts the output, so
  // that it starts from empty FIFO pointers and dwell 0, whose timing would
  // otherwise shift with the FIFO position. A swap is requested while the
  // packer waits in dwell 0, and the fetch of dwell 2 takes it a fixed time
  // after the strobe that releases dwell 0. One access is placed on the grid
  // of the swap search around that time: a read of IRQ_STATUS, a W1C of
  // SWAP_DONE or a second swap request. The writes start one hclk cycle
  // before the read, so all three reach the core in the same cycle. A read
  // in the cycle of the swap still sees SWAP_DONE clear, and a W1C in that
  // cycle loses to the set. So at each offset the W1C keeps the bit exactly
  // when the read saw SWAP_DONE clear. Offsets 1 ns apart reach the core one
  // cycle apart, so each of the three phases of the strobe meets the cycle
  // of the swap once, at the last offset of the phase whose read saw the bit
  // clear. A request is merged exactly when it reached the core before that
  // cycle, at an earlier offset of its phase. From the cycle of the swap on
  // it is a second swap, taken by the fetch of entry 0 for dwell 3: SWAP_DONE,
  // cleared in between, is set again, ACTIVE_PAGE changes back and dwell 3
  // comes from the old page. IRQ_ENABLE holds SWAP_DONE alone, so ahb_irq
  // rises once for every swap that the access did not clear.

  localparam int SWAP_READ  = 0;
  localparam int SWAP_CLEAR = 1;
  localparam int SWAP_AGAIN = 2;

  int swap_cleared_pulses = 0;

  // An output restart with nothing pending, then ENABLE, and the packer
  // fills the FIFO with dwell 0 while the strobes wait.
  task automatic restart_waiting(string what);
    int seq_value;
    wait_between_dwells();
    chk.begin_restart();
    rst_tx_n = 1'b0;
    #40.0;
    rst_tx_n = 1'b1;
    #300.0;
    if (chk.restart_settled($realtime)) begin
      fail($sformatf("%s: a swap was pending at a restart before a trial", what));
    end
    reg_write(ADDR_IRQ_STATUS, 32'h3F);
    enable_output(0);
    steady_dwell_seq(seq_value);
    if (seq_value != 0) begin
      fail($sformatf("%s: DWELL_SEQ %0d with the port waiting for dwell 0", what, seq_value));
    end
  endtask

  task automatic release_dwell(string what);
    @(posedge clk_tx);
    send_strobe(STROBE_START, 1);
    wait_dwells(chk.dwells_done + 1, 2000.0, what);
    wait_between_dwells();
  endtask

  task automatic swap_access_trial(int point, int kind, string what, output bit result);
    logic [31:0] swept;
    logic [31:0] value;
    logic [31:0] status;
    bit          error_seen;
    int          waits;
    bit          aborted;
    int          old_page;
    int          rises_before;
    longint      done_before;
    bit          again;
    realtime     pending_at;

    restart_waiting(what);
    reg_expect(ADDR_IRQ_STATUS, 32'h3F, 32'h0, {what, ": IRQ_STATUS before a swap trial"});
    old_page = active_page;
    reg_write(ADDR_CTRL, 32'h3);
    chk.schedule_swap(plan_mem[1 - old_page], 2, $realtime);
    rises_before = irq_rises;
    done_before  = chk.dwells_done;

    wait_pattern_start();
    fork
      begin
        repeat (swap_strobe_edge[point]) @(posedge clk_tx);
        send_strobe(STROBE_START, 1);
      end
      begin
        repeat (swap_access_edge[point] + ((kind == SWAP_READ) ? 2 : 1)) @(posedge hclk);
        #SKEW;
        case (kind)
          SWAP_READ:  ahb_request(1'b0, ADDR_IRQ_STATUS, 3'b010, 32'h0, 1'b1, swept, error_seen, waits, aborted);
          SWAP_CLEAR: ahb_request(1'b1, ADDR_IRQ_STATUS, 3'b010, 32'h20, 1'b1, swept, error_seen, waits, aborted);
          default:    ahb_request(1'b1, ADDR_CTRL, 3'b010, 32'h3, 1'b1, swept, error_seen, waits, aborted);
        endcase
        if (error_seen || aborted) begin
          fail($sformatf("%s: access %0d against a swap got ERROR", what, kind));
        end
      end
    join

    // Dwell 0 has gone, so the packer has taken dwell 1 and fetched the new
    // page's entry 0 for dwell 2.
    wait_dwells(done_before + 1, 2000.0, {what, ": dwell 0 of a swap trial"});
    wait_between_dwells();
    reg_read(ADDR_STATUS, status);
    again = status[STATUS_PENDING];
    if (again && status[STATUS_PAGE] != old_page[0]) begin
      chk.swap_taken($realtime);
    end
    reg_read(ADDR_IRQ_STATUS, value);
    case (kind)
      SWAP_READ:  result = swept[IRQ_SWAP];
      SWAP_CLEAR: result = value[IRQ_SWAP];
      default:    result = !again;
    endcase
    if (status[STATUS_PAGE] == old_page[0]) begin
      fail($sformatf("%s: STATUS 0x%02h once the swap was fetched", what, status));
    end
    if (kind != SWAP_CLEAR && !value[IRQ_SWAP]) begin
      fail($sformatf("%s: IRQ_STATUS 0x%02h once the swap was fetched", what, value));
    end
    if (kind != SWAP_AGAIN && again) begin
      fail($sformatf("%s: a second swap pending after one request", what));
    end
    if (kind == SWAP_AGAIN && !again) begin
      chk.swap_requested($realtime);
    end

    // ahb_irq
    repeat (4) @(posedge hclk);
    if (ahb_irq != value[IRQ_SWAP] || irq_rises - rises_before > 1 ||
        (value[IRQ_SWAP] && irq_rises - rises_before != 1)) begin
      fail($sformatf("%s: ahb_irq %b after %0d rises, with SWAP_DONE %0d enabled alone", what, ahb_irq,
                     irq_rises - rises_before, value[IRQ_SWAP]));
    end
    if (kind == SWAP_CLEAR && !value[IRQ_SWAP]) begin
      swap_cleared_pulses += irq_rises - rises_before;
    end

    // Second swap, still pending once SWAP_DONE of the first is cleared
    if (again) begin
      reg_write(ADDR_IRQ_STATUS, 32'h20);
      reg_expect(ADDR_IRQ_STATUS, 32'h20, 32'h0, {what, ": SWAP_DONE cleared with a second swap pending"});
      pending_at = $realtime;
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_PENDING] || status[STATUS_PAGE] == old_page[0]) begin
        fail($sformatf("%s: STATUS 0x%02h with a second swap waiting for the next fetch of entry 0", what, status));
      end
      chk.swap_requested_again(pending_at);
      repeat (4) @(posedge hclk);
      if (ahb_irq) begin
        fail($sformatf("%s: ahb_irq high with SWAP_DONE cleared and a second swap pending", what));
      end
    end

    // The new page's entry 0 reaches the port as dwell 2. A second swap is
    // taken by the fetch for dwell 3, which the model expects from the old
    // page.
    release_dwell({what, ": dwell 1 of a swap trial"});
    release_dwell({what, ": dwell 2 of a swap trial"});
    if (again) begin
      reg_expect(ADDR_IRQ_STATUS, 32'h20, 32'h20, {what, ": SWAP_DONE of the second swap"});
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_PENDING] || status[STATUS_PAGE] != old_page[0]) begin
        fail($sformatf("%s: STATUS 0x%02h once the second swap was fetched", what, status));
      end
      repeat (4) @(posedge hclk);
      if (!ahb_irq || irq_rises - rises_before != 2) begin
        fail($sformatf("%s: ahb_irq %b after %0d rises, with two swaps and SWAP_DONE cleared between them", what,
                       ahb_irq, irq_rises - rises_before));
      end
      release_dwell({what, ": dwell 3 of a swap trial"});
    end
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_PENDING] || status[STATUS_PAGE] != (again ? old_page[0] : !old_page[0])) begin
      fail($sformatf("%s: STATUS 0x%02h after %0d swaps", what, status, again ? 2 : 1));
    end
    active_page = status[STATUS_PAGE];
    clear_irq(32'h20);
  endtask

  task automatic sweep_swap_access(string what);
    int    low;
    int    high;
    int    point;
    int    first_point;
    int    last_point;
    int    offset;
    bit    seen [$];
    bit    kept [$];
    bit    merged [$];
    bit    result;
    int    last_clear [3];
    int    crossings;
    bit    merge_expected;
    int    cycle_points [3][2];
    string arrival;
    string outcome;

    // One 4-unit dwell in both pages, the new one with its own beam and code
    plan_write_entry(0, make_entry(8'd35, 18'd5555, 16'(SHORT_UNITS), 1'b1));
    reg_write(ADDR_IRQ_ENABLE, 32'h20);
    clear_irq(32'h3F);

    // The read that first sees SWAP_DONE, found on the grid
    low  = 0;
    high = swap_access_edge.size() - 1;
    swap_access_trial(low, SWAP_READ, what, result);
    if (result) begin
      fail($sformatf("%s: a read with the strobe saw SWAP_DONE", what));
      return;
    end
    swap_access_trial(high, SWAP_READ, what, result);
    if (!result) begin
      fail($sformatf("%s: a read %0d/3 ns after the strobe did not see SWAP_DONE", what, high));
      return;
    end
    while (high - low > 1) begin
      point = (low + high) / 2;
      swap_access_trial(point, SWAP_READ, what, result);
      if (result) begin
        high = point;
      end else begin
        low = point;
      end
    end

    first_point = high - 7;
    last_point  = high + 7;
    for (point = first_point; point <= last_point; point++) begin
      swap_access_trial(point, SWAP_READ, what, result);
      seen.push_back(result);
      swap_access_trial(point, SWAP_CLEAR, what, result);
      kept.push_back(result);
      swap_access_trial(point, SWAP_AGAIN, what, result);
      merged.push_back(result);
      offset = 12 * swap_access_edge[point] - 5 * swap_strobe_edge[point];
      if (kept[$] == seen[$]) begin
        fail($sformatf("%s: access %0d/3 ns after the strobe: the read saw SWAP_DONE %0d, the W1C left it %0d",
                       what, offset, seen[$], kept[$]));
      end
    end

    // The last offset of each phase at which the read saw SWAP_DONE clear
    // reached the core in the cycle of the swap. Within a phase the read
    // sees the bit from one offset on and at every later one.
    crossings = 0;
    for (int phase = 0; phase < 3; phase++) begin
      last_clear[phase] = -1;
    end
    for (int index = 0; index + 3 < seen.size(); index++) begin
      offset = 12 * swap_access_edge[first_point + index] - 5 * swap_strobe_edge[first_point + index];
      if (12 * swap_access_edge[first_point + index + 3] - 5 * swap_strobe_edge[first_point + index + 3] !=
          offset + 3) begin
        fail($sformatf("%s: the swap access grid skips an offset after %0d/3 ns", what, offset));
      end
      if (!seen[index] && seen[index + 3]) begin
        last_clear[offset % 3] = offset;
        crossings++;
      end
      if (seen[index] && !seen[index + 3]) begin
        fail($sformatf("%s: a read %0d/3 ns after the strobe saw SWAP_DONE and one 1 ns later did not", what,
                       offset));
      end
    end
    info($sformatf("%s: accesses %0d/3, %0d/3 and %0d/3 ns after the strobe met the cycle of the swap; %0d ahb_irq pulses seen of cleared swaps",
                   what, last_clear[0], last_clear[1], last_clear[2], swap_cleared_pulses));
    if (crossings != 3) begin
      fail($sformatf("%s: the sweep met the cycle of the swap in %0d of the 3 phases", what, crossings));
    end

    // Second requests: merged before the cycle of the swap, a second swap
    // from that cycle on. Each phase must try the cycle before and the cycle
    // of the swap.
    for (int phase = 0; phase < 3; phase++) begin
      cycle_points[phase][0] = 0;
      cycle_points[phase][1] = 0;
    end
    for (int index = 0; crossings == 3 && index < merged.size(); index++) begin
      offset = 12 * swap_access_edge[first_point + index] - 5 * swap_strobe_edge[first_point + index];
      merge_expected = (offset < last_clear[offset % 3]);
      if (offset == last_clear[offset % 3] - 3) begin
        cycle_points[offset % 3][0]++;
      end
      if (offset == last_clear[offset % 3]) begin
        cycle_points[offset % 3][1]++;
      end
      if (merged[index] != merge_expected) begin
        arrival = merge_expected ? "before" : "in or after";
        outcome = merged[index] ? "merged" : "taken as a second swap";
        fail($sformatf("%s: a second swap request %0d/3 ns after the strobe reached the core %s the cycle of the swap and was %s",
                       what, offset, arrival, outcome));
      end
    end
    for (int phase = 0; crossings == 3 && phase < 3; phase++) begin
      if (cycle_points[phase][0] != 1 || cycle_points[phase][1] != 1) begin
        fail($sformatf("%s: the second requests of phase %0d did not meet both the cycle before the swap and its cycle",
                       what, phase));
      end
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h3F);
  endtask

  // --------------------------------------------------------------------------
  // Counter reads while the counter counts
  // --------------------------------------------------------------------------
  // A read returns the count before or after an event of the same cycle,
  // so successive reads never fall and never pass the final count.

  bit poll_on    = 1'b0;
  int poll_reads = 0;

  task automatic poll_counter(logic [15:0] address, int limit, string what);
    logic [31:0] value;
    logic [15:0] last;
    last = '0;
    while (poll_on) begin
      reg_read(address, value);
      if (value[15:0] < last || int'(value[15:0]) > limit) begin
        fail($sformatf("%s: counter 0x%04h reads %0d after %0d, at most %0d expected", what, address, value[15:0],
                       last, limit));
      end
      last = value[15:0];
      poll_reads++;
      #50.0;
    end
  endtask

  // A frame with an invalid MODCOD and one beat is dropped a fixed time
  // after it is queued, while the port waits. A read of DROP_COUNT is swept
  // across the drop on the grid of the swap search, and the search ends at
  // two neighbouring offsets whose reads reach the core in neighbouring
  // cycles, one of them the cycle of the drop. That read returns the count
  // before the drop.

  int count_access_edge [$];
  int count_queue_edge [$];

  task automatic count_trial(int point, string what, output bit counted);
    logic [31:0] count_before;
    logic [31:0] value;
    logic [31:0] count_after;
    bit          error_seen;
    int          waits;
    bit          aborted;
    reg_read(ADDR_DROP_COUNT, count_before);
    wait_between_dwells();
    while (pilots_in(chk.unit, SHORT_UNITS) != 0) begin
      @(posedge clk_tx);
      send_strobe(STROBE_START, 1);
      wait_dwells(chk.dwells_done + 1, 2000.0, {what, ": dwell count_before the count sweep"});
      wait_between_dwells();
    end
    wait_pattern_start();
    fork
      begin
        repeat (count_queue_edge[point]) @(posedge clk_tx);
        queue_frame(make_descriptor(5'd31, 1'b1, 1'b0, 8'd33, 8'd0), L, -1, 0.0);
      end
      begin
        repeat (count_access_edge[point] + 2) @(posedge hclk);
        #SKEW;
        ahb_request(1'b0, ADDR_DROP_COUNT, 3'b010, 32'h0, 1'b1, value, error_seen, waits, aborted);
        if (error_seen || aborted) begin
          fail($sformatf("%s: DROP_COUNT read against a drop got ERROR", what));
        end
      end
    join
    @(posedge clk_tx);
    send_strobe(STROBE_START, 1);
    wait_dwells(chk.dwells_done + 1, 5000.0, {what, ": dwell of the count sweep"});
    reg_read(ADDR_DROP_COUNT, count_after);
    if (count_after[15:0] != count_before[15:0] + 16'd1 || (value[15:0] != count_before[15:0] && value[15:0] != count_after[15:0])) begin
      fail($sformatf("%s: DROP_COUNT read %0d against a drop from %0d to %0d", what, value[15:0], count_before[15:0],
                     count_after[15:0]));
    end
    counted = value[15:0] == count_after[15:0];
  endtask

  task automatic search_count_against_drop(string what);
    int  low;
    int  high;
    int  point;
    bit  counted;
    build_grid(-150, 0, count_access_edge, count_queue_edge);
    low  = 0;
    high = count_access_edge.size() - 1;
    count_trial(low, what, counted);
    if (counted) begin
      fail($sformatf("%s: a read with the frame already counted its drop", what));
      return;
    end
    count_trial(high, what, counted);
    if (!counted) begin
      fail($sformatf("%s: a read %0d/3 ns after the frame did not count its drop", what,
                     12 * count_access_edge[high] - 5 * count_queue_edge[high]));
      return;
    end
    while (high - low > 1) begin
      point = (low + high) / 2;
      count_trial(point, what, counted);
      if (counted) begin
        high = point;
      end else begin
        low = point;
      end
    end
    info($sformatf("%s: a DROP_COUNT read %0d/3 ns after the frame is queued meets the drop and returns the count before it",
                   what, 12 * count_access_edge[low] - 5 * count_queue_edge[low]));
  endtask

  // --------------------------------------------------------------------------
  // A drop and a new descriptor in one cycle
  // --------------------------------------------------------------------------
  // A frame with an invalid MODCOD and one beat is dropped at the next field
  // decision after its beat. The next descriptor follows 0 to 47 cycles
  // after that beat, so the sweep brings a descriptor into the cycle of the
  // drop before it. Two valid frames then show that frames and descriptors
  // are still paired.

  task automatic sweep_drop_against_descriptor(string what);
    logic [31:0] value;
    int          seq_value;
    int          taken;
    longint      accepted;
    longint      dropped_before;
    longint      sent_before;
    logic [7:0]  beam;
    dropped_before = chk.frames_dropped;
    sent_before    = chk.frames_sent;
    strobe_auto = 1'b1;
    poll_on = 1'b1;
    fork
      poll_counter(ADDR_DROP_COUNT, int'(dropped_before) + 48, what);
    join_none
    for (int gap = 0; gap < 48; gap++) begin
      taken    = descriptors_taken;
      accepted = beats_accepted;
      queue_frame(make_descriptor(5'd0, 1'b1, 1'b0, 8'd20, 8'd0), L, -1, 0.0);
      while (beats_accepted == accepted) begin
        @(posedge clk_core);
      end
      repeat (gap) @(posedge clk_core);
    end
    poll_on = 1'b0;

    // The new page alternates beams 20 and 21 from dwell 8.
    reg_read(ADDR_DWELL_SEQ, value);
    seq_value = int'(value[7:0]) + 3;
    for (int frame = 0; frame < 2; frame++) begin
      beam = 8'(20 + (seq_value + frame - 8) % 2);
      queue_frame(make_descriptor(5'd25, 1'b1, 1'b0, beam, 8'(seq_value + frame)), 3240, -1, 0.0);
    end
    while (chk.frames_sent < sent_before + 2) begin
      if ($realtime > deadline - 2000.0) begin
        fail($sformatf("%s: the frames after the drop sweep were not sent", what));
        return;
      end
      #100.0;
    end
    wait_dwells(chk.dwells_done + 1, 20000.0, {what, ": after the drop sweep"});
    if (chk.frames_dropped != dropped_before + 48) begin
      fail($sformatf("%s: %0d frames dropped in the sweep, 48 expected", what, chk.frames_dropped - dropped_before));
    end
    reg_expect(ADDR_DROP_COUNT, 32'hFFFF, 32'(dropped_before + 48), {what, ": DROP_COUNT after the drop sweep"});
    info($sformatf("%s: %0d counter reads during the drops", what, poll_reads));
  endtask

  // --------------------------------------------------------------------------
  // Resets against the crossings of a dwell start
  // --------------------------------------------------------------------------
  // A strobe starts a dwell and an early strobe follows it, so the output
  // FIFO pointers, the start of the dwell and the EARLY toggle are crossing
  // when the reset falls, at each clk_tx edge of that sequence. After an
  // output reset only RESTART, and EARLY if its toggle was seen first, may
  // be set, and the counters stay. After a core reset nothing of the old
  // crossings may show.

  task automatic sweep_reset_against_crossings(string what);
    logic [31:0] value;
    logic [31:0] under_before;
    bit          core;
    traffic_on  = 1'b0;
    strobe_auto = 1'b1;
    for (int step = 0; step < 400 && (chk.pending_frames() != 0 || data_jobs.size() != 0); step++) begin
      #100.0;
    end
    if (chk.pending_frames() != 0) begin
      fail($sformatf("%s: %0d frames still queued before the reset sweep", what, chk.pending_frames()));
    end
    for (int trial = 0; trial < 16; trial++) begin
      core = trial >= 12;
      wait_between_dwells();
      clear_irq(32'h3F);
      reg_read(ADDR_UNDER_COUNT, under_before);
      wait_pattern_start();
      fork
        begin
          send_strobe(STROBE_START, 1);
          repeat (6) @(posedge clk_tx);
          send_strobe(STROBE_IGNORE, 1);
        end
        begin
          repeat (core ? trial - 4 : trial) @(posedge clk_tx);
          chk.begin_restart();
          #SKEW;
          if (core) begin
            rst_core_n = 1'b0;
          end else begin
            rst_tx_n = 1'b0;
          end
          #40.0;
          rst_core_n = 1'b1;
          rst_tx_n   = 1'b1;
        end
      join
      #300.0;
      if (core) begin
        wait_core_out_of_reset(what);
        reg_expect(ADDR_IRQ_STATUS, 32'h3F, 32'h04, {what, ": IRQ_STATUS after a core reset against the crossings"});
        reg_expect(ADDR_UNDER_COUNT, 32'hFFFF, 32'h0, {what, ": UNDER_COUNT after a core reset"});
        chk.flush_input();
        line_tracker_reset();
        active_page = 0;
      end else begin
        reg_read(ADDR_IRQ_STATUS, value);
        if ((value[5:0] & 6'b101111) != 6'b000100) begin
          fail($sformatf("%s: IRQ_STATUS 0x%02h after an output reset at edge %0d", what, value, trial));
        end
        reg_expect(ADDR_UNDER_COUNT, 32'hFFFF, under_before, {what, ": UNDER_COUNT after an output reset"});
      end
      restart_host(0, 32'h3F);
    end
  endtask

  // An output reset falls at clk_tx edges before and during an ENABLE write,
  // with the output disarmed. ENABLE reads 1 only if the write reached the
  // core after the reset had ended there, and then the output arms and
  // dwell 0 follows the first strobe.
  task automatic sweep_reset_against_enable(string what);
    logic [31:0] value;
    bit          error_seen;
    int          waits;
    bit          aborted;
    int          enabled;
    enabled = 0;
    for (int trial = 0; trial < 12; trial++) begin
      wait_between_dwells();
      chk.begin_restart();
      rst_tx_n = 1'b0;
      #40.0;
      rst_tx_n = 1'b1;
      #300.0;
      clear_irq(32'h3F);
      chk.start_epoch(plan_mem[active_page], sf_config, 0);
      expect_quiet  = 1'b0;
      start_pending = 1'b0;
      idle_cycles   = 0;
      wait_pattern_start();
      fork
        begin
          repeat (8) @(posedge hclk);
          #SKEW;
          ahb_request(1'b1, ADDR_CTRL, 3'b010, 32'h1, 1'b1, value, error_seen, waits, aborted);
          if (error_seen || aborted) begin
            fail($sformatf("%s: ENABLE write against an output reset got ERROR", what));
          end
        end
        begin
          repeat (3 * trial) @(posedge clk_tx);
          #SKEW;
          rst_tx_n = 1'b0;
          #40.0;
          rst_tx_n = 1'b1;
        end
      join
      #300.0;
      reg_read(ADDR_CTRL, value);
      if (value[CTRL_ENABLE]) begin
        enabled++;
        reg_expect(ADDR_STATUS, 32'hF, 32'h9, {what, ": STATUS with ENABLE written after an output reset"});
        strobe_auto = 1'b1;
        wait_dwells(chk.dwells_done + 1, 5000.0, {what, ": dwell 0 after ENABLE against an output reset"});
        strobe_auto = 1'b0;
      end else begin
        restart_host(0, 32'h3F);
      end
    end
    info($sformatf("%s: ENABLE against an output reset took effect %0d times of 12", what, enabled));
    if (enabled == 0 || enabled == 12) begin
      fail($sformatf("%s: the sweep did not cross the end of the output reset", what));
    end
  endtask

  // An output reset falls at 1 ns steps across the time at which the fetch
  // of dwell 2 takes a swap requested with the packer waiting in dwell 0.
  // The swap is taken by that fetch before the restart, or at once after
  // it, and either way exactly once: ACTIVE_PAGE changes once, SWAP_DONE is
  // set with RESTART, and after ENABLE the first dwell is entry 0 of the new
  // page. Both pages hold one 4-unit dwell, and each trial starts from a
  // restart, so the fetch comes at the same time after the strobe.
  task automatic sweep_restart_against_swap(string what);
    int old_page;
    wait_between_dwells();
    chk.begin_restart();
    rst_tx_n = 1'b0;
    #40.0;
    rst_tx_n = 1'b1;
    #300.0;
    plan_write_entry(0, make_entry(8'd85, 18'd8500, 16'(SHORT_UNITS), 1'b1));
    swap_now();
    plan_write_entry(0, make_entry(8'd86, 18'd8600, 16'(SHORT_UNITS), 1'b1));
    restart_host(0, 32'h3F);
    for (int step = 0; step < 24; step++) begin
      restart_waiting(what);
      old_page = active_page;
      reg_write(ADDR_CTRL, 32'h3);
      chk.schedule_swap(plan_mem[1 - old_page], 2, $realtime);
      wait_pattern_start();
      fork
        send_strobe(STROBE_START, 1);
        begin
          #(SKEW + 34.0 + step);
          chk.begin_restart();
          rst_tx_n = 1'b0;
          #40.0;
          rst_tx_n = 1'b1;
        end
      join
      #300.0;
      restart_host(0, 32'h3F);
      if (active_page == old_page) begin
        fail($sformatf("%s: an output reset %0d ns after the strobe left the swap untaken", what, 34 + step));
      end
    end
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  function automatic bit same_numbers(int got [$], int wanted [$]);
    if (got.size() != wanted.size()) begin
      return 1'b0;
    end
    foreach (got[index]) begin
      if (got[index] != wanted[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic finish_run();
    int total;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    chk.summary();
    if (hop_count > 0) begin
      $display("FIGURE hop_latency_cycles %0d", hop_worst);
    end
    info($sformatf("worst AHB wait states %0d, strobes ignored %0d, late starts %0d", ahb_worst_waits,
                   strobes_ignored, late_starts));
    info($sformatf("SWAP_DONE: %0d swaps followed, %0d requests merged, %0d made a second swap, ahb_irq judged at %0d hclk edges",
                   chk.swap_done_events, chk.swap_requests_merged, chk.swap_requests_again, irq_line_checks));
    total = failures + chk.errors;
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d bench errors and %0d east-port errors", failures, chk.errors);
      $display("BENCH FAIL");
      $error("%s failed", test_name);
      $finish;
    end
  endtask

  initial begin
    while (!finished) begin
      #1000.0;
      if ($realtime > deadline && !finished) begin
        fail($sformatf("watchdog: the run did not finish in %0.0f ns", deadline));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    rst_core_n    = 1'b0;
    rst_tx_n      = 1'b0;
    ahb_hresetn   = 1'b0;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = 2'b00;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'b010;
    ahb_hburst    = 3'b000;
    ahb_hprot     = 4'b0011;
    ahb_hwdata    = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    test_at_speed = 1'b0;
    scan_in       = '0;
    plan_mem[0]   = empty_page();
    plan_mem[1]   = empty_page();
    traffic_page      = empty_page();
    traffic_next_page = empty_page();
    chk = new("east port");

    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    chk.verbose = $test$plusargs("verbose");
    sf_config = {4'h0, 4'($urandom()), 8'($urandom())};
    info($sformatf("seed %0d, clk_core period %0.3f ns, SF_CONFIG 0x%03h", seed, core_period, sf_config));

    case (test_name)
      "workload":   run_workload();
      "longframes": run_longframes();
      "drops":      run_drops();
      "swap":       run_swap();
      "oddlen":     run_oddlen();
      "pause":      run_pause();
      "buffer":     run_buffer();
      "queue":      run_queue();
      "wrap":       run_wrap();
      "events":     run_events();
      "resets":     run_resets();
      "minresets":  run_minresets();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
