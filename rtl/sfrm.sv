// ============================================================================
// sfrm.sv    superframe framer top level
// ============================================================================

module sfrm
  import sfrm_pkg::*;
(
  // West, clk_core
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic [BEAT_W-1:0] sym_tdata,
  input  logic              sym_tvalid,
  input  logic              sym_tlast,
  output logic              sym_tready,
  input  logic [31:0]       desc_data,
  input  logic              desc_valid,
  output logic              desc_ready,

  // East, clk_tx
  input  logic              clk_tx,
  input  logic              rst_tx_n,
  output logic [BEAT_W-1:0] tx_data,
  output logic              tx_valid,
  output logic              tx_dwell,
  output logic [LANES-1:0]  tx_keep,
  input  logic              hop_strobe,

  // North, hclk
  input  logic              hclk,
  input  logic              ahb_hresetn,
  input  logic              ahb_hsel,
  input  logic [15:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [2:0]        ahb_hburst,
  input  logic [3:0]        ahb_hprot,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic              ahb_irq,

  // South, test
  input  logic              scan_clk,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic              test_at_speed,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out
);

  // Chains are stitched after placement, which rewires scan_in and scan_out.
  // hburst and hprot carry nothing that this slave uses.
  logic unused_inputs;
  assign unused_inputs = ^{scan_in, ahb_hburst, ahb_hprot};
  assign scan_out      = '0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk;
  logic tx_clk;
  logic ahb_clk;

  sfrm_occ u_occ_core (
    .func_clk      (clk_core),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .test_at_speed (test_at_speed),
    .clk_out       (core_clk)
  );

  sfrm_occ u_occ_tx (
    .func_clk      (clk_tx),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .test_at_speed (test_at_speed),
    .clk_out       (tx_clk)
  );

  sfrm_clock_mux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (ahb_clk)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Each reset pin has a synchronizer in every domain that it reaches.
  // ahb_hresetn is timed as an hclk input and is used directly, so the slave
  // leaves reset on the same edge as the bus manager.

  logic rst_core;
  logic rst_tx;
  logic rst_ahb;
  logic core_reset_tx;
  logic core_reset_ahb;
  logic tx_reset_core;

  sfrm_reset_sync u_rst_core (
    .clk      (core_clk),
    .rst_n_in (rst_core_n),
    .rst      (rst_core)
  );

  sfrm_reset_sync u_rst_tx (
    .clk      (tx_clk),
    .rst_n_in (rst_tx_n),
    .rst      (rst_tx)
  );

  sfrm_reset_sync u_rst_core_tx (
    .clk      (tx_clk),
    .rst_n_in (rst_core_n),
    .rst      (core_reset_tx)
  );

  sfrm_reset_sync u_rst_core_ahb (
    .clk      (ahb_clk),
    .rst_n_in (rst_core_n),
    .rst      (core_reset_ahb)
  );

  sfrm_reset_sync u_rst_tx_core (
    .clk      (core_clk),
    .rst_n_in (rst_tx_n),
    .rst      (tx_reset_core)
  );

  assign rst_ahb = ~ahb_hresetn;

  // ==========================================================================
  // Framer
  // ==========================================================================

  logic              enable;
  logic              restart;
  logic              dwell_valid;
  logic [7:0]        dwell_beam;
  logic [15:0]       dwell_units;
  logic              dwell_pop;
  logic [7:0]        sf_row;
  logic [3:0]        sf_format;
  logic              beat_valid;
  logic [BEAT_W-1:0] beat_data;
  logic [LANES-1:0]  beat_keep;
  logic [LANES-1:0]  beat_scramble;
  logic              beat_first;
  logic              beat_last;
  logic              out_stall;
  logic              running;
  logic [7:0]        dwell_seq;
  logic              ev_drop;
  logic              ev_fill;
  logic              ev_sf_start;

  sfrm_framer u_framer (
    .clk           (core_clk),
    .rst           (rst_core),
    .restart       (restart),
    .enable        (enable),
    .sym_tdata     (sym_tdata),
    .sym_tvalid    (sym_tvalid),
    .sym_tlast     (sym_tlast),
    .sym_tready    (sym_tready),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .dwell_valid   (dwell_valid),
    .dwell_beam    (dwell_beam),
    .dwell_units   (dwell_units),
    .dwell_pop     (dwell_pop),
    .sf_row        (sf_row),
    .sf_format     (sf_format),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_scramble (beat_scramble),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .out_stall     (out_stall),
    .running       (running),
    .dwell_seq     (dwell_seq),
    .ev_drop       (ev_drop),
    .ev_fill       (ev_fill),
    .ev_sf_start   (ev_sf_start)
  );

  // ==========================================================================
  // Hopping plan and start states
  // ==========================================================================

  logic        jump_start;
  logic [17:0] jump_code;
  logic        jump_done;
  logic [17:0] jump_x_start;
  logic [17:0] jump_x_offset;
  logic        code_push;
  logic        code_flush;
  logic        swap_request;
  logic        swap_pending;
  logic        swap_done;
  logic        active_page;
  logic        page_request;
  logic        page_done;
  logic        page_error;
  logic [31:0] page_rdata;
  logic [11:0] host_addr;
  logic        host_write;
  logic [1:0]  host_size;
  logic [31:0] host_wdata;

  sfrm_hopplan u_hopplan (
    .clk          (core_clk),
    .rst          (rst_core),
    .restart_hold (tx_reset_core),
    .running      (running),
    .dwell_pop    (dwell_pop),
    .dwell_valid  (dwell_valid),
    .dwell_beam   (dwell_beam),
    .dwell_units  (dwell_units),
    .jump_start   (jump_start),
    .jump_code    (jump_code),
    .jump_done    (jump_done),
    .code_push    (code_push),
    .code_flush   (code_flush),
    .swap_request (swap_request),
    .swap_pending (swap_pending),
    .swap_done    (swap_done),
    .active_page  (active_page),
    .host_request (page_request),
    .host_addr    (host_addr),
    .host_write   (host_write),
    .host_size    (host_size),
    .host_wdata   (host_wdata),
    .host_done    (page_done),
    .host_error   (page_error),
    .host_rdata   (page_rdata)
  );

  sfrm_codejump u_codejump (
    .clk      (core_clk),
    .rst      (rst_core),
    .cancel   (code_flush),
    .start    (jump_start),
    .code     (jump_code),
    .done     (jump_done),
    .x_start  (jump_x_start),
    .x_offset (jump_x_offset)
  );

  // ==========================================================================
  // Scrambler and output crossing
  // ==========================================================================

  logic              scrambled_valid;
  logic [BEAT_W-1:0] scrambled_data;
  logic [LANES-1:0]  scrambled_keep;
  logic              scrambled_first;
  logic              scrambled_last;

  sfrm_scrambler u_scrambler (
    .clk           (core_clk),
    .rst           (rst_core),
    .clear         (tx_reset_core),
    .code_flush    (code_flush),
    .code_push     (code_push),
    .code_x_start  (jump_x_start),
    .code_x_offset (jump_x_offset),
    .in_valid      (beat_valid),
    .in_data       (beat_data),
    .in_keep       (beat_keep),
    .in_scramble   (beat_scramble),
    .in_first      (beat_first),
    .in_last       (beat_last),
    .out_valid     (scrambled_valid),
    .out_data      (scrambled_data),
    .out_keep      (scrambled_keep),
    .out_first     (scrambled_first),
    .out_last      (scrambled_last)
  );

  logic              head_valid;
  logic [BEAT_W-1:0] head_data;
  logic [LANES-1:0]  head_keep;
  logic              head_first;
  logic              head_last;
  logic              head_pop;

  sfrm_cdc_out u_cdc_out (
    .wr_clk     (core_clk),
    .wr_rst     (rst_core),
    .wr_hold    (tx_reset_core),
    .wr_valid   (scrambled_valid),
    .wr_data    (scrambled_data),
    .wr_keep    (scrambled_keep),
    .wr_first   (scrambled_first),
    .wr_last    (scrambled_last),
    .wr_stall   (out_stall),
    .rd_clk     (tx_clk),
    .rd_rst     (rst_tx),
    .rd_hold    (core_reset_tx),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_keep  (head_keep),
    .head_first (head_first),
    .head_last  (head_last),
    .head_pop   (head_pop)
  );

  logic       armed_tx;
  logic [2:0] underrun_gray;
  logic       early_toggle;

  sfrm_tx_out u_tx_out (
    .clk             (tx_clk),
    .rst             (rst_tx),
    .hold            (core_reset_tx),
    .enable          (enable),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_keep       (head_keep),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_pop        (head_pop),
    .hop_strobe      (hop_strobe),
    .tx_data         (tx_data),
    .tx_valid        (tx_valid),
    .tx_dwell        (tx_dwell),
    .tx_keep         (tx_keep),
    .armed           (armed_tx),
    .underrun_gray   (underrun_gray),
    .early_toggle    (early_toggle)
  );

  // ==========================================================================
  // Host interface and registers
  // ==========================================================================

  logic        irq_pending;
  logic        reg_request;
  logic        reg_done;
  logic [31:0] reg_rdata;

  sfrm_ahb u_ahb (
    .hclk         (ahb_clk),
    .hrst         (rst_ahb),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hrdata       (ahb_hrdata),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .irq          (ahb_irq),
    .core_reset_h (core_reset_ahb),
    .core_clk     (core_clk),
    .core_rst     (rst_core),
    .irq_pending  (irq_pending),
    .reg_request  (reg_request),
    .page_request (page_request),
    .core_addr    (host_addr),
    .core_write   (host_write),
    .core_size    (host_size),
    .core_wdata   (host_wdata),
    .reg_done     (reg_done),
    .reg_rdata    (reg_rdata),
    .page_done    (page_done),
    .page_error   (page_error),
    .page_rdata   (page_rdata)
  );

  sfrm_regs u_regs (
    .clk                (core_clk),
    .rst                (rst_core),
    .tx_reset           (tx_reset_core),
    .host_request       (reg_request),
    .host_addr          (host_addr[5:2]),
    .host_write         (host_write),
    .host_wdata         (host_wdata[11:0]),
    .host_done          (reg_done),
    .host_rdata         (reg_rdata),
    .enable             (enable),
    .restart            (restart),
    .swap_request       (swap_request),
    .sf_row             (sf_row),
    .sf_format          (sf_format),
    .irq_pending        (irq_pending),
    .running            (running),
    .swap_pending       (swap_pending),
    .swap_done          (swap_done),
    .active_page        (active_page),
    .armed_tx           (armed_tx),
    .dwell_seq          (dwell_seq),
    .ev_drop            (ev_drop),
    .ev_fill            (ev_fill),
    .ev_sf_start        (ev_sf_start),
    .underrun_gray_tx   (underrun_gray),
    .early_toggle_tx    (early_toggle)
  );

endmodule
