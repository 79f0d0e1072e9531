// Signed multiplier over two cycles, each with half the partial products of b.
module foc_coef_multiplier (
    input  logic               clk,
    input  logic signed [18:0] a,
    input  logic signed [15:0] b,
    output logic signed [34:0] product      // a * b, two cycles after a and b
);

    // LOW HALF OF B
    logic signed [18:0] a_held;
    logic signed [7:0]  b_high;
    logic signed [8:0]  b_low;
    logic signed [27:0] low_product;

    assign b_low = {1'b0, b[7:0]};

    always_ff @(posedge clk) begin
        a_held      <= a;
        b_high      <= b[15:8];
        low_product <= a * b_low;
    end

    // HIGH HALF AND SUM
    logic signed [26:0] high_product;
    logic signed [34:0] sum;

    assign high_product = a_held * b_high;
    assign sum          = {high_product, 8'd0} + 35'(low_product);

    always_ff @(posedge clk) begin
        product <= sum;
    end

endmodule
