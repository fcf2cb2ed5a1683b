// Prefix network on the cursor's masks
//
// For every PRB of the buffer that the cursor reads, each group of eight beams
// gets its base, the number of active beams below the group, so a beam's index
// within its PRB is its group base plus a count inside the group. The same
// stage finds, for every PRB, the next PRB with an active beam, that PRB's first
// beam and the active PRB after it, so the cursor can cross a PRB end and skip
// empty PRBs in one step. The mask table's popcounts are the first stage and
// these registers the second.
module fhrx_prefix (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,
    input  logic                 load,
    input  logic [7:0][63:0]     read_mask,
    input  logic [7:0][6:0]      read_count,
    output logic [7:0][7:0][5:0] group_base,
    output logic [7:0]           next_valid,
    output logic [7:0][2:0]      next_prb,
    output logic [7:0][5:0]      next_first_beam,
    output logic [7:0]           next_multiple,
    output logic [7:0]           after_valid,
    output logic [7:0][2:0]      after_prb
);

    function automatic logic [3:0] popcount8(input logic [7:0] bits);
        logic [1:0] pair0;
        logic [1:0] pair1;
        logic [1:0] pair2;
        logic [1:0] pair3;
        pair0 = {1'b0, bits[0]} + {1'b0, bits[1]};
        pair1 = {1'b0, bits[2]} + {1'b0, bits[3]};
        pair2 = {1'b0, bits[4]} + {1'b0, bits[5]};
        pair3 = {1'b0, bits[6]} + {1'b0, bits[7]};
        return ({2'd0, pair0} + {2'd0, pair1}) + ({2'd0, pair2} + {2'd0, pair3});
    endfunction

    // Lowest set bit of eight, as a two-level tree. Bit 7 needs no input,
    // because 7 is the answer whenever bits 0 to 6 are clear.
    function automatic logic [2:0] lowest8(input logic [6:0] bits);
        logic [1:0] low_half;
        logic [1:0] high_half;
        low_half[1] = ~bits[0] & ~bits[1];
        low_half[0] = ~bits[0] & (bits[1] | ~bits[2]);
        high_half[1] = ~bits[4] & ~bits[5];
        high_half[0] = ~bits[4] & (bits[5] | ~bits[6]);
        if (bits[3:0] != 4'd0) begin
            return {1'b0, low_half};
        end
        return {1'b1, high_half};
    endfunction

    // group counts and bases
    logic [7:0][7:0][3:0] group_count;
    logic [7:0][7:1][5:0] base_d;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            for (int g = 0; g < 8; g++) begin
                group_count[p][g] = popcount8(read_mask[p][8 * g +: 8]);
            end
        end
    end

    // Bases are summed as a tree, three adders deep, to keep the stage short.
    always_comb begin
        for (int p = 0; p < 8; p++) begin
            logic [4:0] pair01;
            logic [4:0] pair23;
            logic [4:0] pair45;
            logic [5:0] quad0123;
            logic [5:0] triple456;
            pair01 = {1'b0, group_count[p][0]} + {1'b0, group_count[p][1]};
            pair23 = {1'b0, group_count[p][2]} + {1'b0, group_count[p][3]};
            pair45 = {1'b0, group_count[p][4]} + {1'b0, group_count[p][5]};
            quad0123 = {1'b0, pair01} + {1'b0, pair23};
            triple456 = {1'b0, pair45} + {2'd0, group_count[p][6]};
            base_d[p][1] = {2'd0, group_count[p][0]};
            base_d[p][2] = {1'b0, pair01};
            base_d[p][3] = {1'b0, pair01} + {2'd0, group_count[p][2]};
            base_d[p][4] = quad0123;
            base_d[p][5] = quad0123 + {2'd0, group_count[p][4]};
            base_d[p][6] = quad0123 + {1'b0, pair45};
            base_d[p][7] = quad0123 + triple456;
        end
    end

    // first beam of each PRB
    logic [7:0]      nonempty;
    logic [7:0][5:0] first_beam;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            logic [6:0]      group_any;
            logic [7:0][2:0] group_low;
            logic [2:0]      low_group;
            nonempty[p] = read_count[p] != 7'd0;
            for (int g = 0; g < 7; g++) begin
                group_any[g] = read_mask[p][8 * g +: 8] != 8'd0;
            end
            for (int g = 0; g < 8; g++) begin
                group_low[g] = lowest8(read_mask[p][8 * g +: 7]);
            end
            low_group = lowest8(group_any);
            first_beam[p] = {low_group, group_low[low_group]};
        end
    end

    // next and second-next active PRB
    logic [7:0]      next_valid_d;
    logic [7:0][2:0] next_prb_d;
    logic [7:0][5:0] next_first_beam_d;
    logic [7:0]      next_multiple_d;
    logic [7:0]      after_valid_d;
    logic [7:0][2:0] after_prb_d;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            next_valid_d[p] = 1'b0;
            next_prb_d[p] = 3'd0;
            for (int q = 7; q > p; q--) begin
                if (nonempty[q]) begin
                    next_valid_d[p] = 1'b1;
                    next_prb_d[p] = q[2:0];
                end
            end
        end
        for (int p = 0; p < 8; p++) begin
            next_first_beam_d[p] = first_beam[next_prb_d[p]];
            next_multiple_d[p] = read_count[next_prb_d[p]] > 7'd1;
            after_valid_d[p] = next_valid_d[p] & next_valid_d[next_prb_d[p]];
            after_prb_d[p] = next_prb_d[next_prb_d[p]];
        end
    end

    // Loaded only in the cycle after the cursor's buffer changed.
    logic clk_prefix;

    fhrx_clock_gate u_gate_prefix (
        .clk         (clk),
        .enable      (load | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_prefix)
    );

    logic [7:0][7:1][5:0] group_base_q;

    always_ff @(posedge clk_prefix) begin
        group_base_q <= base_d;
        next_valid <= next_valid_d;
        next_prb <= next_prb_d;
        next_first_beam <= next_first_beam_d;
        next_multiple <= next_multiple_d;
        after_valid <= after_valid_d;
        after_prb <= after_prb_d;
    end

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            group_base[p][0] = 6'd0;
            for (int g = 1; g < 8; g++) begin
                group_base[p][g] = group_base_q[p][g];
            end
        end
    end

endmodule
