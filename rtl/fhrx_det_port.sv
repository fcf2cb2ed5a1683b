// Detector read port with a fixed latency of three cycles: request register,
// bank address register of each group, SRAM read, then the group select and
// zero fill into the output register. The active bit is looked up from the
// request register and travels with the read.
module fhrx_det_port (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  rst_n_pin,
    input  logic                  scan_en,

    input  logic                  det_req_valid,
    input  logic                  det_req_ready,
    input  logic [5:0]            det_req_beam,
    input  logic [2:0]            det_req_prb,
    input  logic                  presented_half,

    output logic                  lookup_half,
    output logic [2:0]            lookup_prb,
    output logic [5:0]            lookup_beam,
    input  logic                  lookup_active,

    output logic [1:0][7:0]       read_addr,
    output logic [1:0]            read_enable,
    output logic [1:0]            read_half,
    input  logic [1:0][383:0]     read_data,

    output logic                  det_rsp_valid,
    output logic [383:0]          det_rsp_data
);

    logic          request_valid;
    logic          request_group;
    logic          bank_valid;
    logic          bank_group;
    logic          bank_active;
    logic          read_valid;
    logic          read_group;
    logic          read_active;
    logic          response_clk;

    // request register
    always_ff @(posedge clk) begin
        request_valid <= ~rst & det_req_valid & det_req_ready;
    end

    always_ff @(posedge clk) begin
        lookup_beam <= det_req_beam;
        lookup_prb <= det_req_prb;
        lookup_half <= presented_half;
    end

    assign request_group = lookup_beam[0] ^ lookup_prb[0];

    // bank address and enable of each group
    always_ff @(posedge clk) begin
        for (int g = 0; g < 2; g++) begin
            read_addr[g] <= {lookup_prb, lookup_beam[5:1]};
            read_half[g] <= lookup_half;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_enable <= 2'b00;
            bank_valid <= 1'b0;
        end else begin
            read_enable <= {request_valid & request_group, request_valid & ~request_group};
            bank_valid <= request_valid;
        end
    end

    always_ff @(posedge clk) begin
        bank_group <= request_group;
        bank_active <= lookup_active;
    end

    // SRAM read cycle
    always_ff @(posedge clk) begin
        read_valid <= ~rst & bank_valid;
    end

    always_ff @(posedge clk) begin
        read_group <= bank_group;
        read_active <= bank_active;
    end

    // response register, loaded only with a response or in reset
    always_ff @(posedge clk) begin
        det_rsp_valid <= rst_n_pin & ~rst & read_valid;
    end

    fhrx_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (read_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        det_rsp_data <= (read_active & ~rst) ? read_data[read_group] : '0;
    end

endmodule
