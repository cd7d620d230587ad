// ============================================================================
// sfrm_tx_out.sv    clk_tx output stage and hop strobe handling
// ============================================================================

module sfrm_tx_out
  import sfrm_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              hold,
  input  logic              enable,

  // Head of the output FIFO
  input  logic              head_valid,
  input  logic [BEAT_W-1:0] head_data,
  input  logic [LANES-1:0]  head_keep,
  input  logic              head_first,
  input  logic              head_last,
  output logic              head_pop,

  // East port
  input  logic              hop_strobe,
  output logic [BEAT_W-1:0] tx_data,
  output logic              tx_valid,
  output logic              tx_dwell,
  output logic [LANES-1:0]  tx_keep,

  // State and events for the core registers
  output logic              armed,
  output logic [2:0]        underrun_gray,
  output logic              early_toggle
);

  logic clear;
  logic enable_synced;

  assign clear = rst || hold;

  sfrm_sync #(.WIDTH(1)) u_enable_sync (
    .clk (clk),
    .d   (enable),
    .q   (enable_synced)
  );

  // Arming
  // ENABLE arms the output, and only a reset of either domain disarms it,
  // because clearing ENABLE closes the west port alone.
  always_ff @(posedge clk) begin
    if (clear) begin
      armed <= 1'b0;
    end else if (enable_synced) begin
      armed <= 1'b1;
    end
  end

  // Strobe edge
  logic hop_sample;
  logic hop_previous;
  logic strobe;

  always_ff @(posedge clk) begin
    if (clear) begin
      hop_sample   <= 1'b0;
      hop_previous <= 1'b0;
      strobe       <= 1'b0;
    end else begin
      hop_sample   <= hop_strobe;
      hop_previous <= hop_sample;
      strobe       <= hop_sample && !hop_previous;
    end
  end

  // --------------------------------------------------------------------------
  // Dwell sequencing
  // --------------------------------------------------------------------------

  logic in_dwell;
  logic waiting;
  logic starved;
  logic between;
  logic first_ready;
  logic start_now;
  logic late_start;
  logic early;
  logic release_late;
  logic continue_dwell;
  logic discard;
  logic starve;
  logic send;

  assign between        = !in_dwell && !waiting;
  assign first_ready    = head_valid && head_first;
  assign start_now      = between && strobe && armed && first_ready;
  assign late_start     = between && strobe && armed && !first_ready;
  assign early          = !between && strobe && armed;
  assign release_late   = waiting && first_ready;
  assign continue_dwell = in_dwell && head_valid;
  assign starve         = in_dwell && !head_valid;

  // Beats found before a dwell marker are left over from before a restart
  assign discard  = !in_dwell && head_valid && !head_first;
  assign send     = start_now || release_late || continue_dwell;
  assign head_pop = send || discard;

  always_ff @(posedge clk) begin
    if (clear) begin
      in_dwell <= 1'b0;
      waiting  <= 1'b0;
      starved  <= 1'b0;
    end else begin
      if (start_now || release_late) begin
        in_dwell <= !head_last;
      end else if (continue_dwell && head_last) begin
        in_dwell <= 1'b0;
      end
      if (late_start) begin
        waiting <= 1'b1;
      end else if (release_late) begin
        waiting <= 1'b0;
      end
      starved <= starve;
    end
  end

  // Events
  // Underruns are counted in Gray code, one per late start or per gap inside
  // a dwell, so that the core loses none even when its clock is the slower.
  logic       underrun;
  logic [2:0] underrun_count;
  logic [2:0] underrun_next;

  assign underrun       = late_start || (starve && !starved);
  assign underrun_count = {underrun_gray[2], ^underrun_gray[2:1], ^underrun_gray};
  assign underrun_next  = underrun_count + 3'(underrun);

  always_ff @(posedge clk) begin
    if (clear) begin
      underrun_gray <= '0;
      early_toggle  <= 1'b0;
    end else begin
      underrun_gray <= underrun_next ^ (underrun_next >> 1);
      early_toggle  <= early_toggle ^ early;
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (clear || !send) begin
      tx_valid <= 1'b0;
      tx_dwell <= 1'b0;
      tx_data  <= '0;
      tx_keep  <= '0;
    end else begin
      tx_valid <= 1'b1;
      tx_dwell <= start_now || release_late;
      tx_data  <= head_data;
      tx_keep  <= head_keep;
    end
  end

endmodule
