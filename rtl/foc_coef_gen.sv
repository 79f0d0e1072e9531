// Coefficient generator: latches the slot's offsets and computes each symbol's table half.
module foc_coef_gen (
    input  logic        clk,
    input  logic        rst,

    input  logic        sym_start,
    input  logic [7:3]  sym_user,           // slot start and symbol; the antenna is not needed
    output logic        sym_half_valid,
    output logic        sym_half,
    input  logic [1:0]  sel_half_busy,

    input  logic        next_valid,
    output logic        map_advance,
    output logic [3:0]  map_index,
    input  logic [4:0]  map_count,
    input  logic [6:0]  map_ue,
    input  logic [8:0]  map_first,
    input  logic [8:0]  map_end,
    input  logic        map_adjacent,

    output logic        ofs_lock_req,
    input  logic        ofs_lock_grant,
    output logic        ofs_rd_req,
    output logic [6:0]  ofs_rd_ue,
    input  logic        ofs_rd_ack,
    input  logic [15:0] ofs_rd_data,

    output logic        coef_wr_enable,
    output logic        coef_wr_half,
    output logic [3:0]  coef_wr_index,
    output logic [2:0]  coef_wr_field,
    output logic [23:0] coef_wr_data,
    output logic        coef_count_wr,
    output logic [4:0]  coef_count,
    output logic [1:0]  ready_set,
    output logic [1:0]  ready_clear
);

    localparam logic signed [18:0] KINV  = 19'sd39797;
    localparam logic signed [18:0] PI_Q16 = 19'sd205887;

    localparam logic [2:0] FIELD_RANGE   = 3'd0;
    localparam logic [2:0] FIELD_D       = 3'd1;
    localparam logic [2:0] FIELD_INNER   = 3'd2;
    localparam logic [2:0] FIELD_B_PLUS  = 3'd3;
    localparam logic [2:0] FIELD_B_MINUS = 3'd4;

    localparam logic [4:0] IDLE        = 5'd0;
    localparam logic [4:0] WAIT_DESC   = 5'd1;
    localparam logic [4:0] ADVANCE     = 5'd2;
    localparam logic [4:0] LOCK        = 5'd3;
    localparam logic [4:0] READ_ISSUE  = 5'd4;
    localparam logic [4:0] READ_WAIT   = 5'd5;
    localparam logic [4:0] PREPARE     = 5'd6;
    localparam logic [4:0] WAIT_HALF   = 5'd7;
    localparam logic [4:0] PHASE       = 5'd8;
    localparam logic [4:0] BEGIN_ENTRY = 5'd9;
    localparam logic [4:0] WRITE_RANGE = 5'd10;
    localparam logic [4:0] CLEAR_PLUS  = 5'd11;
    localparam logic [4:0] CLEAR_MINUS = 5'd12;
    localparam logic [4:0] WAIT_D      = 5'd13;
    localparam logic [4:0] WAIT_PLUS   = 5'd14;
    localparam logic [4:0] WAIT_MINUS  = 5'd15;
    localparam logic [4:0] NEXT_ENTRY  = 5'd16;
    localparam logic [4:0] FINISH      = 5'd17;

    logic [4:0] state;
    logic [4:0] index;                     // allocation, or pipeline period while preparing
    logic [4:0] cycle;                     // cycle within a period
    logic       job_half;

    // HALF ASSIGNMENT
    // A half is marked not ready as soon as a new symbol is given it, so that the reader never
    // starts on a stale half while the job for it still waits for a descriptor or the other job.
    logic       last_valid;
    logic       last_half;
    logic [3:0] last_symbol;
    logic       new_tag;
    logic       assigned_half;

    assign new_tag       = sym_user[7] || !last_valid || sym_user[6:3] != last_symbol;
    assign assigned_half = new_tag ? !last_half : last_half;

    always_ff @(posedge clk) begin
        if (rst) begin
            last_valid     <= 1'b0;
            last_half      <= 1'b1;
            last_symbol    <= 4'd0;
            sym_half_valid <= 1'b0;
            sym_half       <= 1'b0;
            ready_clear    <= 2'b00;
        end else begin
            sym_half_valid <= sym_start;
            ready_clear    <= 2'b00;
            if (sym_start) begin
                last_valid  <= 1'b1;
                last_half   <= assigned_half;
                last_symbol <= sym_user[6:3];
                sym_half    <= assigned_half;
                if (new_tag)
                    ready_clear[assigned_half] <= 1'b1;
            end
        end
    end

    // JOB QUEUE
    // At most one job waits behind the running one: a third new symbol cannot enter the writer
    // before the reader has taken the half of the first.
    logic       pending_valid;
    logic       pending_half;
    logic       pending_slot;
    logic [3:0] pending_symbol;
    logic       job_pop;

    assign job_pop = state == IDLE && pending_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            pending_valid  <= 1'b0;
            pending_half   <= 1'b0;
            pending_slot   <= 1'b0;
            pending_symbol <= 4'd0;
        end else if (sym_start && new_tag) begin
            pending_valid  <= 1'b1;
            pending_half   <= assigned_half;
            pending_slot   <= sym_user[7];
            pending_symbol <= sym_user[6:3];
        end else if (job_pop) begin
            pending_valid <= 1'b0;
        end
    end

    // SLOT TERMS
    logic signed [15:0] offset      [16];
    logic        [13:0] d_magnitude [16];  // rnd(g * KINV, 16)
    logic        [23:0] inner_terms [16];  // B+ and B- inner, real parts
    logic signed [14:0] plus_leak   [16];  // rnd(-g * hp of the allocation below * KINV, 30)
    logic signed [14:0] minus_leak  [16];  // rnd(g * hm of the allocation above * KINV, 30)

    // UNITS
    logic signed [18:0] mult_a;
    logic signed [15:0] mult_b;
    logic signed [34:0] product;

    foc_coef_multiplier u_multiplier (
        .clk     (clk),
        .a       (mult_a),
        .b       (mult_b),
        .product (product)
    );

    logic               cordic_start;
    logic signed [17:0] cordic_magnitude;
    logic        [19:0] cordic_angle;
    logic signed [17:0] cordic_x;
    logic signed [17:0] cordic_y;
    logic               cordic_done;

    foc_cordic_rotate #(
        .WIDTH (18)
    ) u_cordic (
        .clk       (clk),
        .rst       (rst),
        .start     (cordic_start),
        .magnitude (cordic_magnitude),
        .angle     (cordic_angle),
        .x         (cordic_x),
        .y         (cordic_y),
        .done      (cordic_done)
    );

    logic               divide_start;
    logic signed [18:0] p_held;
    logic signed [17:0] s_held;
    logic        [16:0] p_abs;
    logic        [16:0] s_abs;
    logic        [14:0] gain_quotient;
    logic        [14:0] plus_quotient;
    logic        [14:0] minus_quotient;

    assign p_abs = 17'(p_held[18] ? -p_held : p_held);
    assign s_abs = 17'(s_held[17] ? -s_held : s_held);

    foc_divider #(
        .DIVIDEND_WIDTH (31),
        .DIVISOR_WIDTH  (19),
        .QUOTIENT_WIDTH (15)
    ) u_gain_divider (
        .clk      (clk),
        .rst      (rst),
        .start    (divide_start),
        .dividend ({p_abs, 14'd0}),
        .divisor  ({2'b00, s_abs}),
        .quotient (gain_quotient)
    );

    foc_divider #(
        .DIVIDEND_WIDTH (31),
        .DIVISOR_WIDTH  (19),
        .QUOTIENT_WIDTH (15)
    ) u_plus_divider (
        .clk      (clk),
        .rst      (rst),
        .start    (divide_start),
        .dividend ({s_abs, 14'd0}),
        .divisor  (19'(PI_Q16 - p_held)),
        .quotient (plus_quotient)
    );

    foc_divider #(
        .DIVIDEND_WIDTH (31),
        .DIVISOR_WIDTH  (19),
        .QUOTIENT_WIDTH (15)
    ) u_minus_divider (
        .clk      (clk),
        .rst      (rst),
        .start    (divide_start),
        .dividend ({s_abs, 14'd0}),
        .divisor  (19'(PI_Q16 + p_held)),
        .quotient (minus_quotient)
    );

    // PREPARATION PIPELINE
    // Period k of 17 cycles runs the sine of allocation k, the divisions of k - 1 and the products
    // of k - 2 side by side. The CORDIC result and the quotients are ready exactly at the start of
    // the next period, so every step has a fixed cycle.
    logic [3:0]         stage_x;
    logic [3:0]         stage_z;
    logic               z_valid;
    logic               small_x;
    logic               small_held;
    logic signed [18:0] p_next;
    logic        [14:0] g_z;
    logic signed [14:0] hp_z;
    logic signed [14:0] hm_z;
    logic        [14:0] g_w;               // allocation below the one in stage z
    logic signed [14:0] hp_w;
    logic signed [28:0] leak_plus;
    logic signed [28:0] leak_minus;
    logic        [15:0] low_part;          // KINV times the low 15 bits of a leak, over 2^15
    logic               prepare_end;

    assign stage_x     = index[3:0];
    assign stage_z     = 4'(index - 5'd2);
    assign z_valid     = index >= 5'd2;
    assign prepare_end = state == PREPARE && cycle == 5'd16 && index == map_count + 5'd1;
    assign divide_start = state == PREPARE && cycle == 5'd1;

    always_ff @(posedge clk) begin
        if (state == PREPARE) begin
            case (cycle)
                5'd0: begin
                    small_x    <= offset[stage_x] > -16'sd2048 && offset[stage_x] < 16'sd2048;
                    small_held <= small_x;
                    p_held     <= p_next;
                    s_held     <= cordic_y;
                    // g stays below 25736 for every offset, so the clamp at 32767 is not built.
                    g_z        <= small_held ? 15'd16384 : gain_quotient;
                    hp_z       <= s_held[17] ? -plus_quotient : plus_quotient;
                    hm_z       <= s_held[17] ? -minus_quotient : minus_quotient;
                    g_w        <= g_z;
                    hp_w       <= hp_z;
                end
                5'd5:  p_next     <= 19'((product + 35'sd32768) >>> 16);
                5'd6:  leak_plus  <= 29'(-product);
                5'd7:  leak_minus <= 29'(product);
                5'd12: low_part   <= product[30:15];
                5'd14: low_part   <= product[30:15];
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == PREPARE && z_valid) begin
            case (cycle)
                5'd8: begin
                    d_magnitude[stage_z] <= 14'((product + 35'sd32768) >>> 16);
                    minus_leak[stage_z]  <= 15'd0;
                end
                5'd9:  inner_terms[stage_z][23:12] <= 12'((35'sd131072 - product) >>> 18);
                5'd10: inner_terms[stage_z][11:0]  <= 12'((product + 35'sd131072) >>> 18);
                5'd13: plus_leak[stage_z] <= map_adjacent ? 15'((product + 35'(low_part) + 35'sd16384) >>> 15) : 15'd0;
                5'd15: begin
                    if (stage_z != 4'd0)
                        minus_leak[4'(stage_z - 4'd1)] <= map_adjacent ? 15'((product + 35'(low_part) + 35'sd16384) >>> 15) : 15'd0;
                end
                default: ;
            endcase
        end
    end

    // SYMBOL PHASES
    logic        [16:0] phase_factor;      // 2400 + 4384 l
    logic signed [19:0] phase_below;
    logic signed [19:0] phase_here;
    logic signed [19:0] phase_above;
    logic signed [19:0] phase_product;
    logic        [4:0]  phase_delay;

    assign phase_product = 20'((product + 35'sd128) >>> 8);

    // The phase of the allocation above comes out of the multiplier five cycles after the entry
    // starts, while the entry waits for its CORDIC results.
    always_ff @(posedge clk) begin
        if (rst)
            phase_delay <= 5'd0;
        else
            phase_delay <= {phase_delay[3:0], state == BEGIN_ENTRY};
    end

    always_ff @(posedge clk) begin
        if (job_pop)
            phase_factor <= 17'd2400 + {1'b0, pending_symbol, 12'd0} + {5'd0, pending_symbol, 8'd0}
                            + {8'd0, pending_symbol, 5'd0};
        if (state == PHASE && cycle == 5'd5)
            phase_here <= phase_product;
        if (phase_delay[4])
            phase_above <= phase_product;
        if (state == NEXT_ENTRY) begin
            phase_below <= phase_here;
            phase_here  <= phase_above;
        end
    end

    // MULTIPLIER OPERANDS
    always_ff @(posedge clk) begin
        if (state == PREPARE) begin
            case (cycle)
                5'd0: begin
                    mult_a <= PI_Q16;
                    mult_b <= offset[stage_x];
                end
                5'd1: begin
                    mult_a <= 19'(hp_w);
                    mult_b <= {1'b0, g_z};
                end
                5'd2: begin
                    mult_a <= 19'(hm_z);
                    mult_b <= {1'b0, g_w};
                end
                5'd3: begin
                    mult_a <= KINV;
                    mult_b <= {1'b0, g_z};
                end
                5'd4: begin
                    mult_a <= 19'(hp_z);
                    mult_b <= {1'b0, g_z};
                end
                5'd5: begin
                    mult_a <= 19'(hm_z);
                    mult_b <= {1'b0, g_z};
                end
                5'd7: begin
                    mult_a <= KINV;
                    mult_b <= {1'b0, leak_plus[14:0]};
                end
                5'd8: begin
                    mult_a <= KINV;
                    mult_b <= {{2{leak_plus[28]}}, leak_plus[28:15]};
                end
                5'd9: begin
                    mult_a <= KINV;
                    mult_b <= {1'b0, leak_minus[14:0]};
                end
                5'd10: begin
                    mult_a <= KINV;
                    mult_b <= {{2{leak_minus[28]}}, leak_minus[28:15]};
                end
                default: ;
            endcase
        end else if (state == PHASE && cycle == 5'd0) begin
            mult_a <= {2'b00, phase_factor};
            mult_b <= offset[0];
        end else if (state == BEGIN_ENTRY) begin
            mult_a <= {2'b00, phase_factor};
            mult_b <= offset[4'(index + 5'd1)];
        end
    end

    // CORDIC OPERANDS
    logic signed [14:0] plus_here;
    logic signed [14:0] minus_here;

    assign plus_here  = plus_leak[index[3:0]];
    assign minus_here = minus_leak[index[3:0]];

    always_comb begin
        cordic_start     = 1'b0;
        cordic_magnitude = 18'(plus_here);
        cordic_angle     = 20'(phase_below - phase_here);
        case (state)
            PREPARE: begin
                cordic_start     = cycle == 5'd0;
                cordic_magnitude = 18'(KINV);
                cordic_angle     = {offset[stage_x][15], offset[stage_x], 3'd0};
            end
            BEGIN_ENTRY: begin
                cordic_start     = 1'b1;
                cordic_magnitude = {4'd0, d_magnitude[index[3:0]]};
                cordic_angle     = 20'(-phase_here);
            end
            WAIT_D: begin
                cordic_start = cordic_done && plus_here != 15'sd0;
                if (plus_here == 15'sd0) begin
                    cordic_start     = cordic_done && minus_here != 15'sd0;
                    cordic_magnitude = 18'(minus_here);
                    cordic_angle     = 20'(phase_above - phase_here);
                end
            end
            WAIT_PLUS: begin
                cordic_start     = cordic_done && minus_here != 15'sd0;
                cordic_magnitude = 18'(minus_here);
                cordic_angle     = 20'(phase_above - phase_here);
            end
            default: ;
        endcase
    end

    // TABLE WRITES
    // The subcarrier range is registered first, to keep the map read out of the table's write path.
    logic [11:0] first_subcarrier;
    logic [11:0] last_subcarrier;
    logic [23:0] subcarrier_range;
    logic [11:0] result_re;
    logic [11:0] result_im;

    assign first_subcarrier = {map_first, 3'd0} + {1'b0, map_first, 2'd0};
    assign last_subcarrier  = {map_end, 3'd0} + {1'b0, map_end, 2'd0} - 12'd1;

    always_ff @(posedge clk) begin
        if (state == BEGIN_ENTRY)
            subcarrier_range <= {first_subcarrier, last_subcarrier};
    end

    // Every value fits its 12-bit field for any 16-bit offset, so no saturation is built.
    assign result_re = 12'((cordic_x + 18'sd8) >>> 4);
    assign result_im = 12'((cordic_y + 18'sd8) >>> 4);

    // Writes leave through flops one cycle after their state, to keep the rounding and the field
    // select out of the table's write path. The count and the ready flags take the same delay and
    // cannot overtake the last entry.
    logic        write_enable;
    logic [2:0]  write_field;
    logic [23:0] write_data;

    always_comb begin
        write_enable = 1'b0;
        write_field  = FIELD_RANGE;
        write_data   = {result_re, result_im};
        case (state)
            BEGIN_ENTRY: begin
                write_enable = 1'b1;
                write_field  = FIELD_INNER;
                write_data   = inner_terms[index[3:0]];
            end
            WRITE_RANGE: begin
                write_enable = 1'b1;
                write_data   = subcarrier_range;
            end
            CLEAR_PLUS: begin
                write_enable = 1'b1;
                write_field  = FIELD_B_PLUS;
                write_data   = 24'd0;
            end
            CLEAR_MINUS: begin
                write_enable = 1'b1;
                write_field  = FIELD_B_MINUS;
                write_data   = 24'd0;
            end
            WAIT_D: begin
                write_enable = cordic_done;
                write_field  = FIELD_D;
            end
            WAIT_PLUS: begin
                write_enable = cordic_done;
                write_field  = FIELD_B_PLUS;
            end
            WAIT_MINUS: begin
                write_enable = cordic_done;
                write_field  = FIELD_B_MINUS;
            end
            default: ;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            coef_wr_enable <= 1'b0;
            coef_wr_half   <= 1'b0;
            coef_wr_index  <= 4'd0;
            coef_wr_field  <= FIELD_RANGE;
            coef_count_wr  <= 1'b0;
            coef_count     <= 5'd0;
            ready_set      <= 2'b00;
        end else begin
            coef_wr_enable <= write_enable;
            coef_wr_half   <= job_half;
            coef_wr_index  <= index[3:0];
            coef_wr_field  <= write_field;
            coef_count_wr  <= state == FINISH;
            coef_count     <= map_count;
            ready_set      <= {state == FINISH && job_half, state == FINISH && !job_half};
        end
    end

    always_ff @(posedge clk) begin
        if (write_enable)
            coef_wr_data <= write_data;
    end

    assign map_advance   = state == ADVANCE;
    assign map_index     = state == PREPARE ? stage_z : index[3:0];

    // OFFSET LATCH
    always_ff @(posedge clk) begin
        if (state == READ_WAIT && ofs_rd_ack)
            offset[index[3:0]] <= ofs_rd_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ofs_lock_req <= 1'b0;
            ofs_rd_req   <= 1'b0;
            ofs_rd_ue    <= 7'd0;
        end else begin
            if (state == LOCK && map_count != 5'd0)
                ofs_lock_req <= 1'b1;
            else if (state == READ_WAIT && ofs_rd_ack && index + 5'd1 == map_count)
                ofs_lock_req <= 1'b0;
            if (state == READ_ISSUE) begin
                ofs_rd_req <= 1'b1;
                ofs_rd_ue  <= map_ue;
            end else if (ofs_rd_ack) begin
                ofs_rd_req <= 1'b0;
            end
        end
    end

    // SEQUENCER
    always_ff @(posedge clk) begin
        if (rst) begin
            state    <= IDLE;
            index    <= 5'd0;
            cycle    <= 5'd0;
            job_half <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (pending_valid) begin
                        job_half <= pending_half;
                        state    <= pending_slot ? WAIT_DESC : WAIT_HALF;
                    end
                end
                WAIT_DESC: begin
                    if (next_valid)
                        state <= ADVANCE;
                end
                ADVANCE: state <= LOCK;
                LOCK: begin
                    index <= 5'd0;
                    if (map_count == 5'd0)
                        state <= WAIT_HALF;
                    else if (ofs_lock_req && ofs_lock_grant)
                        state <= READ_ISSUE;
                end
                READ_ISSUE: state <= READ_WAIT;
                READ_WAIT: begin
                    if (ofs_rd_ack) begin
                        if (index + 5'd1 == map_count) begin
                            index <= 5'd0;
                            cycle <= 5'd0;
                            state <= PREPARE;
                        end else begin
                            index <= index + 5'd1;
                            state <= READ_ISSUE;
                        end
                    end
                end
                PREPARE: begin
                    if (cycle == 5'd16) begin
                        cycle <= 5'd0;
                        index <= index + 5'd1;
                        if (prepare_end)
                            state <= WAIT_HALF;
                    end else begin
                        cycle <= cycle + 5'd1;
                    end
                end
                WAIT_HALF: begin
                    index <= 5'd0;
                    cycle <= 5'd0;
                    if (!sel_half_busy[job_half])
                        state <= map_count == 5'd0 ? FINISH : PHASE;
                end
                PHASE: begin
                    cycle <= cycle + 5'd1;
                    if (cycle == 5'd5)
                        state <= BEGIN_ENTRY;
                end
                BEGIN_ENTRY: state <= WRITE_RANGE;
                WRITE_RANGE: state <= CLEAR_PLUS;
                CLEAR_PLUS:  state <= CLEAR_MINUS;
                CLEAR_MINUS: state <= WAIT_D;
                WAIT_D: begin
                    if (cordic_done) begin
                        if (plus_here != 15'sd0)
                            state <= WAIT_PLUS;
                        else if (minus_here != 15'sd0)
                            state <= WAIT_MINUS;
                        else
                            state <= NEXT_ENTRY;
                    end
                end
                WAIT_PLUS: begin
                    if (cordic_done)
                        state <= minus_here != 15'sd0 ? WAIT_MINUS : NEXT_ENTRY;
                end
                WAIT_MINUS: begin
                    if (cordic_done)
                        state <= NEXT_ENTRY;
                end
                NEXT_ENTRY: begin
                    index <= index + 5'd1;
                    state <= index + 5'd1 == map_count ? FINISH : BEGIN_ENTRY;
                end
                FINISH: state <= IDLE;
                default: state <= IDLE;
            endcase
        end
    end

endmodule
