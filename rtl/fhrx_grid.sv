// Tile storage: two halves of six banks, the active bitmaps of both halves,
// and the half select of each group's read data. Bank w of group g in half h
// holds word w of every record of that group, at address {PRB, beam[5:1]}.
// The write bus and the read address of a group serve both halves.
module fhrx_grid (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    input  logic                  mask_wr_valid,
    input  logic                  mask_wr_beat,
    input  logic                  mask_wr_half,
    input  logic [255:0]          mask_wr_data,

    input  logic [1:0][383:0]     write_data,
    input  logic [1:0][7:0]       write_addr,
    input  logic [1:0][1:0]       write_enable,

    input  logic [1:0][7:0]       read_addr,
    input  logic [1:0]            read_enable,
    input  logic [1:0]            read_half,
    output logic [1:0][383:0]     read_data,

    input  logic                  lookup_half,
    input  logic [2:0]            lookup_prb,
    input  logic [5:0]            lookup_beam,
    output logic                  lookup_active
);

    logic [1:0][1:0]              bitmap_clk;
    logic [1:0][511:0]            active;
    logic [1:0][1:0][7:0]         bank_addr;
    logic [1:0][1:0]              bank_enable;
    logic [1:0][1:0][2:0][127:0]  bank_read;
    logic [1:0]                   read_half_late;

    // active bitmaps, one gated group per half and mask beat
    for (genvar h = 0; h < 2; h++) begin : g_bitmap_half
        logic [1:0][255:0] bitmap;

        for (genvar b = 0; b < 2; b++) begin : g_bitmap_beat
            fhrx_clock_gate u_gate (
                .clk         (clk),
                .enable      ((mask_wr_valid & (mask_wr_half == 1'(h)) & (mask_wr_beat == 1'(b))) | rst),
                .test_enable (scan_en),
                .gated_clk   (bitmap_clk[h][b])
            );

            logic [255:0] bits;

            always_ff @(posedge bitmap_clk[h][b]) begin
                bits <= mask_wr_data;
            end

            assign bitmap[b] = bits;
        end

        assign active[h] = {bitmap[1], bitmap[0]};
    end

    assign lookup_active = active[lookup_half][{lookup_prb, lookup_beam}];

    // bank address and enable
    for (genvar h = 0; h < 2; h++) begin : g_port_half
        for (genvar g = 0; g < 2; g++) begin : g_port_group
            assign bank_addr[h][g] = write_enable[g][h] ? write_addr[g] : read_addr[g];
            assign bank_enable[h][g] = write_enable[g][h] | (read_enable[g] & (read_half[g] == 1'(h)));
        end
    end

    // banks
    fhrx_sram u_bank_h0_g0_w0 (
        .rd_out  (bank_read[0][0][0]),
        .addr_in (bank_addr[0][0]),
        .we_in   (write_enable[0][0]),
        .wd_in   (write_data[0][127:0]),
        .clk     (clk),
        .ce_in   (bank_enable[0][0])
    );

    fhrx_sram u_bank_h0_g0_w1 (
        .rd_out  (bank_read[0][0][1]),
        .addr_in (bank_addr[0][0]),
        .we_in   (write_enable[0][0]),
        .wd_in   (write_data[0][255:128]),
        .clk     (clk),
        .ce_in   (bank_enable[0][0])
    );

    fhrx_sram u_bank_h0_g0_w2 (
        .rd_out  (bank_read[0][0][2]),
        .addr_in (bank_addr[0][0]),
        .we_in   (write_enable[0][0]),
        .wd_in   (write_data[0][383:256]),
        .clk     (clk),
        .ce_in   (bank_enable[0][0])
    );

    fhrx_sram u_bank_h0_g1_w0 (
        .rd_out  (bank_read[0][1][0]),
        .addr_in (bank_addr[0][1]),
        .we_in   (write_enable[1][0]),
        .wd_in   (write_data[1][127:0]),
        .clk     (clk),
        .ce_in   (bank_enable[0][1])
    );

    fhrx_sram u_bank_h0_g1_w1 (
        .rd_out  (bank_read[0][1][1]),
        .addr_in (bank_addr[0][1]),
        .we_in   (write_enable[1][0]),
        .wd_in   (write_data[1][255:128]),
        .clk     (clk),
        .ce_in   (bank_enable[0][1])
    );

    fhrx_sram u_bank_h0_g1_w2 (
        .rd_out  (bank_read[0][1][2]),
        .addr_in (bank_addr[0][1]),
        .we_in   (write_enable[1][0]),
        .wd_in   (write_data[1][383:256]),
        .clk     (clk),
        .ce_in   (bank_enable[0][1])
    );

    fhrx_sram u_bank_h1_g0_w0 (
        .rd_out  (bank_read[1][0][0]),
        .addr_in (bank_addr[1][0]),
        .we_in   (write_enable[0][1]),
        .wd_in   (write_data[0][127:0]),
        .clk     (clk),
        .ce_in   (bank_enable[1][0])
    );

    fhrx_sram u_bank_h1_g0_w1 (
        .rd_out  (bank_read[1][0][1]),
        .addr_in (bank_addr[1][0]),
        .we_in   (write_enable[0][1]),
        .wd_in   (write_data[0][255:128]),
        .clk     (clk),
        .ce_in   (bank_enable[1][0])
    );

    fhrx_sram u_bank_h1_g0_w2 (
        .rd_out  (bank_read[1][0][2]),
        .addr_in (bank_addr[1][0]),
        .we_in   (write_enable[0][1]),
        .wd_in   (write_data[0][383:256]),
        .clk     (clk),
        .ce_in   (bank_enable[1][0])
    );

    fhrx_sram u_bank_h1_g1_w0 (
        .rd_out  (bank_read[1][1][0]),
        .addr_in (bank_addr[1][1]),
        .we_in   (write_enable[1][1]),
        .wd_in   (write_data[1][127:0]),
        .clk     (clk),
        .ce_in   (bank_enable[1][1])
    );

    fhrx_sram u_bank_h1_g1_w1 (
        .rd_out  (bank_read[1][1][1]),
        .addr_in (bank_addr[1][1]),
        .we_in   (write_enable[1][1]),
        .wd_in   (write_data[1][255:128]),
        .clk     (clk),
        .ce_in   (bank_enable[1][1])
    );

    fhrx_sram u_bank_h1_g1_w2 (
        .rd_out  (bank_read[1][1][2]),
        .addr_in (bank_addr[1][1]),
        .we_in   (write_enable[1][1]),
        .wd_in   (write_data[1][383:256]),
        .clk     (clk),
        .ce_in   (bank_enable[1][1])
    );

    // half select of each group, one cycle after the read address
    always_ff @(posedge clk) begin
        read_half_late <= read_half;
    end

    for (genvar g = 0; g < 2; g++) begin : g_read_group
        for (genvar w = 0; w < 3; w++) begin : g_read_word
            assign read_data[g][128*w +: 128] = read_half_late[g] ? bank_read[1][g][w] : bank_read[0][g][w];
        end
    end

    // the fill side and the read side never share a bank
    always_ff @(posedge clk) begin
        if (!rst) begin
            for (int g = 0; g < 2; g++) begin
                for (int h = 0; h < 2; h++) begin
                    assert (!(write_enable[g][h] && read_enable[g] && read_half[g] == 1'(h)));
                end
            end
        end
    end

endmodule
