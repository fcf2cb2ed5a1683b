// Behavioural model of the 256x128 SRAM macro, whole-word writes
module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [127:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [127:0] mem [0:255];

    // The macro's own model ORs a write into the old word; the grid relies on plain writes.
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
    end

    // read before write, output held while disabled
    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
        end
    end

endmodule
