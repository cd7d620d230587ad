// ============================================================================
// sfrm_scheduler.sv    superframe grid, dwells and frame decisions
// ============================================================================

module sfrm_scheduler
  import sfrm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        enable,
  output logic        running,
  output logic [7:0]  dwell_seq,

  // Plan
  input  logic        dwell_valid,
  input  logic [7:0]  dwell_beam,
  input  logic [15:0] dwell_units,

  // Head of the descriptor queue
  input  logic        head_valid,
  input  logic        head_complete,
  input  logic        head_invalid,
  input  logic        head_long,
  input  logic [6:0]  head_code,
  input  logic [8:0]  head_slots,
  input  logic [7:0]  head_beam,
  input  logic [7:0]  head_seq,
  input  logic        buffer_full,
  output logic        decide_send,
  output logic        decide_drop,

  // Next field
  output logic        next_valid,
  output logic [1:0]  next_kind,
  output logic [6:0]  next_info,
  output logic        next_dwell_start,
  output logic        next_dwell_end,
  output logic        next_sf_start,
  output logic        next_frame_start,
  output logic        next_frame_end,
  input  logic        take,
  input  logic        freeze
);

  localparam logic [1:0] KIND_SFH   = 2'd0;
  localparam logic [1:0] KIND_PLH   = 2'd1;
  localparam logic [1:0] KIND_PAY   = 2'd2;
  localparam logic [1:0] KIND_PILOT = 2'd3;

  localparam int SF_UNITS   = BLOCKS_PER_SF * UNITS_PER_BLOCK;
  localparam int LAST_BLOCK = BLOCKS_PER_SF - 1;
  localparam int LAST_UNIT  = UNITS_PER_BLOCK - 1;

  // Position of the next field
  logic        running_q;
  logic [8:0]  block_q;
  logic [3:0]  unit_q;
  logic        pilot_q;
  logic [12:0] sf_left_q;

  // Dwell of the next field
  logic        dwell_new_q;
  logic        first_dwell_q;
  logic [15:0] dwell_left_q;
  logic [7:0]  beam_q;
  logic [7:0]  seq_q;

  // Frame being sent
  logic [8:0]  slots_left_q;

  assign running   = running_q;
  assign dwell_seq = seq_q;

  // ==========================================================================
  // Dwell of the field being decided
  // ==========================================================================

  // The presented dwell is registered. It is held by the plan until the
  // framer takes it, so the extra cycle only delays a dwell that was late.
  logic        presented_valid_q;
  logic [7:0]  presented_beam_q;
  logic [15:0] presented_units_q;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      presented_valid_q <= 1'b0;
      presented_beam_q  <= '0;
      presented_units_q <= 16'(MIN_DWELL_UNITS);
    end else begin
      presented_valid_q <= dwell_valid;
      presented_beam_q  <= dwell_beam;
      presented_units_q <= (dwell_units < 16'(MIN_DWELL_UNITS)) ? 16'(MIN_DWELL_UNITS) : dwell_units;
    end
  end

  // A field that opens a dwell is decided with the dwell the plan presents.
  logic [7:0]  field_beam;
  logic [7:0]  field_seq;
  logic [15:0] field_left;
  logic        field_ready;

  assign field_beam  = dwell_new_q ? presented_beam_q : beam_q;
  assign field_seq   = dwell_new_q ? (first_dwell_q ? 8'd0 : seq_q + 1'b1) : seq_q;
  assign field_left  = dwell_new_q ? presented_units_q : dwell_left_q;
  assign field_ready = running_q & (~dwell_new_q | presented_valid_q);

  // ==========================================================================
  // Head frame drop and eligibility
  // ==========================================================================

  logic [7:0] seq_gap;
  logic       seq_match;
  logic       beam_match;
  logic       must_drop;
  logic [9:0] need;
  logic       fits;
  logic       buffered;
  logic       eligible;

  assign seq_gap    = head_seq - field_seq;
  assign seq_match  = seq_gap == '0;
  assign beam_match = head_beam == field_beam;
  assign must_drop  = head_invalid | seq_gap[7] | (seq_match & ~beam_match);

  assign need     = 10'(head_slots) + 10'd1;
  assign fits     = (16'(need) <= field_left) & (13'(need) <= sf_left_q);
  assign buffered = head_complete | (head_long & buffer_full);
  assign eligible = head_valid & ~head_invalid & seq_match & beam_match & fits & buffered;

  // Drops are taken in any cycle, whatever the field being decided.
  assign decide_send = take & next_frame_start;
  assign decide_drop = head_valid & field_ready & must_drop & ~decide_send & ~restart;

  // ==========================================================================
  // Next field
  // ==========================================================================

  logic       field_sfh;
  logic [1:0] field_kind;
  logic [6:0] field_info;
  logic       field_frame_start;

  assign field_sfh = (block_q == '0) & (unit_q < 4'(SF_HEADER_UNITS));

  always_comb begin
    field_kind        = KIND_PLH;
    field_info        = '0;
    field_frame_start = 1'b0;
    if (pilot_q) begin
      field_kind = KIND_PILOT;
    end else if (field_sfh) begin
      field_kind = KIND_SFH;
      field_info = 7'(unit_q);
    end else if (slots_left_q != '0) begin
      field_kind = KIND_PAY;
    end else if (eligible) begin
      field_info        = head_code;
      field_frame_start = 1'b1;
    end
  end

  // The decision is taken again every cycle and frozen once 2L symbols or
  // fewer of the current field remain.
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      next_valid       <= 1'b0;
      next_kind        <= KIND_SFH;
      next_info        <= '0;
      next_dwell_start <= 1'b0;
      next_dwell_end   <= 1'b0;
      next_sf_start    <= 1'b0;
      next_frame_start <= 1'b0;
      next_frame_end   <= 1'b0;
    end else if (take) begin
      next_valid <= 1'b0;
    end else if (!(next_valid && freeze)) begin
      next_valid       <= field_ready;
      next_kind        <= field_kind;
      next_info        <= field_info;
      next_dwell_start <= dwell_new_q & ~pilot_q;
      next_dwell_end   <= pilot_q ? (dwell_left_q == '0) : ((field_left == 16'd1) & (unit_q != 4'(LAST_UNIT)));
      next_sf_start    <= field_sfh & (unit_q == '0) & ~pilot_q;
      next_frame_start <= field_frame_start;
      next_frame_end   <= ~pilot_q & ~field_sfh & (slots_left_q == 9'd1);
    end
  end

  // ==========================================================================
  // Grid position, advanced when the packer takes the next field
  // ==========================================================================

  logic [15:0] left_after;

  assign left_after = field_left - 1'b1;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      running_q     <= 1'b0;
      block_q       <= '0;
      unit_q        <= '0;
      pilot_q       <= 1'b0;
      sf_left_q     <= 13'(SF_UNITS);
      dwell_new_q   <= 1'b1;
      first_dwell_q <= 1'b1;
      dwell_left_q  <= '0;
      beam_q        <= '0;
      seq_q         <= '0;
      slots_left_q  <= '0;
    end else begin
      if (enable) begin
        running_q <= 1'b1;
      end

      if (take && pilot_q) begin
        pilot_q     <= 1'b0;
        unit_q      <= '0;
        dwell_new_q <= dwell_left_q == '0;
        if (block_q == 9'(LAST_BLOCK)) begin
          block_q   <= '0;
          sf_left_q <= 13'(SF_UNITS);
        end else begin
          block_q <= block_q + 1'b1;
        end
      end else if (take) begin
        if (dwell_new_q) begin
          beam_q        <= presented_beam_q;
          seq_q         <= field_seq;
          first_dwell_q <= 1'b0;
        end
        dwell_left_q <= left_after;
        dwell_new_q  <= (left_after == '0) & (unit_q != 4'(LAST_UNIT));
        sf_left_q    <= sf_left_q - 1'b1;

        if (next_frame_start) begin
          slots_left_q <= head_slots;
        end else if (slots_left_q != '0) begin
          slots_left_q <= slots_left_q - 1'b1;
        end

        if (unit_q == 4'(LAST_UNIT)) begin
          pilot_q <= 1'b1;
        end else begin
          unit_q <= unit_q + 1'b1;
        end
      end
    end
  end

endmodule
