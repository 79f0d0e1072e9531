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

    // Stage flags: B store read, C operands, N0 to N3 nibble sums
    logic [5:0] stage_valid;
    logic [5:0] stage_last;
    logic [5:0] stage_correlate;
    logic [5:0] stage_run_start;
    logic [6:0] stage_ue [6];

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= 6'd0;
            term_valid  <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[4:0], beat_valid};
            term_valid  <= stage_valid[5];
        end
    end

    always_ff @(posedge clk) begin
        stage_last      <= {stage_last[4:0], beat_last};
        stage_correlate <= {stage_correlate[4:0], beat_correlate};
        stage_run_start <= {stage_run_start[4:0], beat_run_start};
        stage_ue[0]     <= beat_ue;
        for (int s = 1; s < 6; s++)
            stage_ue[s] <= stage_ue[s-1];
        term_last      <= stage_last[5];
        term_correlate <= stage_correlate[5];
        term_run_start <= stage_run_start[5];
        term_ue        <= stage_ue[5];
    end

    // STAGE B
    logic [31:0] second_b;

    always_ff @(posedge clk) begin
        second_b <= beat_estimate;
    end

    // STAGE C
    logic signed [15:0] first_re  [4];    // e1 at nibble stage n
    logic signed [15:0] first_im  [4];
    logic signed [15:0] second_re [4];    // e2 at nibble stage n
    logic signed [15:0] second_im [4];

    always_ff @(posedge clk) begin
        first_re[0]  <= store_estimate[31:16];
        first_im[0]  <= store_estimate[15:0];
        second_re[0] <= second_b[31:16];
        second_im[0] <= second_b[15:0];
        for (int n = 1; n < 4; n++) begin
            first_re[n]  <= first_re[n-1];
            first_im[n]  <= first_im[n-1];
            second_re[n] <= second_re[n-1];
            second_im[n] <= second_im[n-1];
        end
    end

    // NIBBLE STAGES
    // The 16 x 16 products are summed over four stages, one nibble of e1 per stage from the
    // lowest, so that a stage holds two 16 x 4 products and one add. The top nibble is signed.
    function automatic logic signed [4:0] nibble(input logic [15:0] value, input int index);
        if (index == 3)
            nibble = {value[15], value[15:12]};
        else
            nibble = {1'b0, value[4*index +: 4]};
    endfunction

    logic signed [32:0] nibble_re  [4];
    logic signed [32:0] nibble_im  [4];
    logic signed [32:0] partial_re [4];
    logic signed [32:0] partial_im [4];

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            nibble_re[n] = (33'(second_re[n]) * 33'(nibble(first_re[n], n))
                            + 33'(second_im[n]) * 33'(nibble(first_im[n], n))) <<< (4 * n);
            nibble_im[n] = (33'(second_im[n]) * 33'(nibble(first_re[n], n))
                            - 33'(second_re[n]) * 33'(nibble(first_im[n], n))) <<< (4 * n);
        end
    end

    always_ff @(posedge clk) begin
        partial_re[0] <= nibble_re[0];
        partial_im[0] <= nibble_im[0];
        for (int n = 1; n < 4; n++) begin
            partial_re[n] <= partial_re[n-1] + nibble_re[n];
            partial_im[n] <= partial_im[n-1] + nibble_im[n];
        end
    end

    assign read_request = stage_valid[4] && stage_correlate[4] && stage_run_start[4];
    assign read_ue      = stage_ue[4];

    // STAGE E
    // A term beyond 2^25 saturates the 24-bit sum whatever the accumulator holds, so clamping
    // to 26 bits keeps the result exact.
    logic signed [32:0] shifted_re;
    logic signed [32:0] shifted_im;

    assign shifted_re = partial_re[3] >>> est_shift;
    assign shifted_im = partial_im[3] >>> est_shift;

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
