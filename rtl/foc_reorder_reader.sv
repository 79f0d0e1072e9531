// Reads a full reorder bank in frequency order and hands out one subcarrier per cycle with its coefficients.
module foc_reorder_reader (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_enable,

    // hand-over from the writer
    input  logic         swap,
    input  logic         swap_bank,
    input  logic         swap_half,
    input  logic [7:0]   swap_user,
    output logic         read_idle,

    // bank read ports
    output logic [1:0]   bank_read_enable,
    output logic [9:0]   bank_read_address,
    input  logic [127:0] bank0_read_data,
    input  logic [127:0] bank1_read_data,

    // coefficient table
    input  logic [1:0]   half_ready,
    output logic [1:0]   sel_half_busy,
    output logic         coef_rd_half,
    output logic [3:0]   coef_rd_index,
    input  logic [143:0] coef_rd_entry,
    input  logic [4:0]   coef_rd_count,

    // output FIFO credit
    input  logic         issue_credit,
    output logic         word_issued,

    // pipeline
    input  logic         cancel_busy,
    output logic         advance,
    output logic         pipe_clk,
    output logic         lane_valid,
    output logic         lane_last,
    output logic         lane_parity,
    output logic [31:0]  lane_data,
    output logic [23:0]  lane_d,
    output logic [23:0]  lane_bp,
    output logic [23:0]  lane_bm,
    output logic [15:0]  parity_user     // out_tuser of each parity, [15:8] for parity 1
);

    localparam logic [9:0] LAST_WORD = 10'd818;

    // BANK OWNERSHIP
    logic       has_bank;
    logic       read_bank;
    logic       read_half;
    logic [7:0] read_user;
    logic       half_selected;
    logic       started;
    logic       ls_idle;                 // no subcarrier of a started bank is still to enter
    logic       select_half;
    logic       prime;
    logic       issue;
    logic [9:0] read_word;
    logic [1:0] issue_wait;
    logic       issue_last;

    assign read_idle   = !has_bank;
    assign select_half = has_bank && !started && !half_selected && ls_idle;
    assign prime       = has_bank && half_selected && half_ready[coef_rd_half];
    assign issue       = has_bank && (started || prime) && issue_wait == 2'd0 && issue_credit;
    assign issue_last  = read_word == LAST_WORD;

    always_ff @(posedge clk) begin
        if (rst) begin
            has_bank      <= 1'b0;
            read_bank     <= 1'b0;
            read_half     <= 1'b0;
            half_selected <= 1'b0;
            started       <= 1'b0;
            read_word     <= 10'd0;
            issue_wait    <= 2'd0;
        end else begin
            if (swap) begin
                has_bank  <= 1'b1;
                read_bank <= swap_bank;
                read_half <= swap_half;
                read_word <= 10'd0;
            end else if (issue && issue_last) begin
                has_bank <= 1'b0;
            end

            if (select_half)
                half_selected <= 1'b1;
            else if (prime)
                half_selected <= 1'b0;

            if (prime)
                started <= 1'b1;
            else if (issue && issue_last)
                started <= 1'b0;

            if (issue) begin
                read_word  <= read_word + 10'd1;
                issue_wait <= 2'd3;
            end else if (issue_wait != 2'd0) begin
                issue_wait <= issue_wait - 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (swap)
            read_user <= swap_user;
    end

    // READ ISSUE
    // A read takes the macro cycle and the bank's select register before the word register.
    logic [1:0] fetch_valid;
    logic [1:0] fetch_bank;
    logic [1:0] fetch_last;
    logic       address_bank;
    logic       address_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            bank_read_enable <= 2'b00;
            word_issued      <= 1'b0;
            fetch_valid      <= 2'b00;
            address_bank     <= 1'b0;
            address_last     <= 1'b0;
            fetch_bank       <= 2'b00;
            fetch_last       <= 2'b00;
        end else begin
            bank_read_enable[0] <= issue && !read_bank;
            bank_read_enable[1] <= issue && read_bank;
            word_issued         <= issue;
            address_bank        <= read_bank;
            address_last        <= issue_last;
            fetch_valid         <= {fetch_valid[0], word_issued};
            fetch_bank          <= {fetch_bank[0], address_bank};
            fetch_last          <= {fetch_last[0], address_last};
        end
    end

    always_ff @(posedge clk) begin
        if (issue)
            bank_read_address <= read_word;
    end

    // WORD REGISTER
    logic         word_load;
    logic         word_clk;
    logic [127:0] word_data;
    logic         word_valid;
    logic [1:0]   word_lane;
    logic         word_last;
    logic         entering;
    logic         entering_last;

    assign word_load     = fetch_valid[1];
    assign entering      = word_valid;
    assign entering_last = word_valid && word_last && word_lane == 2'd3;

    foc_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load || rst),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_data <= fetch_bank[1] ? bank1_read_data : bank0_read_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
            word_lane  <= 2'd0;
            word_last  <= 1'b0;
        end else if (word_load) begin
            word_valid <= 1'b1;
            word_lane  <= 2'd0;
            word_last  <= fetch_last[1];
        end else if (word_valid) begin
            word_lane <= word_lane + 2'd1;
            if (word_lane == 2'd3)
                word_valid <= 1'b0;
        end
    end

    // ADVANCE
    // Without a new subcarrier the stages move only to drain the tail of a symbol whose last
    // subcarrier has entered. Once the next symbol has begun, they wait for its next subcarrier.
    logic draining;

    assign advance = entering || (draining && (lane_valid || cancel_busy));

    always_ff @(posedge clk) begin
        if (rst)
            draining <= 1'b0;
        else if (entering)
            draining <= entering_last;
    end

    foc_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance || rst),
        .test_enable (test_enable),
        .gated_clk   (pipe_clk)
    );

    // SYMBOL PARITY
    logic ls_parity;

    always_ff @(posedge clk) begin
        if (rst) begin
            ls_idle     <= 1'b1;
            ls_parity   <= 1'b0;
            parity_user <= 16'd0;
        end else if (prime) begin
            ls_idle   <= 1'b0;
            ls_parity <= !ls_parity;
            if (ls_parity)
                parity_user[7:0] <= read_user;
            else
                parity_user[15:8] <= read_user;
        end else if (entering_last) begin
            ls_idle <= 1'b1;
        end
    end

    // COEFFICIENT TRACKING
    // The flags describe the next subcarrier to enter, at index upcoming - 1. The table port shows
    // the next allocation not yet entered, and the current one is copied out of the table, so the
    // lane select needs nothing but flops.
    logic [4:0]   next_index;
    logic [11:0]  upcoming;
    logic         in_allocation;
    logic         at_first;
    logic         at_last;
    logic         evaluate;
    logic         enter_next;
    logic         copy_clk;
    logic [131:0] current;

    assign coef_rd_index = next_index[3:0];
    assign evaluate      = prime || entering;
    assign enter_next    = next_index < coef_rd_count && coef_rd_entry[143:132] == upcoming;

    always_ff @(posedge clk) begin
        if (rst) begin
            coef_rd_half  <= 1'b0;
            next_index    <= 5'd0;
            upcoming      <= 12'd0;
            in_allocation <= 1'b0;
            at_first      <= 1'b0;
            at_last       <= 1'b0;
        end else if (select_half) begin
            coef_rd_half  <= read_half;
            next_index    <= 5'd0;
            upcoming      <= 12'd0;
            in_allocation <= 1'b0;
            at_first      <= 1'b0;
            at_last       <= 1'b0;
        end else if (evaluate) begin
            upcoming <= upcoming + 12'd1;
            if (enter_next) begin
                next_index    <= next_index + 5'd1;
                in_allocation <= 1'b1;
                at_first      <= 1'b1;
                at_last       <= 1'b0;
            end else begin
                at_first <= 1'b0;
                if (at_last) begin
                    in_allocation <= 1'b0;
                    at_last       <= 1'b0;
                end else begin
                    at_last <= in_allocation && current[131:120] == upcoming;
                end
            end
        end
    end

    foc_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      ((evaluate && enter_next) || rst),
        .test_enable (test_enable),
        .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        current <= coef_rd_entry[131:0];
    end

    // A half is busy from the cycle after the reader has seen it ready and started its bank until
    // the bank's last subcarrier has entered the lane select. A bank still waiting for half_ready
    // does not hold its half, so that the generator can finish it after a late descriptor.
    assign sel_half_busy[0] = !ls_idle && !coef_rd_half;
    assign sel_half_busy[1] = !ls_idle && coef_rd_half;

    // LANE SELECT
    logic [31:0] selected_lane;

    always_comb begin
        selected_lane = 32'd0;
        for (int j = 0; j < 4; j++) begin
            if (entering && word_lane == 2'(j))
                selected_lane = selected_lane | word_data[32*j +: 32];
        end
    end

    always_ff @(posedge pipe_clk) begin
        if (rst) begin
            lane_valid  <= 1'b0;
            lane_last   <= 1'b0;
            lane_parity <= 1'b0;
        end else begin
            lane_valid  <= entering;
            lane_last   <= entering_last;
            lane_parity <= ls_parity;
        end
    end

    // COEFFICIENT SELECT
    always_ff @(posedge pipe_clk) begin
        lane_data <= selected_lane;
        if (in_allocation) begin
            lane_d  <= current[119:96];
            lane_bp <= at_first ? current[71:48] : current[95:72];
            lane_bm <= at_last ? current[23:0] : current[47:24];
        end else begin
            lane_d  <= {12'd1024, 12'd0};
            lane_bp <= 24'd0;
            lane_bm <= 24'd0;
        end
    end

endmodule
