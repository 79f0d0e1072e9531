// DMRS store: first-symbol LS estimates in three macros, four per word.
module foc_dmrs_store (
    input  logic         clk,
    input  logic         enable,
    input  logic         write_enable,
    input  logic [11:0]  count,              // estimate index, word count / 4, lane count mod 4
    input  logic [127:0] write_data,
    output logic [31:0]  read_estimate       // valid the cycle after a read
);

    // ADDRESS DECODE
    logic [1:0] macro_select;
    logic [7:0] row;
    logic [2:0] macro_enable;

    assign macro_select = count[11:10];
    assign row          = count[9:2];

    always_comb begin
        for (int m = 0; m < 3; m++)
            macro_enable[m] = enable && (macro_select == 2'(m));
    end

    // MACROS
    logic [127:0] read_data [3];

    foc_sram_256x128 u_sram0 (
        .clk          (clk),
        .enable       (macro_enable[0]),
        .write_enable (write_enable),
        .address      (row),
        .write_data   (write_data),
        .read_data    (read_data[0])
    );

    foc_sram_256x128 u_sram1 (
        .clk          (clk),
        .enable       (macro_enable[1]),
        .write_enable (write_enable),
        .address      (row),
        .write_data   (write_data),
        .read_data    (read_data[1])
    );

    foc_sram_256x128 u_sram2 (
        .clk          (clk),
        .enable       (macro_enable[2]),
        .write_enable (write_enable),
        .address      (row),
        .write_data   (write_data),
        .read_data    (read_data[2])
    );

    // READ SELECT
    logic [1:0]   read_macro;
    logic [1:0]   read_lane;
    logic [127:0] read_word;

    always_ff @(posedge clk) begin
        if (enable && !write_enable) begin
            read_macro <= macro_select;
            read_lane  <= count[1:0];
        end
    end

    always_comb begin
        case (read_macro)
            2'd1:    read_word = read_data[1];
            2'd2:    read_word = read_data[2];
            default: read_word = read_data[0];
        endcase
    end

    assign read_estimate = read_word[32*read_lane +: 32];

endmodule
