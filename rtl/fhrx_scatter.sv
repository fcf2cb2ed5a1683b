// Scatter of expanded records onto the two bank-group write buses. Each group
// takes one record per cycle, oldest candidate first: replay entries by age,
// then new slot 0, then new slot 1. New records that lose their group enter
// the replay buffer, and when they would not fit the front end is held.
module fhrx_scatter #(
    parameter int REPLAY_DEPTH = 5
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    input  logic [1:0]            rec_valid,
    output logic                  rec_ready,
    input  logic [1:0][383:0]     rec_data,
    input  logic [1:0][5:0]       rec_beam,
    input  logic [1:0][2:0]       rec_prb,
    input  logic [1:0]            rec_half,

    output logic [1:0][383:0]     write_data,
    output logic [1:0][7:0]       write_addr,
    output logic [1:0][1:0]       write_enable,

    output logic [1:0][1:0]       accept_count,
    output logic                  stall_event
);

    logic [1:0]                       new_group;
    logic [1:0][7:0]                  new_addr;
    logic [1:0]                       win;
    logic [1:0]                       accept;
    logic [1:0]                       push;

    logic [REPLAY_DEPTH-1:0]          entry_half;
    logic [REPLAY_DEPTH-1:0][7:0]     entry_addr;
    logic [REPLAY_DEPTH-1:0][383:0]   entry_data;
    logic [1:0][REPLAY_DEPTH-1:0]     head;
    logic [1:0]                       group_busy;
    logic                             full;

    logic [1:0]                       bus_valid;
    logic [1:0]                       bus_half;
    logic [1:0][7:0]                  bus_addr;
    logic [1:0][383:0]                bus_data;

    // bank group and address of the new records
    for (genvar s = 0; s < 2; s++) begin : g_slot
        assign new_group[s] = rec_beam[s][0] ^ rec_prb[s][0];
        assign new_addr[s] = {rec_prb[s], rec_beam[s][5:1]};
    end

    // A group with a replay entry always writes that entry, so a new record
    // wins only a group with no entry, and slot 1 also loses to slot 0.
    assign win[0] = rec_valid[0] & ~group_busy[new_group[0]];
    assign win[1] = rec_valid[1] & ~group_busy[new_group[1]] & (new_group[1] != new_group[0]);

    // Two losers always fit unless the buffer is full and holds one group
    // only, because each busy group frees its head this cycle. Both new
    // records then lose to that group.
    assign stall_event = rec_valid[1] & full & ~(group_busy[0] & group_busy[1]) & group_busy[new_group[0]] & (new_group[1] == new_group[0]);
    assign rec_ready = ~stall_event;

    assign accept = rec_valid & {2{rec_ready}};
    assign push = accept & ~win;

    fhrx_replay #(
        .DEPTH (REPLAY_DEPTH)
    ) u_replay (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .push       (push),
        .push_data  (rec_data),
        .push_addr  (new_addr),
        .push_group (new_group),
        .push_half  (rec_half),
        .entry_half (entry_half),
        .entry_addr (entry_addr),
        .entry_data (entry_data),
        .head       (head),
        .group_busy (group_busy),
        .full       (full)
    );

    // one-hot select of each group's write
    always_comb begin
        for (int g = 0; g < 2; g++) begin
            bus_valid[g] = group_busy[g];
            bus_half[g] = 1'b0;
            bus_addr[g] = '0;
            bus_data[g] = '0;
            for (int i = 0; i < REPLAY_DEPTH; i++) begin
                bus_half[g] = bus_half[g] | (head[g][i] & entry_half[i]);
                bus_addr[g] = bus_addr[g] | ({8{head[g][i]}} & entry_addr[i]);
                bus_data[g] = bus_data[g] | ({384{head[g][i]}} & entry_data[i]);
            end
            for (int s = 0; s < 2; s++) begin
                if (win[s] && new_group[s] == 1'(g)) begin
                    bus_valid[g] = 1'b1;
                end
                bus_half[g] = bus_half[g] | (win[s] & (new_group[s] == 1'(g)) & rec_half[s]);
                bus_addr[g] = bus_addr[g] | ({8{win[s] & (new_group[s] == 1'(g))}} & new_addr[s]);
                bus_data[g] = bus_data[g] | ({384{win[s] & (new_group[s] == 1'(g))}} & rec_data[s]);
            end
        end
    end

    // write bus registers, one per group
    always_ff @(posedge clk) begin
        for (int g = 0; g < 2; g++) begin
            write_data[g] <= bus_data[g];
            write_addr[g] <= bus_addr[g];
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < 2; g++) begin
            if (rst) begin
                write_enable[g] <= 2'b00;
            end else begin
                write_enable[g] <= {bus_valid[g] & bus_half[g], bus_valid[g] & ~bus_half[g]};
            end
        end
    end

    // records taken for each half
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            accept_count[h] = 2'(accept[0] & (rec_half[0] == 1'(h))) + 2'(accept[1] & (rec_half[1] == 1'(h)));
        end
    end

    // slot 1 is only valid together with slot 0
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(rec_valid[1] && !rec_valid[0]));
        end
    end

endmodule
