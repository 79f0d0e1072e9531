// One reorder bank of four macros with its write fan-out and registered read select.
module foc_reorder_bank (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_enable,

    input  logic         write_enable,
    input  logic [9:0]   write_address,  // macro [9:8], row [7:0]
    input  logic [127:0] write_data,

    input  logic         read_enable,
    input  logic [9:0]   read_address,
    output logic [127:0] read_data       // two cycles after read_enable
);

    // MACRO SELECT
    logic [3:0] macro_enable;
    logic [7:0] row;

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            if (write_enable)
                macro_enable[m] = write_address[9:8] == 2'(m);
            else
                macro_enable[m] = read_enable && read_address[9:8] == 2'(m);
        end
    end

    assign row = write_enable ? write_address[7:0] : read_address[7:0];

    // MACROS
    logic [127:0] macro_data [4];

    foc_sram_256x128 u_sram0 (
        .clk          (clk),
        .enable       (macro_enable[0]),
        .write_enable (write_enable),
        .address      (row),
        .write_data   (write_data),
        .read_data    (macro_data[0])
    );

    foc_sram_256x128 u_sram1 (
        .clk          (clk),
        .enable       (macro_enable[1]),
        .write_enable (write_enable),
        .address      (row),
        .write_data   (write_data),
        .read_data    (macro_data[1])
    );

    foc_sram_256x128 u_sram2 (
        .clk          (clk),
        .enable       (macro_enable[2]),
        .write_enable (write_enable),
        .address      (row),
        .write_data   (write_data),
        .read_data    (macro_data[2])
    );

    foc_sram_256x128 u_sram3 (
        .clk          (clk),
        .enable       (macro_enable[3]),
        .write_enable (write_enable),
        .address      (row),
        .write_data   (write_data),
        .read_data    (macro_data[3])
    );

    // READ SELECT REGISTER
    logic       read_pending;
    logic [1:0] read_macro;
    logic       select_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
            read_macro   <= 2'd0;
        end else begin
            read_pending <= read_enable;
            if (read_enable)
                read_macro <= read_address[9:8];
        end
    end

    foc_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (read_pending || rst),
        .test_enable (test_enable),
        .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
        read_data <= macro_data[read_macro];
    end

endmodule
