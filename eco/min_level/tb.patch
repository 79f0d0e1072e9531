diff -ruN a/tb/foc_tb.sv b/tb/foc_tb.sv
--- a/tb/foc_tb.sv
+++ b/tb/foc_tb.sv
@@ -10,6 +10,7 @@
     localparam int MAX_DESC_BEATS = 4096;
     localparam int MAX_LS_BEATS   = 65536;
     localparam int MAX_UPDATES    = 256;
+    localparam int MAX_LEVEL_WRITES = 64;
     localparam int OWN_SYMBOLS    = 4;
     localparam int OWN_BEATS      = SUBCARRIERS * OWN_SYMBOLS;
     localparam int OWN_DESC_BEATS = 64;
@@ -30,6 +31,8 @@
     localparam logic [7:0] ADDR_STATUS       = 8'h03;
     localparam logic [7:0] ADDR_REJECT_COUNT = 8'h04;
     localparam logic [7:0] ADDR_UPDATE_COUNT = 8'h05;
+    localparam logic [7:0] ADDR_MIN_LEVEL    = 8'h08;
+    localparam logic [7:0] ADDR_WEAK_COUNT   = 8'h09;
     localparam logic [7:0] ADDR_OFFSET       = 8'h80;
 
     localparam logic [15:0] ID_VALUE          = 16'hF0C1;
@@ -42,6 +45,11 @@
     localparam logic [15:0] STATUS_DESC_OVERFLOW = 16'h0008;
     localparam logic [15:0] STATUS_LS_SPACING    = 16'h0010;
 
+    // MIN_LEVEL WRITES OF A CASE
+    localparam int LEVEL_BEFORE = 0;   // before the update's LS stream
+    localparam int LEVEL_SECOND = 1;   // once its second DMRS symbol has started
+    localparam int LEVEL_PASS   = 2;   // after its last estimate, while the slot-end pass runs
+
     // RING CODES
     localparam logic [1:0] COMMAND_WRITE    = 2'd0;
     localparam logic [1:0] COMMAND_READ     = 2'd1;
@@ -215,15 +223,16 @@
     endfunction
 
     // CASE VECTORS
-    logic [31:0] config_mem       [8];
+    logic [31:0] config_mem       [9];
     logic [40:0] bin_mem          [MAX_BEATS];
     logic [40:0] expected_mem     [MAX_BEATS];
     logic [64:0] desc_mem         [MAX_DESC_BEATS];
     logic [44:0] ls_mem           [MAX_LS_BEATS];
     logic [63:0] update_mem       [MAX_UPDATES];
+    logic [47:0] level_mem        [MAX_LEVEL_WRITES];
     logic [31:0] init_mem         [UES];
     logic [15:0] final_offset_mem [UES];
-    logic [15:0] final_status_mem [3];
+    logic [15:0] final_status_mem [5];
 
     string case_name         = "";
     int    case_symbols      = 0;
@@ -231,15 +240,16 @@
     int    case_ls_beats     = 0;
     int    case_updates      = 0;
     int    case_inits        = 0;
+    int    case_level_writes = 0;
 
     task automatic load_case(input string name);
         string folder;
         if (case_override != "")
             name = case_override;
         folder = {"tests/cases/", name, "/"};
-        for (int i = 0; i < 8; i++)
+        for (int i = 0; i < 9; i++)
             config_mem[i] = '0;
-        for (int i = 0; i < 3; i++)
+        for (int i = 0; i < 5; i++)
             final_status_mem[i] = '0;
         $readmemh({folder, "config.hex"}, config_mem);
         case_name       = name;
@@ -248,10 +258,12 @@
         case_ls_beats   = int'(config_mem[2]);
         case_updates    = int'(config_mem[3]);
         case_inits      = int'(config_mem[7]);
+        case_level_writes = int'(config_mem[8]);
         if (case_symbols < 1 || case_symbols > MAX_SYMBOLS || case_desc_beats > MAX_DESC_BEATS
-                || case_ls_beats > MAX_LS_BEATS || case_updates > MAX_UPDATES || case_inits > UES)
-            fail($sformatf("case %s does not fit the bench: %0d symbols, %0d descriptor beats, %0d LS beats, %0d updates, %0d offsets",
-                           name, case_symbols, case_desc_beats, case_ls_beats, case_updates, case_inits));
+                || case_ls_beats > MAX_LS_BEATS || case_updates > MAX_UPDATES || case_inits > UES
+                || case_level_writes > MAX_LEVEL_WRITES)
+            fail($sformatf("case %s does not fit the bench: %0d symbols, %0d descriptor beats, %0d LS beats, %0d updates, %0d offsets, %0d MIN_LEVEL writes",
+                           name, case_symbols, case_desc_beats, case_ls_beats, case_updates, case_inits, case_level_writes));
         $readmemh({folder, "bins.hex"}, bin_mem, 0, case_symbols * SUBCARRIERS - 1);
         $readmemh({folder, "expected.hex"}, expected_mem, 0, case_symbols * SUBCARRIERS - 1);
         if (case_desc_beats > 0)
