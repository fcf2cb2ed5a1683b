// Record window and rotator
//
// Payload beats go into a ring of three beat slots, and a lane offset of 0 to 7
// points at the next record in the oldest slot. Each cycle up to two whole
// records, 14 lanes from the offset, go through 8:1 lane muxes into the rotator
// register, and the slots they leave behind are freed. The window stops at the
// section's record count, drops the padding and any overlong tail, and starts
// again at lane 0 for the next section. A section that a start beat cut ends
// on section_end, which closes the window as tlast would.
module fhrx_window (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,
    input  logic                  beat_valid,
    input  logic [255:0]          beat_data,
    input  logic                  beat_last,
    output logic                  beat_ready,
    input  logic [9:0]            section_records,
    input  logic                  section_end,
    output logic                  open,
    output logic [9:0]            closed_records,
    output logic [1:0]            record_valid,
    output logic [1:0][223:0]     record_data,
    input  logic                  record_take
);

    logic [255:0] slot0;
    logic [255:0] slot1;
    logic [255:0] slot2;
    logic [1:0]   read_slot;
    logic [1:0]   slot_count;
    logic [2:0]   offset;
    logic [9:0]   records_done;
    logic         last_seen;
    logic         discard;

    // slot ring
    logic [1:0] write_slot;
    logic       beat_write;
    logic       beat_drop;

    logic [2:0] write_sum;

    assign write_sum = {1'b0, read_slot} + {1'b0, slot_count};
    assign write_slot = (write_sum >= 3'd3) ? write_sum[1:0] - 2'd3 : write_sum[1:0];

    assign beat_ready = discard | (slot_count != 2'd3);
    assign beat_write = beat_valid & beat_ready & ~discard;
    assign beat_drop = beat_valid & beat_ready & discard;

    // records available
    logic [4:0] lanes;
    logic [9:0] records_left;
    logic       first_ready;
    logic       second_ready;
    logic       rotator_free;
    logic [1:0] extract;
    logic [1:0] extract_count;

    assign lanes = {slot_count, 3'b000} - {2'b00, offset};
    assign records_left = section_records - records_done;
    assign first_ready = open & ~discard & (lanes >= 5'd7) & (records_left != 10'd0);
    assign second_ready = first_ready & (lanes >= 5'd14) & (records_left != 10'd1);
    assign rotator_free = ~record_valid[0] | record_take;
    assign extract = rotator_free ? {second_ready, first_ready} : 2'b00;
    assign extract_count = {1'b0, extract[0]} + {1'b0, extract[1]};

    // Lane muxes. Offset 7 plus 14 lanes reaches lane 4 of the third slot, so
    // only its lanes 0 to 4 are muxed.
    logic [255:0] ordered0;
    logic [255:0] ordered1;
    logic [159:0] ordered2;
    logic [671:0] window;
    logic [447:0] selected;

    always_comb begin
        case (read_slot)
            2'd1: begin
                ordered0 = slot1;
                ordered1 = slot2;
                ordered2 = slot0[159:0];
            end
            2'd2: begin
                ordered0 = slot2;
                ordered1 = slot0;
                ordered2 = slot1[159:0];
            end
            default: begin
                ordered0 = slot0;
                ordered1 = slot1;
                ordered2 = slot2[159:0];
            end
        endcase
    end

    assign window = {ordered2, ordered1, ordered0};

    always_comb begin
        case (offset)
            3'd1: selected = window[32 +: 448];
            3'd2: selected = window[64 +: 448];
            3'd3: selected = window[96 +: 448];
            3'd4: selected = window[128 +: 448];
            3'd5: selected = window[160 +: 448];
            3'd6: selected = window[192 +: 448];
            3'd7: selected = window[224 +: 448];
            default: selected = window[0 +: 448];
        endcase
    end

    // advance
    logic [4:0] lane_sum;
    logic [1:0] slots_freed;
    logic [9:0] records_sum;
    logic       all_out;
    logic       truncated;
    logic       last_now;
    logic       end_now;
    logic       close;

    assign lane_sum = {2'b00, offset} + (extract[1] ? 5'd14 : (extract[0] ? 5'd7 : 5'd0));
    logic [2:0] read_sum;
    logic [1:0] read_slot_next;

    assign slots_freed = lane_sum[4:3];
    assign read_sum = {1'b0, read_slot} + {1'b0, slots_freed};
    assign read_slot_next = (read_sum >= 3'd3) ? read_sum[1:0] - 2'd3 : read_sum[1:0];
    assign records_sum = records_done + {8'd0, extract_count};
    assign all_out = open & ~discard & (records_sum == section_records);
    assign truncated = open & ~discard & last_seen & (lanes < 5'd7);
    // The aborting start beat never enters the window, so its end counts as
    // a last beat seen. Before the first payload beat nothing is open.
    assign end_now = open & section_end;
    assign last_now = last_seen | (beat_valid & beat_ready & beat_last) | end_now;
    assign close = (all_out & last_now) | truncated | (beat_drop & beat_last) | (discard & end_now);

    always_ff @(posedge clk) begin
        if (rst || close) begin
            open <= 1'b0;
            discard <= 1'b0;
            last_seen <= 1'b0;
            records_done <= 10'd0;
            read_slot <= 2'd0;
            slot_count <= 2'd0;
            offset <= 3'd0;
        end else if (all_out) begin
            discard <= 1'b1;
            records_done <= records_sum;
            read_slot <= 2'd0;
            slot_count <= 2'd0;
            offset <= 3'd0;
        end else begin
            open <= open | beat_write;
            last_seen <= last_seen | (beat_write & beat_last) | end_now;
            records_done <= records_sum;
            read_slot <= read_slot_next;
            slot_count <= slot_count - slots_freed + {1'b0, beat_write};
            offset <= lane_sum[2:0];
        end
    end

    always_ff @(posedge clk) begin
        if (close) begin
            closed_records <= discard ? records_done : records_sum;
        end
    end

    // beat slots
    logic clk_slot0;
    logic clk_slot1;
    logic clk_slot2;

    fhrx_clock_gate u_gate_slot0 (
        .clk         (clk),
        .enable      ((beat_write & (write_slot == 2'd0)) | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_slot0)
    );

    fhrx_clock_gate u_gate_slot1 (
        .clk         (clk),
        .enable      ((beat_write & (write_slot == 2'd1)) | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_slot1)
    );

    fhrx_clock_gate u_gate_slot2 (
        .clk         (clk),
        .enable      ((beat_write & (write_slot == 2'd2)) | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_slot2)
    );

    always_ff @(posedge clk_slot0) begin
        slot0 <= beat_data;
    end

    always_ff @(posedge clk_slot1) begin
        slot1 <= beat_data;
    end

    always_ff @(posedge clk_slot2) begin
        slot2 <= beat_data;
    end

    // rotator register
    always_ff @(posedge clk) begin
        if (rst) begin
            record_valid <= 2'b00;
        end else if (rotator_free) begin
            record_valid <= extract;
        end
    end

    logic clk_record0;
    logic clk_record1;

    fhrx_clock_gate u_gate_record0 (
        .clk         (clk),
        .enable      (extract[0] | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_record0)
    );

    fhrx_clock_gate u_gate_record1 (
        .clk         (clk),
        .enable      (extract[1] | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_record1)
    );

    logic [223:0] record0;
    logic [223:0] record1;

    always_ff @(posedge clk_record0) begin
        record0 <= selected[223:0];
    end

    always_ff @(posedge clk_record1) begin
        record1 <= selected[447:224];
    end

    assign record_data[0] = record0;
    assign record_data[1] = record1;

    extract_in_window: assert property (@(posedge clk) disable iff (rst) extract[0] |-> lanes >= 5'd7);
    freed_in_window: assert property (@(posedge clk) disable iff (rst) slots_freed <= slot_count);

endmodule
