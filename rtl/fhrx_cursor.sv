// Beam cursor
//
// The cursor walks a section's active beams in record order, two per cycle.
// Its state is a PRB and a 7-bit index within that PRB, so the loop is a small
// increment and compare against the PRB's count. The two beams whose prefix
// count equals the index and the index plus one are found from the group bases
// outside the loop. When one beam is left in a PRB, the second slot takes the
// first beam of the next active PRB, so PRB ends and empty PRBs cost no cycle.
module fhrx_cursor (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 flush,
    input  logic                 read_full,
    input  logic [7:0][63:0]     read_mask,
    input  logic [7:0][6:0]      read_count,
    input  logic                 read_half,
    input  logic [7:0][7:0][5:0] group_base,
    input  logic [7:0]           next_valid,
    input  logic [7:0][2:0]      next_prb,
    input  logic [7:0][5:0]      next_first_beam,
    input  logic [7:0]           next_multiple,
    input  logic [7:0]           after_valid,
    input  logic [7:0][2:0]      after_prb,
    output logic                 release_buffer,
    output logic [1:0]           out_valid,
    output logic [1:0][5:0]      out_beam,
    output logic [1:0][2:0]      out_prb,
    output logic                 out_half,
    input  logic                 out_ready
);

    logic       running;
    logic [2:0] prb;
    logic [6:0] index;

    // start of a section
    logic       any_active;
    logic [2:0] first_prb;

    always_comb begin
        any_active = 1'b0;
        first_prb = 3'd0;
        for (int p = 7; p >= 0; p--) begin
            if (read_count[p] != 7'd0) begin
                any_active = 1'b1;
                first_prb = p[2:0];
            end
        end
    end

    // index loop
    logic [6:0] count;
    logic [6:0] index_plus1;
    logic [6:0] index_plus2;
    logic       one_left;
    logic       two_left;

    assign count = read_count[prb];
    assign index_plus1 = index + 7'd1;
    assign index_plus2 = index + 7'd2;
    assign one_left = index_plus1 == count;
    assign two_left = index_plus2 == count;

    // beam selection in the current PRB
    logic [63:0]     prb_mask;
    logic [7:0][5:0] prb_base;
    logic [63:0][2:0] local_count;

    assign prb_mask = read_mask[prb];
    assign prb_base = group_base[prb];

    // Counts below each beam inside its group, summed as a tree.
    always_comb begin
        for (int g = 0; g < 8; g++) begin
            logic [6:0] bits;
            logic [1:0] pair01;
            logic [1:0] pair45;
            logic [2:0] quad;
            bits = prb_mask[8 * g +: 7];
            pair01 = {1'b0, bits[0]} + {1'b0, bits[1]};
            pair45 = {1'b0, bits[4]} + {1'b0, bits[5]};
            quad = {1'b0, pair01} + {2'd0, bits[2]} + {2'd0, bits[3]};
            local_count[8 * g + 0] = 3'd0;
            local_count[8 * g + 1] = {2'd0, bits[0]};
            local_count[8 * g + 2] = {1'b0, pair01};
            local_count[8 * g + 3] = {1'b0, pair01} + {2'd0, bits[2]};
            local_count[8 * g + 4] = quad;
            local_count[8 * g + 5] = quad + {2'd0, bits[4]};
            local_count[8 * g + 6] = quad + {1'b0, pair45};
            local_count[8 * g + 7] = quad + {1'b0, pair45} + {2'd0, bits[6]};
        end
    end

    logic [1:0][5:0] target;
    logic [1:0][5:0] found_beam;

    assign target[0] = index[5:0];
    assign target[1] = index_plus1[5:0];

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            logic [63:0] hit;
            for (int g = 0; g < 8; g++) begin
                logic [6:0] offset;
                logic       in_group;
                offset = {1'b0, target[s]} - {1'b0, prb_base[g]};
                in_group = offset[6:3] == 4'd0;
                for (int j = 0; j < 8; j++) begin
                    hit[8 * g + j] = prb_mask[8 * g + j] & in_group & (local_count[8 * g + j] == offset[2:0]);
                end
            end
            found_beam[s] = 6'd0;
            for (int b = 0; b < 64; b++) begin
                if (hit[b]) begin
                    found_beam[s] = found_beam[s] | b[5:0];
                end
            end
        end
    end

    // emission and next state
    logic            advance;
    logic [1:0]      emit_valid;
    logic [1:0][5:0] emit_beam;
    logic [1:0][2:0] emit_prb;
    logic            finish;
    logic [2:0]      prb_next;
    logic [6:0]      index_next;

    assign advance = ~out_valid[0] | out_ready;

    always_comb begin
        emit_valid = 2'b00;
        emit_beam = found_beam;
        emit_prb[0] = prb;
        emit_prb[1] = prb;
        finish = 1'b0;
        prb_next = prb;
        index_next = index_plus2;
        if (running) begin
            emit_valid[0] = 1'b1;
            if (!one_left) begin
                emit_valid[1] = 1'b1;
                if (two_left) begin
                    prb_next = next_prb[prb];
                    index_next = 7'd0;
                    finish = ~next_valid[prb];
                end
            end else begin
                emit_valid[1] = next_valid[prb];
                emit_beam[1] = next_first_beam[prb];
                emit_prb[1] = next_prb[prb];
                if (next_multiple[prb]) begin
                    prb_next = next_prb[prb];
                    index_next = 7'd1;
                end else begin
                    prb_next = after_prb[prb];
                    index_next = 7'd0;
                end
                finish = ~next_valid[prb] | (~next_multiple[prb] & ~after_valid[prb]);
            end
        end
    end

    // An empty section is released as soon as its buffer is full.
    logic start;

    assign start = ~running & read_full;
    assign release_buffer = (running & advance & finish) | (start & ~any_active);

    always_ff @(posedge clk) begin
        if (rst || flush) begin
            running <= 1'b0;
        end else if (start) begin
            running <= any_active;
        end else if (advance && finish) begin
            running <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            prb <= first_prb;
            index <= 7'd0;
        end else if (running && advance) begin
            prb <= prb_next;
            index <= index_next;
        end
    end

    // output register
    always_ff @(posedge clk) begin
        if (rst || flush) begin
            out_valid <= 2'b00;
        end else if (advance) begin
            out_valid <= emit_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (advance && running) begin
            out_beam <= emit_beam;
            out_prb <= emit_prb;
            out_half <= read_half;
        end
    end

    slot_order: assert property (@(posedge clk) disable iff (rst) out_valid[1] |-> out_valid[0]);

endmodule
