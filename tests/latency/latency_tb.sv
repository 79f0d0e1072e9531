module latency_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int SUBCARRIERS  = 3276;
    localparam int WORDS        = 819;
    localparam int SYMBOLS      = 10;
    localparam int STEADY       = 4;      // symbols with out_tready always high
    localparam int BEATS        = SUBCARRIERS * SYMBOLS;
    localparam int MAX_CYCLES   = 200000;

    // CLOCKS
    logic core_clk   = 1'b0;
    logic ring_clk   = 1'b0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    always #0.452 core_clk = !core_clk;
    always #5.001 ring_clk = !ring_clk;

    int cycle = 0;    // rising edges so far

    always @(posedge core_clk)
        cycle <= cycle + 1;

    // PORTS
    logic [31:0] bin_tdata   = '0;
    logic [7:0]  bin_tuser   = '0;
    logic        bin_tlast   = 1'b0;
    logic        bin_tvalid  = 1'b0;
    logic        bin_tready;
    logic        ls_tready;
    logic [63:0] desc_tdata  = '0;
    logic        desc_tlast  = 1'b0;
    logic        desc_tvalid = 1'b0;
    logic        desc_tready;
    logic [31:0] out_tdata;
    logic [7:0]  out_tuser;
    logic        out_tlast;
    logic        out_tvalid;
    logic        out_tready  = 1'b1;
    logic [7:0]  ring_out_data;
    logic        ring_out_valid;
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
        .ls_tdata       (32'h0),
        .ls_tuser       (12'h0),
        .ls_tlast       (1'b0),
        .ls_tvalid      (1'b0),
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
        .ring_in_data   (8'h00),
        .ring_in_valid  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    // VECTORS
    // One slot with an empty allocation map, so every subcarrier passes unchanged.
    logic [40:0] bin_mem      [BEATS];
    logic [40:0] expected_mem [BEATS];
    logic [31:0] random_state = 32'h2545F491;

    function automatic logic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    initial begin
        logic [7:0]  user;
        logic [31:0] value;
        int          frequency;
        for (int s = 0; s < SYMBOLS; s++) begin
            user = {s == 0, 4'(s % 14), 3'(s % 8)};
            for (int b = 0; b < SUBCARRIERS; b++) begin
                value     = next_random();
                frequency = (b + 1638) % SUBCARRIERS;
                bin_mem[s * SUBCARRIERS + b] = {b == SUBCARRIERS - 1, user, value};
                expected_mem[s * SUBCARRIERS + frequency] = {frequency == SUBCARRIERS - 1, user, value};
            end
        end
    end

    // INPUT DRIVERS
    bit streaming = 1'b0;
    int bin_next  = 0;
    bit desc_sent = 1'b0;

    always @(negedge core_clk) begin
        if (bin_tvalid && bin_tready)
            bin_next++;
        bin_tvalid = streaming && bin_next < BEATS;
        if (bin_tvalid)
            {bin_tlast, bin_tuser, bin_tdata} = bin_mem[bin_next];
        if (desc_tvalid && desc_tready)
            desc_sent = 1'b1;
        desc_tvalid = streaming && !desc_sent;
        desc_tlast  = 1'b1;
        desc_tdata  = 64'h0;
    end

    // MACRO READS
    // A read is a cycle with ce_in high and we_in low on one of the eight bank macros. It counts
    // from the rising edge that put it on the macro pins, one edge before the macro takes it.
    logic [7:0] read_hit;
    logic [7:0] read_row [8];

    assign read_hit[0] = dut.u_bank0.u_sram0.u_macro.ce_in && !dut.u_bank0.u_sram0.u_macro.we_in;
    assign read_hit[1] = dut.u_bank0.u_sram1.u_macro.ce_in && !dut.u_bank0.u_sram1.u_macro.we_in;
    assign read_hit[2] = dut.u_bank0.u_sram2.u_macro.ce_in && !dut.u_bank0.u_sram2.u_macro.we_in;
    assign read_hit[3] = dut.u_bank0.u_sram3.u_macro.ce_in && !dut.u_bank0.u_sram3.u_macro.we_in;
    assign read_hit[4] = dut.u_bank1.u_sram0.u_macro.ce_in && !dut.u_bank1.u_sram0.u_macro.we_in;
    assign read_hit[5] = dut.u_bank1.u_sram1.u_macro.ce_in && !dut.u_bank1.u_sram1.u_macro.we_in;
    assign read_hit[6] = dut.u_bank1.u_sram2.u_macro.ce_in && !dut.u_bank1.u_sram2.u_macro.we_in;
    assign read_hit[7] = dut.u_bank1.u_sram3.u_macro.ce_in && !dut.u_bank1.u_sram3.u_macro.we_in;
    assign read_row[0] = dut.u_bank0.u_sram0.u_macro.addr_in;
    assign read_row[1] = dut.u_bank0.u_sram1.u_macro.addr_in;
    assign read_row[2] = dut.u_bank0.u_sram2.u_macro.addr_in;
    assign read_row[3] = dut.u_bank0.u_sram3.u_macro.addr_in;
    assign read_row[4] = dut.u_bank1.u_sram0.u_macro.addr_in;
    assign read_row[5] = dut.u_bank1.u_sram1.u_macro.addr_in;
    assign read_row[6] = dut.u_bank1.u_sram2.u_macro.addr_in;
    assign read_row[7] = dut.u_bank1.u_sram3.u_macro.addr_in;

    int read_count = 0;
    int read_edge  [WORDS * SYMBOLS];
    int read_word  [WORDS * SYMBOLS];
    int errors     = 0;

    always @(negedge core_clk) begin
        int hits;
        hits = 0;
        for (int m = 0; m < 8; m++) begin
            if (streaming && read_hit[m]) begin
                hits++;
                if (read_count < WORDS * SYMBOLS) begin
                    read_edge[read_count] = cycle;
                    read_word[read_count] = (m % 4) * 256 + int'(read_row[m]);
                end
                read_count++;
            end
        end
        if (hits > 1) begin
            errors++;
            $display("latency: %0d bank macros read in one cycle after edge %0d", hits, cycle);
        end
    end

    // OUTPUT READY
    // Holds of 1 to 100 cycles between high stretches of 30 to 300 cycles after the steady part.
    int ready_low_edges [MAX_CYCLES];   // rising edges with out_tready low, up to this edge
    int low_total = 0;
    int hold_left = 0;
    int high_left = 0;
    int out_next  = 0;

    always @(negedge core_clk) begin
        if (cycle < MAX_CYCLES)
            ready_low_edges[cycle] = low_total;
        if (out_next < STEADY * SUBCARRIERS) begin
            out_tready = 1'b1;
        end else if (hold_left > 0) begin
            hold_left--;
            out_tready = 1'b0;
        end else if (high_left > 0) begin
            high_left--;
            out_tready = 1'b1;
        end else begin
            hold_left = int'(next_random() % 100);
            high_left = 30 + int'(next_random() % 271);
            out_tready = 1'b0;
        end
        if (!out_tready)
            low_total++;
    end

    // LATENCY
    int limit          = 27;
    int steady_worst   [4] = '{0, 0, 0, 0};
    int steady_count   = 0;
    int drained_worst  = 0;
    int drained_count  = 0;
    int waited_worst   = 0;
    bit previous_shown = 1'b0;

    always @(negedge core_clk) begin
        int          record;
        int          frequency;
        int          appeared;
        int          latency;
        int          lows;
        bit          read_ready;
        logic [40:0] beat;
        if (out_tvalid && !previous_shown && out_next < BEATS) begin
            appeared  = cycle;
            frequency = out_next % SUBCARRIERS;
            record    = (out_next / SUBCARRIERS) * WORDS + frequency / 4;
            beat      = {out_tlast, out_tuser, out_tdata};
            if (beat !== expected_mem[out_next]) begin
                errors++;
                if (errors <= 8)
                    $display("latency: beat %0d is %011h, expected %011h", out_next, beat, expected_mem[out_next]);
            end
            if (record >= read_count || read_word[record] != frequency / 4) begin
                errors++;
                if (errors <= 8)
                    $display("latency: beat %0d has no matching read of word %0d", out_next, frequency / 4);
            end else begin
                latency    = appeared - read_edge[record];
                lows       = ready_low_edges[appeared] - ready_low_edges[read_edge[record] - 1];
                read_ready = ready_low_edges[read_edge[record]] == ready_low_edges[read_edge[record] - 1];
                if (lows == 0 && read_ready) begin
                    steady_count++;
                    if (latency > steady_worst[frequency % 4])
                        steady_worst[frequency % 4] = latency;
                    if (latency > limit) begin
                        errors++;
                        if (errors <= 8)
                            $display("latency: subcarrier %0d of antenna-symbol %0d took %0d cycles with out_tready high", frequency, out_next / SUBCARRIERS, latency);
                    end
                end else if (read_ready) begin
                    drained_count++;
                    if (latency - lows > drained_worst)
                        drained_worst = latency - lows;
                    if (latency - lows > limit) begin
                        errors++;
                        if (errors <= 8)
                            $display("latency: subcarrier %0d of antenna-symbol %0d took %0d cycles beyond %0d cycles of hold", frequency, out_next / SUBCARRIERS, latency - lows, lows);
                    end
                end else if (latency > waited_worst) begin
                    waited_worst = latency;
                end
            end
        end
        previous_shown = out_tvalid && !out_tready;
        if (out_tvalid && out_tready)
            out_next++;
    end

    // SEQUENCE
    initial begin
        int worst;
        void'($value$plusargs("limit=%d", limit));
        #40.0;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        while (!ls_tready)
            @(negedge core_clk);
        streaming = 1'b1;
        while (out_next < BEATS && cycle < MAX_CYCLES - 10)
            @(negedge core_clk);
        if (out_next < BEATS) begin
            errors++;
            $display("latency: only %0d of %0d beats came out", out_next, BEATS);
        end
        worst = 0;
        for (int lane = 0; lane < 4; lane++) begin
            $display("latency: lane %0d, out_tready high from read to output: worst %0d cycles", lane, steady_worst[lane]);
            if (steady_worst[lane] > worst)
                worst = steady_worst[lane];
        end
        $display("latency: %0d subcarriers with out_tready high throughout, worst lane %0d cycles", steady_count, worst);
        $display("latency: %0d subcarriers read while high and delayed by holds, worst %0d cycles beyond the hold", drained_count, drained_worst);
        $display("latency: subcarriers read while out_tready was low, worst %0d cycles in all (not bounded)", waited_worst);
        if (errors == 0 && steady_count > 0 && drained_count > 0)
            $display("latency: PASS, limit %0d cycles", limit);
        else
            $display("latency: FAIL, %0d errors against a limit of %0d cycles", errors, limit);
        $finish;
    end

endmodule
