// Double-buffered section masks
//
// The framer writes a section's two mask beats, with the popcount of every PRB
// mask, into the free buffer while the cursor reads the other. Buffers are
// used in turn. The cursor frees its buffer with the section's last beam, and
// the framer's flush frees the buffer of an aborted section.
module fhrx_mask_table (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,
    input  logic                 write_valid,
    input  logic                 write_beat,
    input  logic                 write_half,
    input  logic [255:0]         write_data,
    output logic                 write_ready,
    output logic                 write_buffer,
    output logic [1:0]           buffer_free,
    output logic [1:0][7:0][6:0] buffer_count,
    input  logic                 release_buffer,
    input  logic                 flush,
    output logic                 read_full,
    output logic                 read_changed,
    output logic [7:0][63:0]     read_mask,
    output logic [7:0][6:0]      read_count,
    output logic                 read_half
);

    localparam logic [1:0] FREE = 2'd0;
    localparam logic [1:0] FILLING = 2'd1;
    localparam logic [1:0] FULL = 2'd2;

    function automatic logic [6:0] popcount64(input logic [63:0] bits);
        logic [7:0][3:0] byte_count;
        logic [4:0]      sum01;
        logic [4:0]      sum23;
        logic [4:0]      sum45;
        logic [4:0]      sum67;
        for (int i = 0; i < 8; i++) begin
            logic [1:0] pair0;
            logic [1:0] pair1;
            logic [1:0] pair2;
            logic [1:0] pair3;
            pair0 = {1'b0, bits[8 * i]} + {1'b0, bits[8 * i + 1]};
            pair1 = {1'b0, bits[8 * i + 2]} + {1'b0, bits[8 * i + 3]};
            pair2 = {1'b0, bits[8 * i + 4]} + {1'b0, bits[8 * i + 5]};
            pair3 = {1'b0, bits[8 * i + 6]} + {1'b0, bits[8 * i + 7]};
            byte_count[i] = ({2'd0, pair0} + {2'd0, pair1}) + ({2'd0, pair2} + {2'd0, pair3});
        end
        sum01 = {1'b0, byte_count[0]} + {1'b0, byte_count[1]};
        sum23 = {1'b0, byte_count[2]} + {1'b0, byte_count[3]};
        sum45 = {1'b0, byte_count[4]} + {1'b0, byte_count[5]};
        sum67 = {1'b0, byte_count[6]} + {1'b0, byte_count[7]};
        return ({2'd0, sum01} + {2'd0, sum23}) + ({2'd0, sum45} + {2'd0, sum67});
    endfunction

    logic [1:0] state0;
    logic [1:0] state1;
    logic       write_select;
    logic       read_select;

    // write side
    logic [3:0][6:0] write_count;
    logic            write0_low;
    logic            write0_high;
    logic            write1_low;
    logic            write1_high;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            write_count[p] = popcount64(write_data[64 * p +: 64]);
        end
    end

    // Beat 0 goes to the write buffer and moves the write select, so beat 1
    // goes to the other one.
    assign write0_low = write_valid & ~write_beat & ~write_select;
    assign write1_low = write_valid & ~write_beat & write_select;
    assign write0_high = write_valid & write_beat & write_select;
    assign write1_high = write_valid & write_beat & ~write_select;
    assign write_ready = (write_select ? state1 : state0) == FREE;
    assign write_buffer = write_select;
    assign buffer_free[0] = state0 == FREE;
    assign buffer_free[1] = state1 == FREE;

    // read side
    logic [1:0] read_state;
    logic       release_now;

    assign read_state = read_select ? state1 : state0;
    assign read_full = read_state == FULL;
    assign release_now = (release_buffer | flush) & (read_state != FREE);

    always_ff @(posedge clk) begin
        if (rst) begin
            state0 <= FREE;
            state1 <= FREE;
            write_select <= 1'b0;
            read_select <= 1'b0;
            read_changed <= 1'b1;
        end else begin
            if (release_now && !read_select) begin
                state0 <= FREE;
            end else if (write0_low) begin
                state0 <= FILLING;
            end else if (write0_high) begin
                state0 <= FULL;
            end
            if (release_now && read_select) begin
                state1 <= FREE;
            end else if (write1_low) begin
                state1 <= FILLING;
            end else if (write1_high) begin
                state1 <= FULL;
            end
            if (write_valid && !write_beat) begin
                write_select <= ~write_select;
            end
            if (release_now) begin
                read_select <= ~read_select;
            end
            read_changed <= release_now | (read_select ? (write1_low | write1_high) : (write0_low | write0_high));
        end
    end

    // mask buffers, one gate per beat
    logic [255:0]    mask0_low;
    logic [255:0]    mask0_high;
    logic [255:0]    mask1_low;
    logic [255:0]    mask1_high;
    logic [3:0][6:0] count0_low;
    logic [3:0][6:0] count0_high;
    logic [3:0][6:0] count1_low;
    logic [3:0][6:0] count1_high;
    logic            half0;
    logic            half1;
    logic            clk_mask0_low;
    logic            clk_mask0_high;
    logic            clk_mask1_low;
    logic            clk_mask1_high;

    fhrx_clock_gate u_gate_mask0_low (
        .clk         (clk),
        .enable      (write0_low | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_mask0_low)
    );

    fhrx_clock_gate u_gate_mask0_high (
        .clk         (clk),
        .enable      (write0_high | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_mask0_high)
    );

    fhrx_clock_gate u_gate_mask1_low (
        .clk         (clk),
        .enable      (write1_low | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_mask1_low)
    );

    fhrx_clock_gate u_gate_mask1_high (
        .clk         (clk),
        .enable      (write1_high | rst),
        .test_enable (scan_en),
        .gated_clk   (clk_mask1_high)
    );

    always_ff @(posedge clk_mask0_low) begin
        mask0_low <= write_data;
        count0_low <= write_count;
        half0 <= write_half;
    end

    always_ff @(posedge clk_mask0_high) begin
        mask0_high <= write_data;
        count0_high <= write_count;
    end

    always_ff @(posedge clk_mask1_low) begin
        mask1_low <= write_data;
        count1_low <= write_count;
        half1 <= write_half;
    end

    always_ff @(posedge clk_mask1_high) begin
        mask1_high <= write_data;
        count1_high <= write_count;
    end

    assign buffer_count[0] = {count0_high, count0_low};
    assign buffer_count[1] = {count1_high, count1_low};
    assign read_mask = read_select ? {mask1_high, mask1_low} : {mask0_high, mask0_low};
    assign read_count = read_select ? buffer_count[1] : buffer_count[0];
    assign read_half = read_select ? half1 : half0;

endmodule
