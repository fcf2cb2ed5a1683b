// AXI4-Lite register slave on the configuration clock. One write and one read
// are in progress at a time. A write to a counter raises its clear for one
// configuration cycle, and the write response follows one cycle later, on the
// edge at which the counter in the core domain is cleared.
module fhrx_regs #(
    parameter int REPLAY_DEPTH = 5
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_n_pin,
    input  logic         scan_en,

    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [11:0]  s_axil_awaddr,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    output logic [1:0]   s_axil_bresp,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    input  logic [11:0]  s_axil_araddr,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,

    input  logic [31:0]  sat_count,
    input  logic [31:0]  stall_count,
    input  logic [31:0]  malformed_count,
    input  logic [31:0]  section_count,
    input  logic [31:0]  discard_count,
    input  logic [3:0]   half_state,
    output logic [4:0]   clear_request
);

    localparam logic [31:0] BLOCK_ID = 32'h4648_5258;
    localparam logic [31:0] GEOMETRY = {12'd512, 4'(REPLAY_DEPTH), 8'd8, 8'd64};

    localparam logic [9:0] ID_WORD        = 10'h000;
    localparam logic [9:0] GEOMETRY_WORD  = 10'h001;
    localparam logic [9:0] STATUS_WORD    = 10'h002;
    localparam logic [9:0] SAT_WORD       = 10'h004;
    localparam logic [9:0] STALL_WORD     = 10'h005;
    localparam logic [9:0] MALFORMED_WORD = 10'h006;
    localparam logic [9:0] SECTION_WORD   = 10'h007;
    localparam logic [9:0] DISCARD_WORD   = 10'h008;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    logic         write_address_held;
    logic         write_data_held;
    logic [9:0]   write_word;
    logic         write_start;
    logic         write_pending;
    logic         write_mapped;
    logic [4:0]   write_clear;
    logic         write_address_next;
    logic         write_data_next;

    logic         read_address_held;
    logic [9:0]   read_word;
    logic         read_start;
    logic         read_address_next;
    logic         read_mapped;
    logic [31:0]  read_value;
    logic         read_clk;

    // write address and data, each accepted on its own
    assign write_address_next = ~rst & (write_address_held ? ~(s_axil_bvalid & s_axil_bready) : (s_axil_awvalid & s_axil_awready));
    assign write_data_next = ~rst & (write_data_held ? ~(s_axil_bvalid & s_axil_bready) : (s_axil_wvalid & s_axil_wready));

    always_ff @(posedge clk) begin
        write_address_held <= write_address_next;
        write_data_held <= write_data_next;
    end

    // Ready is cleared from the reset port, one edge before the slave resets.
    always_ff @(posedge clk) begin
        s_axil_awready <= rst_n_pin & ~write_address_next;
        s_axil_wready <= rst_n_pin & ~write_data_next;
    end

    always_ff @(posedge clk) begin
        if (s_axil_awvalid && s_axil_awready) begin
            write_word <= s_axil_awaddr[11:2];
        end
    end

    // write decode
    assign write_start = write_address_held & write_data_held & ~write_pending & ~s_axil_bvalid;

    always_comb begin
        write_clear = 5'b00000;
        write_mapped = 1'b1;
        case (write_word)
            ID_WORD, GEOMETRY_WORD, STATUS_WORD: write_clear = 5'b00000;
            SAT_WORD: write_clear = 5'b00001;
            STALL_WORD: write_clear = 5'b00010;
            MALFORMED_WORD: write_clear = 5'b00100;
            SECTION_WORD: write_clear = 5'b01000;
            DISCARD_WORD: write_clear = 5'b10000;
            default: write_mapped = 1'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pending <= 1'b0;
            clear_request <= 5'b00000;
        end else begin
            write_pending <= write_start;
            clear_request <= write_start ? write_clear : 5'b00000;
        end
    end

    // Response valids fall on the first edge that samples the reset port.
    always_ff @(posedge clk) begin
        if (!rst_n_pin || rst) begin
            s_axil_bvalid <= 1'b0;
        end else if (write_pending) begin
            s_axil_bvalid <= 1'b1;
        end else if (s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
        end
    end

    // write response, one cycle after the clear request
    always_ff @(posedge clk) begin
        if (rst) begin
            s_axil_bresp <= OKAY;
        end else if (write_pending) begin
            s_axil_bresp <= write_mapped ? OKAY : SLVERR;
        end
    end

    // read address
    assign read_address_next = ~rst & (read_address_held ? ~(s_axil_rvalid & s_axil_rready) : (s_axil_arvalid & s_axil_arready));

    always_ff @(posedge clk) begin
        read_address_held <= read_address_next;
        s_axil_arready <= rst_n_pin & ~read_address_next;
    end

    always_ff @(posedge clk) begin
        if (s_axil_arvalid && s_axil_arready) begin
            read_word <= s_axil_araddr[11:2];
        end
    end

    // Counters and status are core-domain registers, sampled here on the
    // configuration edge after the address was taken.
    assign read_start = read_address_held & ~s_axil_rvalid;

    always_comb begin
        read_mapped = 1'b1;
        case (read_word)
            ID_WORD: read_value = BLOCK_ID;
            GEOMETRY_WORD: read_value = GEOMETRY;
            STATUS_WORD: read_value = {28'd0, half_state};
            SAT_WORD: read_value = sat_count;
            STALL_WORD: read_value = stall_count;
            MALFORMED_WORD: read_value = malformed_count;
            SECTION_WORD: read_value = section_count;
            DISCARD_WORD: read_value = discard_count;
            default: begin
                read_value = '0;
                read_mapped = 1'b0;
            end
        endcase
    end

    // read data register, loaded once per read
    fhrx_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_start | rst),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (rst) begin
            s_axil_rdata <= '0;
            s_axil_rresp <= OKAY;
        end else begin
            s_axil_rdata <= read_value;
            s_axil_rresp <= read_mapped ? OKAY : SLVERR;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n_pin || rst) begin
            s_axil_rvalid <= 1'b0;
        end else if (read_start) begin
            s_axil_rvalid <= 1'b1;
        end else if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
        end
    end

endmodule
