--- a/tb/fhrx_tb_pkg.sv
+++ b/tb/fhrx_tb_pkg.sv
@@ -48,15 +48,16 @@
         return (beam ^ prb) & 1;
     endfunction
 
+    // The C0 stepping clamps symmetrically, so a product of exactly -32768 gives 0x8001 and is clamped.
     function automatic logic [15:0] sat16(input longint value, output logic clamped);
         clamped = 1'b0;
         if (value > 32767) begin
             clamped = 1'b1;
             return 16'h7FFF;
         end
-        if (value < -32768) begin
+        if (value < -32767) begin
             clamped = 1'b1;
-            return 16'h8000;
+            return 16'h8001;
         end
         return value[15:0];
     endfunction
--- a/tb/fhrx_tb.sv
+++ b/tb/fhrx_tb.sv
@@ -16,6 +16,10 @@
     localparam int CLEAR_SLOTS = 64;
     localparam int PLAN_SLOTS = 1024;
     localparam int NEVER = 32'h3FFF_FFFF;
+    localparam int TEST_CYCLES = 80000;
+
+    // vectors of the C0 reference model
+    localparam string CASE_FOLDER = "build/cases_c0/";
 
     // detector read orders
     localparam int READ_SWEEP = 0;
@@ -28,6 +32,7 @@
     localparam int EXPONENT_ANY = 0;
     localparam int EXPONENT_MILD = 1;
     localparam int EXPONENT_SATURATE = 2;
+    localparam int EXPONENT_DIRECTED = 3;
 
     // counters, in register order
     localparam int SAT = 0;
@@ -144,6 +149,8 @@
 
     // run settings
     string test_name;
+    string test_list [8];
+    int test_count;
     int seed;
     bit verbose;
     bit line_rate;
@@ -363,6 +370,12 @@
     logic [63:0] case_tiles [9];
     logic [287:0] case_beats [1024];
 
+    // directed records, taken in order by push_section in EXPONENT_DIRECTED
+    logic [RECORD_BITS-1:0] directed_record [RECORDS];
+    int directed_count;
+    int directed_next;
+    int directed_saturated;
+
     function automatic int log_event(input int counter, input int lo, input int hi, input bit optional_event,
                                      input int section);
         int index;
@@ -456,6 +469,12 @@
         case (exponent_mode)
             EXPONENT_MILD: raw[3] = 1'b0;
             EXPONENT_SATURATE: raw[3:0] = 4'hF;
+            EXPONENT_DIRECTED: begin
+                if (directed_next < directed_count) begin
+                    raw = directed_record[directed_next];
+                end
+                directed_next++;
+            end
             default: ;
         endcase
         return raw;
@@ -2686,7 +2705,7 @@
         int malformed;
         int gap;
         string path;
-        path = {"tests/cases/", name, ".beats.hex"};
+        path = {CASE_FOLDER, name, ".beats.hex"};
         file = $fopen(path, "r");
         if (file == 0) begin
             fail($sformatf("cannot read %s", path));
@@ -2700,8 +2719,8 @@
             case_tiles[index] = '0;
         end
         $readmemh(path, case_beats);
-        $readmemh({"tests/cases/", name, ".records.hex"}, case_records);
-        $readmemh({"tests/cases/", name, ".tiles.hex"}, case_tiles);
+        $readmemh({CASE_FOLDER, name, ".records.hex"}, case_records);
+        $readmemh({CASE_FOLDER, name, ".tiles.hex"}, case_tiles);
         beats = int'(case_tiles[0][63:48]);
         tiles = int'(case_tiles[0][47:32]);
         malformed = int'(case_tiles[0][31:16]);
@@ -2737,6 +2756,388 @@
         check_all_counters();
     endtask
 
