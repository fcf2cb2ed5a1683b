// Record format, expansion and stimulus helpers of the fhrx testbench
`timescale 1ns / 1ps

package fhrx_tb_pkg;

    localparam int BEAMS = 64;
    localparam int PRBS = 8;
    localparam int RECORDS = BEAMS * PRBS;
    localparam int RECORD_BITS = 224;
    localparam int BEAT_BITS = 256;
    localparam int MAX_PAYLOAD_BEATS = 448;
    localparam int START_BIT = 26;

    typedef logic [63:0] masks_t [PRBS];

    // registers
    localparam logic [11:0] ID_ADDRESS = 12'h000;
    localparam logic [11:0] GEOMETRY_ADDRESS = 12'h004;
    localparam logic [11:0] STATUS_ADDRESS = 12'h008;
    localparam logic [11:0] SAT_COUNT_ADDRESS = 12'h010;
    localparam logic [11:0] STALL_COUNT_ADDRESS = 12'h014;
    localparam logic [11:0] MALFORMED_COUNT_ADDRESS = 12'h018;
    localparam logic [11:0] SECTION_COUNT_ADDRESS = 12'h01C;
    localparam logic [11:0] DISCARD_COUNT_ADDRESS = 12'h020;
    localparam logic [31:0] ID_VALUE = 32'h4648_5258;
    localparam logic [1:0] RESPONSE_OKAY = 2'd0;
    localparam logic [1:0] RESPONSE_SLVERR = 2'd2;

    // half states in STATUS
    localparam int HALF_FREE = 0;
    localparam int HALF_FILLING = 1;
    localparam int HALF_READY = 2;
    localparam int HALF_HELD = 3;

    function automatic int payload_beats(input int active);
        return (7 * active + 7) / 8;
    endfunction

    function automatic int popcount64(input logic [63:0] mask);
        int count = 0;
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            count += int'(mask[bit_index]);
        end
        return count;
    endfunction

    function automatic int bank_group(input int beam, input int prb);
        return (beam ^ prb) & 1;
    endfunction

    function automatic logic [15:0] sat16(input longint value, output logic clamped);
        clamped = 1'b0;
        if (value > 32767) begin
            clamped = 1'b1;
            return 16'h7FFF;
        end
        if (value < -32768) begin
            clamped = 1'b1;
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    // mantissas of RE r at bits 18r+4 (I) and 18r+13 (Q), expanded to bits 32r (I) and 32r+16 (Q)
    function automatic logic [383:0] expand_record(input logic [RECORD_BITS-1:0] raw, output logic saturated);
        logic [383:0] expanded;
        int exponent;
        logic clamped;
        logic signed [8:0] mantissa;
        longint scaled;
        expanded = '0;
        saturated = 1'b0;
        exponent = int'(raw[3:0]);
        for (int re = 0; re < 12; re++) begin
            for (int part = 0; part < 2; part++) begin
                mantissa = raw[18 * re + 4 + 9 * part +: 9];
                scaled = longint'(mantissa) * (longint'(1) << exponent);
                expanded[32 * re + 16 * part +: 16] = sat16(scaled, clamped);
                saturated |= clamped;
            end
        end
        return expanded;
    endfunction

    // Xorshift64*, so that every simulator draws the same stimulus. Draw each number in a statement of its own,
    // because one simulator evaluated both arms of a conditional that drew one.
    class random_source;
        longint unsigned state;

        function new(input longint unsigned seed);
            state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
            if (state == 0) begin
                state = 1;
            end
        endfunction

        function longint unsigned next();
            state ^= state >> 12;
            state ^= state << 25;
            state ^= state >> 27;
            return state * 64'h2545_F491_4F6C_DD1D;
        endfunction

        function int below(input int limit);
            longint unsigned value;
            value = next() >> 16;
            return int'(value % longint'(limit));
        endfunction

        function bit chance(input int percent);
            return below(100) < percent;
        endfunction

        function logic [255:0] bits256();
            logic [255:0] value;
            for (int word = 0; word < 4; word++) begin
                value[64 * word +: 64] = next();
            end
            return value;
        endfunction

        function logic [63:0] mask(input int percent);
            logic [63:0] value;
            value = '0;
            for (int beam = 0; beam < BEAMS; beam++) begin
                value[beam] = chance(percent);
            end
            return value;
        endfunction
    endclass

endpackage
