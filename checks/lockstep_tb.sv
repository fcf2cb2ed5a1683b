// Lockstep check: A0's RTL and the 1228.8 MHz grade's RTL, or with LOCKSTEP_C0 the C0 stepping's, on the same random inputs, every output bit compared in each functional core cycle
`timescale 1ns/1ps
module fhrx_lockstep_tb;

    localparam int RESET_CYCLES = 8;
    localparam int PHASE_CYCLES = 10000;
    localparam int REPORT_LIMIT = 20;
    localparam int CYCLES_AFTER_MISMATCH = 10000;
`ifdef LOCKSTEP_C0
    localparam string COPY = "C0";
    localparam logic [9:0] SAT_WORD = 10'h004;
`else
    localparam string COPY = "grade";
`endif

    typedef struct packed {
        logic [255:0] data;
        logic         last;
        logic [26:0]  user;
    } beat_t;

    logic          clk_core = 1'b0;
    logic          clk_cfg = 1'b0;
    logic          rst_core_n = 1'b0;
    logic          rst_cfg_n = 1'b0;

    // shared inputs
    logic          s_axis_tvalid;
    logic [255:0]  s_axis_tdata;
    logic          s_axis_tlast;
    logic [26:0]   s_axis_tuser;
    logic          det_tile_release;
    logic          det_req_valid;
    logic [5:0]    det_req_beam;
    logic [2:0]    det_req_prb;
    logic          s_axil_awvalid;
    logic [11:0]   s_axil_awaddr;
    logic          s_axil_wvalid;
    logic [31:0]   s_axil_wdata;
    logic [3:0]    s_axil_wstrb;
    logic          s_axil_bready;
    logic          s_axil_arvalid;
    logic [11:0]   s_axil_araddr;
    logic          s_axil_rready;
    logic          scan_en = 1'b0;
    logic [15:0]   scan_in;

    // outputs of each copy
    logic          a0_tready, grade_tready;
    logic          a0_tile_ready, grade_tile_ready;
    logic [25:0]   a0_tile_tag, grade_tile_tag;
    logic          a0_req_ready, grade_req_ready;
    logic          a0_rsp_valid, grade_rsp_valid;
    logic [383:0]  a0_rsp_data, grade_rsp_data;
    logic          a0_awready, grade_awready;
    logic          a0_wready, grade_wready;
    logic          a0_bvalid, grade_bvalid;
    logic [1:0]    a0_bresp, grade_bresp;
    logic          a0_arready, grade_arready;
    logic          a0_rvalid, grade_rvalid;
    logic [31:0]   a0_rdata, grade_rdata;
    logic [1:0]    a0_rresp, grade_rresp;
    logic [15:0]   a0_scan_out, grade_scan_out;

    a0_fhrx a0 (
        .clk_core, .clk_cfg, .rst_core_n, .rst_cfg_n,
        .s_axis_tvalid, .s_axis_tready(a0_tready), .s_axis_tdata, .s_axis_tlast, .s_axis_tuser,
        .det_tile_ready(a0_tile_ready), .det_tile_tag(a0_tile_tag), .det_tile_release,
        .det_req_valid, .det_req_ready(a0_req_ready), .det_req_beam, .det_req_prb,
        .det_rsp_valid(a0_rsp_valid), .det_rsp_data(a0_rsp_data),
        .s_axil_awvalid, .s_axil_awready(a0_awready), .s_axil_awaddr,
        .s_axil_wvalid, .s_axil_wready(a0_wready), .s_axil_wdata, .s_axil_wstrb,
        .s_axil_bvalid(a0_bvalid), .s_axil_bready, .s_axil_bresp(a0_bresp),
        .s_axil_arvalid, .s_axil_arready(a0_arready), .s_axil_araddr,
        .s_axil_rvalid(a0_rvalid), .s_axil_rready, .s_axil_rdata(a0_rdata), .s_axil_rresp(a0_rresp),
        .scan_en, .scan_in, .scan_out(a0_scan_out)
    );

    grade_fhrx grade (
        .clk_core, .clk_cfg, .rst_core_n, .rst_cfg_n,
        .s_axis_tvalid, .s_axis_tready(grade_tready), .s_axis_tdata, .s_axis_tlast, .s_axis_tuser,
        .det_tile_ready(grade_tile_ready), .det_tile_tag(grade_tile_tag), .det_tile_release,
        .det_req_valid, .det_req_ready(grade_req_ready), .det_req_beam, .det_req_prb,
        .det_rsp_valid(grade_rsp_valid), .det_rsp_data(grade_rsp_data),
        .s_axil_awvalid, .s_axil_awready(grade_awready), .s_axil_awaddr,
        .s_axil_wvalid, .s_axil_wready(grade_wready), .s_axil_wdata, .s_axil_wstrb,
        .s_axil_bvalid(grade_bvalid), .s_axil_bready, .s_axil_bresp(grade_bresp),
        .s_axil_arvalid, .s_axil_arready(grade_arready), .s_axil_araddr,
        .s_axil_rvalid(grade_rvalid), .s_axil_rready, .s_axil_rdata(grade_rdata), .s_axil_rresp(grade_rresp),
        .scan_en, .scan_in, .scan_out(grade_scan_out)
    );

    // clk_cfg is clk_core / 2 with rising edges together
    always begin
        #0.5;
        clk_core = 1'b1;
        clk_cfg = ~clk_cfg;
        #0.5;
        clk_core = 1'b0;
    end

    // run settings
    int unsigned cycles_limit = 1000000;
    int unsigned seed = 0;
    int          cycle = 0;
    int          stop_cycle = 0;
    bit          scan_loaded = 1'b0;

    // Four phases of PHASE_CYCLES take turns, each stressing one thing:
    // steady traffic, resets with rule-breaking bursts, scan pulses under
    // reset, and unknown data on idle inputs.
    int          phase;
    int unsigned core_reset_odds;
    int unsigned cfg_reset_odds;
    int unsigned burst_odds;
    int unsigned scan_odds;
    bit          unknown_idle;

    // results
    longint output_mismatches = 0;
    longint ingress_mismatches = 0;
    longint beats_accepted = 0;
    longint backpressure_cycles = 0;
    longint burst_cycles = 0;
    longint sections_bound = 0;
    longint malformed_sections = 0;
    longint discarded_beats = 0;
    longint tiles_released = 0;
    longint responses = 0;
    longint register_reads = 0;
    longint core_resets = 0;
    longint cfg_resets = 0;
    longint scan_pulses = 0;
    longint scan_cycles = 0;
    longint idle_head_loads = 0;
    longint idle_skid_loads = 0;
