// ============================================================================
// sfrm_prefetch.sv    payload FIFO, line reads and frame release
// ============================================================================

module sfrm_prefetch
  import sfrm_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               restart,

  // Release port of the descriptor queue
  input  logic                               release_valid,
  input  logic                               release_sent,
  input  logic                               release_last,
  input  logic                               release_done,
  input  logic [FB_LINE_W:0]                 release_end_line,
  input  logic [FB_LINE_W:0]                 release_tail_line,
  input  logic [1:0]                         release_tail_beats,
  input  logic [DESC_DEPTH-1:0]              decide_select,
  output logic                               release_pop,
  output logic                               mark_drop,
  output logic [DESC_DEPTH-1:0]              mark_select,

  // Frame events from the packer
  input  logic                               frame_taken,
  input  logic                               frame_finished,
  input  logic                               fill_start,
  output logic                               kill,

  // Buffer lines
  input  logic [FB_LINE_W:0]                 commit_line,
  output logic [FB_LINE_W:0]                 free_line,
  output logic                               buffer_full,

  // Frame buffer reads
  input  logic                               line_write,
  input  logic                               write_group,
  output logic                               read_request,
  output logic [FB_LINE_W-1:0]               read_address,
  input  logic [1:0]                         read_done,
  input  logic [1:0][LINE_SYMBOLS*SYM_W-1:0] read_line,

  // Payload window for the packer's mapped beat
  input  logic                               step,
  input  logic [2:0]                         step_pop,
  input  logic [2:0]                         step_pop_next,
  input  logic                               step_flush,
  output logic [BEAT_W-1:0]                  window,
  output logic [5:0]                         window_count
);

  localparam int PTR_W     = FB_LINE_W + 1;
  localparam int FIFO_SIZE = 2 * LINE_SYMBOLS;
  localparam int ROWS      = FIFO_SIZE / LANES;
  localparam int ROW_W     = $clog2(ROWS);
  localparam int FIFO_W    = $clog2(FIFO_SIZE);
  localparam int LINE_ROWS = LINE_SYMBOLS / LANES;
  localparam int LANE_W    = $clog2(LANES);

  // The buffer counts as full with up to two lines free. A line freed by a
  // read is refilled a few cycles later when the input runs at full rate, so
  // a long frame would otherwise see a full buffer only between reads.
  localparam int FULL_SLACK = 2;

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

  assign read_request = reading
                      & (bound != free_line)
                      & (bound != free_behind_q)
                      & ~landing_busy_q[read_group]
                      & ~landing_full_q[read_group]
                      & ~landing_stale_q[read_group]
                      & ~(line_write & (write_group == read_group));
  assign read_address = free_line[FB_LINE_W-1:0];

  assign last_line  = release_done & (free_line == release_tail_line) & (release_tail_beats != '0);
  assign line_count = last_line ? 5'({release_tail_beats, {LANE_W{1'b0}}}) : 5'(LINE_SYMBOLS);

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

  logic [1:0] landing_ready;
  logic       copy;
  logic [1:0] halves_q;
  logic       write_half_q;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      landing_ready[g] = landing_full_q[g] | (read_done[g] & landing_busy_q[g]);
    end
  end

  // A copy in the cycle of a flush is harmless, the flush clears the count.
  assign copy = active_q & landing_ready[copy_group_q] & (halves_q != 2'd2);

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

  // Four banks hold symbol index modulo four, so a window of four symbols at
  // any position reads one row of each bank.
  // Packed, so that synthesis keeps these as plain registers
  logic [LANES-1:0][ROWS-1:0][SYM_W-1:0] fifo_q;
  logic [FIFO_W-1:0] fifo_ptr_q;
  logic [FIFO_W-1:0] fifo_ptr_after_q;
  logic [5:0]        fifo_count_q;

  logic [FIFO_W-1:0] ptr_next;
  logic [5:0]        count_next;
  logic              crossing;

  // The read position after the packer's mapped beat is kept ready in a
  // register, so the window select never waits for an adder.
  always_comb begin
    if (step) begin
      ptr_next   = fifo_ptr_after_q;
      count_next = (fifo_count_q > 6'(step_pop)) ? fifo_count_q - 6'(step_pop) : '0;
    end else begin
      ptr_next   = fifo_ptr_q;
      count_next = fifo_count_q;
    end
  end

  assign crossing = ptr_next[FIFO_W-1] != fifo_ptr_q[FIFO_W-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_ptr_q       <= '0;
      fifo_ptr_after_q <= '0;
      fifo_count_q     <= '0;
      halves_q         <= '0;
      write_half_q     <= 1'b0;
    end else if (flush) begin
      fifo_ptr_q       <= '0;
      fifo_ptr_after_q <= '0;
      fifo_count_q     <= '0;
      halves_q         <= '0;
      write_half_q     <= 1'b0;
    end else begin
      fifo_ptr_q <= ptr_next;
      if (step) begin
        fifo_ptr_after_q <= fifo_ptr_after_q + FIFO_W'(step_pop_next);
      end
      fifo_count_q <= count_next + (copy ? 6'(landing_count_q[copy_group_q]) : 6'd0);
      halves_q     <= halves_q + 2'(copy) - 2'(crossing);
      if (copy) begin
        write_half_q <= ~write_half_q;
      end
    end
  end

  // Line copy
  logic [LINE_SYMBOLS*SYM_W-1:0] copy_line;

  assign copy_line = copy_group_q ? read_line[1] : read_line[0];

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (copy && (int'(write_half_q) == half)) begin
        for (int b = 0; b < LANES; b++) begin
          for (int r = 0; r < LINE_ROWS; r++) begin
            fifo_q[b][half * LINE_ROWS + r] <= copy_line[(r * LANES + b) * SYM_W +: SYM_W];
          end
        end
      end
    end
  end

  // Window for the next mapped beat
  logic [LANES-1:0][SYM_W-1:0] bank_out;
  logic [ROW_W-1:0]            row_base;
  logic [LANE_W-1:0]           lane_base;

  assign row_base  = ptr_next[FIFO_W-1:LANE_W];
  assign lane_base = ptr_next[LANE_W-1:0];

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      bank_out[b] = fifo_q[b][row_base + ROW_W'(LANE_W'(b) < lane_base)];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window       <= '0;
      window_count <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        window[i * SYM_W +: SYM_W] <= bank_out[LANE_W'(lane_base + LANE_W'(i))];
      end
      window_count <= count_next;
    end
  end

endmodule
