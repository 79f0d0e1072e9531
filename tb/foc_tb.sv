module foc_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // SIZES
    localparam int SUBCARRIERS    = 3276;
    localparam int MAX_SYMBOLS    = 160;
    localparam int MAX_BEATS      = SUBCARRIERS * MAX_SYMBOLS;
    localparam int MAX_DESC_BEATS = 4096;
    localparam int MAX_LS_BEATS   = 65536;
    localparam int MAX_UPDATES    = 256;
    localparam int MAX_LEVEL_WRITES = 64;
    localparam int OWN_SYMBOLS    = 4;
    localparam int OWN_BEATS      = SUBCARRIERS * OWN_SYMBOLS;
    localparam int OWN_DESC_BEATS = 64;
    localparam int OWN_LS_BEATS   = 8192;
    localparam int UES            = 128;
    localparam int LS_KEPT        = 2184;

    // LIMITS
    localparam longint IDLE_LIMIT = 300000;   // core cycles without any transfer
    localparam int     POLL_LIMIT = 3000;     // read-backs while one access is pending
    localparam real    RESET_NS   = 40.0;     // shortest reset the block must handle
    localparam int     CLEAR_CYCLES = 128;    // offset table clear after a core reset

    // REGISTERS
    localparam logic [7:0] ADDR_ID           = 8'h00;
    localparam logic [7:0] ADDR_EST_SHIFT    = 8'h01;
    localparam logic [7:0] ADDR_LOOP_GAIN    = 8'h02;
    localparam logic [7:0] ADDR_STATUS       = 8'h03;
    localparam logic [7:0] ADDR_REJECT_COUNT = 8'h04;
    localparam logic [7:0] ADDR_UPDATE_COUNT = 8'h05;
    localparam logic [7:0] ADDR_MIN_LEVEL    = 8'h08;
    localparam logic [7:0] ADDR_WEAK_COUNT   = 8'h09;
    localparam logic [7:0] ADDR_OFFSET       = 8'h80;

    localparam logic [15:0] ID_VALUE          = 16'hF0C1;
    localparam logic [15:0] EST_SHIFT_RESET   = 16'd8;
    localparam logic [15:0] LOOP_GAIN_RESET   = 16'd64;

    localparam logic [15:0] STATUS_LS_MISMATCH   = 16'h0001;
    localparam logic [15:0] STATUS_LS_OVERFLOW   = 16'h0002;
    localparam logic [15:0] STATUS_DESC_ERROR    = 16'h0004;
    localparam logic [15:0] STATUS_DESC_OVERFLOW = 16'h0008;
    localparam logic [15:0] STATUS_LS_SPACING    = 16'h0010;

    // MIN_LEVEL WRITES OF A CASE
    localparam int LEVEL_BEFORE = 0;   // before the update's LS stream
    localparam int LEVEL_SECOND = 1;   // once its second DMRS symbol has started
    localparam int LEVEL_PASS   = 2;   // after its last estimate, while the slot-end pass runs

    // RING CODES
    localparam logic [1:0] COMMAND_WRITE    = 2'd0;
    localparam logic [1:0] COMMAND_READ     = 2'd1;
    localparam logic [1:0] COMMAND_READBACK = 2'd2;
    localparam logic [1:0] COMMAND_NONE     = 2'd3;

    localparam logic [1:0] NODE_IDLE    = 2'd0;
    localparam logic [1:0] NODE_PENDING = 2'd1;
    localparam logic [1:0] NODE_DONE    = 2'd2;
    localparam logic [1:0] NODE_ERROR   = 2'd3;

    // OUTPUT READY PATTERNS
    localparam int READY_HIGH   = 0;
    localparam int READY_HOLDS  = 1;
    localparam int READY_TOGGLE = 2;
    localparam int READY_RANDOM = 3;
    localparam int READY_EDGES  = 4;

    // DUT PORTS
    logic        core_clk       = 1'b0;
    logic        ring_clk       = 1'b0;
    logic        core_rst_n     = 1'b0;
    logic        ring_rst_n     = 1'b0;
    logic [31:0] bin_tdata      = '0;
    logic [7:0]  bin_tuser      = '0;
    logic        bin_tlast      = 1'b0;
    logic        bin_tvalid     = 1'b0;
    logic        bin_tready;
    logic [31:0] ls_tdata       = '0;
    logic [11:0] ls_tuser       = '0;
    logic        ls_tlast       = 1'b0;
    logic        ls_tvalid      = 1'b0;
    logic        ls_tready;
    logic [63:0] desc_tdata     = '0;
    logic        desc_tlast     = 1'b0;
    logic        desc_tvalid    = 1'b0;
    logic        desc_tready;
    logic [31:0] out_tdata;
    logic [7:0]  out_tuser;
    logic        out_tlast;
    logic        out_tvalid;
    logic        out_tready     = 1'b0;
    logic [7:0]  ring_in_data   = '0;
    logic        ring_in_valid  = 1'b0;
    logic [7:0]  ring_out_data;
    logic        ring_out_valid;
    logic        scan_en        = 1'b0;
    logic        test_mode      = 1'b0;
    logic [7:0]  scan_in        = '0;
    logic [7:0]  scan_out;

    foc dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .bin_tdata      (bin_tdata),
        .bin_tuser      (bin_tuser),
        .bin_tlast      (bin_tlast),
        .bin_tvalid     (bin_tvalid),
        .bin_tready     (bin_tready),
        .ls_tdata       (ls_tdata),
        .ls_tuser       (ls_tuser),
        .ls_tlast       (ls_tlast),
        .ls_tvalid      (ls_tvalid),
        .ls_tready      (ls_tready),
        .desc_tdata     (desc_tdata),
        .desc_tlast     (desc_tlast),
        .desc_tvalid    (desc_tvalid),
        .desc_tready    (desc_tready),
        .out_tdata      (out_tdata),
        .out_tuser      (out_tuser),
        .out_tlast      (out_tlast),
        .out_tvalid     (out_tvalid),
        .out_tready     (out_tready),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // RUN SELECTION
    string       test_name     = "workload";
    string       case_override = "";
    int unsigned seed          = 1;
    string       phase         = "start";
    bit          failed        = 1'b0;
    longint      cycle_limit   = 3000000;
    int          mismatch_limit = 8;

    // CLOCKS
    // Inputs are driven and outputs sampled on falling edges, so no bench action shares a time
    // step with a rising edge of either clock. The ring phase is an odd number of picoseconds
    // for the same reason.
    real core_period = 0.90422;
    real ring_period = 10.0;
    real ring_phase  = 0.001;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        forever #(core_period / 2.0) core_clk = !core_clk;
    end

    initial begin
        int unsigned phase_seed;
        phase_seed = 1;
        void'($value$plusargs("seed=%d", phase_seed));
        ring_phase = 0.001 + 0.004 * real'((phase_seed * 613) % 2400);
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = !ring_clk;
    end

    longint core_cycle = 0;
    longint ring_cycle = 0;

    always @(posedge core_clk) core_cycle <= core_cycle + 1;
    always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

    // FAILURE
    task automatic fail(input string message);
        if (!failed)
            $display("BENCH FAIL %s: %s (phase %s, core cycle %0d)", test_name, message, phase, core_cycle);
        failed = 1'b1;
        $finish;
    endtask

    // RANDOM NUMBERS
    // Own generators keep every run repeatable whatever the simulator does to $urandom. The
    // states live in one array, written inside the function, because Verilator lost the
    // write-back of an inout argument here.
    localparam int STREAM_BIN      = 0;
    localparam int STREAM_DESC     = 1;
    localparam int STREAM_LS       = 2;
    localparam int STREAM_OUT      = 3;
    localparam int STREAM_RING     = 4;
    localparam int STREAM_SEQUENCE = 5;

    logic [31:0] random_state [6] = '{32'h1, 32'h2, 32'h3, 32'h4, 32'h5, 32'h6};

    function automatic logic [31:0] xorshift(input logic [31:0] value);
        logic [31:0] state;
        state = value ^ (value << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    function automatic logic [31:0] next_random(input int stream);
        random_state[stream] = xorshift(random_state[stream]);
        return random_state[stream];
    endfunction

    function automatic int pick(input int stream, input int low, input int high);
        logic [31:0] value;
        value = next_random(stream);
        return low + int'(value % (32'(high - low) + 32'd1));
    endfunction

    function automatic logic [31:0] mix_seed(input int unsigned value, input int unsigned stream);
        logic [31:0] state;
        state = 32'h9E3779B9 ^ (value * 32'd2654435761) ^ (stream * 32'd40503);
        if (state == 32'd0)
            state = 32'h1;
        for (int i = 0; i < 4; i++)
            state = xorshift(state);
        return state;
    endfunction

    // CASE VECTORS
    logic [31:0] config_mem       [9];
    logic [40:0] bin_mem          [MAX_BEATS];
    logic [40:0] expected_mem     [MAX_BEATS];
    logic [64:0] desc_mem         [MAX_DESC_BEATS];
    logic [44:0] ls_mem           [MAX_LS_BEATS];
    logic [63:0] update_mem       [MAX_UPDATES];
    logic [47:0] level_mem        [MAX_LEVEL_WRITES];
    logic [31:0] init_mem         [UES];
    logic [15:0] final_offset_mem [UES];
    logic [15:0] final_status_mem [5];

    string case_name         = "";
    int    case_symbols      = 0;
    int    case_desc_beats   = 0;
    int    case_ls_beats     = 0;
    int    case_updates      = 0;
    int    case_inits        = 0;
    int    case_level_writes = 0;

    task automatic load_case(input string name);
        string folder;
        if (case_override != "")
            name = case_override;
        folder = {"tests/cases/", name, "/"};
        for (int i = 0; i < 9; i++)
            config_mem[i] = '0;
        for (int i = 0; i < 5; i++)
            final_status_mem[i] = '0;
        $readmemh({folder, "config.hex"}, config_mem);
        case_name       = name;
        case_symbols    = int'(config_mem[0]);
        case_desc_beats = int'(config_mem[1]);
        case_ls_beats   = int'(config_mem[2]);
        case_updates    = int'(config_mem[3]);
        case_inits      = int'(config_mem[7]);
        case_level_writes = int'(config_mem[8]);
        if (case_symbols < 1 || case_symbols > MAX_SYMBOLS || case_desc_beats > MAX_DESC_BEATS
                || case_ls_beats > MAX_LS_BEATS || case_updates > MAX_UPDATES || case_inits > UES
                || case_level_writes > MAX_LEVEL_WRITES)
            fail($sformatf("case %s does not fit the bench: %0d symbols, %0d descriptor beats, %0d LS beats, %0d updates, %0d offsets, %0d MIN_LEVEL writes",
                           name, case_symbols, case_desc_beats, case_ls_beats, case_updates, case_inits, case_level_writes));
        $readmemh({folder, "bins.hex"}, bin_mem, 0, case_symbols * SUBCARRIERS - 1);
        $readmemh({folder, "expected.hex"}, expected_mem, 0, case_symbols * SUBCARRIERS - 1);
        if (case_desc_beats > 0)
            $readmemh({folder, "desc.hex"}, desc_mem, 0, case_desc_beats - 1);
        if (case_ls_beats > 0)
            $readmemh({folder, "ls.hex"}, ls_mem, 0, case_ls_beats - 1);
        if (case_updates > 0)
            $readmemh({folder, "updates.hex"}, update_mem, 0, case_updates - 1);
        if (case_inits > 0)
            $readmemh({folder, "init_offsets.hex"}, init_mem, 0, case_inits - 1);
        if (case_level_writes > 0)
            $readmemh({folder, "levels.hex"}, level_mem, 0, case_level_writes - 1);
        $readmemh({folder, "final_offsets.hex"}, final_offset_mem);
        $readmemh({folder, "final_status.hex"}, final_status_mem);
        $display("case %s: %0d antenna-symbols, %0d descriptor beats, %0d LS beats, %0d updates, ITERATIONS %0d, EST_SHIFT %0d, LOOP_GAIN %0d, %0d initial offsets",
                 name, case_symbols, case_desc_beats, case_ls_beats, case_updates, config_mem[4],
                 config_mem[5], config_mem[6], case_inits);
    endtask

    // OWN TRAFFIC
    // Bins with an empty allocation map pass unchanged, so the bench can make its own vectors.
    logic [40:0] own_bin_mem      [OWN_BEATS];
    logic [40:0] own_expected_mem [OWN_BEATS];
    logic [64:0] own_desc_mem     [OWN_DESC_BEATS];
    logic [44:0] own_ls_mem       [OWN_LS_BEATS];
    int          own_symbols    = 0;
    int          own_desc_beats = 0;
    int          own_ls_beats   = 0;

    task automatic own_bins(input int symbols, input bit first_slot_flag);
        logic [7:0]  user;
        logic [31:0] value;
        int          frequency;
        own_symbols = symbols;
        for (int s = 0; s < symbols; s++) begin
            user = {(s == 0) && first_slot_flag, 4'(s % 14), 3'(s % 8)};
            for (int b = 0; b < SUBCARRIERS; b++) begin
                value     = next_random(STREAM_SEQUENCE);
                frequency = (b + 1638) % SUBCARRIERS;
                own_bin_mem[s * SUBCARRIERS + b] = {b == SUBCARRIERS - 1, user, value};
                own_expected_mem[s * SUBCARRIERS + frequency] = {frequency == SUBCARRIERS - 1, user, value};
            end
        end
    endtask

    task automatic own_desc_add(input bit valid, input int ue, input int first, input int count, input bit last);
        logic [63:0] beat;
        beat = {next_random(STREAM_SEQUENCE), 6'(next_random(STREAM_SEQUENCE)), valid, 9'(count), 9'(first), 7'(ue)};
        own_desc_mem[own_desc_beats] = {last, beat};
        own_desc_beats++;
    endtask

    task automatic own_ls_add(input int ue, input bit second, input int spacing, input logic [31:0] value, input bit last);
        own_ls_mem[own_ls_beats] = {last, 4'(spacing), second, 7'(ue), value};
        own_ls_beats++;
    endtask

    task automatic own_ls_symbol(input int ue, input bit second, input int count, input int spacing, input bit zero);
        for (int i = 0; i < count; i++)
            own_ls_add(ue, second, spacing, zero ? 32'd0 : next_random(STREAM_SEQUENCE), i == count - 1);
    endtask

    // RANDOM TRAFFIC
    // Used only to leave the block in an arbitrary state before a reset.
    bit random_traffic = 1'b0;

    // BIN DRIVER
    bit          bins_on          = 1'b0;
    bit          bins_own         = 1'b0;
    int          bin_next         = 0;
    int          bin_total        = 0;
    int          bin_symbol_limit = 0;
    int          bin_gap_percent  = 0;
    int          bin_gap_longest  = 1;
    bit          bin_edge_gaps    = 1'b0;
    int          bin_gap_left     = 0;
    int          bin_edge_taken   = -1;
    bit          bin_fire         = 1'b0;
    int          bin_slots_offered = 0;
    longint      bin_slot_cycle   [MAX_SYMBOLS];
    int          bin_tlast_count  = 0;
    longint      bin_tlast_cycle  [MAX_SYMBOLS];
    bit          bin_symbol_held  [MAX_SYMBOLS];
    longint      last_progress    = 0;

    function automatic logic [40:0] bin_beat(input int index);
        return bins_own ? own_bin_mem[index] : bin_mem[index];
    endfunction

    int bin_edge_base = 0;

    function automatic int edge_position(input int symbol);
        int offset;
        offset = ((bin_edge_base + symbol) * 5) % 16 - 8;
        return offset < 0 ? SUBCARRIERS + offset : offset;
    endfunction

    always @(negedge core_clk) begin
        int          position;
        int          symbol;
        logic [40:0] beat;
        if (bin_fire) begin
            last_progress = core_cycle;
            if (bin_tlast && bin_tlast_count < MAX_SYMBOLS) begin
                bin_tlast_cycle[bin_tlast_count] = core_cycle;
                bin_tlast_count++;
            end
            bin_next++;
        end
        if (random_traffic) begin
            bin_tvalid = next_random(STREAM_BIN) % 4 != 0;
            bin_tdata  = next_random(STREAM_BIN);
            bin_tuser  = 8'(next_random(STREAM_BIN));
            bin_tlast  = next_random(STREAM_BIN) % 1000 == 0;
        end else if (bins_on && bin_tvalid && !bin_fire) begin
            bin_tvalid = 1'b1;
        end else if (!bins_on || bin_next >= bin_total) begin
            bin_tvalid = 1'b0;
        end else begin
            position   = bin_next % SUBCARRIERS;
            symbol     = bin_next / SUBCARRIERS;
            beat       = bin_beat(bin_next);
            bin_tvalid = 1'b0;
            if (position == 0 && symbol >= bin_symbol_limit) begin
                bin_symbol_held[symbol % MAX_SYMBOLS] = 1'b1;
            end else if (bin_gap_left > 0) begin
                bin_gap_left--;
                bin_symbol_held[symbol % MAX_SYMBOLS] = 1'b1;
            end else if (bin_edge_gaps && position == edge_position(symbol) && bin_edge_taken != symbol) begin
                bin_edge_taken = symbol;
                bin_gap_left   = pick(STREAM_BIN, 0, 99);
                bin_symbol_held[symbol % MAX_SYMBOLS] = 1'b1;
            end else if (bin_gap_percent > 0 && pick(STREAM_BIN, 0, 99) < bin_gap_percent) begin
                bin_gap_left = pick(STREAM_BIN, 0, bin_gap_longest - 1);
                bin_symbol_held[symbol % MAX_SYMBOLS] = 1'b1;
            end else begin
                bin_tvalid = 1'b1;
                {bin_tlast, bin_tuser, bin_tdata} = beat;
                if (position == 0 && beat[39] && bin_slots_offered < MAX_SYMBOLS) begin
                    bin_slot_cycle[bin_slots_offered] = core_cycle;
                    bin_slots_offered++;
                end
            end
        end
        bin_fire = bin_tvalid && bin_tready;
    end

    // DESCRIPTOR DRIVER
    bit     desc_on          = 1'b0;
    bit     desc_own         = 1'b0;
    int     desc_next        = 0;
    int     desc_total       = 0;
    int     desc_gap_percent = 0;
    int     desc_gap_longest = 1;
    int     desc_gap_left    = 0;
    int     desc_hold_beat   = -1;   // first beat of a descriptor held back for a late slot
    int     desc_hold_slot   = 0;
    int     desc_hold_cycles = 0;
    int     desc_complete    = 0;    // descriptors whose last beat was taken
    bit     desc_fire        = 1'b0;

    function automatic logic [64:0] desc_beat(input int index);
        return desc_own ? own_desc_mem[index] : desc_mem[index];
    endfunction

    always @(negedge core_clk) begin
        bit released;
        if (desc_fire) begin
            last_progress = core_cycle;
            if (desc_tlast)
                desc_complete++;
            desc_next++;
        end
        if (random_traffic) begin
            desc_tvalid = next_random(STREAM_DESC) % 3 == 0;
            desc_tdata  = {next_random(STREAM_DESC), next_random(STREAM_DESC)};
            desc_tlast  = next_random(STREAM_DESC) % 4 == 0;
        end else if (desc_on && desc_tvalid && !desc_fire) begin
            desc_tvalid = 1'b1;
        end else if (!desc_on || desc_next >= desc_total) begin
            desc_tvalid = 1'b0;
        end else begin
            desc_tvalid = 1'b0;
            released = bin_slots_offered > desc_hold_slot
                       && core_cycle >= bin_slot_cycle[desc_hold_slot] + longint'(desc_hold_cycles);
            if (desc_next == desc_hold_beat && !released) begin
                desc_tvalid = 1'b0;
            end else if (desc_gap_left > 0) begin
                desc_gap_left--;
            end else if (desc_gap_percent > 0 && pick(STREAM_DESC, 0, 99) < desc_gap_percent) begin
                desc_gap_left = pick(STREAM_DESC, 0, desc_gap_longest - 1);
            end else begin
                desc_tvalid = 1'b1;
                {desc_tlast, desc_tdata} = desc_beat(desc_next);
            end
        end
        desc_fire = desc_tvalid && desc_tready;
    end

    // LS DRIVER
    bit     ls_on          = 1'b0;
    bit     ls_own         = 1'b0;
    int     ls_next        = 0;
    int     ls_end         = 0;
    int     ls_gap_percent = 0;
    int     ls_gap_longest = 1;
    int     ls_gap_left    = 0;
    bit     ls_fire        = 1'b0;

    function automatic logic [44:0] ls_beat(input int index);
        return ls_own ? own_ls_mem[index] : ls_mem[index];
    endfunction

    always @(negedge core_clk) begin
        if (ls_fire) begin
            last_progress = core_cycle;
            ls_next++;
        end
        if (random_traffic) begin
            ls_tvalid = next_random(STREAM_LS) % 3 != 0;
            ls_tdata  = next_random(STREAM_LS);
            ls_tuser  = 12'(next_random(STREAM_LS));
            ls_tlast  = next_random(STREAM_LS) % 64 == 0;
        end else if (ls_on && ls_tvalid && !ls_fire) begin
            ls_tvalid = 1'b1;
        end else if (!ls_on || ls_next >= ls_end) begin
            ls_tvalid = 1'b0;
        end else begin
            ls_tvalid = 1'b0;
            if (ls_gap_left > 0) begin
                ls_gap_left--;
            end else if (ls_gap_percent > 0 && pick(STREAM_LS, 0, 99) < ls_gap_percent) begin
                ls_gap_left = pick(STREAM_LS, 0, ls_gap_longest - 1);
            end else begin
                ls_tvalid = 1'b1;
                {ls_tlast, ls_tuser, ls_tdata} = ls_beat(ls_next);
            end
        end
        ls_fire = ls_tvalid && ls_tready;
    end

    task automatic send_own_ls();
        while (!(!ls_on || ls_next >= ls_end))
            @(negedge core_clk);
        ls_on   = 1'b0;
        ls_own  = 1'b1;
        ls_next = 0;
        ls_end  = own_ls_beats;
        ls_on   = 1'b1;
    endtask

    task automatic wait_ls_sent();
        while (!(ls_next >= ls_end && !ls_tvalid))
            @(negedge core_clk);
    endtask

    // OUTPUT MONITOR
    bit          out_compare        = 1'b0;
    bit          out_sink           = 1'b0;   // take and ignore beats
    bit          out_own            = 1'b0;
    int          out_next           = 0;
    int          out_total          = 0;
    int          out_errors         = 0;
    int          ready_mode         = READY_HIGH;
    int          ready_hold_percent = 0;
    int          ready_hold_left    = 0;
    int          ready_mode_symbol  [MAX_SYMBOLS];
    bit          ready_by_symbol    = 1'b0;
    bit          out_stalled        = 1'b0;
    logic [40:0] out_stalled_beat   = '0;
    bit          out_protocol_check = 1'b0;
    logic [1:0]  out_reset_seen     = 2'b11;
    longint      ready_low_cycles   = 0;
    bit          out_capture        = 1'b0;   // keep the data of the beats taken
    int          out_captured       = 0;
    logic [31:0] out_capture_mem    [SUBCARRIERS];

    function automatic logic [40:0] expected_beat(input int index);
        return out_own ? own_expected_mem[index] : expected_mem[index];
    endfunction

    // Three holds near each symbol edge, 32 beats apart. Successive edges (counted over passes
    // through ready_edge_base) shift them, so 32 edges cover every offset from -72 to +23.
    int ready_edge_base  = 0;
    int ready_edge_taken = -1;

    function automatic int edge_hold_offset(input int edge_number);
        return -72 + (edge_number * 11) % 32;
    endfunction

    task automatic ready_pattern();
        int mode;
        mode = ready_by_symbol ? ready_mode_symbol[(out_next / SUBCARRIERS) % MAX_SYMBOLS] : ready_mode;
        if (ready_hold_left > 0) begin
            ready_hold_left--;
            out_tready = 1'b0;
        end else begin
            case (mode)
                READY_HOLDS: begin
                    if (pick(STREAM_OUT, 0, 999) < ready_hold_percent) begin
                        ready_hold_left = pick(STREAM_OUT, 0, 99);
                        out_tready = 1'b0;
                    end else begin
                        out_tready = 1'b1;
                    end
                end
                READY_TOGGLE:
                    out_tready = !out_tready;
                READY_RANDOM:
                    out_tready = next_random(STREAM_OUT) % 2 == 0;
                READY_EDGES: begin
                    int boundary;
                    int offset;
                    int first;
                    int hold;
                    boundary   = (out_next + 72) / SUBCARRIERS;
                    offset     = out_next - boundary * SUBCARRIERS;
                    first      = edge_hold_offset(ready_edge_base + boundary);
                    out_tready = 1'b1;
                    if (boundary > 0 && offset >= first && (offset - first) % 32 == 0 && (offset - first) / 32 < 3) begin
                        hold = (ready_edge_base + boundary) * 3 + (offset - first) / 32;
                        if (hold != ready_edge_taken) begin
                            ready_edge_taken = hold;
                            ready_hold_left  = hold % 2 == 0 ? pick(STREAM_OUT, 39, 99) : pick(STREAM_OUT, 0, 99);
                            out_tready       = 1'b0;
                        end
                    end
                end
                default:
                    out_tready = 1'b1;
            endcase
        end
    endtask

    always @(negedge core_clk) begin
        logic [40:0] beat;
        logic [40:0] expected;
        int          frequency;
        beat = {out_tlast, out_tuser, out_tdata};
        out_reset_seen = {out_reset_seen[0], !core_rst_n};

        // stalled beat must hold
        if (out_protocol_check && out_stalled && out_reset_seen == 2'b00) begin
            if (out_tvalid !== 1'b1)
                fail("out_tvalid fell before its beat was taken");
            else if (beat !== out_stalled_beat)
                fail($sformatf("output beat changed while out_tready was low: was %011h, now %011h", out_stalled_beat, beat));
        end

        // ready pattern
        if (random_traffic)
            out_tready = next_random(STREAM_OUT) % 2 == 0;
        else
            ready_pattern();
        if (!out_tready)
            ready_low_cycles++;

        // compare
        if (out_tvalid === 1'b1 && out_tready) begin
            last_progress = core_cycle;
            if (out_capture && out_captured < SUBCARRIERS) begin
                out_capture_mem[out_captured] = out_tdata;
                out_captured++;
            end
            if (out_compare) begin
                if (out_next >= out_total) begin
                    fail($sformatf("output beat %0d beyond the %0d expected: %011h", out_next, out_total, beat));
                end else begin
                    expected = expected_beat(out_next);
                    if (beat !== expected) begin
                        frequency = out_next % SUBCARRIERS;
                        out_errors++;
                        if (out_errors <= 8)
                            $display("MISMATCH %s case %s beat %0d (antenna-symbol %0d, subcarrier %0d): expected tlast %0d tuser %02h data %08h, got tlast %0d tuser %02h data %08h",
                                 test_name, out_own ? "own" : case_name, out_next, out_next / SUBCARRIERS, frequency,
                                 expected[40], expected[39:32], expected[31:0], beat[40], beat[39:32], beat[31:0]);
                        if (out_errors >= mismatch_limit)
                            fail($sformatf("%0d output mismatches", out_errors));
                    end
                end
                out_next++;
            end else if (!out_sink) begin
                fail($sformatf("unexpected output beat %011h", beat));
            end
        end
        out_stalled      = out_tvalid === 1'b1 && !out_tready;
        out_stalled_beat = beat;
    end

    // RESET CHECKS
    // Rising edges of core_clk with core_rst_n low are counted on the edge, and the outputs are
    // judged on the falling edge after it. A release in between changes nothing, because the
    // synchronizer keeps the block in reset for two more edges.
    localparam int ITERATIONS      = 1;                    // the block's default
    localparam int FLAG_RESET_EDGE = 2;                    // out_tlast and out_tuser
    localparam int DATA_RESET_EDGE = 6 + 4 * ITERATIONS;   // out_tdata, once zeros have filled the pipeline

    bit     reset_checks     = 1'b0;
    longint core_released    = 0;
    int     core_reset_edges = 0;

    always @(posedge core_clk)
        core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;

    always @(negedge core_clk) begin
        if (core_rst_n)
            core_released++;
        else
            core_released = 0;
        if (reset_checks && core_reset_edges >= 1) begin
            if (bin_tready !== 1'b0)
                fail("bin_tready is not low during core reset");
            if (ls_tready !== 1'b0)
                fail("ls_tready is not low during core reset");
            if (desc_tready !== 1'b0)
                fail("desc_tready is not low during core reset");
            if (out_tvalid !== 1'b0)
                fail("out_tvalid is not low during core reset");
        end
        if (reset_checks && core_reset_edges >= FLAG_RESET_EDGE) begin
            if (out_tlast !== 1'b0)
                fail($sformatf("out_tlast is not 0 at rising edge %0d of a core reset", core_reset_edges));
            if (out_tuser !== 8'h00)
                fail($sformatf("out_tuser is %02h at rising edge %0d of a core reset", out_tuser, core_reset_edges));
        end
        if (reset_checks && core_reset_edges >= DATA_RESET_EDGE && out_tdata !== 32'h0)
            fail($sformatf("out_tdata is %08h at rising edge %0d of a core reset", out_tdata, core_reset_edges));
        if (reset_checks && core_released > 0 && core_released < CLEAR_CYCLES && ls_tready !== 1'b0)
            fail($sformatf("ls_tready high %0d cycles after core reset release, before the table clear could end", core_released));
    end

    // WATCHDOG
    bit watchdog_on = 1'b0;

    always @(negedge core_clk) begin
        if (watchdog_on && core_cycle - last_progress > IDLE_LIMIT) begin
            $display("watchdog state: bins_on %b gap %0d limit %0d, desc_on %b gap %0d hold %0d, ls_on %b own %b gap %0d, ready hold %0d, schedule running %b done %b",
                     bins_on, bin_gap_left, bin_symbol_limit, desc_on, desc_gap_left, desc_hold_beat, ls_on, ls_own, ls_gap_left,
                     ready_hold_left, schedule_running, schedule_done);
            fail($sformatf("watchdog: no transfer on any port for %0d cycles (bin %0d/%0d valid %b ready %b, descriptor %0d/%0d valid %b ready %b, LS %0d/%0d valid %b ready %b, output %0d/%0d valid %b ready %b)",
                           IDLE_LIMIT, bin_next, bin_total, bin_tvalid, bin_tready, desc_next, desc_total, desc_tvalid, desc_tready,
                           ls_next, ls_end, ls_tvalid, ls_tready, out_next, out_total, out_tvalid, out_tready));
        end
        if (core_cycle > cycle_limit)
            fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    end

    // RING MONITOR
    // Every byte must leave one ring cycle after it entered, with byte 0 decremented. An executed
    // read-back carries status and data, which the task that sent it checks.
    bit         ring_checks       = 1'b0;
    bit         ring_sample_valid = 1'b0;
    logic [7:0] ring_sample_data  = '0;
    bit         ring_sample_reset = 1'b1;
    int         ring_position     = 0;
    bit         ring_hop_zero     = 1'b0;
    bit         ring_readback_hit = 1'b0;
    int         ring_reset_edges  = 0;
    longint     ring_bytes_sent   = 0;

    // The node's reset is released through its synchronizer, so the bytes of the first two
    // ring_clk edges after ring_rst_n rises are dropped, as the interface states; the first
    // access after a ring reset goes out on the third edge.
    int ring_release_cycles = 2;
    int ring_since_release  = 0;

    bit ring_edge_in_reset = 1'b0;

    always @(posedge ring_clk) begin
        ring_edge_in_reset = !ring_rst_n;
        if (!ring_rst_n)
            ring_since_release = 0;
        else if (ring_since_release < 1000)
            ring_since_release++;
        ring_sample_reset = !ring_rst_n || ring_since_release <= ring_release_cycles;
        if (!ring_sample_reset && ring_in_valid) begin
            ring_position = ring_sample_valid ? ring_position + 1 : 0;
            if (ring_position == 0)
                ring_hop_zero = ring_in_data == 8'h00;
            if (ring_position == 1)
                ring_readback_hit = ring_hop_zero && ring_in_data[1:0] == COMMAND_READBACK;
        end
        ring_sample_valid = !ring_sample_reset && ring_in_valid;
        ring_sample_data  = ring_in_data;
    end

    always @(negedge ring_clk) begin
        logic [7:0] expected;
        logic [7:0] mask;
        if (ring_sample_reset)
            ring_reset_edges++;
        else
            ring_reset_edges = 0;
        if (ring_checks && ring_edge_in_reset && ring_out_data !== 8'h00)
            fail($sformatf("ring_out_data is %02h during ring reset", ring_out_data));
        if (ring_checks && ring_sample_reset) begin
            if (ring_out_valid !== 1'b0)
                fail("ring_out_valid is not low during ring reset");
        end else if (ring_checks) begin
            if (ring_out_valid !== ring_sample_valid)
                fail($sformatf("ring_out_valid is %b one ring cycle after ring_in_valid %b", ring_out_valid, ring_sample_valid));
            if (ring_sample_valid) begin
                expected = ring_position == 0 ? ring_sample_data - 8'd1 : ring_sample_data;
                mask     = 8'hFF;
                if (ring_readback_hit && ring_position == 1)
                    mask = 8'hF3;
                if (ring_readback_hit && (ring_position == 3 || ring_position == 4))
                    mask = 8'h00;
                if ((ring_out_data & mask) !== (expected & mask))
                    fail($sformatf("ring byte %0d left as %02h, expected %02h", ring_position, ring_out_data, expected));
            end
        end
    end

    // RING DRIVER
    // One process steps every packet byte on the ring clock, so the callers stay small. A
    // request may also release the ring reset in the step of its first byte, and the core reset
    // in the step of byte ring_release_byte.
    localparam int RING_IDLE = 0;
    localparam int RING_SEND = 1;
    localparam int RING_GAP  = 2;

    logic [7:0]  ring_reply [8];
    int          ring_ticket       = 0;      // next ticket to hand out
    int          ring_serving      = 0;      // ticket that owns the ring driver
    bit          ring_busy         = 1'b0;
    bit          ring_abort        = 1'b0;
    logic [63:0] ring_packet       = '0;
    int          ring_length       = 5;
    bit          ring_send_first   = 1'b1;
    bit          ring_then_poll    = 1'b0;
    bit          ring_release_ring = 1'b0;
    bit          ring_release_core = 1'b0;
    int          ring_release_byte = 1;
    logic [1:0]  ring_status       = '0;
    logic [15:0] ring_data         = '0;
    int          ring_state        = RING_IDLE;
    int          ring_index        = 0;
    int          ring_gap_left     = 0;
    int          ring_polls        = 0;
    bit          ring_frame_poll   = 1'b0;
    logic [63:0] ring_frame        = '0;
    int          ring_frame_length = 0;

    always @(negedge ring_clk) begin
        if (ring_state == RING_SEND && ring_index > 0)
            ring_reply[ring_index - 1] = ring_out_data;
        if (ring_state == RING_IDLE && ring_busy) begin
            if (ring_release_ring)
                ring_rst_n = 1'b1;
            ring_release_ring = 1'b0;
            ring_polls = 0;
            if (ring_send_first) begin
                ring_state        = RING_SEND;
                ring_index        = 0;
                ring_frame        = ring_packet;
                ring_frame_length = ring_length;
                ring_frame_poll   = 1'b0;
            end else begin
                ring_state    = RING_GAP;
                ring_gap_left = 2;
            end
        end
        if (ring_state == RING_GAP) begin
            if (ring_gap_left > 0) begin
                ring_gap_left--;
            end else begin
                ring_state        = RING_SEND;
                ring_index        = 0;
                ring_frame        = {next_random(STREAM_RING), 24'h000000, 6'b0, COMMAND_READBACK, 8'h00};
                ring_frame_length = 5;
                ring_frame_poll   = 1'b1;
            end
        end
        if (ring_state == RING_SEND) begin
            if (ring_index < ring_frame_length) begin
                ring_in_valid = 1'b1;
                ring_in_data  = ring_frame[8 * ring_index +: 8];
                ring_index++;
                ring_bytes_sent++;
                last_progress = core_cycle;
                if (ring_release_core && ring_index == ring_release_byte) begin
                    core_rst_n        = 1'b1;
                    ring_release_core = 1'b0;
                end
            end else begin
                ring_in_valid = 1'b0;
                ring_in_data  = 8'h00;
                if (ring_frame_poll) begin
                    ring_status = ring_reply[1][3:2];
                    ring_data   = {ring_reply[3], ring_reply[4]};
                    if (ring_reply[0] !== 8'hFF || ring_reply[1][1:0] !== COMMAND_READBACK || ring_reply[1][7:4] !== 4'h0)
                        fail($sformatf("read-back came back as %02h %02h", ring_reply[0], ring_reply[1]));
                    ring_polls++;
                    if (ring_polls > POLL_LIMIT)
                        fail($sformatf("ring access still pending after %0d read-backs", POLL_LIMIT));
                end
                if (ring_frame_poll && ring_status == NODE_PENDING && !ring_abort) begin
                    ring_state    = RING_GAP;
                    ring_gap_left = 0;
                end else if (!ring_frame_poll && ring_then_poll) begin
                    ring_state    = RING_GAP;
                    ring_gap_left = 2;
                end else begin
                    ring_state = RING_IDLE;
                    ring_busy  = 1'b0;
                end
            end
        end
    end

    // First come, first served, so a busy caller cannot starve the update polling.
    task automatic ring_lock();
        int ticket;
        ticket = ring_ticket;
        ring_ticket++;
        while (ring_serving != ticket)
            @(negedge core_clk);
    endtask

    task automatic ring_unlock();
        ring_serving++;
    endtask

    // Only after the processes that held or waited for tickets have been stopped.
    task automatic ring_abandon();
        ring_abort = 1'b1;
        while (ring_busy)
            @(negedge core_clk);
        ring_abort   = 1'b0;
        ring_serving = ring_ticket;
    endtask

    task automatic ring_run(input logic [63:0] packet, input int length, input bit send, input bit poll);
        ring_packet     = packet;
        ring_length     = length;
        ring_send_first = send;
        ring_then_poll  = poll;
        ring_busy       = 1'b1;
        while (ring_busy)
            @(negedge core_clk);
    endtask

    task automatic ring_send(input logic [63:0] packet, input int length);
        ring_run(packet, length, 1'b1, 1'b0);
    endtask

    task automatic ring_request(input logic [7:0] hop, input logic [1:0] command, input logic [7:0] address,
                                input logic [15:0] data, input int length);
        logic [63:0] packet;
        packet = {next_random(STREAM_RING), next_random(STREAM_RING)};
        packet[39:0] = {data[7:0], data[15:8], address, 6'b0, command, hop};
        ring_run(packet, length, 1'b1, 1'b0);
    endtask

    // one read-back, returned as it comes
    task automatic ring_readback(output logic [1:0] status, output logic [15:0] data);
        ring_request(8'h00, COMMAND_READBACK, 8'h00, 16'h0000, 5);
        status = ring_reply[1][3:2];
        data   = {ring_reply[3], ring_reply[4]};
        if (ring_reply[0] !== 8'hFF || ring_reply[1][1:0] !== COMMAND_READBACK || ring_reply[1][7:4] !== 4'h0)
            fail($sformatf("read-back came back as %02h %02h", ring_reply[0], ring_reply[1]));
    endtask

    // read-backs until the access is no longer pending
    task automatic ring_poll(output logic [1:0] status, output logic [15:0] data);
        ring_run('0, 0, 1'b0, 1'b1);
        status = ring_status;
        data   = ring_data;
    endtask

    task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] write_data,
                               output logic [1:0] status, output logic [15:0] read_data);
        logic [63:0] packet;
        packet = {next_random(STREAM_RING), next_random(STREAM_RING)};
        packet[39:0] = {write_data[7:0], write_data[15:8], address, 6'b0, write ? COMMAND_WRITE : COMMAND_READ, 8'h00};
        ring_lock();
        ring_run(packet, 5, 1'b1, 1'b1);
        status    = ring_status;
        read_data = ring_data;
        ring_unlock();
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [15:0] data);
        logic [1:0]  status;
        logic [15:0] unused;
        ring_access(1'b1, address, data, status, unused);
        if (status != NODE_DONE)
            fail($sformatf("ring write of %04h to %02h ended with status %0d", data, address, status));
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [15:0] data);
        logic [1:0] status;
        ring_access(1'b0, address, 16'h0000, status, data);
        if (status != NODE_DONE)
            fail($sformatf("ring read of %02h ended with status %0d", address, status));
    endtask

    task automatic reg_expect(input logic [7:0] address, input logic [15:0] expected, input string what);
        logic [15:0] data;
        reg_read(address, data);
        if (data !== expected)
            fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, data, expected));
    endtask

    bit schedule_abort   = 1'b0;
    bit schedule_running = 1'b0;

    task automatic wait_update_count(input int target);
        logic [15:0] count;
        int          polls;
        polls = 0;
        reg_read(ADDR_UPDATE_COUNT, count);
        while ($signed(count - 16'(target)) < 0 && !schedule_abort) begin
            polls++;
            if (polls > POLL_LIMIT)
                fail($sformatf("UPDATE_COUNT stays at %0d, waiting for %0d", count, target));
            reg_read(ADDR_UPDATE_COUNT, count);
        end
    endtask

    // Ring reset of exactly the shortest length, released on a falling edge of ring_clk in the
    // step that puts the first byte of a read-back on the ring. Call with the ring locked.
    task automatic ring_reset_readback(output logic [1:0] status, output logic [15:0] data);
        if (ring_release_cycles > 0) begin
            ring_reset(RESET_NS);
        end else begin
            @(negedge ring_clk);
            ring_rst_n = 1'b0;
            #(RESET_NS - ring_period / 2.0);
            ring_release_ring = 1'b1;
        end
        ring_readback(status, data);
    endtask

    // RESETS
    task automatic core_reset(input real length_ns);
        core_rst_n = 1'b0;
        #(length_ns);
        core_rst_n = 1'b1;
    endtask

    task automatic ring_reset(input real length_ns);
        ring_rst_n = 1'b0;
        #(length_ns);
        ring_rst_n = 1'b1;
        repeat (ring_release_cycles)
            @(posedge ring_clk);
    endtask

    task automatic both_reset(input real length_ns);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(length_ns);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (ring_release_cycles)
            @(posedge ring_clk);
    endtask

    task automatic stop_traffic();
        bins_on     = 1'b0;
        desc_on     = 1'b0;
        ls_on       = 1'b0;
        out_compare = 1'b0;
        out_sink    = 1'b1;
        ready_by_symbol = 1'b0;
        ready_mode  = READY_HIGH;
        ready_hold_left = 0;
    endtask

    task automatic wait_table_clear();
        longint start;
        start = core_cycle;
        @(negedge core_clk);
        while (ls_tready !== 1'b1) begin
            if (core_cycle - start > 4 * CLEAR_CYCLES + 64)
                fail("ls_tready does not rise after core reset");
            @(negedge core_clk);
        end
    endtask

    // CASE RUN
    int     update_base      = 0;    // updates finished before the case started
    bit     schedule_done    = 1'b0;
    bit     offset_forced    [UES];
    logic [15:0] offset_force_value [UES];
    int     release_symbol_of [MAX_UPDATES];

    function automatic int release_limit(input int from_update);
        int limit;
        limit = MAX_BEATS;
        for (int k = from_update; k < case_updates; k++)
            if (update_mem[k][15:0] != 16'hFFFF && int'(update_mem[k][15:0]) < limit)
                limit = int'(update_mem[k][15:0]);
        return limit;
    endfunction

    task automatic start_streams(input bit own);
        bins_own          = own;
        desc_own          = own;
        out_own           = own;
        bin_next          = 0;
        bin_total         = own ? own_symbols * SUBCARRIERS : case_symbols * SUBCARRIERS;
        bin_gap_left      = 0;
        bin_edge_taken    = -1;
        bin_slots_offered = 0;
        bin_tlast_count   = 0;
        for (int s = 0; s < MAX_SYMBOLS; s++)
            bin_symbol_held[s] = 1'b0;
        desc_next         = 0;
        desc_total        = own ? own_desc_beats : case_desc_beats;
        desc_gap_left     = 0;
        desc_complete     = 0;
        out_next          = 0;
        out_total         = bin_total;
        out_errors        = 0;
        ready_edge_taken  = -1;
        out_sink          = 1'b0;
        out_compare       = 1'b1;
        out_protocol_check = 1'b1;
        bin_symbol_limit  = own ? MAX_BEATS : release_limit(0);
        bins_on           = 1'b1;
        desc_on           = 1'b1;
    endtask

    task automatic case_setup();
        phase = {"set-up of ", case_name};
        for (int u = 0; u < UES; u++)
            offset_forced[u] = 1'b0;
        reg_write(ADDR_EST_SHIFT, config_mem[5][15:0]);
        reg_write(ADDR_LOOP_GAIN, config_mem[6][15:0]);
        for (int i = 0; i < case_inits; i++)
            reg_write(ADDR_OFFSET | 8'(init_mem[i][22:16]), init_mem[i][15:0]);
    endtask

    // Beat index of the first estimate of update k's second DMRS symbol.
    function automatic int second_symbol_start(input int k);
        int first;
        int count;
        first = int'(update_mem[k][63:48]);
        count = int'(update_mem[k][47:32]);
        for (int i = first; i < first + count; i++)
            if (ls_mem[i][39])
                return i;
        return first + count;
    endfunction

    function automatic bit has_level_write(input int k, input int when);
        for (int i = 0; i < case_level_writes; i++)
            if (int'(level_mem[i][47:32]) == k && int'(level_mem[i][31:16]) == when)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic level_writes(input int k, input int when);
        for (int i = 0; i < case_level_writes; i++)
            if (int'(level_mem[i][47:32]) == k && int'(level_mem[i][31:16]) == when)
                reg_write(ADDR_MIN_LEVEL, level_mem[i][15:0]);
    endtask

    int schedule_passed = -1;   // last update whose in-pass MIN_LEVEL write is done

    task automatic case_schedule();
        int          first;
        int          count;
        int          after;
        int          release_symbol;
        logic [15:0] updates;
        schedule_running = 1'b1;
        schedule_done    = 1'b0;
        schedule_passed  = -1;
        for (int k = 0; k < case_updates && !schedule_abort; k++) begin
            first          = int'(update_mem[k][63:48]);
            count          = int'(update_mem[k][47:32]);
            after          = int'(update_mem[k][31:16]);
            release_symbol = int'(update_mem[k][15:0]);
            while (!(out_next > after * SUBCARRIERS || schedule_abort))
                @(negedge core_clk);
            while (!(((!ls_on || ls_next >= ls_end) && !ls_tvalid) || schedule_abort))
                @(negedge core_clk);
            if (schedule_abort)
                break;
            level_writes(k, LEVEL_BEFORE);
            ls_on   = 1'b0;
            ls_own  = 1'b0;
            ls_next = first;
            ls_end  = first + count;
            ls_on   = 1'b1;

            // A write meant for this pass must complete before the last estimate is taken.
            if (has_level_write(k, LEVEL_SECOND)) begin
                while (!(ls_next > second_symbol_start(k) || schedule_abort))
                    @(negedge core_clk);
                level_writes(k, LEVEL_SECOND);
                if (ls_next >= ls_end && !schedule_abort)
                    fail($sformatf("update %0d: MIN_LEVEL write completed after the last estimate", k));
            end
            while (!(ls_next >= ls_end || schedule_abort))
                @(negedge core_clk);

            // A write meant for the next pass must complete while this one still runs.
            if (has_level_write(k, LEVEL_PASS) && !schedule_abort) begin
                level_writes(k, LEVEL_PASS);
                reg_read(ADDR_UPDATE_COUNT, updates);
                if (updates !== 16'(update_base + k))
                    fail($sformatf("update %0d: pass had ended before its MIN_LEVEL write (UPDATE_COUNT %0d)", k, updates));
                schedule_passed = k;
            end
            if (release_symbol != 16'hFFFF && !schedule_abort) begin
                wait_update_count(update_base + k + 1);
                bin_symbol_limit = release_limit(k + 1);
            end
        end
        schedule_done    = !schedule_abort;
        schedule_running = 1'b0;
    endtask

    task automatic schedule_stop();
        schedule_abort = 1'b1;
        while (!(!schedule_running))
            @(negedge core_clk);
        schedule_abort = 1'b0;
    endtask

    task automatic wait_streams_done();
        while (!(out_next >= out_total && schedule_done))
            @(negedge core_clk);
        if (out_errors > 0)
            fail($sformatf("%0d output mismatches", out_errors));
    endtask

    task automatic check_counters(input logic [15:0] status, input int rejects, input int updates, input string what);
        wait_update_count(updates);
        reg_expect(ADDR_UPDATE_COUNT, 16'(updates), {what, ": UPDATE_COUNT"});
        reg_expect(ADDR_REJECT_COUNT, 16'(rejects), {what, ": REJECT_COUNT"});
        reg_expect(ADDR_STATUS, status, {what, ": STATUS"});
    endtask

    task automatic check_offsets(input string what);
        logic [15:0] data;
        logic [15:0] expected;
        for (int u = 0; u < UES; u++) begin
            expected = offset_forced[u] ? offset_force_value[u] : final_offset_mem[u];
            reg_read(ADDR_OFFSET | 8'(u), data);
            if (data !== expected)
                fail($sformatf("%s: OFFSET[%0d] reads %04h, expected %04h", what, u, data, expected));
        end
    endtask

    task automatic case_final();
        phase = {"final read-back of ", case_name};
        check_counters(final_status_mem[0], int'(final_status_mem[1]), update_base + int'(final_status_mem[2]), case_name);
        reg_expect(ADDR_MIN_LEVEL, final_status_mem[3], {case_name, ": MIN_LEVEL"});
        reg_expect(ADDR_WEAK_COUNT, final_status_mem[4], {case_name, ": WEAK_COUNT"});
        check_offsets(case_name);
        $display("case %s: %0d beats bit-exact, status, counters and offsets as expected", case_name, out_total);
    endtask

    // Whole case after a core reset: set-up, streams under the ordering rules, final read-back.
    task automatic run_case(input string name);
        load_case(name);
        wait_table_clear();
        update_base = 0;
        case_setup();
        phase = {"streams of ", case_name};
        start_streams(1'b0);
        case_schedule();
        wait_streams_done();
        stop_traffic();
        case_final();
    endtask

    // Steady state: accepted bin_tlast spacing over symbols the bench did not hold back.
    task automatic report_symbol_cycles();
        longint total;
        int     intervals;
        total     = 0;
        intervals = 0;
        for (int s = 3; s < bin_tlast_count && s < MAX_SYMBOLS; s++) begin
            if (!bin_symbol_held[s]) begin
                total += bin_tlast_cycle[s] - bin_tlast_cycle[s - 1];
                intervals++;
            end
        end
        if (intervals < 16)
            fail($sformatf("only %0d steady-state antenna-symbols for the throughput figure", intervals));
        $display("steady state over %0d antenna-symbols: %0d cycles", intervals, total);
        $display("FIGURE symbol_cycles %0d", (total + intervals / 2) / intervals);
    endtask

    // START
    task automatic power_on();
        phase = "power-on reset";
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (8)
            @(negedge ring_clk);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (ring_release_cycles)
            @(posedge ring_clk);
        reset_checks = 1'b1;
        ring_checks  = 1'b1;
        watchdog_on  = 1'b1;
        out_sink     = 1'b1;
        wait_table_clear();
    endtask

    // Random inputs on every port, ring packets included, to leave an arbitrary state.
    task automatic scramble(input int cycles);
        logic [63:0] packet;
        phase = "random traffic";
        stop_traffic();
        out_protocol_check = 1'b0;
        random_traffic = 1'b1;
        fork
            begin
                repeat (cycles)
                    @(negedge core_clk);
                random_traffic = 1'b0;
            end
            begin
                ring_lock();
                while (random_traffic) begin
                    packet = {next_random(STREAM_RING), next_random(STREAM_RING)};
                    if (pick(STREAM_RING, 0, 3) == 0)
                        packet[7:0] = 8'h00;
                    ring_send(packet, pick(STREAM_RING, 1, 7));
                    repeat (pick(STREAM_RING, 0, 3))
                        @(negedge ring_clk);
                end
                ring_unlock();
            end
        join
        @(negedge core_clk);
    endtask

    // RUNS
    `include "foc_tb_runs.svh"

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("case=%s", case_override));
        void'($value$plusargs("mismatch_limit=%d", mismatch_limit));
        void'($value$plusargs("ring_release_cycles=%d", ring_release_cycles));
        for (int stream = 0; stream < 6; stream++)
            random_state[stream] = mix_seed(seed, stream + 1);
        for (int u = 0; u < UES; u++) begin
            offset_forced[u]      = 1'b0;
            offset_force_value[u] = '0;
        end
        $display("foc_tb: test %s, seed %0d, core period %0.5f ns, ring period %0.1f ns", test_name, seed, core_period, ring_period);
        case (test_name)
            "workload":    run_workload();
            "stalls":      run_stalls();
            "desc_limits": run_desc_limits();
            "estimator":   run_estimator();
            "ring":        run_ring();
            "reset_core":  run_reset_core();
            "reset_ring":  run_reset_ring();
            "reset_both":  run_reset_both();
            "count_limit": run_count_limit();
            "min_level":   run_min_level();
            "weak_count":  run_weak_count();
            default:       fail({"unknown test ", test_name});
        endcase
        if (!failed) begin
            $display("run %s: %0d core cycles", test_name, core_cycle);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
