// Front of the pipeline, from the stream to expanded records with their address
module fhrx_unpack (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  rst_core_n_pin,
    input  logic                  scan_en,

    // stream
    input  logic                  s_axis_tvalid,
    output logic                  s_axis_tready,
    input  logic [255:0]          s_axis_tdata,
    input  logic                  s_axis_tlast,
    input  logic [26:0]           s_axis_tuser,

    // binding
    output logic                  bind_req,
    output logic [25:0]           bind_tag,
    input  logic                  free_valid,
    input  logic                  free_half,

    // mask beats to the active bitmap
    output logic                  mask_wr_valid,
    output logic                  mask_wr_beat,
    output logic                  mask_wr_half,
    output logic [255:0]          mask_wr_data,

    // records
    output logic [1:0]            rec_valid,
    input  logic                  rec_ready,
    output logic [1:0][383:0]     rec_data,
    output logic [1:0][5:0]       rec_beam,
    output logic [1:0][2:0]       rec_prb,
    output logic [1:0]            rec_half,

    // section end and events
    output logic                  sec_end_valid,
    output logic                  sec_end_ok,
    output logic                  sec_end_half,
    output logic [9:0]            sec_end_records,
    output logic [1:0]            sat_event,
    output logic                  malformed_event,
    output logic                  discard_event
);

    // ingress to mask table
    logic                 table_ready;
    logic                 table_buffer;
    logic [1:0]           table_free;
    logic [1:0][7:0][6:0] table_count;

    // ingress to window
    logic         beat_valid;
    logic [255:0] beat_data;
    logic         beat_last;
    logic         beat_ready;
    logic [9:0]   section_records;
    logic         window_open;
    logic [9:0]   window_records;
    logic         pipeline_busy;
    logic         section_end;
    logic         flush;

    // mask table to prefix and cursor
    logic                 read_full;
    logic                 read_changed;
    logic [7:0][63:0]     read_mask;
    logic [7:0][6:0]      read_count;
    logic                 read_half;
    logic                 release_buffer;

    // prefix to cursor
    logic [7:0][7:0][5:0] group_base;
    logic [7:0]           next_valid;
    logic [7:0][2:0]      next_prb;
    logic [7:0][5:0]      next_first_beam;
    logic [7:0]           next_multiple;
    logic [7:0]           after_valid;
    logic [7:0][2:0]      after_prb;

    // cursor to join queue
    logic [1:0]      cursor_valid;
    logic [1:0][5:0] cursor_beam;
    logic [1:0][2:0] cursor_prb;
    logic            cursor_half;
    logic            cursor_ready;

    // join queue to expand
    logic [1:0]      join_valid;
    logic [1:0][5:0] join_beam;
    logic [1:0][2:0] join_prb;
    logic [1:0]      join_half;
    logic [1:0]      join_pop;

    // window to expand
    logic [1:0]        record_valid;
    logic [1:0][223:0] record_data;
    logic              record_take;

    assign pipeline_busy = record_valid[0] | rec_valid[0];

    fhrx_ingress u_ingress (
        .clk             (clk),
        .rst             (rst),
        .rst_core_n_pin  (rst_core_n_pin),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tready   (s_axis_tready),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tlast    (s_axis_tlast),
        .s_axis_tuser    (s_axis_tuser),
        .bind_req        (bind_req),
        .bind_tag        (bind_tag),
        .free_valid      (free_valid),
        .free_half       (free_half),
        .mask_wr_valid   (mask_wr_valid),
        .mask_wr_beat    (mask_wr_beat),
        .mask_wr_half    (mask_wr_half),
        .mask_wr_data    (mask_wr_data),
        .table_ready     (table_ready),
        .table_buffer    (table_buffer),
        .table_free      (table_free),
        .table_count     (table_count),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .beat_last       (beat_last),
        .beat_ready      (beat_ready),
        .section_records (section_records),
        .window_open     (window_open),
        .window_records  (window_records),
        .pipeline_busy   (pipeline_busy),
        .section_end     (section_end),
        .flush           (flush),
        .sec_end_valid   (sec_end_valid),
        .sec_end_ok      (sec_end_ok),
        .sec_end_half    (sec_end_half),
        .sec_end_records (sec_end_records),
        .malformed_event (malformed_event),
        .discard_event   (discard_event)
    );

    fhrx_mask_table u_mask_table (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .write_valid    (mask_wr_valid),
        .write_beat     (mask_wr_beat),
        .write_half     (mask_wr_half),
        .write_data     (mask_wr_data),
        .write_ready    (table_ready),
        .write_buffer   (table_buffer),
        .buffer_free    (table_free),
        .buffer_count   (table_count),
        .release_buffer (release_buffer),
        .flush          (flush),
        .read_full      (read_full),
        .read_changed   (read_changed),
        .read_mask      (read_mask),
        .read_count     (read_count),
        .read_half      (read_half)
    );

    fhrx_prefix u_prefix (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .load            (read_changed),
        .read_mask       (read_mask),
        .read_count      (read_count),
        .group_base      (group_base),
        .next_valid      (next_valid),
        .next_prb        (next_prb),
        .next_first_beam (next_first_beam),
        .next_multiple   (next_multiple),
        .after_valid     (after_valid),
        .after_prb       (after_prb)
    );

    fhrx_cursor u_cursor (
        .clk             (clk),
        .rst             (rst),
        .flush           (flush),
        .read_full       (read_full),
        .read_mask       (read_mask),
        .read_count      (read_count),
        .read_half       (read_half),
        .group_base      (group_base),
        .next_valid      (next_valid),
        .next_prb        (next_prb),
        .next_first_beam (next_first_beam),
        .next_multiple   (next_multiple),
        .after_valid     (after_valid),
        .after_prb       (after_prb),
        .release_buffer  (release_buffer),
        .out_valid       (cursor_valid),
        .out_beam        (cursor_beam),
        .out_prb         (cursor_prb),
        .out_half        (cursor_half),
        .out_ready       (cursor_ready)
    );

    fhrx_join_queue u_join_queue (
        .clk        (clk),
        .rst        (rst),
        .clear      (flush),
        .in_valid   (cursor_valid),
        .in_beam    (cursor_beam),
        .in_prb     (cursor_prb),
        .in_half    (cursor_half),
        .in_ready   (cursor_ready),
        .head_valid (join_valid),
        .head_beam  (join_beam),
        .head_prb   (join_prb),
        .head_half  (join_half),
        .pop        (join_pop)
    );

    fhrx_window u_window (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .beat_last       (beat_last),
        .beat_ready      (beat_ready),
        .section_records (section_records),
        .section_end     (section_end),
        .open            (window_open),
        .closed_records  (window_records),
        .record_valid    (record_valid),
        .record_data     (record_data),
        .record_take     (record_take)
    );

    fhrx_expand u_expand (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .in_valid   (record_valid),
        .in_record  (record_data),
        .in_take    (record_take),
        .join_valid (join_valid),
        .join_beam  (join_beam),
        .join_prb   (join_prb),
        .join_half  (join_half),
        .join_pop   (join_pop),
        .rec_valid  (rec_valid),
        .rec_ready  (rec_ready),
        .rec_data   (rec_data),
        .rec_beam   (rec_beam),
        .rec_prb    (rec_prb),
        .rec_half   (rec_half),
        .sat_event  (sat_event)
    );

endmodule
