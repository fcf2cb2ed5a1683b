// Join queue between the cursor and the expand stage
//
// Four entries of (beam, PRB, half) in cursor order. The head shows the stored
// entries followed by the cursor's output register, so an entry can leave in
// the cycle it is written. The cursor's pair is taken whenever two entries are
// free at the start of the cycle, whatever leaves in it.
module fhrx_join_queue (
    input  logic            clk,
    input  logic            rst,
    input  logic            clear,
    input  logic [1:0]      in_valid,
    input  logic [1:0][5:0] in_beam,
    input  logic [1:0][2:0] in_prb,
    input  logic            in_half,
    output logic            in_ready,
    output logic [1:0]      head_valid,
    output logic [1:0][5:0] head_beam,
    output logic [1:0][2:0] head_prb,
    output logic [1:0]      head_half,
    input  logic [1:0]      pop
);

    logic [3:0][9:0] entry;
    logic [1:0]      read_pointer;
    logic [2:0]      fill;

    assign in_ready = fill <= 3'd2;

    // head, stored entries first
    logic [1:0]      taken;
    logic [1:0][9:0] in_entry;
    logic [1:0][9:0] head_entry;
    logic [1:0]      read_next;

    assign taken = in_ready ? in_valid : 2'b00;
    assign in_entry[0] = {in_half, in_prb[0], in_beam[0]};
    assign in_entry[1] = {in_half, in_prb[1], in_beam[1]};
    assign read_next = read_pointer + 2'd1;

    always_comb begin
        case (fill)
            3'd0: begin
                head_valid = taken;
                head_entry[0] = in_entry[0];
                head_entry[1] = in_entry[1];
            end
            3'd1: begin
                head_valid = {taken[0], 1'b1};
                head_entry[0] = entry[read_pointer];
                head_entry[1] = in_entry[0];
            end
            default: begin
                head_valid = 2'b11;
                head_entry[0] = entry[read_pointer];
                head_entry[1] = entry[read_next];
            end
        endcase
    end

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            head_beam[s] = head_entry[s][5:0];
            head_prb[s] = head_entry[s][8:6];
            head_half[s] = head_entry[s][9];
        end
    end

    // pointers
    logic [1:0] pop_count;
    logic [1:0] push_count;
    logic [1:0] write_pointer;

    assign pop_count = {1'b0, pop[0]} + {1'b0, pop[1]};
    assign push_count = {1'b0, taken[0]} + {1'b0, taken[1]};
    assign write_pointer = read_pointer + fill[1:0];

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            read_pointer <= 2'd0;
            fill <= 3'd0;
        end else begin
            read_pointer <= read_pointer + pop_count;
            fill <= fill + {1'b0, push_count} - {1'b0, pop_count};
        end
    end

    // An entry that leaves in the cycle it arrives is written anyway, to a
    // place beyond the new fill level, which keeps the write address simple.
    always_ff @(posedge clk) begin
        if (taken[0]) begin
            entry[write_pointer] <= in_entry[0];
        end
        if (taken[1]) begin
            entry[write_pointer + 2'd1] <= in_entry[1];
        end
    end

    no_underflow: assert property (@(posedge clk) disable iff (rst) (pop & ~head_valid) == 2'b00);
    pop_order: assert property (@(posedge clk) disable iff (rst) pop[1] |-> pop[0]);
    no_overflow: assert property (@(posedge clk) disable iff (rst) fill <= 3'd4);

endmodule
