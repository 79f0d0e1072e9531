// LS estimate intake: symbol counts, DMRS store access and accumulation runs.
module foc_ls_intake (
    input  logic         clk,
    input  logic         rst,

    input  logic         ls_valid,
    input  logic [44:0]  ls_data,            // {tlast, tuser[11:0], tdata[31:0]}
    output logic         ls_ready,

    output logic         store_enable,
    output logic         store_write,
    output logic [11:0]  store_count,
    output logic [127:0] store_write_data,

    output logic         beat_valid,
    output logic         beat_last,          // last estimate of the second symbol
    output logic         beat_correlate,
    output logic         beat_run_start,
    output logic [6:0]   beat_ue,
    output logic [31:0]  beat_estimate,

    input  logic         pass_done,
    output logic         slot_end_pending,
    output logic         reject_mismatch,
    output logic         reject_overflow,
    output logic         reject_spacing,
    output logic [3:0]   spacing,
    output logic         overflow_drop,
    output logic         second_waiting,     // a second-symbol estimate waits in the input register
    output logic         busy
);

    localparam logic [11:0] STORE_DEPTH = 12'd2184;
    localparam logic [11:0] COUNT_LIMIT = 12'hFFF;

    // INPUT REGISTER
    logic        held_valid;
    logic        held_last;
    logic        held_second;
    logic [6:0]  held_ue;
    logic [3:0]  held_spacing;
    logic [31:0] held_estimate;

    always_ff @(posedge clk) begin
        if (ls_valid && ls_ready) begin
            held_last     <= ls_data[44];
            held_spacing  <= ls_data[43:40];
            held_second   <= ls_data[39];
            held_ue       <= ls_data[38:32];
            held_estimate <= ls_data[31:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            held_valid <= 1'b0;
        else if (ls_ready)
            held_valid <= ls_valid;
    end

    // COUNTS
    logic [11:0] first_count;
    logic [11:0] second_count;
    logic [11:0] count1;                     // 0 until a first symbol has ended
    logic [11:0] first_next;
    logic [11:0] second_next;
    logic        second_in_range;            // second_count < count1 and inside the store
    logic        overflow;

    assign first_next  = (first_count == COUNT_LIMIT) ? COUNT_LIMIT : first_count + 12'd1;
    assign second_next = (second_count == COUNT_LIMIT) ? COUNT_LIMIT : second_count + 12'd1;

    // RUN DETECTION
    // Run starts leave this register at least three cycles apart, so that each run's table read
    // comes after the write-back of the run before it.
    logic       run_open;
    logic [6:0] run_ue;
    logic [1:0] run_gap;
    logic       correlate;
    logic       run_start;
    logic       blocked;

    assign correlate = held_second && second_in_range;
    assign run_start = correlate && (!run_open || held_ue != run_ue);
    assign blocked   = held_second && (slot_end_pending || (run_start && run_gap != 2'd0));

    assign beat_valid = held_valid && !blocked;
    assign ls_ready   = !held_valid || beat_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            run_open    <= 1'b0;
            run_ue      <= 7'd0;
            run_gap <= 2'd0;
        end else begin
            if (beat_valid && run_start)
                run_gap <= 2'd2;
            else if (run_gap != 2'd0)
                run_gap <= run_gap - 2'd1;
            if (beat_valid && held_second) begin
                if (held_last)
                    run_open <= 1'b0;
                else if (correlate)
                    run_open <= 1'b1;
                if (correlate)
                    run_ue <= held_ue;
            end
        end
    end

    // SYMBOL BOOKKEEPING
    logic first_kept;
    logic slot_end;

    assign first_kept    = beat_valid && !held_second && first_count < STORE_DEPTH;
    assign overflow_drop = beat_valid && !held_second && first_count >= STORE_DEPTH;
    assign slot_end      = beat_valid && held_second && held_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            first_count      <= 12'd0;
            second_count     <= 12'd0;
            count1           <= 12'd0;
            second_in_range  <= 1'b0;
            overflow         <= 1'b0;
            slot_end_pending <= 1'b0;
            reject_mismatch  <= 1'b0;
            reject_overflow  <= 1'b0;
            reject_spacing   <= 1'b0;
            spacing          <= 4'd0;
        end else begin
            if (beat_valid && !held_second) begin
                first_count <= held_last ? 12'd0 : first_next;
                if (held_last) begin
                    count1          <= first_next;
                    second_in_range <= second_count < first_next && second_count < STORE_DEPTH;
                end
            end
            if (beat_valid && held_second) begin
                second_count    <= held_last ? 12'd0 : second_next;
                second_in_range <= !held_last && second_next < count1 && second_next < STORE_DEPTH;
            end
            if (overflow_drop)
                overflow <= 1'b1;

            // The decision is taken here and the first symbol forgotten, so that the next
            // slot's first symbol can enter while the pass runs.
            if (slot_end) begin
                slot_end_pending <= 1'b1;
                reject_mismatch  <= second_next != count1;
                reject_overflow  <= overflow;
                reject_spacing   <= held_spacing == 4'd0;
                spacing          <= held_spacing;
                count1           <= 12'd0;
                overflow         <= 1'b0;
            end else if (pass_done) begin
                slot_end_pending <= 1'b0;
            end
        end
    end

    // STORE WORD ASSEMBLY
    // The macros have no write mask, so lanes 0 to 2 wait here and the word is written with
    // lane 3 or with the last estimate of the symbol.
    logic [31:0] lane_hold [3];

    always_ff @(posedge clk) begin
        for (int j = 0; j < 3; j++) begin
            if (first_kept && first_count[1:0] == 2'(j))
                lane_hold[j] <= held_estimate;
        end
    end

    always_comb begin
        for (int j = 0; j < 3; j++)
            store_write_data[32*j +: 32] = (first_count[1:0] == 2'(j)) ? held_estimate : lane_hold[j];
        store_write_data[127:96] = held_estimate;
    end

    assign store_enable = held_second ? beat_valid && correlate
                                      : first_kept && (first_count[1:0] == 2'd3 || held_last);
    assign store_write  = !held_second;
    assign store_count  = held_second ? second_count : first_count;

    // TO THE CORRELATOR
    assign beat_last      = held_second && held_last;
    assign beat_correlate = correlate;
    assign beat_run_start = run_start;
    assign beat_ue        = held_ue;
    assign beat_estimate  = held_estimate;

    assign second_waiting = held_valid && held_second;
    assign busy           = ls_valid || held_valid;

endmodule
