// Derotation of one subcarrier by its diagonal coefficient.
module foc_cancel_derotation (
    input  logic        clk,
    input  logic [31:0] data,            // Y, I in [31:16]
    input  logic [23:0] coefficient,     // D, real in [23:12]
    output logic [31:0] x0
);

    logic signed [15:0] y_re;
    logic signed [15:0] y_im;

    assign y_re = data[31:16];
    assign y_im = data[15:0];

    // LOW COEFFICIENT SLICES
    // D = 256 x D[11:8] + 16 x D[7:4] + D[3:0]: this cycle takes the two unsigned low slices.
    logic signed [4:0]  d_re_slice0;
    logic signed [4:0]  d_im_slice0;
    logic signed [4:0]  d_re_slice1;
    logic signed [4:0]  d_im_slice1;
    logic signed [20:0] slice0_re;
    logic signed [20:0] slice0_im;
    logic signed [20:0] slice1_re;
    logic signed [20:0] slice1_im;
    logic signed [15:0] held_re;
    logic signed [15:0] held_im;
    logic signed [3:0]  d_re_slice2;
    logic signed [3:0]  d_im_slice2;

    assign d_re_slice0 = {1'b0, coefficient[15:12]};
    assign d_im_slice0 = {1'b0, coefficient[3:0]};
    assign d_re_slice1 = {1'b0, coefficient[19:16]};
    assign d_im_slice1 = {1'b0, coefficient[7:4]};

    always_ff @(posedge clk) begin
        slice0_re   <= y_re * d_re_slice0 - y_im * d_im_slice0;
        slice0_im   <= y_im * d_re_slice0 + y_re * d_im_slice0;
        slice1_re   <= y_re * d_re_slice1 - y_im * d_im_slice1;
        slice1_im   <= y_im * d_re_slice1 + y_re * d_im_slice1;
        held_re     <= y_re;
        held_im     <= y_im;
        d_re_slice2 <= coefficient[23:20];
        d_im_slice2 <= coefficient[11:8];
    end

    // HIGH COEFFICIENT SLICE
    // The rounding half joins the sum of the low slices.
    logic signed [20:0] slice2_re;
    logic signed [20:0] slice2_im;
    logic signed [25:0] low_re;
    logic signed [25:0] low_im;

    always_ff @(posedge clk) begin
        slice2_re <= held_re * d_re_slice2 - held_im * d_im_slice2;
        slice2_im <= held_im * d_re_slice2 + held_re * d_im_slice2;
        low_re    <= 26'(slice0_re) + (26'(slice1_re) <<< 4) + 26'sd512;
        low_im    <= 26'(slice0_im) + (26'(slice1_im) <<< 4) + 26'sd512;
    end

    // ROUNDING
    logic signed [28:0] full_re;
    logic signed [28:0] full_im;
    logic        [15:0] x0_re_next;
    logic        [15:0] x0_im_next;

    assign full_re = 29'(low_re) + (29'(slice2_re) <<< 8);
    assign full_im = 29'(low_im) + (29'(slice2_im) <<< 8);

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
