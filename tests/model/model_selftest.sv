// ============================================================================
// model_selftest.sv    hand-checked figures and port_check self-test
// ============================================================================

module model_selftest;

  import sfrm_model_pkg::*;

  int failures;

  task automatic expect_equal(string what, longint got, longint wanted);
    if (got != wanted) begin
      failures++;
      $display("FAIL %s: got %0d (0x%0h), expected %0d (0x%0h)", what, got, got, wanted, wanted);
    end else begin
      $display("ok   %s = %0d", what, got);
    end
  endtask

  task automatic expect_true(string what, bit condition);
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end else begin
      $display("ok   %s", what);
    end
  endtask

  // ==========================================================================
  // Hand-computed figures
  // ==========================================================================

  // x(18) = x(7) + x(0) = 1, x(19) = x(8) + x(1) = 0; every y(18..25) sums four
  // ones, and y(26) = y(18) + y(15) + y(13) + y(8) = 1.
  task automatic check_gold();
    logic [19:0] x_first;
    logic [19:0] y_first;
    logic [19:0] x_bits;
    logic [19:0] y_bits;
    int          divisors [4] = '{3, 7, 19, 73};
    bit          returns;
    gold_build();
    x_first = 20'b1000_0000_0000_0000_0010;
    y_first = 20'b1111_1111_1111_1111_1100;
    for (int index = 0; index < 20; index++) begin
      x_bits[19 - index] = gold_x[index];
      y_bits[19 - index] = gold_y[index];
    end
    expect_equal("x(0..19), x(0) first", x_bits, x_first);
    expect_equal("y(0..19), y(0) first", y_bits, y_first);
    expect_equal("x(29)", gold_x[29], 1);
    expect_equal("y(26)", gold_y[26], 1);

    // Period 2^18 - 1, and no shorter one
    returns = 1'b1;
    for (int index = 0; index < 18; index++) begin
      if (gold_x[GOLD_PERIOD + index] != gold_x[index] || gold_y[GOLD_PERIOD + index] != gold_y[index]) begin
        returns = 1'b0;
      end
    end
    expect_true("x and y return to their start state after 262,143 steps", returns);
    foreach (divisors[which]) begin
      returns = 1'b1;
      for (int index = 0; index < 18; index++) begin
        if (gold_x[GOLD_PERIOD / divisors[which] + index] != gold_x[index]) begin
          returns = 1'b0;
        end
      end
      expect_true($sformatf("x does not return after 262,143 / %0d steps", divisors[which]), !returns);
    end

    // z(i) = x(i) + y(i) for code 0: 0 then seventeen ones
    for (int index = 0; index < 18; index++) begin
      expect_equal($sformatf("z(%0d), code 0", index), gold_z(0, index), (index == 0) ? 0 : 1);
    end

    // z(i) for code n is z(i + n) of x alone
    expect_equal("z(0), code 18", gold_z(18, 0), 1 ^ 1);
    expect_equal("z(0), code 29", gold_z(29, 0), 1 ^ 1);
    expect_equal("z(1), code 28", gold_z(28, 1), 1 ^ 1);
    expect_equal("z(2), code 28", gold_z(28, 2), 0 ^ 1);
  endtask

  task automatic check_cursor();
    gold_cursor cursor;
    int         mismatches;
    int         codes [4] = '{0, 1, 131071, 262142};
    cursor = new();
    mismatches = 0;
    foreach (codes[which]) begin
      cursor.start(codes[which]);
      for (longint index = 0; index < 300000; index++) begin
        if (cursor.next() != gold_rotation(codes[which], index)) begin
          mismatches++;
        end
      end
    end
    expect_equal("cursor against R(i) by definition", mismatches, 0);
  endtask

  // MODCOD 4 (QPSK 1/2), normal, pilots on: b3 = 1 alone, so y(k) = k2 and
  // c = 01010101 10101010 ... = 0x55AA55AA55AA55AA; XOR with the scrambling
  // word gives 0x2437D66306E87850. Short frame, pilots off: y(k) = k2 + 1,
  // c = 0xFF00FF00FF00FF00, h = 0x8E9D7CC9AC42D2FA.
  task automatic check_pl_header();
    logic [89:0] bits;
    logic [63:0] field;
    logic [25:0] sof;
    bits = pl_header_bits(7'h00);
    for (int j = 0; j < 64; j++) begin
      field[63 - j] = bits[26 + j];
    end
    for (int m = 0; m < 26; m++) begin
      sof[25 - m] = bits[m];
    end
    expect_equal("SOF field", sof, 26'h18D2E82);
    expect_equal("dummy PLS field", field, 64'h719D83C953422DFA);

    expect_equal("PLS code of MODCOD 4, normal, pilots", pls_code(5'd4, 1'b0, 1'b1), 7'b0010001);
    bits = pl_header_bits(pls_code(5'd4, 1'b0, 1'b1));
    for (int j = 0; j < 64; j++) begin
      field[63 - j] = bits[26 + j];
    end
    expect_equal("PLS field of MODCOD 4, normal, pilots", field, 64'h2437D66306E87850);

    bits = pl_header_bits(pls_code(5'd4, 1'b1, 1'b0));
    for (int j = 0; j < 64; j++) begin
      field[63 - j] = bits[26 + j];
    end
    expect_equal("PLS field of MODCOD 4, short, no pilots", field, 64'h8E9D7CC9AC42D2FA);
  endtask

  // R = 1 gives w(k) = k0; F = 0101 gives F[k mod 4] = not k0, so every bit
  // from 270 on is one.
  task automatic check_sf_header();
    logic [719:0] bits;
    int           wrong;
    bits  = sf_header_bits(8'd1, 4'b0101);
    wrong = 0;
    for (int m = 0; m < 270; m++) begin
      if (bits[m] != m[0]) begin
        wrong++;
      end
    end
    for (int m = 270; m < 720; m++) begin
      if (bits[m] != 1'b1) begin
        wrong++;
      end
    end
    expect_equal("superframe header bits, R 1, F 0101", wrong, 0);
    expect_equal("superframe header bits, R 0, F 0", sf_header_bits(8'd0, 4'd0), 0);
    bits = sf_header_bits(8'hFF, 4'd0);
    expect_equal("h(255), R 0xFF", bits[255], 0);
    expect_equal("h(127), R 0xFF", bits[127], 1);
    expect_equal("h(256 + 127) = h(127) is not repeated past 269", bits[256 + 13], bits[13]);
  endtask

  task automatic check_symbols();
    expect_equal("h 0, m 0", bpsk_symbol(1'b0, 0), make_symbol(1448, 1448));
    expect_equal("h 0, m 1", bpsk_symbol(1'b0, 1), make_symbol(-1448, 1448));
    expect_equal("h 1, m 0", bpsk_symbol(1'b1, 0), make_symbol(-1448, -1448));
    expect_equal("h 1, m 1", bpsk_symbol(1'b1, 1), make_symbol(1448, -1448));
    expect_equal("R 0", rotate_symbol(make_symbol(100, -7), 0), make_symbol(100, -7));
    expect_equal("R 1", rotate_symbol(make_symbol(100, -7), 1), make_symbol(7, 100));
    expect_equal("R 2", rotate_symbol(make_symbol(100, -7), 2), make_symbol(-100, 7));
    expect_equal("R 3", rotate_symbol(make_symbol(100, -7), 3), make_symbol(-7, -100));
    expect_equal("R 2 saturates -2048", rotate_symbol(make_symbol(-2048, 5), 2), make_symbol(2047, -5));
    expect_equal("R 1 saturates -2048", rotate_symbol(make_symbol(3, -2048), 1), make_symbol(2047, 3));
    expect_equal("R 3 saturates -2048", rotate_symbol(make_symbol(-2048, 9), 3), make_symbol(9, 2047));
    expect_equal("pilot", pilot_symbol(), {12'd1448, 12'd1448});
  endtask

  task automatic check_grid();
    expect_equal("superframe symbols", SF_SYMBOLS, 612540);
    expect_equal("superframe units", SF_UNITS, 6640);
    expect_equal("dwell of 45 units from unit 0", dwell_symbols(0, 45), 45 * 90 + 2 * 36);
    expect_equal("dwell of 45 units from unit 5", dwell_symbols(5, 45), 45 * 90 + 3 * 36);
    expect_equal("dwell of one unit at unit 15", dwell_symbols(15, 1), 126);
    expect_equal("dwell of one unit at unit 16", dwell_symbols(16, 1), 90);
    expect_equal("whole superframe as one dwell", dwell_symbols(0, 6640), 612540);
    expect_equal("plan entry of 2 units", entry_units(make_entry(8'd1, 18'd0, 16'd2, 1'b0)), 4);
    expect_equal("S, MODCOD 4 normal", payload_slots(5'd4, 1'b0), 360);
    expect_equal("S, MODCOD 11 short", payload_slots(5'd11, 1'b1), 90);
    expect_equal("S, MODCOD 12 normal", payload_slots(5'd12, 1'b0), 240);
    expect_equal("S, MODCOD 17 short", payload_slots(5'd17, 1'b1), 60);
    expect_equal("S, MODCOD 18 short", payload_slots(5'd18, 1'b1), 45);
    expect_equal("S, MODCOD 23 normal", payload_slots(5'd23, 1'b0), 180);
    expect_equal("S, MODCOD 24 normal", payload_slots(5'd24, 1'b0), 144);
    expect_equal("S, MODCOD 28 short", payload_slots(5'd28, 1'b1), 36);
    expect_equal("S, MODCOD 0", payload_slots(5'd0, 1'b0), 0);
    expect_equal("S, MODCOD 29", payload_slots(5'd29, 1'b1), 0);
  endtask

  // ==========================================================================
  // Checker against the reference packer
  // ==========================================================================

  plan_page_t           page;
  logic [31:0]          descriptors [$];
  symbol_t              payloads [$][$];
  sfrm_reference_packer packer;
  tx_beat_t             stream [$];

  function automatic symbol_t random_symbol();
    symbol_t value;
    do begin
      value = $urandom();
    end while (value == '0);
    return value;
  endfunction

  task automatic build_scenario();
    symbol_t symbols [$];
    int      lengths [8];
    for (int index = 0; index < 256; index++) begin
      page[index] = '0;
    end
    page[0] = make_entry(8'd1, 18'd5, 16'd8, 1'b0);
    page[1] = make_entry(8'd2, 18'd1000, 16'd45, 1'b0);
    page[2] = make_entry(8'd3, 18'd262142, 16'd40, 1'b0);
    page[3] = make_entry(8'd2, 18'd7, 16'd2, 1'b0);
    page[4] = make_entry(8'd4, 18'd131071, 16'd150, 1'b1);

    descriptors.push_back(make_descriptor(5'd24, 1'b1, 1'b0, 8'd2, 8'd1));
    descriptors.push_back(make_descriptor(5'd24, 1'b1, 1'b1, 8'd2, 8'd1));
    descriptors.push_back(make_descriptor(5'd18, 1'b1, 1'b0, 8'd3, 8'd2));
    descriptors.push_back(make_descriptor(5'd5, 1'b1, 1'b0, 8'd9, 8'd4));
    descriptors.push_back(make_descriptor(5'd30, 1'b1, 1'b0, 8'd4, 8'd4));
    descriptors.push_back(make_descriptor(5'd12, 1'b1, 1'b1, 8'd4, 8'd4));
    descriptors.push_back(make_descriptor(5'd1, 1'b0, 1'b0, 8'd4, 8'd4));
    descriptors.push_back(make_descriptor(5'd28, 1'b1, 1'b0, 8'd2, 8'd6));
    lengths = '{3240, 3240, 4052, 3240, 100, 5400, 32400, 1000};

    packer = new(page, 16'h0A5C);
    foreach (descriptors[index]) begin
      symbols.delete();
      for (int count = 0; count < lengths[index]; count++) begin
        symbols.push_back(random_symbol());
      end
      // Saturation on the rotated path
      symbols[3] = make_symbol(-2048, -2048);
      payloads.push_back(symbols);
      packer.add_frame(descriptors[index], symbols);
    end
    packer.build(7);
    stream = packer.beats;
    $display("reference stream: %0d beats, frames sent %p, dropped %p", stream.size(), packer.sent, packer.dropped);
  endtask

  // Feeds a stream with five idle cycles between dwells.
  function automatic sfrm_checker run_checker(tx_beat_t beats [$], int idle_after, int margin_beats);
    sfrm_checker port_check;
    realtime     at;
    longint      cycle;
    beat_t       data;
    port_check = new("east port");
    port_check.print_limit        = 3;
    port_check.ready_margin_beats = margin_beats;
    port_check.ready_margin_ns    = 1.0;
    foreach (descriptors[index]) begin
      port_check.input_descriptor(descriptors[index], 0.0);
      for (int lane_start = 0; lane_start < payloads[index].size(); lane_start += LANES) begin
        data = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_start + lane < payloads[index].size()) begin
            data[24 * lane +: 24] = payloads[index][lane_start + lane];
          end
        end
        port_check.input_beat(data, lane_start + LANES >= payloads[index].size(), 0.0);
      end
    end
    port_check.start_epoch(page, 16'h0A5C, 0);
    at    = 10.0;
    cycle = 0;
    foreach (beats[index]) begin
      if (beats[index].dwell) begin
        repeat (5) begin
          port_check.tx_cycle(1'b0, 1'b0, '0, '0, cycle, at);
          cycle++;
          at += 1.667;
        end
      end
      if (index == idle_after) begin
        port_check.tx_cycle(1'b0, 1'b0, '0, '0, cycle, at);
        cycle++;
        at += 1.667;
      end
      port_check.tx_cycle(1'b1, beats[index].dwell, beats[index].keep, beats[index].data, cycle, at);
      cycle++;
      at += 1.667;
    end
    return port_check;
  endfunction

  function automatic int first_beat_of_dwell(int dwell);
    int seen;
    seen = -1;
    foreach (stream[index]) begin
      if (stream[index].dwell) begin
        seen++;
        if (seen == dwell) begin
          return index;
        end
      end
    end
    return -1;
  endfunction

  task automatic check_checker();
    sfrm_checker port_check;
    tx_beat_t    bad [$];
    int          index;
    int          target;
    int          sent_wanted [3] = '{0, 5, 7};

    // Clean stream
    port_check = run_checker(stream, -1, 1000);
    port_check.summary();
    expect_equal("clean stream: errors", port_check.errors, 0);
    expect_equal("clean stream: frames sent", port_check.frames_sent, 3);
    expect_equal("clean stream: frames dropped", port_check.frames_dropped, 5);
    expect_equal("clean stream: short input frames", port_check.frames_short_input, 1);
    expect_equal("clean stream: zero-filled frames", port_check.frames_filled, 0);
    expect_equal("clean stream: dwells", port_check.dwells_done, 7);
    expect_equal("clean stream: superframe headers", port_check.sf_headers_done, 1);
    expect_true("clean stream: frames 0, 5 and 7 sent", port_check.sent_numbers.size() == 3 &&
                port_check.sent_numbers[0] == sent_wanted[0] && port_check.sent_numbers[1] == sent_wanted[1] &&
                port_check.sent_numbers[2] == sent_wanted[2]);
    index = 0;
    foreach (stream[beat]) begin
      if (stream[beat].keep != '1) begin
        index++;
      end
    end
    expect_true("clean stream: some dwells end inside a beat", index > 0);
    expect_equal("clean stream: partial beats", port_check.partial_beats, index);

    // One idle cycle inside a dwell is an underrun, not an error.
    port_check = run_checker(stream, 300, 1000);
    expect_equal("underrun: errors", port_check.errors, 0);
    expect_equal("underrun: gaps", port_check.underrun_gaps, 1);

    // Payload bit
    bad = stream;
    target = first_beat_of_dwell(1) + 30;
    bad[target].data[5] = ~bad[target].data[5];
    port_check = run_checker(bad, -1, 1000);
    expect_true("payload bit flipped: caught", port_check.errors > 0);

    // Pilot symbol: the pilot block after unit 15 lies in dwell 1 and starts
    // at symbol 16 * 90 of the superframe.
    bad = stream;
    bad[(16 * 90) / 4].data[24 * 2 +: 24] = make_symbol(1448, 1448) ^ 24'h001000;
    port_check = run_checker(bad, -1, 1000);
    expect_true("pilot symbol changed: caught", port_check.errors > 0);

    // Superframe header
    bad = stream;
    bad[10].data[0] = ~bad[10].data[0];
    port_check = run_checker(bad, -1, 1000);
    expect_true("superframe header symbol changed: caught", port_check.errors > 0);

    // tx_keep on a dwell's last beat
    bad = stream;
    target = first_beat_of_dwell(2) - 1;
    expect_true("dwell 1 ends inside a beat", bad[target].keep != '1);
    bad[target].keep = '1;
    port_check = run_checker(bad, -1, 1000);
    expect_true("tx_keep high on an empty lane: caught", port_check.errors > 0);

    // Empty lane data
    bad = stream;
    bad[target].data[BEAT_BITS-1] = 1'b1;
    port_check = run_checker(bad, -1, 1000);
    expect_true("data on an empty lane: caught", port_check.errors > 0);

    // Missing dwell marker
    bad = stream;
    bad[first_beat_of_dwell(3)].dwell = 1'b0;
    port_check = run_checker(bad, -1, 1000);
    expect_true("missing tx_dwell: caught", port_check.errors > 0);

    // Extra dwell marker
    bad = stream;
    bad[first_beat_of_dwell(3) + 2].dwell = 1'b1;
    port_check = run_checker(bad, -1, 1000);
    expect_true("extra tx_dwell: caught", port_check.errors > 0);

    // Zero fill from the middle of frame 5 is legal and counted.
    port_check = run_checker(build_filled(5, 3000, 1 << 30), -1, 1000);
    expect_equal("zero fill: errors", port_check.errors, 0);
    expect_equal("zero fill: frames filled", port_check.frames_filled, 1);

    // Zero symbols followed by data again are not a fill.
    port_check = run_checker(build_filled(5, 3000, 3010), -1, 1000);
    expect_true("zero symbols inside data: caught", port_check.errors > 0);

    // Frame 0 replaced by a dummy while it was buffered and fitted
    bad = stream;
    replace_with_dummy(bad, first_beat_of_dwell(1));
    port_check = run_checker(bad, -1, 16);
    expect_true("dummy in place of an eligible frame: caught", port_check.errors > 0);
  endtask

  function automatic tx_stream_t build_filled(int frame, int from, int upto);
    sfrm_reference_packer filled;
    filled = new(page, 16'h0A5C);
    foreach (descriptors[index]) begin
      filled.add_frame(descriptors[index], payloads[index]);
    end
    filled.fill_frame = frame;
    filled.fill_from  = from;
    filled.fill_to    = upto;
    filled.build(7);
    return filled.beats;
  endfunction

  // The frame's header unit becomes a dummy header and its payload is left
  // alone; the port_check must object at the header already.
  task automatic replace_with_dummy(ref tx_beat_t beats [$], input int start);
    logic [89:0] bits;
    tx_beat_t    beat;
    bits = pl_header_bits(7'h00);
    for (int m = 0; m < 90; m++) begin
      beat = beats[start + m / 4];
      beat.data[24 * (m % 4) +: 24] = bpsk_symbol(bits[m], m);
      beats[start + m / 4] = beat;
    end
  endtask

  initial begin
    failures = 0;
    void'($urandom(7));
    check_gold();
    check_cursor();
    check_pl_header();
    check_sf_header();
    check_symbols();
    check_grid();
    build_scenario();
    check_checker();
    if (failures == 0) begin
      $display("MODEL SELFTEST PASS");
    end else begin
      $display("MODEL SELFTEST FAIL: %0d checks", failures);
    end
    $finish;
  end

endmodule
