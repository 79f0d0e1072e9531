// One cancellation iteration: both neighbour products in 4-bit coefficient slices, then the sum and rounding.
module foc_cancel_iteration (
    input  logic        clk,
    input  logic [31:0] x_source,        // x(n-1) of the subcarrier after the one waiting
    input  logic [31:0] x_wait,          // x(n-1) of the waiting subcarrier
    input  logic [15:0] bp_lead_low,     // B+ bits [7:0] of real and imaginary part, stage before the source
    input  logic [7:0]  bp_source_high,  // B+ bits [11:8], source stage
    input  logic [15:0] bm_wait_low,
    input  logic [7:0]  bm_middle_high,
    input  logic [31:0] x0_wait,         // x0 of the waiting subcarrier
    output logic [31:0] x_next
);

    // Subcarrier k sits one stage before the source stage at t and in the source, waiting, middle and
    // product stages at t + 1 to t + 4. Its lower neighbour x[k-1] sits in x_source at t and in x_wait at t + 1, its upper
    // neighbour x[k+1] in x_source at t + 2 and in x_wait at t + 3. Each coefficient is cut into
    // B = 256 x B[11:8] + 16 x B[7:4] + B[3:0], and each neighbour takes the two low slices in its
    // first cycle and the signed high slice in its second.

    // OPERANDS
    logic signed [15:0] source_re;
    logic signed [15:0] source_im;
    logic signed [15:0] wait_re;
    logic signed [15:0] wait_im;

    assign source_re = x_source[31:16];
    assign source_im = x_source[15:0];
    assign wait_re   = x_wait[31:16];
    assign wait_im   = x_wait[15:0];

    // LOWER NEIGHBOUR, LOW SLICES
    logic signed [4:0]  bp_re_slice0;
    logic signed [4:0]  bp_im_slice0;
    logic signed [4:0]  bp_re_slice1;
    logic signed [4:0]  bp_im_slice1;
    logic signed [20:0] lower0_re;
    logic signed [20:0] lower0_im;
    logic signed [20:0] lower1_re;
    logic signed [20:0] lower1_im;

    assign bp_re_slice0 = {1'b0, bp_lead_low[11:8]};
    assign bp_im_slice0 = {1'b0, bp_lead_low[3:0]};
    assign bp_re_slice1 = {1'b0, bp_lead_low[15:12]};
    assign bp_im_slice1 = {1'b0, bp_lead_low[7:4]};

    always_ff @(posedge clk) begin
        lower0_re <= bp_re_slice0 * source_re - bp_im_slice0 * source_im;
        lower0_im <= bp_re_slice0 * source_im + bp_im_slice0 * source_re;
        lower1_re <= bp_re_slice1 * source_re - bp_im_slice1 * source_im;
        lower1_im <= bp_re_slice1 * source_im + bp_im_slice1 * source_re;
    end

    // LOWER NEIGHBOUR, HIGH SLICE
    logic signed [3:0]  bp_re_slice2;
    logic signed [3:0]  bp_im_slice2;
    logic signed [20:0] lower2_re;
    logic signed [20:0] lower2_im;
    logic signed [25:0] lower_low_re;
    logic signed [25:0] lower_low_im;

    assign bp_re_slice2 = bp_source_high[7:4];
    assign bp_im_slice2 = bp_source_high[3:0];

    always_ff @(posedge clk) begin
        lower2_re    <= bp_re_slice2 * wait_re - bp_im_slice2 * wait_im;
        lower2_im    <= bp_re_slice2 * wait_im + bp_im_slice2 * wait_re;
        lower_low_re <= 26'(lower0_re) + (26'(lower1_re) <<< 4);
        lower_low_im <= 26'(lower0_im) + (26'(lower1_im) <<< 4);
    end

    // UPPER NEIGHBOUR LOW SLICES, LOWER SUM
    // The rounding half rides in the zero bits below x0, so no stage adds it on its own.
    logic signed [4:0]  bm_re_slice0;
    logic signed [4:0]  bm_im_slice0;
    logic signed [4:0]  bm_re_slice1;
    logic signed [4:0]  bm_im_slice1;
    logic signed [15:0] x0_re;
    logic signed [15:0] x0_im;
    logic signed [20:0] upper0_re;
    logic signed [20:0] upper0_im;
    logic signed [20:0] upper1_re;
    logic signed [20:0] upper1_im;
    logic signed [30:0] partial_re;
    logic signed [30:0] partial_im;

    assign bm_re_slice0 = {1'b0, bm_wait_low[11:8]};
    assign bm_im_slice0 = {1'b0, bm_wait_low[3:0]};
    assign bm_re_slice1 = {1'b0, bm_wait_low[15:12]};
    assign bm_im_slice1 = {1'b0, bm_wait_low[7:4]};
    assign x0_re        = x0_wait[31:16];
    assign x0_im        = x0_wait[15:0];

    always_ff @(posedge clk) begin
        upper0_re  <= bm_re_slice0 * source_re - bm_im_slice0 * source_im;
        upper0_im  <= bm_re_slice0 * source_im + bm_im_slice0 * source_re;
        upper1_re  <= bm_re_slice1 * source_re - bm_im_slice1 * source_im;
        upper1_im  <= bm_re_slice1 * source_im + bm_im_slice1 * source_re;
        partial_re <= 31'(signed'({x0_re, 10'h200})) - 31'(lower_low_re) - (31'(lower2_re) <<< 8);
        partial_im <= 31'(signed'({x0_im, 10'h200})) - 31'(lower_low_im) - (31'(lower2_im) <<< 8);
    end

    // UPPER NEIGHBOUR, HIGH SLICE
    logic signed [3:0]  bm_re_slice2;
    logic signed [3:0]  bm_im_slice2;
    logic signed [20:0] upper2_re;
    logic signed [20:0] upper2_im;
    logic signed [30:0] remainder_re;
    logic signed [30:0] remainder_im;

    assign bm_re_slice2 = bm_middle_high[7:4];
    assign bm_im_slice2 = bm_middle_high[3:0];

    always_ff @(posedge clk) begin
        upper2_re    <= bm_re_slice2 * wait_re - bm_im_slice2 * wait_im;
        upper2_im    <= bm_re_slice2 * wait_im + bm_im_slice2 * wait_re;
        remainder_re <= partial_re - 31'(upper0_re) - (31'(upper1_re) <<< 4);
        remainder_im <= partial_im - 31'(upper0_im) - (31'(upper1_im) <<< 4);
    end

    // SUM AND ROUNDING
    logic signed [30:0] difference_re;
    logic signed [30:0] difference_im;
    logic        [15:0] x_re_next;
    logic        [15:0] x_im_next;

    assign difference_re = remainder_re - (31'(upper2_re) <<< 8);
    assign difference_im = remainder_im - (31'(upper2_im) <<< 8);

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
