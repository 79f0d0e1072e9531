// Signed multiplier over four cycles, each adding two radix-4 Booth rows for four bits of b.
module foc_coef_multiplier (
    input  logic               clk,
    input  logic signed [18:0] a,
    input  logic signed [15:0] b,
    output logic signed [34:0] product      // a * b, four cycles after a and b
);

    // BOOTH ROW
    // A row is a, 2a or zero, inverted for a negative digit. The missing +1 of a negative row is
    // added by the caller at the row's lowest bit.
    function automatic logic [19:0] booth_row(input logic [18:0] multiplicand, input logic [2:0] bits);
        logic one;
        logic two;
        one = bits[1] ^ bits[0];
        two = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
        booth_row = (({20{one}} & {multiplicand[18], multiplicand}) | ({20{two}} & {multiplicand, 1'b0}))
                    ^ {20{bits[2]}};
    endfunction

    // Each stage reduces its accumulator, both rows and the +1 terms in two carry-save levels
    // ahead of one carry-propagate adder.

    // BITS 3:0
    logic [23:0] low_0;
    logic [23:0] high_0;
    logic [23:0] ones_0;
    logic [23:0] save_0;
    logic [23:0] carry_0;
    logic [23:0] half_sum_0;
    logic [23:0] half_carry_0;
    logic signed [18:0] a_1;
    logic        [12:0] b_1;                // b[15:3]
    logic signed [23:0] sum_1;

    assign low_0        = 24'(signed'(booth_row(a, {b[1:0], 1'b0})));
    assign high_0       = {22'(signed'(booth_row(a, b[3:1]))), 2'd0} | 24'(b[1]);
    assign ones_0       = {21'd0, b[3], 2'd0};
    assign save_0       = low_0 ^ high_0;
    assign carry_0      = {low_0[22:0] & high_0[22:0], 1'b0};
    assign half_sum_0   = save_0 ^ carry_0 ^ ones_0;
    assign half_carry_0 = {(save_0[22:0] & carry_0[22:0]) | (save_0[22:0] & ones_0[22:0])
                           | (carry_0[22:0] & ones_0[22:0]), 1'b0};

    always_ff @(posedge clk) begin
        a_1   <= a;
        b_1   <= b[15:3];
        sum_1 <= half_sum_0 + half_carry_0;
    end

    // BITS 7:4
    logic [27:0] accumulated_1;
    logic [27:0] low_1;
    logic [27:0] high_1;
    logic [27:0] ones_1;
    logic [27:0] save_1;
    logic [27:0] carry_1;
    logic [27:0] half_sum_1;
    logic [27:0] half_carry_1;
    logic signed [18:0] a_2;
    logic        [8:0]  b_2;                // b[15:7]
    logic signed [27:0] sum_2;

    assign accumulated_1 = 28'(sum_1);
    assign low_1         = {24'(signed'(booth_row(a_1, b_1[2:0]))), 4'd0};
    assign high_1        = {22'(signed'(booth_row(a_1, b_1[4:2]))), 6'd0} | {23'd0, b_1[2], 4'd0};
    assign ones_1        = {21'd0, b_1[4], 6'd0};
    assign save_1        = accumulated_1 ^ low_1 ^ high_1;
    assign carry_1       = {(accumulated_1[26:0] & low_1[26:0]) | (accumulated_1[26:0] & high_1[26:0])
                            | (low_1[26:0] & high_1[26:0]), 1'b0};
    assign half_sum_1    = save_1 ^ carry_1 ^ ones_1;
    assign half_carry_1  = {(save_1[26:0] & carry_1[26:0]) | (save_1[26:0] & ones_1[26:0])
                            | (carry_1[26:0] & ones_1[26:0]), 1'b0};

    always_ff @(posedge clk) begin
        a_2   <= a_1;
        b_2   <= b_1[12:4];
        sum_2 <= half_sum_1 + half_carry_1;
    end

    // BITS 11:8
    logic [31:0] accumulated_2;
    logic [31:0] low_2;
    logic [31:0] high_2;
    logic [31:0] ones_2;
    logic [31:0] save_2;
    logic [31:0] carry_2;
    logic [31:0] half_sum_2;
    logic [31:0] half_carry_2;
    logic signed [18:0] a_3;
    logic        [4:0]  b_3;                // b[15:11]
    logic signed [31:0] sum_3;

    assign accumulated_2 = 32'(sum_2);
    assign low_2         = {24'(signed'(booth_row(a_2, b_2[2:0]))), 8'd0};
    assign high_2        = {22'(signed'(booth_row(a_2, b_2[4:2]))), 10'd0} | {23'd0, b_2[2], 8'd0};
    assign ones_2        = {21'd0, b_2[4], 10'd0};
    assign save_2        = accumulated_2 ^ low_2 ^ high_2;
    assign carry_2       = {(accumulated_2[30:0] & low_2[30:0]) | (accumulated_2[30:0] & high_2[30:0])
                            | (low_2[30:0] & high_2[30:0]), 1'b0};
    assign half_sum_2    = save_2 ^ carry_2 ^ ones_2;
    assign half_carry_2  = {(save_2[30:0] & carry_2[30:0]) | (save_2[30:0] & ones_2[30:0])
                            | (carry_2[30:0] & ones_2[30:0]), 1'b0};

    always_ff @(posedge clk) begin
        a_3   <= a_2;
        b_3   <= b_2[8:4];
        sum_3 <= half_sum_2 + half_carry_2;
    end

    // BITS 15:12
    logic [34:0] accumulated_3;
    logic [34:0] low_3;
    logic [34:0] high_3;
    logic [34:0] ones_3;
    logic [34:0] save_3;
    logic [34:0] carry_3;
    logic [34:0] half_sum_3;
    logic [34:0] half_carry_3;

    assign accumulated_3 = 35'(sum_3);
    assign low_3         = {23'(signed'(booth_row(a_3, b_3[2:0]))), 12'd0};
    assign high_3        = {21'(signed'(booth_row(a_3, b_3[4:2]))), 14'd0} | {22'd0, b_3[2], 12'd0};
    assign ones_3        = {20'd0, b_3[4], 14'd0};
    assign save_3        = accumulated_3 ^ low_3 ^ high_3;
    assign carry_3       = {(accumulated_3[33:0] & low_3[33:0]) | (accumulated_3[33:0] & high_3[33:0])
                            | (low_3[33:0] & high_3[33:0]), 1'b0};
    assign half_sum_3    = save_3 ^ carry_3 ^ ones_3;
    assign half_carry_3  = {(save_3[33:0] & carry_3[33:0]) | (save_3[33:0] & ones_3[33:0])
                            | (carry_3[33:0] & ones_3[33:0]), 1'b0};

    always_ff @(posedge clk) begin
        product <= half_sum_3 + half_carry_3;
    end

endmodule
