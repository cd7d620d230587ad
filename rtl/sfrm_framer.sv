// ============================================================================
// sfrm_framer.sv    core framer path from ingress to packer
// ============================================================================

module sfrm_framer
  import sfrm_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              restart,
  input  logic              enable,

  // West port
  input  logic [BEAT_W-1:0] sym_tdata,
  input  logic              sym_tvalid,
  input  logic              sym_tlast,
  output logic              sym_tready,
  input  logic [31:0]       desc_data,
  input  logic              desc_valid,
  output logic              desc_ready,

  // Plan
  input  logic              dwell_valid,
  input  logic [7:0]        dwell_beam,
  input  logic [15:0]       dwell_units,
  output logic              dwell_pop,

  // Superframe header
  input  logic [7:0]        sf_row,
  input  logic [3:0]        sf_format,

  // Beats
  output logic              beat_valid,
  output logic [BEAT_W-1:0] beat_data,
  output logic [LANES-1:0]  beat_keep,
  output logic [LANES-1:0]  beat_scramble,
  output logic              beat_first,
  output logic              beat_last,
  input  logic              out_stall,

  // Status and events
  output logic              running,
  output logic [7:0]        dwell_seq,
  output logic              ev_drop,
  output logic              ev_fill,
  output logic              ev_sf_start
);

  localparam int PTR_W = FB_LINE_W + 1;

  // Restart fans out to every unit, so it is registered here first.
  logic restart_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_q <= 1'b0;
    end else begin
      restart_q <= restart;
    end
  end

  // Ingress and queue
  logic [DESC_DEPTH-1:0]                        frame_select;
  logic [DESC_DEPTH-1:0]                        frame_select_next;
  logic                                         desc_written;
  logic [12:0]                                  beats_this;
  logic [12:0]                                  beats_next;
  logic                                         frame_dropped;
  logic                                         event_start;
  logic                                         event_done;
  logic                                         event_last;
  logic [DESC_DEPTH-1:0]                        event_select;
  logic [PTR_W+LINE_POS_W-1:0]                  event_end;

  // Buffer lines
  logic [PTR_W-1:0]                             commit_line;
  logic [PTR_W-1:0]                             free_line;
  logic                                         buffer_full;
  logic [BEAT_W-1:0]                            beat_buffer_data;
  logic [LINE_SYMBOLS-1:0]                      beat_rotate;
  logic [FB_GROUPS-1:0][LINE_SYMBOLS-1:0]       symbol_enable;
  logic [FB_GROUPS-1:0]                         line_write;
  logic [FB_GROUPS-1:0][FB_LINE_W-2:0]          line_address;
  logic                                         read_request;
  logic [FB_LINE_W-1:0]                         read_address;
  logic [FB_GROUPS-1:0]                         read_done;
  logic [FB_GROUPS-1:0][LINE_SYMBOLS*SYM_W-1:0] read_line;

  // Head frame and release
  logic                                         decide_send;
  logic                                         decide_drop;
  logic [DESC_DEPTH-1:0]                        decide_select;
  logic                                         head_valid;
  logic                                         head_complete;
  logic                                         head_invalid;
  logic                                         head_long;
  logic [6:0]                                   head_code;
  logic [8:0]                                   head_slots;
  logic [7:0]                                   head_beam;
  logic [7:0]                                   head_seq;
  logic                                         mark_drop;
  logic [DESC_DEPTH-1:0]                        mark_select;
  logic                                         release_pop;
  logic                                         release_valid;
  logic                                         release_sent;
  logic                                         release_last;
  logic                                         release_done;
  logic [PTR_W-1:0]                             release_end_line;
  logic [PTR_W-1:0]                             release_tail_line;
  logic [LINE_POS_W-1:0]                        release_tail_symbols;

  // Fields and payload
  logic                                         next_valid;
  logic [1:0]                                   next_kind;
  logic [6:0]                                   next_info;
  logic                                         next_dwell_start;
  logic                                         next_dwell_end;
  logic                                         next_sf_start;
  logic                                         next_frame_start;
  logic                                         next_frame_end;
  logic                                         take;
  logic                                         freeze;
  logic                                         frame_taken;
  logic                                         frame_finished;
  logic                                         fill_start;
  logic                                         kill;
  logic [2:0]                                   step_pop;
  logic [2:0]                                   step_pop_next;
  logic                                         step_flush;
  logic [BEAT_W-1:0]                            window;
  logic [LANES-1:0]                             window_present;

  sfrm_ingress u_ingress (
    .clk               (clk),
    .rst               (rst),
    .enable            (enable),
    .sym_tdata         (sym_tdata),
    .sym_tvalid        (sym_tvalid),
    .sym_tlast         (sym_tlast),
    .sym_tready        (sym_tready),
    .desc_written      (desc_written),
    .beats_this        (beats_this),
    .beats_next        (beats_next),
    .frame_dropped     (frame_dropped),
    .frame_select      (frame_select),
    .frame_select_next (frame_select_next),
    .event_start       (event_start),
    .event_done        (event_done),
    .event_last        (event_last),
    .event_select      (event_select),
    .event_end         (event_end),
    .free_line         (free_line),
    .commit_line       (commit_line),
    .beat_data         (beat_buffer_data),
    .beat_rotate       (beat_rotate),
    .symbol_enable     (symbol_enable),
    .line_write        (line_write),
    .line_address      (line_address)
  );

  sfrm_desc_queue u_desc_queue (
    .clk                  (clk),
    .rst                  (rst),
    .enable               (enable),
    .desc_data            (desc_data),
    .desc_valid           (desc_valid),
    .desc_ready           (desc_ready),
    .desc_written         (desc_written),
    .in_select            (frame_select),
    .in_select_next       (frame_select_next),
    .in_event_select      (event_select),
    .in_start             (event_start),
    .in_done              (event_done),
    .in_last              (event_last),
    .in_end               (event_end),
    .in_beats_this        (beats_this),
    .in_beats_next        (beats_next),
    .in_dropped           (frame_dropped),
    .decide_send          (decide_send),
    .decide_drop          (decide_drop),
    .decide_select        (decide_select),
    .head_valid           (head_valid),
    .head_complete        (head_complete),
    .head_invalid         (head_invalid),
    .head_long            (head_long),
    .head_code            (head_code),
    .head_slots           (head_slots),
    .head_beam            (head_beam),
    .head_seq             (head_seq),
    .mark_drop            (mark_drop),
    .mark_select          (mark_select),
    .release_pop          (release_pop),
    .release_valid        (release_valid),
    .release_sent         (release_sent),
    .release_last         (release_last),
    .release_done         (release_done),
    .release_end_line     (release_end_line),
    .release_tail_line    (release_tail_line),
    .release_tail_symbols (release_tail_symbols)
  );

  sfrm_fbuf u_fbuf (
    .clk           (clk),
    .rst           (rst),
    .beat_data     (beat_buffer_data),
    .beat_rotate   (beat_rotate),
    .symbol_enable (symbol_enable),
    .line_write    (line_write),
    .line_address  (line_address),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_done     (read_done),
    .read_line     (read_line)
  );

  sfrm_prefetch u_prefetch (
    .clk                  (clk),
    .rst                  (rst),
    .restart              (restart_q),
    .release_valid        (release_valid),
    .release_sent         (release_sent),
    .release_last         (release_last),
    .release_done         (release_done),
    .release_end_line     (release_end_line),
    .release_tail_line    (release_tail_line),
    .release_tail_symbols (release_tail_symbols),
    .decide_select        (decide_select),
    .release_pop          (release_pop),
    .mark_drop            (mark_drop),
    .mark_select          (mark_select),
    .frame_taken          (frame_taken),
    .frame_finished       (frame_finished),
    .fill_start           (fill_start),
    .kill                 (kill),
    .commit_line          (commit_line),
    .free_line            (free_line),
    .buffer_full          (buffer_full),
    .line_write           (line_write),
    .read_request         (read_request),
    .read_address         (read_address),
    .read_done            (read_done),
    .read_line            (read_line),
    .out_stall            (out_stall),
    .step_pop             (step_pop),
    .step_pop_next        (step_pop_next),
    .step_flush           (step_flush),
    .window               (window),
    .window_present       (window_present)
  );

  sfrm_scheduler u_scheduler (
    .clk              (clk),
    .rst              (rst),
    .restart          (restart_q),
    .enable           (enable),
    .running          (running),
    .dwell_seq        (dwell_seq),
    .dwell_valid      (dwell_valid),
    .dwell_beam       (dwell_beam),
    .dwell_units      (dwell_units),
    .head_valid       (head_valid),
    .head_complete    (head_complete),
    .head_invalid     (head_invalid),
    .head_long        (head_long),
    .head_code        (head_code),
    .head_slots       (head_slots),
    .head_beam        (head_beam),
    .head_seq         (head_seq),
    .buffer_full      (buffer_full),
    .decide_send      (decide_send),
    .decide_drop      (decide_drop),
    .next_valid       (next_valid),
    .next_kind        (next_kind),
    .next_info        (next_info),
    .next_dwell_start (next_dwell_start),
    .next_dwell_end   (next_dwell_end),
    .next_sf_start    (next_sf_start),
    .next_frame_start (next_frame_start),
    .next_frame_end   (next_frame_end),
    .take             (take),
    .freeze           (freeze)
  );

  sfrm_packer u_packer (
    .clk              (clk),
    .rst              (rst),
    .restart          (restart_q),
    .restart_now      (restart),
    .out_stall        (out_stall),
    .sf_row           (sf_row),
    .sf_format        (sf_format),
    .next_valid       (next_valid),
    .next_kind        (next_kind),
    .next_info        (next_info),
    .next_dwell_start (next_dwell_start),
    .next_dwell_end   (next_dwell_end),
    .next_sf_start    (next_sf_start),
    .next_frame_start (next_frame_start),
    .next_frame_end   (next_frame_end),
    .take             (take),
    .freeze           (freeze),
    .frame_taken      (frame_taken),
    .frame_finished   (frame_finished),
    .step_pop         (step_pop),
    .step_pop_next    (step_pop_next),
    .step_flush       (step_flush),
    .window           (window),
    .window_present   (window_present),
    .fill_start       (fill_start),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_keep        (beat_keep),
    .beat_scramble    (beat_scramble),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .dwell_pop        (dwell_pop),
    .ev_fill          (ev_fill),
    .ev_sf_start      (ev_sf_start)
  );

  // Drops by rule and the frame lost to a restart
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_drop <= 1'b0;
    end else begin
      ev_drop <= decide_drop | kill;
    end
  end

endmodule
