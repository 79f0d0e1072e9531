    // CASE HELPERS
    localparam int KIND_CORE = 0;
    localparam int KIND_RING = 1;
    localparam int KIND_BOTH = 2;

    bit setup_done = 1'b0;

    function automatic int descriptor_start(input int index);
        int count;
        count = 0;
        if (index == 0)
            return 0;
        for (int i = 0; i < case_desc_beats; i++) begin
            if (desc_mem[i][64]) begin
                count++;
                if (count == index)
                    return i + 1;
            end
        end
        return -1;
    endfunction

    function automatic int case_slots();
        int slots;
        slots = 0;
        for (int s = 0; s < case_symbols; s++)
            if (bin_mem[s * SUBCARRIERS][39])
                slots++;
        return slots;
    endfunction

    // A UE that no descriptor, LS beat or initial write of the case names.
    function automatic int spare_ue();
        bit used [UES];
        for (int u = 0; u < UES; u++)
            used[u] = final_offset_mem[u] != 16'h0000;
        for (int i = 0; i < case_desc_beats; i++)
            used[desc_mem[i][6:0]] = 1'b1;
        for (int i = 0; i < case_ls_beats; i++)
            used[ls_mem[i][38:32]] = 1'b1;
        for (int i = 0; i < case_inits; i++)
            used[init_mem[i][22:16]] = 1'b1;
        for (int u = UES - 1; u >= 0; u--)
            if (!used[u])
                return u;
        return -1;
    endfunction

    // Beat index inside update k's second DMRS symbol, half way through it.
    function automatic int second_symbol_middle(input int k);
        int start;
        int stop;
        start = second_symbol_start(k);
        stop  = int'(update_mem[k][63:48]) + int'(update_mem[k][47:32]);
        return start + (stop - start) / 2;
    endfunction

    // Ordering rules of the case, with the LS stream also waiting for the register set-up.
    task automatic case_schedule_after_setup();
        while (!(setup_done))
            @(negedge core_clk);
        case_schedule();
    endtask

    task automatic prepare_zero_update();
        own_ls_beats = 0;
        own_ls_symbol(0, 1'b0, 1, 1, 1'b1);
        own_ls_symbol(0, 1'b1, 1, 1, 1'b1);
    endtask

    // Reset with a ring packet, a bin, a descriptor and an LS beat offered in the first cycle after
    // the release. The LS beats are a zero update, which moves no offset and counts once.
    task automatic reset_and_restart(input int kind);
        logic [1:0]  status;
        logic [15:0] data;
        phase = kind == KIND_BOTH ? "both resets" : "core reset";
        stop_traffic();
        out_protocol_check = 1'b0;
        ring_abandon();
        prepare_zero_update();
        setup_done = 1'b0;
        // streams offered from the middle of the reset on
        core_rst_n = 1'b0;
        if (kind == KIND_BOTH)
            ring_rst_n = 1'b0;
        #(RESET_NS / 2.0);
        ls_own      = 1'b1;
        ls_next     = 0;
        ls_end      = own_ls_beats;
        ls_on       = 1'b1;
        update_base = 1;
        start_streams(1'b0);
        if (case_inits > 0)
            bin_symbol_limit = 0;
        #(RESET_NS / 2.0);
        core_rst_n = 1'b1;
        if (kind == KIND_BOTH) begin
            ring_rst_n = 1'b1;
            repeat (ring_release_cycles)
                @(posedge ring_clk);
        end
        phase = {"restart of ", case_name};
        if (kind == KIND_BOTH) begin
            ring_lock();
            ring_readback(status, data);
            ring_unlock();
            if (status != NODE_IDLE)
                fail($sformatf("node status %0d after both resets, expected idle", status));
        end
        case_setup();
        if (case_inits > 0)
            bin_symbol_limit = release_limit(0);
        setup_done = 1'b1;
    endtask

    task automatic finish_case();
        phase = {"streams of ", case_name};
        wait_streams_done();
        stop_traffic();
        case_final();
    endtask

    // RING SWEEP
    // One register access crossing to the core, with a reset asserted a given number of core cycles
    // after its last byte was driven, held for the shortest allowed time.
    task automatic sweep_step(input int kind, input int offset, input bit write);
        logic [1:0]  status;
        logic [15:0] data;
        logic [15:0] shift_value;
        logic [15:0] gain_before;
        logic [15:0] gain_value;
        logic [15:0] gain_after;
        longint      sent;
        shift_value = 16'(1 + offset % 7);
        gain_value  = 16'(65 + offset);
        reg_write(ADDR_EST_SHIFT, shift_value);
        reg_read(ADDR_LOOP_GAIN, gain_before);
        ring_lock();
        sent = ring_bytes_sent;
        fork
            ring_request(8'h00, write ? COMMAND_WRITE : COMMAND_READ, write ? ADDR_LOOP_GAIN : ADDR_EST_SHIFT,
                         gain_value, 5);
            begin
                while (!(ring_bytes_sent == sent + 5))
                    @(negedge core_clk);
                repeat (offset)
                    @(negedge core_clk);
                case (kind)
                    KIND_CORE: core_reset(RESET_NS);
                    KIND_RING: ring_reset(RESET_NS);
                    default:   both_reset(RESET_NS);
                endcase
            end
        join

        // first ring cycle after the release
        ring_readback(status, data);
        ring_unlock();
        case (kind)
            KIND_CORE: begin
                if (status != NODE_ERROR && status != NODE_DONE)
                    fail($sformatf("core reset %0d cycles into a %s: node status %0d", offset, write ? "write" : "read", status));
                if (!write && status == NODE_DONE && data !== shift_value)
                    fail($sformatf("core reset %0d cycles into a read: done with %04h, the register held %04h", offset, data, shift_value));
                reg_expect(ADDR_LOOP_GAIN, LOOP_GAIN_RESET, $sformatf("core reset %0d cycles into an access", offset));
                reg_expect(ADDR_EST_SHIFT, EST_SHIFT_RESET, $sformatf("core reset %0d cycles into an access", offset));
            end
            KIND_RING: begin
                if (status != NODE_IDLE)
                    fail($sformatf("ring reset %0d cycles into an access: node status %0d, expected idle", offset, status));
                reg_expect(ADDR_EST_SHIFT, shift_value, $sformatf("ring reset %0d cycles into an access", offset));
                reg_read(ADDR_LOOP_GAIN, gain_after);
                if (gain_after !== gain_before && !(write && gain_after === gain_value))
                    fail($sformatf("ring reset %0d cycles into an access: LOOP_GAIN %04h, was %04h", offset, gain_after, gain_before));
                reg_expect(ADDR_LOOP_GAIN, gain_after, $sformatf("ring reset %0d cycles into an access, second read", offset));
            end
            default: begin
                if (status != NODE_IDLE)
                    fail($sformatf("both resets %0d cycles into an access: node status %0d, expected idle", offset, status));
                reg_expect(ADDR_LOOP_GAIN, LOOP_GAIN_RESET, $sformatf("both resets %0d cycles into an access", offset));
                reg_expect(ADDR_EST_SHIFT, EST_SHIFT_RESET, $sformatf("both resets %0d cycles into an access", offset));
            end
        endcase
    endtask

    task automatic reset_sweep(input int kind, input int cycles);
        if (kind == KIND_CORE)
            phase = "core reset sweep";
        else if (kind == KIND_RING)
            phase = "ring reset sweep";
        else
            phase = "double reset sweep";
        for (int offset = 0; offset < cycles; offset++) begin
            sweep_step(kind, offset, 1'b0);
            sweep_step(kind, offset, 1'b1);
        end
        $display("%s: a read and a write cut at each of %0d core cycles", phase, cycles);
    endtask

    // RING RESET RACING A WRITE
    // The ring reset asserts a given number of core edges after the ring edge that took the fifth
    // byte of a write. Both reset synchronizers assert asynchronously, so the bypass in test_mode
    // must not move the first edge from which the write goes through.
    task automatic race_step(input bit bypass, input int edges, output bit written);
        logic [1:0]  status;
        logic [15:0] data;
        logic [15:0] value;
        longint      sent;
        value = 16'(8'h90 + edges);
        reg_write(ADDR_LOOP_GAIN, 16'h0011);
        @(negedge core_clk);
        test_mode = bypass;
        ring_lock();
        sent = ring_bytes_sent;
        fork
            ring_request(8'h00, COMMAND_WRITE, ADDR_LOOP_GAIN, value, 5);
            begin
                while (!(ring_bytes_sent == sent + 5))
                    @(negedge core_clk);
                @(posedge ring_clk);
                repeat (edges)
                    @(posedge core_clk);
                @(negedge core_clk);
                ring_reset(RESET_NS);
            end
        join

        // back to the synchronizers once their second stages have settled
        repeat (4)
            @(posedge ring_clk);
        @(negedge core_clk);
        test_mode = 1'b0;
        ring_readback(status, data);
        ring_unlock();
        if (status != NODE_IDLE)
            fail($sformatf("ring reset %0d core edges into a write: node status %0d, expected idle", edges, status));
        reg_read(ADDR_LOOP_GAIN, data);
        written = data === value;
        if (!written && data !== 16'h0011)
            fail($sformatf("ring reset %0d core edges into a write: LOOP_GAIN %04h, expected 0011 or %04h", edges, data, value));
    endtask

    task automatic ring_reset_race();
        bit bypass_written;
        bit sync_written;
        int launch;
        phase = "ring reset racing a write";
        launch = 0;
        for (int edges = 1; edges <= 5; edges++) begin
            race_step(1'b1, edges, bypass_written);
            race_step(1'b0, edges, sync_written);
            if (bypass_written != sync_written)
                fail($sformatf("ring reset %0d core edges into a write: written %0d with test_mode, %0d without",
                               edges, bypass_written, sync_written));
            if (sync_written && launch == 0)
                launch = edges;
            if (!sync_written && launch != 0)
                fail($sformatf("ring reset %0d core edges into a write dropped it, after %0d had not", edges, launch));
        end
        if (launch < 2)
            fail($sformatf("the ring reset race did not span the core's launch of the write (first written at %0d)", launch));
        reg_write(ADDR_LOOP_GAIN, config_mem[6][15:0]);
        $display("%s: written from a reset %0d core edges on, with and without test_mode", phase, launch);
    endtask

    // A table read held back by a long accumulation run, then a reset while it is pending.
    task automatic pending_table_read(input int kind);
        logic [1:0]  status;
        logic [15:0] data;
        phase = "reset during a pending table read";
        own_ls_beats = 0;
        own_ls_symbol(3, 1'b0, 1500, 2, 1'b0);
        own_ls_symbol(3, 1'b1, 1500, 2, 1'b0);
        send_own_ls();
        while (!(ls_next > 1600))
            @(negedge core_clk);
        ring_lock();
        ring_request(8'h00, COMMAND_READ, ADDR_OFFSET | 8'd3, 16'h0000, 5);
        ring_readback(status, data);
        if (status != NODE_PENDING)
            fail($sformatf("table read during an accumulation run: node status %0d, expected pending", status));
        if (kind == KIND_CORE)
            ls_on = 1'b0;
        if (kind == KIND_CORE)
            core_reset(RESET_NS);
        else
            ring_reset(RESET_NS);
        ring_readback(status, data);
        ring_unlock();
        if (kind == KIND_CORE && status != NODE_ERROR)
            fail($sformatf("core reset during a pending table read: node status %0d, expected error", status));
        if (kind == KIND_RING && status != NODE_IDLE)
            fail($sformatf("ring reset during a pending table read: node status %0d, expected idle", status));
        if (kind == KIND_CORE) begin
            wait_table_clear();
            reg_expect(ADDR_OFFSET | 8'd3, 16'h0000, "table read after the core reset");
        end else begin
            wait_ls_sent();
            reg_read(ADDR_OFFSET | 8'd3, data);
            reg_write(ADDR_OFFSET | 8'd3, 16'h2468);
            reg_expect(ADDR_OFFSET | 8'd3, 16'h2468, "table access after the ring reset");
        end
    endtask

    // RESET AT THE LAST SUBCARRIER
    // An unallocated antenna-symbol with out_tready high leaves one subcarrier per cycle, so
    // subcarrier 3275 is a given number of cycles behind the last beat taken. A reset there, at
    // every distance from the output register back to the word register, catches the symbol's
    // last flag in each cancellation stage.
    localparam int LAST_SWEEP = 16;

    task automatic last_subcarrier_sweep(input int kind);
        phase = kind == KIND_BOTH ? "both resets at the last subcarrier" : "core reset at the last subcarrier";
        for (int behind = 1; behind <= LAST_SWEEP; behind++) begin
            own_desc_beats = 0;
            own_desc_add(1'b0, 0, 0, 0, 1'b1);
            own_bins(1, 1'b1);
            start_streams(1'b1);
            while (!(out_next >= SUBCARRIERS - behind))
                @(negedge core_clk);
            stop_traffic();
            out_protocol_check = 1'b0;
            if (kind == KIND_BOTH)
                both_reset(RESET_NS);
            else
                core_reset(RESET_NS);
            wait_table_clear();
        end
        $display("%s: reset with subcarrier 3275 1 to %0d cycles before the output", phase, LAST_SWEEP);
    endtask

    // RUN: WORKLOAD
    task automatic run_workload();
        power_on();
        run_case("workload");
        report_symbol_cycles();
    endtask

    // RUN: STALLS
    // The case is replayed after a core reset in every pass. The first passes mix random holds,
    // toggling and random ready; the others hold the output near every symbol edge.
    localparam int STALL_PASSES = 10;
    localparam int EDGE_PASSES  = 8;

    task automatic run_stalls();
        int pattern [5];
        int edges;
        pattern = '{READY_HOLDS, READY_TOGGLE, READY_RANDOM, READY_HOLDS, READY_TOGGLE};
        power_on();
        load_case("stalls");
        edges = 0;
        for (int pass = 0; pass < STALL_PASSES; pass++) begin
            if (pass > 0)
                core_reset(RESET_NS);
            wait_table_clear();
            update_base = 0;
            case_setup();
            phase = $sformatf("stalled streams of %s, pass %0d", case_name, pass);
            for (int s = 0; s < MAX_SYMBOLS; s++)
                ready_mode_symbol[s] = pass < STALL_PASSES - EDGE_PASSES ? pattern[(s + pass) % 5] : READY_EDGES;
            ready_edge_base    = edges;
            bin_edge_base      = pass * case_symbols;
            ready_hold_percent = 8;
            bin_gap_percent    = 1;
            bin_gap_longest    = 40;
            bin_edge_gaps      = 1'b1;
            desc_gap_percent   = 20;
            desc_gap_longest   = 60;
            ls_gap_percent     = 5;
            ls_gap_longest     = 30;
            start_streams(1'b0);
            ready_by_symbol = 1'b1;
            case_schedule();
            wait_streams_done();
            stop_traffic();
            bin_gap_percent  = 0;
            bin_edge_gaps    = 1'b0;
            desc_gap_percent = 0;
            ls_gap_percent   = 0;
            if (pass >= STALL_PASSES - EDGE_PASSES)
                edges += case_symbols - 1;
            case_final();
        end
        $display("stalls: %0d passes, holds at %0d symbol edges, out_tready low for %0d cycles", STALL_PASSES, edges, ready_low_cycles);
    endtask

    // RUN: DESCRIPTOR LIMITS
    task automatic run_desc_limits();
        int late;
        int taken;
        power_on();

        // only one descriptor ahead of the slots
        phase = "descriptor back-pressure";
        own_desc_beats = 0;
        for (int i = 0; i < 8; i++)
            own_desc_add(1'b0, 0, 0, 0, 1'b1);
        own_bins(2, 1'b1);
        start_streams(1'b1);
        bin_symbol_limit = 0;
        repeat (400)
            @(negedge core_clk);
        taken = desc_complete;
        if (taken < 1 || taken > 6)
            fail($sformatf("%0d of 8 descriptors taken before the first slot, expected the next one and the input queue", taken));
        if (desc_tready !== 1'b0)
            fail("desc_tready high with the next descriptor full and no slot started");
        bin_symbol_limit = MAX_BEATS;
        while (!(out_next >= out_total))
            @(negedge core_clk);
        repeat (100)
            @(negedge core_clk);
        if (desc_complete <= taken)
            fail("no descriptor taken after the slot started");
        stop_traffic();

        // every allocation dropped: the slot passes unchanged
        phase = "dropped allocations";
        core_reset(RESET_NS);
        wait_table_clear();
        own_desc_beats = 0;
        own_desc_add(1'b1, 1, 10, 0, 1'b0);
        own_desc_add(1'b1, 2, 200, 74, 1'b0);
        own_desc_add(1'b1, 3, 272, 2, 1'b0);
        own_desc_add(1'b0, 4, 5, 5, 1'b1);
        own_bins(1, 1'b1);
        start_streams(1'b1);
        while (!(out_next >= out_total))
            @(negedge core_clk);
        stop_traffic();
        reg_expect(ADDR_STATUS, STATUS_DESC_ERROR, "descriptor with count 0 and beyond PRB 272");
        reg_write(ADDR_STATUS, STATUS_DESC_ERROR);
        reg_expect(ADDR_STATUS, 16'h0000, "STATUS after write 1 to clear");

        // overlap and a 17th allocation
        phase = "overlap and overflow";
        own_desc_beats = 0;
        own_desc_add(1'b1, 20, 0, 10, 1'b0);
        own_desc_add(1'b1, 21, 5, 10, 1'b0);
        for (int a = 1; a < 17; a++)
            own_desc_add(1'b1, 20 + a, 12 * a, 10, a == 16);
        own_bins(1, 1'b1);
        start_streams(1'b1);
        out_compare = 1'b0;
        out_sink    = 1'b1;
        while (!(bin_next >= bin_total))
            @(negedge core_clk);
        repeat (SUBCARRIERS + 200)
            @(negedge core_clk);
        stop_traffic();
        reg_expect(ADDR_STATUS, STATUS_DESC_ERROR | STATUS_DESC_OVERFLOW, "overlapping and 17th allocation");

        // model case with one descriptor held back until its slot's first bins are offered
        core_reset(RESET_NS);
        load_case("desc_limits");
        late = case_slots() > 1 ? 1 : 0;
        desc_hold_beat   = descriptor_start(late);
        desc_hold_slot   = late;
        desc_hold_cycles = 2000;
        run_case("desc_limits");
        if (bin_slots_offered <= late)
            fail("the late descriptor's slot never started");
        desc_hold_beat = -1;
    endtask

    // RUN: ESTIMATOR
    int own_updates = 0;
    int own_rejects = 0;

    task automatic own_update(input int ue, input int first_count, input int second_count, input int spacing, input bit zero);
        own_ls_beats = 0;
        if (first_count > 0)
            own_ls_symbol(ue, 1'b0, first_count, spacing, zero);
        own_ls_symbol(ue, 1'b1, second_count, spacing, zero);
        send_own_ls();
        wait_ls_sent();
        own_updates++;
    endtask

    task automatic run_estimator();
        power_on();

        phase = "estimator rejects";
        check_counters(16'h0000, 0, 0, "after reset");
        reg_write(ADDR_OFFSET | 8'd5, 16'd1000);
        reg_write(ADDR_LOOP_GAIN, 16'd128);

        // count mismatch, then a zero slot that must find the accumulator cleared
        own_update(5, 3, 4, 2, 1'b0);
        check_counters(STATUS_LS_MISMATCH, 1, 1, "count mismatch");
        reg_expect(ADDR_OFFSET | 8'd5, 16'd1000, "tracked offset after a rejected update");
        own_update(5, 6, 6, 2, 1'b1);
        check_counters(STATUS_LS_MISMATCH, 1, 2, "zero update after a rejected one");
        reg_expect(ADDR_OFFSET | 8'd5, 16'd1000, "tracked offset after a zero update");
        reg_write(ADDR_STATUS, STATUS_LS_MISMATCH);

        // spacing 0
        own_update(5, 2, 2, 0, 1'b0);
        check_counters(STATUS_LS_SPACING, 2, 3, "spacing 0");
        reg_expect(ADDR_OFFSET | 8'd5, 16'd1000, "tracked offset after spacing 0");

        // second symbol with no first one
        own_update(5, 0, 2, 1, 1'b0);
        check_counters(STATUS_LS_SPACING | STATUS_LS_MISMATCH, 3, 4, "second DMRS symbol alone");
        reg_write(ADDR_STATUS, STATUS_LS_SPACING);
        reg_expect(ADDR_STATUS, STATUS_LS_MISMATCH, "STATUS after clearing ls_spacing");
        reg_write(ADDR_STATUS, STATUS_LS_MISMATCH);

        // more estimates than the store keeps
        own_update(9, LS_KEPT + 1, LS_KEPT + 1, 1, 1'b0);
        check_counters(STATUS_LS_OVERFLOW, 4, 5, "first DMRS symbol overflow");
        reg_expect(ADDR_OFFSET | 8'd9, 16'h0000, "tracked offset after an overflow");
        reg_expect(ADDR_OFFSET | 8'd5, 16'd1000, "tracked offset of another UE after an overflow");
        reg_write(ADDR_STATUS, 16'hFFFF);

        // the model's estimator cases
        core_reset(RESET_NS);
        run_case("estimator");
    endtask

    // RUN: COUNT LIMIT
    task automatic run_count_limit();
        power_on();
        run_case("count_limit");
    endtask

    // OFFSET WRITE AGAINST THE SLOT LATCH
    // UE 9 holds allocations 0, 5, 10 and 15 of a slot of sixteen, and a ring write moves its
    // offset while the slot's first bins are released one step later each time. Every bin carries
    // the same value, so the inner subcarriers of the UE's allocations see the same input and must
    // leave with the same value: the slot takes the old or the new offset for all of them.
    localparam int          LATCH_UE    = 9;
    localparam int          LATCH_STEPS = 64;
    localparam logic [31:0] LATCH_BIN   = 32'h0BB8_FC18;   // (3000, -1000)

    function automatic int latch_first(input int index);
        return 12 * (12 * index + index / 2);
    endfunction

    task automatic latch_slot(input logic [15:0] old_offset, input logic [15:0] new_offset, input bit race,
                              input int release_cycles, output logic [31:0] value);
        logic [1:0]  status;
        logic [15:0] data;
        longint      sent;
        int          first;
        reg_write(ADDR_OFFSET | 8'(LATCH_UE), old_offset);
        own_desc_beats = 0;
        for (int i = 0; i < 16; i++)
            own_desc_add(1'b1, i % 5 == 0 ? LATCH_UE : 16 + i, 12 * i + i / 2, 12, i == 15);
        own_bins(1, 1'b1);
        for (int b = 0; b < SUBCARRIERS; b++)
            own_bin_mem[b][31:0] = LATCH_BIN;
        out_captured = 0;
        out_capture  = 1'b1;
        start_streams(1'b1);
        out_compare      = 1'b0;
        out_sink         = 1'b1;
        bin_symbol_limit = 0;
        while (!(desc_complete == 1))
            @(negedge core_clk);
        if (race) begin
            ring_lock();
            sent = ring_bytes_sent;
            fork
                ring_request(8'h00, COMMAND_WRITE, ADDR_OFFSET | 8'(LATCH_UE), new_offset, 5);
                begin
                    while (!(ring_bytes_sent == sent + 1))
                        @(negedge core_clk);
                    repeat (release_cycles)
                        @(negedge core_clk);
                    bin_symbol_limit = 1;
                end
            join
            ring_poll(status, data);
            ring_unlock();
            if (status != NODE_DONE)
                fail($sformatf("offset write against the latch ended with status %0d", status));
        end else begin
            bin_symbol_limit = 1;
        end
        while (!(out_captured >= SUBCARRIERS))
            @(negedge core_clk);
        out_capture = 1'b0;
        stop_traffic();
        value = out_capture_mem[latch_first(0) + 2];
        for (int i = 0; i < 16; i += 5) begin
            first = latch_first(i);
            for (int f = first + 2; f <= first + 9; f++)
                if (out_capture_mem[f] !== value)
                    fail($sformatf("bins released %0d cycles into an offset write: subcarrier %0d (allocation %0d) left as %08h, subcarrier %0d (allocation 0) as %08h",
                                   release_cycles, f, i, out_capture_mem[f], latch_first(0) + 2, value));
        end
    endtask

    task automatic latch_ring_race();
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        int          olds;
        int          news;
        phase = "offset write against the slot latch";
        latch_slot(16'h0C00, 16'h0C00, 1'b0, 0, old_value);
        latch_slot(16'hF400, 16'hF400, 1'b0, 0, new_value);
        if (old_value === new_value)
            fail("the two offsets give the same inner subcarrier");
        olds = 0;
        news = 0;
        for (int step = 0; step < LATCH_STEPS; step++) begin
            latch_slot(16'h0C00, 16'hF400, 1'b1, 2 * step, value);
            if (value === old_value)
                olds++;
            else if (value === new_value)
                news++;
            else
                fail($sformatf("bins released %0d cycles into an offset write: inner subcarriers %08h, neither offset's %08h or %08h",
                               2 * step, value, old_value, new_value));
        end
        if (olds == 0 || news == 0)
            fail($sformatf("the offset write did not span the latch (%0d slots old, %0d new)", olds, news));
        $display("%s: %0d slots took the old offset and %0d the new, each for all its allocations", phase, olds, news);
    endtask

    // RUN: RING
    task automatic hammer_ring(input int spare);
        logic [15:0] data;
        logic [15:0] value;
        int          choice;
        int          ue;
        while (!(out_next >= out_total && schedule_done)) begin
            choice = pick(STREAM_RING, 0, 5);
            if (ls_tvalid && !ls_own) begin
                ue = int'(ls_tuser[6:0]);
                reg_read(ADDR_OFFSET | 8'(ue), data);
            end else begin
                case (choice)
                    0: reg_expect(ADDR_ID, ID_VALUE, "ID with the core busy");
                    1: reg_expect(ADDR_EST_SHIFT, config_mem[5][15:0], "EST_SHIFT with the core busy");
                    2: reg_expect(ADDR_LOOP_GAIN, config_mem[6][15:0], "LOOP_GAIN with the core busy");
                    3: begin
                        value = 16'(next_random(STREAM_RING));
                        reg_write(ADDR_OFFSET | 8'(spare), value);
                        offset_forced[spare]      = 1'b1;
                        offset_force_value[spare] = value;
                        reg_expect(ADDR_OFFSET | 8'(spare), value, "spare offset with the core busy");
                    end
                    4: reg_write(ADDR_EST_SHIFT, config_mem[5][15:0]);
                    default: reg_expect(8'h77, 16'h0000, "unknown address with the core busy");
                endcase
            end
        end
    endtask

    task automatic run_ring();
        logic [1:0]  status;
        logic [15:0] data;
        logic [7:0]  unknown [6];
        int          spare;
        power_on();

        // reset values and access rules
        phase = "register access";
        reg_expect(ADDR_ID, ID_VALUE, "ID");
        reg_expect(ADDR_EST_SHIFT, EST_SHIFT_RESET, "EST_SHIFT reset value");
        reg_expect(ADDR_LOOP_GAIN, LOOP_GAIN_RESET, "LOOP_GAIN reset value");
        check_counters(16'h0000, 0, 0, "after reset");
        unknown = '{8'h06, 8'h07, 8'h10, 8'h3F, 8'h40, 8'h7F};
        for (int i = 0; i < 6; i++) begin
            reg_write(unknown[i], 16'hFFFF);
            reg_expect(unknown[i], 16'h0000, "unknown address");
        end
        reg_write(ADDR_EST_SHIFT, 16'hFFF3);
        reg_expect(ADDR_EST_SHIFT, 16'h0003, "EST_SHIFT field");
        reg_write(ADDR_LOOP_GAIN, 16'hABCD);
        reg_expect(ADDR_LOOP_GAIN, 16'h00CD, "LOOP_GAIN field");
        reg_write(ADDR_ID, 16'h0000);
        reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
        reg_write(ADDR_REJECT_COUNT, 16'h1234);
        reg_write(ADDR_UPDATE_COUNT, 16'h1234);
        reg_write(ADDR_STATUS, 16'hFFFF);
        check_counters(16'h0000, 0, 0, "after writes to read-only registers");
        reg_write(ADDR_OFFSET | 8'h55, 16'h8001);
        reg_write(ADDR_OFFSET | 8'h2A, 16'h7FFF);
        reg_write(ADDR_OFFSET | 8'h00, 16'h1234);
        reg_write(ADDR_OFFSET | 8'h7F, 16'hFEDC);
        reg_expect(ADDR_OFFSET | 8'h55, 16'h8001, "OFFSET[85]");
        reg_expect(ADDR_OFFSET | 8'h2A, 16'h7FFF, "OFFSET[42]");
        reg_expect(ADDR_OFFSET | 8'h00, 16'h1234, "OFFSET[0]");
        reg_expect(ADDR_OFFSET | 8'h7F, 16'hFEDC, "OFFSET[127]");
        reg_expect(ADDR_OFFSET | 8'h56, 16'h0000, "OFFSET[86]");

        // packets that must not execute, and one with extra bytes
        phase = "packet forms";
        reg_expect(ADDR_ID, ID_VALUE, "ID before the packet forms");
        ring_lock();
        ring_request(8'h01, COMMAND_WRITE, ADDR_LOOP_GAIN, 16'h0011, 5);
        ring_request(8'hFF, COMMAND_WRITE, ADDR_LOOP_GAIN, 16'h0012, 5);
        ring_request(8'h03, COMMAND_READBACK, 8'h00, 16'h0000, 5);
        ring_request(8'h00, COMMAND_WRITE, ADDR_LOOP_GAIN, 16'h0022, 4);
        ring_request(8'h00, COMMAND_NONE, ADDR_LOOP_GAIN, 16'h0023, 5);
        repeat (8)
            @(negedge ring_clk);
        ring_readback(status, data);
        if (status != NODE_DONE || data !== ID_VALUE)
            fail($sformatf("read-back after packets for other nodes: status %0d data %04h, expected done with %04h", status, data, ID_VALUE));
        ring_readback(status, data);
        if (status != NODE_DONE || data !== ID_VALUE)
            fail("a read-back changed the node's state");
        ring_unlock();
        reg_expect(ADDR_LOOP_GAIN, 16'h00CD, "LOOP_GAIN after packets that must not execute");
        ring_lock();
        ring_request(8'h00, COMMAND_WRITE, ADDR_LOOP_GAIN, 16'h0033, 7);
        ring_poll(status, data);
        ring_unlock();
        if (status != NODE_DONE)
            fail($sformatf("seven-byte write ended with status %0d", status));
        reg_expect(ADDR_LOOP_GAIN, 16'h0033, "LOOP_GAIN after a seven-byte write");

        // ring reset: idle status, registers kept
        phase = "ring reset";
        ring_lock();
        ring_reset_readback(status, data);
        ring_unlock();
        if (status != NODE_IDLE)
            fail($sformatf("node status %0d after ring reset, expected idle", status));
        reg_expect(ADDR_LOOP_GAIN, 16'h0033, "LOOP_GAIN after a ring reset");

        // second command while a table read waits for an accumulation run
        phase = "command while pending";
        reg_write(ADDR_OFFSET | 8'd3, 16'h0333);
        own_ls_beats = 0;
        own_ls_symbol(3, 1'b0, 1200, 2, 1'b0);
        own_ls_symbol(3, 1'b1, 1200, 2, 1'b0);
        reg_write(ADDR_LOOP_GAIN, 16'h0000);
        send_own_ls();
        while (!(ls_next > 1260))
            @(negedge core_clk);
        ring_lock();
        ring_request(8'h00, COMMAND_READ, ADDR_OFFSET | 8'd3, 16'h0000, 5);
        ring_readback(status, data);
        if (status != NODE_PENDING)
            fail($sformatf("table read during an accumulation run: status %0d, expected pending", status));
        ring_request(8'h00, COMMAND_WRITE, ADDR_LOOP_GAIN, 16'h0044, 5);
        ring_readback(status, data);
        if (status != NODE_ERROR)
            fail($sformatf("write while a read is pending: status %0d, expected error", status));
        wait_ls_sent();
        repeat (3000)
            @(negedge core_clk);
        ring_readback(status, data);
        ring_unlock();
        if (status == NODE_PENDING || status == NODE_IDLE)
            fail($sformatf("pending read never completed: status %0d", status));
        if (status == NODE_DONE && data !== 16'h0333)
            fail($sformatf("read that waited for the run returned %04h, expected 0333", data));
        reg_expect(ADDR_LOOP_GAIN, 16'h0000, "LOOP_GAIN after a dropped write");
        reg_expect(ADDR_OFFSET | 8'd3, 16'h0333, "OFFSET[3] after a run with gain 0");

        // ring write during that UE's run is not lost
        phase = "write during a run";
        reg_write(ADDR_OFFSET | 8'd7, 16'd111);
        own_ls_beats = 0;
        own_ls_symbol(7, 1'b0, 600, 3, 1'b0);
        own_ls_symbol(7, 1'b1, 600, 3, 1'b0);
        send_own_ls();
        while (!(ls_next > 650))
            @(negedge core_clk);
        reg_write(ADDR_OFFSET | 8'd7, 16'd222);
        wait_ls_sent();
        wait_update_count(2);
        reg_expect(ADDR_OFFSET | 8'd7, 16'd222, "ring write during the UE's accumulation run");
        own_ls_beats = 0;
        own_ls_symbol(7, 1'b0, 300, 3, 1'b0);
        own_ls_symbol(7, 1'b1, 300, 3, 1'b0);
        send_own_ls();
        while (!(ls_next > 350))
            @(negedge core_clk);
        reg_expect(ADDR_OFFSET | 8'd7, 16'd222, "ring read during the UE's accumulation run");
        wait_ls_sent();

        wait_update_count(3);
        latch_ring_race();

        // model case with ring traffic throughout
        core_reset(RESET_NS);
        load_case("ring");
        spare = spare_ue();
        if (spare < 0)
            fail("the ring case leaves no unused UE");
        wait_table_clear();
        update_base = 0;
        case_setup();
        phase = {"streams of ", case_name, " with ring traffic"};
        start_streams(1'b0);
        fork
            case_schedule();
            hammer_ring(spare);
        join
        wait_streams_done();
        stop_traffic();
        case_final();
    endtask

    // RUN: CORE RESET
    task automatic run_reset_core();
        int middle;
        int spare;
        power_on();
        scramble(3000);

        // mid-DMRS core reset, then the whole case again
        load_case("reset");
        spare = spare_ue();
        reset_and_restart(KIND_CORE);
        if (spare >= 0)
            reg_write(ADDR_OFFSET | 8'(spare), 16'h5A5A);
        if (case_updates > 0) begin
            middle = second_symbol_middle(0);
            fork
                case_schedule_after_setup();
            join_none
            while (!(!ls_own && ls_next >= middle))
                @(negedge core_clk);
            schedule_stop();
        end else begin
            while (!(out_next > SUBCARRIERS + 100))
                @(negedge core_clk);
        end
        reset_and_restart(KIND_CORE);
        if (spare >= 0)
            reg_expect(ADDR_OFFSET | 8'(spare), 16'h0000, "table after core reset");
        fork
            case_schedule();
        join_none
        finish_case();

        // reset with the last subcarrier in the pipeline
        last_subcarrier_sweep(KIND_CORE);

        // crossing transfer cut at every core cycle
        reset_sweep(KIND_CORE, 96);

        // pending table read ends with error
        pending_table_read(KIND_CORE);

        // second reset during the table clear
        phase = "reset during the table clear";
        reg_write(ADDR_OFFSET | 8'd64, 16'h1111);
        core_reset(RESET_NS);
        repeat (40)
            @(negedge core_clk);
        core_reset(RESET_NS);
        reg_expect(ADDR_OFFSET | 8'd64, 16'h0000, "table after a reset during the clear");
        check_counters(16'h0000, 0, 0, "after a reset during the clear");
    endtask

    // RUN: RING RESET
    task automatic run_reset_ring();
        logic [1:0]  status;
        logic [15:0] data;
        int          middle;
        power_on();
        scramble(3000);
        core_reset(RESET_NS);
        wait_table_clear();

        // ring reset from the state left by random packets
        phase = "ring reset after random traffic";
        ring_lock();
        ring_reset_readback(status, data);
        ring_unlock();
        if (status != NODE_IDLE)
            fail($sformatf("node status %0d after ring reset, expected idle", status));

        // ring reset in mid-traffic with a table read pending
        load_case("reset");
        update_base = 0;
        case_setup();
        phase = {"streams of ", case_name};
        start_streams(1'b0);
        fork
            case_schedule();
        join_none
        if (case_updates > 0) begin
            middle = second_symbol_middle(0);
            while (!(!ls_own && ls_next >= middle))
                @(negedge core_clk);
            ring_lock();
            ring_request(8'h00, COMMAND_READ, ADDR_OFFSET | 8'(ls_tuser[6:0]), 16'h0000, 5);
        end else begin
            while (!(out_next > SUBCARRIERS + 100))
                @(negedge core_clk);
            ring_lock();
        end
        phase = "ring reset in mid-traffic";
        ring_reset_readback(status, data);
        ring_unlock();
        if (status != NODE_IDLE)
            fail($sformatf("node status %0d after ring reset in mid-traffic, expected idle", status));
        reg_expect(ADDR_EST_SHIFT, config_mem[5][15:0], "EST_SHIFT after a ring reset");
        finish_case();

        // crossing transfer cut at every core cycle
        reset_sweep(KIND_RING, 96);

        // ring reset racing a write
        ring_reset_race();

        // a pending table read and the ring reset
        pending_table_read(KIND_RING);
    endtask

    // RUN: BOTH RESETS
    task automatic run_reset_both();
        logic [1:0]  status;
        logic [15:0] data;
        int          middle;

        // arbitrary state before the first reset
        watchdog_on = 1'b1;
        scramble(2000);
        reset_checks = 1'b1;
        ring_checks  = 1'b1;

        load_case("reset");
        reset_and_restart(KIND_BOTH);
        if (case_updates > 0) begin
            middle = second_symbol_middle(0);
            fork
                case_schedule_after_setup();
            join_none
            while (!(!ls_own && ls_next >= middle))
                @(negedge core_clk);
            schedule_stop();
        end else begin
            while (!(out_next > SUBCARRIERS + 100))
                @(negedge core_clk);
        end
        reset_and_restart(KIND_BOTH);
        fork
            case_schedule();
        join_none
        finish_case();

        // both resets with the last subcarrier in the pipeline
        last_subcarrier_sweep(KIND_BOTH);

        // crossing transfer cut at every core cycle
        reset_sweep(KIND_BOTH, 96);

        // overlapping resets, each order
        phase = "overlapping resets";
        core_rst_n = 1'b0;
        #(RESET_NS / 2.0);
        ring_rst_n = 1'b0;
        #(RESET_NS / 2.0);
        core_rst_n = 1'b1;
        #(RESET_NS);
        ring_rst_n = 1'b1;
        repeat (ring_release_cycles)
            @(posedge ring_clk);
        check_counters(16'h0000, 0, 0, "after overlapping resets");
        ring_rst_n = 1'b0;
        #(RESET_NS / 2.0);
        core_rst_n = 1'b0;
        #(RESET_NS / 2.0);
        ring_rst_n = 1'b1;
        #(RESET_NS);
        core_rst_n = 1'b1;
        wait_table_clear();
        own_desc_beats = 0;
        own_desc_add(1'b0, 0, 0, 0, 1'b1);
        own_bins(1, 1'b1);
        start_streams(1'b1);
        while (!(out_next >= out_total))
            @(negedge core_clk);
        stop_traffic();
        check_counters(16'h0000, 0, 0, "after overlapping resets, ring first");
    endtask

    // RUN: MIN LEVEL
    // The model's level gate case, first cut by a core reset in the pass that takes a MIN_LEVEL
    // write, then whole.
    task automatic run_min_level();
        logic [15:0] updates;
        logic [15:0] weak_count;
        int          target;
        power_on();
        load_case("min_level");
        target = -1;
        for (int i = case_level_writes - 1; i >= 0; i--)
            if (int'(level_mem[i][31:16]) == LEVEL_PASS)
                target = int'(level_mem[i][47:32]);
        if (target < 0)
            fail("the min_level case has no MIN_LEVEL write during a pass");

        // core reset in mid-update
        wait_table_clear();
        update_base = 0;
        case_setup();
        phase = {"streams of ", case_name, " up to a core reset"};
        start_streams(1'b0);
        fork
            case_schedule();
        join_none
        while (!(schedule_passed == target || schedule_done))
            @(negedge core_clk);
        schedule_stop();
        reg_read(ADDR_WEAK_COUNT, weak_count);
        reg_read(ADDR_UPDATE_COUNT, updates);
        if (updates !== 16'(target) || weak_count == 16'h0000)
            fail($sformatf("core reset meant for the pass of update %0d: UPDATE_COUNT %0d, WEAK_COUNT %0d",
                           target, updates, weak_count));
        phase = "core reset in mid-update";
        stop_traffic();
        out_protocol_check = 1'b0;
        core_reset(RESET_NS);
        wait_table_clear();
        check_counters(16'h0000, 0, 0, "after a core reset in mid-update");
        reg_expect(ADDR_MIN_LEVEL, 16'h0000, "MIN_LEVEL after a core reset in mid-update");
        reg_expect(ADDR_WEAK_COUNT, 16'h0000, "WEAK_COUNT after a core reset in mid-update");
        for (int i = 0; i < case_inits; i++)
            reg_expect(ADDR_OFFSET | 8'(init_mem[i][22:16]), 16'h0000, "table after a core reset in mid-update");
        $display("%s: core reset with WEAK_COUNT at %0d in the pass of update %0d", phase, weak_count, target);

        // the whole case again
        run_case("min_level");
    endtask

    // RUN: WEAK COUNT
    // One accepted slot whose single UE has both sums zero, so it is weak at any MIN_LEVEL above 0.
    task automatic zero_slot(input int ue);
        own_update(ue, 1, 1, 3, 1'b1);
    endtask

    // Reset of the given kind, then the first access the interface accepts after it. After a core
    // reset alone its fifth byte reaches the node on rising ring_clk edge 4 (edge 3 still fails);
    // after a ring reset its first byte goes out on edge 3.
    task automatic reset_access(input int kind, input int edge_number, input bit write, input logic [7:0] address,
                                input logic [15:0] write_data, output logic [1:0] status, output logic [15:0] read_data);
        logic [63:0] packet;
        packet = {next_random(STREAM_RING), next_random(STREAM_RING)};
        packet[39:0] = {write_data[7:0], write_data[15:8], address, 6'b0, write ? COMMAND_WRITE : COMMAND_READ, 8'h00};
        ring_lock();
        case (kind)
            KIND_CORE: begin
                core_rst_n = 1'b0;
                #(RESET_NS);
                ring_release_byte = 6 - edge_number;
                ring_release_core = 1'b1;
                ring_run(packet, 5, 1'b1, 1'b1);
            end
            KIND_RING: begin
                ring_reset(RESET_NS);
                ring_run(packet, 5, 1'b1, 1'b1);
            end
            default: begin
                both_reset(RESET_NS);
                ring_run(packet, 5, 1'b1, 1'b1);
            end
        endcase
        status    = ring_status;
        read_data = ring_data;
        ring_unlock();
    endtask

    task automatic first_access_step(input int kind, input int edge_number, input bit write, input logic [7:0] address,
                                     input logic [15:0] write_data, input logic [1:0] expected_status,
                                     input logic [15:0] expected, input string what);
        logic [1:0]  status;
        logic [15:0] data;
        reset_access(kind, edge_number, write, address, write_data, status, data);
        if (status != expected_status)
            fail($sformatf("%s: first %s of %02h ended with status %0d, expected %0d", what, write ? "write" : "read",
                           address, status, expected_status));
        if (!write && data !== expected)
            fail($sformatf("%s: first read of %02h returned %04h, expected %04h", what, address, data, expected));
        reg_expect(address, expected, {what, ", read back"});
        if (kind != KIND_RING)
            wait_table_clear();
    endtask

    task automatic first_access_checks(input int kind);
        string       what;
        bit          core;
        int          edge_number;
        logic [15:0] level;
        logic [15:0] weak_count;
        logic [15:0] updates;
        logic [15:0] value;
        what        = kind == KIND_CORE ? "core reset" : kind == KIND_RING ? "ring reset" : "both resets";
        core        = kind != KIND_RING;
        edge_number = kind == KIND_CORE ? 4 : 0;
        phase       = {"first access after ", what};
        value       = 16'hA5C3 ^ 16'(kind);

        // state that a core reset must clear
        reg_write(ADDR_MIN_LEVEL, 16'h1357);
        reg_read(ADDR_UPDATE_COUNT, updates);
        zero_slot(10 + kind);
        zero_slot(20 + kind);
        wait_update_count(int'(updates) + 2);
        reg_read(ADDR_WEAK_COUNT, weak_count);
        if (weak_count == 16'h0000)
            fail({what, ": zero-sum slots left WEAK_COUNT at 0"});
        level = core ? 16'h0000 : 16'h1357;
        weak_count = core ? 16'h0000 : weak_count;

        first_access_step(kind, edge_number, 1'b0, ADDR_MIN_LEVEL, 16'h0000, NODE_DONE, level, {what, ", MIN_LEVEL"});
        first_access_step(kind, edge_number, 1'b0, ADDR_WEAK_COUNT, 16'h0000, NODE_DONE, weak_count, {what, ", WEAK_COUNT"});
        if (kind == KIND_CORE)
            first_access_step(kind, 3, 1'b1, ADDR_MIN_LEVEL, value, NODE_ERROR, 16'h0000, {what, ", MIN_LEVEL on edge 3"});
        first_access_step(kind, edge_number, 1'b1, ADDR_MIN_LEVEL, value, NODE_DONE, value, {what, ", MIN_LEVEL"});
        first_access_step(kind, edge_number, 1'b1, ADDR_WEAK_COUNT, core ? 16'hFFFF : 16'h0000, NODE_DONE, weak_count,
                          {what, ", WEAK_COUNT"});
        if (!core) begin
            reg_write(ADDR_WEAK_COUNT, ~weak_count);
            reg_expect(ADDR_WEAK_COUNT, weak_count, {what, ", WEAK_COUNT after a write"});
        end
        $display("%s: MIN_LEVEL and WEAK_COUNT written and read in the first access", phase);
    endtask

    // One slot of zero-sum UEs 0 to ues - 1, one estimate each. With first_small, UE 0 has a
    // small nonzero sum instead, whose level of 0 comes through the CORDIC.
    task automatic prepare_zero_slot(input int ues, input bit first_small);
        own_ls_beats = 0;
        for (int ue = 0; ue < ues; ue++)
            own_ls_add(ue, 1'b0, 1, 32'h0100_0000, ue == ues - 1);
        for (int ue = 0; ue < ues; ue++)
            own_ls_add(ue, 1'b1, 1, first_small && ue == 0 ? 32'h0100_0000 : 32'h0000_0000, ue == ues - 1);
    endtask

    localparam int FULL_SLOTS = 511;   // slots of 128 weak UEs below saturation

    task automatic weak_saturation();
        longint start;
        phase = "WEAK_COUNT saturation";
        core_reset(RESET_NS);
        wait_table_clear();
        reg_write(ADDR_MIN_LEVEL, 16'h0001);
        start = core_cycle;

        prepare_zero_slot(UES, 1'b0);
        for (int slot = 0; slot < FULL_SLOTS; slot++)
            send_own_ls();
        wait_ls_sent();
        check_counters(16'h0000, 0, FULL_SLOTS, "zero-sum slots");
        reg_expect(ADDR_WEAK_COUNT, 16'(FULL_SLOTS * UES), "WEAK_COUNT below saturation");

        // to exactly FFFF, then beyond it on the zero path and the CORDIC path
        prepare_zero_slot(UES - 1, 1'b0);
        send_own_ls();
        wait_ls_sent();
        check_counters(16'h0000, 0, FULL_SLOTS + 1, "slot to saturation");
        reg_expect(ADDR_WEAK_COUNT, 16'hFFFF, "WEAK_COUNT at saturation");
        prepare_zero_slot(UES, 1'b1);
        send_own_ls();
        wait_ls_sent();
        check_counters(16'h0000, 0, FULL_SLOTS + 2, "slot beyond saturation");
        reg_expect(ADDR_WEAK_COUNT, 16'hFFFF, "WEAK_COUNT beyond saturation");
        $display("%s: %0d weak UEs in %0d cycles", phase, (FULL_SLOTS + 1) * UES + UES - 1, core_cycle - start);
    endtask

    task automatic run_weak_count();
        power_on();
        first_access_checks(KIND_CORE);
        first_access_checks(KIND_RING);
        first_access_checks(KIND_BOTH);
        weak_saturation();
    endtask
