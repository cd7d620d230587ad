// ============================================================================
// sfrm_fbuf.sv    frame buffer, sixteen SRAM macros in two groups
// ============================================================================

module sfrm_fbuf
  import sfrm_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst,

  // Line writes
  input  logic [BEAT_W-1:0]                            beat_data,
  input  logic [LINE_SYMBOLS-1:0]                      beat_rotate,
  input  logic [FB_GROUPS-1:0][LINE_SYMBOLS-1:0]       symbol_enable,
  input  logic [FB_GROUPS-1:0]                         line_write,
  input  logic [FB_GROUPS-1:0][FB_LINE_W-2:0]          line_address,

  // Line reads
  input  logic                                         read_request,
  input  logic [FB_LINE_W-1:0]                         read_address,
  output logic [FB_GROUPS-1:0]                         read_done,
  output logic [FB_GROUPS-1:0][LINE_SYMBOLS*SYM_W-1:0] read_line
);

  localparam int WORDS  = LINE_SYMBOLS / 2;
  localparam int WORD_W = 2 * SYM_W;
  localparam int GROUPS = FB_GROUPS;
  localparam int ADDR_W = FB_LINE_W - 1;

  // ==========================================================================
  // Write data, one line register per group
  // ==========================================================================

  // The rotator places the beat's lanes at their line positions. A line is
  // complete one cycle after its write command is registered, and the macro
  // takes it on the edge that may load the first symbols of the group's next
  // line.
  logic [LINE_SYMBOLS-1:0][SYM_W-1:0]             rotated;
  logic [GROUPS-1:0][LINE_SYMBOLS-1:0][SYM_W-1:0] write_line;

  always_comb begin
    for (int q = 0; q < LINE_SYMBOLS; q++) begin
      rotated[q] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        rotated[q] = rotated[q]
                   | (beat_data[lane * SYM_W +: SYM_W] & {SYM_W{beat_rotate[(q - lane + LINE_SYMBOLS) % LINE_SYMBOLS]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int q = 0; q < LINE_SYMBOLS; q++) begin
        if (symbol_enable[g][q]) begin
          write_line[g][q] <= rotated[q];
        end
      end
    end
  end

  // ==========================================================================
  // Access selection per group
  // ==========================================================================

  logic [GROUPS-1:0]              write_hit;
  logic [GROUPS-1:0]              read_hit;
  logic [GROUPS-1:0]              ce_q;
  logic [GROUPS-1:0]              we_q;
  logic [GROUPS-1:0][ADDR_W-1:0]  addr_q;
  logic [GROUPS-1:0]              read_issued_q;
  logic [GROUPS-1:0]              read_sampled_q;

  // Writes take the group, the prefetch never asks for it in that cycle.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      write_hit[g] = line_write[g];
      read_hit[g]  = read_request & (read_address[0] == 1'(g)) & ~write_hit[g];
    end
  end

  // Macro inputs, one register set per group driving its pins directly
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= '0;
      we_q <= '0;
    end else begin
      ce_q <= write_hit | read_hit;
      we_q <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (write_hit[g]) begin
        addr_q[g] <= line_address[g];
      end else if (read_hit[g]) begin
        addr_q[g] <= read_address[FB_LINE_W-1:1];
      end
    end
  end

  // Read pipeline, the data lands two cycles after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued_q  <= '0;
      read_sampled_q <= '0;
      read_done      <= '0;
    end else begin
      read_issued_q  <= read_hit;
      read_sampled_q <= read_issued_q;
      read_done      <= read_sampled_q;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  for (genvar i = 0; i < FB_MACROS; i++) begin : g_bank
    localparam int GROUP = i / WORDS;
    localparam int WORD  = i % WORDS;

    logic [63:0]       rdata;
    logic [WORD_W-1:0] landing_q;

    // Tag bits are not used and are written as zero.
    sfrm_sram_256x64 u_ram (
      .clk   (clk),
      .ce    (ce_q[GROUP]),
      .we    (we_q[GROUP]),
      .addr  (addr_q[GROUP]),
      .wdata ({{(64 - WORD_W){1'b0}}, write_line[GROUP][2 * WORD + 1], write_line[GROUP][2 * WORD]}),
      .rdata (rdata)
    );

    // Read data register beside the macro
    always_ff @(posedge clk) begin
      if (read_sampled_q[GROUP]) begin
        landing_q <= rdata[WORD_W-1:0];
      end
    end

    assign read_line[GROUP][WORD * WORD_W +: WORD_W] = landing_q;

    logic unused_tag;
    assign unused_tag = ^rdata[63:WORD_W];
  end

endmodule
