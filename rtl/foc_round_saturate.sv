// Drops ten fraction bits from a value that already holds the rounding half and saturates to 16 bits.
module foc_round_saturate #(
    parameter int WIDTH = 29
) (
    input  logic signed [WIDTH-1:0] value,
    output logic signed [15:0]      result
);

    // SHIFT
    logic [WIDTH-11:0] shifted;

    assign shifted = (WIDTH - 10)'(value >>> 10);

    // SATURATE
    logic negative;
    logic too_high;
    logic too_low;

    assign negative = shifted[WIDTH-11];
    assign too_high = !negative && (shifted[WIDTH-12:15] != '0);
    assign too_low  = negative && (shifted[WIDTH-12:15] != '1);

    always_comb begin
        if (too_high)
            result = 16'sh7fff;
        else if (too_low)
            result = 16'sh8000;
        else
            result = shifted[15:0];
    end

endmodule