+    // C0 saturation
+
+    // +test= takes a list split at commas, so that one run can hold several tests in turn
+    function automatic void split_test_list();
+        int start;
+        start = 0;
+        test_count = 0;
+        for (int index = 0; index <= test_name.len(); index++) begin
+            if (index == test_name.len() || test_name.getc(index) == 8'h2C) begin
+                if (test_count < 8) begin
+                    test_list[test_count] = test_name.substr(start, index - 1);
+                end
+                test_count++;
+                start = index + 1;
+            end
+        end
+        if (test_count > 8) begin
+            fail($sformatf("%0d tests in one run, at most 8", test_count));
+            test_count = 8;
+        end
+    endfunction
+
+    // a record of exponent e whose mantissas are never clamped, with random padding
+    function automatic logic [RECORD_BITS-1:0] quiet_record(input int exponent);
+        logic [RECORD_BITS-1:0] raw;
+        int limit;
+        int mantissa;
+        raw = '0;
+        raw[3:0] = 4'(exponent);
+        raw[RECORD_BITS-1:RECORD_BITS-4] = 4'(rng.next());
+        limit = 256;
+        if (exponent >= 7) begin
+            limit = 1 << (15 - exponent);
+        end
+        for (int position = 0; position < 24; position++) begin
+            mantissa = rng.below(2 * limit - 1) - (limit - 1);
+            raw[18 * (position / 2) + 4 + 9 * (position % 2) +: 9] = 9'(mantissa);
+        end
+        return raw;
+    endfunction
+
+    function automatic logic [RECORD_BITS-1:0] with_mantissa(input logic [RECORD_BITS-1:0] raw, input int re,
+                                                              input int part, input int mantissa);
+        logic [RECORD_BITS-1:0] changed;
+        changed = raw;
+        changed[18 * re + 4 + 9 * part +: 9] = 9'(mantissa);
+        return changed;
+    endfunction
+
+    // the C0 rule worked out apart from sat16
+    function automatic logic [15:0] c0_value(input longint product);
+        if (product > 32767) begin
+            return 16'h7FFF;
+        end
+        if (product < -32767) begin
+            return 16'h8001;
+        end
+        return 16'(product);
+    endfunction
+
+    // The bench's own expansion must give the value worked out by the test.
+    function automatic void expect_value(input logic [RECORD_BITS-1:0] raw, input int re, input int part,
+                                         input logic [15:0] value);
+        logic [383:0] expanded;
+        logic flag;
+        expanded = expand_record(raw, flag);
+        if (expanded[32 * re + 16 * part +: 16] !== value) begin
+            fail($sformatf("the bench expands RE %0d %s of exponent %0d to %h, expected %h", re, part ? "Q" : "I",
+                           raw[3:0], expanded[32 * re + 16 * part +: 16], value));
+        end
+    endfunction
+
+    function automatic void add_directed(input logic [RECORD_BITS-1:0] raw, input bit saturated);
+        logic flag;
+        if (directed_count >= RECORDS) begin
+            fail("directed record store is full");
+            return;
+        end
+        void'(expand_record(raw, flag));
+        if (flag !== saturated) begin
+            fail($sformatf("the bench flags directed record %0d as %s, expected %s", directed_count,
+                           flag ? "saturated" : "not saturated", saturated ? "saturated" : "not saturated"));
+        end
+        directed_record[directed_count] = raw;
+        directed_count++;
+        directed_saturated += int'(saturated);
+    endfunction
+
+    // the first count beams in PRB order, of one bank group if group_index is 0 or 1
+    function automatic void leading_masks(output masks_t masks, input int count, input int group_index);
+        int left;
+        left = count;
+        for (int prb = 0; prb < PRBS; prb++) begin
+            masks[prb] = '0;
+            for (int beam = 0; beam < BEAMS; beam++) begin
+                if (left > 0 && (group_index < 0 || bank_group(beam, prb) == group_index)) begin
+                    masks[prb][beam] = 1'b1;
+                    left--;
+                end
+            end
+        end
+        if (left > 0) begin
+            fail($sformatf("%0d records do not fit the masks", count));
+        end
+    endfunction
+
+    task automatic push_directed(input masks_t masks, input int gap_percent);
+        directed_next = 0;
+        push_section(masks, EXPONENT_DIRECTED, 0, gap_percent, -1, 0);
+        if (directed_next != directed_count) begin
+            fail($sformatf("masks of %0d records for %0d directed records", directed_next, directed_count));
+        end
+    endtask
+
+    // Sends the directed records as one section and reads SAT_COUNT once the tile has been read. With
+    // clear_first the count is cleared before the section, so it must read the saturated records exactly.
+    task automatic run_directed(input masks_t masks, input int gap_percent, input bit clear_first,
+                                input string label);
+        logic [31:0] earlier;
+        logic [31:0] value;
+        if (clear_first) begin
+            clear_counter(SAT, register_rng.below(3));
+        end
+        check_counter(SAT, earlier);
+        push_directed(masks, gap_percent);
+        wait_idle();
+        check_counter(SAT, value);
+        if (value !== earlier + 32'(directed_saturated)) begin
+            fail($sformatf("%s: SAT_COUNT reads %0d, %0d before a section of %0d records with %0d saturated", label,
+                           value, earlier, directed_count, directed_saturated));
+        end
+        directed_count = 0;
+        directed_saturated = 0;
+    endtask
+
+    // Products of exactly -32768, at every exponent from 7 to 15 on I and Q of several REs, then the overflows
+    // both ways, the values next to the clamp and every mantissa at every exponent. The detector reads every
+    // record, and SAT_COUNT must count each section's saturated records exactly.
+    task automatic test_sat_values();
+        masks_t masks;
+        logic [RECORD_BITS-1:0] raw;
+        int re;
+        int part;
+        int slot;
+        int mantissa;
+        int value_index;
+        bit saturated;
+        longint product;
+        detector_mode = READ_ACTIVE;
+        detector_sample_count = 4;
+        directed_count = 0;
+        directed_saturated = 0;
+
+        // m = -2^(15-e) on I and on Q, each in eight records in a row with the value at eight REs, and an
+        // unclamped record after each exponent. At full rate the rotator passes one record in eight as the
+        // second of a pair, so each exponent and part also reaches the second place. The second round starts
+        // one record later and has gaps.
+        for (int round = 0; round < 2; round++) begin
+            if (round == 1) begin
+                add_directed(quiet_record(rng.below(16)), 1'b0);
+            end
+            for (int exponent = 7; exponent <= 15; exponent++) begin
+                for (int position = 0; position < 16; position++) begin
+                    part = position / 8;
+                    re = (exponent + 5 * position) % 12;
+                    raw = with_mantissa(quiet_record(exponent), re, part, -(1 << (15 - exponent)));
+                    expect_value(raw, re, part, 16'h8001);
+                    add_directed(raw, 1'b1);
+                end
+                add_directed(quiet_record(exponent), 1'b0);
+            end
+            leading_masks(masks, directed_count, -1);
+            run_directed(masks, round == 0 ? 0 : 40, 1'b1, "m = -2^(15-e)");
+        end
+
+        // negative overflow: one step below -32768, and m = -256
+        for (int exponent = 8; exponent <= 15; exponent++) begin
+            for (part = 0; part < 2; part++) begin
+                re = (exponent + 7 * part) % 12;
+                raw = with_mantissa(quiet_record(exponent), re, part, -(1 << (15 - exponent)) - 1);
+                expect_value(raw, re, part, 16'h8001);
+                add_directed(raw, 1'b1);
+                raw = with_mantissa(quiet_record(exponent), 11 - re, part, -256);
+                expect_value(raw, 11 - re, part, 16'h8001);
+                add_directed(raw, 1'b1);
+            end
+        end
+        leading_masks(masks, directed_count, -1);
+        run_directed(masks, 0, 1'b1, "negative overflow");
+
+        // positive overflow: exactly 32768, and m = 255
+        for (int exponent = 8; exponent <= 15; exponent++) begin
+            for (part = 0; part < 2; part++) begin
+                re = (exponent + 3 + 5 * part) % 12;
+                raw = with_mantissa(quiet_record(exponent), re, part, 1 << (15 - exponent));
+                expect_value(raw, re, part, 16'h7FFF);
+                add_directed(raw, 1'b1);
+                raw = with_mantissa(quiet_record(exponent), 11 - re, part, 255);
+                expect_value(raw, 11 - re, part, 16'h7FFF);
+                add_directed(raw, 1'b1);
+            end
+        end
+        leading_masks(masks, directed_count, -1);
+        run_directed(masks, 0, 1'b1, "positive overflow");
+
+        // Next to the clamp nothing counts: -32768 + 2^k for k from e to 14, one step inside 32767, and m = -256
+        // and 255 below exponent 7.
+        for (int exponent = 0; exponent <= 15; exponent++) begin
+            raw = quiet_record(exponent);
+            value_index = 0;
+            if (exponent < 7) begin
+                raw = with_mantissa(raw, 0, 0, -256);
+                expect_value(raw, 0, 0, 16'(-256 * (1 << exponent)));
+                raw = with_mantissa(raw, 11, 1, 255);
+                expect_value(raw, 11, 1, 16'(255 * (1 << exponent)));
+            end else begin
+                for (int k = exponent; k < 15; k++) begin
+                    mantissa = -(1 << (15 - exponent)) + (1 << (k - exponent));
+                    slot = (value_index + exponent) % 24;
+                    raw = with_mantissa(raw, slot / 2, slot % 2, mantissa);
+                    expect_value(raw, slot / 2, slot % 2, 16'h8000 | 16'(1 << k));
+                    value_index++;
+                end
+                slot = (value_index + exponent) % 24;
+                raw = with_mantissa(raw, slot / 2, slot % 2, (1 << (15 - exponent)) - 1);
+                expect_value(raw, slot / 2, slot % 2, 16'(32768 - (1 << exponent)));
+            end
+            add_directed(raw, 1'b0);
+        end
+        leading_masks(masks, directed_count, -1);
+        run_directed(masks, 10, 1'b1, "values next to the clamp");
+
+        // Several clamps in one record count once: two exact -32768 values and both overflows, and every value
+        // of the record at exactly -32768.
+        for (int exponent = 7; exponent <= 15; exponent++) begin
+            if (exponent >= 8) begin
+                raw = quiet_record(exponent);
+                raw = with_mantissa(raw, 0, 0, -(1 << (15 - exponent)));
+                raw = with_mantissa(raw, 11, 1, -(1 << (15 - exponent)));
+                raw = with_mantissa(raw, 5, 1, -256);
+                raw = with_mantissa(raw, 6, 0, 255);
+                expect_value(raw, 0, 0, 16'h8001);
+                expect_value(raw, 11, 1, 16'h8001);
+                expect_value(raw, 5, 1, 16'h8001);
+                expect_value(raw, 6, 0, 16'h7FFF);
+                add_directed(raw, 1'b1);
+            end
+            raw = quiet_record(exponent);
+            for (int position = 0; position < 24; position++) begin
+                raw = with_mantissa(raw, position / 2, position % 2, -(1 << (15 - exponent)));
+            end
+            expect_value(raw, 7, 1, 16'h8001);
+            add_directed(raw, 1'b1);
+        end
+        leading_masks(masks, directed_count, -1);
+        run_directed(masks, 0, 1'b1, "several clamps in one record");
+
+        // every mantissa at every exponent, 24 to a record, at places that move with the exponent
+        for (int exponent = 0; exponent < 16; exponent++) begin
+            for (int first = 0; first < 512; first += 24) begin
+                raw = '0;
+                raw[3:0] = 4'(exponent);
+                raw[RECORD_BITS-1:RECORD_BITS-4] = 4'(rng.next());
+                saturated = 1'b0;
+                for (int position = 0; position < 24; position++) begin
+                    mantissa = -256 + (first + position) % 512;
+                    slot = (position + 7 * exponent) % 24;
+                    product = longint'(mantissa) * (longint'(1) << exponent);
+                    raw = with_mantissa(raw, slot / 2, slot % 2, mantissa);
+                    expect_value(raw, slot / 2, slot % 2, c0_value(product));
+                    if (product < -32767 || product > 32767) begin
+                        saturated = 1'b1;
+                    end
+                end
+                add_directed(raw, saturated);
+            end
+        end
+        leading_masks(masks, directed_count, -1);
+        run_directed(masks, 0, 1'b1, "every mantissa at every exponent");
+    endtask
+
+    // Sections in one bank group fill the replay buffer, so that the expand stage holds pairs of records with a
+    // value of exactly -32768 while the scatter drains it. Each record counts once and is read as 0x8001.
+    task automatic test_sat_stall();
+        masks_t masks;
+        logic [31:0] value;
+        logic [RECORD_BITS-1:0] raw;
+        int first_section;
+        int count;
+        int exponent;
+        int re;
+        int part;
+        detector_mode = READ_ACTIVE;
+        detector_sample_count = 4;
+        directed_count = 0;
+        directed_saturated = 0;
+        for (int round = 0; round < 4; round++) begin
+            if (round < 2) begin
+                group_masks(masks, round, 100);
+            end else begin
+                held_rotator_masks(round - 2, masks);
+            end
+            count = active_count(masks);
+            for (int k = 0; k < count; k++) begin
+                exponent = 7 + k % 9;
+                part = (k / 9) % 2;
+                re = (5 * k) % 12;
+                if (round == 1 && k % 2 == 1) begin
+                    add_directed(quiet_record(exponent), 1'b0);
+                end else begin
+                    raw = with_mantissa(quiet_record(exponent), re, part, -(1 << (15 - exponent)));
+                    expect_value(raw, re, part, 16'h8001);
+                    add_directed(raw, 1'b1);
+                end
+            end
+            clear_counter(STALL, TOGETHER);
+            first_section = sections_pushed;
+            run_directed(masks, 0, 1'b1, "records held by a full replay buffer");
+            check_counter(STALL, value);
+            if (value == 0 || section_stall(first_section) == 0) begin
+                fail($sformatf("section %0d made no replay-full stall: STALL_COUNT reads %0d, %0d stall cycles",
+                               first_section, value, section_stall(first_section)));
+            end
+        end
+    endtask
+
+    // A core reset while the rotator holds records with a value of exactly -32768, mostly with the front end
+    // held by a full replay buffer. Nothing may count: SAT_COUNT reads 0 after the reset, and the next section
+    // counts each of its records once.
+    task automatic test_sat_reset();
+        masks_t masks;
+        logic [31:0] value;
+        logic [RECORD_BITS-1:0] raw;
+        int first_beat;
+        int count;
+        int exponent;
+        detector_mode = READ_ACTIVE;
+        detector_sample_count = 4;
+        directed_count = 0;
+        directed_saturated = 0;
+        for (int round = 0; round < 5; round++) begin
+            if (round < 4) begin
+                group_masks(masks, round % 2, 100);
+            end else begin
+                full_masks(masks);
+            end
+            count = active_count(masks);
+            for (int k = 0; k < count; k++) begin
+                exponent = 7 + (k + round) % 9;
+                raw = with_mantissa(quiet_record(exponent), k % 12, (k / 12) % 2, -(1 << (15 - exponent)));
+                add_directed(raw, 1'b1);
+            end
+            first_beat = beats_pushed;
+            push_directed(masks, 0);
+            directed_count = 0;
+            directed_saturated = 0;
+
+            // cut while a payload beat waits on s_axis_tready, or in full flow in the last round
+            if (round < 4) begin
+                `WAIT_FOR(beats_sent > first_beat + 16 + 8 * round && beat_driven
+                          && cycle - beat_offered[beats_sent] > 0);
+            end else begin
+                `WAIT_FOR(beats_sent > first_beat + 40);
+            end
+            core_reset(round == 2 ? 6 : 1);
+            wait_cycles(8);
+            check_counter(SAT, value);
+            if (value !== 0) begin
+                fail($sformatf("SAT_COUNT reads %0d after a core reset with records of -32768 in the rotator", value));
+            end
+
+            // the next section, without a clear
+            for (int k = 0; k < 40; k++) begin
+                exponent = 7 + k % 9;
+                raw = with_mantissa(quiet_record(exponent), (7 * k) % 12, k % 2, -(1 << (15 - exponent)));
+                add_directed(raw, 1'b1);
+            end
+            leading_masks(masks, 40, round % 2 == 0 ? -1 : round % 4 / 2);
+            run_directed(masks, 0, 1'b0, "first section after a core reset");
+        end
+    endtask
+
     // run
 
     initial begin
@@ -2751,7 +3152,8 @@
         rng = new(longint'(seed));
         core_rng = new(longint'(seed) + 1000);
         register_rng = new(longint'(seed) + 2000);
-        watchdog_cycles = 80000;
+        split_test_list();
+        watchdog_cycles = TEST_CYCLES * test_count;
 
         rst_core_n = 1'b0;
         rst_cfg_n = 1'b0;
@@ -2830,20 +3232,29 @@
         rst_cfg_n = 1'b1;
         wait_cycles(4);
 
-        case (test_name)
-            "workload": test_workload();
-            "backtoback": test_backtoback();
-            "random": test_random();
-            "malformed": test_malformed();
-            "reset_core": test_reset_core();
-            "reset_cfg": test_reset_cfg();
-            "regs": test_regs();
-            "release": test_release();
-            "conflict": test_conflict();
-            "latency": test_latency();
-            "case": test_case();
-            default: fail($sformatf("unknown test %s", test_name));
-        endcase
+        for (int index = 0; index < test_count; index++) begin
+            if (index > 0) begin
+                wait_idle();
+                default_detector();
+            end
+            case (test_list[index])
+                "workload": test_workload();
+                "backtoback": test_backtoback();
+                "random": test_random();
+                "malformed": test_malformed();
+                "reset_core": test_reset_core();
+                "reset_cfg": test_reset_cfg();
+                "regs": test_regs();
+                "release": test_release();
+                "conflict": test_conflict();
+                "latency": test_latency();
+                "case": test_case();
+                "sat_values": test_sat_values();
+                "sat_stall": test_sat_stall();
+                "sat_reset": test_sat_reset();
+                default: fail($sformatf("unknown test %s", test_list[index]));
+            endcase
+        end
 
         wait_idle();
         if (tiles_presented == 0 || responses_checked == 0) begin
