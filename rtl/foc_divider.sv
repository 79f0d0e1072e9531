// Restoring divider, one quotient bit per cycle.
module foc_divider #(
    parameter int DIVIDEND_WIDTH = 31,
    parameter int DIVISOR_WIDTH  = 19,
    parameter int QUOTIENT_WIDTH = 15
) (
    input  logic                      clk,
    input  logic                      rst,
    input  logic                      start,
    input  logic [DIVIDEND_WIDTH-1:0] dividend,   // dividend >> QUOTIENT_WIDTH must be below divisor
    input  logic [DIVISOR_WIDTH-1:0]  divisor,
    output logic [QUOTIENT_WIDTH-1:0] quotient    // valid QUOTIENT_WIDTH + 1 cycles after start
);

    localparam int HIGH_WIDTH = DIVIDEND_WIDTH - QUOTIENT_WIDTH;
    localparam int STEP_WIDTH = 4;                  // up to 16 quotient bits

    logic                  running;
    logic [STEP_WIDTH-1:0] step;

    // The quotient register holds the dividend bits still to come at its top and the quotient
    // bits found so far at its bottom.
    logic [DIVISOR_WIDTH-1:0] remainder;
    logic [DIVISOR_WIDTH-1:0] divisor_held;
    logic [DIVISOR_WIDTH:0]   trial;
    logic [DIVISOR_WIDTH:0]   difference;

    assign trial      = {remainder, quotient[QUOTIENT_WIDTH-1]};
    assign difference = trial - {1'b0, divisor_held};

    always_ff @(posedge clk) begin
        if (start) begin
            remainder    <= {{(DIVISOR_WIDTH-HIGH_WIDTH){1'b0}}, dividend[DIVIDEND_WIDTH-1:QUOTIENT_WIDTH]};
            quotient     <= dividend[QUOTIENT_WIDTH-1:0];
            divisor_held <= divisor;
        end else if (running) begin
            if (difference[DIVISOR_WIDTH]) begin
                remainder <= trial[DIVISOR_WIDTH-1:0];
                quotient  <= {quotient[QUOTIENT_WIDTH-2:0], 1'b0};
            end else begin
                remainder <= difference[DIVISOR_WIDTH-1:0];
                quotient  <= {quotient[QUOTIENT_WIDTH-2:0], 1'b1};
            end
        end
    end

    // STEP COUNTER
    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            step    <= '0;
        end else if (start) begin
            running <= 1'b1;
            step    <= '0;
        end else if (running) begin
            running <= step != STEP_WIDTH'(QUOTIENT_WIDTH - 1);
            step    <= step + 1'b1;
        end
    end

endmodule
