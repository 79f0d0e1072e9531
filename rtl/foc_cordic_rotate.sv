// Rotation-mode CORDIC of a real vector, one iteration per cycle.
module foc_cordic_rotate #(
    parameter int WIDTH = 18
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    start,
    input  logic signed [WIDTH-1:0] magnitude,    // x of the input vector, y is zero
    input  logic        [19:0]      angle,        // 2^-20 turn, wrapping
    output logic signed [WIDTH-1:0] x,
    output logic signed [WIDTH-1:0] y,
    output logic                    done          // one cycle, result held until the next start
);

    // ARCTANGENT TABLE
    logic [3:0]  step;
    logic [17:0] arctangent;

    always_comb begin
        case (step)
            4'd0:    arctangent = 18'd131072;
            4'd1:    arctangent = 18'd77376;
            4'd2:    arctangent = 18'd40884;
            4'd3:    arctangent = 18'd20753;
            4'd4:    arctangent = 18'd10417;
            4'd5:    arctangent = 18'd5213;
            4'd6:    arctangent = 18'd2607;
            4'd7:    arctangent = 18'd1304;
            4'd8:    arctangent = 18'd652;
            4'd9:    arctangent = 18'd326;
            4'd10:   arctangent = 18'd163;
            4'd11:   arctangent = 18'd81;
            4'd12:   arctangent = 18'd41;
            4'd13:   arctangent = 18'd20;
            4'd14:   arctangent = 18'd10;
            default: arctangent = 18'd5;
        endcase
    end

    // QUARTER TURN FOLD
    // Angles in the outer quarters are turned by a quarter first; with y = 0 this only moves the
    // magnitude into y, and adding or removing 2^18 just copies the sign into bit 18.
    logic signed [WIDTH-1:0] x_start;
    logic signed [WIDTH-1:0] y_start;
    logic signed [19:0]      z_start;

    always_comb begin
        x_start = magnitude;
        y_start = '0;
        if (angle[19:18] == 2'b01) begin
            x_start = '0;
            y_start = magnitude;
        end else if (angle[19:18] == 2'b10) begin
            x_start = '0;
            y_start = -magnitude;
        end
        z_start = {angle[19], angle[19], angle[17:0]};
    end

    // ITERATION
    logic                    running;
    logic signed [19:0]      z;
    logic signed [WIDTH-1:0] x_shifted;
    logic signed [WIDTH-1:0] y_shifted;

    assign x_shifted = x >>> step;
    assign y_shifted = y >>> step;

    always_ff @(posedge clk) begin
        if (start) begin
            x <= x_start;
            y <= y_start;
            z <= z_start;
        end else if (running) begin
            if (z[19]) begin
                x <= x + y_shifted;
                y <= y - x_shifted;
                z <= z + {2'b00, arctangent};
            end else begin
                x <= x - y_shifted;
                y <= y + x_shifted;
                z <= z - {2'b00, arctangent};
            end
        end
    end

    // STEP COUNTER
    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            step    <= 4'd0;
            done    <= 1'b0;
        end else begin
            done <= running && step == 4'd15;
            if (start) begin
                running <= 1'b1;
                step    <= 4'd0;
            end else if (running) begin
                running <= step != 4'd15;
                step    <= step + 4'd1;
            end
        end
    end

endmodule
