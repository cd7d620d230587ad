// ============================================================================
// sfrm_hopplan.sv    plan pages, dwell fetch and page swap
// ============================================================================

module sfrm_hopplan
  import sfrm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        restart_hold,

  // Framer
  input  logic        running,
  input  logic        dwell_pop,
  output logic        dwell_valid,
  output logic [7:0]  dwell_beam,
  output logic [15:0] dwell_units,

  // Code jump and scrambler queue
  output logic        jump_start,
  output logic [17:0] jump_code,
  input  logic        jump_done,
  output logic        code_push,
  output logic        code_flush,

  // Page control
  input  logic        swap_request,
  output logic        swap_pending,
  output logic        swap_done,
  output logic        active_page,

  // Host access, bit 11 of the address selects the active window
  input  logic        host_request,
  input  logic [11:0] host_addr,
  input  logic        host_write,
  input  logic [1:0]  host_size,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic        host_error,
  output logic [31:0] host_rdata
);

  // ==========================================================================
  // Page macros
  // ==========================================================================

  logic        page_ce    [2];
  logic        page_we    [2];
  logic [7:0]  page_addr  [2];
  logic [63:0] page_rdata [2];
  logic [63:0] merged;

  sfrm_sram_256x64 u_page0 (
    .clk   (clk),
    .ce    (page_ce[0]),
    .we    (page_we[0]),
    .addr  (page_addr[0]),
    .wdata (merged),
    .rdata (page_rdata[0])
  );

  sfrm_sram_256x64 u_page1 (
    .clk   (clk),
    .ce    (page_ce[1]),
    .we    (page_we[1]),
    .addr  (page_addr[1]),
    .wdata (merged),
    .rdata (page_rdata[1])
  );

  // ==========================================================================
  // Access slot
  // ==========================================================================
  // One access is issued per cycle, and the plan fetch goes first. A read is
  // tagged through the issue register, the macro and the output register.

  typedef struct packed {
    logic valid;
    logic fetch;
    logic page;
  } tag_t;

  logic        issue_fetch;
  logic        issue_host_read;
  logic        issue_host_write;
  logic        issue_page;
  logic [7:0]  issue_addr;
  logic        issue;
  logic        issue_write;
  tag_t        issue_tag;
  tag_t        read_tag;
  tag_t        data_tag;
  logic [63:0] page_data [2];
  logic [63:0] read_entry;

  assign issue       = issue_fetch || issue_host_read || issue_host_write;
  assign issue_write = issue_host_write;

  // Write data comes straight from the merge register, which is loaded a
  // cycle before the write is issued and held until the macro takes it.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int page = 0; page < 2; page++) begin
        page_ce[page]   <= 1'b0;
        page_we[page]   <= 1'b0;
        page_addr[page] <= '0;
      end
    end else begin
      for (int page = 0; page < 2; page++) begin
        page_ce[page] <= issue && (issue_page == 1'(page));
        page_we[page] <= issue_write;
        if (issue && issue_page == 1'(page)) begin
          page_addr[page] <= issue_addr;
        end
      end
    end
  end

  // A fetch read in flight is dropped when the fetch restarts
  logic fetch_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_tag <= '0;
      read_tag  <= '0;
      data_tag  <= '0;
    end else begin
      issue_tag.valid <= issue && !issue_write;
      issue_tag.fetch <= issue_fetch;
      issue_tag.page  <= issue_page;
      read_tag        <= issue_tag;
      read_tag.valid  <= issue_tag.valid && !(fetch_reset && issue_tag.fetch);
      data_tag        <= read_tag;
      data_tag.valid  <= read_tag.valid && !(fetch_reset && read_tag.fetch);
    end
  end

  // Output registers beside each macro
  always_ff @(posedge clk) begin
    if (rst) begin
      page_data[0] <= '0;
      page_data[1] <= '0;
    end else if (read_tag.valid) begin
      page_data[read_tag.page] <= page_rdata[read_tag.page];
    end
  end

  assign read_entry = page_data[data_tag.page];

  // ==========================================================================
  // Page swap
  // ==========================================================================
  // A swap requested while the packer is stopped is taken at once, and the
  // fetch restarts from entry 0 of the new page. Otherwise it is taken by the
  // fetch of entry 0.

  logic [7:0] fetch_index;
  logic       swap_at_once;
  logic       swap_at_fetch;
  logic       swap_flush;

  assign swap_at_once  = (swap_pending || swap_request) && !running && !dwell_pop;
  assign swap_at_fetch = swap_pending && issue_fetch && fetch_index == 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_pending <= 1'b0;
      active_page  <= 1'b0;
      swap_flush   <= 1'b0;
    end else begin
      swap_flush <= swap_at_once;
      if (swap_at_once || swap_at_fetch) begin
        swap_pending <= 1'b0;
        active_page  <= ~active_page;
      end else if (swap_request) begin
        swap_pending <= 1'b1;
      end
    end
  end

  assign swap_done   = swap_at_once || swap_at_fetch;
  assign fetch_reset = restart_hold || swap_at_once;
  assign code_flush  = restart_hold || swap_flush;

  // ==========================================================================
  // Dwell fetch
  // ==========================================================================
  // Each dwell is fetched when the framer takes the one before it, and is
  // presented once its start state is in the scrambler queue.

  logic        fetch_needed;
  logic        fetch_busy;
  logic        jump_busy;
  plan_entry_t entry;

  assign issue_fetch = fetch_needed && !fetch_busy && !fetch_reset;
  assign entry       = plan_entry_t'(read_entry);

  // Reserved bits are stored for the host only
  logic unused_reserved;
  assign unused_reserved = ^entry.reserved;

  always_ff @(posedge clk) begin
    if (rst || fetch_reset) begin
      fetch_needed <= 1'b1;
      fetch_busy   <= 1'b0;
      fetch_index  <= '0;
      jump_busy    <= 1'b0;
      jump_start   <= 1'b0;
      jump_code    <= '0;
      code_push    <= 1'b0;
      dwell_valid  <= 1'b0;
      dwell_beam   <= '0;
      dwell_units  <= '0;
    end else begin
      jump_start <= 1'b0;
      code_push  <= 1'b0;

      if (issue_fetch) begin
        fetch_needed <= 1'b0;
        fetch_busy   <= 1'b1;
      end

      if (data_tag.valid && data_tag.fetch) begin
        fetch_busy  <= 1'b0;
        jump_busy   <= 1'b1;
        jump_start  <= 1'b1;
        jump_code   <= entry.code;
        dwell_beam  <= entry.beam;
        dwell_units <= entry.units;
        if (entry.last || fetch_index == 8'd255) begin
          fetch_index <= '0;
        end else begin
          fetch_index <= fetch_index + 8'd1;
        end
      end

      if (jump_busy && jump_done) begin
        jump_busy <= 1'b0;
        code_push <= 1'b1;
      end

      // The start state enters the queue on the edge that raises dwell_valid
      if (code_push) begin
        dwell_valid <= 1'b1;
      end else if (dwell_pop) begin
        dwell_valid  <= 1'b0;
        fetch_needed <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Host access
  // ==========================================================================
  // Writes are read-modify-write of the 64-bit entry, for every size.

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_READ,
    HOST_WAIT,
    HOST_WRITE
  } host_state_t;

  host_state_t host_state;
  logic [11:0] request_addr;
  logic        request_write;
  logic [1:0]  request_size;
  logic [31:0] request_wdata;
  logic        request_page;
  logic        window_page;
  logic [7:0]  byte_enable;
  logic [3:0]  lane_enable;

  // The window is resolved to a page when the macro is accessed
  assign window_page = request_addr[11] ? active_page : ~active_page;

  // Byte enables
  always_comb begin
    case (request_size)
      2'd0:    lane_enable = 4'b0001 << request_addr[1:0];
      2'd1:    lane_enable = request_addr[1] ? 4'b1100 : 4'b0011;
      default: lane_enable = 4'b1111;
    endcase
    byte_enable = request_addr[2] ? {lane_enable, 4'b0000} : {4'b0000, lane_enable};
  end

  // Byte merge
  logic [63:0] merge_source;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      merge_source[b*8 +: 8] = byte_enable[b] ? request_wdata[(b%4)*8 +: 8] : read_entry[b*8 +: 8];
    end
  end

  // Slot request
  assign issue_host_read  = (host_state == HOST_READ) && !issue_fetch;
  assign issue_host_write = (host_state == HOST_WRITE) && !issue_fetch;
  assign issue_addr       = issue_fetch ? fetch_index : request_addr[10:3];

  always_comb begin
    if (issue_fetch) begin
      issue_page = active_page ^ swap_at_fetch;
    end else if (host_state == HOST_READ) begin
      issue_page = window_page;
    end else begin
      issue_page = request_page;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_state    <= HOST_IDLE;
      request_addr  <= '0;
      request_write <= 1'b0;
      request_size  <= '0;
      request_wdata <= '0;
      request_page  <= 1'b0;
      merged        <= '0;
      host_done     <= 1'b0;
      host_error    <= 1'b0;
      host_rdata    <= '0;
    end else begin
      host_done <= 1'b0;
      case (host_state)
        HOST_IDLE: begin
          if (host_request) begin
            request_addr  <= host_addr;
            request_write <= host_write;
            request_size  <= host_size;
            request_wdata <= host_wdata;
            if (host_write && swap_pending) begin
              host_done  <= 1'b1;
              host_error <= 1'b1;
            end else begin
              host_error <= 1'b0;
              host_state <= HOST_READ;
            end
          end
        end
        HOST_READ: begin
          if (!issue_fetch) begin
            request_page <= window_page;
            host_state   <= HOST_WAIT;
          end
        end
        HOST_WAIT: begin
          if (data_tag.valid && !data_tag.fetch) begin
            if (request_write) begin
              merged     <= merge_source;
              host_state <= HOST_WRITE;
            end else begin
              host_rdata <= request_addr[2] ? read_entry[63:32] : read_entry[31:0];
              host_done  <= 1'b1;
              host_state <= HOST_IDLE;
            end
          end
        end
        HOST_WRITE: begin
          if (!issue_fetch) begin
            host_done  <= 1'b1;
            host_state <= HOST_IDLE;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

endmodule