`ifdef LOCKSTEP_C0
    longint products_at_limit = 0;
    longint products_below = 0;
    longint values_substituted = 0;
    longint sat_reads_excepted = 0;
    longint sat_reads_differing = 0;
    bit     sat_data_shown = 1'b0;
`endif

    // stream source
    beat_t  queue [$];
    bit     offered = 1'b0;
    bit     accepted = 1'b0;
    int     gap_percent = 10;
    int     burst_left = 0;
    int     core_reset_left = 0;
    int     cfg_reset_left = 0;
    int     scan_left = 0;

    // detector
    bit     tile_seen = 1'b0;
    int     release_permille = 50;
    int     request_percent = 80;

    function automatic logic [255:0] random_word();
        logic [255:0] value;
        for (int word = 0; word < 8; word++) begin
            value[32 * word +: 32] = $urandom;
        end
        return value;
    endfunction

    function automatic logic [63:0] random_mask();
        case ($urandom_range(0, 7))
            0: return '1;
            1: return '0;
            2: return {$urandom, $urandom};
            3: return {$urandom, $urandom} & {$urandom, $urandom} & {$urandom, $urandom};
            4: return 64'd1 << $urandom_range(0, 63);
            5: return {$urandom, $urandom} | {$urandom, $urandom};
            6: return 64'h5555_5555_5555_5555 & {$urandom, $urandom};
            default: return '0;
        endcase
    endfunction

