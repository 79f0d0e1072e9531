// Correlator pipeline: e2 * conj(e1), scaled by EST_SHIFT and clamped for accumulation.
module foc_correlator (
    input  logic               clk,
    input  logic               rst,
    input  logic [3:0]         est_shift,

    input  logic               beat_valid,
    input  logic               beat_last,
    input  logic               beat_correlate,
    input  logic               beat_run_start,
    input  logic [6:0]         beat_ue,
    input  logic [31:0]        beat_estimate,
    input  logic [31:0]        store_estimate,   // e1, the cycle after the beat

    output logic               read_request,     // run start two cycles before accumulation
    output logic [6:0]         read_ue,

    output logic               term_valid,
    output logic               term_last,
    output logic               term_correlate,
    output logic               term_run_start,
    output logic [6:0]         term_ue,
    output logic signed [25:0] term_re,
    output logic signed [25:0] term_im,

    output logic               correlate_in_flight,
    output logic               busy
);

    // Stage flags: B store read, C low partial products, D high partial products, E shift.
    logic [3:0] stage_valid;
    logic [3:0] stage_last;
    logic [3:0] stage_correlate;
    logic [3:0] stage_run_start;
    logic [6:0] stage_ue [4];

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= 4'd0;
            term_valid  <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[2:0], beat_valid};
            term_valid  <= stage_valid[3];
        end
    end

    always_ff @(posedge clk) begin
        stage_last      <= {stage_last[2:0], beat_last};
        stage_correlate <= {stage_correlate[2:0], beat_correlate};
        stage_run_start <= {stage_run_start[2:0], beat_run_start};
        stage_ue[0]     <= beat_ue;
        for (int s = 1; s < 4; s++)
            stage_ue[s] <= stage_ue[s-1];
        term_last      <= stage_last[3];
        term_correlate <= stage_correlate[3];
        term_run_start <= stage_run_start[3];
        term_ue        <= stage_ue[3];
    end

    // STAGE B
    logic [31:0] second_b;

    always_ff @(posedge clk) begin
        second_b <= beat_estimate;
    end

    // STAGE C
    logic signed [15:0] e1_re;
    logic signed [15:0] e1_im;
    logic signed [15:0] e2_re_c;
    logic signed [15:0] e2_im_c;

    always_ff @(posedge clk) begin
        e1_re   <= store_estimate[31:16];
        e1_im   <= store_estimate[15:0];
        e2_re_c <= second_b[31:16];
        e2_im_c <= second_b[15:0];
    end

    // The 16 x 16 products are split on e1: the low bytes here, the high bytes in stage D.
    logic signed [24:0] e2_re_wide;
    logic signed [24:0] e2_im_wide;
    logic signed [24:0] e1_re_low;
    logic signed [24:0] e1_im_low;

    assign e2_re_wide = 25'(e2_re_c);
    assign e2_im_wide = 25'(e2_im_c);
    assign e1_re_low  = {17'd0, e1_re[7:0]};
    assign e1_im_low  = {17'd0, e1_im[7:0]};

    logic signed [24:0] low_re_d;
    logic signed [24:0] low_im_d;
    logic signed [15:0] e2_re_d;
    logic signed [15:0] e2_im_d;
    logic signed [7:0]  e1_re_high;
    logic signed [7:0]  e1_im_high;

    always_ff @(posedge clk) begin
        low_re_d   <= e2_re_wide * e1_re_low + e2_im_wide * e1_im_low;
        low_im_d   <= e2_im_wide * e1_re_low - e2_re_wide * e1_im_low;
        e2_re_d    <= e2_re_c;
        e2_im_d    <= e2_im_c;
        e1_re_high <= e1_re[15:8];
        e1_im_high <= e1_im[15:8];
    end

    // STAGE D
    logic signed [32:0] e2_re_full;
    logic signed [32:0] e2_im_full;
    logic signed [32:0] e1_re_high_full;
    logic signed [32:0] e1_im_high_full;
    logic signed [32:0] high_re;
    logic signed [32:0] high_im;
    logic signed [32:0] product_re;
    logic signed [32:0] product_im;

    assign e2_re_full      = 33'(e2_re_d);
    assign e2_im_full      = 33'(e2_im_d);
    assign e1_re_high_full = 33'(e1_re_high);
    assign e1_im_high_full = 33'(e1_im_high);
    assign high_re = e2_re_full * e1_re_high_full + e2_im_full * e1_im_high_full;
    assign high_im = e2_im_full * e1_re_high_full - e2_re_full * e1_im_high_full;

    always_ff @(posedge clk) begin
        product_re <= (high_re <<< 8) + 33'(low_re_d);
        product_im <= (high_im <<< 8) + 33'(low_im_d);
    end

    assign read_request = stage_valid[2] && stage_correlate[2] && stage_run_start[2];
    assign read_ue      = stage_ue[2];

    // STAGE E
    // A term beyond 2^25 saturates the 24-bit sum whatever the accumulator holds, so clamping
    // to 26 bits keeps the result exact.
    logic signed [32:0] shifted_re;
    logic signed [32:0] shifted_im;

    assign shifted_re = product_re >>> est_shift;
    assign shifted_im = product_im >>> est_shift;

    function automatic logic signed [25:0] clamp26(input logic signed [32:0] value);
        if (value > 33'sd33554431)
            clamp26 = 26'sd33554431;
        else if (value < -33'sd33554432)
            clamp26 = -26'sd33554432;
        else
            clamp26 = value[25:0];
    endfunction

    always_ff @(posedge clk) begin
        term_re <= clamp26(shifted_re);
        term_im <= clamp26(shifted_im);
    end

    // ACTIVITY
    assign correlate_in_flight = |(stage_valid & stage_correlate) || (term_valid && term_correlate);
    assign busy                = |stage_valid || term_valid;

endmodule
