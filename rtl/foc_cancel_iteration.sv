// One cancellation iteration: both neighbour products, then the sum and rounding.
module foc_cancel_iteration (
    input  logic        clk,
    input  logic [31:0] x_source,        // x(n-1) of the subcarrier after the one waiting
    input  logic [31:0] x_wait,          // x(n-1) of the waiting subcarrier
    input  logic [31:0] x_wait2,         // x(n-1) one stage behind x_wait
    input  logic [11:0] bp_source_low,   // B+ bits [5:0] of real and imaginary part, source stage
    input  logic [11:0] bp_wait_high,    // B+ bits [11:6], waiting subcarrier
    input  logic [11:0] bm_wait_low,
    input  logic [11:0] bm_middle_high,
    input  logic [31:0] x0_product,      // x0 of the subcarrier at the product stage
    output logic [31:0] x_next
);

    // Subcarrier k reaches the source stage at t, waits at t + 1 and reaches the middle and product
    // stages at t + 2 and t + 3. Its lower neighbour x[k-1] sits in x_wait at t and in x_wait2 at
    // t + 1; its upper neighbour x[k+1] sits in x_source at t + 1 and in x_wait at t + 2. Each 16 x 12
    // product is split at coefficient bit 6 and spread over two of these cycles.

    // OPERANDS
    logic signed [15:0] wait_re;
    logic signed [15:0] wait_im;
    logic signed [15:0] wait2_re;
    logic signed [15:0] wait2_im;
    logic signed [15:0] source_re;
    logic signed [15:0] source_im;

    assign wait_re   = x_wait[31:16];
    assign wait_im   = x_wait[15:0];
    assign wait2_re  = x_wait2[31:16];
    assign wait2_im  = x_wait2[15:0];
    assign source_re = x_source[31:16];
    assign source_im = x_source[15:0];

    // B+ LOW BITS, LOWER NEIGHBOUR
    logic signed [6:0]  bp_re_low;
    logic signed [6:0]  bp_im_low;
    logic signed [22:0] lower_low_re;
    logic signed [22:0] lower_low_im;

    assign bp_re_low = {1'b0, bp_source_low[11:6]};
    assign bp_im_low = {1'b0, bp_source_low[5:0]};

    always_ff @(posedge clk) begin
        lower_low_re <= bp_re_low * wait_re - bp_im_low * wait_im;
        lower_low_im <= bp_re_low * wait_im + bp_im_low * wait_re;
    end

    // B+ HIGH BITS, B- LOW BITS
    logic signed [5:0]  bp_re_high;
    logic signed [5:0]  bp_im_high;
    logic signed [6:0]  bm_re_low;
    logic signed [6:0]  bm_im_low;
    logic signed [22:0] lower_high_re;
    logic signed [22:0] lower_high_im;
    logic signed [22:0] upper_low_re;
    logic signed [22:0] upper_low_im;
    logic signed [28:0] middle_re;
    logic signed [28:0] middle_im;

    assign bp_re_high = bp_wait_high[11:6];
    assign bp_im_high = bp_wait_high[5:0];
    assign bm_re_low  = {1'b0, bm_wait_low[11:6]};
    assign bm_im_low  = {1'b0, bm_wait_low[5:0]};

    assign lower_high_re = bp_re_high * wait2_re - bp_im_high * wait2_im;
    assign lower_high_im = bp_re_high * wait2_im + bp_im_high * wait2_re;
    assign upper_low_re = bm_re_low * source_re - bm_im_low * source_im;
    assign upper_low_im = bm_re_low * source_im + bm_im_low * source_re;

    always_ff @(posedge clk) begin
        middle_re <= (29'(lower_high_re) <<< 6) + 29'(lower_low_re) + 29'(upper_low_re);
        middle_im <= (29'(lower_high_im) <<< 6) + 29'(lower_low_im) + 29'(upper_low_im);
    end

    // B- HIGH BITS, UPPER NEIGHBOUR
    logic signed [5:0]  bm_re_high;
    logic signed [5:0]  bm_im_high;
    logic signed [22:0] upper_high_re;
    logic signed [22:0] upper_high_im;
    logic signed [29:0] product_re;
    logic signed [29:0] product_im;

    assign bm_re_high = bm_middle_high[11:6];
    assign bm_im_high = bm_middle_high[5:0];

    assign upper_high_re = bm_re_high * wait_re - bm_im_high * wait_im;
    assign upper_high_im = bm_re_high * wait_im + bm_im_high * wait_re;

    always_ff @(posedge clk) begin
        product_re <= 30'(middle_re) + (30'(upper_high_re) <<< 6);
        product_im <= 30'(middle_im) + (30'(upper_high_im) <<< 6);
    end

    // SUM AND ROUNDING
    logic signed [15:0] x0_re;
    logic signed [15:0] x0_im;
    logic signed [30:0] difference_re;
    logic signed [30:0] difference_im;
    logic        [15:0] x_re_next;
    logic        [15:0] x_im_next;

    assign x0_re = x0_product[31:16];
    assign x0_im = x0_product[15:0];

    assign difference_re = (31'(x0_re) <<< 10) - 31'(product_re);
    assign difference_im = (31'(x0_im) <<< 10) - 31'(product_im);

    foc_round_saturate #(.WIDTH(31)) u_round_re (
        .value  (difference_re),
        .result (x_re_next)
    );

    foc_round_saturate #(.WIDTH(31)) u_round_im (
        .value  (difference_im),
        .result (x_im_next)
    );

    always_ff @(posedge clk) begin
        x_next <= {x_re_next, x_im_next};
    end

endmodule
