// Four-state reset check: no control output of fhrx is unknown after either reset
`timescale 1ns/1ps
module fhrx_xcheck_tb;

    localparam real CORE_PERIOD = 0.904;
    localparam int RESET_CYCLES = 8;
    localparam int WAIT_LIMIT = 200;
    localparam int CONTROLS = 9;
    localparam string CONTROL_NAMES [CONTROLS] = '{
        "s_axis_tready", "det_req_ready", "det_tile_ready", "det_rsp_valid", "s_axil_awready",
        "s_axil_wready", "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid"};

    logic          clk_core = 1'b0;
    logic          clk_cfg = 1'b0;
    logic          rst_core_n;
    logic          rst_cfg_n;
    logic          s_axis_tvalid;
    logic          s_axis_tready;
    logic [255:0]  s_axis_tdata;
    logic          s_axis_tlast;
    logic [26:0]   s_axis_tuser;
    logic          det_tile_ready;
    logic [25:0]   det_tile_tag;
    logic          det_tile_release;
    logic          det_req_valid;
    logic          det_req_ready;
    logic [5:0]    det_req_beam;
    logic [2:0]    det_req_prb;
    logic          det_rsp_valid;
    logic [383:0]  det_rsp_data;
    logic          s_axil_awvalid;
    logic          s_axil_awready;
    logic [11:0]   s_axil_awaddr;
    logic          s_axil_wvalid;
    logic          s_axil_wready;
    logic [31:0]   s_axil_wdata;
    logic [3:0]    s_axil_wstrb;
    logic          s_axil_bvalid;
    logic          s_axil_bready;
    logic [1:0]    s_axil_bresp;
    logic          s_axil_arvalid;
    logic          s_axil_arready;
    logic [11:0]   s_axil_araddr;
    logic          s_axil_rvalid;
    logic          s_axil_rready;
    logic [31:0]   s_axil_rdata;
    logic [1:0]    s_axil_rresp;
    logic          scan_en;
    logic [15:0]   scan_in;
    logic [15:0]   scan_out;

    logic [CONTROLS-1:0] control;
    logic          checking = 1'b0;
    int            checked_cycles = 0;
    int            unknown_cycles [CONTROLS];
    int            responses = 0;
    logic          cfg_phase = 1'b0;

    fhrx dut (.*);

    // clocks
    // Both clocks change in one blocking step, so that every clk_cfg rising
    // edge is a clk_core rising edge in the same delta, as at the ports.
    always begin
        #(CORE_PERIOD / 2);
        clk_core = 1'b1;
        cfg_phase = ~cfg_phase;
        clk_cfg = cfg_phase;
        #(CORE_PERIOD / 2);
        clk_core = 1'b0;
    end

    // control outputs, checked in the middle of every core cycle
    assign control = {s_axil_rvalid, s_axil_bvalid, s_axil_arready, s_axil_wready, s_axil_awready,
                      det_rsp_valid, det_tile_ready, det_req_ready, s_axis_tready};

    always @(negedge clk_core) begin
        if (checking) begin
            checked_cycles++;
            for (int index = 0; index < CONTROLS; index++) begin
                if ($isunknown(control[index])) begin
                    if (unknown_cycles[index] == 0) begin
                        $display("xcheck: %s is %b at %0.3f ns", CONTROL_NAMES[index], control[index], $realtime);
                    end
                    unknown_cycles[index]++;
                end
            end
        end
    end

    always @(posedge clk_core) begin
        if (det_rsp_valid === 1'b1) begin
            responses++;
        end
    end

    // input states
    // scan_en is a mode pin, held at 0 as in functional operation, because
    // an unknown test enable opens every clock gate to X.
    task automatic core_inputs_unknown();
        s_axis_tvalid = 'x;
        s_axis_tdata = 'x;
        s_axis_tlast = 'x;
        s_axis_tuser = 'x;
        det_tile_release = 'x;
        det_req_valid = 'x;
        det_req_beam = 'x;
        det_req_prb = 'x;
        scan_in = 'x;
    endtask

    task automatic cfg_inputs_unknown();
        s_axil_awvalid = 'x;
        s_axil_awaddr = 'x;
        s_axil_wvalid = 'x;
        s_axil_wdata = 'x;
        s_axil_wstrb = 'x;
        s_axil_bready = 'x;
        s_axil_arvalid = 'x;
        s_axil_araddr = 'x;
        s_axil_rready = 'x;
    endtask

    // Idle leaves data unknown and drives only the handshakes.
    task automatic core_inputs_idle();
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 'x;
        s_axis_tdata = 'x;
        s_axis_tuser = 'x;
        det_tile_release = 1'b0;
        det_req_valid = 1'b0;
        det_req_beam = 'x;
        det_req_prb = 'x;
    endtask

    task automatic cfg_inputs_idle();
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 'x;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = 'x;
        s_axil_wstrb = 'x;
        s_axil_bready = 1'b1;
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 'x;
        s_axil_rready = 1'b1;
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(negedge clk_core);
    endtask

    // ingress
    // A beat is offered at a falling edge and held until a rising edge
    // finds tready high.
    task automatic send_beat(input logic [255:0] data, input logic last, input logic [26:0] user);
        logic accepted;
        s_axis_tvalid = 1'b1;
        s_axis_tdata = data;
        s_axis_tlast = last;
        s_axis_tuser = user;
        for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
            @(posedge clk_core);
            accepted = s_axis_tready === 1'b1;
            @(negedge clk_core);
            if (accepted) begin
                s_axis_tvalid = 1'b0;
                return;
            end
        end
        $error("xcheck: s_axis_tready stayed low for %0d cycles", WAIT_LIMIT);
    endtask

    // One active beam (beam 0 of PRB 0) and one payload beat of unknown data
    task automatic send_small_section(input logic [25:0] user);
        send_beat(256'h1, 1'b0, {1'b1, user});
        send_beat(256'h0, 1'b0, {1'b0, 26'bx});
        send_beat('x, 1'b1, {1'b0, 26'bx});
    endtask

    // detector
    task automatic wait_tile();
        for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
            if (det_tile_ready === 1'b1) begin
                return;
            end
            @(negedge clk_core);
        end
        $error("xcheck: no tile within %0d cycles", WAIT_LIMIT);
    endtask

    task automatic read_record(input logic [5:0] beam, input logic [2:0] prb);
        logic accepted;
        det_req_valid = 1'b1;
        det_req_beam = beam;
        det_req_prb = prb;
        for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
            @(posedge clk_core);
            accepted = det_req_ready === 1'b1;
            @(negedge clk_core);
            if (accepted) begin
                det_req_valid = 1'b0;
                det_req_beam = 'x;
                det_req_prb = 'x;
                return;
            end
        end
        $error("xcheck: det_req_ready stayed low for %0d cycles", WAIT_LIMIT);
    endtask

    task automatic read_tile();
        int expected;
        wait_tile();
        expected = responses + 2;
        read_record(6'd0, 3'd0);
        read_record(6'd1, 3'd0);
        det_tile_release = 1'b1;
        core_cycles(1);
        det_tile_release = 1'b0;
        for (int cycle = 0; cycle < WAIT_LIMIT && responses < expected; cycle++) begin
            core_cycles(1);
        end
        if (responses < expected) begin
            $error("xcheck: %0d of 2 responses", 2 - (expected - responses));
        end
    endtask

    // registers
    task automatic register_read(input logic [11:0] address);
        logic accepted;
        s_axil_arvalid = 1'b1;
        s_axil_araddr = address;
        for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
            @(posedge clk_cfg);
            accepted = s_axil_arready === 1'b1;
            @(negedge clk_core);
            if (accepted) begin
                s_axil_arvalid = 1'b0;
                s_axil_araddr = 'x;
                return;
            end
        end
        $error("xcheck: s_axil_arready stayed low for %0d cycles", WAIT_LIMIT);
    endtask

    task automatic register_write(input logic [11:0] address);
        logic address_taken = 1'b0;
        logic data_taken = 1'b0;
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = address;
        s_axil_wvalid = 1'b1;
        s_axil_wstrb = 4'hf;
        for (int cycle = 0; cycle < WAIT_LIMIT && !(address_taken && data_taken); cycle++) begin
            @(posedge clk_cfg);
            address_taken |= s_axil_awvalid && s_axil_awready === 1'b1;
            data_taken |= s_axil_wvalid && s_axil_wready === 1'b1;
            @(negedge clk_core);
            s_axil_awvalid = ~address_taken;
            s_axil_wvalid = ~data_taken;
        end
        if (!(address_taken && data_taken)) begin
            $error("xcheck: write to 0x%03h not taken in %0d cycles", address, WAIT_LIMIT);
        end
        cfg_inputs_idle();
    endtask

    task automatic wait_register_responses();
        for (int cycle = 0; cycle < WAIT_LIMIT; cycle++) begin
            if (s_axil_rvalid === 1'b0 && s_axil_bvalid === 1'b0) begin
                return;
            end
            core_cycles(1);
        end
        $error("xcheck: register responses still pending after %0d cycles", WAIT_LIMIT);
    endtask

    // sequence
    initial begin
        int failed;
        scan_en = 1'b0;
        rst_core_n = 1'b0;
        rst_cfg_n = 1'b0;
        core_inputs_unknown();
        cfg_inputs_unknown();

        // both resets, every input unknown
        // Checking starts once two clk_cfg edges have sampled the resets.
        core_cycles(4);
        checking = 1'b1;
        core_cycles(RESET_CYCLES - 5);
        core_inputs_idle();
        cfg_inputs_idle();
        core_cycles(1);
        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;

        // traffic in the first cycles after reset
        fork
            send_small_section(26'h0123);
            register_read(12'h000);
        join
        register_write(12'h010);
        read_tile();
        wait_register_responses();

        // clk_cfg domain alone, with a read accepted
        register_read(12'h008);
        rst_cfg_n = 1'b0;
        cfg_inputs_unknown();
        core_cycles(5);
        cfg_inputs_idle();
        core_cycles(1);
        rst_cfg_n = 1'b1;
        register_read(12'h01c);
        wait_register_responses();

        // clk_core domain alone, in the middle of a full-PRB section
        send_beat({192'h0, 64'hffff_ffff_ffff_ffff}, 1'b0, {1'b1, 26'h0456});
        send_beat(256'h0, 1'b0, {1'b0, 26'bx});
        for (int beat = 0; beat < 6; beat++) begin
            send_beat('x, 1'b0, {1'b0, 26'bx});
        end
        rst_core_n = 1'b0;
        core_inputs_unknown();
        core_cycles(5);
        core_inputs_idle();
        core_cycles(1);
        rst_core_n = 1'b1;
        send_small_section(26'h0789);
        read_tile();
        register_read(12'h01c);
        wait_register_responses();
        core_cycles(8);

        // verdict
        failed = 0;
        for (int index = 0; index < CONTROLS; index++) begin
            if (unknown_cycles[index] != 0) begin
                $display("xcheck: %s unknown in %0d of %0d cycles", CONTROL_NAMES[index], unknown_cycles[index],
                         checked_cycles);
                failed++;
            end
        end
        if (failed != 0) begin
            $error("xcheck: %0d of %0d control outputs unknown after reset", failed, CONTROLS);
        end else begin
            $display("xcheck: passed, %0d control outputs known in all %0d cycles after both resets, each reset alone and traffic",
                     CONTROLS, checked_cycles);
        end
        $finish;
    end

    initial begin
        #(CORE_PERIOD * 5000);
        $error("xcheck: timed out");
        $finish;
    end

endmodule