`ifdef LOCKSTEP_C0
    // Half of the records are random. The others take an exponent from 7 to
    // 15 and many mantissas of exactly -2^(15-e), whose product is -32768.
    // The rest of a loud record's mantissas are one above that, -256, 255 or
    // random, and a quiet record keeps them inside 16 bits, so that it is
    // saturated in C0 alone.
    function automatic logic [223:0] c0_record();
        logic [223:0] bits;
        logic [3:0]   exponent;
        logic [8:0]   limit;
        logic [8:0]   mantissa;
        int           span;
        bit           quiet;

        for (int lane = 0; lane < 7; lane++) begin
            bits[32 * lane +: 32] = $urandom;
        end
        if ($urandom_range(0, 1)) begin
            return bits;
        end

        quiet = $urandom_range(0, 1);
        exponent = 4'($urandom_range(7, 15));
        span = 32768 >> exponent;
        limit = 9'(-span);
        bits[3:0] = exponent;
        for (int value = 0; value < 24; value++) begin
            case ($urandom_range(0, 7))
                0, 1, 2: mantissa = limit;
                3: mantissa = limit + 9'd1;
                4: mantissa = quiet ? 9'd0 : 9'h100;
                5: mantissa = quiet ? 9'd0 : 9'h0ff;
                default: mantissa = quiet ? 9'($urandom_range(0, 2 * span - 2) - (span - 1)) : 9'($urandom);
            endcase
            bits[4 + 9 * value +: 9] = mantissa;
        end
        return bits;
    endfunction

    // products of exactly -32768 and below it, as A0's expansion takes a record
    function automatic void count_products(input logic [223:0] bits);
        int product;
        if ($isunknown(bits[219:0])) begin
            return;
        end
        for (int value = 0; value < 24; value++) begin
            product = $signed(bits[4 + 9 * value +: 9]) * (1 << bits[3:0]);
            if (product == -32768) begin
                products_at_limit++;
            end else if (product < -32768) begin
                products_below++;
            end
        end
    endfunction
`endif

    function automatic void push(input logic [255:0] data, input logic last, input logic [26:0] user);
        beat_t beat;
        beat.data = data;
        beat.last = last;
        beat.user = user;
        queue.push_back(beat);
    endfunction

    // One section in the queue, mostly well formed. The others end early on
    // tlast, are cut by the next start beat, run long, or have no tlast, and
    // some are followed by stray beats without a start bit.
    function automatic void make_section();
        logic [7:0][63:0] masks;
        int kind;
        int active;
        int total;
        int form;
        int cut;
        int extra;
        logic [255:0] data;
        logic         last;
        logic [26:0]  user;
`ifdef LOCKSTEP_C0
        logic [223:0] record_bits;
        logic [31:0]  lanes [$];
        int           lane;
`endif

        kind = $urandom_range(0, 99);
        for (int prb = 0; prb < 8; prb++) begin
            masks[prb] = kind < 20 ? '1 : (kind < 25 ? '0 : random_mask());
        end
        active = 0;
        for (int prb = 0; prb < 8; prb++) begin
            active += $countones(masks[prb]);
        end
        total = 2 + (7 * active + 7) / 8;
`ifdef LOCKSTEP_C0
        for (int record = 0; record < active; record++) begin
            record_bits = c0_record();
            for (int part = 0; part < 7; part++) begin
                lanes.push_back(record_bits[32 * part +: 32]);
            end
        end
`endif

        // A positive cut ends the section on tlast at that beat, a negative
        // one leaves it open for the next start beat.
        form = $urandom_range(0, 99);
        cut = total;
        extra = 0;
        if (form >= 80 && form < 85) begin
            cut = $urandom_range(1, total);
        end else if (form >= 85 && form < 90) begin
            cut = -$urandom_range(1, total);
        end else if (form >= 90 && form < 94) begin
            extra = $urandom_range(1, 6);
        end
        gap_percent = $urandom_range(0, 3) == 0 ? 50 : ($urandom_range(0, 1) ? 0 : 10);

        for (int beat = 0; beat < total + extra; beat++) begin
            if (cut < 0 && beat >= -cut) begin
                break;
            end
            if (beat == 0) begin
                data = masks[3:0];
            end else if (beat == 1) begin
                data = masks[7:4];
            end else begin
                data = random_word();
