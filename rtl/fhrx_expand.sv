// Block-exponent expansion and join
//
// Each record's 24 mantissas are shifted left by its exponent and clamped to
// 16 bits, and the record takes its beam, PRB and half from the head of the
// join queue. The rotator's pair moves into the output register only when the
// join queue holds an entry for each of its records and the back end can take
// the pair already there.
module fhrx_expand (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,
    input  logic [1:0]            in_valid,
    input  logic [1:0][223:0]     in_record,
    output logic                  in_take,
    input  logic [1:0]            join_valid,
    input  logic [1:0][5:0]       join_beam,
    input  logic [1:0][2:0]       join_prb,
    input  logic [1:0]            join_half,
    output logic [1:0]            join_pop,
    output logic [1:0]            rec_valid,
    input  logic                  rec_ready,
    output logic [1:0][383:0]     rec_data,
    output logic [1:0][5:0]       rec_beam,
    output logic [1:0][2:0]       rec_prb,
    output logic [1:0]            rec_half,
    output logic [1:0]            sat_event
);

    // A value fits in 16 bits when bits 23 to 15 of the shifted mantissa agree.
    function automatic logic [16:0] scale(input logic [8:0] mantissa, input logic [3:0] exponent);
        logic signed [23:0] shifted;
        logic               overflow;
        logic [15:0]        value;
        shifted = {{15{mantissa[8]}}, mantissa} <<< exponent;
        overflow = (shifted[23:15] != {9{shifted[15]}});
        if (!overflow) begin
            value = shifted[15:0];
        end else if (mantissa[8]) begin
            value = 16'h8000;
        end else begin
            value = 16'h7fff;
        end
        return {overflow, value};
    endfunction

    logic [1:0][383:0] expanded;
    logic [1:0]        saturated;

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            logic [3:0]  exponent;
            logic [16:0] in_phase;
            logic [16:0] quadrature;
            exponent = in_record[s][3:0];
            saturated[s] = 1'b0;
            for (int re = 0; re < 12; re++) begin
                in_phase = scale(in_record[s][18 * re + 4 +: 9], exponent);
                quadrature = scale(in_record[s][18 * re + 13 +: 9], exponent);
                expanded[s][32 * re +: 16] = in_phase[15:0];
                expanded[s][32 * re + 16 +: 16] = quadrature[15:0];
                saturated[s] = saturated[s] | in_phase[16] | quadrature[16];
            end
        end
    end

    // join and hand-off
    logic output_free;
    logic joined;

    assign output_free = ~rec_valid[0] | rec_ready;
    assign joined = join_valid[0] & (join_valid[1] | ~in_valid[1]);
    assign in_take = in_valid[0] & joined & output_free;
    assign join_pop = in_take ? in_valid : 2'b00;

    always_ff @(posedge clk) begin
        if (rst) begin
            rec_valid <= 2'b00;
            sat_event <= 2'b00;
        end else begin
            if (output_free) begin
                rec_valid <= join_pop;
            end
            sat_event <= join_pop & saturated;
        end
    end

    // output register, one gate per slot
    logic clk_slot0;
    logic clk_slot1;

    fhrx_clock_gate u_gate_slot0 (
        .clk         (clk),
        .enable      (join_pop[0] | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_slot0)
    );

    fhrx_clock_gate u_gate_slot1 (
        .clk         (clk),
        .enable      (join_pop[1] | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_slot1)
    );

    logic [383:0] data0;
    logic [383:0] data1;
    logic [5:0]   beam0;
    logic [5:0]   beam1;
    logic [2:0]   prb0;
    logic [2:0]   prb1;
    logic         half0;
    logic         half1;

    always_ff @(posedge clk_slot0) begin
        data0 <= expanded[0];
        beam0 <= join_beam[0];
        prb0 <= join_prb[0];
        half0 <= join_half[0];
    end

    always_ff @(posedge clk_slot1) begin
        data1 <= expanded[1];
        beam1 <= join_beam[1];
        prb1 <= join_prb[1];
        half1 <= join_half[1];
    end

    assign rec_data = {data1, data0};
    assign rec_beam = {beam1, beam0};
    assign rec_prb = {prb1, prb0};
    assign rec_half = {half1, half0};

    slot_order: assert property (@(posedge clk) disable iff (rst) rec_valid[1] |-> rec_valid[0]);
    held_while_stalled: assert property (@(posedge clk) disable iff (rst) (rec_valid[0] & ~rec_ready) |-> ~in_take);

endmodule
