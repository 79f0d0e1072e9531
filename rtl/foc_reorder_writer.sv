// Packs the bins of an antenna-symbol into reorder bank words in frequency order.
module foc_reorder_writer (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_enable,

    // bin stream from the skid
    input  logic         bin_valid,
    input  logic [31:0]  bin_data,
    input  logic [7:0]   bin_user,
    input  logic         bin_last,
    output logic         bin_ready,

    // bank write port, shared by both banks
    output logic [1:0]   bank_write_enable,
    output logic [9:0]   bank_write_address,
    output logic [127:0] bank_write_data,

    // coefficient side
    output logic         sym_start,
    output logic [7:0]   sym_user,
    input  logic         sym_half_valid,
    input  logic         sym_half,

    // hand-over to the reader
    input  logic         read_idle,
    output logic         swap,
    output logic         swap_bank,
    output logic         swap_half,
    output logic [7:0]   swap_user
);

    localparam logic [9:0] SPLIT_WORD = 10'd409;   // subcarriers 1636 to 1639
    localparam logic [9:0] LAST_WORD  = 10'd818;

    // POSITION
    // Bin b = 0 is subcarrier 1638, lane 2 of the split word, so every symbol starts there.
    logic       filling;
    logic       write_bank;
    logic       first_bin;
    logic [9:0] word;
    logic [1:0] lane;
    logic       accept;
    logic       split_word;
    logic       hold_bin;
    logic       split_complete;
    logic       word_complete;

    assign bin_ready      = filling;
    assign accept         = bin_valid && filling;
    assign split_word     = word == SPLIT_WORD;
    assign hold_bin       = split_word && lane[1];
    assign split_complete = split_word && lane == 2'd1;
    assign word_complete  = split_word ? lane == 2'd1 : lane == 2'd3;
    assign swap           = !filling && read_idle;

    always_ff @(posedge clk) begin
        if (rst) begin
            filling    <= 1'b1;
            write_bank <= 1'b0;
            first_bin  <= 1'b1;
            word       <= SPLIT_WORD;
            lane       <= 2'd2;
        end else begin
            if (accept) begin
                first_bin <= bin_last;
                if (bin_last) begin
                    word <= SPLIT_WORD;
                    lane <= 2'd2;
                end else begin
                    lane <= lane + 2'd1;
                    if (lane == 2'd3)
                        word <= (word == LAST_WORD) ? 10'd0 : word + 10'd1;
                end
            end

            if (accept && bin_last) begin
                filling <= 1'b0;
            end else if (swap) begin
                filling    <= 1'b1;
                write_bank <= !write_bank;
            end
        end
    end

    // LANE REGISTERS
    // Lanes 2 and 3 of the split word come first and wait in their own pair of registers until the
    // last bin completes the word.
    for (genvar j = 0; j < 2; j++) begin : g_held
        logic        load;
        logic        held_clk;
        logic [31:0] value;

        assign load = accept && hold_bin && lane[0] == j[0];

        foc_clock_gate u_gate (
            .clk         (clk),
            .enable      (load || rst),
            .test_enable (test_enable),
            .gated_clk   (held_clk)
        );

        always_ff @(posedge held_clk) begin
            value <= bin_data;
        end
    end

    for (genvar j = 0; j < 4; j++) begin : g_lane
        logic        load;
        logic        lane_clk;
        logic [31:0] value;

        if (j < 2) begin : g_low
            assign load = accept && !hold_bin && lane == 2'(j);
        end else begin : g_high
            assign load = accept && (split_complete || (!hold_bin && lane == 2'(j)));
        end

        foc_clock_gate u_gate (
            .clk         (clk),
            .enable      (load || rst),
            .test_enable (test_enable),
            .gated_clk   (lane_clk)
        );

        if (j < 2) begin : g_low_data
            always_ff @(posedge lane_clk) begin
                value <= bin_data;
            end
        end else begin : g_high_data
            always_ff @(posedge lane_clk) begin
                value <= split_complete ? g_held[j-2].value : bin_data;
            end
        end
    end

    assign bank_write_data = {g_lane[3].value, g_lane[2].value, g_lane[1].value, g_lane[0].value};

    // WRITE
    always_ff @(posedge clk) begin
        if (rst) begin
            bank_write_enable <= 2'b00;
        end else begin
            bank_write_enable[0] <= accept && word_complete && !write_bank;
            bank_write_enable[1] <= accept && word_complete && write_bank;
        end
    end

    always_ff @(posedge clk) begin
        if (accept && word_complete)
            bank_write_address <= word;
    end

    // SYMBOL TAG
    // sym_user keeps the user of the bank being filled until the next symbol starts after the swap.
    logic fill_half;

    always_ff @(posedge clk) begin
        if (rst) begin
            sym_start <= 1'b0;
            fill_half <= 1'b0;
        end else begin
            sym_start <= accept && first_bin;
            if (sym_half_valid)
                fill_half <= sym_half;
        end
    end

    always_ff @(posedge clk) begin
        if (accept && first_bin)
            sym_user <= bin_user;
    end

    assign swap_bank = write_bank;
    assign swap_half = fill_half;
    assign swap_user = sym_user;

endmodule
