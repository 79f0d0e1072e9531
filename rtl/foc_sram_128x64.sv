// One 128 x 64 single-port SRAM macro.
module foc_sram_128x64 (
    input  logic        clk,
    input  logic        enable,          // read or write this cycle
    input  logic        write_enable,
    input  logic [6:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data        // valid the cycle after a read
);

    fakeram7_128x64 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
