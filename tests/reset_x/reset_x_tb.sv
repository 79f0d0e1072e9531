`timescale 1ns / 1ps

module reset_x_tb;

    // CLOCKS AND RESETS
    logic core_clk   = 1'b0;
    logic ring_clk   = 1'b0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    always #0.452 core_clk = !core_clk;
    always #5.0 ring_clk = !ring_clk;

    // PORTS
    // Data inputs stay unknown, so only the reset can make the control outputs known.
    logic [31:0] bin_tdata  = 'x;
    logic [7:0]  bin_tuser  = 'x;
    logic        bin_tlast  = 1'bx;
    logic        bin_tvalid = 1'b0;
    logic        bin_tready;
    logic [31:0] ls_tdata   = 'x;
    logic [11:0] ls_tuser   = 'x;
    logic        ls_tlast   = 1'bx;
    logic        ls_tvalid  = 1'b0;
    logic        ls_tready;
    logic [63:0] desc_tdata = 'x;
    logic        desc_tlast = 1'bx;
    logic        desc_tvalid = 1'b0;
    logic        desc_tready;
    logic [31:0] out_tdata;
    logic [7:0]  out_tuser;
    logic        out_tlast;
    logic        out_tvalid;
    logic        out_tready = 1'b0;
    logic [7:0]  ring_in_data  = 'x;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_out_data;
    logic        ring_out_valid;
    logic        scan_en   = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in   = 8'h00;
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

    // CHECK
    // In a layout netlist each scan_out is the output of its chain's last flop, which holds data,
    // so scan_out is checked on the RTL only.
    bit     netlist  = $test$plusargs("netlist");
    bit     checking = 1'b0;
    int     errors   = 0;
    longint samples  = 0;

    task automatic check(input string name, input logic [7:0] value);
        if ((^value) === 1'bx) begin
            errors++;
            if (errors <= 10)
                $display("reset_x: %s is %b at %0.3f ns", name, value, $realtime);
        end
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            samples++;
            check("bin_tready", {7'b0, bin_tready});
            check("ls_tready", {7'b0, ls_tready});
            check("desc_tready", {7'b0, desc_tready});
            check("out_tvalid", {7'b0, out_tvalid});
            check("out_tlast", {7'b0, out_tlast});
            if (!netlist)
                check("scan_out", scan_out);
        end
    end

    always @(negedge ring_clk) begin
        if (checking)
            check("ring_out_valid", {7'b0, ring_out_valid});
    end

    // SEQUENCE
    // Both resets are held for the shortest allowed time, 40 ns, from time zero. The output is
    // not ready during the reset, so its clock gate opens only through the reset.
    initial begin
        #40.0;
        checking = 1'b1;
        #0.1;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #1000.0;
        out_tready = 1'b1;
        #3000.0;
        if (errors == 0 && samples > 4000)
            $display("reset_x: PASS, no control output unknown in %0d core cycles from the end of the reset", samples);
        else
            $display("reset_x: FAIL, %0d unknown samples of control outputs", errors);
        $finish;
    end

endmodule
