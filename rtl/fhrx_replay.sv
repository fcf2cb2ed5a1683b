// Replay buffer of the scatter: records that lost their bank group wait here
// until their group is free. Entries are fixed slots with an age matrix, so an
// entry's payload is written once, when a record enters, and the slot's clock
// is gated otherwise. Each group's head is its oldest valid entry, and every
// head leaves on each cycle because replay entries outrank new records.
module fhrx_replay #(
    parameter int DEPTH = 4
) (
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        scan_en,

    input  logic [1:0]                  push,
    input  logic [1:0][383:0]           push_data,
    input  logic [1:0][7:0]             push_addr,
    input  logic [1:0]                  push_group,
    input  logic [1:0]                  push_half,

    output logic [DEPTH-1:0]            entry_half,
    output logic [DEPTH-1:0][7:0]       entry_addr,
    output logic [DEPTH-1:0][383:0]     entry_data,
    output logic [1:0][DEPTH-1:0]       head,
    output logic [1:0]                  group_busy,
    output logic                        full
);

    // older[i][j] is set when entry i entered before entry j
    logic [DEPTH-1:0][DEPTH-1:0] older;

    logic [DEPTH-1:0] entry_valid;
    logic [DEPTH-1:0] entry_group;

    logic [DEPTH-1:0] depart;
    logic [DEPTH-1:0] free;
    logic [DEPTH-1:0] first_free;
    logic [DEPTH-1:0] rest_free;
    logic [DEPTH-1:0] second_free;
    logic [DEPTH-1:0] load_first;
    logic [DEPTH-1:0] load_second;
    logic [DEPTH-1:0] load;
    logic [DEPTH-1:0] take_first;
    logic [DEPTH-1:0] entry_clk;

    // group occupancy
    assign group_busy[0] = |(entry_valid & ~entry_group);
    assign group_busy[1] = |(entry_valid & entry_group);

    assign full = &entry_valid;

    // oldest entry of each group
    always_comb begin
        for (int g = 0; g < 2; g++) begin
            for (int i = 0; i < DEPTH; i++) begin
                head[g][i] = entry_valid[i] & (entry_group[i] == 1'(g));
                for (int j = 0; j < DEPTH; j++) begin
                    if (j != i) begin
                        head[g][i] = head[g][i] & ~(entry_valid[j] & (entry_group[j] == 1'(g)) & older[j][i]);
                    end
                end
            end
        end
    end

    assign depart = head[0] | head[1];

    // slot allocation
    assign free = ~entry_valid | depart;
    assign first_free = free & ~(free - 1'b1);
    assign rest_free = free & ~first_free;
    assign second_free = rest_free & ~(rest_free - 1'b1);

    assign load_first = push[0] ? first_free : '0;
    assign load_second = push[1] ? (push[0] ? second_free : first_free) : '0;
    assign load = load_first | load_second;

    // A loading slot takes slot 0's record exactly when it is the first free
    // slot and slot 0 lost its group, so the payload select leaves out the
    // push and stall terms and reaches its 400 loads sooner.
    assign take_first = first_free & {DEPTH{group_busy[push_group[0]]}};

    // valid bits
    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= load | (entry_valid & ~depart);
        end
    end

    // age matrix
    for (genvar i = 0; i < DEPTH; i++) begin : g_age_row
        for (genvar j = 0; j < DEPTH; j++) begin : g_age_col
            if (i == j) begin : g_diagonal
                assign older[i][j] = 1'b0;
            end else begin : g_pair
                always_ff @(posedge clk) begin
                    if (load[i] && load[j]) begin
                        older[i][j] <= load_first[i];
                    end else if (load[j]) begin
                        older[i][j] <= 1'b1;
                    end else if (load[i]) begin
                        older[i][j] <= 1'b0;
                    end
                end
            end
        end
    end

    // entry payload, one gated group per slot
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        fhrx_clock_gate u_gate (
            .clk         (clk),
            .enable      (load[i] | rst),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        logic [383:0] data;
        logic [7:0]   addr;
        logic         group;
        logic         half;

        always_ff @(posedge entry_clk[i]) begin
            if (take_first[i]) begin
                data <= push_data[0];
                addr <= push_addr[0];
                group <= push_group[0];
                half <= push_half[0];
            end else begin
                data <= push_data[1];
                addr <= push_addr[1];
                group <= push_group[1];
                half <= push_half[1];
            end
        end

        assign entry_data[i] = data;
        assign entry_addr[i] = addr;
        assign entry_group[i] = group;
        assign entry_half[i] = half;
    end

    // a record that lost its group always finds a slot
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(push[0] && first_free == '0));
            assert (!(push[0] && push[1] && second_free == '0));
        end
    end

endmodule
