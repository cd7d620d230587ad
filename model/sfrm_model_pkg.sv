// ============================================================================
// sfrm_model_pkg.sv    framer reference model and east-port checker
// ============================================================================

package sfrm_model_pkg;

  localparam int LANES = sfrm_pkg::LANES;
  localparam int BEAT_BITS = 24 * LANES;

  typedef logic [23:0]          symbol_t;
  typedef logic [BEAT_BITS-1:0] beat_t;
  typedef logic [63:0]          plan_page_t [256];

  // ==========================================================================
  // Figures of the specification
  // ==========================================================================

  localparam int          AMPLITUDE       = 1448;
  localparam int          UNIT_SYMBOLS    = 90;
  localparam int          PILOT_SYMBOLS   = 36;
  localparam int          BLOCK_UNITS     = 16;
  localparam int          SF_BLOCKS       = 415;
  localparam int          SF_UNITS        = BLOCK_UNITS * SF_BLOCKS;
  localparam int          SF_SYMBOLS      = SF_BLOCKS * (BLOCK_UNITS * UNIT_SYMBOLS + PILOT_SYMBOLS);
  localparam int          SF_HEADER_UNITS = 8;
  localparam int          PL_HEADER_BITS  = 90;
  localparam int          SF_HEADER_BITS  = 720;
  localparam int          MIN_DWELL_UNITS = 4;
  localparam int          BUFFER_SYMBOLS  = 8192;
  localparam int          LINE_SYMBOLS    = 16;
  localparam int          GOLD_PERIOD     = 262143;
  localparam int          GOLD_SHIFT      = 131072;
  localparam logic [25:0] SOF_WORD        = 26'h18D2E82;
  localparam logic [63:0] PLS_SCRAMBLE    = 64'h719D83C953422DFA;

  // ==========================================================================
  // Descriptor and plan fields
  // ==========================================================================

  function automatic int payload_slots(logic [4:0] modcod, logic short_frame);
    if (modcod >= 1 && modcod <= 11) begin
      return short_frame ? 90 : 360;
    end
    if (modcod >= 12 && modcod <= 17) begin
      return short_frame ? 60 : 240;
    end
    if (modcod >= 18 && modcod <= 23) begin
      return short_frame ? 45 : 180;
    end
    if (modcod >= 24 && modcod <= 28) begin
      return short_frame ? 36 : 144;
    end
    return 0;
  endfunction

  function automatic bit modcod_valid(logic [4:0] modcod);
    return modcod >= 1 && modcod <= 28;
  endfunction

  function automatic logic [31:0] make_descriptor(logic [4:0] modcod, logic short_frame, logic pilots,
                                                  logic [7:0] beam, logic [7:0] dwell_seq);
    return {8'h00, dwell_seq, 1'b0, beam, pilots, short_frame, modcod};
  endfunction

  function automatic logic [63:0] make_entry(logic [7:0] beam, logic [17:0] code, logic [15:0] units, logic last);
    return {21'h0, last, units, code, beam};
  endfunction

  function automatic int entry_units(logic [63:0] entry);
    int units;
    units = int'(entry[41:26]);
    return (units < MIN_DWELL_UNITS) ? MIN_DWELL_UNITS : units;
  endfunction

  function automatic int next_entry(logic [63:0] entry, int index);
    return (entry[42] || index == 255) ? 0 : index + 1;
  endfunction

  // Pilot blocks follow every unit whose index within its block is 15.
  function automatic longint pilots_in(longint first_unit, longint units);
    longint blocks_before_end;
    longint blocks_before_start;
    blocks_before_end   = (first_unit + units) / BLOCK_UNITS;
    blocks_before_start = first_unit / BLOCK_UNITS;
    return blocks_before_end - blocks_before_start;
  endfunction

  function automatic longint dwell_symbols(longint first_unit, longint units);
    return units * UNIT_SYMBOLS + PILOT_SYMBOLS * pilots_in(first_unit, units);
  endfunction

  // ==========================================================================
  // Header bits
  // ==========================================================================

  // Bit 6 holds b1 and bit 0 holds b7.
  function automatic logic [6:0] pls_code(logic [4:0] modcod, logic short_frame, logic pilots);
    return {modcod, short_frame, pilots};
  endfunction

  // Bit m of the result is h(m).
  function automatic logic [PL_HEADER_BITS-1:0] pl_header_bits(logic [6:0] code);
    logic [PL_HEADER_BITS-1:0] bits;
    logic [63:0] coded;
    logic        y;
    bits = '0;
    for (int m = 0; m < 26; m++) begin
      bits[m] = SOF_WORD[25 - m];
    end
    for (int k = 0; k < 32; k++) begin
      y = (code[6] & k[0]) ^ (code[5] & k[1]) ^ (code[4] & k[2]) ^ (code[3] & k[3]) ^ (code[2] & k[4]) ^ code[1];
      coded[2 * k]     = y;
      coded[2 * k + 1] = y ^ code[0];
    end
    for (int j = 0; j < 64; j++) begin
      bits[26 + j] = coded[j] ^ PLS_SCRAMBLE[63 - j];
    end
    return bits;
  endfunction

  function automatic logic [SF_HEADER_BITS-1:0] sf_header_bits(logic [7:0] row, logic [3:0] format);
    logic [SF_HEADER_BITS-1:0] bits;
    logic [255:0]              walsh;
    int                        k;
    for (int index = 0; index < 256; index++) begin
      walsh[index] = ^(row & index[7:0]);
    end
    for (int m = 0; m < 256; m++) begin
      bits[m] = walsh[m];
    end
    for (int m = 256; m < 270; m++) begin
      bits[m] = bits[m - 256];
    end
    for (int m = 270; m < SF_HEADER_BITS; m++) begin
      k = m - 270;
      bits[m] = format[k % 4] ^ walsh[k % 256];
    end
    return bits;
  endfunction

  // ==========================================================================
  // Symbols
  // ==========================================================================

  function automatic symbol_t make_symbol(int i_value, int q_value);
    logic [11:0] i_bits;
    logic [11:0] q_bits;
    i_bits = i_value[11:0];
    q_bits = q_value[11:0];
    return {q_bits, i_bits};
  endfunction

  function automatic int symbol_i(symbol_t value);
    return int'(signed'(value[11:0]));
  endfunction

  function automatic int symbol_q(symbol_t value);
    return int'(signed'(value[23:12]));
  endfunction

  function automatic symbol_t bpsk_symbol(logic bit_value, int m);
    int level;
    level = bit_value ? -AMPLITUDE : AMPLITUDE;
    return (m % 2 == 0) ? make_symbol(level, level) : make_symbol(-level, level);
  endfunction

  function automatic int negate_saturated(int value);
    return (value == -2048) ? 2047 : -value;
  endfunction

  function automatic symbol_t rotate_symbol(symbol_t value, int rotation);
    int i_value;
    int q_value;
    i_value = symbol_i(value);
    q_value = symbol_q(value);
    case (rotation)
      1:       return make_symbol(negate_saturated(q_value), i_value);
      2:       return make_symbol(negate_saturated(i_value), negate_saturated(q_value));
      3:       return make_symbol(q_value, negate_saturated(i_value));
      default: return value;
    endcase
  endfunction

  function automatic symbol_t pilot_symbol();
    return make_symbol(AMPLITUDE, AMPLITUDE);
  endfunction

  function automatic string symbol_text(symbol_t value);
    return $sformatf("(%0d,%0d)", symbol_i(value), symbol_q(value));
  endfunction

  // ==========================================================================
  // Gold sequences
  // ==========================================================================

  bit gold_x [];
  bit gold_y [];

  // Both sequences are kept one register length past their period, so that
  // a self-test can see each return to its start state.
  function automatic void gold_build();
    if (gold_x.size() == GOLD_PERIOD + 18 && gold_y.size() == GOLD_PERIOD + 18) begin
      return;
    end
    gold_x = new[GOLD_PERIOD + 18];
    gold_y = new[GOLD_PERIOD + 18];
    gold_x[0] = 1'b1;
    for (int index = 1; index < 18; index++) begin
      gold_x[index] = 1'b0;
    end
    for (int index = 0; index < 18; index++) begin
      gold_y[index] = 1'b1;
    end
    for (int index = 0; index < GOLD_PERIOD; index++) begin
      gold_x[index + 18] = gold_x[index + 7] ^ gold_x[index];
      gold_y[index + 18] = gold_y[index + 10] ^ gold_y[index + 7] ^ gold_y[index + 5] ^ gold_y[index];
    end
  endfunction

  function automatic bit gold_z(int code, longint index);
    longint x_index;
    longint y_index;
    x_index = (index + longint'(code)) % GOLD_PERIOD;
    y_index = index % GOLD_PERIOD;
    return gold_x[x_index] ^ gold_y[y_index];
  endfunction

  function automatic int gold_rotation(int code, longint index);
    return 2 * int'(gold_z(code, index + GOLD_SHIFT)) + int'(gold_z(code, index));
  endfunction

  // R(i) for consecutive i, without a division per symbol
  class gold_cursor;
    int x_low;
    int y_low;
    int x_high;
    int y_high;

    function new();
      gold_build();
      start(0);
    endfunction

    function void start(int code);
      x_low  = code % GOLD_PERIOD;
      y_low  = 0;
      x_high = (code + GOLD_SHIFT) % GOLD_PERIOD;
      y_high = GOLD_SHIFT;
    endfunction

    function int next();
      int rotation;
      rotation = 2 * int'(gold_x[x_high] ^ gold_y[y_high]) + int'(gold_x[x_low] ^ gold_y[y_low]);
      x_low  = (x_low == GOLD_PERIOD - 1) ? 0 : x_low + 1;
      y_low  = (y_low == GOLD_PERIOD - 1) ? 0 : y_low + 1;
      x_high = (x_high == GOLD_PERIOD - 1) ? 0 : x_high + 1;
      y_high = (y_high == GOLD_PERIOD - 1) ? 0 : y_high + 1;
      return rotation;
    endfunction
  endclass

  // ==========================================================================
  // Frames at the west port
  // ==========================================================================

  class sfrm_frame;
    int          number;
    logic [31:0] descriptor;
    bit          described;
    realtime     described_at;
    symbol_t     symbols [$];
    realtime     beat_at [$];
    bit          complete;
    realtime     completed_at;

    function new(int number_value);
      number       = number_value;
      descriptor   = '0;
      described    = 1'b0;
      described_at = 0.0;
      complete     = 1'b0;
      completed_at = 0.0;
    endfunction

    function int slots();
      return payload_slots(descriptor[4:0], descriptor[5]);
    endfunction

    function int payload();
      return UNIT_SYMBOLS * slots();
    endfunction

    function logic [7:0] beam();
      return descriptor[14:7];
    endfunction

    function logic [7:0] dwell_seq();
      return descriptor[23:16];
    endfunction

    function logic [6:0] code();
      return pls_code(descriptor[4:0], descriptor[5], descriptor[6]);
    endfunction

    function string text();
      string size_name;
      size_name = descriptor[5] ? "short" : "normal";
      return $sformatf("frame %0d (modcod %0d, %s, beam %0d, dwell %0d)", number, descriptor[4:0], size_name,
                       descriptor[14:7], descriptor[23:16]);
    endfunction
  endclass

  // ==========================================================================
  // East-port checker
  // ==========================================================================

  typedef enum int {
    ROLE_SF_HEADER,
    ROLE_PL_HEADER,
    ROLE_PAYLOAD
  } unit_role_e;

  class sfrm_checker;

    // Settings
    string   name;
    int      print_limit;
    int      ready_margin_beats;
    realtime ready_margin_ns;
    bit      verbose;

    // Results
    int      errors;
    longint  frames_sent;
    longint  frames_dropped;
    longint  frames_skipped;
    longint  frames_filled;
    longint  frames_short_input;
    longint  dummies;
    longint  dummies_fitting_head;
    longint  dummies_between_frames;
    longint  underrun_cycles;
    longint  underrun_gaps;
    longint  dwells_started;
    longint  dwells_done;
    longint  dwells_truncated;
    longint  dwell_beats;
    longint  dwell_cycles;
    longint  superframes_started;
    longint  sf_headers_done;
    longint  pilot_blocks;
    longint  symbols_checked;
    longint  partial_beats;
    longint  swaps_taken;
    int      sent_numbers [$];
    int      dropped_numbers [$];
    int      sent_beams [$];
    int      dummies_per_dwell [$];
    int      frames_per_dwell [$];
    int      dwell_dummies;
    int      dwell_frames;

    // West side
    sfrm_frame frames [int];
    sfrm_frame pending [$];
    int        next_described;
    int        next_received;

    // Plan
    plan_page_t active;
    plan_page_t swap_page;
    bit         swap_waiting;
    longint     swap_from_dwell;
    bit         swap_again;
    plan_page_t swap_again_page;

    // Interrupt registers; nothing is known before the first core reset
    logic [5:0] irq_enable;
    bit         irq_enable_known;
    bit         swap_done;
    bit         swap_done_known;
    bit         swap_done_open;
    bit         swap_done_cleared;
    realtime    swap_done_certain_at;
    realtime    irq_changed_at;
    longint     swap_done_events;
    longint     swap_requests_merged;
    longint     swap_requests_again;

    // Superframe header of the epoch, and a new SF_CONFIG for the next one
    logic [SF_HEADER_BITS-1:0] sf_bits;
    logic [PL_HEADER_BITS-1:0] dummy_bits;
    logic [15:0]               sf_config_next;
    bit                        sf_config_waiting;

    // Epoch and dwell
    bit         running;
    bit         restarting;
    bit         in_dwell;
    bit         idle_before;
    int         resync_frames;
    longint     dwell_count;
    int         entry;
    int         upcoming_entry;
    logic [7:0] beam;
    int         code;
    int         units;
    int         seq;
    longint     dwell_end_unit;
    longint     dwell_total;
    longint     dwell_done_symbols;
    longint     dwell_first_cycle;
    longint     dwell_first_beat;
    gold_cursor gold;

    // Grid position
    longint     unit;
    int         offset;
    unit_role_e role;
    int         payload_units_left;
    longint     beats;
    realtime    beat_times [1024];
    realtime    now;
    longint     cycle;

    // Field
    sfrm_frame  candidate;
    bit         candidate_fits;
    int         drop_credit;
    realtime    field_time;
    symbol_t    header [PL_HEADER_BITS];
    sfrm_frame  sending;
    bit         sending_unknown;
    int         payload_index;
    bit         filling;
    int         fill_start;

    function new(string name_value);
      name                 = name_value;
      print_limit          = 40;
      ready_margin_beats   = 256;
      ready_margin_ns      = 200.0;
      verbose              = 1'b0;
      errors               = 0;
      frames_sent          = 0;
      frames_dropped       = 0;
      frames_skipped       = 0;
      frames_filled        = 0;
      frames_short_input   = 0;
      dummies              = 0;
      dummies_fitting_head = 0;
      dummies_between_frames = 0;
      underrun_cycles      = 0;
      underrun_gaps        = 0;
      dwells_started       = 0;
      dwells_done          = 0;
      dwells_truncated     = 0;
      dwell_beats          = 0;
      dwell_cycles         = 0;
      superframes_started  = 0;
      sf_headers_done      = 0;
      pilot_blocks         = 0;
      symbols_checked      = 0;
      partial_beats        = 0;
      swaps_taken          = 0;
      dwell_dummies        = 0;
      dwell_frames         = 0;
      next_described       = 0;
      next_received        = 0;
      swap_waiting         = 1'b0;
      swap_from_dwell      = 0;
      swap_again           = 1'b0;
      irq_enable           = '0;
      irq_enable_known     = 1'b0;
      swap_done            = 1'b0;
      swap_done_known      = 1'b0;
      swap_done_open       = 1'b0;
      swap_done_cleared    = 1'b0;
      swap_done_certain_at = 0.0;
      irq_changed_at       = 0.0;
      swap_done_events     = 0;
      swap_requests_merged = 0;
      swap_requests_again  = 0;
      running              = 1'b0;
      restarting           = 1'b0;
      in_dwell             = 1'b0;
      idle_before          = 1'b0;
      resync_frames        = 0;
      dwell_count          = 0;
      entry                = 0;
      upcoming_entry       = 0;
      beam                 = '0;
      code                 = 0;
      units                = 0;
      seq                  = 0;
      dwell_end_unit       = 0;
      dwell_total          = 0;
      dwell_done_symbols   = 0;
      dwell_first_cycle    = 0;
      dwell_first_beat     = 0;
      unit                 = 0;
      offset               = 0;
      role                 = ROLE_SF_HEADER;
      payload_units_left   = 0;
      beats                = 0;
      now                  = 0.0;
      cycle                = 0;
      candidate            = null;
      candidate_fits       = 1'b0;
      drop_credit          = 0;
      field_time           = 0.0;
      sending              = null;
      sending_unknown      = 1'b0;
      payload_index        = 0;
      filling              = 1'b0;
      fill_start           = 0;
      for (int index = 0; index < 256; index++) begin
        active[index]          = '0;
        swap_page[index]       = '0;
        swap_again_page[index] = '0;
      end
      for (int index = 0; index < 1024; index++) begin
        beat_times[index] = 0.0;
      end
      sf_bits    = sf_header_bits(8'h00, 4'h0);
      dummy_bits = pl_header_bits(7'h00);
      sf_config_next    = '0;
      sf_config_waiting = 1'b0;
      gold       = new();
    endfunction

    // ------------------------------------------------------------------------
    // Reports
    // ------------------------------------------------------------------------

    function void error(string text);
      errors++;
      if (errors <= print_limit) begin
        $display("[%0.3f ns] ERROR %s: %s", now, name, text);
      end
      if (errors == print_limit) begin
        $display("[%0.3f ns] ERROR %s: further errors are counted only", now, name);
      end
    endfunction

    function void note(string text);
      if (verbose) begin
        $display("[%0.3f ns] %s: %s", now, name, text);
      end
    endfunction

    function string position();
      return $sformatf("dwell %0d (seq %0d, beam %0d), unit %0d of superframe %0d, symbol %0d",
                       dwell_count - 1, seq, beam, unit % SF_UNITS, unit / SF_UNITS, offset);
    endfunction

    // ------------------------------------------------------------------------
    // West side
    // ------------------------------------------------------------------------

    function sfrm_frame frame_numbered(int number);
      if (!frames.exists(number)) begin
        frames[number] = new(number);
        pending.push_back(frames[number]);
      end
      return frames[number];
    endfunction

    function void input_descriptor(logic [31:0] descriptor, realtime at);
      sfrm_frame frame;
      frame = frame_numbered(next_described);
      frame.descriptor   = descriptor;
      frame.described    = 1'b1;
      frame.described_at = at;
      next_described++;
      forget(frame);
    endfunction

    function void input_beat(beat_t data, bit last, realtime at);
      sfrm_frame frame;
      frame = frame_numbered(next_received);
      for (int lane = 0; lane < LANES; lane++) begin
        frame.symbols.push_back(data[24 * lane +: 24]);
      end
      frame.beat_at.push_back(at);
      if (last) begin
        frame.complete     = 1'b1;
        frame.completed_at = at;
        next_received++;
        forget(frame);
      end
    endfunction

    // A frame that is resolved and wholly received is no longer looked up.
    function void forget(sfrm_frame frame);
      bit queued;
      queued = 1'b0;
      foreach (pending[index]) begin
        if (pending[index] == frame) begin
          queued = 1'b1;
        end
      end
      if (!queued && frame.complete && frame.described) begin
        frames.delete(frame.number);
      end
    endfunction

    // Core reset: the descriptor queue and frame buffer clear.
    function void flush_input();
      int base;
      base = (next_described > next_received) ? next_described : next_received;
      foreach (frames[number]) begin
        if (number >= base) begin
          base = number + 1;
        end
      end
      frames.delete();
      pending.delete();
      next_described = base;
      next_received  = base;
    endfunction

    function int pending_frames();
      return pending.size();
    endfunction

    // ------------------------------------------------------------------------
    // Plan
    // ------------------------------------------------------------------------

    function void set_active(plan_page_t page);
      active = page;
    endfunction

    // The swap takes the first fetch of entry 0 for a dwell at or after
    // from_dwell, counted from the start of the epoch. The request was
    // answered OKAY at time at.
    function void schedule_swap(plan_page_t page, longint from_dwell, realtime at);
      swap_page       = page;
      swap_waiting    = 1'b1;
      swap_from_dwell = from_dwell;
      swap_requested(at);
    endfunction

    function void set_sf_config(logic [15:0] config_value);
      sf_bits           = sf_header_bits(config_value[7:0], config_value[11:8]);
      sf_config_waiting = 1'b0;
    endfunction

    // A write while the block runs is taken at the start of the next header.
    function void schedule_sf_config(logic [15:0] config_value);
      sf_config_next    = config_value;
      sf_config_waiting = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Epochs
    // ------------------------------------------------------------------------

    // Reset asserted: the dwell at the port may stop anywhere.
    function void begin_restart();
      restarting = 1'b1;
    endfunction

    // The packer has stopped after a restart of the output domain. A swap
    // still requested has taken effect by now, at a fetch just before the
    // restart or at once after it, and the result says whether one did.
    function bit restart_settled(realtime at);
      bit taken;
      taken = swap_waiting || swap_done_open;
      if (swap_waiting) begin
        active       = swap_page;
        swap_waiting = 1'b0;
        swaps_taken++;
        note("a waiting swap took effect in the restart");
      end
      if (swap_again) begin
        active     = swap_again_page;
        swap_again = 1'b0;
        swaps_taken++;
        note("a second swap took effect in the restart");
      end
      if (swap_done_open) begin
        swap_taken(at);
      end
      return taken;
    endfunction

    // The host is about to set ENABLE: the next dwell is dwell 0 at the start
    // of a superframe.
    function void start_epoch(plan_page_t page, logic [15:0] config_value, int resync);
      if (in_dwell && !restarting) begin
        error($sformatf("a new epoch started inside %s", position()));
      end
      if (in_dwell) begin
        dwells_truncated++;
      end
      restarting         = 1'b0;
      running            = 1'b1;
      in_dwell           = 1'b0;
      idle_before        = 1'b0;
      active             = page;
      swap_waiting       = 1'b0;
      swap_again         = 1'b0;
      resync_frames      = resync;
      dwell_count        = 0;
      upcoming_entry     = 0;
      unit               = 0;
      offset             = 0;
      payload_units_left = 0;
      sending            = null;
      sending_unknown    = 1'b0;
      filling            = 1'b0;
      candidate          = null;
      drop_credit        = 0;
      beats              = 0;
      set_sf_config(config_value);
    endfunction

    // ------------------------------------------------------------------------
    // East side, one clk_tx cycle
    // ------------------------------------------------------------------------

    function void tx_cycle(bit valid, bit dwell_flag, logic [LANES-1:0] keep, beat_t data, longint cycle_value,
                           realtime at);
      symbol_t value;
      int      kept;
      now   = at;
      cycle = cycle_value;
      if (!valid) begin
        if (data != '0 || keep != '0 || dwell_flag) begin
          error($sformatf("tx_valid is low with tx_data %h, tx_keep %b, tx_dwell %b", data, keep, dwell_flag));
        end
        if (in_dwell && restarting) begin
          in_dwell = 1'b0;
          dwells_truncated++;
          note("dwell cut by the restart");
        end else if (in_dwell) begin
          underrun_cycles++;
          if (!idle_before) begin
            underrun_gaps++;
          end
        end
        idle_before = 1'b1;
        return;
      end
      idle_before = 1'b0;
      if (!running) begin
        error("a beat left the port outside an epoch");
        return;
      end
      beat_times[beats % 1024] = at;
      beats++;
      if (dwell_flag) begin
        if (in_dwell) begin
          error($sformatf("tx_dwell inside %s, %0d of %0d symbols sent", position(), dwell_done_symbols, dwell_total));
        end
        start_dwell();
      end else if (!in_dwell) begin
        error("a beat without tx_dwell outside a dwell");
        return;
      end
      kept = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        value = data[24 * lane +: 24];
        if (in_dwell && dwell_done_symbols < dwell_total) begin
          if (!keep[lane]) begin
            error($sformatf("tx_keep lane %0d is low inside %s", lane, position()));
          end
          take_symbol(value);
          kept++;
        end else begin
          if (keep[lane]) begin
            error($sformatf("tx_keep lane %0d is high after the end of dwell %0d", lane, dwell_count - 1));
          end
          if (value != '0) begin
            error($sformatf("empty lane %0d carries %h after the end of dwell %0d", lane, value, dwell_count - 1));
          end
        end
      end
      if (kept < LANES) begin
        partial_beats++;
      end
      if (in_dwell && dwell_done_symbols == dwell_total) begin
        end_dwell();
      end
    endfunction

    function void start_dwell();
      logic [63:0] value;
      if (dwell_count > 0) begin
        entry = upcoming_entry;
      end else begin
        entry = 0;
      end
      if (swap_waiting && entry == 0 && dwell_count >= swap_from_dwell) begin
        active       = swap_page;
        swap_waiting = 1'b0;
        swaps_taken++;
        note($sformatf("dwell %0d is entry 0 of the new page", dwell_count));
        if (swap_done_open && !swap_again) begin
          swap_taken(now);
        end
      end

      // A second swap waits for the next fetch of entry 0
      if (swap_again && !swap_waiting) begin
        swap_page       = swap_again_page;
        swap_waiting    = 1'b1;
        swap_from_dwell = dwell_count + 1;
        swap_again      = 1'b0;
      end
      if (offset != 0) begin
        error($sformatf("dwell %0d starts at symbol %0d of a unit", dwell_count, offset));
      end
      value              = active[entry];
      beam               = value[7:0];
      code               = int'(value[25:8]);
      units              = entry_units(value);
      upcoming_entry     = next_entry(value, entry);
      seq                = int'(dwell_count % 256);
      dwell_end_unit     = unit + units;
      dwell_total        = dwell_symbols(unit, units);
      dwell_done_symbols = 0;
      dwell_first_cycle  = cycle;
      dwell_first_beat   = beats - 1;
      dwell_dummies      = 0;
      dwell_frames       = 0;

      // The packer took this dwell before its first beat left, and fetched
      // the next one then, so a swap waiting for that fetch has been taken.
      if (swap_waiting && swap_done_open && !swap_again && !restarting && upcoming_entry == 0 &&
          dwell_count + 1 >= swap_from_dwell) begin
        swap_taken(now);
      end
      gold.start(code);
      in_dwell = 1'b1;
      dwell_count++;
      dwells_started++;
      note($sformatf("dwell %0d: entry %0d, beam %0d, code %0d, %0d units, %0d symbols from unit %0d",
                     dwell_count - 1, entry, beam, code, units, dwell_total, unit));
    endfunction

    function void end_dwell();
      in_dwell = 1'b0;
      dwells_done++;
      dwell_beats  += beats - dwell_first_beat;
      dwell_cycles += cycle - dwell_first_cycle + 1;
      dummies_per_dwell.push_back(dwell_dummies);
      frames_per_dwell.push_back(dwell_frames);
      if (payload_units_left != 0) begin
        error($sformatf("dwell %0d ended inside a frame", dwell_count - 1));
      end
    endfunction

    // ------------------------------------------------------------------------
    // One symbol of the dwell
    // ------------------------------------------------------------------------

    function void take_symbol(symbol_t value);
      int      rotation;
      int      sf_unit;
      int      m;
      symbol_t wanted;
      rotation = gold.next();
      sf_unit  = int'(unit % SF_UNITS);
      symbols_checked++;

      // Unit roles
      if (offset == 0) begin
        if (sf_unit == 0) begin
          superframes_started++;
          if (sf_config_waiting) begin
            set_sf_config(sf_config_next);
            note($sformatf("SF_CONFIG 0x%03h from superframe %0d", sf_config_next, unit / SF_UNITS));
          end
        end
        if (sf_unit < SF_HEADER_UNITS) begin
          role = ROLE_SF_HEADER;
          if (payload_units_left != 0) begin
            error("a frame runs into a superframe header");
            payload_units_left = 0;
          end
        end else if (payload_units_left > 0) begin
          role = ROLE_PAYLOAD;
          payload_units_left--;
        end else begin
          role = ROLE_PL_HEADER;
          begin_field();
        end
      end

      // Pilot block
      if (offset >= UNIT_SYMBOLS) begin
        wanted = rotate_symbol(pilot_symbol(), rotation);
        if (value != wanted) begin
          error($sformatf("pilot symbol %0d after unit %0d of superframe %0d is %s, expected %s",
                          offset - UNIT_SYMBOLS, sf_unit, unit / SF_UNITS, symbol_text(value), symbol_text(wanted)));
        end
        if (offset == UNIT_SYMBOLS + PILOT_SYMBOLS - 1) begin
          pilot_blocks++;
        end
      end else begin
        case (role)
          ROLE_SF_HEADER: begin
            m = sf_unit * UNIT_SYMBOLS + offset;
            wanted = bpsk_symbol(sf_bits[m], m);
            if (value != wanted) begin
              error($sformatf("superframe header symbol %0d is %s, expected %s", m, symbol_text(value),
                              symbol_text(wanted)));
            end
            if (m == SF_HEADER_BITS - 1) begin
              sf_headers_done++;
            end
          end
          ROLE_PL_HEADER: begin
            header[offset] = value;
            if (offset == PL_HEADER_BITS - 1) begin
              end_header();
            end
          end
          default: begin
            take_payload(value, rotation);
          end
        endcase
      end

      // Grid advance
      offset++;
      if (offset == UNIT_SYMBOLS + PILOT_SYMBOLS || (offset == UNIT_SYMBOLS && pilots_in(unit, 1) == 0)) begin
        offset = 0;
        unit++;
      end
      dwell_done_symbols++;
    endfunction

    // ------------------------------------------------------------------------
    // Field decisions
    // ------------------------------------------------------------------------

    function bit droppable(sfrm_frame frame, output string reason);
      int ahead;
      if (!modcod_valid(frame.descriptor[4:0])) begin
        reason = "invalid MODCOD";
        return 1'b1;
      end
      ahead = (int'(frame.dwell_seq()) - seq + 256) % 256;
      if (ahead >= 128) begin
        reason = $sformatf("dwell %0d is over", frame.dwell_seq());
        return 1'b1;
      end
      if (ahead == 0 && frame.beam() != beam) begin
        reason = $sformatf("dwell %0d carries beam %0d", seq, beam);
        return 1'b1;
      end
      reason = "";
      return 1'b0;
    endfunction

    function bit fits(sfrm_frame frame);
      longint room;
      longint sf_room;
      room    = dwell_end_unit - unit;
      sf_room = SF_UNITS - (unit % SF_UNITS);
      if (sf_room < room) begin
        room = sf_room;
      end
      return int'(frame.dwell_seq()) == seq && frame.beam() == beam && 1 + frame.slots() <= room;
    endfunction

    function void begin_field();
      string reason;
      field_time = now;
      while (pending.size() > 0 && pending[0].described && droppable(pending[0], reason)) begin
        drop_head(reason);
      end
      candidate      = (pending.size() > 0 && pending[0].described) ? pending[0] : null;
      candidate_fits = (candidate != null) ? fits(candidate) : 1'b0;
    endfunction

    function void drop_head(string reason);
      sfrm_frame frame;
      frame = pending.pop_front();
      frames_dropped++;
      dropped_numbers.push_back(frame.number);
      drop_credit++;
      note($sformatf("%s dropped at unit %0d: %s", frame.text(), unit % SF_UNITS, reason));
      forget(frame);
    endfunction

    // The decision was frozen when the packer was at most ready_margin_beats
    // beats ahead of the port, so a frame that was wholly buffered well before
    // that beat left must have been eligible.
    function bit surely_ready(sfrm_frame frame);
      realtime ready_at;
      realtime bound;
      if (frame.payload() > BUFFER_SYMBOLS || !frame.complete) begin
        return 1'b0;
      end
      if (beats <= ready_margin_beats + 1 || ready_margin_beats >= 1000) begin
        return 1'b0;
      end
      ready_at = (frame.described_at > frame.completed_at) ? frame.described_at : frame.completed_at;
      bound    = beat_times[(beats - 1 - ready_margin_beats) % 1024];
      return ready_at + ready_margin_ns < bound;
    endfunction

    // The packer is never more than ready_margin_beats beats ahead of the
    // port, so a symbol whose buffer line was complete well before that beat
    // left was in the buffer when the packer needed it. A line is complete
    // with its sixteenth symbol or with the frame's last.
    function bit received_early(sfrm_frame frame, int index);
      realtime bound;
      int      line_last;
      line_last = (index / LINE_SYMBOLS) * LINE_SYMBOLS + LINE_SYMBOLS - 1;
      if (frame.complete && line_last >= frame.symbols.size()) begin
        line_last = frame.symbols.size() - 1;
      end
      if (line_last / LANES >= frame.beat_at.size() || beats <= ready_margin_beats + 1 ||
          ready_margin_beats >= 1000) begin
        return 1'b0;
      end
      bound = beat_times[(beats - 1 - ready_margin_beats) % 1024];
      return frame.beat_at[line_last / LANES] + ready_margin_ns < bound;
    endfunction

    function bit header_is(logic [6:0] code_value);
      logic [PL_HEADER_BITS-1:0] bits;
      bits = pl_header_bits(code_value);
      for (int m = 0; m < PL_HEADER_BITS; m++) begin
        if (header[m] != bpsk_symbol(bits[m], m)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function string header_text();
      for (int value = 0; value < 128; value++) begin
        if (header_is(value[6:0])) begin
          return $sformatf("PLS code %0d (modcod %0d, short %0d, pilots %0d)", value, value[6:2], value[1], value[0]);
        end
      end
      return $sformatf("no PL header, first symbols %s %s %s", symbol_text(header[0]), symbol_text(header[1]),
                       symbol_text(header[2]));
    endfunction

    function void end_header();
      int found;
      logic [6:0] sent_code;

      // Dummy frame
      if (header_is(7'h00)) begin
        dummies++;
        dwell_dummies++;
        if (candidate_fits) begin
          dummies_fitting_head++;
          if (frames_sent > 0) begin
            dummies_between_frames++;
          end
          if (drop_credit > 0) begin
            drop_credit--;
          end else if (surely_ready(candidate)) begin
            error($sformatf("dummy frame at unit %0d of dwell %0d while %s was eligible (buffered at %0.1f ns)",
                            unit % SF_UNITS, seq, candidate.text(), candidate.completed_at));
          end
        end
        return;
      end

      // Head frame
      if (candidate != null && header_is(candidate.code())) begin
        if (!candidate_fits) begin
          error($sformatf("%s started at unit %0d in dwell %0d (beam %0d), %0d units before its end: not eligible",
                          candidate.text(), unit % SF_UNITS, seq, beam, dwell_end_unit - unit));
        end
        start_frame(0);
        return;
      end

      // A later frame: a skip, allowed only for the frames lost in a restart
      found = -1;
      for (int index = 1; index < pending.size() && index < 4 && found < 0; index++) begin
        if (pending[index].described && header_is(pending[index].code()) && fits(pending[index])) begin
          found = index;
        end
      end
      if (found > 0 && found <= resync_frames) begin
        for (int index = 0; index < found; index++) begin
          note($sformatf("%s lost in the restart", pending[0].text()));
          frames_skipped++;
          void'(pending.pop_front());
        end
        start_frame(0);
        return;
      end
      if (found > 0) begin
        error($sformatf("%s sent at unit %0d of dwell %0d ahead of %s", pending[found].text(), unit % SF_UNITS,
                        seq, pending[0].text()));
        for (int index = 0; index < found; index++) begin
          void'(pending.pop_front());
        end
        start_frame(0);
        return;
      end

      // Nothing that may go
      error($sformatf("%s at unit %0d of dwell %0d (beam %0d); head is %s", header_text(), unit % SF_UNITS, seq, beam,
                      (candidate == null) ? "none" : candidate.text()));
      sent_code = 7'h00;
      for (int value = 1; value < 128; value++) begin
        if (header_is(value[6:0])) begin
          sent_code = value[6:0];
        end
      end
      if (payload_slots(sent_code[6:2], sent_code[1]) > 0) begin
        payload_units_left = payload_slots(sent_code[6:2], sent_code[1]);
        sending            = null;
        sending_unknown    = 1'b1;
      end
    endfunction

    function void start_frame(int index);
      sfrm_frame frame;
      frame = pending[index];
      pending.delete(index);
      if (frame.payload() <= BUFFER_SYMBOLS && !(frame.complete && frame.completed_at <= field_time)) begin
        error($sformatf("%s started at %0.1f ns before it was wholly buffered", frame.text(), field_time));
      end
      sending            = frame;
      sending_unknown    = 1'b0;
      payload_units_left = frame.slots();
      payload_index      = 0;
      filling            = 1'b0;
      drop_credit        = 0;
      resync_frames      = 0;
      frames_sent++;
      dwell_frames++;
      sent_numbers.push_back(frame.number);
      sent_beams.push_back(int'(beam));
      note($sformatf("%s sent from unit %0d", frame.text(), unit % SF_UNITS));
    endfunction

    function void take_payload(symbol_t value, int rotation);
      symbol_t source;
      symbol_t wanted;
      bit      known;
      if (sending_unknown || sending == null) begin
        return;
      end
      known  = 1'b1;
      source = '0;
      if (payload_index < sending.symbols.size()) begin
        source = sending.symbols[payload_index];
      end else if (!sending.complete) begin
        known = 1'b0;
      end
      wanted = rotate_symbol(source, rotation);
      if (filling) begin
        if (value != '0) begin
          error($sformatf("%s symbol %0d is %s after zero fill began at symbol %0d", sending.text(), payload_index,
                          symbol_text(value), fill_start));
        end
      end else if (known && value == wanted) begin
        // match
      end else if (value == '0) begin
        if (received_early(sending, payload_index)) begin
          error($sformatf("%s zero-filled from symbol %0d, which reached the west port at %0.1f ns", sending.text(),
                          payload_index, sending.beat_at[payload_index / LANES]));
        end
        filling    = 1'b1;
        fill_start = payload_index;
        note($sformatf("%s zero-filled from symbol %0d", sending.text(), payload_index));
      end else begin
        error($sformatf("%s payload symbol %0d is %s, expected %s (source %s, R %0d)", sending.text(), payload_index,
                        symbol_text(value), known ? symbol_text(wanted) : "not yet received", symbol_text(source),
                        rotation));
      end
      payload_index++;
      if (payload_index == sending.payload()) begin
        if (filling) begin
          frames_filled++;
        end
        if (sending.complete && sending.symbols.size() < sending.payload()) begin
          frames_short_input++;
        end
        forget(sending);
        sending = null;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Interrupt registers
    // ------------------------------------------------------------------------
    // SWAP_DONE, bit 5 of IRQ_STATUS, is set in the clk_core cycle in which a
    // swap takes effect, which the host cannot place. So each swap opens a
    // window from its request to the first sign that it was taken, a read
    // started inside it may see either value, and a W1C inside it leaves the
    // bit unknown until the next W1C. Accesses are reported once answered,
    // with the time at which they were issued.

    function void irq_core_reset(realtime at);
      irq_enable           = 6'h04;
      irq_enable_known     = 1'b1;
      swap_done            = 1'b0;
      swap_done_known      = 1'b1;
      swap_done_open       = 1'b0;
      swap_done_cleared    = 1'b0;
      swap_waiting         = 1'b0;
      swap_again           = 1'b0;
      swap_done_certain_at = at;
      irq_changed_at       = at;
    endfunction

    // A request that reaches the core before the cycle in which the pending
    // swap takes effect adds nothing.
    function void swap_requested(realtime at);
      if (swap_done_open) begin
        swap_requests_merged++;
        note("swap request merged into the pending one");
        return;
      end
      swap_done_open    = 1'b1;
      swap_done_cleared = 1'b0;
      irq_changed_at    = at;
    endfunction

    // A request that reached the core in the cycle in which the pending swap
    // took effect, or later, is a new swap. It exchanges the pages again at
    // the next fetch of entry 0 after that swap's, and sets SWAP_DONE again.
    // The first swap must already be known as taken, and pending_at comes
    // before the issue of a read that still saw the new one pending, so its
    // SWAP_DONE cannot have been set before then.
    function void swap_requested_again(realtime pending_at);
      if (swap_done_open || !swap_waiting || swap_again) begin
        error("a second swap requested without one taken and waiting for its page");
        return;
      end
      swap_again        = 1'b1;
      swap_again_page   = active;
      swap_done_open    = 1'b1;
      swap_done_cleared = 1'b0;
      irq_changed_at    = pending_at;
      swap_requests_again++;
      note("swap request after the pending one took effect: a second swap");
    endfunction

    // The swap is known to have taken effect by time at.
    function void swap_taken(realtime at);
      if (!swap_done_open) begin
        error("a swap was taken with none requested");
        return;
      end
      swap_done_open       = 1'b0;
      swap_done            = 1'b1;
      swap_done_known      = !swap_done_cleared;
      swap_done_certain_at = at;
      irq_changed_at       = at;
      swap_done_events++;
    endfunction

    // A swap requested while the packer is stopped, answered OKAY at time at
    function void swap_at_once(realtime at);
      swap_requested(at);
      swap_taken(at);
    endfunction

    // A write that may or may not have reached the core, as one raced by a
    // reset
    function void irq_write_unknown(bit status, logic [31:0] value, realtime at);
      if (status && value[5]) begin
        swap_done_known = 1'b0;
      end
      if (!status) begin
        irq_enable_known = 1'b0;
      end
      irq_changed_at = at;
    endfunction

    function void irq_status_written(logic [31:0] value, realtime issued, realtime at);
      if (!value[5]) begin
        return;
      end
      if (swap_done_open) begin
        swap_done_cleared = 1'b1;
        swap_done_known   = 1'b0;
      end else if (issued < swap_done_certain_at) begin
        swap_done_known = 1'b0;
      end else begin
        swap_done       = 1'b0;
        swap_done_known = 1'b1;
      end
      irq_changed_at = at;
    endfunction

    function void irq_enable_written(logic [31:0] value, realtime at);
      irq_enable       = value[5:0];
      irq_enable_known = 1'b1;
      irq_changed_at   = at;
    endfunction

    function void irq_status_read(logic [31:0] value, realtime issued);
      if (value[31:6] != '0) begin
        error($sformatf("IRQ_STATUS reads 0x%08h, reserved bits set", value));
      end
      if (!swap_done_known || issued < swap_done_certain_at || (swap_done_open && !swap_done)) begin
        return;
      end
      if (value[5] != swap_done) begin
        error($sformatf("IRQ_STATUS reads 0x%02h, SWAP_DONE %0d expected after %0d swaps", value, swap_done,
                        swap_done_events));
      end
    endfunction

    function void irq_enable_read(logic [31:0] value);
      if (irq_enable_known && value != {26'h0, irq_enable}) begin
        error($sformatf("IRQ_ENABLE reads 0x%08h, 0x%02h expected", value, irq_enable));
      end
    endfunction

    // ahb_irq where the bits followed here decide it: 1 or 0, or -1 when a
    // bit of 0 to 4 decides.
    function int irq_line();
      if (!irq_enable_known) begin
        return -1;
      end
      if (irq_enable[5] && swap_done_known && swap_done) begin
        return 1;
      end
      if (irq_enable[4:0] != '0) begin
        return -1;
      end
      if (!irq_enable[5] || (swap_done_known && !swap_done && !swap_done_open)) begin
        return 0;
      end
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Figures
    // ------------------------------------------------------------------------

    function real tx_beats_per_cycle();
      return (dwell_cycles == 0) ? 0.0 : real'(dwell_beats) / real'(dwell_cycles);
    endfunction

    function longint packer_dwell(int seq_value);
      // Absolute dwell of a DWELL_SEQ reading, which is at or just ahead of the port.
      longint base;
      base = (dwell_count == 0) ? 0 : dwell_count - 1;
      return base + longint'((seq_value - int'(base % 256) + 256) % 256);
    endfunction

    function void summary();
      $display("%s: %0d dwells (%0d truncated), %0d frames sent, %0d dropped, %0d lost in restarts, %0d zero-filled, %0d dummies, %0d underrun cycles, %0d superframes, %0d pilot blocks, %0d symbols, %0d errors",
               name, dwells_done, dwells_truncated, frames_sent, frames_dropped, frames_skipped, frames_filled,
               dummies, underrun_cycles, superframes_started, pilot_blocks, symbols_checked, errors);
    endfunction

  endclass

  // ==========================================================================
  // Reference packer: one legal east stream, every frame sent when it fits
  // ==========================================================================

  typedef struct {
    beat_t            data;
    logic [LANES-1:0] keep;
    bit               dwell;
  } tx_beat_t;

  typedef tx_beat_t tx_stream_t [$];

  class sfrm_reference_packer;
    plan_page_t                page;
    logic [SF_HEADER_BITS-1:0] sf_bits;
    logic [31:0]               descriptors [$];
    symbol_t                   payloads [$][$];
    tx_beat_t                  beats [$];
    int                        fill_frame;
    int                        fill_from;
    int                        fill_to;
    int                        sent [$];
    int                        dropped [$];
    longint                    unit;

    function new(plan_page_t page_value, logic [15:0] config_value);
      page    = page_value;
      sf_bits = sf_header_bits(config_value[7:0], config_value[11:8]);
      unit       = 0;
      fill_frame = -1;
      fill_from  = 0;
      fill_to    = 0;
      gold_build();
    endfunction

    function void add_frame(logic [31:0] descriptor, symbol_t symbols [$]);
      descriptors.push_back(descriptor);
      payloads.push_back(symbols);
    endfunction

    function void build(int dwell_limit);
      int         entry;
      int         head;
      int         seq;
      int         units;
      int         ahead;
      int         slots;
      longint     end_unit;
      longint     room;
      logic [7:0] beam;
      symbol_t    stream [$];
      symbol_t    source;
      logic [PL_HEADER_BITS-1:0] bits;
      gold_cursor gold;
      tx_beat_t   beat;
      int         rotation;
      int         lane;
      gold  = new();
      entry = 0;
      head  = 0;
      for (int dwell = 0; dwell < dwell_limit; dwell++) begin
        seq      = dwell % 256;
        beam     = page[entry][7:0];
        units    = entry_units(page[entry]);
        end_unit = unit + units;
        gold.start(int'(page[entry][25:8]));
        stream.delete();
        while (unit < end_unit) begin
          if (unit % SF_UNITS < SF_HEADER_UNITS) begin
            for (int offset = 0; offset < UNIT_SYMBOLS; offset++) begin
              stream.push_back(bpsk_symbol(sf_bits[(unit % SF_UNITS) * 90 + offset],
                                           int'(unit % SF_UNITS) * 90 + offset));
            end
            add_pilot(stream, unit);
            unit++;
            continue;
          end

          // Drops, then the head frame if it fits
          while (head < descriptors.size()) begin
            ahead = (int'(descriptors[head][23:16]) - seq + 256) % 256;
            if (!modcod_valid(descriptors[head][4:0]) || ahead >= 128 ||
                (ahead == 0 && descriptors[head][14:7] != beam)) begin
              dropped.push_back(head);
              head++;
            end else begin
              break;
            end
          end
          room = end_unit - unit;
          if (SF_UNITS - unit % SF_UNITS < room) begin
            room = SF_UNITS - unit % SF_UNITS;
          end
          slots = (head < descriptors.size()) ? payload_slots(descriptors[head][4:0], descriptors[head][5]) : 0;
          if (head < descriptors.size() && descriptors[head][23:16] == seq[7:0] && descriptors[head][14:7] == beam &&
              1 + slots <= room) begin
            bits = pl_header_bits(pls_code(descriptors[head][4:0], descriptors[head][5], descriptors[head][6]));
            for (int m = 0; m < PL_HEADER_BITS; m++) begin
              stream.push_back(bpsk_symbol(bits[m], m));
            end
            add_pilot(stream, unit);
            unit++;
            for (int slot = 0; slot < slots; slot++) begin
              for (int offset = 0; offset < UNIT_SYMBOLS; offset++) begin
                source = (slot * UNIT_SYMBOLS + offset < payloads[head].size()) ?
                         payloads[head][slot * UNIT_SYMBOLS + offset] : '0;
                if (head == fill_frame && slot * UNIT_SYMBOLS + offset >= fill_from &&
                    slot * UNIT_SYMBOLS + offset < fill_to) begin
                  source = '0;
                end
                stream.push_back(source);
              end
              add_pilot(stream, unit);
              unit++;
            end
            sent.push_back(head);
            head++;
          end else begin
            bits = pl_header_bits(7'h00);
            for (int m = 0; m < PL_HEADER_BITS; m++) begin
              stream.push_back(bpsk_symbol(bits[m], m));
            end
            add_pilot(stream, unit);
            unit++;
          end
        end
        scramble(stream, int'(page[entry][25:8]), end_unit - units);

        // Beats
        lane = 0;
        beat.data  = '0;
        beat.keep  = '0;
        beat.dwell = 1'b1;
        foreach (stream[index]) begin
          beat.data[24 * lane +: 24] = stream[index];
          beat.keep[lane] = 1'b1;
          lane++;
          if (lane == LANES) begin
            beats.push_back(beat);
            beat.data  = '0;
            beat.keep  = '0;
            beat.dwell = 1'b0;
            lane = 0;
          end
        end
        if (lane != 0) begin
          beats.push_back(beat);
        end
        entry = next_entry(page[entry], entry);
      end
    endfunction

    function void add_pilot(ref symbol_t stream [$], input longint unit_value);
      if (pilots_in(unit_value, 1) == 1) begin
        for (int offset = 0; offset < PILOT_SYMBOLS; offset++) begin
          stream.push_back(pilot_symbol());
        end
      end
    endfunction

    // Headers pass unchanged, every other symbol is rotated.
    function void scramble(ref symbol_t stream [$], input int code_value, input longint first_unit);
      gold_cursor gold;
      longint     walk_unit;
      int         offset;
      int         rotation;
      bit         header_unit;
      int         payload_left;
      gold         = new();
      gold.start(code_value);
      walk_unit    = first_unit;
      offset       = 0;
      payload_left = 0;
      header_unit  = 1'b0;
      foreach (stream[index]) begin
        rotation = gold.next();
        if (offset == 0) begin
          if (walk_unit % SF_UNITS < SF_HEADER_UNITS) begin
            header_unit = 1'b1;
          end else if (payload_left > 0) begin
            header_unit = 1'b0;
            payload_left--;
          end else begin
            header_unit  = 1'b1;
            payload_left = header_payload(stream, index);
          end
        end
        if (offset >= UNIT_SYMBOLS || !header_unit) begin
          stream[index] = rotate_symbol(stream[index], rotation);
        end
        offset++;
        if (offset == UNIT_SYMBOLS + PILOT_SYMBOLS || (offset == UNIT_SYMBOLS && pilots_in(walk_unit, 1) == 0)) begin
          offset = 0;
          walk_unit++;
        end
      end
    endfunction

    // Slots that follow the PL header starting at stream[index]
    function int header_payload(ref symbol_t stream [$], input int index);
      logic [PL_HEADER_BITS-1:0] bits;
      bit                        same;
      for (int value = 1; value < 128; value++) begin
        bits = pl_header_bits(value[6:0]);
        same = 1'b1;
        for (int m = 26; m < PL_HEADER_BITS && same; m++) begin
          if (stream[index + m] != bpsk_symbol(bits[m], m)) begin
            same = 1'b0;
          end
        end
        if (same) begin
          return payload_slots(value[6:2], value[1]);
        end
      end
      return 0;
    endfunction

  endclass

endpackage
