// Event counters of the core domain. A clear comes from a register of the
// configuration domain and is high for two core cycles, so it is registered
// here and acts on its first core cycle only.
module fhrx_counters (
    input  logic         clk,
    input  logic         rst,

    input  logic [1:0]   sat_event,
    input  logic         stall_event,
    input  logic         malformed_event,
    input  logic [1:0]   section_event,
    input  logic         discard_event,
    input  logic [4:0]   clear_request,

    output logic [31:0]  sat_count,
    output logic [31:0]  stall_count,
    output logic [31:0]  malformed_count,
    output logic [31:0]  section_count,
    output logic [31:0]  discard_count
);

    logic [1:0]  sat_seen;
    logic        stall_seen;
    logic        malformed_seen;
    logic [1:0]  section_seen;
    logic        discard_seen;
    logic [4:0]  clear_sample;
    logic [4:0]  clear_hold;
    logic [4:0]  clear;

    logic [4:0]  near_full;

    // Saturation uses a flag registered from the previous count, to keep the
    // clamp off the 32-bit add. When that count was 0xFFFFFFF0 or more, only
    // the low four bits can still move. When it was less, two cycles of at
    // most two events each cannot reach the top.
    function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [1:0] increment, input logic top);
        logic [4:0] low;
        low = {1'b0, count[3:0]} + 5'(increment);
        if (top) begin
            return {28'hFFF_FFFF, low[4] ? 4'hF : low[3:0]};
        end
        return count + 32'(increment);
    endfunction

    // event registers
    always_ff @(posedge clk) begin
        if (rst) begin
            sat_seen <= 2'b00;
            stall_seen <= 1'b0;
            malformed_seen <= 1'b0;
            section_seen <= 2'b00;
            discard_seen <= 1'b0;
        end else begin
            sat_seen <= sat_event;
            stall_seen <= stall_event;
            malformed_seen <= malformed_event;
            section_seen <= section_event;
            discard_seen <= discard_event;
        end
    end

    // clear edge
    always_ff @(posedge clk) begin
        if (rst) begin
            clear_sample <= 5'b00000;
            clear_hold <= 5'b00000;
        end else begin
            clear_sample <= clear_request;
            clear_hold <= clear_sample;
        end
    end

    assign clear = clear_sample & ~clear_hold;

    // previous count at 0xFFFFFFF0 or more
    always_ff @(posedge clk) begin
        near_full[0] <= ~(rst | clear[0]) & (&sat_count[31:4]);
        near_full[1] <= ~(rst | clear[1]) & (&stall_count[31:4]);
        near_full[2] <= ~(rst | clear[2]) & (&malformed_count[31:4]);
        near_full[3] <= ~(rst | clear[3]) & (&section_count[31:4]);
        near_full[4] <= ~(rst | clear[4]) & (&discard_count[31:4]);
    end

    // counters, saturating
    always_ff @(posedge clk) begin
        if (rst || clear[0]) begin
            sat_count <= '0;
        end else begin
            sat_count <= saturating_add(sat_count, 2'(sat_seen[0]) + 2'(sat_seen[1]), near_full[0]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst || clear[1]) begin
            stall_count <= '0;
        end else begin
            stall_count <= saturating_add(stall_count, {1'b0, stall_seen}, near_full[1]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst || clear[2]) begin
            malformed_count <= '0;
        end else begin
            malformed_count <= saturating_add(malformed_count, {1'b0, malformed_seen}, near_full[2]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst || clear[3]) begin
            section_count <= '0;
        end else begin
            section_count <= saturating_add(section_count, 2'(section_seen[0]) + 2'(section_seen[1]), near_full[3]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst || clear[4]) begin
            discard_count <= '0;
        end else begin
            discard_count <= saturating_add(discard_count, {1'b0, discard_seen}, near_full[4]);
        end
    end

endmodule
