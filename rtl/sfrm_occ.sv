// ============================================================================
// sfrm_occ.sv    on-chip clock controller for at-speed capture
// ============================================================================

module sfrm_occ (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic test_at_speed,
  output logic clk_out
);

  // ==========================================================================
  // Sequencer states
  // ==========================================================================

  localparam logic [3:0] FUNC         = 4'd0;
  localparam logic [3:0] GATE_OFF     = 4'd1;
  localparam logic [3:0] MUX_OFF      = 4'd2;
  localparam logic [3:0] HOLD         = 4'd3;
  localparam logic [3:0] IDLE         = 4'd4;
  localparam logic [3:0] CLAIM        = 4'd5;
  localparam logic [3:0] CLAIM_WAIT   = 4'd6;
  localparam logic [3:0] CHECK        = 4'd7;
  localparam logic [3:0] SELECT       = 4'd8;
  localparam logic [3:0] PULSE_FIRST  = 4'd9;
  localparam logic [3:0] PULSE_SECOND = 4'd10;

  logic [3:0] occ_state;
  logic [3:0] state_next;
  logic       occ_open;
  logic       occ_claim;
  logic       open_next;
  logic       claim_next;
  logic       func_select_next;

  logic       func_select;
  logic       scan_select;
  logic       func_select_d;
  logic       scan_select_d;
  logic       scan_wanted;
  logic       scan_force_off_n;
  logic       scan_force_on_n;
  logic       func_force_on_n;
  logic       clk_muxed;

  // ==========================================================================
  // Synchronizers into func_clk
  // ==========================================================================

  // Kept here instead of sfrm_sync so that both stages carry the occ_ prefix
  // and stay off the scan chains with the rest of the controller state.
  logic [3:0] occ_sync_stage1;
  logic [3:0] occ_sync_stage2;
  logic       mode_test;
  logic       capture_request;
  logic       scan_held;

  always_ff @(posedge func_clk) begin
    occ_sync_stage1 <= {scan_select, test_at_speed, scan_en, test_mode};
    occ_sync_stage2 <= occ_sync_stage1;
  end

  assign mode_test       = occ_sync_stage2[0];
  assign capture_request = occ_sync_stage2[0] & occ_sync_stage2[2] & ~occ_sync_stage2[1];
  assign scan_held       = occ_sync_stage2[3];

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // There is no reset input. test_mode low, seen through the synchronizer,
  // returns every state to FUNC within three func_clk cycles.
  always_comb begin
    state_next = occ_state;
    case (occ_state)
      FUNC: begin
        if (mode_test) begin
          state_next = GATE_OFF;
        end
      end
      GATE_OFF: begin
        state_next = MUX_OFF;
      end
      MUX_OFF: begin
        state_next = HOLD;
      end
      HOLD: begin
        if (!capture_request) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (capture_request) begin
          state_next = CLAIM;
        end
      end
      CLAIM: begin
        state_next = CLAIM_WAIT;
      end
      CLAIM_WAIT: begin
        state_next = CHECK;
      end
      CHECK: begin
        // scan_held was sampled a full cycle after occ_claim rose, when the
        // scan select could no longer be turned on.
        if (capture_request && !scan_held) begin
          state_next = SELECT;
        end else begin
          state_next = IDLE;
        end
      end
      SELECT: begin
        state_next = PULSE_FIRST;
      end
      PULSE_FIRST: begin
        state_next = PULSE_SECOND;
      end
      PULSE_SECOND: begin
        state_next = GATE_OFF;
      end
      default: begin
        state_next = GATE_OFF;
      end
    endcase

    if (!mode_test) begin
      state_next = FUNC;
    end
  end

  // Registered outputs
  assign func_select_next = (state_next == FUNC)
                          | (state_next == GATE_OFF)
                          | (state_next == SELECT)
                          | (state_next == PULSE_FIRST)
                          | (state_next == PULSE_SECOND);
  assign claim_next       = (state_next != HOLD)
                          & (state_next != IDLE);

  always_ff @(posedge func_clk) begin
    occ_state <= state_next;
    occ_claim <= claim_next;
  end

  // The gate enable moves on the falling edge, half a period away from the
  // rising edge at the gate, so that its hold does not depend on the delay
  // of the multiplexer cell.
  assign open_next = (occ_state == FUNC)
                   | (occ_state == PULSE_FIRST)
                   | (occ_state == PULSE_SECOND);

  always_ff @(negedge func_clk) begin
    occ_open <= open_next;
  end

  // ==========================================================================
  // Multiplexer selects
  // ==========================================================================

  // Each select cell holds the inverse of its select, so QN is the select,
  // RESETN low turns it on and SETN low turns it off.
  assign scan_wanted      = test_mode & (scan_en | ~test_at_speed);
  assign scan_force_off_n = scan_wanted;
  assign scan_force_on_n  = ~(scan_wanted & ~occ_claim);

  // The func_clk select is forced on only after the scan select has gone,
  // so that the test enable of the gate falls before the multiplexer output
  // can rise.
  assign func_force_on_n  = test_mode | scan_select;

  assign func_select_d    = ~func_select_next;
  assign scan_select_d    = ~scan_select;

  DFFASRHQNx1_ASAP7_75t_SL occ_func_select (
    .CLK    (func_clk),
    .D      (func_select_d),
    .RESETN (func_force_on_n),
    .SETN   (1'b1),
    .QN     (func_select)
  );

  // Set and cleared only through the asynchronous pins while scan_clk is
  // held low. The clock input just holds the value.
  DFFASRHQNx1_ASAP7_75t_SL occ_scan_select (
    .CLK    (scan_clk),
    .D      (scan_select_d),
    .RESETN (scan_force_on_n),
    .SETN   (scan_force_off_n),
    .QN     (scan_select)
  );

  // ==========================================================================
  // Clock path: multiplexer and gate
  // ==========================================================================

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (scan_select),
    .Y  (clk_muxed)
  );

  sfrm_clock_gate u_gate (
    .clk         (clk_muxed),
    .enable      (occ_open),
    .test_enable (scan_select),
    .gclk        (clk_out)
  );

endmodule
