// Self-checking top-level testbench of fhrx
`timescale 1ns / 1ps

// The test sequence runs at the falling edge of clk_core, after the bench state of the rising edge has settled.
`define WAIT_FOR(condition) while (!(condition)) @(negedge clk_core)

module fhrx_tb;

    import fhrx_tb_pkg::*;

    localparam int BEAT_SLOTS = 65536;
    localparam int SECTION_SLOTS = 512;
    localparam int TILE_SLOTS = 16;
    localparam int RESPONSE_SLOTS = 16;
    localparam int EVENT_SLOTS = 16384;
    localparam int CLEAR_SLOTS = 64;
    localparam int PLAN_SLOTS = 1024;
    localparam int NEVER = 32'h3FFF_FFFF;

    // detector read orders
    localparam int READ_SWEEP = 0;
    localparam int READ_REVERSE = 1;
    localparam int READ_RANDOM = 2;
    localparam int READ_SAMPLE = 3;
    localparam int READ_ACTIVE = 4;

    // record exponents
    localparam int EXPONENT_ANY = 0;
    localparam int EXPONENT_MILD = 1;
    localparam int EXPONENT_SATURATE = 2;

    // counters, in register order
    localparam int SAT = 0;
    localparam int STALL = 1;
    localparam int MALFORMED = 2;
    localparam int SECTIONS = 3;
    localparam int DISCARD = 4;
    localparam int COUNTERS = 5;

    // AXI4-Lite write orders
    localparam int TOGETHER = 0;
    localparam int ADDRESS_FIRST = 1;
    localparam int DATA_FIRST = 2;

    // figures of the specification
    localparam int TILE_READY_BOUND = 10;
    localparam int RESPONSE_EDGE = 4;
    localparam int TILE_READ_CYCLES = 520;
    localparam int READ_SAMPLE_SLACK = 3;
    localparam int SAT_COUNT_LATENCY = 5;
    localparam int LINE_RATE_CYCLES = 637;

    // The detector model takes one cycle to see a new tile and one to see its last response.
    localparam int DETECTOR_DELAY = 2;

    // ports
    logic clk_core;
    logic clk_cfg;
    logic rst_core_n;
    logic rst_cfg_n;

    logic s_axis_tvalid;
    logic s_axis_tready;
    logic [255:0] s_axis_tdata;
    logic s_axis_tlast;
    logic [26:0] s_axis_tuser;

    logic det_tile_ready;
    logic [25:0] det_tile_tag;
    logic det_tile_release;
    logic det_req_valid;
    logic det_req_ready;
    logic [5:0] det_req_beam;
    logic [2:0] det_req_prb;
    logic det_rsp_valid;
    logic [383:0] det_rsp_data;

    logic s_axil_awvalid;
    logic s_axil_awready;
    logic [11:0] s_axil_awaddr;
    logic s_axil_wvalid;
    logic s_axil_wready;
    logic [31:0] s_axil_wdata;
    logic [3:0] s_axil_wstrb;
    logic s_axil_bvalid;
    logic s_axil_bready;
    logic [1:0] s_axil_bresp;
    logic s_axil_arvalid;
    logic s_axil_arready;
    logic [11:0] s_axil_araddr;
    logic s_axil_rvalid;
    logic s_axil_rready;
    logic [31:0] s_axil_rdata;
    logic [1:0] s_axil_rresp;

    logic scan_en;
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    fhrx dut (
        .clk_core(clk_core),
        .clk_cfg(clk_cfg),
        .rst_core_n(rst_core_n),
        .rst_cfg_n(rst_cfg_n),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tuser(s_axis_tuser),
        .det_tile_ready(det_tile_ready),
        .det_tile_tag(det_tile_tag),
        .det_tile_release(det_tile_release),
        .det_req_valid(det_req_valid),
        .det_req_ready(det_req_ready),
        .det_req_beam(det_req_beam),
        .det_req_prb(det_req_prb),
        .det_rsp_valid(det_rsp_valid),
        .det_rsp_data(det_rsp_data),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(s_axil_rready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // clock period and the number of the latest rising edge of clk_core
    real period_ns;
    int cycle;

    // run settings
    string test_name;
    int seed;
    bit verbose;
    bit line_rate;
    int errors;
    int watchdog_cycles;
    random_source rng;
    random_source core_rng;
    random_source register_rng;

    // values at the coming rising edge of clk_core, taken just before it
    logic seen_rst_core_n;
    logic seen_rst_cfg_n;
    logic seen_tvalid;
    logic seen_tready;
    logic [255:0] seen_tdata;
    logic seen_tlast;
    logic [26:0] seen_tuser;
    logic seen_tile_ready;
    logic [25:0] seen_tile_tag;
    logic seen_release;
    logic seen_req_valid;
    logic seen_req_ready;
    logic [5:0] seen_req_beam;
    logic [2:0] seen_req_prb;
    logic seen_rsp_valid;
    logic [383:0] seen_rsp_data;
    logic seen_awvalid;
    logic seen_awready;
    logic seen_wvalid;
    logic seen_wready;
    logic seen_bvalid;
    logic seen_bready;
    logic [1:0] seen_bresp;
    logic seen_arvalid;
    logic seen_arready;
    logic seen_rvalid;
    logic seen_rready;
    logic [31:0] seen_rdata;
    logic [1:0] seen_rresp;

    function automatic void sample_ports();
        seen_rst_core_n = rst_core_n;
        seen_rst_cfg_n = rst_cfg_n;
        seen_tvalid = s_axis_tvalid;
        seen_tready = s_axis_tready;
        seen_tdata = s_axis_tdata;
        seen_tlast = s_axis_tlast;
        seen_tuser = s_axis_tuser;
        seen_tile_ready = det_tile_ready;
        seen_tile_tag = det_tile_tag;
        seen_release = det_tile_release;
        seen_req_valid = det_req_valid;
        seen_req_ready = det_req_ready;
        seen_req_beam = det_req_beam;
        seen_req_prb = det_req_prb;
        seen_rsp_valid = det_rsp_valid;
        seen_rsp_data = det_rsp_data;
        seen_awvalid = s_axil_awvalid;
        seen_awready = s_axil_awready;
        seen_wvalid = s_axil_wvalid;
        seen_wready = s_axil_wready;
        seen_bvalid = s_axil_bvalid;
        seen_bready = s_axil_bready;
        seen_bresp = s_axil_bresp;
        seen_arvalid = s_axil_arvalid;
        seen_arready = s_axil_arready;
        seen_rvalid = s_axil_rvalid;
        seen_rready = s_axil_rready;
        seen_rdata = s_axil_rdata;
        seen_rresp = s_axil_rresp;
    endfunction

    function automatic void fail(input string message);
        errors++;
        $display("%0t: cycle %0d: ERROR %s", $time, cycle, message);
        if (errors >= 20) begin
            $display("BENCH FAIL: %0d errors in %s", errors, test_name);
            $finish;
        end
    endfunction

    // clocks
    // clk_cfg toggles on every rising edge of clk_core, in the same time step, so both edges are one event.
    initial begin
        period_ns = 0.904;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk_core = 1'b0;
        clk_cfg = 1'b0;
        cycle = 0;
        forever begin
            #(period_ns / 2.0);
            sample_ports();
            cycle = cycle + 1;
            clk_core = 1'b1;
            clk_cfg = ~clk_cfg;
            #(period_ns / 2.0);
            clk_core = 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (cycle > watchdog_cycles) begin
            report_state();
            fail("watchdog: the test did not finish");
            $display("BENCH FAIL: watchdog in %s", test_name);
            $finish;
        end
    end

    // ingress stimulus, one entry a beat
    logic [255:0] beat_data [BEAT_SLOTS];
    logic beat_last [BEAT_SLOTS];
    logic [26:0] beat_user [BEAT_SLOTS];
    int beat_gap [BEAT_SLOTS];
    int beat_not_before [BEAT_SLOTS];
    int beat_offered [BEAT_SLOTS];
    int beat_accepted [BEAT_SLOTS];
    int beats_pushed;
    int beats_sent;
    bit beat_driven;
    int last_accept_cycle;
    bit idle_noise;
    bit flush_on_reset;

    // sections as pushed
    int section_first_beat [SECTION_SLOTS];
    int section_length [SECTION_SLOTS];
    int section_records [SECTION_SLOTS];
    int sections_pushed;

    // section being parsed from accepted beats
    int parse_index;
    bit parse_discarding;
    logic [63:0] parse_masks [PRBS];
    int parse_active;
    int parse_last_index;
    bit parse_conflict_free;
    logic [25:0] parse_tag;
    logic [255:0] parse_payload [MAX_PAYLOAD_BEATS];
    int parse_records_done;
    int parse_sat_first;
    int parse_section;
    int sections_arrived;
    bit previous_conflict_free;
    int last_conflict_cycle;

    // expected tiles in arrival order
    logic [383:0] expected_record [TILE_SLOTS][RECORDS];
    bit expected_active [TILE_SLOTS][RECORDS];
    logic [25:0] expected_tag [TILE_SLOTS];
    int expected_last_cycle [TILE_SLOTS];
    bit expected_bounded [TILE_SLOTS];
    int expected_section [TILE_SLOTS];
    int expected_section_event [TILE_SLOTS];
    int expected_saturated [TILE_SLOTS];
    int expected_head;
    int expected_tail;
    int tiles_completed;
    int malformed_seen;
    int discards_seen;

    // detector model
    int detector_mode;
    int detector_idle_percent;
    int detector_repeats;
    int detector_sample_count;
    int detector_release_delay;
    int detector_last_percent;
    int detector_final_index [2];
    bit detector_idle_requests;
    bit detector_hold;
    bit release_request;
    bit idle_release_pulse;
    bit detector_holding;
    int holding_slot;
    int plan [PLAN_SLOTS];
    int plan_length;
    int plan_position;
    bit plan_release_with_last;
    bit request_from_plan;
    bit release_driven;
    int release_wait;
    int last_release_cycle;
    int tiles_presented;
    int tiles_bounded;
    int longest_tile_latency;

    // responses due
    int response_due [RESPONSE_SLOTS];
    logic [383:0] response_data [RESPONSE_SLOTS];
    int response_head;
    int response_tail;
    int responses_checked;

    // port history
    logic [2:0] core_history;
    bit core_checks_on;
    logic previous_tile_ready;
    logic [25:0] previous_tile_tag;
    logic [383:0] previous_rsp_data;
    bit previous_release;

    // counter events, each at an unknown cycle from lo to hi
    int event_lo [COUNTERS][EVENT_SLOTS];
    int event_hi [COUNTERS][EVENT_SLOTS];
    bit event_optional [COUNTERS][EVENT_SLOTS];
    int event_section [COUNTERS][EVENT_SLOTS];
    int event_count [COUNTERS];
    int clear_write [COUNTERS][CLEAR_SLOTS];
    int clear_done [COUNTERS][CLEAR_SLOTS];
    int clear_count [COUNTERS];

    // test case files
    bit case_active;
    int case_tile_base;
    logic [383:0] case_records [8 * RECORDS];
    logic [63:0] case_tiles [9];
    logic [287:0] case_beats [1024];

    function automatic int log_event(input int counter, input int lo, input int hi, input bit optional_event,
                                     input int section);
        int index;
        index = event_count[counter];
        if (index >= EVENT_SLOTS) begin
            fail("counter event log is full");
            return 0;
        end
        event_lo[counter][index] = lo;
        event_hi[counter][index] = hi;
        event_optional[counter][index] = optional_event;
        event_section[counter][index] = section;
        event_count[counter] = index + 1;
        return index;
    endfunction

    function automatic void log_clear(input int counter, input int write_cycle, input int done_cycle);
        int index;
        index = clear_count[counter];
        if (index >= CLEAR_SLOTS) begin
            fail("counter clear log is full");
            return;
        end
        clear_write[counter][index] = write_cycle;
        clear_done[counter][index] = done_cycle;
        clear_count[counter] = index + 1;
    endfunction

    // After a quiet spell every event of a finished section must have been counted.
    function automatic void settle();
        for (int counter = 0; counter < COUNTERS; counter++) begin
            for (int index = 0; index < event_count[counter]; index++) begin
                if (!event_optional[counter][index] && event_hi[counter][index] > cycle) begin
                    event_hi[counter][index] = cycle;
                end
            end
        end
    endfunction

    // range a counter read accepted at edge accept_cycle may return
    function automatic void counter_bounds(input int counter, input int accept_cycle, output longint lower,
                                           output longint upper);
        int current;
        int earliest;
        int latest_sample;
        latest_sample = accept_cycle + READ_SAMPLE_SLACK;
        current = 0;
        for (int index = 0; index < clear_count[counter]; index++) begin
            if (clear_write[counter][index] <= latest_sample) begin
                current = index;
            end
        end
        earliest = clear_write[counter][current];
        if (clear_done[counter][current] > accept_cycle && current > 0) begin
            earliest = clear_write[counter][current - 1];
        end
        lower = 0;
        upper = 0;
        for (int index = 0; index < event_count[counter]; index++) begin
            if (!event_optional[counter][index] && event_lo[counter][index] > clear_done[counter][current]
                && event_hi[counter][index] <= accept_cycle) begin
                lower++;
            end
            if (event_hi[counter][index] > earliest && event_lo[counter][index] <= latest_sample) begin
                upper++;
            end
        end
    endfunction

    // stimulus

    task automatic push_beat(input logic [255:0] data, input logic last, input logic [26:0] user, input int gap,
                             input int not_before);
        if (beats_pushed >= BEAT_SLOTS) begin
            fail("beat store is full");
            return;
        end
        beat_data[beats_pushed] = data;
        beat_last[beats_pushed] = last;
        beat_user[beats_pushed] = user;
        beat_gap[beats_pushed] = gap;
        beat_not_before[beats_pushed] = not_before;
        beat_offered[beats_pushed] = -1;
        beat_accepted[beats_pushed] = -1;
        beats_pushed++;
    endtask

    function automatic logic [RECORD_BITS-1:0] random_record(input int exponent_mode);
        logic [RECORD_BITS-1:0] raw;
        raw = rng.bits256();
        case (exponent_mode)
            EXPONENT_MILD: raw[3] = 1'b0;
            EXPONENT_SATURATE: raw[3:0] = 4'hF;
            default: ;
        endcase
        return raw;
    endfunction

    // Beats of one section. A last_at of zero or more truncates it at that beat, and extra_beats makes it long.
    // With no_last the final beat goes without tlast, so only the next start beat ends the section.
    task automatic push_section(input masks_t masks, input int exponent_mode, input int start_cycle,
                                input int gap_percent, input int last_at, input int extra_beats,
                                input bit no_last = 1'b0);
        int active;
        int payload;
        int length;
        int total;
        int base;
        int offset;
        int used;
        logic [479:0] placed;
        logic [255:0] data;
        logic [255:0] padding;
        logic [255:0] noise;
        logic [25:0] tag;
        logic [26:0] user;
        int gap;
        int gap_draw;
        logic [255:0] payload_data [MAX_PAYLOAD_BEATS];

        active = 0;
        for (int prb = 0; prb < PRBS; prb++) begin
            active += popcount64(masks[prb]);
        end
        payload = payload_beats(active);
        length = 2 + payload;
        total = length + extra_beats;
        if (last_at >= 0) begin
            total = last_at + 1;
        end

        // records packed from payload bit 0
        for (int beat = 0; beat < payload; beat++) begin
            payload_data[beat] = '0;
        end
        for (int k = 0; k < active; k++) begin
            offset = RECORD_BITS * k;
            placed = {256'b0, random_record(exponent_mode)} << (offset % BEAT_BITS);
            payload_data[offset / BEAT_BITS] |= placed[255:0];
            if (offset / BEAT_BITS + 1 < payload) begin
                payload_data[offset / BEAT_BITS + 1] |= placed[479:256];
            end
        end
        used = RECORD_BITS * active - BEAT_BITS * (payload - 1);
        padding = rng.bits256();
        if (active > 0 && used < BEAT_BITS) begin
            payload_data[payload - 1] |= padding & ~((256'b1 << used) - 256'b1);
        end

        base = beats_pushed;
        tag = 26'(rng.next());
        for (int beat = 0; beat < total; beat++) begin
            noise = rng.bits256();
            user = {1'b0, 26'(rng.next())};
            gap_draw = rng.below(100);
            gap = 1 + rng.below(3);
            if (beat == 0 || gap_draw >= gap_percent) begin
                gap = 0;
            end
            if (beat == 0) begin
                data = {masks[3], masks[2], masks[1], masks[0]};
            end else if (beat == 1) begin
                data = {masks[7], masks[6], masks[5], masks[4]};
            end else if (beat < length) begin
                data = payload_data[beat - 2];
            end else begin
                data = noise;
            end
            if (beat == 0) begin
                user = {1'b1, tag};
            end
            push_beat(data, beat == total - 1 && !no_last, user, gap, beat == 0 ? start_cycle : 0);
        end
        if (sections_pushed < SECTION_SLOTS) begin
            section_first_beat[sections_pushed] = base;
            section_length[sections_pushed] = total;
            section_records[sections_pushed] = active;
        end
        sections_pushed++;
        if (verbose) begin
            $display("%0t: pushed section %0d, %0d beats, %0d records, tag %h", $time, sections_pushed - 1, total,
                     active, tag);
        end
    endtask

    function automatic void full_masks(output masks_t masks);
        for (int prb = 0; prb < PRBS; prb++) begin
            masks[prb] = '1;
        end
    endfunction

    function automatic void random_masks(output masks_t masks, input int percent);
        for (int prb = 0; prb < PRBS; prb++) begin
            masks[prb] = rng.mask(percent);
        end
    endfunction

    // every active beam in bank group g
    function automatic void group_masks(output masks_t masks, input int group_index, input int percent);
        for (int prb = 0; prb < PRBS; prb++) begin
            masks[prb] = rng.mask(percent);
            for (int beam = 0; beam < BEAMS; beam++) begin
                if (bank_group(beam, prb) != group_index) begin
                    masks[prb][beam] = 1'b0;
                end
            end
        end
    endfunction

    // A step of two keeps the bank group of the beam before and a step of one changes it, so same_percent sets
    // the length of the runs in one group.
    function automatic void run_masks(output masks_t masks, input int same_percent, input int skip_percent);
        int beam;
        int step;
        for (int prb = 0; prb < PRBS; prb++) begin
            masks[prb] = '0;
            beam = rng.below(2);
            while (beam < BEAMS) begin
                masks[prb][beam] = 1'b1;
                step = 1;
                if (rng.chance(same_percent)) begin
                    step = 2;
                end
                if (rng.chance(skip_percent)) begin
                    step += 2 * (1 + rng.below(3));
                end
                beam += step;
            end
        end
    endfunction

    function automatic void empty_masks(output masks_t masks);
        for (int prb = 0; prb < PRBS; prb++) begin
            masks[prb] = '0;
        end
    endfunction

    function automatic int active_count(input masks_t masks);
        int active;
        active = 0;
        for (int prb = 0; prb < PRBS; prb++) begin
            active += popcount64(masks[prb]);
        end
        return active;
    endfunction

    // beats with the start bit low outside any section, the last one with tlast if asked
    task automatic push_stray(input int count, input bit with_last);
        logic [255:0] data;
        logic [25:0] user;
        for (int beat = 0; beat < count; beat++) begin
            data = rng.bits256();
            user = 26'(rng.next());
            push_beat(data, with_last && beat == count - 1, {1'b0, user}, 0, 0);
        end
    endtask

    // Sections in one bank group with a few records of the other. Each one brings two losers into the replay
    // buffer in a cycle in which exactly its slots 0 and 1 are free.
    function automatic void two_slot_masks(input int index, output masks_t masks);
        case (index)
            0: masks = '{
                64'haaba_eaaa_aaba_aaaa, 64'h5555_5555_557d_f555, 64'habaa_aaae_aaaa_babb, 64'h555d_d5d5_5555_5755,
                64'haaaa_abaa_aaea_baba, 64'h5555_5555_55d5_5555, 64'haaba_feab_aaaa_aaaa, 64'h5575_5fd7_d755_55d5};
            1: masks = '{
                64'h5555_5575_5d57_5dd5, 64'haaaa_aaea_aaab_aabe, 64'hd555_5555_75dd_555d, 64'haaaa_aaaa_aabe_aaaa,
                64'h55d5_7575_5555_dd55, 64'habea_abaa_aaaa_aaaa, 64'h55fd_7755_5555_5577, 64'haaaa_aaae_baaa_beaa};
            2: masks = '{
                64'haaaa_aaee_aaba_aaaa, 64'h5555_5d5d_555d_d555, 64'haaaa_eaab_ebaa_aaaa, 64'h5575_5555_55d5_f5d5,
                64'haaaa_aaee_aaaa_aaba, 64'h5557_5555_55d5_d555, 64'haaba_aaaa_aeaa_aaae, 64'h5557_55d5_5f55_555f};
            default: masks = '{
                64'h5555_55f5_5dfd_5555, 64'haaae_aeab_aaaa_aaaa, 64'h5555_7575_5555_7555, 64'haaaa_aaae_aaaa_eaaa,
                64'h55d5_5555_55d5_7555, 64'habab_abea_aaab_eaaa, 64'hdd55_5f75_57d5_5555, 64'haaae_aaaa_aaea_eaab};
        endcase
    endfunction

    // Sections in one bank group whose last records leave the window in a cycle in which a full replay buffer
    // holds the expand stage
    function automatic void held_rotator_masks(input int index, output masks_t masks);
        case (index)
            0: masks = '{
                64'h5514_5515_4150_4510, 64'haaa8_800a_a8a0_a02a, 64'h1044_5455_0515_4055, 64'h2280_a2aa_a82a_aaa2,
                64'h5055_5015_1004_1444, 64'haa28_000a_a0a8_2a22, 64'h4514_4045_5155_0555, 64'h8008_a8a0_8aaa_2a8a};
            default: masks = '{
                64'h28a2_a08a_2a80_2200, 64'h4501_5044_4515_0501, 64'h0a8a_08aa_2a2a_202a, 64'h0445_5541_0055_1045,
                64'ha22a_2a80_a8a8_aa0a, 64'h4151_1551_0154_4551, 64'h20aa_00a0_888a_08aa, 64'h0511_1544_5555_4541};
        endcase
    endfunction

    // scoreboard

    function automatic logic [RECORD_BITS-1:0] parsed_record(input int k);
        int offset;
        logic [511:0] window;
        offset = RECORD_BITS * k;
        window = {256'b0, parse_payload[offset / BEAT_BITS]};
        if (offset / BEAT_BITS + 1 < parse_last_index - 1) begin
            window[511:256] = parse_payload[offset / BEAT_BITS + 1];
        end
        window = window >> (offset % BEAT_BITS);
        return window[RECORD_BITS-1:0];
    endfunction

    // saturated records whose last beat has arrived
    function automatic void count_saturated(input int payload_index);
        logic saturated;
        while (parse_records_done < parse_active
               && (RECORD_BITS * parse_records_done + RECORD_BITS - 1) / BEAT_BITS <= payload_index) begin
            void'(expand_record(parsed_record(parse_records_done), saturated));
            if (saturated) begin
                void'(log_event(SAT, cycle, cycle + SAT_COUNT_LATENCY, 1'b0, parse_section));
            end
            parse_records_done++;
        end
    endfunction

    // The records of a malformed section may or may not count, a partly received one included.
    function automatic void malformed_section();
        void'(log_event(MALFORMED, cycle, NEVER, 1'b0, parse_section));
        malformed_seen++;
        for (int index = parse_sat_first; index < event_count[SAT]; index++) begin
            event_optional[SAT][index] = 1'b1;
        end
        if (parse_records_done < parse_active) begin
            void'(log_event(SAT, cycle, NEVER, 1'b1, parse_section));
        end
        if (verbose) begin
            $display("%0t: malformed section %0d", $time, parse_section);
        end
        parse_index = 0;
    endfunction

    function automatic void complete_section();
        int slot;
        int k;
        int index;
        int case_tile;
        logic saturated;
        bit bounded;
        slot = expected_tail % TILE_SLOTS;
        if (expected_tail - expected_head >= TILE_SLOTS) begin
            fail("more complete sections than the bench can hold");
        end
        bounded = parse_conflict_free && previous_conflict_free && expected_head == expected_tail
                  && !detector_holding && last_release_cycle + RESPONSE_EDGE <= cycle;
        expected_saturated[slot] = 0;
        k = 0;
        for (int prb = 0; prb < PRBS; prb++) begin
            for (int beam = 0; beam < BEAMS; beam++) begin
                index = prb * BEAMS + beam;
                if (parse_masks[prb][beam]) begin
                    expected_record[slot][index] = expand_record(parsed_record(k), saturated);
                    expected_active[slot][index] = 1'b1;
                    if (saturated) begin
                        expected_saturated[slot]++;
                    end
                    k++;
                end else begin
                    expected_record[slot][index] = '0;
                    expected_active[slot][index] = 1'b0;
                end
            end
        end
        expected_section_event[slot] = log_event(SECTIONS, cycle, NEVER, 1'b0, parse_section);
        expected_tag[slot] = parse_tag;
        expected_last_cycle[slot] = cycle;
        expected_bounded[slot] = bounded;
        expected_section[slot] = parse_section;
        expected_tail++;
        previous_conflict_free = parse_conflict_free;

        // the reference model's records for the same tile
        if (case_active) begin
            case_tile = tiles_completed - case_tile_base;
            if (case_tile >= 8) begin
                fail("more tiles than the test case lists");
            end else begin
                if (case_tiles[1 + case_tile][25:0] !== parse_tag) begin
                    fail($sformatf("test case tile %0d: tag %h, the model has %h", case_tile, parse_tag,
                                   case_tiles[1 + case_tile][25:0]));
                end
                if (case_tiles[1 + case_tile][63:48] != 16'(parse_active)
                    || case_tiles[1 + case_tile][47:32] != 16'(expected_saturated[slot])) begin
                    fail($sformatf("test case tile %0d: %0d records, %0d saturated; the model has %0d and %0d",
                                   case_tile, parse_active, expected_saturated[slot],
                                   case_tiles[1 + case_tile][63:48], case_tiles[1 + case_tile][47:32]));
                end
                for (int entry = 0; entry < RECORDS; entry++) begin
                    if (case_records[case_tile * RECORDS + entry] !== expected_record[slot][entry]) begin
                        fail($sformatf("test case tile %0d, beam %0d, PRB %0d: the bench and the model differ",
                                       case_tile, entry % BEAMS, entry / BEAMS));
                        break;
                    end
                end
            end
        end
        tiles_completed++;
        if (verbose) begin
            $display("%0t: section %0d complete, %0d records, tag %h", $time, parse_section, parse_active, parse_tag);
        end
        parse_index = 0;
    endfunction

    // A start beat ends whatever section is open and makes it malformed, except the dropped tail of a long
    // section, which was counted when its expected last beat went by without tlast.
    function automatic void accept_beat(input logic [255:0] data, input logic last, input logic [26:0] user);
        int index;
        bit start;
        start = user[START_BIT];
        if (start && (parse_index != 0 || parse_discarding)) begin
            if (!parse_discarding) begin
                malformed_section();
            end
            parse_discarding = 1'b0;
            parse_index = 0;
        end
        if (parse_discarding) begin
            if (last) begin
                parse_discarding = 1'b0;
            end
            return;
        end

        // waiting for a section start
        if (parse_index == 0 && !start) begin
            void'(log_event(DISCARD, cycle, NEVER, 1'b0, sections_arrived));
            discards_seen++;
            return;
        end

        index = parse_index;
        if (index == 0) begin
            parse_tag = user[25:0];
            parse_section = sections_arrived;
            sections_arrived++;
            for (int prb = 0; prb < 4; prb++) begin
                parse_masks[prb] = data[64 * prb +: 64];
            end
            parse_active = 0;
            parse_records_done = 0;
            parse_sat_first = event_count[SAT];
            if (last) begin
                malformed_section();
                return;
            end
            parse_index = 1;
            return;
        end
        if (index == 1) begin
            for (int prb = 4; prb < PRBS; prb++) begin
                parse_masks[prb] = data[64 * (prb - 4) +: 64];
            end
            parse_active = 0;
            parse_conflict_free = 1'b1;
            for (int prb = 0; prb < PRBS; prb++) begin
                parse_active += popcount64(parse_masks[prb]);
                if (parse_masks[prb] != '0 && parse_masks[prb] != '1) begin
                    parse_conflict_free = 1'b0;
                end
            end
            if (parse_active <= 1) begin
                parse_conflict_free = 1'b1;
            end
            parse_last_index = 1 + payload_beats(parse_active);
            parse_records_done = 0;
            parse_sat_first = event_count[SAT];
        end else begin
            parse_payload[index - 2] = data;
            count_saturated(index - 2);
        end
        if (!parse_conflict_free) begin
            last_conflict_cycle = cycle;
        end
        if (last) begin
            if (index == parse_last_index) begin
                complete_section();
            end else begin
                malformed_section();
            end
            return;
        end
        if (index == parse_last_index) begin
            malformed_section();
            parse_discarding = 1'b1;
            return;
        end
        parse_index = index + 1;
    endfunction

    // detector model

    function automatic void build_plan();
        int swap_index;
        int held;
        int length;
        length = 0;
        case (detector_mode)
            READ_SWEEP: begin
                for (int index = 0; index < RECORDS; index++) begin
                    plan[length++] = index;
                end
            end
            READ_REVERSE: begin
                for (int index = RECORDS - 1; index >= 0; index--) begin
                    plan[length++] = index;
                end
            end
            READ_RANDOM: begin
                for (int index = 0; index < RECORDS; index++) begin
                    plan[length++] = index;
                end
                for (int index = RECORDS - 1; index > 0; index--) begin
                    swap_index = core_rng.below(index + 1);
                    held = plan[index];
                    plan[index] = plan[swap_index];
                    plan[swap_index] = held;
                end
                for (int repeat_index = 0; repeat_index < detector_repeats; repeat_index++) begin
                    plan[length++] = core_rng.below(RECORDS);
                end
            end
            // every active record and the beam above it, then a random sample
            READ_ACTIVE: begin
                for (int index = 0; index < RECORDS; index++) begin
                    if (expected_active[holding_slot][index]) begin
                        plan[length++] = index;
                        if (index % BEAMS != BEAMS - 1 && !expected_active[holding_slot][index + 1]) begin
                            plan[length++] = index + 1;
                        end
                    end
                end
                for (int index = 0; index < detector_sample_count; index++) begin
                    plan[length++] = core_rng.below(RECORDS);
                end
            end
            default: begin
                for (int index = 0; index < detector_sample_count; index++) begin
                    plan[length++] = core_rng.below(RECORDS);
                end
            end
        endcase
        for (int final_index = 0; final_index < 2; final_index++) begin
            if (detector_final_index[final_index] >= 0) begin
                plan[length++] = detector_final_index[final_index];
            end
        end
        plan_length = length;
        plan_position = 0;
        plan_release_with_last = core_rng.chance(detector_last_percent);
        release_wait = core_rng.below(detector_release_delay + 1);
    endfunction

    function automatic void present_tile(input int presented);
        int slot;
        int latency;
        if (expected_head == expected_tail) begin
            fail("a tile was presented with no complete section outstanding");
            holding_slot = TILE_SLOTS - 1;
        end else begin
            slot = expected_head % TILE_SLOTS;
            expected_head++;
            holding_slot = slot;
            latency = presented - expected_last_cycle[slot];
            if (expected_bounded[slot]) begin
                tiles_bounded++;
                if (latency > longest_tile_latency) begin
                    longest_tile_latency = latency;
                end
                if (latency > TILE_READY_BOUND) begin
                    fail($sformatf("tile of section %0d presented %0d cycles after its last beat, bound %0d",
                                   expected_section[slot], latency, TILE_READY_BOUND));
                end
            end
            event_hi[SECTIONS][expected_section_event[slot]] = presented + 1;
            for (int index = 0; index < event_count[MALFORMED]; index++) begin
                if (event_section[MALFORMED][index] < expected_section[slot]
                    && event_hi[MALFORMED][index] > presented + 1) begin
                    event_hi[MALFORMED][index] = presented + 1;
                end
            end
            if (verbose) begin
                $display("%0t: tile of section %0d presented, %0d cycles after its last beat", $time,
                         expected_section[slot], latency);
            end
        end
        build_plan();
        detector_holding = 1'b1;
        release_driven = 1'b0;
        tiles_presented++;
    endfunction

    task automatic run_detector();
        int index;
        bit final_request;
        bit idle;
        idle = core_rng.chance(detector_idle_percent);

        // a new tile
        if (seen_tile_ready && !previous_tile_ready) begin
            present_tile(cycle - 1);
        end

        // tag of the tile held
        if (seen_tile_ready && detector_holding && seen_tile_tag !== expected_tag[holding_slot]) begin
            fail($sformatf("det_tile_tag %h, expected %h", seen_tile_tag, expected_tag[holding_slot]));
        end

        // request accepted
        if (seen_req_valid && seen_req_ready) begin
            if (!detector_holding) begin
                fail("a request was accepted with no tile held");
            end else begin
                index = int'(seen_req_prb) * BEAMS + int'(seen_req_beam);
                if (response_tail - response_head >= RESPONSE_SLOTS) begin
                    fail("too many responses outstanding");
                end
                response_due[response_tail % RESPONSE_SLOTS] = cycle + RESPONSE_EDGE;
                response_data[response_tail % RESPONSE_SLOTS] = expected_record[holding_slot][index];
                response_tail++;
                if (request_from_plan) begin
                    plan_position++;
                end
            end
        end

        // release sampled
        if (seen_release && seen_tile_ready) begin
            if (!detector_holding) begin
                fail("det_tile_release was taken for a tile the bench does not hold");
            end
            detector_holding = 1'b0;
            release_driven = 1'b0;
            last_release_cycle = cycle;
        end

        // drive the next cycle
        det_tile_release <= 1'b0;
        request_from_plan = 1'b0;
        det_req_valid <= 1'b0;
        det_req_beam <= 6'(core_rng.below(BEAMS));
        det_req_prb <= 3'(core_rng.below(PRBS));
        if (detector_holding) begin
            final_request = plan_position == plan_length - 1;
            if (plan_position < plan_length
                && !(final_request && plan_release_with_last && detector_hold && !release_request)
                && !idle) begin
                det_req_valid <= 1'b1;
                det_req_beam <= 6'(plan[plan_position] % BEAMS);
                det_req_prb <= 3'(plan[plan_position] / BEAMS);
                request_from_plan = 1'b1;
                if (final_request && plan_release_with_last && (!detector_hold || release_request)) begin
                    det_tile_release <= 1'b1;
                    release_driven = 1'b1;
                    release_request = 1'b0;
                end
            end else if (plan_position >= plan_length && response_head == response_tail && !release_driven
                         && (!detector_hold || release_request)) begin
                if (release_wait == 0) begin
                    det_tile_release <= 1'b1;
                    release_driven = 1'b1;
                    release_request = 1'b0;
                end else begin
                    release_wait--;
                end
            end
        end else begin
            det_tile_release <= idle_release_pulse;
            idle_release_pulse = 1'b0;
            det_req_valid <= detector_idle_requests;
        end
    endtask

    function automatic void check_responses();
        bit due;
        due = response_head != response_tail && response_due[response_head % RESPONSE_SLOTS] == cycle;
        if (response_head != response_tail && response_due[response_head % RESPONSE_SLOTS] < cycle) begin
            fail("a response is overdue");
            response_head++;
        end
        if (seen_rsp_valid === 1'b1) begin
            if (!due) begin
                fail("det_rsp_valid with no response due");
            end else begin
                if (seen_rsp_data !== response_data[response_head % RESPONSE_SLOTS]) begin
                    fail($sformatf("det_rsp_data mismatch:\n  got      %h\n  expected %h", seen_rsp_data,
                                   response_data[response_head % RESPONSE_SLOTS]));
                end
                responses_checked++;
                response_head++;
            end
        end else if (due) begin
            fail("det_rsp_valid low when a response was due");
            response_head++;
        end
    endfunction

    // ports of the core domain, every cycle
    function automatic void check_core_ports();
        bit low_before;
        bit low_two_before;
        low_before = !core_history[1];
        low_two_before = !core_history[2];
        if (low_before) begin
            if (seen_tready !== 1'b0) fail("s_axis_tready not low in core reset");
            if (seen_req_ready !== 1'b0) fail("det_req_ready not low in core reset");
            if (seen_tile_ready !== 1'b0) fail("det_tile_ready not low in core reset");
            if (seen_rsp_valid !== 1'b0) fail("det_rsp_valid not low in core reset");
        end
        if (low_two_before) begin
            core_checks_on = 1'b1;
        end
        if (!core_checks_on) begin
            return;
        end
        if ($isunknown({seen_tready, seen_req_ready, seen_tile_ready, seen_rsp_valid, seen_tile_tag,
                        seen_rsp_data})) begin
            fail("unknown value on a core-domain output");
        end
        if (low_two_before && !low_before && seen_tready !== 1'b1) begin
            fail("s_axis_tready not high in the first cycle after core reset");
        end
        if (low_two_before) begin
            if (seen_rsp_data !== '0) fail("det_rsp_data not zero after core reset");
            if (seen_tile_tag !== '0) fail("det_tile_tag not zero after core reset");
        end
        if (seen_req_ready !== seen_tile_ready) begin
            fail("det_req_ready differs from det_tile_ready");
        end
        if (!low_before && !low_two_before) begin
            if (seen_rsp_valid !== 1'b1 && seen_rsp_data !== previous_rsp_data) begin
                fail("det_rsp_data changed while det_rsp_valid was low");
            end
            if (seen_tile_ready !== 1'b1 && seen_tile_tag !== previous_tile_tag) begin
                fail("det_tile_tag changed while det_tile_ready was low");
            end
            if (seen_tile_ready === 1'b1 && previous_tile_ready === 1'b1 && seen_tile_tag !== previous_tile_tag) begin
                fail("det_tile_tag changed while a tile was held");
            end
            if (previous_tile_ready === 1'b1 && seen_tile_ready !== 1'b1 && !previous_release) begin
                fail("det_tile_ready fell with no release");
            end
            if (previous_release && seen_tile_ready !== 1'b0) begin
                fail("det_tile_ready high in the cycle after a release");
            end
        end
    endfunction

    // The first edge that samples the core reset drops every section, tile and response in flight.
    function automatic void core_reset_begins();
        parse_index = 0;
        parse_discarding = 1'b0;
        expected_head = expected_tail;
        response_head = response_tail;
        detector_holding = 1'b0;
        release_driven = 1'b0;
        previous_conflict_free = 1'b1;
        last_release_cycle = cycle - RESPONSE_EDGE;
        for (int counter = 0; counter < COUNTERS; counter++) begin
            for (int index = 0; index < event_count[counter]; index++) begin
                if (event_hi[counter][index] > cycle) begin
                    event_hi[counter][index] = cycle;
                end
            end
            log_clear(counter, cycle, cycle + 2);
        end
        if (flush_on_reset) begin
            beats_sent = beats_pushed;
            beat_driven = 1'b0;
            s_axis_tvalid <= 1'b0;
        end
    endfunction

    task automatic drive_ingress();
        logic [255:0] noise_data;
        logic noise_last;
        logic [26:0] noise_user;
        noise_data = core_rng.bits256();
        noise_last = core_rng.chance(50);
        noise_user = 27'(core_rng.next());
        if (seen_tvalid && seen_tready) begin
            if (beat_driven) begin
                beat_accepted[beats_sent] = cycle;
                beats_sent++;
                beat_driven = 1'b0;
            end
            last_accept_cycle = cycle;
        end
        if (!beat_driven) begin
            if (beats_sent < beats_pushed && cycle >= beat_not_before[beats_sent]
                && cycle >= last_accept_cycle + beat_gap[beats_sent]) begin
                s_axis_tvalid <= 1'b1;
                s_axis_tdata <= beat_data[beats_sent];
                s_axis_tlast <= beat_last[beats_sent];
                s_axis_tuser <= beat_user[beats_sent];
                beat_offered[beats_sent] = cycle;
                beat_driven = 1'b1;
            end else begin
                s_axis_tvalid <= 1'b0;
                if (idle_noise) begin
                    s_axis_tdata <= noise_data;
                    s_axis_tlast <= noise_last;
                    s_axis_tuser <= noise_user;
                end
            end
        end
    endtask

    always @(posedge clk_core) begin
        core_history = {core_history[1:0], seen_rst_core_n};
        check_core_ports();
        if (seen_rst_core_n !== 1'b1) begin
            if (core_history[1] === 1'b1) begin
                core_reset_begins();
            end
            det_tile_release <= idle_release_pulse;
            idle_release_pulse = 1'b0;
            det_req_valid <= detector_idle_requests;
            det_req_beam <= 6'(core_rng.below(BEAMS));
            det_req_prb <= 3'(core_rng.below(PRBS));
            drive_ingress();
        end else begin
            check_responses();
            if (seen_tvalid && seen_tready) begin
                accept_beat(seen_tdata, seen_tlast, seen_tuser);
            end
            run_detector();
            drive_ingress();
        end
        previous_tile_ready = seen_tile_ready;
        previous_tile_tag = seen_tile_tag;
        previous_rsp_data = seen_rsp_data;
        previous_release = seen_release === 1'b1 && seen_tile_ready === 1'b1 && seen_rst_core_n === 1'b1;
    end

    // AXI4-Lite checks, every clk_cfg edge
    logic [2:0] cfg_history;
    bit cfg_checks_on;
    int reads_open;
    int write_addresses_open;
    int write_data_open;
    logic previous_rvalid;
    logic previous_rready;
    logic [31:0] previous_rdata;
    logic [1:0] previous_rresp;
    logic previous_bvalid;
    logic previous_bready;
    logic [1:0] previous_bresp;

    always @(posedge clk_cfg) begin
        bit low_before;
        bit low_two_before;
        cfg_history = {cfg_history[1:0], seen_rst_cfg_n};
        low_before = !cfg_history[1];
        low_two_before = !cfg_history[2];
        if (low_before) begin
            if (seen_awready !== 1'b0) fail("s_axil_awready not low in register reset");
            if (seen_wready !== 1'b0) fail("s_axil_wready not low in register reset");
            if (seen_arready !== 1'b0) fail("s_axil_arready not low in register reset");
            if (seen_bvalid !== 1'b0) fail("s_axil_bvalid not low in register reset");
            if (seen_rvalid !== 1'b0) fail("s_axil_rvalid not low in register reset");
            reads_open = 0;
            write_addresses_open = 0;
            write_data_open = 0;
        end
        if (low_two_before) begin
            cfg_checks_on = 1'b1;
        end
        if (cfg_checks_on) begin
            if ($isunknown({seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid, seen_rdata, seen_rresp,
                            seen_bresp})) begin
                fail("unknown value on an AXI4-Lite output");
            end
            if (low_two_before && !low_before) begin
                if (seen_awready !== 1'b1 || seen_wready !== 1'b1 || seen_arready !== 1'b1) begin
                    fail("AXI4-Lite ready outputs not high in the first cycle after register reset");
                end
            end
            if (low_two_before) begin
                if (seen_rdata !== '0 || seen_rresp !== '0 || seen_bresp !== '0) begin
                    fail("s_axil_rdata, rresp or bresp not zero after register reset");
                end
            end
            if (!low_before && !low_two_before) begin
                if (seen_rvalid !== 1'b1 && (seen_rdata !== previous_rdata || seen_rresp !== previous_rresp)) begin
                    fail("s_axil_rdata or rresp changed while s_axil_rvalid was low");
                end
                if (seen_bvalid !== 1'b1 && seen_bresp !== previous_bresp) begin
                    fail("s_axil_bresp changed while s_axil_bvalid was low");
                end
                if (previous_rvalid === 1'b1 && previous_rready !== 1'b1
                    && (seen_rvalid !== 1'b1 || seen_rdata !== previous_rdata || seen_rresp !== previous_rresp)) begin
                    fail("a read response changed before it was taken");
                end
                if (previous_bvalid === 1'b1 && previous_bready !== 1'b1
                    && (seen_bvalid !== 1'b1 || seen_bresp !== previous_bresp)) begin
                    fail("a write response changed before it was taken");
                end
                if (seen_rvalid === 1'b1 && reads_open == 0) begin
                    fail("s_axil_rvalid with no read outstanding");
                end
                if (seen_bvalid === 1'b1 && (write_addresses_open == 0 || write_data_open == 0)) begin
                    fail("s_axil_bvalid before both write address and data were taken");
                end
            end
        end
        if (!low_before && seen_rst_cfg_n === 1'b1) begin
            if (seen_arvalid && seen_arready) reads_open++;
            if (seen_awvalid && seen_awready) write_addresses_open++;
            if (seen_wvalid && seen_wready) write_data_open++;
            if (seen_rvalid && seen_rready) reads_open--;
            if (seen_bvalid && seen_bready) begin
                write_addresses_open--;
                write_data_open--;
            end
        end
        previous_rvalid = seen_rvalid;
        previous_rready = seen_rready;
        previous_rdata = seen_rdata;
        previous_rresp = seen_rresp;
        previous_bvalid = seen_bvalid;
        previous_bready = seen_bready;
        previous_bresp = seen_bresp;
    end

    // AXI4-Lite master. Inputs change at the falling edge of clk_core, because the simulator may not defer a
    // non-blocking assignment made outside an always block. A register reset ends a transfer and sets aborted.
    task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                             output int accept_cycle, input int ready_delay, output bit aborted);
        int wait_count;
        accept_cycle = -1;
        data = 'x;
        response = 'x;
        aborted = 1'b0;
        wait_count = 0;
        @(posedge clk_cfg);
        @(negedge clk_core);
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        s_axil_rready = ready_delay == 0;
        forever begin
            @(posedge clk_cfg);
            if (seen_rst_cfg_n !== 1'b1) begin
                @(negedge clk_core);
                s_axil_arvalid = 1'b0;
                s_axil_rready = 1'b0;
                aborted = 1'b1;
                return;
            end
            if (accept_cycle < 0 && seen_arvalid && seen_arready) begin
                accept_cycle = cycle;
            end
            if (seen_rvalid === 1'b1 && seen_rready) begin
                data = seen_rdata;
                response = seen_rresp;
                @(negedge clk_core);
                s_axil_rready = 1'b0;
                return;
            end
            if (seen_rvalid === 1'b1) begin
                wait_count++;
            end
            @(negedge clk_core);
            if (accept_cycle >= 0) begin
                s_axil_arvalid = 1'b0;
            end
            if (seen_rvalid === 1'b1 && wait_count >= ready_delay) begin
                s_axil_rready = 1'b1;
            end
        end
    endtask

    task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int order, input int spacing, input int ready_delay, output logic [1:0] response,
                              output int write_cycle, output int done_cycle, output bit aborted);
        bit address_done;
        bit data_done;
        bit address_offered;
        bit data_offered;
        int wait_count;
        int ready_count;
        response = 'x;
        write_cycle = -1;
        done_cycle = -1;
        aborted = 1'b0;
        address_done = 1'b0;
        data_done = 1'b0;
        wait_count = 0;
        ready_count = 0;
        address_offered = order != DATA_FIRST;
        data_offered = order != ADDRESS_FIRST;
        @(posedge clk_cfg);
        @(negedge clk_core);
        s_axil_awaddr = address;
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_awvalid = address_offered;
        s_axil_wvalid = data_offered;
        s_axil_bready = ready_delay == 0;
        forever begin
            @(posedge clk_cfg);
            if (seen_rst_cfg_n !== 1'b1) begin
                @(negedge clk_core);
                s_axil_awvalid = 1'b0;
                s_axil_wvalid = 1'b0;
                s_axil_bready = 1'b0;
                aborted = 1'b1;
                return;
            end
            if (seen_awvalid && seen_awready) begin
                address_done = 1'b1;
            end
            if (seen_wvalid && seen_wready) begin
                data_done = 1'b1;
            end
            if (address_done && data_done && write_cycle < 0) begin
                write_cycle = cycle;
            end
            if (seen_bvalid === 1'b1) begin
                if (done_cycle < 0) begin
                    done_cycle = cycle;
                end
                if (seen_bready) begin
                    response = seen_bresp;
                    @(negedge clk_core);
                    s_axil_bready = 1'b0;
                    return;
                end
                ready_count++;
            end
            @(negedge clk_core);
            if (address_done) begin
                s_axil_awvalid = 1'b0;
            end
            if (data_done) begin
                s_axil_wvalid = 1'b0;
            end
            if ((address_done && !data_offered) || (data_done && !address_offered)) begin
                if (wait_count >= spacing) begin
                    s_axil_wvalid = !data_done;
                    s_axil_awvalid = !address_done;
                    data_offered = 1'b1;
                    address_offered = 1'b1;
                end
                wait_count++;
            end
            if (seen_bvalid === 1'b1 && ready_count >= ready_delay) begin
                s_axil_bready = 1'b1;
            end
        end
    endtask

    function automatic logic [11:0] counter_address(input int counter);
        case (counter)
            SAT: return SAT_COUNT_ADDRESS;
            STALL: return STALL_COUNT_ADDRESS;
            MALFORMED: return MALFORMED_COUNT_ADDRESS;
            SECTIONS: return SECTION_COUNT_ADDRESS;
            default: return DISCARD_COUNT_ADDRESS;
        endcase
    endfunction

    function automatic string counter_name(input int counter);
        case (counter)
            SAT: return "SAT_COUNT";
            STALL: return "STALL_COUNT";
            MALFORMED: return "MALFORMED_COUNT";
            SECTIONS: return "SECTION_COUNT";
            default: return "DISCARD_COUNT";
        endcase
    endfunction

    task automatic read_register(input logic [11:0] address, output logic [31:0] data, output int accept_cycle);
        logic [1:0] response;
        bit aborted;
        int ready_delay;
        ready_delay = register_rng.below(8);
        if (ready_delay > 3) begin
            ready_delay = 0;
        end
        axil_read(address, data, response, accept_cycle, ready_delay, aborted);
        if (aborted) begin
            fail($sformatf("read of %h ended by a register reset", address));
        end else if (response !== RESPONSE_OKAY) begin
            fail($sformatf("read of %h answered %0d", address, response));
        end
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data, input int order,
                                  output logic [1:0] response);
        int write_cycle;
        int done_cycle;
        bit aborted;
        logic [3:0] strobe;
        int spacing;
        int ready_delay;
        strobe = 4'(register_rng.next());
        spacing = register_rng.below(4);
        ready_delay = register_rng.below(8);
        if (ready_delay > 3) begin
            ready_delay = 0;
        end
        axil_write(address, data, strobe, order, spacing, ready_delay, response, write_cycle, done_cycle, aborted);
        if (aborted) begin
            fail($sformatf("write of %h ended by a register reset", address));
            return;
        end
        for (int counter = 0; counter < COUNTERS; counter++) begin
            if (address[11:2] == counter_address(counter)[11:2] && response === RESPONSE_OKAY) begin
                log_clear(counter, write_cycle, done_cycle);
            end
        end
    endtask

    // Reads a counter and checks it against the events the bench has seen.
    task automatic check_counter(input int counter, output logic [31:0] value);
        int accept_cycle;
        longint lower;
        longint upper;
        int current;
        read_register(counter_address(counter), value, accept_cycle);
        if (counter == STALL) begin
            current = -1;
            for (int index = 0; index < clear_count[STALL]; index++) begin
                if (clear_done[STALL][index] <= accept_cycle) begin
                    current = index;
                end
            end
            if (current >= 0 && last_conflict_cycle < clear_write[STALL][current] - 64 && value !== 0) begin
                fail($sformatf("STALL_COUNT reads %0d with no bank conflict possible since it was cleared", value));
            end
        end else begin
            counter_bounds(counter, accept_cycle, lower, upper);
            if ($isunknown(value) || longint'(value) < lower || longint'(value) > upper) begin
                fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(counter), value, lower, upper));
            end
        end
        if (verbose) begin
            $display("%0t: %s = %0d", $time, counter_name(counter), value);
        end
    endtask

    task automatic clear_counter(input int counter, input int order);
        logic [1:0] response;
        write_register(counter_address(counter), register_rng.next(), order, response);
        if (response !== RESPONSE_OKAY) begin
            fail($sformatf("clear of %s answered %0d", counter_name(counter), response));
        end
    endtask

    task automatic check_status(input int first_state, input int second_state);
        logic [31:0] value;
        int accept_cycle;
        read_register(STATUS_ADDRESS, value, accept_cycle);
        if (!((value[1:0] == 2'(first_state) && value[3:2] == 2'(second_state))
              || (value[1:0] == 2'(second_state) && value[3:2] == 2'(first_state))) || value[31:4] != 0) begin
            fail($sformatf("STATUS reads %h, expected halves in states %0d and %0d", value, first_state,
                           second_state));
        end
    endtask

    task automatic check_all_counters();
        logic [31:0] value;
        for (int counter = 0; counter < COUNTERS; counter++) begin
            check_counter(counter, value);
        end
    endtask

    // sequencing helpers

    function automatic bit bench_idle();
        return beats_sent == beats_pushed && expected_head == expected_tail && !detector_holding
               && response_head == response_tail && parse_index == 0 && !parse_discarding;
    endfunction

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk_core);
    endtask

    task automatic wait_idle();
        do begin
            @(negedge clk_core);
        end while (!bench_idle());
        wait_cycles(64);
        settle();
    endtask

    // wait until the last complete section can have left the filling state
    task automatic wait_settled();
        `WAIT_FOR(expected_tail == 0 || cycle - expected_last_cycle[(expected_tail - 1) % TILE_SLOTS] > 32);
    endtask

    // low for length edges of clk_core
    task automatic core_reset(input int length);
        @(negedge clk_core);
        rst_core_n = 1'b0;
        wait_cycles(length);
        rst_core_n = 1'b1;
    endtask

    // A core reset of length edges while the sender holds beat held_beat, offered from the first edge that
    // samples the reset
    task automatic reset_holding(input int held_beat, input int length, output int release_edge);
        @(negedge clk_core);
        rst_core_n = 1'b0;
        beat_not_before[held_beat] = cycle + 1;
        wait_cycles(length);
        rst_core_n = 1'b1;
        release_edge = cycle + 1;
    endtask

    function automatic int section_stall(input int section);
        int stall;
        int first;
        first = section_first_beat[section];
        stall = 0;
        for (int beat = first; beat < first + section_length[section]; beat++) begin
            if (beat_accepted[beat] < 0 || beat_offered[beat] < 0) begin
                return NEVER;
            end
            stall += beat_accepted[beat] - beat_offered[beat] - 1;
        end
        return stall;
    endfunction

    function automatic int section_cycles(input int section);
        int first;
        first = section_first_beat[section];
        return beat_accepted[first + section_length[section] - 1] - beat_offered[first];
    endfunction

    task automatic report_state();
        $display("state: beats %0d of %0d sent, tiles %0d complete and %0d presented, detector %s at %0d of %0d, %0d responses due, parse beat %0d",
                 beats_sent, beats_pushed, tiles_completed, tiles_presented, detector_holding ? "holding" : "idle",
                 plan_position, plan_length, response_tail - response_head, parse_index);
    endtask

    task automatic default_detector();
        detector_mode = READ_SWEEP;
        detector_idle_percent = 0;
        detector_repeats = 0;
        detector_sample_count = 64;
        detector_release_delay = 0;
        detector_last_percent = 0;
        detector_final_index[0] = -1;
        detector_final_index[1] = -1;
        detector_idle_requests = 1'b0;
        detector_hold = 1'b0;
    endtask

    // tests

    task automatic test_workload();
        masks_t masks;
        int start;
        int first_section;
        int figure;
        int records_per_kcycle;
        full_masks(masks);
        idle_noise = 1'b0;
        first_section = sections_pushed;
        start = cycle + 2;
        for (int section = 0; section < 5; section++) begin
            push_section(masks, EXPONENT_ANY, start + LINE_RATE_CYCLES * section, 0, -1, 0);
        end
        wait_idle();
        check_all_counters();
        figure = NEVER;
        for (int section = first_section; section < sections_pushed; section++) begin
            records_per_kcycle = 1000 * section_records[section] / (section_cycles(section) - 2);
            if (records_per_kcycle < figure) begin
                figure = records_per_kcycle;
            end
            if (section_stall(section) != 0) begin
                fail($sformatf("section %0d waited %0d cycles with every beam active and a free half", section,
                               section_stall(section)));
            end
        end
        if (tiles_bounded != 5) begin
            fail($sformatf("only %0d of 5 tiles had their ready latency checked", tiles_bounded));
        end
        $display("FIGURE records_per_kcycle %0d", figure);
    endtask

    task automatic test_backtoback();
        masks_t masks;
        int first_section;
        int longest;
        int stall;
        full_masks(masks);
        first_section = sections_pushed;
        for (int section = 0; section < 5; section++) begin
            push_section(masks, EXPONENT_MILD, cycle + 2, 0, -1, 0);
        end
        wait_idle();
        check_all_counters();
        longest = 0;
        for (int section = first_section; section < sections_pushed; section++) begin
            stall = section_stall(section);
            if (stall > longest) begin
                longest = stall;
            end
            if (stall > TILE_READY_BOUND + TILE_READ_CYCLES + DETECTOR_DELAY - section_length[section]) begin
                fail($sformatf("section %0d waited %0d cycles, bound %0d", section, stall,
                               TILE_READY_BOUND + TILE_READ_CYCLES + DETECTOR_DELAY - section_length[section]));
            end
        end
        $display("FIGURE tile_wait_cycles %0d", longest);
    endtask

    task automatic push_random_section(input int gap_percent, input int start_cycle);
        masks_t masks;
        int kind;
        int last_at;
        int group_index;
        int percent;
        int prb;
        logic [63:0] mask;
        kind = rng.below(20);
        group_index = rng.below(2);
        percent = rng.below(51);
        prb = rng.below(PRBS);
        mask = rng.mask(50);
        last_at = -1;
        case (kind)
            0, 1: full_masks(masks);
            2, 3, 4: random_masks(masks, 90);
            5, 6, 7, 8: random_masks(masks, 10 + rng.below(40));
            9, 10, 11: group_masks(masks, group_index, 50 + percent);
            12: empty_masks(masks);
            13, 14: begin
                random_masks(masks, 60);
                for (int empty = 0; empty <= prb % 4; empty++) begin
                    masks[empty] = '0;
                end
            end
            15, 16: begin
                empty_masks(masks);
                masks[prb] = percent < 25 ? '1 : mask;
            end
            default: random_masks(masks, 5 + rng.below(90));
        endcase
        if (kind == 17) begin
            last_at = rng.below(2 + payload_beats(popcount64(masks[0]) * 8));
            push_section(masks, EXPONENT_ANY, start_cycle, gap_percent, last_at, 0);
            push_stray(rng.below(3), rng.chance(30));
        end else if (kind == 18) begin
            push_section(masks, EXPONENT_ANY, start_cycle, gap_percent, -1, 1 + rng.below(4));
        end else if (kind == 19) begin
            last_at = rng.below(3 + payload_beats(active_count(masks)));
            push_section(masks, EXPONENT_ANY, start_cycle, gap_percent, last_at, 0, 1'b1);
        end else begin
            push_section(masks, EXPONENT_ANY, start_cycle, gap_percent, -1, 0);
        end
    endtask

    task automatic test_random();
        masks_t masks;
        int first_section;
        int start;
        int stall;
        int bound;
        int longest;
        int group_index;
        int pause;
        first_section = sections_pushed;
        if (!line_rate) begin
            detector_mode = READ_RANDOM;
            detector_idle_percent = 25;
            detector_repeats = 16;
            detector_release_delay = 6;
            detector_last_percent = 30;
            for (int section = 0; section < 9; section++) begin
                start = cycle + rng.below(300);
                push_random_section(20, start);
                pause = rng.below(1000);
                if (pause < 400) begin
                    wait_cycles(pause);
                end
            end

            // a section left open is ended by the next start beat
            random_masks(masks, 20);
            push_section(masks, EXPONENT_ANY, 0, 20, -1, 0);
            wait_idle();
            check_all_counters();
            return;
        end

        // sparse sections at the line rate outrun the detector
        detector_mode = READ_RANDOM;
        start = cycle + 2;
        for (int section = 0; section < 10; section++) begin
            if (section % 2 == 0) begin
                group_index = rng.below(2);
                group_masks(masks, group_index, 20 + rng.below(30));
            end else begin
                random_masks(masks, 5 + rng.below(25));
            end
            push_section(masks, EXPONENT_ANY, start, 0, -1, 0);
            start += section_length[sections_pushed - 1] * LINE_RATE_CYCLES / 450;
        end
        wait_idle();
        check_all_counters();
        longest = 0;
        for (int section = first_section; section < sections_pushed; section++) begin
            stall = section_stall(section);
            bound = TILE_READY_BOUND + TILE_READ_CYCLES + DETECTOR_DELAY;
            if (stall > longest) begin
                longest = stall;
            end
            if (stall > bound) begin
                fail($sformatf("section %0d waited %0d cycles, bound %0d", section, stall, bound));
            end
        end
        $display("longest wait of a sparse section at the line rate: %0d cycles", longest);
    endtask

    // A malformed section from an idle block, then at once a section with every beam active. Let edge e accept
    // the beat that ends the malformed section (its tlast beat, or the start beat after it) and edge m the beat
    // that completed its last whole record. With no stall, the third beat of the next section is accepted at
    // edge e + 4, or at m + 7 when that is later.
    task automatic check_drain(input masks_t masks, input int last_at, input int extra, input bit no_last);
        masks_t full;
        int first;
        int next;
        int whole;
        int ending;
        int complete;
        int expected;
        first = beats_pushed;
        push_section(masks, EXPONENT_MILD, 0, 0, last_at, extra, no_last);
        next = beats_pushed;
        full_masks(full);
        push_section(full, EXPONENT_MILD, 0, 0, -1, 0);
        wait_idle();
        whole = 0;
        if (next - first > 2) begin
            whole = BEAT_BITS * (next - first - 2) / RECORD_BITS;
        end
        if (whole > active_count(masks)) begin
            whole = active_count(masks);
        end
        ending = no_last ? beat_accepted[next] : beat_accepted[next - 1];
        expected = ending + 4;
        if (whole > 0) begin
            complete = beat_accepted[first + 2 + (RECORD_BITS * whole - 1) / BEAT_BITS];
            if (complete + 7 > expected) begin
                expected = complete + 7;
            end
        end
        if (beat_accepted[next + 2] != expected) begin
            fail($sformatf("malformed section of %0d beats ended at %0d: next beat 2 accepted at %0d, expected %0d",
                           next - first, ending, beat_accepted[next + 2], expected));
        end
    endtask

    task automatic test_malformed();
        masks_t masks;
        logic [31:0] value;
        int payload;
        detector_mode = READ_SAMPLE;
        detector_sample_count = 48;
        random_masks(masks, 30);
        push_section(masks, EXPONENT_ANY, 0, 10, -1, 0);
        random_masks(masks, 50);
        push_section(masks, EXPONENT_ANY, 0, 10, 2 + payload_beats(32 * 8) / 2, 0);
        random_masks(masks, 20);
        push_section(masks, EXPONENT_ANY, 0, 10, -1, 0);
        random_masks(masks, 50);
        push_section(masks, EXPONENT_ANY, 0, 10, 0, 0);
        random_masks(masks, 50);
        push_section(masks, EXPONENT_ANY, 0, 10, 1, 0);
        random_masks(masks, 25);
        push_section(masks, EXPONENT_ANY, 0, 10, -1, 0);
        random_masks(masks, 15);
        push_section(masks, EXPONENT_ANY, 0, 10, -1, 3);
        random_masks(masks, 5);
        push_section(masks, EXPONENT_ANY, 0, 10, -1, 1);
        random_masks(masks, 40);
        push_section(masks, EXPONENT_ANY, 0, 10, -1, 0);
        full_masks(masks);
        push_section(masks, EXPONENT_SATURATE, 0, 0, 2 + 100, 0);
        random_masks(masks, 35);
        push_section(masks, EXPONENT_ANY, 0, 10, -1, 0);
        wait_idle();
        check_all_counters();
        check_counter(MALFORMED, value);
        if (value != 6 || malformed_seen != 6) begin
            fail($sformatf("MALFORMED_COUNT reads %0d, the bench saw %0d, 6 were sent", value, malformed_seen));
        end
        check_counter(SECTIONS, value);
        if (value != 5) begin
            fail($sformatf("SECTION_COUNT reads %0d, 5 well-formed sections were sent", value));
        end

        // Sections in one bank group stall the front end on a full replay buffer. Each is cut or made long at a
        // different beat, and a good section follows at once.
        detector_mode = READ_ACTIVE;
        detector_sample_count = 16;
        for (int cut = 0; cut < 14; cut++) begin
            group_masks(masks, cut % 2, 100);
            if (cut < 12) begin
                push_section(masks, EXPONENT_ANY, 0, 0, 8 + 3 * cut, 0);
            end else begin
                push_section(masks, EXPONENT_ANY, 0, 0, -1, cut - 11);
            end
            random_masks(masks, 10 + 5 * cut);
            push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        end
        wait_idle();
        check_all_counters();
        if (malformed_seen != 20) begin
            fail($sformatf("the bench saw %0d malformed sections, 20 were sent", malformed_seen));
        end

        // Beats after an early tlast are discarded up to the next start beat, a tlast among them included.
        random_masks(masks, 30);
        push_section(masks, EXPONENT_ANY, 0, 0, 12, 0);
        push_stray(2, 1'b1);
        push_stray(1, 1'b0);
        random_masks(masks, 30);
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        wait_idle();
        check_all_counters();
        check_counter(DISCARD, value);
        if (value != 3 || discards_seen != 3) begin
            fail($sformatf("DISCARD_COUNT reads %0d, the bench saw %0d, 3 were sent", value, discards_seen));
        end

        // A start beat ends the open section wherever it comes: in place of mask beat 1, at payload beats from
        // the first to the expected last, and after a long section whose tlast never came. Each such section
        // is malformed, nothing is discarded, and the two sections after it arrive whole.
        detector_mode = READ_ACTIVE;
        detector_sample_count = 8;
        for (int cut = 0; cut < 12; cut++) begin
            random_masks(masks, 12);
            payload = payload_beats(active_count(masks));
            case (cut)
                0: push_section(masks, EXPONENT_ANY, 0, 0, 0, 0, 1'b1);
                1: push_section(masks, EXPONENT_ANY, 0, 0, 1, 0, 1'b1);
                2: push_section(masks, EXPONENT_ANY, 0, 0, 2, 0, 1'b1);
                3: push_section(masks, EXPONENT_ANY, 0, 0, 20, 0, 1'b1);
                4: push_section(masks, EXPONENT_ANY, 0, 0, 1 + payload / 2, 0, 1'b1);
                5: push_section(masks, EXPONENT_ANY, 0, 0, payload - 1, 0, 1'b1);
                6: push_section(masks, EXPONENT_ANY, 0, 0, payload, 0, 1'b1);
                7: push_section(masks, EXPONENT_ANY, 0, 0, -1, 0, 1'b1);
                8: push_section(masks, EXPONENT_ANY, 0, 0, -1, 1, 1'b1);
                9: push_section(masks, EXPONENT_ANY, 0, 0, -1, 3, 1'b1);
                10: begin
                    empty_masks(masks);
                    push_section(masks, EXPONENT_ANY, 0, 0, 0, 0, 1'b1);
                end
                default: begin
                    empty_masks(masks);
                    push_section(masks, EXPONENT_ANY, 0, 0, -1, 0, 1'b1);
                end
            endcase
            random_masks(masks, 20);
            push_section(masks, EXPONENT_ANY, 0, cut % 3 == 0 ? 10 : 0, -1, 0);
            random_masks(masks, 5);
            push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
            wait_idle();
            check_all_counters();
        end
        if (malformed_seen != 33) begin
            fail($sformatf("the bench saw %0d malformed sections, 33 were sent", malformed_seen));
        end

        // The same in one bank group, so the front end stalls on a full replay buffer while the section ends.
        for (int cut = 0; cut < 12; cut++) begin
            group_masks(masks, cut % 2, 100);
            push_section(masks, EXPONENT_ANY, 0, 0, cut < 10 ? 2 + 5 * cut : -1, cut < 10 ? 0 : cut - 10, 1'b1);
            random_masks(masks, 10 + 5 * cut);
            push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        end
        wait_idle();
        check_all_counters();
        check_counter(MALFORMED, value);
        if (value != 45 || malformed_seen != 45) begin
            fail($sformatf("MALFORMED_COUNT reads %0d, the bench saw %0d, 45 were sent", value, malformed_seen));
        end
        check_counter(DISCARD, value);
        if (value != 3) begin
            fail($sformatf("DISCARD_COUNT reads %0d after sections ended by start beats, 3 were sent", value));
        end

        // the edge at which the input is taken again after a malformed section
        detector_mode = READ_SAMPLE;
        detector_sample_count = 4;
        full_masks(masks);
        check_drain(masks, 0, 0, 1'b0);
        check_drain(masks, 1, 0, 1'b0);
        check_drain(masks, 0, 0, 1'b1);
        for (int k = 0; k < 4; k++) begin
            check_drain(masks, 2 + 6 * k, 0, 1'b0);
            check_drain(masks, 1 + 6 * k, 0, 1'b1);
        end
        empty_masks(masks);
        check_drain(masks, -1, 1, 1'b0);
        check_drain(masks, -1, 0, 1'b1);
        check_drain(masks, 0, 0, 1'b1);
        masks[0] = 64'hFF;
        for (int k = 0; k < 4; k++) begin
            masks[1] = 64'h1 << k;
            check_drain(masks, 2 + k, 0, 1'b0);
            check_drain(masks, -1, k + 1, 1'b0);
            check_drain(masks, -1, k, 1'b1);
        end

        // Sections in one bank group whose expected last beat comes without tlast, each followed at once by a
        // start beat. The window closes on the start beat with the last records still in the rotator, and in
        // the first two a full replay buffer holds them there for another cycle. The drain must wait for them,
        // because the flush would part them from their join entries.
        detector_mode = READ_ACTIVE;
        for (int section = 0; section < 14; section++) begin
            if (section < 2) begin
                held_rotator_masks(section, masks);
            end else begin
                group_masks(masks, section % 2, 30 + 5 * section);
            end
            push_section(masks, EXPONENT_MILD, 0, 0, -1, 0, 1'b1);
            random_masks(masks, 30);
            push_section(masks, EXPONENT_MILD, 0, 0, -1, 0);
            wait_idle();
        end
        check_all_counters();
        check_counter(MALFORMED, value);
        if (value != malformed_seen) begin
            fail($sformatf("MALFORMED_COUNT reads %0d, the bench saw %0d", value, malformed_seen));
        end
    endtask

    task automatic test_reset_core();
        masks_t masks;
        logic [31:0] value;
        logic [1:0] response;
        int accept_cycle;
        int release_edge;
        int first_beat;
        int held_beat;
        int length;
        int tiles_before;
        bit aborted;

        // a tile held and read slowly, the next section halfway in
        detector_mode = READ_SWEEP;
        detector_idle_percent = 50;
        full_masks(masks);
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        `WAIT_FOR(tiles_presented == 1 && plan_position > 50 && parse_index > 100);
        fork
            begin
                core_reset(80);
                release_edge = cycle + 1;
            end
            begin
                axil_read(SECTION_COUNT_ADDRESS, value, response, accept_cycle, 6, aborted);
                if (aborted || response !== RESPONSE_OKAY) fail("register read across the core reset failed");
                detector_idle_requests = 1'b1;
                read_register(ID_ADDRESS, value, accept_cycle);
                if (value !== ID_VALUE) fail($sformatf("ID reads %h in core reset", value));
                check_status(HALF_FREE, HALF_FREE);
                check_counter(SAT, value);
                if (value !== 0) fail($sformatf("SAT_COUNT reads %0d in core reset", value));
                check_counter(SECTIONS, value);
                if (value !== 0) fail($sformatf("SECTION_COUNT reads %0d in core reset", value));
                if (rst_core_n !== 1'b0) fail("the register reads took longer than the core reset");
            end
            begin
                wait_cycles(3);
                random_masks(masks, 50);
                first_beat = beats_pushed;
                push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
            end
        join
        detector_idle_requests = 1'b0;
        `WAIT_FOR(beat_accepted[first_beat] >= 0);
        if (beat_accepted[first_beat] != release_edge + 1) begin
            fail($sformatf("first beat after core reset accepted at %0d, the reset ended at %0d",
                           beat_accepted[first_beat], release_edge));
        end
        wait_idle();
        check_all_counters();

        // one-cycle reset with a tile held, one ready and the next section waiting
        detector_mode = READ_SAMPLE;
        detector_idle_percent = 0;
        detector_hold = 1'b1;
        random_masks(masks, 30);
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        full_masks(masks);
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        `WAIT_FOR(detector_holding && expected_tail - expected_head == 1 && beat_driven
                  && cycle - beat_offered[beats_sent] > 4);
        wait_settled();
        check_status(HALF_HELD, HALF_READY);
        core_reset(1);
        release_edge = cycle + 1;
        detector_hold = 1'b0;
        first_beat = beats_pushed;
        random_masks(masks, 40);
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        `WAIT_FOR(beat_accepted[first_beat] >= 0);
        if (beat_accepted[first_beat] != release_edge + 1) begin
            fail($sformatf("first beat after a one-cycle core reset accepted at %0d, the reset ended at %0d",
                           beat_accepted[first_beat], release_edge));
        end
        wait_idle();
        check_all_counters();

        // A one-cycle core reset sampled 1 to 12 edges after the last beat of an empty section. The bench drops
        // the section at the reset, so a tile presented after it fails.
        detector_mode = READ_SAMPLE;
        detector_sample_count = 4;
        for (int delay = 1; delay <= 12; delay++) begin
            empty_masks(masks);
            first_beat = beats_pushed;
            push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
            `WAIT_FOR(beat_accepted[first_beat + 1] >= 0);
            wait_cycles(delay - 1);
            rst_core_n = 1'b0;
            @(negedge clk_core);
            rst_core_n = 1'b1;
            if (beat_accepted[first_beat + 1] + delay != cycle) begin
                fail($sformatf("core reset sampled at %0d, %0d edges after the last beat at %0d", cycle, delay,
                               beat_accepted[first_beat + 1]));
            end
            wait_cycles(24);
        end

        // A one-cycle core reset at the edge that accepts a request, and at each of the three after it. No
        // response may follow.
        detector_mode = READ_SWEEP;
        for (int delay = 0; delay < 4; delay++) begin
            random_masks(masks, 30);
            push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
            `WAIT_FOR(detector_holding && plan_position > 8 && det_req_valid === 1'b1 && det_req_ready === 1'b1);
            accept_cycle = cycle + 1;
            wait_cycles(delay);
            rst_core_n = 1'b0;
            @(negedge clk_core);
            rst_core_n = 1'b1;
            if (accept_cycle + delay != cycle) begin
                fail($sformatf("core reset sampled at %0d, %0d edges after the request at %0d", cycle, delay,
                               accept_cycle));
            end
            wait_cycles(16);
        end
        random_masks(masks, 30);
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        wait_idle();
        check_all_counters();

        // A core reset cuts a section while the sender still holds its last two payload beats, both quiet. They
        // must be discarded and counted, because a framer that took them as mask beats would present an empty
        // tile, and the next section must arrive whole. The second round cuts a section after mask beat 0.
        flush_on_reset = 1'b0;
        detector_mode = READ_ACTIVE;
        detector_sample_count = 16;
        for (int round = 0; round < 2; round++) begin
            random_masks(masks, round == 0 ? 10 : 1);
            first_beat = beats_pushed;
            push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
            length = section_length[sections_pushed - 1];
            held_beat = round == 0 ? first_beat + length - 2 : first_beat + 1;
            if (round == 0) begin
                beat_data[held_beat] = '0;
                beat_data[held_beat + 1] = '0;
            end
            beat_not_before[held_beat] = NEVER;
            random_masks(masks, 30);
            push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
            `WAIT_FOR(beats_sent == held_beat);
            wait_cycles(8);
            reset_holding(held_beat, round == 0 ? 1 : 12, release_edge);
            tiles_before = tiles_presented;
            `WAIT_FOR(beat_accepted[held_beat] >= 0);
            if (beat_accepted[held_beat] != release_edge + 1) begin
                fail($sformatf("held beat accepted at %0d, the core reset ended at %0d", beat_accepted[held_beat],
                               release_edge));
            end
            wait_idle();
            check_all_counters();
            check_counter(DISCARD, value);
            if (value != first_beat + length - held_beat) begin
                fail($sformatf("DISCARD_COUNT reads %0d after a core reset that left %0d beats of a section", value,
                               first_beat + length - held_beat));
            end
            check_counter(SECTIONS, value);
            if (value != 1 || tiles_presented != tiles_before + 1) begin
                fail($sformatf("SECTION_COUNT reads %0d, %0d tiles presented after a core reset in mid-section",
                               value, tiles_presented - tiles_before));
            end
        end

        // A core reset between sections with the next start beat already held loses no section and discards
        // nothing. The start beat is taken in the first cycle after the reset.
        for (int round = 0; round < 2; round++) begin
            random_masks(masks, 20);
            push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
            first_beat = beats_pushed;
            random_masks(masks, 40);
            push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
            beat_not_before[first_beat] = NEVER;
            `WAIT_FOR(beats_sent == first_beat);
            wait_cycles(round == 0 ? 2 : 40);
            reset_holding(first_beat, round == 0 ? 1 : 6, release_edge);
            tiles_before = tiles_presented;
            `WAIT_FOR(beat_accepted[first_beat] >= 0);
            if (beat_accepted[first_beat] != release_edge + 1) begin
                fail($sformatf("held start beat accepted at %0d, the core reset ended at %0d",
                               beat_accepted[first_beat], release_edge));
            end
            wait_idle();
            check_all_counters();
            check_counter(DISCARD, value);
            if (value != 0) begin
                fail($sformatf("DISCARD_COUNT reads %0d after a core reset between sections", value));
            end
            check_counter(SECTIONS, value);
            if (value != 1 || tiles_presented != tiles_before + 1) begin
                fail($sformatf("SECTION_COUNT reads %0d, %0d tiles presented after a core reset between sections",
                               value, tiles_presented - tiles_before));
            end
        end
        flush_on_reset = 1'b1;
    endtask

    task automatic test_reset_cfg();
        masks_t masks;
        logic [31:0] value;
        logic [1:0] response;
        int accept_cycle;
        int write_cycle;
        int done_cycle;
        int release_edge;
        bit read_aborted;
        bit write_aborted;

        detector_mode = READ_SWEEP;
        full_masks(masks);
        for (int section = 0; section < 3; section++) begin
            push_section(masks, EXPONENT_ANY, cycle + 2 + 600 * section, 0, -1, 0);
        end
        `WAIT_FOR(tiles_presented == 1 && plan_position > 20);

        // a read waiting for rready and a write waiting for its data
        fork
            begin
                axil_read(STATUS_ADDRESS, value, response, accept_cycle, 40, read_aborted);
            end
            begin
                axil_write(ID_ADDRESS, 32'h0, 4'hF, ADDRESS_FIRST, 40, 0, response, write_cycle, done_cycle,
                           write_aborted);
            end
            begin
                repeat (8) @(posedge clk_cfg);
                @(negedge clk_core);
                rst_cfg_n = 1'b0;
                repeat (4) @(posedge clk_cfg);
                @(negedge clk_core);
                rst_cfg_n = 1'b1;
            end
        join
        if (!read_aborted || !write_aborted) begin
            fail("a transfer in flight was not ended by the register reset");
        end
        release_edge = cycle + 2;

        // a read and a write in the first cycle after the reset
        fork
            begin
                axil_read(ID_ADDRESS, value, response, accept_cycle, 0, read_aborted);
                if (accept_cycle != release_edge + 2) begin
                    fail($sformatf("read after register reset accepted at %0d, the reset ended at %0d", accept_cycle,
                                   release_edge));
                end
                if (value !== ID_VALUE || response !== RESPONSE_OKAY) begin
                    fail($sformatf("ID reads %h (%0d) after register reset", value, response));
                end
            end
            begin
                axil_write(12'h024, 32'hFFFF_FFFF, 4'hF, TOGETHER, 0, 0, response, write_cycle, done_cycle,
                           write_aborted);
                if (write_cycle != release_edge + 2) begin
                    fail($sformatf("write after register reset accepted at %0d, the reset ended at %0d", write_cycle,
                                   release_edge));
                end
                if (response !== RESPONSE_SLVERR) begin
                    fail($sformatf("write of an unmapped address answered %0d", response));
                end
            end
        join
        check_all_counters();
        wait_idle();
        check_all_counters();
        check_counter(SECTIONS, value);
        if (value != 3) begin
            fail($sformatf("SECTION_COUNT reads %0d after three sections and a register reset", value));
        end

        // A register reset with no transfer open must still clear the read data of the last read. The port
        // checks see it in the first cycles after the reset.
        read_register(ID_ADDRESS, value, accept_cycle);
        repeat (2) @(posedge clk_cfg);
        @(negedge clk_core);
        rst_cfg_n = 1'b0;
        repeat (3) @(posedge clk_cfg);
        @(negedge clk_core);
        rst_cfg_n = 1'b1;
        read_register(ID_ADDRESS, value, accept_cycle);
        if (value !== ID_VALUE) fail($sformatf("ID reads %h after an idle register reset", value));
    endtask

    task automatic test_regs();
        masks_t masks;
        logic [31:0] value;
        logic [31:0] read_value;
        logic [1:0] response;
        int accept_cycle;
        int write_cycle;
        int done_cycle;
        int order;
        bit aborted;

        // identity and geometry
        read_register(ID_ADDRESS, value, accept_cycle);
        if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
        read_register(ID_ADDRESS | 12'h3, value, accept_cycle);
        if (value !== ID_VALUE) fail($sformatf("ID at offset 3 reads %h", value));
        read_register(GEOMETRY_ADDRESS, value, accept_cycle);
        if (value[7:0] != 64 || value[15:8] != 8 || value[31:20] != 512 || value[19:16] < 2 || value[19:16] > 5) begin
            fail($sformatf("GEOMETRY reads %h", value));
        end
        $display("replay buffer depth %0d", value[19:16]);
        check_status(HALF_FREE, HALF_FREE);
        check_all_counters();

        // unmapped addresses and read-only registers
        for (int index = 0; index < 4; index++) begin
            logic [11:0] address;
            address = index == 0 ? 12'h00C : index == 1 ? 12'h024 : index == 2 ? 12'h104 : 12'hFFC;
            axil_read(address, value, response, accept_cycle, 0, aborted);
            if (response !== RESPONSE_SLVERR || value !== 0) begin
                fail($sformatf("read of unmapped %h answered %0d with %h", address, response, value));
            end
            axil_write(address, 32'hFFFF_FFFF, 4'hF, index % 3, 2, 0, response, write_cycle, done_cycle, aborted);
            if (response !== RESPONSE_SLVERR) begin
                fail($sformatf("write of unmapped %h answered %0d", address, response));
            end
        end
        for (int index = 0; index < 3; index++) begin
            logic [11:0] address;
            address = 12'(4 * index);
            axil_write(address, 32'h1234_5678, 4'hF, index, 3, 2, response, write_cycle, done_cycle, aborted);
            if (response !== RESPONSE_OKAY) begin
                fail($sformatf("write of read-only %h answered %0d", address, response));
            end
        end
        read_register(ID_ADDRESS, value, accept_cycle);
        if (value !== ID_VALUE) fail($sformatf("ID reads %h after a write", value));
        read_register(GEOMETRY_ADDRESS, read_value, accept_cycle);
        if (read_value[7:0] != 64 || read_value[31:20] != 512) fail($sformatf("GEOMETRY reads %h after a write", read_value));
        check_status(HALF_FREE, HALF_FREE);

        // a saturating section with clears while SAT_COUNT counts every cycle
        detector_mode = READ_SAMPLE;
        detector_sample_count = 32;
        detector_hold = 1'b1;
        full_masks(masks);
        push_section(masks, EXPONENT_SATURATE, 0, 0, -1, 0);
        `WAIT_FOR(parse_index > 20);
        order = 0;
        for (int clear_index = 0; clear_index < 6; clear_index++) begin
            wait_cycles(10 + rng.below(40));
            clear_counter(SAT, order);
            order = (order + 1) % 3;
            check_counter(SAT, value);
        end

        // a read and a clear accepted together
        fork
            check_counter(SAT, value);
            clear_counter(SAT, TOGETHER);
        join
        check_counter(SAT, value);

        // states of the halves
        `WAIT_FOR(detector_holding && plan_position == plan_length);
        wait_cycles(8);
        check_status(HALF_HELD, HALF_FREE);
        random_masks(masks, 30);
        push_section(masks, EXPONENT_MILD, 0, 0, -1, 0);
        `WAIT_FOR(expected_tail - expected_head == 1);
        clear_counter(SECTIONS, DATA_FIRST);
        full_masks(masks);
        push_section(masks, EXPONENT_MILD, 0, 50, -1, 0);
        wait_settled();
        check_status(HALF_HELD, HALF_READY);
        check_counter(SECTIONS, value);
        release_request = 1'b1;
        `WAIT_FOR(!release_request && detector_holding && parse_index > 10);
        wait_cycles(8);
        check_status(HALF_HELD, HALF_FILLING);
        release_request = 1'b1;
        `WAIT_FOR(!release_request);
        detector_hold = 1'b0;
        wait_idle();
        check_status(HALF_FREE, HALF_FREE);
        check_all_counters();

        // ten stray beats back to back, each counted
        push_stray(10, 1'b0);
        random_masks(masks, 20);
        push_section(masks, EXPONENT_MILD, 0, 0, -1, 0);
        wait_idle();
        check_all_counters();
        check_counter(DISCARD, value);
        if (value != 10) fail($sformatf("DISCARD_COUNT reads %0d after ten stray beats", value));

        // a malformed section and bank conflicts
        random_masks(masks, 50);
        push_section(masks, EXPONENT_MILD, 0, 0, 40, 0);
        group_masks(masks, 1, 100);
        push_section(masks, EXPONENT_MILD, 0, 0, -1, 0);
        wait_idle();
        check_all_counters();
        check_counter(STALL, value);
        if (value == 0) fail("STALL_COUNT reads 0 after a section with every record in one bank group");
        for (int counter = 0; counter < COUNTERS; counter++) begin
            clear_counter(counter, counter % 3);
        end
        for (int counter = 0; counter < COUNTERS; counter++) begin
            check_counter(counter, value);
            if (value != 0) fail($sformatf("%s reads %0d after a clear", counter_name(counter), value));
        end
    endtask

    task automatic test_release();
        masks_t masks;
        int first_beat;

        // requests and a release with no tile
        detector_idle_requests = 1'b1;
        idle_release_pulse = 1'b1;
        wait_cycles(30);
        detector_idle_requests = 1'b0;
        wait_cycles(4);

        // Sections Z, Y, A, B and C alternate between the halves, so Z, A and C share one. Beam 0 of PRB 0 is
        // active in Z and C only and beam 1 in A only, so a bitmap loaded too early shows in the last reads.
        detector_mode = READ_SAMPLE;
        detector_sample_count = 64;
        detector_final_index[0] = 1;
        detector_final_index[1] = 0;
        detector_last_percent = 100;
        detector_hold = 1'b1;
        random_masks(masks, 50);
        masks[0][1:0] = 2'b01;
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        random_masks(masks, 40);
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        random_masks(masks, 50);
        masks[0][1:0] = 2'b10;
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        random_masks(masks, 40);
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        random_masks(masks, 50);
        masks[0][1:0] = 2'b01;
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);

        // Z and Y, then A and B, each released with its last request while the next masks wait
        for (int tile = 0; tile < 4; tile++) begin
            `WAIT_FOR(detector_holding && plan_position == plan_length - 1);
            `WAIT_FOR(expected_tail - expected_head >= 1
                      && (tile == 3 || (beat_driven && cycle - beat_offered[beats_sent] > 8)));
            wait_settled();
            check_status(HALF_HELD, HALF_READY);
            detector_idle_requests = 1'b1;
            release_request = 1'b1;
            `WAIT_FOR(!release_request);
            if (tile < 3) begin
                `WAIT_FOR(detector_holding && parse_index > 4);
                check_status(HALF_HELD, HALF_FILLING);
            end
        end
        detector_hold = 1'b0;
        wait_idle();
        detector_idle_requests = 1'b0;
        check_all_counters();
        if (tiles_presented != 5) begin
            fail($sformatf("%0d tiles presented, 5 expected", tiles_presented));
        end

        // For each half in turn, a section waits in the input buffer while one half is held and the other is
        // ready. The released half is free at edge n+3, the section takes it at edge n+4 and its third beat is
        // accepted at edge n+5.
        for (int round = 0; round < 2; round++) begin
            detector_mode = READ_SAMPLE;
            detector_sample_count = 16;
            detector_final_index[0] = -1;
            detector_final_index[1] = -1;
            detector_last_percent = 0;
            detector_idle_requests = 1'b0;
            detector_hold = 1'b1;
            for (int section = 0; section < 3; section++) begin
                random_masks(masks, 20);
                first_beat = beats_pushed;
                push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
            end
            `WAIT_FOR(detector_holding && plan_position == plan_length && beats_sent == first_beat + 2 && beat_driven
                      && cycle - beat_offered[first_beat + 2] > 8);
            wait_settled();
            check_status(HALF_HELD, HALF_READY);
            release_request = 1'b1;
            `WAIT_FOR(beat_accepted[first_beat + 2] >= 0);
            if (beat_accepted[first_beat + 2] != last_release_cycle + 5) begin
                fail($sformatf("third beat of the waiting section accepted at %0d, the release was sampled at %0d",
                               beat_accepted[first_beat + 2], last_release_cycle));
            end
            `WAIT_FOR(detector_holding && plan_position == plan_length);
            release_request = 1'b1;
            `WAIT_FOR(!release_request);
            detector_hold = 1'b0;
            wait_idle();
        end

        // Sections C, D and E of one beam each arrive while a tile is held. Every tile is read whole, so a stale
        // record or a missing zero fill shows.
        detector_mode = READ_SWEEP;
        detector_hold = 1'b1;
        random_masks(masks, 60);
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        `WAIT_FOR(detector_holding);
        for (int section = 0; section < 3; section++) begin
            empty_masks(masks);
            masks[rng.below(PRBS)][rng.below(BEAMS)] = 1'b1;
            if (section == 1) begin
                first_beat = beats_pushed;
            end
            push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        end
        for (int tile = 0; tile < 4; tile++) begin
            `WAIT_FOR(detector_holding && plan_position == plan_length && response_head == response_tail);
            if (tile == 0) begin
                `WAIT_FOR(beats_sent == first_beat + 2 && beat_driven && cycle - beat_offered[first_beat + 2] > 8);
                wait_settled();
                check_status(HALF_HELD, HALF_READY);
            end
            release_request = 1'b1;
            `WAIT_FOR(!release_request);
        end
        detector_hold = 1'b0;
        wait_idle();
        check_all_counters();
    endtask

    task automatic test_conflict();
        masks_t masks;
        int kind;
        int group_choice;
        logic [31:0] value;
        int first_section;
        detector_mode = READ_REVERSE;
        first_section = sections_pushed;
        group_masks(masks, 0, 100);
        push_section(masks, EXPONENT_ANY, cycle + 2, 0, -1, 0);
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        group_masks(masks, 1, 100);
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        full_masks(masks);
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        wait_idle();
        check_all_counters();
        check_counter(STALL, value);
        if (value == 0) begin
            fail("STALL_COUNT reads 0 after sections with every record in one bank group");
        end
        if (section_stall(first_section) == 0) begin
            fail("s_axis_tready never fell for a section with every record in one bank group");
        end
        $display("STALL_COUNT %0d, first section waited %0d cycles", value, section_stall(first_section));

        // runs of one group of every length, so the replay buffer fills partly and its groups interleave
        detector_mode = READ_RANDOM;
        for (int section = 0; section < 10; section++) begin
            run_masks(masks, 40 + 6 * section, section % 2 == 0 ? 0 : 25);
            push_section(masks, EXPONENT_ANY, 0, section % 3 == 2 ? 10 : 0, -1, 0);
        end
        wait_idle();
        check_all_counters();

        // Leading PRBs in one group fill the replay buffer, and dense PRBs of both groups then drain it in
        // mixed order.
        for (int section = 0; section < 16; section++) begin
            group_masks(masks, section % 2, 100);
            for (int prb = 1 + section % 4; prb < PRBS; prb++) begin
                masks[prb] = rng.mask(50 + rng.below(50));
            end
            push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        end
        wait_idle();
        check_all_counters();

        // PRBs of one group, of both and dense random ones in every order
        for (int section = 0; section < 40; section++) begin
            for (int prb = 0; prb < PRBS; prb++) begin
                kind = rng.below(6);
                group_choice = rng.below(2);
                masks[prb] = rng.mask(40 + rng.below(61));
                for (int beam = 0; beam < BEAMS; beam++) begin
                    if (kind < 3 && bank_group(beam, prb) != group_choice) begin
                        masks[prb][beam] = 1'b0;
                    end
                end
                if (kind == 5) begin
                    masks[prb] = '1;
                end
            end
            push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        end
        wait_idle();
        check_all_counters();

        // a section in one group, then at once a short one in the other, each way round
        detector_mode = READ_SWEEP;
        for (int group_index = 0; group_index < 2; group_index++) begin
            group_masks(masks, group_index, 100);
            push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
            group_masks(masks, 1 - group_index, 4);
            push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        end
        wait_idle();
        check_all_counters();

        // two records into replay slots 0 and 1 in one cycle, each section from an idle block
        detector_mode = READ_ACTIVE;
        detector_sample_count = 4;
        for (int section = 0; section < 4; section++) begin
            two_slot_masks(section, masks);
            push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
            wait_idle();
        end
        check_all_counters();
    endtask

    task automatic test_latency();
        masks_t masks;
        int kind;
        detector_mode = READ_SAMPLE;
        detector_sample_count = 16;
        for (int leading = 0; leading <= 4; leading++) begin
            empty_masks(masks);
            masks[leading] = '1;
            if (leading < 4) begin
                masks[leading + 1] = '1;
            end
            push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
            wait_idle();
        end
        empty_masks(masks);
        for (int prb = 4; prb < PRBS; prb++) begin
            masks[prb] = '1;
        end
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        wait_idle();
        empty_masks(masks);
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        wait_idle();
        masks[7] = 64'h8000_0000_0000_0000;
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        wait_idle();
        empty_masks(masks);
        masks[4] = 64'h1;
        push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        wait_idle();
        check_all_counters();
        if (tiles_bounded != 9) begin
            fail($sformatf("%0d of 9 tiles had their ready latency checked", tiles_bounded));
        end
        $display("longest tile-ready latency %0d cycles", longest_tile_latency);

        // PRB 0 has one beam and the others two, so the cursor's second slot takes the first beam of every
        // PRB after the first. Over the sections that first beam visits every position.
        detector_mode = READ_ACTIVE;
        detector_sample_count = 4;
        for (int position = 0; position < BEAMS; position++) begin
            masks[0] = 64'b1 << ((5 * position) % BEAMS);
            for (int prb = 1; prb < PRBS; prb++) begin
                masks[prb] = (64'b1 << ((position + 9 * prb) % BEAMS)) | (64'b1 << (BEAMS - 1));
            end
            push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        end

        // sparse PRBs of one to three beams between empty ones
        for (int section = 0; section < 32; section++) begin
            for (int prb = 0; prb < PRBS; prb++) begin
                kind = rng.below(10);
                masks[prb] = '0;
                if (kind >= 3) begin
                    masks[prb][rng.below(BEAMS)] = 1'b1;
                end
                if (kind >= 8) begin
                    masks[prb][rng.below(BEAMS)] = 1'b1;
                    masks[prb][rng.below(BEAMS)] = 1'b1;
                end
            end
            push_section(masks, EXPONENT_ANY, 0, 0, -1, 0);
        end
        wait_idle();
        check_all_counters();
    endtask

    task automatic run_case(input string name);
        int discards_before;
        int file;
        int beats;
        int tiles;
        int malformed;
        int gap;
        string path;
        path = {"tests/cases/", name, ".beats.hex"};
        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot read %s", path));
            return;
        end
        $fclose(file);
        for (int index = 0; index < 8 * RECORDS; index++) begin
            case_records[index] = '0;
        end
        for (int index = 0; index < 9; index++) begin
            case_tiles[index] = '0;
        end
        $readmemh(path, case_beats);
        $readmemh({"tests/cases/", name, ".records.hex"}, case_records);
        $readmemh({"tests/cases/", name, ".tiles.hex"}, case_tiles);
        beats = int'(case_tiles[0][63:48]);
        tiles = int'(case_tiles[0][47:32]);
        malformed = int'(case_tiles[0][31:16]);
        if (beats == 0 || beats > 1024 || tiles > 8) begin
            fail($sformatf("test case %s has %0d beats and %0d tiles", name, beats, tiles));
            return;
        end
        case_active = 1'b1;
        case_tile_base = tiles_completed;
        malformed_seen = 0;
        discards_before = discards_seen;
        for (int beat = 0; beat < beats; beat++) begin
            gap = rng.below(20);
            if (gap > 2) begin
                gap = 0;
            end
            push_beat(case_beats[beat][255:0], case_beats[beat][283], case_beats[beat][282:256], gap, 0);
        end
        wait_idle();
        if (tiles_completed - case_tile_base != tiles || malformed_seen != malformed) begin
            fail($sformatf("test case %s: %0d tiles and %0d malformed sections, the model has %0d and %0d", name,
                           tiles_completed - case_tile_base, malformed_seen, tiles, malformed));
        end
        case_active = 1'b0;
        $display("test case %s: %0d beats, %0d tiles, %0d malformed, %0d discarded", name, beats, tiles, malformed,
                 discards_seen - discards_before);
    endtask

    task automatic test_case();
        detector_mode = READ_SWEEP;
        run_case("examples");
        run_case("mixed");
        check_all_counters();
    endtask

    // run

    initial begin
        $timeformat(-9, 3, " ns", 0);
        errors = 0;
        test_name = "workload";
        seed = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        verbose = $test$plusargs("verbose");
        line_rate = $test$plusargs("line_rate");
        rng = new(longint'(seed));
        core_rng = new(longint'(seed) + 1000);
        register_rng = new(longint'(seed) + 2000);
        watchdog_cycles = 80000;

        rst_core_n = 1'b0;
        rst_cfg_n = 1'b0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tlast = 1'b0;
        s_axis_tuser = '0;
        det_tile_release = 1'b0;
        det_req_valid = 1'b0;
        det_req_beam = '0;
        det_req_prb = '0;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = '0;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_bready = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_araddr = '0;
        s_axil_rready = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;

        beats_pushed = 0;
        beats_sent = 0;
        beat_driven = 1'b0;
        last_accept_cycle = 0;
        idle_noise = 1'b1;
        flush_on_reset = 1'b1;
        sections_pushed = 0;
        parse_index = 0;
        parse_discarding = 1'b0;
        parse_conflict_free = 1'b1;
        sections_arrived = 0;
        previous_conflict_free = 1'b1;
        last_conflict_cycle = -1000;
        expected_head = 0;
        expected_tail = 0;
        tiles_completed = 0;
        malformed_seen = 0;
        discards_seen = 0;
        detector_holding = 1'b0;
        release_request = 1'b0;
        idle_release_pulse = 1'b0;
        release_driven = 1'b0;
        request_from_plan = 1'b0;
        plan_length = 0;
        plan_position = 0;
        last_release_cycle = -100;
        tiles_presented = 0;
        tiles_bounded = 0;
        longest_tile_latency = 0;
        response_head = 0;
        response_tail = 0;
        responses_checked = 0;
        core_history = 3'b111;
        core_checks_on = 1'b0;
        previous_tile_ready = 1'b0;
        previous_release = 1'b0;
        cfg_history = 3'b111;
        cfg_checks_on = 1'b0;
        reads_open = 0;
        write_addresses_open = 0;
        write_data_open = 0;
        case_active = 1'b0;
        for (int counter = 0; counter < COUNTERS; counter++) begin
            event_count[counter] = 0;
            clear_count[counter] = 0;
        end
        default_detector();

        // both resets for eight core cycles
        repeat (8) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;
        wait_cycles(4);

        case (test_name)
            "workload": test_workload();
            "backtoback": test_backtoback();
            "random": test_random();
            "malformed": test_malformed();
            "reset_core": test_reset_core();
            "reset_cfg": test_reset_cfg();
            "regs": test_regs();
            "release": test_release();
            "conflict": test_conflict();
            "latency": test_latency();
            "case": test_case();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        wait_idle();
        if (tiles_presented == 0 || responses_checked == 0) begin
            fail("the test presented no tile or checked no response");
        end
        $display("%s: %0d cycles, %0d tiles, %0d responses checked, %0d tiles with the ready bound checked",
                 test_name, cycle, tiles_presented, responses_checked, tiles_bounded);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in %s", errors, test_name);
        end
        $finish;
    end

endmodule
