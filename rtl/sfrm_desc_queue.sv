// ============================================================================
// sfrm_desc_queue.sv    descriptor queue with per-frame buffer state
// ============================================================================

module sfrm_desc_queue
  import sfrm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          enable,

  // Descriptor port
  input  logic [31:0]                   desc_data,
  input  logic                          desc_valid,
  output logic                          desc_ready,
  output logic                          desc_written,

  // Ingress
  input  logic [DESC_DEPTH-1:0]         in_select,
  input  logic [DESC_DEPTH-1:0]         in_select_next,
  input  logic [DESC_DEPTH-1:0]         in_event_select,
  input  logic                          in_start,
  input  logic                          in_done,
  input  logic                          in_last,
  input  logic [FB_LINE_W+LINE_POS_W:0] in_end,
  output logic [12:0]                   in_beats_this,
  output logic [12:0]                   in_beats_next,
  output logic                          in_dropped,

  // Scheduler
  input  logic                          decide_send,
  input  logic                          decide_drop,
  output logic [DESC_DEPTH-1:0]         decide_select,
  output logic                          head_valid,
  output logic                          head_complete,
  output logic                          head_invalid,
  output logic                          head_long,
  output logic [6:0]                    head_code,
  output logic [8:0]                    head_slots,
  output logic [7:0]                    head_beam,
  output logic [7:0]                    head_seq,

  // Release
  input  logic                          mark_drop,
  input  logic [DESC_DEPTH-1:0]         mark_select,
  input  logic                          release_pop,
  output logic                          release_valid,
  output logic                          release_sent,
  output logic                          release_last,
  output logic                          release_done,
  output logic [FB_LINE_W:0]            release_end_line,
  output logic [FB_LINE_W:0]            release_tail_line,
  output logic [LINE_POS_W-1:0]         release_tail_symbols
);

  localparam int DEPTH          = DESC_DEPTH;
  localparam int COUNT_W        = $clog2(DEPTH + 1);
  localparam int POS_W          = LINE_POS_W;
  localparam int END_W          = FB_LINE_W + 1 + POS_W;
  localparam int BUFFER_SYMBOLS = FB_LINES * LINE_SYMBOLS;

  // Descriptor fields kept with the MODCOD class found on entry, reserved
  // bits are dropped
  typedef struct packed {
    logic [7:0] dwell_seq;
    logic [7:0] beam;
    logic       pilots;
    logic       short_frame;
    logic [4:0] modcod;
    logic       valid;
    logic [1:0] class_index;
  } frame_desc_t;

  // Payload slots S by frame size and class
  function automatic int slots_of(input logic short_frame, input logic [1:0] class_index);
    case ({short_frame, class_index})
      3'b000:  return 360;
      3'b001:  return 240;
      3'b010:  return 180;
      3'b011:  return 144;
      3'b100:  return 90;
      3'b101:  return 60;
      3'b110:  return 45;
      default: return 36;
    endcase
  endfunction

  // Beats of payload
  function automatic logic [12:0] beats_of(input logic valid, input logic short_frame, input logic [1:0] class_index);
    return valid ? 13'((CU_SYMBOLS * slots_of(short_frame, class_index) + LANES - 1) / LANES) : '0;
  endfunction

  // Valid, short and class, all that sets a frame's length. The waiver covers
  // the fields the function leaves unread.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [3:0] size_of(input frame_desc_t desc);
    return {desc.valid, desc.short_frame, desc.class_index};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] select);
    return {select[DEPTH-2:0], select[DEPTH-1]};
  endfunction

  // ==========================================================================
  // Descriptor port
  // ==========================================================================

  // The port is registered and the entry is written one cycle later.
  logic        accept;
  logic        push;
  frame_desc_t desc_hold;
  logic        desc_known;
  logic [1:0]  desc_class;

  // Reserved descriptor bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t desc_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign accept  = desc_valid & desc_ready;
  assign desc_in = descriptor_t'(desc_data);

  sfrm_modcod u_modcod (
    .modcod      (desc_in.modcod),
    .valid       (desc_known),
    .class_index (desc_class)
  );

  always_ff @(posedge clk) begin
    if (accept) begin
      desc_hold.dwell_seq   <= desc_in.dwell_seq;
      desc_hold.beam        <= desc_in.beam;
      desc_hold.pilots      <= desc_in.pilots;
      desc_hold.short_frame <= desc_in.short_frame;
      desc_hold.modcod      <= desc_in.modcod;
      desc_hold.valid       <= desc_known;
      desc_hold.class_index <= desc_class;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push <= 1'b0;
    end else begin
      push <= accept;
    end
  end

  // ==========================================================================
  // Pointers and counts
  // ==========================================================================

  // Entry pointers are one-hot, so every entry decodes its own enables.
  logic [DEPTH-1:0]   write_select;
  logic [DEPTH-1:0]   release_select;
  logic [COUNT_W-1:0] live_count;
  logic [COUNT_W-1:0] undecided_count;
  logic [COUNT_W-1:0] decided_count;
  logic               decide_pop;

  assign decide_pop = decide_send | decide_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select    <= DEPTH'(1);
      decide_select   <= DEPTH'(1);
      release_select  <= DEPTH'(1);
      live_count      <= '0;
      undecided_count <= '0;
      decided_count   <= '0;
    end else begin
      if (push) begin
        write_select <= rotate(write_select);
      end
      if (decide_pop) begin
        decide_select <= rotate(decide_select);
      end
      if (release_pop) begin
        release_select <= rotate(release_select);
      end
      live_count      <= live_count + COUNT_W'(accept) - COUNT_W'(release_pop);
      undecided_count <= undecided_count + COUNT_W'(push) - COUNT_W'(decide_pop);
      decided_count   <= decided_count + COUNT_W'(decide_pop) - COUNT_W'(release_pop);
    end
  end

  // Ready is a register, so both outcomes of this cycle's transfer are
  // prepared from registered counts and the port only selects between them.
  logic [COUNT_W-1:0] count_after_idle;
  logic               room_after_idle;
  logic               room_after_push;

  assign count_after_idle = live_count - COUNT_W'(release_pop);
  assign room_after_idle  = count_after_idle < COUNT_W'(DEPTH);
  assign room_after_push  = count_after_idle < COUNT_W'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ready   <= 1'b0;
      desc_written <= 1'b0;
    end else begin
      desc_ready   <= enable & (accept ? room_after_push : room_after_idle);
      desc_written <= push;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  frame_desc_t      entry_desc     [DEPTH];
  logic [END_W-1:0] entry_end      [DEPTH];
  logic [DEPTH-1:0] entry_started;
  logic [DEPTH-1:0] entry_done;
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] entry_sent;
  logic [DEPTH-1:0] entry_drop;

  // Descriptor fields and end positions
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_select[i]) begin
        entry_desc[i] <= desc_hold;
      end
      if (in_done && in_event_select[i]) begin
        entry_end[i] <= in_end;
      end
    end
  end

  // Frame state flags
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_started <= '0;
      entry_done    <= '0;
      entry_last    <= '0;
      entry_sent    <= '0;
      entry_drop    <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_select[i]) begin
          entry_started[i] <= 1'b0;
          entry_done[i]    <= 1'b0;
          entry_last[i]    <= 1'b0;
          entry_sent[i]    <= 1'b0;
          entry_drop[i]    <= 1'b0;
        end

        if (in_event_select[i]) begin
          if (in_start) begin
            entry_started[i] <= 1'b1;
          end
          if (in_done) begin
            entry_done[i] <= 1'b1;
          end
          if (in_last) begin
            entry_last[i] <= 1'b1;
          end
        end

        if (decide_select[i]) begin
          if (decide_send) begin
            entry_sent[i] <= 1'b1;
          end
          if (decide_drop) begin
            entry_drop[i] <= 1'b1;
          end
        end

        if (mark_drop && mark_select[i]) begin
          entry_drop[i] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================

  // Each port is an AND-OR over the entries with its one-hot select.
  logic [3:0]  this_size;
  logic [3:0]  next_size;
  logic        this_drop;
  frame_desc_t head_entry;
  logic        head_entry_started;
  logic        head_entry_last;
  logic        release_sent_read;
  logic        release_last_read;
  logic        release_done_read;
  logic [END_W-1:0] release_end_read;

  always_comb begin
    this_size          = '0;
    next_size          = '0;
    this_drop          = 1'b0;
    head_entry         = '0;
    head_entry_started = 1'b0;
    head_entry_last    = 1'b0;
    release_sent_read  = 1'b0;
    release_last_read  = 1'b0;
    release_done_read  = 1'b0;
    release_end_read   = '0;
    for (int i = 0; i < DEPTH; i++) begin
      this_size          = this_size | (size_of(entry_desc[i]) & {4{in_select[i]}});
      next_size          = next_size | (size_of(entry_desc[i]) & {4{in_select_next[i]}});
      this_drop          = this_drop | (entry_drop[i] & in_select[i]);
      head_entry         = head_entry | (entry_desc[i] & {$bits(frame_desc_t){decide_select[i]}});
      head_entry_started = head_entry_started | (entry_started[i] & decide_select[i]);
      head_entry_last    = head_entry_last | (entry_last[i] & decide_select[i]);
      release_sent_read  = release_sent_read | (entry_sent[i] & release_select[i]);
      release_last_read  = release_last_read | (entry_last[i] & release_select[i]);
      release_done_read  = release_done_read | (entry_done[i] & release_select[i]);
      release_end_read   = release_end_read | (entry_end[i] & {END_W{release_select[i]}});
    end
  end

  // Ingress, the lengths of the frame at the port and of the one after it
  always_ff @(posedge clk) begin
    if (rst) begin
      in_beats_this <= '0;
      in_beats_next <= '0;
      in_dropped    <= 1'b0;
    end else begin
      in_beats_this <= beats_of(this_size[3], this_size[2], this_size[1:0]);
      in_beats_next <= beats_of(next_size[3], next_size[2], next_size[1:0]);
      in_dropped    <= this_drop;
    end
  end

  // Head frame. The port lags a pop by one cycle, so it is marked invalid
  // for that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid    <= 1'b0;
      head_complete <= 1'b0;
      head_invalid  <= 1'b0;
      head_long     <= 1'b0;
      head_code     <= '0;
      head_slots    <= '0;
      head_beam     <= '0;
      head_seq      <= '0;
    end else begin
      head_valid    <= (undecided_count != '0) & head_entry_started & ~decide_pop;
      head_complete <= head_entry_last;
      head_invalid  <= ~head_entry.valid;
      head_long     <= CU_SYMBOLS * slots_of(head_entry.short_frame, head_entry.class_index) > BUFFER_SYMBOLS;
      head_code     <= {head_entry.modcod, head_entry.short_frame, head_entry.pilots};
      head_slots    <= 9'(slots_of(head_entry.short_frame, head_entry.class_index));
      head_beam     <= head_entry.beam;
      head_seq      <= head_entry.dwell_seq;
    end
  end

  // Oldest entry not yet released, with the line after its end and its
  // last line ready for the prefetch compares
  logic [FB_LINE_W:0] release_line_read;
  logic               release_partial;
  logic               release_whole;

  assign release_partial   = release_end_read[POS_W-1:0] != '0;
  assign release_whole     = ~release_partial;
  assign release_line_read = release_end_read[END_W-1:POS_W];

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid      <= 1'b0;
      release_sent       <= 1'b0;
      release_last       <= 1'b0;
      release_done       <= 1'b0;
      release_end_line   <= '0;
      release_tail_line    <= '0;
      release_tail_symbols <= '0;
    end else begin
      release_valid      <= (decided_count != '0) & ~release_pop;
      release_sent       <= release_sent_read;
      release_last       <= release_last_read;
      release_done       <= release_done_read;
      release_end_line   <= release_line_read + (FB_LINE_W + 1)'(release_partial);
      release_tail_line    <= release_line_read - (FB_LINE_W + 1)'(release_whole);
      release_tail_symbols <= release_end_read[POS_W-1:0];
    end
  end

endmodule
