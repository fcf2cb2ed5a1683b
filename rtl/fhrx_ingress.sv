// Stream ingress and section framer
//
// A two-entry skid buffer takes the stream, so s_axis_tready comes from a flop.
// The framer waits for a beat with the section-start bit, discarding any other,
// binds the section to a free tile half on that beat, sends both mask beats to
// the mask table and the half's bitmap, and forwards the payload beats to the
// window while it counts them against the length that the masks give. A start
// beat ends whatever section is still open. A malformed section holds the input
// until none of its records is left in the front end, then flushes the cursor
// and join queue and reports the abort.
module fhrx_ingress (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 rst_core_n_pin,

    input  logic                 s_axis_tvalid,
    output logic                 s_axis_tready,
    input  logic [255:0]         s_axis_tdata,
    input  logic                 s_axis_tlast,
    input  logic [26:0]          s_axis_tuser,

    output logic                 bind_req,
    output logic [25:0]          bind_tag,
    input  logic                 free_valid,
    input  logic                 free_half,

    output logic                 mask_wr_valid,
    output logic                 mask_wr_beat,
    output logic                 mask_wr_half,
    output logic [255:0]         mask_wr_data,
    input  logic                 table_ready,
    input  logic                 table_buffer,
    input  logic [1:0]           table_free,
    input  logic [1:0][7:0][6:0] table_count,

    output logic                 beat_valid,
    output logic [255:0]         beat_data,
    output logic                 beat_last,
    input  logic                 beat_ready,
    output logic [9:0]           section_records,
    input  logic                 window_open,
    input  logic [9:0]           window_records,
    input  logic                 pipeline_busy,
    output logic                 section_end,

    output logic                 flush,
    output logic                 sec_end_valid,
    output logic                 sec_end_ok,
    output logic                 sec_end_half,
    output logic [9:0]           sec_end_records,
    output logic                 malformed_event,
    output logic                 discard_event
);

    // skid buffer
    logic         head_valid;
    logic [255:0] head_data;
    logic         head_last;
    logic [26:0]  head_user;
    logic         skid_valid;
    logic [255:0] skid_data;
    logic         skid_last;
    logic [26:0]  skid_user;
    logic         accept;
    logic         take;
    logic         head_load;
    logic         skid_load;
    logic         head_valid_next;
    logic         skid_valid_next;

    assign accept = s_axis_tvalid & s_axis_tready;
    assign head_load = ~head_valid | take;
    assign skid_load = head_valid & ~take & accept;

    always_comb begin
        if (rst) begin
            head_valid_next = 1'b0;
            skid_valid_next = 1'b0;
        end else if (head_load) begin
            head_valid_next = skid_valid | accept;
            skid_valid_next = 1'b0;
        end else begin
            head_valid_next = 1'b1;
            skid_valid_next = skid_valid | skid_load;
        end
    end

    // Ready is cleared from the reset pin, one edge ahead of the registered
    // reset, so that no beat is accepted while the logic behind it resets.
    always_ff @(posedge clk) begin
        head_valid <= head_valid_next;
        skid_valid <= skid_valid_next;
        s_axis_tready <= rst_core_n_pin & ~skid_valid_next;
    end

    always_ff @(posedge clk) begin
        if (head_load && skid_valid) begin
            head_data <= skid_data;
            head_last <= skid_last;
            head_user <= skid_user;
        end else if (head_load && accept) begin
            head_data <= s_axis_tdata;
            head_last <= s_axis_tlast;
            head_user <= s_axis_tuser;
        end
    end

    always_ff @(posedge clk) begin
        if (skid_load) begin
            skid_data <= s_axis_tdata;
            skid_last <= s_axis_tlast;
            skid_user <= s_axis_tuser;
        end
    end

    // framer state
    typedef enum logic [2:0] {
        MASK0   = 3'd0,
        MASK1   = 3'd1,
        PAYLOAD = 3'd2,
        CHECK   = 3'd3,
        DRAIN   = 3'd4
    } frame_state_t;

    frame_state_t state;
    logic [9:0]   beat_index;
    logic [9:0]   last_index;
    logic         section_half;
    logic         section_buffer;
    logic         first_zero;
    logic         section_empty;
    logic         counts_pending;
    logic         records_known;
    logic [9:0]   records;
    logic         forwarded;

    // A start beat is taken only as mask beat 0, so it waits in the head flop
    // while an open section drains.
    logic head_start;

    assign head_start = head_user[26];

    always_comb begin
        case (state)
            MASK0: take = head_valid & (~head_start | (free_valid & table_ready));
            MASK1: take = head_valid & ~head_start & ~window_open;
            PAYLOAD: take = head_valid & ~head_start & (section_empty | beat_ready);
            default: take = 1'b0;
        endcase
    end

    // Expected last beat is 1 + ceil(7N / 8), which is 1 + N - floor(N / 8).
    logic [9:0] expected_last;

    assign expected_last = records - {3'd0, records[9:3]} + 10'd1;

    // verdicts
    logic head_zero;
    logic beat_last_taken;
    logic start_taken;
    logic aborted;
    logic finish_ok;
    logic drained;
    logic finish_bad;

    assign head_zero = head_data == 256'd0;
    assign beat_last_taken = take & head_last;
    assign start_taken = take & head_start;
    assign aborted = head_valid & head_start & ((state == MASK1) | (state == PAYLOAD));
    assign drained = ~window_open & ~pipeline_busy & table_free[~section_buffer];
    assign finish_bad = (state == DRAIN) & drained;

    always_comb begin
        case (state)
            MASK1: finish_ok = beat_last_taken & first_zero & head_zero;
            PAYLOAD: finish_ok = beat_last_taken & ~section_empty & records_known & (beat_index == expected_last);
            CHECK: finish_ok = last_index == expected_last;
            default: finish_ok = 1'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= MASK0;
        end else begin
            case (state)
                MASK0: begin
                    if (start_taken) begin
                        state <= head_last ? DRAIN : MASK1;
                    end
                end
                MASK1: begin
                    if (aborted) begin
                        state <= DRAIN;
                    end else if (take && !head_last) begin
                        state <= PAYLOAD;
                    end else if (take) begin
                        state <= finish_ok ? MASK0 : DRAIN;
                    end
                end
                PAYLOAD: begin
                    if (aborted) begin
                        state <= DRAIN;
                    end else if (beat_last_taken && !section_empty && !records_known) begin
                        state <= CHECK;
                    end else if (beat_last_taken) begin
                        state <= finish_ok ? MASK0 : DRAIN;
                    end
                end
                CHECK: begin
                    state <= finish_ok ? MASK0 : DRAIN;
                end
                default: begin
                    if (drained) begin
                        state <= MASK0;
                    end
                end
            endcase
        end
    end

    // N is summed from the buffer's PRB counts in the cycle after beat 1.
    logic [9:0] section_total;

    always_comb begin
        logic [7:0] pair01;
        logic [7:0] pair23;
        logic [7:0] pair45;
        logic [7:0] pair67;
        pair01 = {1'b0, table_count[section_buffer][0]} + {1'b0, table_count[section_buffer][1]};
        pair23 = {1'b0, table_count[section_buffer][2]} + {1'b0, table_count[section_buffer][3]};
        pair45 = {1'b0, table_count[section_buffer][4]} + {1'b0, table_count[section_buffer][5]};
        pair67 = {1'b0, table_count[section_buffer][6]} + {1'b0, table_count[section_buffer][7]};
        section_total = ({2'd0, pair01} + {2'd0, pair23}) + ({2'd0, pair45} + {2'd0, pair67});
    end

    // section registers
    always_ff @(posedge clk) begin
        if (state == MASK0 && start_taken) begin
            section_half <= free_half;
            section_buffer <= table_buffer;
            first_zero <= head_zero;
        end
        if (state == MASK1 && take) begin
            section_empty <= first_zero & head_zero;
        end
        if (beat_last_taken) begin
            last_index <= beat_index;
        end
        if (take) begin
            if (state == MASK0 && head_start) begin
                beat_index <= 10'd1;
            end else if (beat_index != 10'h3ff) begin
                beat_index <= beat_index + 10'd1;
            end
        end
        if (counts_pending) begin
            records <= section_total;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            counts_pending <= 1'b0;
            records_known <= 1'b0;
            forwarded <= 1'b0;
        end else begin
            counts_pending <= (state == MASK1) & take;
            if (state == MASK0 && start_taken) begin
                records_known <= 1'b0;
                forwarded <= 1'b0;
            end else begin
                records_known <= records_known | counts_pending;
                forwarded <= forwarded | (beat_valid & beat_ready);
            end
        end
    end

    // section end
    always_ff @(posedge clk) begin
        if (rst) begin
            sec_end_valid <= 1'b0;
            malformed_event <= 1'b0;
            discard_event <= 1'b0;
        end else begin
            sec_end_valid <= finish_ok | finish_bad;
            malformed_event <= finish_bad;
            discard_event <= (state == MASK0) & take & ~head_start;
        end
    end

    always_ff @(posedge clk) begin
        if (finish_ok || finish_bad) begin
            sec_end_ok <= finish_ok;
            sec_end_half <= section_half;
        end
        if (finish_ok && state == MASK1) begin
            sec_end_records <= 10'd0;
        end else if (finish_ok) begin
            sec_end_records <= records;
        end else if (finish_bad) begin
            sec_end_records <= forwarded ? window_records : 10'd0;
        end
    end

    // outputs
    assign bind_req = (state == MASK0) & start_taken;
    assign bind_tag = head_user[25:0];
    assign mask_wr_valid = ((state == MASK0) & start_taken) | ((state == MASK1) & take);
    assign mask_wr_beat = state == MASK1;
    assign mask_wr_half = (state == MASK0) ? free_half : section_half;
    assign mask_wr_data = head_data;
    assign beat_valid = head_valid & (state == PAYLOAD) & ~section_empty & ~head_start;
    assign beat_data = head_data;
    assign beat_last = head_last;
    assign section_records = records;
    assign flush = finish_bad;
    assign section_end = (state == PAYLOAD) & aborted;

endmodule
