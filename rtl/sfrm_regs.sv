// ============================================================================
// sfrm_regs.sv    core registers, counters and interrupt
// ============================================================================

module sfrm_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        tx_reset,

  // Host access
  input  logic        host_request,
  input  logic [5:2]  host_addr,
  input  logic        host_write,
  input  logic [11:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata,

  // Control
  output logic        enable,
  output logic        restart,
  output logic        swap_request,
  output logic [7:0]  sf_row,
  output logic [3:0]  sf_format,
  output logic        irq_pending,

  // Status
  input  logic        running,
  input  logic        swap_pending,
  input  logic        active_page,
  input  logic        armed_tx,
  input  logic [7:0]  dwell_seq,

  // Events
  input  logic        ev_drop,
  input  logic        ev_fill,
  input  logic        ev_sf_start,
  input  logic        swap_done,
  input  logic [2:0]  underrun_gray_tx,
  input  logic        early_toggle_tx
);

  // Register offsets, word index of the byte address
  localparam logic [5:2] CTRL        = 4'h4;
  localparam logic [5:2] STATUS      = 4'h5;
  localparam logic [5:2] IRQ_STATUS  = 4'h6;
  localparam logic [5:2] IRQ_ENABLE  = 4'h7;
  localparam logic [5:2] DROP_COUNT  = 4'h8;
  localparam logic [5:2] FILL_COUNT  = 4'h9;
  localparam logic [5:2] UNDER_COUNT = 4'hA;
  localparam logic [5:2] SF_CONFIG   = 4'hB;
  localparam logic [5:2] SF_COUNT    = 4'hC;
  localparam logic [5:2] DWELL_SEQ   = 4'hD;

  // IRQ_STATUS bits
  localparam int IRQ_DROP     = 0;
  localparam int IRQ_FILL     = 1;
  localparam int IRQ_RESTART  = 2;
  localparam int IRQ_UNDERRUN = 3;
  localparam int IRQ_EARLY    = 4;
  localparam int IRQ_SWAP     = 5;

  // --------------------------------------------------------------------------
  // Crossings from clk_tx
  // --------------------------------------------------------------------------

  logic       armed;
  logic [2:0] underrun_synced;
  logic       early_synced;
  logic [2:0] underrun_seen;
  logic [2:0] underrun_now;
  logic       early_seen;
  logic [2:0] underrun_new;
  logic       ev_early;

  sfrm_sync #(.WIDTH(5)) u_tx_sync (
    .clk (clk),
    .d   ({armed_tx, underrun_gray_tx, early_toggle_tx}),
    .q   ({armed, underrun_synced, early_synced})
  );

  assign underrun_now = {underrun_synced[2], ^underrun_synced[2:1], ^underrun_synced};

  // The count and the toggle return to zero when the output domain resets,
  // so changes are ignored while that reset is seen here.
  always_ff @(posedge clk) begin
    if (rst) begin
      underrun_seen <= '0;
      early_seen    <= 1'b0;
      underrun_new  <= '0;
      ev_early      <= 1'b0;
    end else begin
      underrun_seen <= underrun_now;
      early_seen    <= early_synced;
      underrun_new  <= tx_reset ? 3'd0 : underrun_now - underrun_seen;
      ev_early      <= !tx_reset && (early_synced != early_seen);
    end
  end

  // Restart on the rising edge of the output domain reset
  logic tx_reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_reset_seen <= 1'b0;
      restart       <= 1'b0;
    end else begin
      tx_reset_seen <= tx_reset;
      restart       <= tx_reset && !tx_reset_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic        write_strobe;
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_events;
  logic [15:0] drop_count;
  logic [15:0] fill_count;
  logic [15:0] under_count;
  logic [15:0] sf_count;

  assign write_strobe = host_request && host_write;

  // ENABLE follows the swap request of the same write by one cycle, so that
  // a swap requested together with ENABLE is taken before the packer starts.
  // ENABLE stays low while the output domain is in reset, and the restart
  // pulse wins over a write.
  logic ctrl_write;
  logic ctrl_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_request <= 1'b0;
      ctrl_write   <= 1'b0;
      ctrl_enable  <= 1'b0;
      enable       <= 1'b0;
    end else begin
      swap_request <= write_strobe && host_addr == CTRL && host_wdata[1];
      ctrl_write   <= write_strobe && host_addr == CTRL;
      ctrl_enable  <= host_wdata[0];
      if (tx_reset || restart) begin
        enable <= 1'b0;
      end else if (ctrl_write) begin
        enable <= ctrl_enable;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sf_row    <= '0;
      sf_format <= '0;
    end else if (write_strobe && host_addr == SF_CONFIG) begin
      sf_row    <= host_wdata[7:0];
      sf_format <= host_wdata[11:8];
    end
  end

  // Interrupts, a new event wins over a clear in the same cycle
  always_comb begin
    irq_events               = '0;
    irq_events[IRQ_DROP]     = ev_drop;
    irq_events[IRQ_FILL]     = ev_fill;
    irq_events[IRQ_RESTART]  = restart;
    irq_events[IRQ_UNDERRUN] = underrun_new != 3'd0;
    irq_events[IRQ_EARLY]    = ev_early;
    irq_events[IRQ_SWAP]     = swap_done;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status  <= 6'h04;
      irq_enable  <= 6'h04;
      irq_pending <= 1'b0;
    end else begin
      if (write_strobe && host_addr == IRQ_STATUS) begin
        irq_status <= (irq_status & ~host_wdata[5:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      if (write_strobe && host_addr == IRQ_ENABLE) begin
        irq_enable <= host_wdata[5:0];
      end
      irq_pending <= |(irq_status & irq_enable);
    end
  end

  // Counters
  function automatic logic [15:0] saturating(logic [15:0] count, logic [2:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(events);
    if (sum[16]) begin
      return 16'hFFFF;
    end
    return sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count  <= '0;
      fill_count  <= '0;
      under_count <= '0;
      sf_count    <= '0;
    end else begin
      drop_count  <= saturating(drop_count, 3'(ev_drop));
      fill_count  <= saturating(fill_count, 3'(ev_fill));
      under_count <= saturating(under_count, underrun_new);
      sf_count    <= sf_count + 16'(ev_sf_start);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (host_addr)
      CTRL:        read_value[1:0]  = {swap_pending, enable};
      STATUS:      read_value[3:0]  = {armed, active_page, swap_pending, running};
      IRQ_STATUS:  read_value[5:0]  = irq_status;
      IRQ_ENABLE:  read_value[5:0]  = irq_enable;
      DROP_COUNT:  read_value[15:0] = drop_count;
      FILL_COUNT:  read_value[15:0] = fill_count;
      UNDER_COUNT: read_value[15:0] = under_count;
      SF_CONFIG:   read_value[11:0] = {sf_format, sf_row};
      SF_COUNT:    read_value[15:0] = sf_count;
      DWELL_SEQ:   read_value[7:0]  = dwell_seq;
      default:     read_value       = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_done  <= 1'b0;
      host_rdata <= '0;
    end else begin
      host_done <= host_request;
      if (host_request) begin
        host_rdata <= read_value;
      end
    end
  end

endmodule
