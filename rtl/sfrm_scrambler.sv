// ============================================================================
// sfrm_scrambler.sv    Gold code rotation of L lanes per cycle
// ============================================================================

module sfrm_scrambler
  import sfrm_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              clear,

  // Start states, one entry per dwell in dwell order
  input  logic              code_flush,
  input  logic              code_push,
  input  logic [17:0]       code_x_start,
  input  logic [17:0]       code_x_offset,

  // Beats from the framer
  input  logic              in_valid,
  input  logic [BEAT_W-1:0] in_data,
  input  logic [LANES-1:0]  in_keep,
  input  logic [LANES-1:0]  in_scramble,
  input  logic              in_first,
  input  logic              in_last,

  // Scrambled beats
  output logic              out_valid,
  output logic [BEAT_W-1:0] out_data,
  output logic [LANES-1:0]  out_keep,
  output logic              out_first,
  output logic              out_last
);

  // --------------------------------------------------------------------------
  // y-sequence start states
  // --------------------------------------------------------------------------
  // The y-sequence does not depend on the code, so its states at index 0 and
  // at index 131,072 are constants.

  localparam int SIZE   = GOLD_SIZE;
  localparam int MATRIX = GOLD_MATRIX;

  function automatic logic [17:0] y_offset_state();
    logic [MATRIX-1:0] jump;
    logic [17:0]       state;
    jump = '0;
    for (int r = 0; r < SIZE - 1; r++) begin
      jump[r*SIZE + r + 1] = 1'b1;
    end
    jump[17*SIZE + 0]  = 1'b1;
    jump[17*SIZE + 5]  = 1'b1;
    jump[17*SIZE + 7]  = 1'b1;
    jump[17*SIZE + 10] = 1'b1;
    for (int b = 0; b < 17; b++) begin
      jump = gold_multiply(jump, jump);
    end
    for (int r = 0; r < SIZE; r++) begin
      state[r] = ^jump[r*SIZE +: SIZE];
    end
    return state;
  endfunction

  localparam logic [17:0] Y_START  = '1;
  localparam logic [17:0] Y_OFFSET = y_offset_state();

  // --------------------------------------------------------------------------
  // Code queue
  // --------------------------------------------------------------------------
  // Two entries cover the dwell being scrambled and the one after it, because
  // the plan computes a dwell's start state only after the framer has taken
  // the dwell before it.

  logic [35:0] queue_entry [2];
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_count;
  logic        take;

  assign take = in_valid && in_first;

  always_ff @(posedge clk) begin
    if (rst || clear || code_flush) begin
      queue_entry[0] <= '0;
      queue_entry[1] <= '0;
      queue_head     <= 1'b0;
      queue_tail     <= 1'b0;
      queue_count    <= '0;
    end else begin
      if (code_push) begin
        queue_entry[queue_tail] <= {code_x_offset, code_x_start};
        queue_tail              <= ~queue_tail;
      end
      if (take && queue_count != 2'd0) begin
        queue_head <= ~queue_head;
      end
      queue_count <= queue_count + 2'(code_push) - 2'(take && queue_count != 2'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence generators
  // --------------------------------------------------------------------------
  // The low generators give z(i) and the high ones z(i + 131,072). Each state
  // holds 18 consecutive values with the current index in bit 0.

  logic [17:0] x_low;
  logic [17:0] y_low;
  logic [17:0] x_high;
  logic [17:0] y_high;
  logic [17:0] x_low_now;
  logic [17:0] y_low_now;
  logic [17:0] x_high_now;
  logic [17:0] y_high_now;

  assign x_low_now  = take ? queue_entry[queue_head][17:0]  : x_low;
  assign y_low_now  = take ? Y_START                        : y_low;
  assign x_high_now = take ? queue_entry[queue_head][35:18] : x_high;
  assign y_high_now = take ? Y_OFFSET                       : y_high;

  // Symbol count of the beat and the index of each lane within it
  localparam int COUNT_W = $clog2(LANES + 1);
  localparam int INDEX_W = $clog2(LANES);

  logic [COUNT_W-1:0] symbols;
  logic [INDEX_W-1:0] lane_index [LANES];

  always_comb begin
    symbols = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_index[lane] = INDEX_W'(symbols);
      symbols          = symbols + COUNT_W'(in_keep[lane]);
    end
  end

  // Extended sequences, LANES values past the state
  logic [17+LANES:0] x_low_ext;
  logic [17+LANES:0] y_low_ext;
  logic [17+LANES:0] x_high_ext;
  logic [17+LANES:0] y_high_ext;

  always_comb begin
    x_low_ext[17:0]  = x_low_now;
    y_low_ext[17:0]  = y_low_now;
    x_high_ext[17:0] = x_high_now;
    y_high_ext[17:0] = y_high_now;
    for (int t = 0; t < LANES; t++) begin
      x_low_ext[18+t]  = x_low_now[t+7] ^ x_low_now[t];
      y_low_ext[18+t]  = y_low_now[t+10] ^ y_low_now[t+7] ^ y_low_now[t+5] ^ y_low_now[t];
      x_high_ext[18+t] = x_high_now[t+7] ^ x_high_now[t];
      y_high_ext[18+t] = y_high_now[t+10] ^ y_high_now[t+7] ^ y_high_now[t+5] ^ y_high_now[t];
    end
  end

  // Advance by the beat's symbol count
  logic [17:0] x_low_next;
  logic [17:0] y_low_next;
  logic [17:0] x_high_next;
  logic [17:0] y_high_next;

  always_comb begin
    x_low_next  = x_low_now;
    y_low_next  = y_low_now;
    x_high_next = x_high_now;
    y_high_next = y_high_now;
    for (int count = 1; count <= LANES; count++) begin
      if (int'(symbols) == count) begin
        x_low_next  = x_low_ext[count +: 18];
        y_low_next  = y_low_ext[count +: 18];
        x_high_next = x_high_ext[count +: 18];
        y_high_next = y_high_ext[count +: 18];
      end
    end
  end

  // Rotation per lane, R = 2 z(i + 131,072) + z(i)
  logic [LANES-1:0] z_low;
  logic [LANES-1:0] z_high;
  logic [1:0]       rotation [LANES];

  always_comb begin
    z_low  = x_low_now[LANES-1:0] ^ y_low_now[LANES-1:0];
    z_high = x_high_now[LANES-1:0] ^ y_high_now[LANES-1:0];
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_scramble[lane] && in_keep[lane]) begin
        rotation[lane] = {z_high[lane_index[lane]], z_low[lane_index[lane]]};
      end else begin
        rotation[lane] = 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      x_low  <= '0;
      y_low  <= '0;
      x_high <= '0;
      y_high <= '0;
    end else if (in_valid) begin
      x_low  <= x_low_next;
      y_low  <= y_low_next;
      x_high <= x_high_next;
      y_high <= y_high_next;
    end
  end

  // --------------------------------------------------------------------------
  // Stage A: beat and lane rotations
  // --------------------------------------------------------------------------

  logic              a_valid;
  logic [BEAT_W-1:0] a_data;
  logic [LANES-1:0]  a_keep;
  logic              a_first;
  logic              a_last;
  logic [1:0]        a_rotation [LANES];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      a_valid <= 1'b0;
      a_data  <= '0;
      a_keep  <= '0;
      a_first <= 1'b0;
      a_last  <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        a_rotation[lane] <= 2'd0;
      end
    end else begin
      a_valid <= in_valid;
      a_data  <= in_data;
      a_keep  <= in_keep;
      a_first <= in_first;
      a_last  <= in_last;
      for (int lane = 0; lane < LANES; lane++) begin
        a_rotation[lane] <= rotation[lane];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage B: multiply by j^R
  // --------------------------------------------------------------------------
  // R = 1 gives (-Q, I), 2 gives (-I, -Q) and 3 gives (Q, -I). Negation
  // saturates, so -(-2048) is 2047.

  function automatic logic [11:0] negate(logic [11:0] value);
    if (value == 12'h800) begin
      return 12'h7FF;
    end
    return -value;
  endfunction

  logic [BEAT_W-1:0] rotated;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [11:0] in_i;
      logic [11:0] in_q;
      logic [11:0] pick_i;
      logic [11:0] pick_q;
      in_i   = a_data[lane*SYM_W +: 12];
      in_q   = a_data[lane*SYM_W + 12 +: 12];
      pick_i = a_rotation[lane][0] ? in_q : in_i;
      pick_q = a_rotation[lane][0] ? in_i : in_q;
      rotated[lane*SYM_W +: 12]      = (a_rotation[lane][0] ^ a_rotation[lane][1]) ? negate(pick_i) : pick_i;
      rotated[lane*SYM_W + 12 +: 12] = a_rotation[lane][1] ? negate(pick_q) : pick_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      out_valid <= 1'b0;
      out_data  <= '0;
      out_keep  <= '0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= a_valid;
      out_data  <= rotated;
      out_keep  <= a_keep;
      out_first <= a_first;
      out_last  <= a_last;
    end
  end

endmodule
