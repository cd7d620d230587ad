// ============================================================================
// sfrm_packer.sv    lane field select, header symbols and beat assembly
// ============================================================================

module sfrm_packer
  import sfrm_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              restart,
  input  logic              restart_now,
  input  logic              out_stall,
  input  logic [7:0]        sf_row,
  input  logic [3:0]        sf_format,

  // Next field
  input  logic              next_valid,
  input  logic [1:0]        next_kind,
  input  logic [6:0]        next_info,
  input  logic              next_dwell_start,
  input  logic              next_dwell_end,
  input  logic              next_sf_start,
  input  logic              next_frame_start,
  input  logic              next_frame_end,
  output logic              take,
  output logic              freeze,
  output logic              frame_taken,
  output logic              frame_finished,

  // Payload window
  output logic [2:0]        step_pop,
  output logic [2:0]        step_pop_next,
  output logic              step_flush,
  input  logic [BEAT_W-1:0] window,
  input  logic [LANES-1:0]  window_present,
  output logic              fill_start,

  // Beats
  output logic              beat_valid,
  output logic [BEAT_W-1:0] beat_data,
  output logic [LANES-1:0]  beat_keep,
  output logic [LANES-1:0]  beat_scramble,
  output logic              beat_first,
  output logic              beat_last,
  output logic              dwell_pop,
  output logic              ev_fill,
  output logic              ev_sf_start
);

  // Field kinds
  localparam logic [1:0] KIND_SFH   = 2'd0;
  localparam logic [1:0] KIND_PLH   = 2'd1;
  localparam logic [1:0] KIND_PAY   = 2'd2;
  localparam logic [1:0] KIND_PILOT = 2'd3;

  // Lane sources
  localparam logic [2:0] LANE_EMPTY = 3'd0;
  localparam logic [2:0] LANE_SFH   = 3'd1;
  localparam logic [2:0] LANE_PLH   = 3'd2;
  localparam logic [2:0] LANE_PAY   = 3'd3;
  localparam logic [2:0] LANE_PILOT = 3'd4;

  localparam logic [11:0] PLUS_A  = AMPLITUDE;
  localparam logic [11:0] MINUS_A = -AMPLITUDE;

  function automatic logic [2:0] source_of(input logic [1:0] kind);
    case (kind)
      KIND_SFH: return LANE_SFH;
      KIND_PLH: return LANE_PLH;
      KIND_PAY: return LANE_PAY;
      default:  return LANE_PILOT;
    endcase
  endfunction

  // Beats of a field after the first beat that it holds from lane 0. A field
  // that starts in a later lane of the beat before passes that lane, and one
  // that starts with that beat passes LANES.
  function automatic logic [4:0] beats_after(input int length, input int lane);
    return 5'((length + lane - 1) / LANES - 1);
  endfunction

  // One-hot lane offset moved on by a field's length
  function automatic logic [LANES-1:0] offset_after(input logic [LANES-1:0] offset, input int length);
    logic [LANES-1:0] moved;
    for (int lane = 0; lane < LANES; lane++) begin
      moved[(lane + length) % LANES] = offset[lane];
    end
    return moved;
  endfunction

  // ==========================================================================
  // Stall
  // ==========================================================================

  // Downstream takes two beats after out_stall rises, and this register uses
  // one of them. Restart clears the stages itself, so it stays out of the
  // wide enable.
  logic stall_q;
  logic advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= out_stall;
    end
  end

  assign advance = ~stall_q;

  // ==========================================================================
  // Position loop
  // ==========================================================================

  // The loop holds the beats left in the current field, its header
  // position and a one-hot lane offset, the lane where the next field starts
  // in this field's last beat (lane 0 when that beat is full). A field moves
  // the offset on by its length, which at five lanes leaves it in place for a
  // unit and moves it by one for a pilot block. Every length and offset
  // below is a constant selected by the one-hot offset, so the loop does no
  // modulo arithmetic. The selects of each placed beat leave it in registers.
  logic             current_valid_q;
  logic [1:0]       current_kind_q;
  logic [6:0]       current_info_q;
  logic             current_dwell_start_q;
  logic             current_dwell_end_q;
  logic             current_sf_start_q;
  logic             current_frame_end_q;
  logic [4:0]       beats_left_q;
  logic [LANES-1:0] offset_q;
  logic [6:0]       position_q;

  logic             ends;
  logic             beat;
  logic             load;
  logic             fresh;
  logic [LANES-1:0] base_offset;
  logic [6:0]       base_position;
  logic [4:0]       unit_beats_left;
  logic [4:0]       pilot_beats_left;

  assign ends   = beats_left_q == '0;
  assign freeze = current_valid_q & (beats_left_q <= 5'd1);

  // A field that closes a dwell leaves the rest of its last beat empty.
  always_comb begin
    if (!current_valid_q) begin
      beat = 1'b0;
      load = next_valid;
    end else if (!ends) begin
      beat = 1'b1;
      load = 1'b0;
    end else if (current_dwell_end_q) begin
      beat = 1'b1;
      load = next_valid;
    end else begin
      beat = next_valid;
      load = next_valid;
    end
  end

  assign take           = advance & load & ~restart;
  assign frame_taken    = take & next_frame_start;
  assign frame_finished = advance & beat & ends & current_frame_end_q & (current_kind_q == KIND_PAY) & ~restart;

  // A loaded field starts in lane 0 of the next beat after a dwell's end or
  // a full beat, else at the offset lane, which its first symbol then holds.
  assign fresh       = ~current_valid_q | current_dwell_end_q;
  assign base_offset = fresh ? LANES'(1) : offset_q;

  always_comb begin
    base_position    = '0;
    unit_beats_left  = '0;
    pilot_beats_left = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (base_offset[lane]) begin
        base_position    = (lane == 0) ? 7'd0 : 7'(LANES - lane);
        unit_beats_left  = beats_after(CU_SYMBOLS, (lane == 0) ? LANES : lane);
        pilot_beats_left = beats_after(PILOT_SYMBOLS, (lane == 0) ? LANES : lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      current_valid_q       <= 1'b0;
      current_kind_q        <= KIND_SFH;
      current_info_q        <= '0;
      current_dwell_start_q <= 1'b0;
      current_dwell_end_q   <= 1'b0;
      current_sf_start_q    <= 1'b0;
      current_frame_end_q   <= 1'b0;
      beats_left_q          <= '0;
      offset_q              <= LANES'(1);
      position_q            <= '0;
    end else if (advance) begin
      if (load) begin
        current_valid_q       <= 1'b1;
        current_kind_q        <= next_kind;
        current_info_q        <= next_info;
        current_dwell_start_q <= next_dwell_start;
        current_dwell_end_q   <= next_dwell_end;
        current_sf_start_q    <= next_sf_start;
        current_frame_end_q   <= next_frame_end;
        position_q            <= base_position;
        if (next_kind == KIND_PILOT) begin
          beats_left_q <= pilot_beats_left;
          offset_q     <= offset_after(base_offset, PILOT_SYMBOLS);
        end else begin
          beats_left_q <= unit_beats_left;
          offset_q     <= offset_after(base_offset, CU_SYMBOLS);
        end
      end else if (beat && !ends) begin
        beats_left_q <= beats_left_q - 1'b1;
        position_q   <= position_q + 7'(LANES);
      end else if (beat) begin
        current_valid_q <= 1'b0;
      end
    end
  end

  // Lane selects. In the last beat of a field the lanes below the offset
  // are its own, and the next field's symbol index counts from the offset.
  logic [LANES-1:0]             own_lanes;
  logic [LANES-1:0][2:0]        lane_source;
  logic [LANES-1:0][6:0]        lane_index;
  logic [LANES-1:0][6:0]        lane_info;
  logic [LANES-1:0][2:0]        lane_next_index;
  logic [LANES-1:0][2:0]        lane_fifo_index;
  logic [2:0]                   lane_pops;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      own_lanes[i]       = ~ends | offset_q[0];
      lane_next_index[i] = '0;
      for (int lane = 1; lane < LANES; lane++) begin
        if (lane > i) begin
          own_lanes[i] = own_lanes[i] | offset_q[lane];
        end else if (offset_q[lane]) begin
          lane_next_index[i] = 3'(i - lane);
        end
      end
    end
  end

  always_comb begin
    lane_pops = '0;
    for (int i = 0; i < LANES; i++) begin
      if (own_lanes[i]) begin
        lane_source[i] = source_of(current_kind_q);
        lane_index[i]  = position_q + 7'(i);
        lane_info[i]   = current_info_q;
      end else begin
        lane_source[i] = current_dwell_end_q ? LANE_EMPTY : source_of(next_kind);
        lane_index[i]  = 7'(lane_next_index[i]);
        lane_info[i]   = next_info;
      end
      lane_fifo_index[i] = (current_kind_q == KIND_PAY) ? 3'(i) : lane_next_index[i];
      if (lane_source[i] == LANE_PAY) begin
        lane_pops = lane_pops + 1'b1;
      end
    end
  end

  // Placed beat
  logic                         placed_valid_q;
  logic [LANES-1:0][2:0]        placed_source_q;
  logic [LANES-1:0][6:0]        placed_index_q;
  logic [LANES-1:0][6:0]        placed_info_q;
  logic [LANES-1:0][2:0]        placed_fifo_index_q;
  logic [2:0]                   placed_pops_q;
  logic                         placed_first_q;
  logic                         placed_last_q;
  logic                         placed_sf_q;
  logic                         placed_finish_q;

  logic                         sf_starts;

  assign sf_starts = (current_sf_start_q & (position_q == '0))
                   | (~current_dwell_end_q & ends & ~offset_q[0] & next_sf_start);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      placed_valid_q <= 1'b0;
    end else if (advance) begin
      placed_valid_q <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && beat) begin
      placed_source_q     <= lane_source;
      placed_index_q      <= lane_index;
      placed_info_q       <= lane_info;
      placed_fifo_index_q <= lane_fifo_index;
      placed_pops_q       <= lane_pops;
      placed_first_q      <= current_dwell_start_q & (position_q == '0);
      placed_last_q       <= ends & current_dwell_end_q;
      placed_sf_q         <= sf_starts;
      placed_finish_q     <= ends & current_frame_end_q & (current_kind_q == KIND_PAY);
    end
  end

  // SF_CONFIG is taken with a header's first symbol and held to its last, so
  // a register write never changes a header partway through.
  logic [7:0] sf_row_q;
  logic [3:0] sf_format_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sf_row_q    <= '0;
      sf_format_q <= '0;
    end else if (advance && beat && sf_starts) begin
      sf_row_q    <= sf_row;
      sf_format_q <= sf_format;
    end
  end

  // ==========================================================================
  // Header and pilot symbols
  // ==========================================================================

  logic [LANES-1:0]            sf_bit;
  logic [LANES-1:0]            pl_bit;
  logic [LANES-1:0][1:0]       lane_negative;

  for (genvar i = 0; i < LANES; i++) begin : g_header
    logic        bit_value;
    logic        odd;

    sfrm_sfhdr u_sfhdr (
      .unit       (placed_info_q[i][2:0]),
      .index      (placed_index_q[i]),
      .row        (sf_row_q),
      .format     (sf_format_q),
      .header_bit (sf_bit[i])
    );

    sfrm_plhdr u_plhdr (
      .index      (placed_index_q[i]),
      .code       (placed_info_q[i]),
      .header_bit (pl_bit[i])
    );

    // pi/2-BPSK, odd symbols turned by a quarter
    assign bit_value  = (placed_source_q[i] == LANE_SFH) ? sf_bit[i] : pl_bit[i];
    assign odd        = placed_index_q[i][0];
    assign lane_negative[i][0] = (placed_source_q[i] != LANE_PILOT) & (bit_value ^ odd);
    assign lane_negative[i][1] = (placed_source_q[i] != LANE_PILOT) & bit_value;
  end

  // Mapped beat
  logic                         mapped_valid_q;
  logic [LANES-1:0][2:0]        mapped_source_q;
  logic [LANES-1:0][1:0]        mapped_negative_q;
  logic [LANES-1:0][2:0]        mapped_fifo_index_q;
  logic [2:0]                   mapped_pops_q;
  logic                         mapped_first_q;
  logic                         mapped_last_q;
  logic                         mapped_sf_q;
  logic                         mapped_finish_q;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      mapped_valid_q <= 1'b0;
    end else if (advance) begin
      mapped_valid_q <= placed_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && placed_valid_q) begin
      mapped_source_q     <= placed_source_q;
      mapped_negative_q   <= lane_negative;
      mapped_fifo_index_q <= placed_fifo_index_q;
      mapped_pops_q       <= placed_pops_q;
      mapped_first_q      <= placed_first_q;
      mapped_last_q       <= placed_last_q;
      mapped_sf_q         <= placed_sf_q;
      mapped_finish_q     <= placed_finish_q;
    end
  end

  // ==========================================================================
  // Payload and beat assembly
  // ==========================================================================

  assign step_pop      = mapped_valid_q ? mapped_pops_q : '0;
  assign step_pop_next = placed_valid_q ? placed_pops_q : '0;
  assign step_flush    = mapped_valid_q & mapped_finish_q;

  logic                        filling_q;
  logic [LANES-1:0]            lane_present;
  logic [LANES-1:0]            lane_short;
  logic [LANES-1:0][SYM_W-1:0] lane_data;
  logic [LANES-1:0]            lane_keep;
  logic [LANES-1:0]            lane_scramble;
  logic                        fill_now;

  // A lane without its symbol starts the zero fill, which then holds to the
  // end of the frame.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_present[i]  = window_present[mapped_fifo_index_q[i]] & ~filling_q;
      lane_short[i]    = (mapped_source_q[i] == LANE_PAY) & ~lane_present[i];
      lane_keep[i]     = mapped_source_q[i] != LANE_EMPTY;
      lane_scramble[i] = (mapped_source_q[i] == LANE_PAY) | (mapped_source_q[i] == LANE_PILOT);
      case (mapped_source_q[i])
        LANE_EMPTY: lane_data[i] = '0;
        LANE_PAY:   lane_data[i] = lane_present[i] ? window[mapped_fifo_index_q[i] * SYM_W +: SYM_W] : '0;
        default:    lane_data[i] = {mapped_negative_q[i][1] ? MINUS_A : PLUS_A, mapped_negative_q[i][0] ? MINUS_A : PLUS_A};
      endcase
    end
  end

  assign fill_now   = mapped_valid_q & (|lane_short) & ~filling_q;
  assign fill_start = advance & fill_now & ~restart;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      filling_q <= 1'b0;
      ev_fill   <= 1'b0;
    end else begin
      ev_fill <= advance & fill_now;
      if (advance && mapped_valid_q && mapped_finish_q) begin
        filling_q <= 1'b0;
      end else if (advance && fill_now) begin
        filling_q <= 1'b1;
      end
    end
  end

  // The restart pulse itself, ahead of its registered copy, keeps the beat
  // and dwell strobes of that cycle from leaving.
  always_ff @(posedge clk) begin
    if (rst || restart || restart_now) begin
      beat_valid  <= 1'b0;
      beat_first  <= 1'b0;
      beat_last   <= 1'b0;
      dwell_pop   <= 1'b0;
      ev_sf_start <= 1'b0;
    end else begin
      beat_valid  <= advance & mapped_valid_q;
      beat_first  <= advance & mapped_valid_q & mapped_first_q;
      beat_last   <= advance & mapped_valid_q & mapped_last_q;
      dwell_pop   <= advance & mapped_valid_q & mapped_first_q;
      ev_sf_start <= advance & mapped_valid_q & mapped_sf_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      beat_data     <= '0;
      beat_keep     <= '0;
      beat_scramble <= '0;
    end else if (advance && mapped_valid_q) begin
      beat_data     <= lane_data;
      beat_keep     <= lane_keep;
      beat_scramble <= lane_scramble;
    end
  end

endmodule
