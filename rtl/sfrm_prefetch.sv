// ============================================================================
// sfrm_prefetch.sv    payload FIFO, line reads and frame release
// ============================================================================

module sfrm_prefetch
  import sfrm_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         restart,

  // Release port of the descriptor queue
  input  logic                                         release_valid,
  input  logic                                         release_sent,
  input  logic                                         release_last,
  input  logic                                         release_done,
  input  logic [FB_LINE_W:0]                           release_end_line,
  input  logic [FB_LINE_W:0]                           release_tail_line,
  input  logic [LINE_POS_W-1:0]                        release_tail_symbols,
  input  logic [DESC_DEPTH-1:0]                        decide_select,
  output logic                                         release_pop,
  output logic                                         mark_drop,
  output logic [DESC_DEPTH-1:0]                        mark_select,

  // Frame events from the packer
  input  logic                                         frame_taken,
  input  logic                                         frame_finished,
  input  logic                                         fill_start,
  output logic                                         kill,

  // Buffer lines
  input  logic [FB_LINE_W:0]                           commit_line,
  output logic [FB_LINE_W:0]                           free_line,
  output logic                                         buffer_full,

  // Frame buffer reads
  input  logic [FB_GROUPS-1:0]                         line_write,
  output logic                                         read_request,
  output logic [FB_LINE_W-1:0]                         read_address,
  input  logic [FB_GROUPS-1:0]                         read_done,
  input  logic [FB_GROUPS-1:0][LINE_SYMBOLS*SYM_W-1:0] read_line,

  // Payload window for the packer's mapped beat
  input  logic                                         out_stall,
  input  logic [2:0]                                   step_pop,
  input  logic [2:0]                                   step_pop_next,
  input  logic                                         step_flush,
  output logic [BEAT_W-1:0]                            window,
  output logic [LANES-1:0]                             window_present
);

  localparam int PTR_W      = FB_LINE_W + 1;
  localparam int FIFO_LINES = LANES;
  localparam int FIFO_SIZE  = FIFO_LINES * LINE_SYMBOLS;
  localparam int ROWS       = FIFO_SIZE / LANES;
  localparam int ROW_W      = $clog2(ROWS);
  localparam int COUNT_W    = $clog2(FIFO_SIZE + 1);
  localparam int LINES_W    = $clog2(FIFO_LINES + 1);
  localparam int POS_W      = LINE_POS_W;

  // The buffer counts as full with up to two lines free. A line freed by a
  // read is refilled a few cycles later when the input runs at full rate, so
  // a long frame would otherwise see a full buffer only between reads.
  localparam int FULL_SLACK = 2;

  // ==========================================================================
  // Stall
  // ==========================================================================

  // Copies of the packer's stall register, one for each window lane and one
  // for the rest, so that the stall reaches the window through a single 2:1
  // level. Each copy is a register of its own, which synthesis keeps.
  logic [LANES:0] stall_q;
  logic           step;

  for (genvar i = 0; i <= LANES; i++) begin : g_stall
    always_ff @(posedge clk) begin
      if (rst) begin
        stall_q[i] <= 1'b0;
      end else begin
        stall_q[i] <= out_stall;
      end
    end
  end

  assign step = ~stall_q[LANES];

  // ==========================================================================
  // Frame accounting and release
  // ==========================================================================

  // A sent frame is unfinished until it passes the packer loop, then
  // finished until its release. A restart turns the unfinished frame into a
  // killed one. Entries leave in queue order, a dropped frame once its input
  // has ended, a sent one once it is finished or killed as well.
  logic [1:0]            unfinished_q;
  logic [1:0]            finished_q;
  logic [1:0]            killed_q;
  logic [DESC_DEPTH-1:0] sent_select_q;

  logic             any_finished;
  logic             releasing_sent;
  logic             releasing_finished;
  logic             releasing_killed;

  assign any_finished       = finished_q != '0;
  assign release_pop        = release_valid & release_last & (~release_sent | any_finished | (killed_q != '0));
  assign releasing_sent     = release_pop & release_sent;
  assign releasing_finished = releasing_sent & any_finished;
  assign releasing_killed   = releasing_sent & ~any_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      unfinished_q  <= '0;
      finished_q    <= '0;
      killed_q      <= '0;
      sent_select_q <= '0;
      kill          <= 1'b0;
    end else begin
      kill <= restart & (unfinished_q != '0);

      if (frame_taken) begin
        sent_select_q <= decide_select;
      end

      if (restart) begin
        unfinished_q <= '0;
        killed_q     <= killed_q + unfinished_q - 2'(releasing_killed);
      end else begin
        unfinished_q <= unfinished_q + 2'(frame_taken) - 2'(frame_finished);
        killed_q     <= killed_q - 2'(releasing_killed);
      end

      finished_q <= finished_q + 2'(frame_finished) - 2'(releasing_finished);
    end
  end

  // Frames between their PL header and their last payload beat, oldest
  // first. A zero fill belongs to the oldest, which may no longer be the
  // frame most recently taken.
  logic [DESC_DEPTH-1:0] payload_select_q;
  logic [DESC_DEPTH-1:0] payload_next_q;
  logic [1:0]            payload_frames_q;
  logic                  payload_done;

  assign payload_done = step & step_flush;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      payload_frames_q <= '0;
    end else begin
      payload_frames_q <= payload_frames_q + 2'(frame_taken) - 2'(payload_done);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_taken && (payload_frames_q == '0 || (payload_frames_q == 2'd1 && payload_done))) begin
      payload_select_q <= decide_select;
    end else if (payload_done) begin
      payload_select_q <= payload_next_q;
    end
    if (frame_taken) begin
      payload_next_q <= decide_select;
    end
  end

  assign mark_drop   = fill_start | (restart & (unfinished_q != '0));
  assign mark_select = fill_start ? payload_select_q : sent_select_q;

  // ==========================================================================
  // Reads for the active frame
  // ==========================================================================

  logic       active_q;
  logic       stopped_q;
  logic [1:0] landing_busy_q;
  logic [1:0] landing_full_q;
  logic [1:0] landing_stale_q;
  logic [4:0] landing_count_q [2];
  logic       copy_group_q;

  logic             flush;
  logic             activate;
  logic             reading;
  logic [PTR_W-1:0] bound;
  logic [PTR_W-1:0] free_behind_q;
  logic [PTR_W-1:0] held;
  logic             read_group;
  logic             last_line;
  logic [4:0]       line_count;

  // Reads stop for good once the frame has passed the packer or run dry,
  // since the release that follows moves the free pointer past its lines.
  assign flush    = restart | (step & step_flush);
  assign activate = ~active_q & (landing_stale_q == '0) & release_valid & release_sent
                  & (finished_q == '0) & (killed_q == '0) & ~flush;
  assign reading  = active_q & ~stopped_q & ~frame_finished & (finished_q == '0) & (killed_q == '0) & ~flush;

  // Until the ingress closes the frame, every committed line belongs to it.
  // The line left open by an abandoned frame is freed but never written, so
  // the committed pointer can trail the free pointer by one until the next
  // frame writes. Both cases are told apart by equality with the free
  // pointer and the line behind it, held in its own register.
  assign bound      = release_done ? release_end_line : commit_line;
  assign held       = commit_line - free_line;
  assign read_group = free_line[0];

  // A beat can write lines in both groups, and a read that meets a write in
  // its group would be lost.
  assign read_request = reading
                      & (bound != free_line)
                      & (bound != free_behind_q)
                      & ~landing_busy_q[read_group]
                      & ~landing_full_q[read_group]
                      & ~landing_stale_q[read_group]
                      & ~line_write[read_group];
  assign read_address = free_line[FB_LINE_W-1:0];

  assign last_line  = release_done & (free_line == release_tail_line) & (release_tail_symbols != '0);
  assign line_count = last_line ? 5'(release_tail_symbols) : 5'(LINE_SYMBOLS);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_line     <= '0;
      free_behind_q <= '1;
    end else if (release_pop) begin
      free_line     <= release_end_line;
      free_behind_q <= release_end_line - 1'b1;
    end else if (read_request) begin
      free_line     <= free_line + 1'b1;
      free_behind_q <= free_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full <= 1'b0;
    end else begin
      buffer_full <= (held >= PTR_W'(FB_LINES - FULL_SLACK)) & (held <= PTR_W'(FB_LINES));
    end
  end

  // ==========================================================================
  // Line landing and copy into the FIFO
  // ==========================================================================

  logic [1:0]         landing_ready;
  logic               copy;
  logic [LINES_W-1:0] lines_q;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      landing_ready[g] = landing_full_q[g] | (read_done[g] & landing_busy_q[g]);
    end
  end

  // A copy in the cycle of a flush is harmless, the flush clears the count.
  assign copy = active_q & landing_ready[copy_group_q] & (lines_q != LINES_W'(FIFO_LINES));

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q        <= 1'b0;
      stopped_q       <= 1'b0;
      landing_busy_q  <= '0;
      landing_full_q  <= '0;
      landing_stale_q <= '0;
      copy_group_q    <= 1'b0;
    end else begin
      if (flush) begin
        active_q  <= 1'b0;
        stopped_q <= 1'b0;
      end else if (activate) begin
        active_q     <= 1'b1;
        stopped_q    <= 1'b0;
        copy_group_q <= free_line[0];
      end else begin
        if (fill_start || frame_finished) begin
          stopped_q <= 1'b1;
        end
        if (copy) begin
          copy_group_q <= ~copy_group_q;
        end
      end

      for (int g = 0; g < 2; g++) begin
        if (read_done[g] && landing_stale_q[g]) begin
          landing_stale_q[g] <= 1'b0;
        end

        if (flush) begin
          landing_full_q[g] <= 1'b0;
          landing_busy_q[g] <= 1'b0;
          if (landing_busy_q[g] && !read_done[g]) begin
            landing_stale_q[g] <= 1'b1;
          end
        end else if (read_request && read_group == 1'(g)) begin
          landing_busy_q[g]  <= 1'b1;
          landing_count_q[g] <= line_count;
        end else if (copy && copy_group_q == 1'(g)) begin
          landing_busy_q[g] <= 1'b0;
          landing_full_q[g] <= 1'b0;
        end else if (read_done[g] && landing_busy_q[g]) begin
          landing_busy_q[g] <= 1'b0;
          landing_full_q[g] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Payload FIFO
  // ==========================================================================

  // FIFO symbol k sits in bank k mod 5 and row k div 5, so that any five
  // consecutive symbols lie in five banks. Line slot m holds symbols 16m to
  // 16m + 15, so a line is copied in rotated by m, and the rotation is wiring.
  // Packed, so that synthesis keeps these as plain registers
  logic [LANES-1:0][ROWS-1:0][SYM_W-1:0] fifo_q;
  logic [FIFO_LINES-1:0]                 write_slot_q;
  logic [LINE_SYMBOLS*SYM_W-1:0]         copy_line;

  assign copy_line = copy_group_q ? read_line[1] : read_line[0];

  always_ff @(posedge clk) begin
    for (int b = 0; b < LANES; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (copy && write_slot_q[(r * LANES + b) / LINE_SYMBOLS]) begin
          fifo_q[b][r] <= copy_line[((r * LANES + b) % LINE_SYMBOLS) * SYM_W +: SYM_W];
        end
      end
    end
  end

  // ==========================================================================
  // Read position
  // ==========================================================================

  // The held position is that of the mapped beat, the advanced one follows
  // its pops. Each is a row and a one-hot lane, with the row that every bank
  // reads decoded into a register. The advanced position moves by the pops
  // of the placed beat, known one stage early.
  logic [LANES-1:0]           held_lane_q;
  logic [LANES-1:0][ROWS-1:0] held_select_q;
  logic [ROW_W-1:0]           adv_row_q;
  logic [LANES-1:0]           adv_lane_q;
  logic [LANES-1:0][ROWS-1:0] adv_select_q;
  logic [POS_W-1:0]           adv_offset_q;
  logic                       adv_crossing_q;
  logic [COUNT_W-1:0]         count_q;

  logic [3:0]                 lane_sum;
  logic                       carry;
  logic [2:0]                 lane_after;
  logic [ROW_W-1:0]           row_after;
  logic [LANES-1:0]           lane_after_hot;
  logic [LANES-1:0][ROWS-1:0] select_after;
  logic [POS_W:0]             offset_sum;
  logic                       crossing;
  logic [COUNT_W-1:0]         count_next;

  always_comb begin
    lane_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (adv_lane_q[lane]) begin
        lane_sum = 4'(lane) + 4'(step_pop_next);
      end
    end
    carry      = lane_sum >= 4'(LANES);
    lane_after = carry ? 3'(lane_sum - 4'(LANES)) : 3'(lane_sum);
    row_after  = adv_row_q + ROW_W'(carry);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_after_hot[lane] = lane_after == 3'(lane);
    end
    for (int b = 0; b < LANES; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        select_after[b][r] = (row_after + ROW_W'(3'(b) < lane_after)) == ROW_W'(r);
      end
    end
  end

  assign offset_sum = {1'b0, adv_offset_q} + (POS_W + 1)'(step_pop_next);
  assign crossing   = step & adv_crossing_q;
  assign count_next = !step ? count_q : (count_q > COUNT_W'(step_pop)) ? count_q - COUNT_W'(step_pop) : '0;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      held_lane_q    <= LANES'(1);
      adv_row_q      <= '0;
      adv_lane_q     <= LANES'(1);
      adv_offset_q   <= '0;
      adv_crossing_q <= 1'b0;
      count_q        <= '0;
      lines_q        <= '0;
      write_slot_q   <= FIFO_LINES'(1);
      for (int b = 0; b < LANES; b++) begin
        held_select_q[b] <= ROWS'(1);
        adv_select_q[b]  <= ROWS'(1);
      end
    end else begin
      if (step) begin
        held_lane_q    <= adv_lane_q;
        held_select_q  <= adv_select_q;
        adv_row_q      <= row_after;
        adv_lane_q     <= lane_after_hot;
        adv_select_q   <= select_after;
        adv_offset_q   <= offset_sum[POS_W-1:0];
        adv_crossing_q <= offset_sum[POS_W];
      end
      count_q <= count_next + (copy ? COUNT_W'(landing_count_q[copy_group_q]) : '0);
      lines_q <= lines_q + LINES_W'(copy) - LINES_W'(crossing);
      if (copy) begin
        write_slot_q <= {write_slot_q[FIFO_LINES-2:0], write_slot_q[FIFO_LINES-1]};
      end
    end
  end

  // ==========================================================================
  // Windows
  // ==========================================================================

  // Both candidate windows come from registers, and the stall copies choose
  // between them last.
  logic [LANES-1:0][SYM_W-1:0] held_bank;
  logic [LANES-1:0][SYM_W-1:0] adv_bank;
  logic [LANES-1:0][SYM_W-1:0] held_window;
  logic [LANES-1:0][SYM_W-1:0] adv_window;
  logic [LANES-1:0]            held_present;
  logic [LANES-1:0]            adv_present;

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      held_bank[b] = '0;
      adv_bank[b]  = '0;
      for (int r = 0; r < ROWS; r++) begin
        held_bank[b] = held_bank[b] | (fifo_q[b][r] & {SYM_W{held_select_q[b][r]}});
        adv_bank[b]  = adv_bank[b] | (fifo_q[b][r] & {SYM_W{adv_select_q[b][r]}});
      end
    end
    for (int i = 0; i < LANES; i++) begin
      held_window[i] = '0;
      adv_window[i]  = '0;
      for (int b = 0; b < LANES; b++) begin
        held_window[i] = held_window[i] | (held_bank[b] & {SYM_W{held_lane_q[(b - i + LANES) % LANES]}});
        adv_window[i]  = adv_window[i] | (adv_bank[b] & {SYM_W{adv_lane_q[(b - i + LANES) % LANES]}});
      end
      held_present[i] = count_q > COUNT_W'(i);
      adv_present[i]  = count_q > COUNT_W'(step_pop) + COUNT_W'(i);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      window[i * SYM_W +: SYM_W] <= stall_q[i] ? held_window[i] : adv_window[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_present <= '0;
    end else begin
      window_present <= stall_q[LANES] ? held_present : adv_present;
    end
  end

endmodule
