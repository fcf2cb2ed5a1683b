// Duduk-FHRX beamspace uplink fronthaul unpacker
module fhrx #(
    parameter int REPLAY_DEPTH = 5
) (
    input  logic          clk_core,
    input  logic          clk_cfg,
    input  logic          rst_core_n,
    input  logic          rst_cfg_n,

    input  logic          s_axis_tvalid,
    output logic          s_axis_tready,
    input  logic [255:0]  s_axis_tdata,
    input  logic          s_axis_tlast,
    input  logic [26:0]   s_axis_tuser,

    output logic          det_tile_ready,
    output logic [25:0]   det_tile_tag,
    input  logic          det_tile_release,
    input  logic          det_req_valid,
    output logic          det_req_ready,
    input  logic [5:0]    det_req_beam,
    input  logic [2:0]    det_req_prb,
    output logic          det_rsp_valid,
    output logic [383:0]  det_rsp_data,

    input  logic          s_axil_awvalid,
    output logic          s_axil_awready,
    input  logic [11:0]   s_axil_awaddr,
    input  logic          s_axil_wvalid,
    output logic          s_axil_wready,
    input  logic [31:0]   s_axil_wdata,
    input  logic [3:0]    s_axil_wstrb,
    output logic          s_axil_bvalid,
    input  logic          s_axil_bready,
    output logic [1:0]    s_axil_bresp,
    input  logic          s_axil_arvalid,
    output logic          s_axil_arready,
    input  logic [11:0]   s_axil_araddr,
    output logic          s_axil_rvalid,
    input  logic          s_axil_rready,
    output logic [31:0]   s_axil_rdata,
    output logic [1:0]    s_axil_rresp,

    input  logic          scan_en,
    input  logic [15:0]   scan_in,
    output logic [15:0]   scan_out
);

    logic                 rst_core;
    logic                 rst_cfg;

    logic                 bind_req;
    logic [25:0]          bind_tag;
    logic                 free_valid;
    logic                 free_half;
    logic                 mask_wr_valid;
    logic                 mask_wr_beat;
    logic                 mask_wr_half;
    logic [255:0]         mask_wr_data;
    logic [1:0]           rec_valid;
    logic                 rec_ready;
    logic [1:0][383:0]    rec_data;
    logic [1:0][5:0]      rec_beam;
    logic [1:0][2:0]      rec_prb;
    logic [1:0]           rec_half;
    logic                 sec_end_valid;
    logic                 sec_end_ok;
    logic                 sec_end_half;
    logic [9:0]           sec_end_records;
    logic [1:0]           sat_event;
    logic                 malformed_event;
    logic                 discard_event;

    logic [1:0][383:0]    write_data;
    logic [1:0][7:0]      write_addr;
    logic [1:0][1:0]      write_enable;
    logic [1:0][1:0]      accept_count;
    logic                 stall_event;

    logic                 presented_half;
    logic [3:0]           half_state;
    logic [1:0]           section_event;

    logic                 lookup_half;
    logic [2:0]           lookup_prb;
    logic [5:0]           lookup_beam;
    logic                 lookup_active;
    logic [1:0][7:0]      read_addr;
    logic [1:0]           read_enable;
    logic [1:0]           read_half;
    logic [1:0][383:0]    read_data;

    logic [31:0]          sat_count;
    logic [31:0]          stall_count;
    logic [31:0]          malformed_count;
    logic [31:0]          section_count;
    logic [31:0]          discard_count;
    logic [4:0]           clear_request;

    // Chains are stitched after placement.
    assign scan_out = '0;

    // resets
    fhrx_reset_sync u_reset_core (
        .clk       (clk_core),
        .rst_n_pin (rst_core_n),
        .rst       (rst_core)
    );

    fhrx_reset_sync u_reset_cfg (
        .clk       (clk_cfg),
        .rst_n_pin (rst_cfg_n),
        .rst       (rst_cfg)
    );

    // ingress to expanded records
    fhrx_unpack u_unpack (
        .clk             (clk_core),
        .rst             (rst_core),
        .rst_core_n_pin  (rst_core_n),
        .scan_en         (scan_en),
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
        .rec_valid       (rec_valid),
        .rec_ready       (rec_ready),
        .rec_data        (rec_data),
        .rec_beam        (rec_beam),
        .rec_prb         (rec_prb),
        .rec_half        (rec_half),
        .sec_end_valid   (sec_end_valid),
        .sec_end_ok      (sec_end_ok),
        .sec_end_half    (sec_end_half),
        .sec_end_records (sec_end_records),
        .sat_event       (sat_event),
        .malformed_event (malformed_event),
        .discard_event   (discard_event)
    );

    // bank writes
    fhrx_scatter #(
        .REPLAY_DEPTH (REPLAY_DEPTH)
    ) u_scatter (
        .clk          (clk_core),
        .rst          (rst_core),
        .scan_en      (scan_en),
        .rec_valid    (rec_valid),
        .rec_ready    (rec_ready),
        .rec_data     (rec_data),
        .rec_beam     (rec_beam),
        .rec_prb      (rec_prb),
        .rec_half     (rec_half),
        .write_data   (write_data),
        .write_addr   (write_addr),
        .write_enable (write_enable),
        .accept_count (accept_count),
        .stall_event  (stall_event)
    );

    // tile ownership and handshakes
    fhrx_tile_ctrl u_tile_ctrl (
        .clk              (clk_core),
        .rst              (rst_core),
        .rst_n_pin        (rst_core_n),
        .bind_req         (bind_req),
        .bind_tag         (bind_tag),
        .free_valid       (free_valid),
        .free_half        (free_half),
        .sec_end_valid    (sec_end_valid),
        .sec_end_ok       (sec_end_ok),
        .sec_end_half     (sec_end_half),
        .sec_end_records  (sec_end_records),
        .accept_count     (accept_count),
        .write_enable     (write_enable),
        .det_tile_ready   (det_tile_ready),
        .det_tile_tag     (det_tile_tag),
        .det_tile_release (det_tile_release),
        .det_req_ready    (det_req_ready),
        .presented_half   (presented_half),
        .half_state       (half_state),
        .section_event    (section_event)
    );

    // storage
    fhrx_grid u_grid (
        .clk           (clk_core),
        .rst           (rst_core),
        .scan_en       (scan_en),
        .mask_wr_valid (mask_wr_valid),
        .mask_wr_beat  (mask_wr_beat),
        .mask_wr_half  (mask_wr_half),
        .mask_wr_data  (mask_wr_data),
        .write_data    (write_data),
        .write_addr    (write_addr),
        .write_enable  (write_enable),
        .read_addr     (read_addr),
        .read_enable   (read_enable),
        .read_half     (read_half),
        .read_data     (read_data),
        .lookup_half   (lookup_half),
        .lookup_prb    (lookup_prb),
        .lookup_beam   (lookup_beam),
        .lookup_active (lookup_active)
    );

    // detector reads
    fhrx_det_port u_det_port (
        .clk            (clk_core),
        .rst            (rst_core),
        .rst_n_pin      (rst_core_n),
        .scan_en        (scan_en),
        .det_req_valid  (det_req_valid),
        .det_req_ready  (det_req_ready),
        .det_req_beam   (det_req_beam),
        .det_req_prb    (det_req_prb),
        .presented_half (presented_half),
        .lookup_half    (lookup_half),
        .lookup_prb     (lookup_prb),
        .lookup_beam    (lookup_beam),
        .lookup_active  (lookup_active),
        .read_addr      (read_addr),
        .read_enable    (read_enable),
        .read_half      (read_half),
        .read_data      (read_data),
        .det_rsp_valid  (det_rsp_valid),
        .det_rsp_data   (det_rsp_data)
    );

    // counters and registers
    fhrx_counters u_counters (
        .clk             (clk_core),
        .rst             (rst_core),
        .sat_event       (sat_event),
        .stall_event     (stall_event),
        .malformed_event (malformed_event),
        .section_event   (section_event),
        .discard_event   (discard_event),
        .clear_request   (clear_request),
        .sat_count       (sat_count),
        .stall_count     (stall_count),
        .malformed_count (malformed_count),
        .section_count   (section_count),
        .discard_count   (discard_count)
    );

    fhrx_regs #(
        .REPLAY_DEPTH (REPLAY_DEPTH)
    ) u_regs (
        .clk             (clk_cfg),
        .rst             (rst_cfg),
        .rst_n_pin       (rst_cfg_n),
        .scan_en         (scan_en),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .sat_count       (sat_count),
        .stall_count     (stall_count),
        .malformed_count (malformed_count),
        .section_count   (section_count),
        .discard_count   (discard_count),
        .half_state      (half_state),
        .clear_request   (clear_request)
    );

endmodule
