// Registered active-high reset of one clock domain
module fhrx_reset_sync (
    input  logic clk,
    input  logic rst_n_pin,
    output logic rst
);

    always_ff @(posedge clk) begin
        rst <= ~rst_n_pin;
    end

endmodule