`ifdef LOCKSTEP_C0
                for (int part = 0; part < 8; part++) begin
                    lane = 8 * (beat - 2) + part;
                    if (lane < lanes.size()) begin
                        data[32 * part +: 32] = lanes[lane];
                    end
                end
`endif
            end
            user = {beat == 0, 26'($urandom)};
            if (cut > 0 && cut < total) begin
                last = beat == cut - 1;
            end else if (extra > 0) begin
                last = beat == total + extra - 1 && $urandom_range(0, 1);
            end else if (form >= 94 && form < 96) begin
                last = 1'b0;
            end else begin
                last = beat == total - 1;
            end
            push(data, last, user);
            if (cut > 0 && cut < total && last) begin
                break;
            end
        end

        if ($urandom_range(0, 99) < 5) begin
            repeat ($urandom_range(1, 4)) begin
                push(random_word(), 1'($urandom_range(0, 1)), {1'b0, 26'($urandom)});
            end
        end
    endfunction

    function automatic void set_phase();
        phase = (cycle / PHASE_CYCLES) % 4;
        core_reset_odds = phase == 0 ? 20000 : (phase == 1 ? 1500 : 3000);
        cfg_reset_odds = phase == 0 ? 20000 : (phase == 1 ? 2000 : 5000);
        burst_odds = phase == 1 ? 5000 : 50000;
        scan_odds = phase == 2 ? 2000 : 0;
        unknown_idle = phase == 3;
    endfunction

    function automatic void idle_data();
        if (unknown_idle) begin
            s_axis_tdata = 'x;
            s_axis_tlast = 1'bx;
            s_axis_tuser = 'x;
        end else begin
            s_axis_tdata = $urandom_range(0, 3) == 0 ? '0 : random_word();
            s_axis_tlast = 1'($urandom_range(0, 1));
            s_axis_tuser = 27'($urandom);
        end
    endfunction

    // next inputs, driven at the falling edge of clk_core
    function automatic void drive();
        set_phase();

        // Scan pulses come with both resets low, which stay low a few cycles
        // after scan_en falls.
        if (scan_left > 0) begin
            scan_left--;
            if (scan_left == 0) begin
                scan_en = 1'b0;
                core_reset_left = $urandom_range(1, 6);
                cfg_reset_left = $urandom_range(2, 6);
            end
        end else if (scan_odds != 0 && cycle > RESET_CYCLES && $urandom_range(1, scan_odds) == 1) begin
            scan_left = $urandom_range(1, 60);
            scan_en = 1'b1;
            scan_pulses++;
            core_reset_left = scan_left + 8;
            cfg_reset_left = scan_left + 8;
        end

        // resets, each alone and in mid-traffic
        if (cycle < RESET_CYCLES) begin
            rst_core_n = 1'b0;
            rst_cfg_n = 1'b0;
        end else begin
            if (core_reset_left > 0) begin
                core_reset_left--;
            end else if ($urandom_range(1, core_reset_odds) == 1) begin
                core_reset_left = $urandom_range(1, 10);
                core_resets++;
                if ($urandom_range(0, 1)) begin
                    queue.delete();
                    offered = 1'b0;
                end
            end
            if (cfg_reset_left > 0) begin
                cfg_reset_left--;
            end else if ($urandom_range(1, cfg_reset_odds) == 1) begin
                cfg_reset_left = $urandom_range(1, 10);
                cfg_resets++;
            end
            rst_core_n = core_reset_left == 0;
            rst_cfg_n = cfg_reset_left == 0;
        end

        // stream
        if (accepted && offered) begin
            void'(queue.pop_front());
            offered = 1'b0;
            beats_accepted++;
        end
        if (burst_left == 0 && $urandom_range(1, burst_odds) == 1) begin
            burst_left = $urandom_range(50, 1000);
        end
        if (burst_left > 0) begin
            // Valid may drop and data may change before acceptance here.
            burst_left--;
            burst_cycles++;
            offered = 1'b0;
            s_axis_tvalid = $urandom_range(0, 2) != 0;
            s_axis_tdata = $urandom_range(0, 3) == 0 ? 256'(random_mask()) : random_word();
            s_axis_tlast = $urandom_range(0, 7) == 0;
            s_axis_tuser = {$urandom_range(0, 4) == 0, 26'($urandom)};
            if (burst_left == 0) begin
                queue.delete();
            end
        end else begin
            if (queue.size() == 0) begin
                make_section();
            end
            if (!offered) begin
                if ($urandom_range(0, 99) >= gap_percent) begin
                    s_axis_tvalid = 1'b1;
                    s_axis_tdata = queue[0].data;
                    s_axis_tlast = queue[0].last;
                    s_axis_tuser = queue[0].user;
                    offered = 1'b1;
                end else begin
                    s_axis_tvalid = 1'b0;
                    idle_data();
                end
            end
        end

        // detector, with a hold time and request rate chosen for each tile
        if (a0_tile_ready === 1'b1) begin
            if (!tile_seen) begin
                case ($urandom_range(0, 9))
                    0, 1, 2: release_permille = 2;
                    3, 4, 5: release_permille = 10;
                    6, 7: release_permille = 50;
                    default: release_permille = 400;
                endcase
                request_percent = $urandom_range(0, 1) ? 100 : $urandom_range(0, 100);
            end
            tile_seen = 1'b1;
            det_tile_release = $urandom_range(0, 999) < release_permille;
            det_req_valid = $urandom_range(0, 99) < request_percent;
        end else begin
            tile_seen = 1'b0;
            det_tile_release = $urandom_range(0, 49) == 0;
            det_req_valid = $urandom_range(0, 3) == 0;
        end
        if (unknown_idle && !det_req_valid) begin
            det_req_beam = 'x;
            det_req_prb = 'x;
        end else begin
            det_req_beam = 6'($urandom);
            det_req_prb = 3'($urandom);
        end

        // registers, held for a whole clk_cfg cycle
        if (clk_cfg === 1'b1) begin
            s_axil_arvalid = $urandom_range(0, 2) == 0;
            s_axil_araddr = $urandom_range(0, 9) == 0 ? 12'($urandom) : 12'(4 * $urandom_range(0, 8));
            s_axil_rready = $urandom_range(0, 3) != 0;
            s_axil_awvalid = $urandom_range(0, 19) == 0;
            s_axil_awaddr = $urandom_range(0, 1) ? 12'h020 : 12'(4 * $urandom_range(0, 8));
            s_axil_wvalid = $urandom_range(0, 19) == 0;
            s_axil_wdata = $urandom;
            s_axil_wstrb = 4'($urandom);
            s_axil_bready = $urandom_range(0, 3) != 0;
        end
        scan_in = 16'($urandom);
    endfunction

    function automatic void compare(string name, logic [383:0] a0_value, logic [383:0] grade_value);
        if (a0_value !== grade_value) begin
            output_mismatches++;
            if (output_mismatches <= REPORT_LIMIT) begin
                $display("lockstep: mismatch in output %s at cycle %0d, seed %0d: A0 %0h, %s %0h",
                         name, cycle, seed, a0_value, COPY, grade_value);
            end
        end
    endfunction

    // Ingress data flops must agree wherever a valid bit says they hold a
    // beat. Elsewhere the grade loads the port, A0 keeps its old beat.
    function automatic void compare_ingress(string name, logic valid, logic [283:0] a0_value,
                                            logic [283:0] grade_value);
        if (valid === 1'b1 && a0_value !== grade_value) begin
            ingress_mismatches++;
            if (ingress_mismatches <= REPORT_LIMIT) begin
                $display("lockstep: mismatch in ingress %s flops while valid at cycle %0d, seed %0d", name, cycle, seed);
            end
        end
    endfunction

    // Counts are taken before the edge, from the flops' present values.
    always @(posedge clk_core) begin
        accepted <= s_axis_tvalid === 1'b1 && a0_tready === 1'b1;
        scan_loaded <= scan_en === 1'b1;

`ifdef LOCKSTEP_C0
        if (a0.u_unpack.u_expand.in_take === 1'b1) begin
            for (int slot = 0; slot < 2; slot++) begin
                if (a0.u_unpack.u_expand.in_valid[slot] === 1'b1) begin
                    count_products(a0.u_unpack.u_expand.in_record[slot]);
                end
            end
        end
`else
        if (grade.u_unpack.u_ingress.head_load === 1'b1 && grade.u_unpack.u_ingress.skid_valid !== 1'b1
                && s_axis_tvalid !== 1'b1) begin
            idle_head_loads++;
        end
        if (grade.u_unpack.u_ingress.skid_capture === 1'b1 && s_axis_tvalid !== 1'b1) begin
            idle_skid_loads++;
        end
`endif

        compare_ingress("head", a0.u_unpack.u_ingress.head_valid,
                        {a0.u_unpack.u_ingress.head_data, a0.u_unpack.u_ingress.head_last,
                         a0.u_unpack.u_ingress.head_user},
                        {grade.u_unpack.u_ingress.head_data, grade.u_unpack.u_ingress.head_last,
                         grade.u_unpack.u_ingress.head_user});
        compare_ingress("skid", a0.u_unpack.u_ingress.skid_valid,
                        {a0.u_unpack.u_ingress.skid_data, a0.u_unpack.u_ingress.skid_last,
                         a0.u_unpack.u_ingress.skid_user},
                        {grade.u_unpack.u_ingress.skid_data, grade.u_unpack.u_ingress.skid_last,
                         grade.u_unpack.u_ingress.skid_user});

        if (a0.u_unpack.u_ingress.bind_req === 1'b1 && a0.u_tile_ctrl.free_valid === 1'b1) sections_bound++;
        if (a0.malformed_event === 1'b1) malformed_sections++;
        if (a0.discard_event === 1'b1) discarded_beats++;
        if (a0_tile_ready === 1'b1 && det_tile_release === 1'b1) tiles_released++;
        if (a0_rsp_valid === 1'b1) responses++;
        if (s_axis_tvalid === 1'b1 && a0_tready === 1'b0) backpressure_cycles++;
        if (clk_cfg === 1'b0 && a0_rvalid === 1'b1 && s_axil_rready === 1'b1) register_reads++;
    end

`ifdef LOCKSTEP_C0
    // C0 returns 0x8001 for every value that A0 returns as 0x8000 and equals
    // A0 elsewhere, value by value.
    function automatic void compare_c0_data();
        logic [15:0] a0_value;
        logic [15:0] c0_value;
        logic [15:0] expected;
        for (int value = 0; value < 24; value++) begin
            a0_value = a0_rsp_data[16 * value +: 16];
            c0_value = grade_rsp_data[16 * value +: 16];
            expected = a0_value === 16'h8000 ? 16'h8001 : a0_value;
            if (c0_value !== expected) begin
                output_mismatches++;
                if (output_mismatches <= REPORT_LIMIT) begin
                    $display("lockstep: mismatch in output det_rsp_data at cycle %0d, seed %0d: value %0d, A0 %0h, C0 %0h",
                             cycle, seed, value, a0_value, c0_value);
                end
            end else if (a0_value === 16'h8000 && a0_rsp_valid === 1'b1) begin
                values_substituted++;
            end
        end
    endfunction

    // s_axil_rdata keeps the data of the last read until the next read, a
    // scan edge or the reset loads it, so a SAT_COUNT read is excepted for
    // as long as its data stands. The flag follows A0's read data register.
    always @(posedge clk_cfg) begin
        if (a0_rvalid === 1'b1 && s_axil_rready === 1'b1 && sat_data_shown) begin
            sat_reads_excepted++;
            if (a0_rdata !== grade_rdata) begin
                sat_reads_differing++;
            end
        end
        if (a0.u_regs.rst === 1'b1) begin
            sat_data_shown <= 1'b0;
        end else if (a0.u_regs.read_start === 1'b1 || scan_en === 1'b1) begin
            sat_data_shown <= a0.u_regs.read_word === SAT_WORD;
        end
    end
`endif

    function automatic void compare_outputs();
        compare("s_axis_tready", a0_tready, grade_tready);
        compare("det_tile_ready", a0_tile_ready, grade_tile_ready);
        compare("det_tile_tag", a0_tile_tag, grade_tile_tag);
        compare("det_req_ready", a0_req_ready, grade_req_ready);
        compare("det_rsp_valid", a0_rsp_valid, grade_rsp_valid);
`ifdef LOCKSTEP_C0
        compare_c0_data();
`else
        compare("det_rsp_data", a0_rsp_data, grade_rsp_data);
`endif
        compare("s_axil_awready", a0_awready, grade_awready);
        compare("s_axil_wready", a0_wready, grade_wready);
        compare("s_axil_bvalid", a0_bvalid, grade_bvalid);
        compare("s_axil_bresp", a0_bresp, grade_bresp);
        compare("s_axil_arready", a0_arready, grade_arready);
        compare("s_axil_rvalid", a0_rvalid, grade_rvalid);
`ifdef LOCKSTEP_C0
        if (!sat_data_shown) begin
            compare("s_axil_rdata", a0_rdata, grade_rdata);
        end
`else
        compare("s_axil_rdata", a0_rdata, grade_rdata);
`endif
        compare("s_axil_rresp", a0_rresp, grade_rresp);
        compare("scan_out", a0_scan_out, grade_scan_out);
    endfunction

    // Outputs are compared in the middle of each core cycle, except after an
    // edge with scan_en high. There the RTL's open clock gates load functional
    // values that the netlist's scan flops never take, so the copies may show
    // different leftovers (such as det_rsp_data from a bitmap loaded in reset).
    always @(negedge clk_core) begin
        cycle++;

        if (scan_loaded) begin
            scan_cycles++;
        end else begin
            compare_outputs();
        end

        // A fault in the ingress flops reaches the outputs some cycles later,
        // so the run goes on for a while after the first mismatch.
        if (stop_cycle == 0 && output_mismatches + ingress_mismatches > 0) begin
            stop_cycle = cycle + CYCLES_AFTER_MISMATCH;
        end
        if (cycle >= cycles_limit || (stop_cycle != 0 && (cycle >= stop_cycle || output_mismatches > REPORT_LIMIT))) begin
            finish();
        end
        drive();
    end

    function automatic void finish();
        $display("lockstep: traffic of seed %0d: %0d beats accepted, %0d back-pressured cycles, %0d cycles of rule-breaking bursts, %0d sections bound, %0d malformed, %0d beats discarded, %0d tiles released, %0d responses, %0d register reads",
                 seed, beats_accepted, backpressure_cycles, burst_cycles, sections_bound, malformed_sections,
                 discarded_beats, tiles_released, responses, register_reads);
        if (output_mismatches + ingress_mismatches > 0) begin
            $fatal(1, "lockstep: failed, seed %0d: %0d output and %0d ingress mismatches in %0d cycles",
                   seed, output_mismatches, ingress_mismatches, cycle);
        end
`ifdef LOCKSTEP_C0
        $display("lockstep: passed, %0d cycles, seed %0d, %0d core resets, %0d cfg resets, %0d scan pulses (%0d cycles not compared), %0d products of exactly -32768 and %0d below it expanded, %0d values returned as 0x8001 where A0 gives 0x8000, %0d SAT_COUNT reads excepted (%0d of them differing)",
                 cycle, seed, core_resets, cfg_resets, scan_pulses, scan_cycles, products_at_limit, products_below,
                 values_substituted, sat_reads_excepted, sat_reads_differing);
`else
        $display("lockstep: passed, %0d cycles, seed %0d, %0d core resets, %0d cfg resets, %0d scan pulses (%0d cycles not compared), %0d head loads and %0d skid loads with tvalid low",
                 cycle, seed, core_resets, cfg_resets, scan_pulses, scan_cycles, idle_head_loads, idle_skid_loads);
`endif
        $finish;
    endfunction

    // Assertions in the RTL wait for the first reset, since both copies start unknown.
    initial begin
        $assertoff;
        #(RESET_CYCLES - 1.5);
        $asserton;
    end

    initial begin
        void'($value$plusargs("cycles=%d", cycles_limit));
        void'($value$plusargs("seed=%d", seed));
        set_phase();
        s_axis_tvalid = 1'b0;
        idle_data();
        det_tile_release = 1'b0;
        det_req_valid = 1'b0;
        det_req_beam = '0;
        det_req_prb = '0;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = '0;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_bready = 1'b1;
        s_axil_arvalid = 1'b0;
        s_axil_araddr = '0;
        s_axil_rready = 1'b1;
        scan_in = '0;
    end

endmodule
