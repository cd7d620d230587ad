// ============================================================================
// sfrm_ingress.sv    symbol port, frame length and line writes
// ============================================================================

module sfrm_ingress
  import sfrm_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   enable,

  // Symbol port
  input  logic [BEAT_W-1:0]                      sym_tdata,
  input  logic                                   sym_tvalid,
  input  logic                                   sym_tlast,
  output logic                                   sym_tready,

  // Descriptor queue
  input  logic                                   desc_written,
  input  logic [12:0]                            beats_this,
  input  logic [12:0]                            beats_next,
  input  logic                                   frame_dropped,
  output logic [DESC_DEPTH-1:0]                  frame_select,
  output logic [DESC_DEPTH-1:0]                  frame_select_next,
  output logic                                   event_start,
  output logic                                   event_done,
  output logic                                   event_last,
  output logic [DESC_DEPTH-1:0]                  event_select,
  output logic [FB_LINE_W+LINE_POS_W:0]          event_end,

  // Buffer lines
  input  logic [FB_LINE_W:0]                     free_line,
  output logic [FB_LINE_W:0]                     commit_line,

  // Frame buffer write side
  output logic [BEAT_W-1:0]                      beat_data,
  output logic [LINE_SYMBOLS-1:0]                beat_rotate,
  output logic [FB_GROUPS-1:0][LINE_SYMBOLS-1:0] symbol_enable,
  output logic [FB_GROUPS-1:0]                   line_write,
  output logic [FB_GROUPS-1:0][FB_LINE_W-2:0]    line_address
);

  localparam int PTR_W     = FB_LINE_W + 1;
  localparam int POS_W     = LINE_POS_W;
  localparam int SYM_PTR_W = PTR_W + POS_W;
  localparam int DEPTH     = DESC_DEPTH;

  // A beat placed at this position fills its line, one placed beyond it
  // runs into the next.
  localparam int FILL_POS  = LINE_SYMBOLS - LANES;

  logic                 tready_q;
  logic                 busy_q;
  logic                 storing_q;
  logic                 moved_q;
  logic [12:0]          beats_left_q;
  logic [SYM_PTR_W-1:0] symbol_ptr_q;
  logic [PTR_W-1:0]     alloc_q;
  logic [PTR_W-1:0]     alloc_next_q;
  logic [DEPTH-1:0]     select_q;
  logic [DEPTH-1:0]     select_next_q;
  logic [5:0]           waiting_q;

  assign sym_tready        = tready_q;
  assign frame_select      = select_q;
  assign frame_select_next = select_next_q;

  // ==========================================================================
  // Beat decisions
  // ==========================================================================

  logic                 accept;
  logic                 abandon;
  logic                 starting;
  logic [12:0]          frame_beats;
  logic [12:0]          remaining;
  logic                 can_store;
  logic [SYM_PTR_W-1:0] line_base;
  logic [SYM_PTR_W-1:0] store_ptr;
  logic [SYM_PTR_W-1:0] store_end;
  logic [PTR_W-1:0]     store_line;
  logic [PTR_W-1:0]     next_line;
  logic [POS_W-1:0]     position;
  logic                 fills;
  logic                 spills;
  logic                 opens;
  logic                 final_beat;
  logic                 store;
  logic                 close_this;
  logic                 close_next;

  assign accept      = sym_tvalid & tready_q;

  // The drop flag read in the cycle after a move belongs to the previous frame.
  assign abandon     = frame_dropped & ~moved_q & busy_q & storing_q;

  assign starting    = ~busy_q;
  assign frame_beats = moved_q ? beats_next : beats_this;
  assign remaining   = starting ? frame_beats : beats_left_q;
  assign can_store   = starting ? (frame_beats != '0) : (storing_q & ~abandon);
  assign line_base   = {alloc_q, {POS_W{1'b0}}};
  assign store_ptr   = starting ? line_base : symbol_ptr_q;
  assign store_end   = store_ptr + SYM_PTR_W'(LANES);
  assign store_line  = store_ptr[SYM_PTR_W-1:POS_W];
  assign next_line   = store_line + 1'b1;
  assign position    = store_ptr[POS_W-1:0];
  assign fills       = position >= POS_W'(FILL_POS);
  assign spills      = position > POS_W'(FILL_POS);
  assign opens       = (position == '0) | spills;
  assign final_beat  = (remaining == 13'd1) | sym_tlast;
  assign store       = accept & can_store;

  // A beat can complete its line and start the next. The last beat of a
  // frame also closes the line that it starts.
  assign close_this  = store & (fills | final_beat);
  assign close_next  = store & spills & final_beat;

  // ==========================================================================
  // Frame state
  // ==========================================================================

  // The next line to allocate is held in its own register, so that the
  // port's valid only selects it and the increment stays off the input path.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q        <= 1'b0;
      storing_q     <= 1'b0;
      moved_q       <= 1'b0;
      beats_left_q  <= '0;
      symbol_ptr_q  <= '0;
      alloc_q       <= '0;
      alloc_next_q  <= PTR_W'(1);
      select_q      <= DEPTH'(1);
      select_next_q <= DEPTH'(2);
      waiting_q     <= '0;
    end else begin
      moved_q   <= accept & sym_tlast;
      waiting_q <= waiting_q + 6'(desc_written) - 6'(accept & sym_tlast);

      if (accept) begin
        busy_q <= ~sym_tlast;
        if (sym_tlast) begin
          select_q      <= select_next_q;
          select_next_q <= {select_next_q[DEPTH-2:0], select_next_q[DEPTH-1]};
        end
      end

      if (store) begin
        symbol_ptr_q <= store_end;
        beats_left_q <= remaining - 1'b1;
        storing_q    <= ~final_beat;
        if (opens) begin
          alloc_q      <= alloc_next_q;
          alloc_next_q <= alloc_next_q + 1'b1;
        end
      end else if (accept && starting) begin
        symbol_ptr_q <= line_base;
        storing_q    <= 1'b0;
      end else if (abandon) begin
        storing_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Queue updates
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      event_start    <= 1'b0;
      event_done     <= 1'b0;
      event_last     <= 1'b0;
      event_select   <= '0;
      event_end      <= '0;
    end else begin
      event_start  <= accept & starting;
      event_done   <= abandon | (store & final_beat) | (accept & starting & ~can_store);
      event_last   <= accept & sym_tlast;
      event_select <= select_q;
      if (abandon) begin
        event_end <= symbol_ptr_q;
      end else if (store) begin
        event_end <= store_end;
      end else begin
        event_end <= line_base;
      end
    end
  end

  // ==========================================================================
  // Line writes
  // ==========================================================================

  logic             commit_pending_q;
  logic [PTR_W-1:0] commit_next_q;
  logic [PTR_W-1:0] write_ptr_q;

  // Line positions that the beat covers, and those that fall in the next line
  logic [LINE_SYMBOLS-1:0] covered;
  logic [LINE_SYMBOLS-1:0] wrapped;

  always_comb begin
    for (int q = 0; q < LINE_SYMBOLS; q++) begin
      covered[q] = (POS_W'(q) - position) < POS_W'(LANES);
      wrapped[q] = POS_W'(q) < position;
    end
  end

  // Lane 0 of the beat lands at the line position marked in the rotation.
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= sym_tdata;
      for (int q = 0; q < LINE_SYMBOLS; q++) begin
        beat_rotate[q] <= position == POS_W'(q);
      end
    end
  end

  // Alternate lines belong to alternate groups.
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_enable <= '0;
      line_write    <= '0;
      line_address  <= '0;
      write_ptr_q   <= '0;
    end else begin
      for (int g = 0; g < FB_GROUPS; g++) begin
        if (store_line[0] == 1'(g)) begin
          symbol_enable[g] <= {LINE_SYMBOLS{store}} & covered & ~wrapped;
          line_write[g]    <= close_this;
          line_address[g]  <= store_line[FB_LINE_W-1:1];
        end else begin
          symbol_enable[g] <= {LINE_SYMBOLS{store}} & covered & wrapped;
          line_write[g]    <= close_next;
          line_address[g]  <= next_line[FB_LINE_W-1:1];
        end
      end
      write_ptr_q <= close_next ? next_line : store_line;
    end
  end

  // A line counts as written two cycles after its write command, so that the
  // frame's end position reaches the release port no later than the line does.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending_q <= 1'b0;
      commit_next_q    <= '0;
      commit_line      <= '0;
    end else begin
      commit_pending_q <= |line_write;
      commit_next_q    <= write_ptr_q + 1'b1;
      if (commit_pending_q) begin
        commit_line <= commit_next_q;
      end
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Ready is a register. The outcomes of no transfer, a transfer and a final
  // transfer are prepared from registered state, and the port selects one.
  // A beat that opens a line is never followed by one that needs another, so
  // a continuing frame checks the room left now.
  logic [PTR_W-1:0] lines_used;
  logic             room_now;
  logic             room_after_line;
  logic [5:0]       descriptors_known;
  logic             grows;
  logic             next_opens;
  logic             held_opens;
  logic [POS_W-1:0] next_position;
  logic [POS_W-1:0] held_position;
  logic             ready_idle;
  logic             ready_beat;
  logic             ready_last;

  assign lines_used        = alloc_q - free_line;
  assign room_now          = lines_used != PTR_W'(FB_LINES);
  assign room_after_line   = (lines_used != PTR_W'(FB_LINES - 1)) & room_now;
  assign descriptors_known = waiting_q + 6'(desc_written);
  assign grows             = can_store & opens;
  assign next_position     = position + POS_W'(LANES);
  assign held_position     = symbol_ptr_q[POS_W-1:0];
  assign next_opens        = (next_position == '0) | (next_position > POS_W'(FILL_POS));
  assign held_opens        = (held_position == '0) | (held_position > POS_W'(FILL_POS));

  always_comb begin
    // No transfer
    if (busy_q) begin
      ready_idle = ~(storing_q & ~abandon & held_opens) | room_now;
    end else begin
      ready_idle = (descriptors_known != '0) & room_now;
    end

    // Transfer, frame continues
    if (can_store) begin
      ready_beat = (remaining == 13'd1) | ~next_opens | room_now;
    end else begin
      ready_beat = 1'b1;
    end

    // Transfer with the frame's last beat, a new frame follows
    ready_last = (descriptors_known > 6'd1) & (grows ? room_after_line : room_now);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tready_q <= 1'b0;
    end else if (!accept) begin
      tready_q <= enable & ready_idle;
    end else if (!sym_tlast) begin
      tready_q <= enable & ready_beat;
    end else begin
      tready_q <= enable & ready_last;
    end
  end

endmodule
