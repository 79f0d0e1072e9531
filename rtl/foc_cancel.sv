// Cancellation pipeline: derotation followed by ITERATIONS neighbour cancellation iterations.
module foc_cancel #(
    parameter int ITERATIONS = 2
) (
    input  logic        clk,             // pipeline clock, runs on advance
    input  logic        rst,

    input  logic        in_valid,
    input  logic        in_last,
    input  logic        in_parity,
    input  logic [31:0] in_data,
    input  logic [23:0] in_d,
    input  logic [23:0] in_bp,
    input  logic [23:0] in_bm,

    output logic        out_valid,
    output logic        out_last,
    output logic        out_parity,
    output logic [31:0] out_data,
    output logic        busy             // some stage holds a subcarrier
);

    // Stage 0 is the lane select register at the inputs, stages 1 to 3 the derotation, and
    // iteration n waits in stage 4n and leaves stage 4n + 3.
    localparam int LAST_STAGE = 3 + 4 * ITERATIONS;
    localparam int BP_STAGES  = 4 * ITERATIONS - 1;
    localparam int BM_STAGES  = 4 * ITERATIONS + 1;
    localparam int X0_STAGES  = 4 * ITERATIONS;

    // FLAGS
    logic [LAST_STAGE:1] valid_line;
    logic [LAST_STAGE:1] last_line;
    logic [LAST_STAGE:1] parity_line;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_line  <= '0;
            last_line   <= '0;
            parity_line <= '0;
        end else begin
            valid_line  <= {valid_line[LAST_STAGE-1:1], in_valid};
            last_line   <= {last_line[LAST_STAGE-1:1], in_last};
            parity_line <= {parity_line[LAST_STAGE-1:1], in_parity};
        end
    end

    assign busy       = valid_line != '0;
    assign out_valid  = valid_line[LAST_STAGE];
    assign out_last   = last_line[LAST_STAGE];
    assign out_parity = parity_line[LAST_STAGE];

    // COEFFICIENT LINES
    logic [BP_STAGES:1][23:0] bp_line;
    logic [BM_STAGES:1][23:0] bm_line;

    always_ff @(posedge clk) begin
        bp_line <= {bp_line[BP_STAGES-1:1], in_bp};
        bm_line <= {bm_line[BM_STAGES-1:1], in_bm};
    end

    // DEROTATION
    logic [31:0]              x0;
    logic [X0_STAGES:4][31:0] x0_line;

    foc_cancel_derotation u_derotation (
        .clk         (clk),
        .data        (in_data),
        .coefficient (in_d),
        .x0          (x0)
    );

    always_ff @(posedge clk) begin
        x0_line[4] <= x0;
        for (int stage = 5; stage <= X0_STAGES; stage++)
            x0_line[stage] <= x0_line[stage-1];
    end

    // ITERATIONS
    logic [ITERATIONS:0][31:0] x_out;

    assign x_out[0] = x0;

    for (genvar n = 1; n <= ITERATIONS; n++) begin : g_iteration
        logic [31:0] x_wait;

        // The first iteration finds x0 already delayed in its own line.
        if (n == 1) begin : g_first
            assign x_wait = x0_line[4];
        end else begin : g_later
            logic [31:0] wait_value;

            always_ff @(posedge clk) begin
                wait_value <= x_out[n-1];
            end

            assign x_wait = wait_value;
        end

        foc_cancel_iteration u_iteration (
            .clk            (clk),
            .x_source       (x_out[n-1]),
            .x_wait         (x_wait),
            .bp_lead_low    ({bp_line[4*n-2][19:12], bp_line[4*n-2][7:0]}),
            .bp_source_high ({bp_line[4*n-1][23:20], bp_line[4*n-1][11:8]}),
            .bm_wait_low    ({bm_line[4*n][19:12], bm_line[4*n][7:0]}),
            .bm_middle_high ({bm_line[4*n+1][23:20], bm_line[4*n+1][11:8]}),
            .x0_wait        (x0_line[4*n]),
            .x_next         (x_out[n])
        );
    end

    assign out_data = x_out[ITERATIONS];

endmodule
