// Ownership of the two grid halves and the tile handshakes. A section binds
// to a free half, the one bound less recently when both are free. The half
// becomes ready once its section ended well-formed and all of its records were
// written, and halves are presented in binding order. After the release a half
// stays held for three cycles, until the last accepted read has returned.
module fhrx_tile_ctrl (
    input  logic              clk,
    input  logic              rst,
    input  logic              rst_n_pin,

    input  logic              bind_req,
    input  logic [25:0]       bind_tag,
    output logic              free_valid,
    output logic              free_half,

    input  logic              sec_end_valid,
    input  logic              sec_end_ok,
    input  logic              sec_end_half,
    input  logic [9:0]        sec_end_records,

    input  logic [1:0][1:0]   accept_count,
    input  logic [1:0][1:0]   write_enable,

    output logic              det_tile_ready,
    output logic [25:0]       det_tile_tag,
    input  logic              det_tile_release,
    output logic              det_req_ready,
    output logic              presented_half,

    output logic [3:0]        half_state,
    output logic [1:0]        section_event
);

    typedef enum logic [1:0] {
        FREE    = 2'd0,
        FILLING = 2'd1,
        READY   = 2'd2,
        HELD    = 2'd3
    } half_state_t;

    half_state_t [1:0]        state;
    half_state_t [1:0]        state_next;
    logic        [1:0]        ended;
    logic        [1:0]        ended_ok;
    logic        [1:0][9:0]   expected;
    logic        [1:0][9:0]   written;
    logic        [1:0][9:0]   written_next;
    logic        [1:0][1:0]   commit_count;
    // records taken but not yet written, at most REPLAY_DEPTH + 2
    logic        [1:0][2:0]   in_flight;
    logic        [1:0][1:0]   drain;
    logic        [1:0][25:0]  tag;
    logic                     last_bound;
    logic                     last_bound_next;
    logic                     bind_take;
    logic                     release_tile;
    logic                     candidate;
    logic                     present;
    logic        [1:0]        became_ready;
    logic        [1:0]        abort_done;
    logic        [1:0]        free_next;
    logic                     tile_ready_next;

    assign bind_take = bind_req & free_valid;
    assign release_tile = det_tile_ready & det_tile_release;

    // The older of the halves that are neither free nor already presented is
    // next in line, and it is presented only once it is ready. A half is bound
    // only when free, so the half bound last is the younger one.
    assign candidate = (state[~last_bound] == FREE || state[~last_bound] == HELD) ? last_bound : ~last_bound;
    assign present = ~det_tile_ready & (state[candidate] == READY);

    // A record counts as written while it is on the write bus, so a half
    // turns ready on the edge at which its last record reaches the SRAM.
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            commit_count[h] = 2'(write_enable[0][h]) + 2'(write_enable[1][h]);
            written_next[h] = written[h] + 10'(commit_count[h]);
        end
    end

    // A malformed section's half is free once none of its records is left.
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            abort_done[h] = ended[h] & ~ended_ok[h] & (in_flight[h] == 3'd0) & (accept_count[h] == 2'd0);
        end
    end

    // half states
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            state_next[h] = state[h];
            became_ready[h] = 1'b0;
            case (state[h])
                FREE: begin
                    if (bind_take && free_half == 1'(h)) begin
                        state_next[h] = FILLING;
                    end
                end
                FILLING: begin
                    if (ended[h] && ended_ok[h] && written_next[h] == expected[h]) begin
                        state_next[h] = READY;
                        became_ready[h] = 1'b1;
                    end else if (abort_done[h]) begin
                        state_next[h] = FREE;
                    end
                end
                READY: begin
                    if (present && candidate == 1'(h)) begin
                        state_next[h] = HELD;
                    end
                end
                HELD: begin
                    if (drain[h] == 2'd1) begin
                        state_next[h] = FREE;
                    end
                end
                default: begin
                    state_next[h] = state[h];
                end
            endcase
            if (rst) begin
                state_next[h] = FREE;
            end
        end
    end

    always_ff @(posedge clk) begin
        state <= state_next;
    end

    assign half_state = {state[1], state[0]};

    // bind order
    assign last_bound_next = rst ? 1'b1 : (bind_take ? free_half : last_bound);

    always_ff @(posedge clk) begin
        last_bound <= last_bound_next;
    end

    // The free offer leaves out the ready compare of a filling half, since
    // that compare only decides between filling and ready.
    for (genvar h = 0; h < 2; h++) begin : g_free
        assign free_next[h] = rst
            | ((state[h] == FREE) & ~(bind_take & (free_half == 1'(h))))
            | ((state[h] == FILLING) & abort_done[h])
            | ((state[h] == HELD) & (drain[h] == 2'd1));
    end

    always_ff @(posedge clk) begin
        free_valid <= |free_next;
        free_half <= free_next[~last_bound_next] ? ~last_bound_next : last_bound_next;
    end

    // section bookkeeping, cleared at bind
    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            if (bind_take && free_half == 1'(h)) begin
                ended[h] <= 1'b0;
                written[h] <= '0;
                in_flight[h] <= '0;
                tag[h] <= bind_tag;
            end else begin
                written[h] <= written_next[h];
                in_flight[h] <= in_flight[h] + 3'(accept_count[h]) - 3'(commit_count[h]);
                if (sec_end_valid && sec_end_half == 1'(h)) begin
                    ended[h] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            if (sec_end_valid && sec_end_half == 1'(h)) begin
                ended_ok[h] <= sec_end_ok;
                expected[h] <= sec_end_records;
            end
        end
    end

    // read drain after the release
    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++) begin
            if (rst) begin
                drain[h] <= 2'd0;
            end else if (release_tile && presented_half == 1'(h)) begin
                drain[h] <= 2'd3;
            end else if (drain[h] != 2'd0) begin
                drain[h] <= drain[h] - 2'd1;
            end
        end
    end

    // tile handshake
    always_ff @(posedge clk) begin
        if (present) begin
            presented_half <= candidate;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            det_tile_tag <= '0;
        end else if (present) begin
            det_tile_tag <= tag[candidate];
        end
    end

    // Both ready flops are cleared from the reset port, so they fall one edge
    // before the logic behind them is reset. The registered reset holds them
    // low as well, or a one-cycle reset pulse would present a half on the edge
    // at which it is cleared.
    assign tile_ready_next = rst_n_pin & ~rst & (det_tile_ready ? ~det_tile_release : present);

    always_ff @(posedge clk) begin
        det_tile_ready <= tile_ready_next;
        det_req_ready <= tile_ready_next;
    end

    always_ff @(posedge clk) begin
        section_event <= rst ? 2'b00 : became_ready;
    end

    // records go only to a filling half, and binds only to a free one
    always_ff @(posedge clk) begin
        if (!rst) begin
            for (int h = 0; h < 2; h++) begin
                assert (commit_count[h] == 2'd0 || state[h] == FILLING);
                assert (accept_count[h] == 2'd0 || state[h] == FILLING);
                assert (!(bind_take && free_half == 1'(h)) || state[h] == FREE);
                assert (!(state[h] == FILLING && 4'(in_flight[h]) + 4'(accept_count[h]) < 4'(commit_count[h])));
            end
            assert (!(det_tile_ready && state[presented_half] != HELD));
        end
    end

endmodule
