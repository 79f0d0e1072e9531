// Signed multiplier over four cycles, each adding the partial products of four bits of b.
module foc_coef_multiplier (
    input  logic               clk,
    input  logic signed [18:0] a,
    input  logic signed [15:0] b,
    output logic signed [34:0] product      // a * b, four cycles after a and b
);

    // BITS 3:0
    logic signed [4:0]  chunk_0;
    logic signed [23:0] partial_0;
    logic signed [18:0] a_1;
    logic        [11:0] b_1;
    logic signed [23:0] sum_1;

    assign chunk_0   = {1'b0, b[3:0]};
    assign partial_0 = a * chunk_0;

    always_ff @(posedge clk) begin
        a_1   <= a;
        b_1   <= b[15:4];
        sum_1 <= partial_0;
    end

    // BITS 7:4
    logic signed [4:0]  chunk_1;
    logic signed [23:0] partial_1;
    logic signed [27:0] shifted_1;
    logic signed [18:0] a_2;
    logic        [7:0]  b_2;
    logic signed [27:0] sum_2;

    assign chunk_1   = {1'b0, b_1[3:0]};
    assign partial_1 = a_1 * chunk_1;
    assign shifted_1 = {partial_1, 4'd0};

    always_ff @(posedge clk) begin
        a_2   <= a_1;
        b_2   <= b_1[11:4];
        sum_2 <= shifted_1 + 28'(sum_1);
    end

    // BITS 11:8
    logic signed [4:0]  chunk_2;
    logic signed [23:0] partial_2;
    logic signed [31:0] shifted_2;
    logic signed [18:0] a_3;
    logic signed [3:0]  b_3;
    logic signed [31:0] sum_3;

    assign chunk_2   = {1'b0, b_2[3:0]};
    assign partial_2 = a_2 * chunk_2;
    assign shifted_2 = {partial_2, 8'd0};

    always_ff @(posedge clk) begin
        a_3   <= a_2;
        b_3   <= b_2[7:4];
        sum_3 <= shifted_2 + 32'(sum_2);
    end

    // BITS 15:12
    logic signed [22:0] partial_3;
    logic signed [34:0] shifted_3;

    assign partial_3 = a_3 * b_3;
    assign shifted_3 = {partial_3, 12'd0};

    always_ff @(posedge clk) begin
        product <= shifted_3 + 35'(sum_3);
    end

endmodule
