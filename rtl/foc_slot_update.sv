// Slot-end pass: angle, loop filter and accumulator clear for every touched UE.
module foc_slot_update (
    input  logic         clk,
    input  logic         rst,
    input  logic [7:0]   loop_gain,

    input  logic         pass_start,
    input  logic         reject,
    input  logic [3:0]   spacing,
    input  logic [127:0] touched,
    input  logic [63:0]  table_data,         // entry read two cycles earlier

    output logic         table_request,
    output logic         table_write,
    output logic [6:0]   table_ue,
    output logic [15:0]  table_tracked,

    output logic         pass_active,
    output logic         pass_finish         // last cycle of the pass
);

    localparam logic [3:0] IDLE   = 4'd0;
    localparam logic [3:0] SCAN   = 4'd1;
    localparam logic [3:0] WAIT   = 4'd2;
    localparam logic [3:0] LOAD   = 4'd3;
    localparam logic [3:0] ROTATE = 4'd4;
    localparam logic [3:0] SCALE  = 4'd5;
    localparam logic [3:0] ROUND  = 4'd6;
    localparam logic [3:0] GAIN   = 4'd7;
    localparam logic [3:0] SUM    = 4'd8;
    localparam logic [3:0] WRITE  = 4'd9;
    localparam logic [3:0] FINISH = 4'd10;

    logic [3:0]  state;
    logic [6:0]  ue;
    logic [15:0] tracked;

    // RECIPROCAL OF THE SPACING
    // round(2^16 * 4096 / (4384 d))
    logic [15:0] reciprocal;

    always_comb begin
        case (spacing)
            4'd1:    reciprocal = 16'd61231;
            4'd2:    reciprocal = 16'd30615;
            4'd3:    reciprocal = 16'd20410;
            4'd4:    reciprocal = 16'd15308;
            4'd5:    reciprocal = 16'd12246;
            4'd6:    reciprocal = 16'd10205;
            4'd7:    reciprocal = 16'd8747;
            4'd8:    reciprocal = 16'd7654;
            4'd9:    reciprocal = 16'd6803;
            4'd10:   reciprocal = 16'd6123;
            4'd11:   reciprocal = 16'd5566;
            4'd12:   reciprocal = 16'd5103;
            4'd13:   reciprocal = 16'd4710;
            4'd14:   reciprocal = 16'd4374;
            4'd15:   reciprocal = 16'd4082;
            default: reciprocal = 16'd0;
        endcase
    end

    // ANGLE
    logic               cordic_start;
    logic               cordic_done;
    logic signed [15:0] angle;
    logic               accumulator_zero;

    assign accumulator_zero = table_data[63:16] == 48'd0;
    assign cordic_start     = state == LOAD && !reject && !accumulator_zero;

    foc_cordic_vector u_cordic (
        .clk   (clk),
        .rst   (rst),
        .start (cordic_start),
        .x_in  (table_data[63:40]),
        .y_in  (table_data[39:16]),
        .done  (cordic_done),
        .angle (angle)
    );

    // LOOP FILTER ARITHMETIC
    // angle x RECIP takes two cycles, split on the reciprocal's bytes.
    logic signed [32:0] angle_wide;
    logic signed [32:0] reciprocal_low;
    logic signed [32:0] reciprocal_high;
    logic signed [32:0] product_low;
    logic signed [32:0] scaled;
    logic signed [16:0] measure_rounded;
    logic signed [16:0] measure;
    logic signed [24:0] measure_wide;
    logic signed [24:0] gain_wide;
    logic signed [24:0] gain_product;
    logic signed [16:0] step_rounded;
    logic signed [16:0] tracked_sum;

    assign angle_wide      = 33'(angle);
    assign reciprocal_low  = {25'd0, reciprocal[7:0]};
    assign reciprocal_high = {25'd0, reciprocal[15:8]};
    assign measure_rounded = 17'((scaled + 33'sd32768) >>> 16);
    assign measure_wide    = 25'(measure);
    assign gain_wide       = {17'd0, loop_gain};
    assign step_rounded    = 17'((gain_product + 25'sd128) >>> 8);
    assign tracked_sum     = 17'(signed'(tracked)) + step_rounded;

    always_ff @(posedge clk) begin
        if (state == ROTATE && cordic_done)
            product_low <= angle_wide * reciprocal_low;
        if (state == SCALE)
            scaled <= product_low + ((angle_wide * reciprocal_high) <<< 8);
        if (state == ROUND)
            measure <= measure_rounded;
        if (state == GAIN)
            gain_product <= measure_wide * gain_wide;
    end

    always_ff @(posedge clk) begin
        if (state == LOAD)
            tracked <= table_data[15:0];
        else if (state == SUM) begin
            if (tracked_sum > 17'sd32767)
                tracked <= 16'h7FFF;
            else if (tracked_sum < -17'sd32768)
                tracked <= 16'h8000;
            else
                tracked <= tracked_sum[15:0];
        end
    end

    // SEQUENCE
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            ue    <= 7'd0;
        end else begin
            case (state)
                IDLE: begin
                    ue <= 7'd0;
                    if (pass_start)
                        state <= SCAN;
                end
                SCAN: begin
                    if (touched[ue])
                        state <= WAIT;
                    else if (ue == 7'd127)
                        state <= FINISH;
                    else
                        ue <= ue + 7'd1;
                end
                WAIT:
                    state <= LOAD;
                LOAD:
                    state <= cordic_start ? ROTATE : WRITE;
                ROTATE:
                    if (cordic_done)
                        state <= SCALE;
                SCALE:
                    state <= ROUND;
                ROUND:
                    state <= GAIN;
                GAIN:
                    state <= SUM;
                SUM:
                    state <= WRITE;
                WRITE: begin
                    if (ue == 7'd127)
                        state <= FINISH;
                    else begin
                        ue    <= ue + 7'd1;
                        state <= SCAN;
                    end
                end
                FINISH:
                    state <= IDLE;
                default:
                    state <= IDLE;
            endcase
        end
    end

    // TABLE REQUEST
    assign table_request = (state == SCAN && touched[ue]) || state == WRITE;
    assign table_write   = state == WRITE;
    assign table_ue      = ue;
    assign table_tracked = tracked;

    assign pass_active = state != IDLE;
    assign pass_finish = state == FINISH;

endmodule
