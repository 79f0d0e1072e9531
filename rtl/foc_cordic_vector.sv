// Vectoring CORDIC: angle of a 24-bit vector in 2^-16 turn, one iteration per cycle.
module foc_cordic_vector (
    input  logic               clk,
    input  logic               rst,
    input  logic               start,
    input  logic signed [23:0] x_in,
    input  logic signed [23:0] y_in,
    output logic               done,             // one cycle, angle valid until the next start
    output logic signed [15:0] angle,
    output logic        [15:0] magnitude         // K |(x_in, y_in)| / 512, valid with angle
);

    localparam logic signed [20:0] QUARTER = 21'sd262144;

    // ARCTANGENT TABLE
    // round(atan(2^-i) / (2 pi) * 2^20)
    function automatic logic signed [20:0] arctangent(input logic [3:0] i);
        case (i)
            4'd0:    arctangent = 21'sd131072;
            4'd1:    arctangent = 21'sd77376;
            4'd2:    arctangent = 21'sd40884;
            4'd3:    arctangent = 21'sd20753;
            4'd4:    arctangent = 21'sd10417;
            4'd5:    arctangent = 21'sd5213;
            4'd6:    arctangent = 21'sd2607;
            4'd7:    arctangent = 21'sd1304;
            4'd8:    arctangent = 21'sd652;
            4'd9:    arctangent = 21'sd326;
            4'd10:   arctangent = 21'sd163;
            4'd11:   arctangent = 21'sd81;
            4'd12:   arctangent = 21'sd41;
            4'd13:   arctangent = 21'sd20;
            4'd14:   arctangent = 21'sd10;
            default: arctangent = 21'sd5;
        endcase
    endfunction

    // The vector grows by the CORDIC gain of 1.65 on top of the sqrt(2) of the corner case, so
    // x and y carry two bits above the input width.
    logic signed [25:0] x;
    logic signed [25:0] y;
    logic signed [20:0] z;
    logic [3:0]         iteration;
    logic               running;
    logic               settled;         // z holds the final angle

    // PRE-ROTATION
    logic signed [25:0] x_wide;
    logic signed [25:0] y_wide;

    assign x_wide = 26'(x_in);
    assign y_wide = 26'(y_in);

    // ITERATION
    logic signed [25:0] x_shifted;
    logic signed [25:0] y_shifted;

    assign x_shifted = x >>> iteration;
    assign y_shifted = y >>> iteration;

    always_ff @(posedge clk) begin
        if (start) begin
            if (x_in[23] && !y_in[23]) begin
                x <= y_wide;
                y <= -x_wide;
                z <= QUARTER;
            end else if (x_in[23]) begin
                x <= -y_wide;
                y <= x_wide;
                z <= -QUARTER;
            end else begin
                x <= x_wide;
                y <= y_wide;
                z <= 21'sd0;
            end
        end else if (running) begin
            if (y[25]) begin
                x <= x - y_shifted;
                y <= y + x_shifted;
                z <= z - arctangent(iteration);
            end else begin
                x <= x + y_shifted;
                y <= y - x_shifted;
                z <= z + arctangent(iteration);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            running   <= 1'b0;
            iteration <= 4'd0;
            settled   <= 1'b0;
            done      <= 1'b0;
        end else begin
            settled <= running && iteration == 4'd15;
            done    <= settled;
            if (start) begin
                running   <= 1'b1;
                iteration <= 4'd0;
            end else if (running) begin
                iteration <= iteration + 4'd1;
                if (iteration == 4'd15)
                    running <= 1'b0;
            end
        end
    end

    // MAGNITUDE
    // x is positive once settled and below 2^25, so its bits 24:9 hold the scaled magnitude.
    assign magnitude = x[24:9];

    // ROUNDING
    always_ff @(posedge clk) begin
        if (settled)
            angle <= 16'((z + 21'sd8) >>> 4);
    end

endmodule
