// ============================================================================
// sfrm_modcod.sv    MODCOD validity and constellation class
// ============================================================================

module sfrm_modcod (
  input  logic [4:0] modcod,
  output logic       valid,
  output logic [1:0] class_index
);

  // QPSK, 8PSK, 16APSK and 32APSK
  always_comb begin
    valid       = 1'b1;
    class_index = 2'd0;
    if (modcod == 5'd0 || modcod > 5'd28) begin
      valid = 1'b0;
    end else if (modcod <= 5'd11) begin
      class_index = 2'd0;
    end else if (modcod <= 5'd17) begin
      class_index = 2'd1;
    end else if (modcod <= 5'd23) begin
      class_index = 2'd2;
    end else begin
      class_index = 2'd3;
    end
  end

endmodule
