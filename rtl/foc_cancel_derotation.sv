// Derotation of one subcarrier by its diagonal coefficient.
module foc_cancel_derotation (
    input  logic        clk,
    input  logic [31:0] data,            // Y, I in [31:16]
    input  logic [23:0] coefficient,     // D, real in [23:12]
    output logic [31:0] x0
);

    logic signed [15:0] y_re;
    logic signed [15:0] y_im;
    logic signed [11:0] d_re;
    logic signed [11:0] d_im;

    assign y_re = data[31:16];
    assign y_im = data[15:0];
    assign d_re = coefficient[23:12];
    assign d_im = coefficient[11:0];

    // LOW COEFFICIENT BITS
    // With D = 64 x D[11:6] + D[5:0], this cycle takes the partial products of the unsigned low six bits.
    logic signed [6:0]  d_re_low;
    logic signed [6:0]  d_im_low;
    logic signed [22:0] low_re;
    logic signed [22:0] low_im;
    logic signed [15:0] held_re;
    logic signed [15:0] held_im;
    logic signed [5:0]  d_re_high;
    logic signed [5:0]  d_im_high;

    assign d_re_low = {1'b0, d_re[5:0]};
    assign d_im_low = {1'b0, d_im[5:0]};

    always_ff @(posedge clk) begin
        low_re    <= y_re * d_re_low - y_im * d_im_low;
        low_im    <= y_im * d_re_low + y_re * d_im_low;
        held_re   <= y_re;
        held_im   <= y_im;
        d_re_high <= d_re[11:6];
        d_im_high <= d_im[11:6];
    end

    // HIGH COEFFICIENT BITS
    logic signed [22:0] high_re;
    logic signed [22:0] high_im;
    logic signed [28:0] full_re;
    logic signed [28:0] full_im;

    assign high_re = held_re * d_re_high - held_im * d_im_high;
    assign high_im = held_im * d_re_high + held_re * d_im_high;

    always_ff @(posedge clk) begin
        full_re <= (29'(high_re) <<< 6) + 29'(low_re);
        full_im <= (29'(high_im) <<< 6) + 29'(low_im);
    end

    // ROUNDING
    logic [15:0] x0_re_next;
    logic [15:0] x0_im_next;

    foc_round_saturate #(.WIDTH(29)) u_round_re (
        .value  (full_re),
        .result (x0_re_next)
    );

    foc_round_saturate #(.WIDTH(29)) u_round_im (
        .value  (full_im),
        .result (x0_im_next)
    );

    always_ff @(posedge clk) begin
        x0 <= {x0_re_next, x0_im_next};
    end

endmodule
