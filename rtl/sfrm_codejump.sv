// ============================================================================
// sfrm_codejump.sv    Gold x-sequence start states for a code index
// ============================================================================

module sfrm_codejump
  import sfrm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        cancel,
  input  logic        start,
  input  logic [17:0] code,
  output logic        done,
  output logic [17:0] x_start,
  output logic [17:0] x_offset
);

  // --------------------------------------------------------------------------
  // Jump matrices
  // --------------------------------------------------------------------------
  // The state holds x(i) to x(i+17) in bits 0 to 17. A matrix is kept flat,
  // with row r in bits 18r to 18r+17, and row r is the set of state bits whose
  // sum gives bit r of the state after the jump. Matrix b of the table
  // advances the sequence by 2^b symbols.

  localparam int SIZE   = GOLD_SIZE;
  localparam int MATRIX = GOLD_MATRIX;


  function automatic logic [SIZE*MATRIX-1:0] jump_table();
    logic [SIZE*MATRIX-1:0] powers;
    logic [MATRIX-1:0]      advance;
    advance = '0;
    for (int r = 0; r < SIZE - 1; r++) begin
      advance[r*SIZE + r + 1] = 1'b1;
    end
    advance[17*SIZE + 0] = 1'b1;
    advance[17*SIZE + 7] = 1'b1;
    powers[0 +: MATRIX] = advance;
    for (int b = 1; b < SIZE; b++) begin
      powers[b*MATRIX +: MATRIX] = gold_multiply(powers[(b-1)*MATRIX +: MATRIX], powers[(b-1)*MATRIX +: MATRIX]);
    end
    return powers;
  endfunction

  localparam logic [SIZE*MATRIX-1:0] JUMP = jump_table();

  // --------------------------------------------------------------------------
  // Step sequencer
  // --------------------------------------------------------------------------
  // Step b, for b from 0 to 17, applies matrix b where code bit b is set.
  // Step 18 applies matrix 17 once more, for the state 131,072 symbols on.

  logic [18:0] step;
  logic [17:0] code_shift;
  logic [17:0] state;
  logic [17:0] select;
  logic [17:0] row_mask [SIZE];
  logic [17:0] jumped;

  assign select = {step[18] | step[17], step[16:0]};

  always_comb begin
    for (int r = 0; r < SIZE; r++) begin
      row_mask[r] = '0;
      for (int b = 0; b < SIZE; b++) begin
        if (select[b]) begin
          row_mask[r] = row_mask[r] | JUMP[b*MATRIX + r*SIZE +: SIZE];
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < SIZE; r++) begin
      jumped[r] = ^(row_mask[r] & state);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      step       <= '0;
      code_shift <= '0;
      state      <= '0;
      done       <= 1'b0;
    end else if (start) begin
      step       <= 19'd1;
      code_shift <= code;
      state      <= 18'd1;
      done       <= 1'b0;
    end else begin
      step       <= {step[17:0], 1'b0};
      code_shift <= {1'b0, code_shift[17:1]};
      done       <= step[18];
      if (code_shift[0]) begin
        state <= jumped;
      end
    end
  end

  // Results
  always_ff @(posedge clk) begin
    if (rst) begin
      x_start  <= '0;
      x_offset <= '0;
    end else if (step[18] && !cancel) begin
      x_start  <= state;
      x_offset <= jumped;
    end
  end

endmodule
