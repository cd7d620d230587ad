// ============================================================================
// sfrm_ahb.sv    AHB-Lite slave and handshake into clk_core
// ============================================================================

module sfrm_ahb (
  // AHB-Lite, hclk
  input  logic        hclk,
  input  logic        hrst,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  input  logic        core_reset_h,

  // Core side, clk_core
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        irq_pending,
  output logic        reg_request,
  output logic        page_request,
  output logic [11:0] core_addr,
  output logic        core_write,
  output logic [1:0]  core_size,
  output logic [31:0] core_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        page_done,
  input  logic        page_error,
  input  logic [31:0] page_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5346_524D;

  // Handshake, four-phase
  logic        request;
  logic        acknowledge;
  logic [12:0] held_addr;
  logic        held_write;
  logic [1:0]  held_size;
  logic [31:0] held_wdata;
  logic [31:0] response_data;
  logic        response_error;

  // ==========================================================================
  // hclk side
  // ==========================================================================

  logic acknowledge_synced;

  sfrm_sync #(.WIDTH(1)) u_ack_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  logic irq_synced;

  sfrm_sync #(.WIDTH(1)) u_irq_sync (
    .clk (hclk),
    .d   (irq_pending),
    .q   (irq_synced)
  );

  // Interrupt output, low through an AHB reset
  always_ff @(posedge hclk) begin
    if (hrst) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_synced;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic accept;
  logic word_access;
  logic size_aligned;
  logic is_id;
  logic is_hstatus;
  logic is_register;
  logic is_writable;
  logic is_shadow;
  logic is_active;
  logic is_core;
  logic decode_error;

  // NONSEQ and SEQ are taken alike, and IDLE and BUSY are not transfers
  logic unused_htrans;

  assign accept        = hsel && hready && htrans[1];
  assign unused_htrans = htrans[0];

  assign word_access = hsize == 3'd2 && haddr[1:0] == 2'b00;

  always_comb begin
    case (hsize)
      3'd0:    size_aligned = 1'b1;
      3'd1:    size_aligned = !haddr[0];
      3'd2:    size_aligned = haddr[1:0] == 2'b00;
      default: size_aligned = 1'b0;
    endcase
  end

  // Windows
  assign is_id       = haddr[15:2] == 14'h0000;
  assign is_hstatus  = haddr[15:2] == 14'h0001;
  assign is_register = haddr[15:6] == '0 && haddr[5:2] >= 4'h4 && haddr[5:2] <= 4'hD;
  // Writable registers: CTRL, IRQ_STATUS, IRQ_ENABLE and SF_CONFIG
  assign is_writable = haddr[5:2] == 4'h4 || haddr[5:2] == 4'h6 || haddr[5:2] == 4'h7 || haddr[5:2] == 4'hB;
  assign is_shadow   = haddr[15:11] == 5'b00010;
  assign is_active   = haddr[15:11] == 5'b00011;
  assign is_core     = is_register || is_shadow || is_active;

  always_comb begin
    if (is_id || is_hstatus) begin
      decode_error = hwrite || !word_access;
    end else if (is_register) begin
      decode_error = !word_access || (hwrite && !is_writable) || core_reset_h;
    end else if (is_shadow) begin
      decode_error = !size_aligned || core_reset_h;
    end else if (is_active) begin
      decode_error = !size_aligned || hwrite || core_reset_h;
    end else begin
      decode_error = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer sequencing
  // --------------------------------------------------------------------------
  // hreadyout and hresp come straight from registers. A core access waits for
  // the previous handshake to return to idle before it raises the request.
  // The held request words are kept out of the AHB reset, because clk_core
  // can still see the request for a few cycles after the reset clears it.

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND,
    BUS_WRITE_DATA,
    BUS_ISSUE,
    BUS_WAIT
  } bus_state_t;

  bus_state_t bus_state;

  // Settling after an hclk reset
  // The core may raise an acknowledge for a request that fell in the reset
  // up to three core cycles later, and it takes up to three hclk edges to be
  // seen here. Core requests wait four hclk cycles after the reset, so such
  // an acknowledge is seen and returns to zero before the next request.
  logic [1:0] settle_count;
  logic       settled;

  assign settled = settle_count == 2'd3;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst) begin
      bus_state  <= BUS_IDLE;
      hreadyout  <= 1'b1;
      hresp      <= 1'b0;
      hrdata     <= '0;
      request    <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE, BUS_ERROR_SECOND: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          bus_state <= BUS_IDLE;
          if (accept) begin
            if (decode_error) begin
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
              bus_state <= BUS_ERROR_FIRST;
            end else if (is_core) begin
              hreadyout  <= 1'b0;
              held_addr  <= haddr[12:0];
              held_write <= hwrite;
              held_size  <= hsize[1:0];
              if (hwrite) begin
                bus_state <= BUS_WRITE_DATA;
              end else begin
                bus_state <= BUS_ISSUE;
              end
            end else begin
              hrdata <= is_id ? ID_VALUE : {31'd0, core_reset_h};
            end
          end
        end
        BUS_ERROR_FIRST: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b1;
          bus_state <= BUS_ERROR_SECOND;
        end
        BUS_WRITE_DATA: begin
          held_wdata <= hwdata;
          bus_state  <= BUS_ISSUE;
        end
        BUS_ISSUE: begin
          if (core_reset_h) begin
            hresp     <= 1'b1;
            bus_state <= BUS_ERROR_FIRST;
          end else if (settled && !acknowledge_synced) begin
            request   <= 1'b1;
            bus_state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (core_reset_h) begin
            request   <= 1'b0;
            hresp     <= 1'b1;
            bus_state <= BUS_ERROR_FIRST;
          end else if (acknowledge_synced) begin
            request <= 1'b0;
            if (response_error) begin
              hresp     <= 1'b1;
              bus_state <= BUS_ERROR_FIRST;
            end else begin
              hreadyout <= 1'b1;
              hrdata    <= response_data;
              bus_state <= BUS_IDLE;
            end
          end
        end
        default: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          request   <= 1'b0;
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // clk_core side
  // ==========================================================================
  // An access whose request falls before it completes, because hclk was
  // reset, completes here without an acknowledge.

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        request_synced;
  logic        dropped;
  logic        target_done;

  sfrm_sync #(.WIDTH(1)) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_synced)
  );

  assign target_done = reg_done || page_done;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state     <= CORE_IDLE;
      acknowledge    <= 1'b0;
      dropped        <= 1'b0;
      reg_request    <= 1'b0;
      page_request   <= 1'b0;
      core_addr      <= '0;
      core_write     <= 1'b0;
      core_size      <= '0;
      core_wdata     <= '0;
    end else begin
      reg_request  <= 1'b0;
      page_request <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_synced) begin
            core_addr    <= held_addr[11:0];
            core_write   <= held_write;
            core_size    <= held_size;
            core_wdata   <= held_wdata;
            reg_request  <= !held_addr[12];
            page_request <= held_addr[12];
            dropped      <= 1'b0;
            core_state   <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (!request_synced) begin
            dropped <= 1'b1;
          end
          if (target_done) begin
            if (dropped || !request_synced) begin
              core_state <= CORE_IDLE;
            end else begin
              acknowledge <= 1'b1;
              core_state  <= CORE_ACK;
            end
          end
        end
        CORE_ACK: begin
          if (!request_synced) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end
        end
        default: begin
          acknowledge <= 1'b0;
          core_state  <= CORE_IDLE;
        end
      endcase
    end
  end

  // Response words
  // Kept out of the core reset, because an acknowledge raised with them can
  // still be crossing into hclk when the reset falls. They change only in
  // CORE_BUSY, while the acknowledge and its synchronized copy are low.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_BUSY && target_done) begin
      response_data  <= page_done ? page_rdata : reg_rdata;
      response_error <= page_done && page_error;
    end
  end

endmodule
