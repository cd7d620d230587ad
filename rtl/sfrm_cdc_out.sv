// ============================================================================
// sfrm_cdc_out.sv    64-entry output FIFO from clk_core to clk_tx
// ============================================================================

module sfrm_cdc_out
  import sfrm_pkg::*;
(
  // Write side, clk_core
  input  logic              wr_clk,
  input  logic              wr_rst,
  input  logic              wr_hold,
  input  logic              wr_valid,
  input  logic [BEAT_W-1:0] wr_data,
  input  logic [LANES-1:0]  wr_keep,
  input  logic              wr_first,
  input  logic              wr_last,
  output logic              wr_stall,

  // Read side, clk_tx
  input  logic              rd_clk,
  input  logic              rd_rst,
  input  logic              rd_hold,
  output logic              head_valid,
  output logic [BEAT_W-1:0] head_data,
  output logic [LANES-1:0]  head_keep,
  output logic              head_first,
  output logic              head_last,
  input  logic              head_pop
);

  localparam int DEPTH       = 64;
  localparam int PTR_W       = 7;
  localparam int SLACK       = 16;
  localparam int STALL_LEVEL = DEPTH - SLACK;
  localparam int KEEP_LSB    = BEAT_W;
  localparam int FIRST_BIT   = BEAT_W + LANES;
  localparam int LAST_BIT    = BEAT_W + LANES + 1;
  localparam int QUEUE_DEPTH = 3;

  function automatic logic [PTR_W-1:0] to_gray(logic [PTR_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] binary;
    binary[PTR_W-1] = gray[PTR_W-1];
    for (int k = PTR_W - 2; k >= 0; k--) begin
      binary[k] = binary[k+1] ^ gray[k];
    end
    return binary;
  endfunction

  // Pointers that cross
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] rd_gray;

  // ==========================================================================
  // Write side
  // ==========================================================================
  // The side is held clear while the output domain is in reset, so that both
  // pointer sets start from zero together.

  logic             wr_clear;
  logic [127:0]     entry_in;
  logic             wen;
  logic [5:0]       waddr;
  logic [127:0]     wentry;
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] rd_gray_synced;
  logic [PTR_W-1:0] rd_ptr_seen;
  logic [PTR_W-1:0] used;

  assign wr_clear = wr_rst || wr_hold;

  always_comb begin
    entry_in                     = '0;
    entry_in[BEAT_W-1:0]         = wr_data;
    entry_in[KEEP_LSB +: LANES]  = wr_keep;
    entry_in[FIRST_BIT]          = wr_first;
    entry_in[LAST_BIT]           = wr_last;
  end

  // Macro inputs
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wen    <= 1'b0;
      waddr  <= '0;
      wentry <= '0;
      wr_ptr <= '0;
    end else begin
      wen <= wr_valid;
      if (wr_valid) begin
        waddr  <= wr_ptr[5:0];
        wentry <= entry_in;
        wr_ptr <= wr_ptr + 1'b1;
      end
    end
  end

  // The Gray pointer moves on the edge that writes the entry
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_gray <= '0;
    end else begin
      wr_gray <= to_gray(wr_ptr);
    end
  end

  sfrm_sync #(.WIDTH(PTR_W)) u_rd_ptr_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_synced)
  );

  // Fill level and stall, from a read pointer that lags, so the count is high
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      rd_ptr_seen <= '0;
      wr_stall    <= 1'b1;
    end else begin
      rd_ptr_seen <= from_gray(rd_gray_synced);
      wr_stall    <= used >= PTR_W'(STALL_LEVEL);
    end
  end

  assign used = wr_ptr - rd_ptr_seen;

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic        ren;
  logic [5:0]  raddr;
  logic [63:0] rdata_low;
  logic [63:0] rdata_high;

  sfrm_regfile_64x64 u_fifo_lo (
    .wclk  (wr_clk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wentry[63:0]),
    .rclk  (rd_clk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata_low)
  );

  sfrm_regfile_64x64 u_fifo_hi (
    .wclk  (wr_clk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wentry[127:64]),
    .rclk  (rd_clk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata_high)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================
  // Held clear while the core domain is in reset.

  logic             rd_clear;
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] wr_gray_synced;
  logic [PTR_W-1:0] wr_ptr_seen;
  logic             read_data_valid;
  logic             issue;
  logic [127:0]     rentry;

  assign rd_clear = rd_rst || rd_hold;
  assign rentry   = {rdata_high, rdata_low};

  sfrm_sync #(.WIDTH(PTR_W)) u_wr_ptr_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_synced)
  );

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      wr_ptr_seen <= '0;
    end else begin
      wr_ptr_seen <= from_gray(wr_gray_synced);
    end
  end

  // Head queue
  // Three entries cover the read latency of the issue register, the macro
  // and the entry register, so the queue can give one beat every cycle.

  logic [OUT_ENTRY_W-1:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic [1:0]             queue_count;
  logic [2:0]             reserved;

  assign reserved = 3'(queue_count) + 3'(ren) + 3'(read_data_valid) - 3'(head_pop);
  assign issue    = (wr_ptr_seen != rd_ptr) && (reserved < 3'(QUEUE_DEPTH));

  function automatic logic [1:0] next_slot(logic [1:0] slot);
    return (slot == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      ren             <= 1'b0;
      raddr           <= '0;
      rd_ptr          <= '0;
      read_data_valid <= 1'b0;
    end else begin
      ren             <= issue;
      read_data_valid <= ren;
      if (issue) begin
        raddr  <= rd_ptr[5:0];
        rd_ptr <= rd_ptr + 1'b1;
      end
    end
  end

  // The Gray pointer moves on the edge that reads the entry
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_gray <= '0;
    end else begin
      rd_gray <= to_gray(rd_ptr);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        queue_entry[slot] <= '0;
      end
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (read_data_valid && queue_tail == 2'(slot)) begin
          queue_entry[slot] <= rentry[OUT_ENTRY_W-1:0];
        end
      end
      if (read_data_valid) begin
        queue_tail <= next_slot(queue_tail);
      end
      if (head_pop) begin
        queue_head <= next_slot(queue_head);
      end
      queue_count <= queue_count + 2'(read_data_valid) - 2'(head_pop);
    end
  end

  assign head_valid = queue_count != 2'd0;
  assign head_data  = queue_entry[queue_head][BEAT_W-1:0];
  assign head_keep  = queue_entry[queue_head][KEEP_LSB +: LANES];
  assign head_first = queue_entry[queue_head][FIRST_BIT];
  assign head_last  = queue_entry[queue_head][LAST_BIT];

  // Entry bits above the last flag are written as zero and never read
  logic unused_entry;
  assign unused_entry = ^rentry[127:OUT_ENTRY_W];

endmodule