@@ -262,6 +274,8 @@
             $readmemh({folder, "updates.hex"}, update_mem, 0, case_updates - 1);
         if (case_inits > 0)
             $readmemh({folder, "init_offsets.hex"}, init_mem, 0, case_inits - 1);
+        if (case_level_writes > 0)
+            $readmemh({folder, "levels.hex"}, level_mem, 0, case_level_writes - 1);
         $readmemh({folder, "final_offsets.hex"}, final_offset_mem);
         $readmemh({folder, "final_status.hex"}, final_status_mem);
         $display("case %s: %0d antenna-symbols, %0d descriptor beats, %0d LS beats, %0d updates, ITERATIONS %0d, EST_SHIFT %0d, LOOP_GAIN %0d, %0d initial offsets",
@@ -759,7 +773,8 @@
 
     // RING DRIVER
     // One process steps every packet byte on the ring clock, so the callers stay small. A
-    // request may also release resets, in the same step as its first byte.
+    // request may also release the ring reset in the step of its first byte, and the core reset
+    // in the step of byte ring_release_byte.
     localparam int RING_IDLE = 0;
     localparam int RING_SEND = 1;
     localparam int RING_GAP  = 2;
@@ -775,6 +790,7 @@
     bit          ring_then_poll    = 1'b0;
     bit          ring_release_ring = 1'b0;
     bit          ring_release_core = 1'b0;
+    int          ring_release_byte = 1;
     logic [1:0]  ring_status       = '0;
     logic [15:0] ring_data         = '0;
     int          ring_state        = RING_IDLE;
@@ -791,10 +807,7 @@
         if (ring_state == RING_IDLE && ring_busy) begin
             if (ring_release_ring)
                 ring_rst_n = 1'b1;
-            if (ring_release_core)
-                core_rst_n = 1'b1;
             ring_release_ring = 1'b0;
-            ring_release_core = 1'b0;
             ring_polls = 0;
             if (ring_send_first) begin
                 ring_state        = RING_SEND;
@@ -825,6 +838,10 @@
                 ring_index++;
                 ring_bytes_sent++;
                 last_progress = core_cycle;
+                if (ring_release_core && ring_index == ring_release_byte) begin
+                    core_rst_n        = 1'b1;
+                    ring_release_core = 1'b0;
+                end
             end else begin
                 ring_in_valid = 1'b0;
                 ring_in_data  = 8'h00;
@@ -1076,13 +1093,42 @@
             reg_write(ADDR_OFFSET | 8'(init_mem[i][22:16]), init_mem[i][15:0]);
     endtask
 
-    task automatic case_schedule();
+    // Beat index of the first estimate of update k's second DMRS symbol.
+    function automatic int second_symbol_start(input int k);
         int first;
         int count;
-        int after;
-        int release_symbol;
+        first = int'(update_mem[k][63:48]);
+        count = int'(update_mem[k][47:32]);
+        for (int i = first; i < first + count; i++)
+            if (ls_mem[i][39])
+                return i;
+        return first + count;
+    endfunction
+
+    function automatic bit has_level_write(input int k, input int when);
+        for (int i = 0; i < case_level_writes; i++)
+            if (int'(level_mem[i][47:32]) == k && int'(level_mem[i][31:16]) == when)
+                return 1'b1;
+        return 1'b0;
+    endfunction
+
+    task automatic level_writes(input int k, input int when);
+        for (int i = 0; i < case_level_writes; i++)
+            if (int'(level_mem[i][47:32]) == k && int'(level_mem[i][31:16]) == when)
+                reg_write(ADDR_MIN_LEVEL, level_mem[i][15:0]);
+    endtask
+
+    int schedule_passed = -1;   // last update whose in-pass MIN_LEVEL write is done
+
+    task automatic case_schedule();
+        int          first;
+        int          count;
+        int          after;
+        int          release_symbol;
+        logic [15:0] updates;
         schedule_running = 1'b1;
         schedule_done    = 1'b0;
+        schedule_passed  = -1;
         for (int k = 0; k < case_updates && !schedule_abort; k++) begin
             first          = int'(update_mem[k][63:48]);
             count          = int'(update_mem[k][47:32]);
@@ -1094,13 +1140,32 @@
                 @(negedge core_clk);
             if (schedule_abort)
                 break;
+            level_writes(k, LEVEL_BEFORE);
             ls_on   = 1'b0;
             ls_own  = 1'b0;
             ls_next = first;
             ls_end  = first + count;
             ls_on   = 1'b1;
+
+            // A write meant for this pass must complete before the last estimate is taken.
+            if (has_level_write(k, LEVEL_SECOND)) begin
+                while (!(ls_next > second_symbol_start(k) || schedule_abort))
+                    @(negedge core_clk);
+                level_writes(k, LEVEL_SECOND);
+                if (ls_next >= ls_end && !schedule_abort)
+                    fail($sformatf("update %0d: MIN_LEVEL write completed after the last estimate", k));
+            end
             while (!(ls_next >= ls_end || schedule_abort))
                 @(negedge core_clk);
+
+            // A write meant for the next pass must complete while this one still runs.
+            if (has_level_write(k, LEVEL_PASS) && !schedule_abort) begin
+                level_writes(k, LEVEL_PASS);
+                reg_read(ADDR_UPDATE_COUNT, updates);
+                if (updates !== 16'(update_base + k))
+                    fail($sformatf("update %0d: pass had ended before its MIN_LEVEL write (UPDATE_COUNT %0d)", k, updates));
+                schedule_passed = k;
+            end
             if (release_symbol != 16'hFFFF && !schedule_abort) begin
                 wait_update_count(update_base + k + 1);
                 bin_symbol_limit = release_limit(k + 1);
@@ -1145,6 +1210,8 @@
     task automatic case_final();
         phase = {"final read-back of ", case_name};
         check_counters(final_status_mem[0], int'(final_status_mem[1]), update_base + int'(final_status_mem[2]), case_name);
+        reg_expect(ADDR_MIN_LEVEL, final_status_mem[3], {case_name, ": MIN_LEVEL"});
+        reg_expect(ADDR_WEAK_COUNT, final_status_mem[4], {case_name, ": WEAK_COUNT"});
         check_offsets(case_name);
         $display("case %s: %0d beats bit-exact, status, counters and offsets as expected", case_name, out_total);
     endtask
@@ -1254,6 +1321,8 @@
             "reset_ring":  run_reset_ring();
             "reset_both":  run_reset_both();
             "count_limit": run_count_limit();
+            "min_level":   run_min_level();
+            "weak_count":  run_weak_count();
             default:       fail({"unknown test ", test_name});
         endcase
         if (!failed) begin
diff -ruN a/tb/foc_tb_runs.svh b/tb/foc_tb_runs.svh
--- a/tb/foc_tb_runs.svh
+++ b/tb/foc_tb_runs.svh
@@ -48,19 +48,11 @@
 
     // Beat index inside update k's second DMRS symbol, half way through it.
     function automatic int second_symbol_middle(input int k);
-        int first;
-        int count;
         int start;
-        first = int'(update_mem[k][63:48]);
-        count = int'(update_mem[k][47:32]);
-        start = first + count;
-        for (int i = first; i < first + count; i++) begin
-            if (ls_mem[i][39]) begin
-                start = i;
-                break;
-            end
-        end
-        return start + (first + count - start) / 2;
+        int stop;
+        start = second_symbol_start(k);
+        stop  = int'(update_mem[k][63:48]) + int'(update_mem[k][47:32]);
+        return start + (stop - start) / 2;
     endfunction
 
     // Ordering rules of the case, with the LS stream also waiting for the register set-up.
@@ -885,3 +877,194 @@
         stop_traffic();
         check_counters(16'h0000, 0, 0, "after overlapping resets, ring first");
     endtask
+
+    // RUN: MIN LEVEL
+    // The model's level gate case, first cut by a core reset in the pass that takes a MIN_LEVEL
+    // write, then whole.
+    task automatic run_min_level();
+        logic [15:0] updates;
+        logic [15:0] weak_count;
+        int          target;
+        power_on();
+        load_case("min_level");
+        target = -1;
+        for (int i = case_level_writes - 1; i >= 0; i--)
+            if (int'(level_mem[i][31:16]) == LEVEL_PASS)
+                target = int'(level_mem[i][47:32]);
+        if (target < 0)
+            fail("the min_level case has no MIN_LEVEL write during a pass");
+
+        // core reset in mid-update
+        wait_table_clear();
+        update_base = 0;
+        case_setup();
+        phase = {"streams of ", case_name, " up to a core reset"};
+        start_streams(1'b0);
+        fork
+            case_schedule();
+        join_none
+        while (!(schedule_passed == target || schedule_done))
+            @(negedge core_clk);
+        schedule_stop();
+        reg_read(ADDR_WEAK_COUNT, weak_count);
+        reg_read(ADDR_UPDATE_COUNT, updates);
+        if (updates !== 16'(target) || weak_count == 16'h0000)
+            fail($sformatf("core reset meant for the pass of update %0d: UPDATE_COUNT %0d, WEAK_COUNT %0d",
+                           target, updates, weak_count));
+        phase = "core reset in mid-update";
+        stop_traffic();
+        out_protocol_check = 1'b0;
+        core_reset(RESET_NS);
+        wait_table_clear();
+        check_counters(16'h0000, 0, 0, "after a core reset in mid-update");
+        reg_expect(ADDR_MIN_LEVEL, 16'h0000, "MIN_LEVEL after a core reset in mid-update");
+        reg_expect(ADDR_WEAK_COUNT, 16'h0000, "WEAK_COUNT after a core reset in mid-update");
+        for (int i = 0; i < case_inits; i++)
+            reg_expect(ADDR_OFFSET | 8'(init_mem[i][22:16]), 16'h0000, "table after a core reset in mid-update");
+        $display("%s: core reset with WEAK_COUNT at %0d in the pass of update %0d", phase, weak_count, target);
+
+        // the whole case again
+        run_case("min_level");
+    endtask
+
+    // RUN: WEAK COUNT
+    // One accepted slot whose single UE has both sums zero, so it is weak at any MIN_LEVEL above 0.
+    task automatic zero_slot(input int ue);
+        own_update(ue, 1, 1, 3, 1'b1);
+    endtask
+
+    // Reset of the given kind, then the first access the interface accepts after it. After a core
+    // reset alone its fifth byte reaches the node on rising ring_clk edge 4 (edge 3 still fails);
+    // after a ring reset its first byte goes out on edge 3.
+    task automatic reset_access(input int kind, input int edge_number, input bit write, input logic [7:0] address,
+                                input logic [15:0] write_data, output logic [1:0] status, output logic [15:0] read_data);
+        logic [63:0] packet;
+        packet = {next_random(STREAM_RING), next_random(STREAM_RING)};
+        packet[39:0] = {write_data[7:0], write_data[15:8], address, 6'b0, write ? COMMAND_WRITE : COMMAND_READ, 8'h00};
+        ring_lock();
+        case (kind)
+            KIND_CORE: begin
+                core_rst_n = 1'b0;
+                #(RESET_NS);
+                ring_release_byte = 6 - edge_number;
+                ring_release_core = 1'b1;
+                ring_run(packet, 5, 1'b1, 1'b1);
+            end
+            KIND_RING: begin
+                ring_reset(RESET_NS);
+                ring_run(packet, 5, 1'b1, 1'b1);
+            end
+            default: begin
+                both_reset(RESET_NS);
+                ring_run(packet, 5, 1'b1, 1'b1);
+            end
+        endcase
+        status    = ring_status;
+        read_data = ring_data;
+        ring_unlock();
+    endtask
+
+    task automatic first_access_step(input int kind, input int edge_number, input bit write, input logic [7:0] address,
+                                     input logic [15:0] write_data, input logic [1:0] expected_status,
+                                     input logic [15:0] expected, input string what);
+        logic [1:0]  status;
+        logic [15:0] data;
+        reset_access(kind, edge_number, write, address, write_data, status, data);
+        if (status != expected_status)
+            fail($sformatf("%s: first %s of %02h ended with status %0d, expected %0d", what, write ? "write" : "read",
+                           address, status, expected_status));
+        if (!write && data !== expected)
+            fail($sformatf("%s: first read of %02h returned %04h, expected %04h", what, address, data, expected));
+        reg_expect(address, expected, {what, ", read back"});
+        if (kind != KIND_RING)
+            wait_table_clear();
+    endtask
+
+    task automatic first_access_checks(input int kind);
+        string       what;
+        bit          core;
+        int          edge_number;
+        logic [15:0] level;
+        logic [15:0] weak_count;
+        logic [15:0] updates;
+        logic [15:0] value;
+        what        = kind == KIND_CORE ? "core reset" : kind == KIND_RING ? "ring reset" : "both resets";
+        core        = kind != KIND_RING;
+        edge_number = kind == KIND_CORE ? 4 : 0;
+        phase       = {"first access after ", what};
+        value       = 16'hA5C3 ^ 16'(kind);
+
+        // state that a core reset must clear
+        reg_write(ADDR_MIN_LEVEL, 16'h1357);
+        reg_read(ADDR_UPDATE_COUNT, updates);
+        zero_slot(10 + kind);
+        zero_slot(20 + kind);
+        wait_update_count(int'(updates) + 2);
+        reg_read(ADDR_WEAK_COUNT, weak_count);
+        if (weak_count == 16'h0000)
+            fail({what, ": zero-sum slots left WEAK_COUNT at 0"});
+        level = core ? 16'h0000 : 16'h1357;
+        weak_count = core ? 16'h0000 : weak_count;
+
+        first_access_step(kind, edge_number, 1'b0, ADDR_MIN_LEVEL, 16'h0000, NODE_DONE, level, {what, ", MIN_LEVEL"});
+        first_access_step(kind, edge_number, 1'b0, ADDR_WEAK_COUNT, 16'h0000, NODE_DONE, weak_count, {what, ", WEAK_COUNT"});
+        if (kind == KIND_CORE)
+            first_access_step(kind, 3, 1'b1, ADDR_MIN_LEVEL, value, NODE_ERROR, 16'h0000, {what, ", MIN_LEVEL on edge 3"});
+        first_access_step(kind, edge_number, 1'b1, ADDR_MIN_LEVEL, value, NODE_DONE, value, {what, ", MIN_LEVEL"});
+        first_access_step(kind, edge_number, 1'b1, ADDR_WEAK_COUNT, core ? 16'hFFFF : 16'h0000, NODE_DONE, weak_count,
+                          {what, ", WEAK_COUNT"});
+        if (!core) begin
+            reg_write(ADDR_WEAK_COUNT, ~weak_count);
+            reg_expect(ADDR_WEAK_COUNT, weak_count, {what, ", WEAK_COUNT after a write"});
+        end
+        $display("%s: MIN_LEVEL and WEAK_COUNT written and read in the first access", phase);
+    endtask
+
+    // One slot of zero-sum UEs 0 to ues - 1, one estimate each. With first_small, UE 0 has a
+    // small nonzero sum instead, whose level of 0 comes through the CORDIC.
+    task automatic prepare_zero_slot(input int ues, input bit first_small);
+        own_ls_beats = 0;
+        for (int ue = 0; ue < ues; ue++)
+            own_ls_add(ue, 1'b0, 1, 32'h0100_0000, ue == ues - 1);
+        for (int ue = 0; ue < ues; ue++)
+            own_ls_add(ue, 1'b1, 1, first_small && ue == 0 ? 32'h0100_0000 : 32'h0000_0000, ue == ues - 1);
+    endtask
+
+    localparam int FULL_SLOTS = 511;   // slots of 128 weak UEs below saturation
+
+    task automatic weak_saturation();
+        longint start;
+        phase = "WEAK_COUNT saturation";
+        core_reset(RESET_NS);
+        wait_table_clear();
+        reg_write(ADDR_MIN_LEVEL, 16'h0001);
+        start = core_cycle;
+
+        prepare_zero_slot(UES, 1'b0);
+        for (int slot = 0; slot < FULL_SLOTS; slot++)
+            send_own_ls();
+        wait_ls_sent();
+        check_counters(16'h0000, 0, FULL_SLOTS, "zero-sum slots");
+        reg_expect(ADDR_WEAK_COUNT, 16'(FULL_SLOTS * UES), "WEAK_COUNT below saturation");
+
+        // to exactly FFFF, then beyond it on the zero path and the CORDIC path
+        prepare_zero_slot(UES - 1, 1'b0);
+        send_own_ls();
+        wait_ls_sent();
+        check_counters(16'h0000, 0, FULL_SLOTS + 1, "slot to saturation");
+        reg_expect(ADDR_WEAK_COUNT, 16'hFFFF, "WEAK_COUNT at saturation");
+        prepare_zero_slot(UES, 1'b1);
+        send_own_ls();
+        wait_ls_sent();
+        check_counters(16'h0000, 0, FULL_SLOTS + 2, "slot beyond saturation");
+        reg_expect(ADDR_WEAK_COUNT, 16'hFFFF, "WEAK_COUNT beyond saturation");
+        $display("%s: %0d weak UEs in %0d cycles", phase, (FULL_SLOTS + 1) * UES + UES - 1, core_cycle - start);
+    endtask
+
+    task automatic run_weak_count();
+        power_on();
+        first_access_checks(KIND_CORE);
+        first_access_checks(KIND_RING);
+        first_access_checks(KIND_BOTH);
+        weak_saturation();
+    endtask
