`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;

    // CLOCKS
    // Both clocks run at 10 ns, the ring clock a quarter period behind the core clock.
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;

    always #5.0 core_clk = !core_clk;

    initial begin
        #2.5;
        forever #5.0 ring_clk = !ring_clk;
    end

    // PORTS
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    logic [7:0]        ring_out_data;
    logic              ring_out_valid;
    logic [31:0]       out_tdata;
    logic [7:0]        out_tuser;
    logic              out_tlast;
    logic              out_tvalid;
    logic              bin_tready;
    logic              ls_tready;
    logic              desc_tready;

    foc dut (
        .core_clk       (core_clk),
        .core_rst_n     (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .bin_tdata      (32'd0),
        .bin_tuser      (8'd0),
        .bin_tlast      (1'b0),
        .bin_tvalid     (1'b0),
        .bin_tready     (bin_tready),
        .ls_tdata       (32'd0),
        .ls_tuser       (12'd0),
        .ls_tlast       (1'b0),
        .ls_tvalid      (1'b0),
        .ls_tready      (ls_tready),
        .desc_tdata     (64'd0),
        .desc_tlast     (1'b0),
        .desc_tvalid    (1'b0),
        .desc_tready    (desc_tready),
        .out_tdata      (out_tdata),
        .out_tuser      (out_tuser),
        .out_tlast      (out_tlast),
        .out_tvalid     (out_tvalid),
        .out_tready     (1'b0),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // CHAIN LENGTHS
    int length [CHAINS];
    int longest = 0;

    initial begin
        int value;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value))
                $fatal(1, "scan_shift: no +length%0d", chain);
            length[chain] = value;
            if (length[chain] > longest)
                longest = length[chain];
        end
    end

    // STIMULUS
    // 0011 repeated until every chain is full, then a single one among zeros. The one gives the
    // exact latency, which the repeated pattern leaves open by multiples of four.
    function automatic logic stimulus(int cycle);
        int walk_start = 4 * ((longest + 3) / 4);
        if (cycle < walk_start)
            return cycle % 4 >= 2;
        return cycle == walk_start;
    endfunction

    // SHIFT AND COMPARE
    // scan_in changes and scan_out is sampled at the falling edge of the chain's clock. After
    // rising edge n the output shows the bit applied before edge n - length + 1, inverted when
    // the length is odd. The last one seen on an output is the walking one.
    int errors [CHAINS];
    int latency [CHAINS];
    logic [CHAINS-1:0] done = '0;

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        wire clk = chain == CHAINS - 1 ? ring_clk : core_clk;

        initial begin
            int cycle;
            int walk_start;
            int last_cycle;
            logic inverted;
            logic expected;
            logic observed;

            errors[chain] = 0;
            latency[chain] = -1;
            #0.1;
            walk_start = 4 * ((longest + 3) / 4);
            last_cycle = walk_start + longest + 8;
            inverted = length[chain] % 2;
            scan_in[chain] = stimulus(0);
            for (cycle = 1; cycle <= last_cycle; cycle++) begin
                @(posedge clk);
                @(negedge clk);
                observed = scan_out[chain] ^ inverted;
                if (cycle >= length[chain]) begin
                    expected = stimulus(cycle - length[chain]);
                    if (observed !== expected) begin
                        if (errors[chain] < 4)
                            $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b",
                                     chain, cycle, scan_out[chain], expected ^ inverted);
                        errors[chain]++;
                    end
                end
                if (observed === 1'b1)
                    latency[chain] = cycle - walk_start;
                scan_in[chain] = stimulus(cycle);
            end
            done[chain] = 1'b1;
        end
    end

    // RESULT
    initial begin
        int failed;
        failed = 0;
        wait (&done);
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_shift: chain %0d length %0d inverted %0d walking one after %0d cycles, %0d errors",
                     chain, length[chain], length[chain] % 2, latency[chain], errors[chain]);
            if (errors[chain] != 0 || latency[chain] != length[chain])
                failed++;
        end
        if (failed == 0)
            $display("scan_shift: PASS");
        else
            $display("scan_shift: FAIL (%0d chains)", failed);
        $finish;
    end

endmodule
