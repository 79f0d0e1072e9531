// Slot-end pass: angle, loop filter and accumulator clear for every touched UE.
module foc_slot_update (
    input  logic         clk,
    input  logic         rst,
    input  logic [7:0]   loop_gain,
    input  logic [15:0]  min_level,

    input  logic         pass_start,
    input  logic         reject,
    input  logic [3:0]   spacing,
    input  logic [127:0] touched,
    input  logic [63:0]  table_data,         // entry read two cycles earlier
    input  logic         table_sum_zero,     // both sums of table_data are zero

    output logic         table_request,
    output logic         table_write,
    output logic [6:0]   table_ue,
    output logic [15:0]  table_tracked,

    output logic         pass_active,
    output logic         pass_finish,        // last cycle of the pass
    output logic         ue_weak             // one cycle for each UE that the level gate skips
);

    localparam logic [3:0] IDLE   = 4'd0;
    localparam logic [3:0] SCAN   = 4'd1;
    localparam logic [3:0] WAIT   = 4'd2;
    localparam logic [3:0] LOAD   = 4'd3;
    localparam logic [3:0] ROTATE = 4'd4;
    localparam logic [3:0] SCALE  = 4'd5;
    localparam logic [3:0] ROUND  = 4'd6;
    localparam logic [3:0] GAIN   = 4'd7;
    localparam logic [3:0] STEP   = 4'd8;
    localparam logic [3:0] SUM    = 4'd9;
    localparam logic [3:0] WRITE  = 4'd10;
    localparam logic [3:0] FINISH = 4'd11;

    logic [3:0]  state;
    logic [6:0]  ue;
    logic [15:0] tracked;

    // RECIPROCAL OF THE SPACING
    // round(2^16 * 4096 / (4384 d)), registered while idle because the spacing holds still from
    // the slot end until the pass has finished
    logic [15:0] reciprocal;

    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            case (spacing)
                4'd1:    reciprocal <= 16'd61231;
                4'd2:    reciprocal <= 16'd30615;
                4'd3:    reciprocal <= 16'd20410;
                4'd4:    reciprocal <= 16'd15308;
                4'd5:    reciprocal <= 16'd12246;
                4'd6:    reciprocal <= 16'd10205;
                4'd7:    reciprocal <= 16'd8747;
                4'd8:    reciprocal <= 16'd7654;
                4'd9:    reciprocal <= 16'd6803;
                4'd10:   reciprocal <= 16'd6123;
                4'd11:   reciprocal <= 16'd5566;
                4'd12:   reciprocal <= 16'd5103;
                4'd13:   reciprocal <= 16'd4710;
                4'd14:   reciprocal <= 16'd4374;
                4'd15:   reciprocal <= 16'd4082;
                default: reciprocal <= 16'd0;
            endcase
        end
    end

    // LEVEL
    // MIN_LEVEL is taken with the reciprocal, so a write during a pass applies from the next one.
    logic [15:0] level;

    always_ff @(posedge clk) begin
        if (state == IDLE)
            level <= min_level;
    end

    // ANGLE
    logic               cordic_start;
    logic               cordic_done;
    logic signed [15:0] angle;
    logic        [15:0] magnitude;

    assign cordic_start = state == LOAD && !reject && !table_sum_zero;

    foc_cordic_vector u_cordic (
        .clk       (clk),
        .rst       (rst),
        .start     (cordic_start),
        .x_in      (table_data[63:40]),
        .y_in      (table_data[39:16]),
        .done      (cordic_done),
        .angle     (angle),
        .magnitude (magnitude)
    );

    // LEVEL GATE
    // A UE whose sums are both zero has no magnitude, so it is weak for any level but zero. The
    // flag is set afresh at LOAD, so that no earlier UE's outcome carries over.
    logic below_level;

    always_ff @(posedge clk) begin
        if (state == LOAD)
            below_level <= !reject && table_sum_zero && level != 16'd0;
        else if (state == ROTATE && cordic_done)
            below_level <= magnitude < level;
    end

    // LOOP FILTER ARITHMETIC
    // angle x RECIP is split on the reciprocal's bytes and GAIN x meas on the gain's nibbles,
    // the halves in parallel and their sum in the next state.
    logic signed [24:0] angle_wide;
    logic signed [24:0] reciprocal_low;
    logic signed [24:0] reciprocal_high;
    logic signed [24:0] product_low;
    logic signed [24:0] product_high;
    logic signed [32:0] scaled;
    logic signed [16:0] measure_rounded;
    logic signed [16:0] measure;
    logic signed [21:0] measure_wide;
    logic signed [21:0] gain_low_wide;
    logic signed [21:0] gain_high_wide;
    logic signed [21:0] gain_low;
    logic signed [21:0] gain_high;
    logic signed [24:0] gain_sum;
    logic signed [16:0] step_rounded;
    logic signed [16:0] step;
    logic signed [16:0] tracked_sum;

    assign angle_wide      = 25'(angle);
    assign reciprocal_low  = {17'd0, reciprocal[7:0]};
    assign reciprocal_high = {17'd0, reciprocal[15:8]};
    assign measure_rounded = 17'((scaled + 33'sd32768) >>> 16);
    assign measure_wide    = 22'(measure);
    assign gain_low_wide   = {18'd0, loop_gain[3:0]};
    assign gain_high_wide  = {18'd0, loop_gain[7:4]};
    assign gain_sum        = 25'(gain_low) + (25'(gain_high) <<< 4) + 25'sd128;
    assign step_rounded    = 17'(gain_sum >>> 8);
    assign tracked_sum     = 17'(signed'(tracked)) + step;

    always_ff @(posedge clk) begin
        if (state == ROTATE && cordic_done) begin
            product_low  <= angle_wide * reciprocal_low;
            product_high <= angle_wide * reciprocal_high;
        end
        if (state == SCALE)
            scaled <= 33'(product_low) + (33'(product_high) <<< 8);
        if (state == ROUND)
            measure <= measure_rounded;
        if (state == GAIN) begin
            gain_low  <= measure_wide * gain_low_wide;
            gain_high <= measure_wide * gain_high_wide;
        end
        if (state == STEP)
            step <= step_rounded;
    end

    always_ff @(posedge clk) begin
        if (state == LOAD)
            tracked <= table_data[15:0];
        else if (state == SUM && !below_level) begin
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
                    state <= STEP;
                STEP:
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
    assign ue_weak     = state == WRITE && below_level;

endmodule
