// Output queue, issue credit and the output register at the pins.
module foc_output_fifo #(
    parameter int ITERATIONS = 2
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        test_enable,

    // credit towards the reader
    input  logic        word_issued,     // a word read has just been presented to a macro
    output logic        issue_credit,

    // last pipeline stage
    input  logic        advance,
    input  logic        in_valid,
    input  logic        in_last,
    input  logic        in_parity,
    input  logic [31:0] in_data,
    input  logic [15:0] parity_user,

    // output port
    output logic [31:0] out_tdata,
    output logic [7:0]  out_tuser,
    output logic        out_tlast,
    output logic        out_tvalid,
    input  logic        out_tready
);

    // DEPTH
    // Lane 0 of a word reaches the lane select four cycles after its read address, the last
    // iteration's register 3 + 4 x ITERATIONS cycles later and the queue one cycle after that. In
    // steady flow the credit check therefore sees LIFETIME subcarriers in flight, which must not
    // exceed DEPTH - 4, or the reader would be held back with out_tready high. A frozen pipeline
    // holds fewer, so the reader can always restart from an empty queue.
    localparam int LIFETIME      = 4 + 3 + 4 * ITERATIONS + 1;
    localparam int DEPTH         = LIFETIME + 4;
    localparam int INDEX_WIDTH   = DEPTH > 16 ? 5 : 4;
    localparam int LEVEL_WIDTH   = INDEX_WIDTH + 1;
    localparam int FLIGHT_WIDTH  = LEVEL_WIDTH + 1;

    localparam logic [INDEX_WIDTH-1:0]  LAST_INDEX  = INDEX_WIDTH'(DEPTH - 1);
    localparam logic [LEVEL_WIDTH-1:0]  DEPTH_LEVEL = LEVEL_WIDTH'(DEPTH);
    localparam logic [FLIGHT_WIDTH-1:0] CREDIT_LIMIT = FLIGHT_WIDTH'(DEPTH - 4);

    // POINTERS
    logic [INDEX_WIDTH-1:0]  write_index;
    logic                    write_lap;
    logic [INDEX_WIDTH-1:0]  read_index;
    logic                    read_lap;
    logic [LEVEL_WIDTH-1:0]  level;
    logic                    empty;
    logic                    push;

    assign push  = advance && in_valid;
    assign level = (write_lap == read_lap)
                 ? LEVEL_WIDTH'(write_index) - LEVEL_WIDTH'(read_index)
                 : DEPTH_LEVEL + LEVEL_WIDTH'(write_index) - LEVEL_WIDTH'(read_index);
    assign empty = level == '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_index <= '0;
            write_lap   <= 1'b0;
        end else if (push) begin
            if (write_index == LAST_INDEX) begin
                write_index <= '0;
                write_lap   <= !write_lap;
            end else begin
                write_index <= write_index + 1'b1;
            end
        end
    end

    // CREDIT
    // The count holds the subcarriers in flight plus the queue level, but it learns of a pop only in
    // the cycle after, because the pop depends on out_tready, which reaches no flop outside the output
    // register. The credit takes that late pop into account, so it stays exact.
    localparam logic [FLIGHT_WIDTH-1:0] LATE_LIMIT = FLIGHT_WIDTH'(DEPTH - 3);

    logic [FLIGHT_WIDTH-1:0] reserved;
    logic                    pop_toggle;
    logic                    pop_seen;
    logic                    popped;

    assign popped = pop_toggle != pop_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            reserved <= '0;
            pop_seen <= 1'b0;
        end else begin
            reserved <= reserved + (word_issued ? FLIGHT_WIDTH'(4) : '0) - (popped ? FLIGHT_WIDTH'(1) : '0);
            pop_seen <= pop_toggle;
        end
    end

    assign issue_credit = reserved <= CREDIT_LIMIT || (reserved == LATE_LIMIT && popped);

    // ENTRIES
    logic [33:0] entry [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_clk;
        logic [33:0] value;

        foc_clock_gate u_gate (
            .clk         (clk),
            .enable      ((push && write_index == INDEX_WIDTH'(i)) || rst),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= {in_parity, in_last, in_data};
        end

        assign entry[i] = value;
    end

    // OUTPUT REGISTER
    // out_tready reaches nothing but the clock gate of the output register, which also holds the
    // read pointer. With the queue empty, the subcarrier being written goes straight to the output
    // register.
    logic        output_idle;
    logic        output_clk;
    logic        load;
    logic [33:0] head;

    assign output_idle = !out_tvalid || rst;
    assign load        = !empty || push;
    assign head        = empty ? {in_parity, in_last, in_data} : entry[read_index];

    foc_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (out_tready || output_idle),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (rst) begin
            out_tvalid <= 1'b0;
            read_index <= '0;
            read_lap   <= 1'b0;
            pop_toggle <= 1'b0;
        end else begin
            out_tvalid <= load;
            if (load) begin
                pop_toggle <= !pop_toggle;
                if (read_index == LAST_INDEX) begin
                    read_index <= '0;
                    read_lap   <= !read_lap;
                end else begin
                    read_index <= read_index + 1'b1;
                end
            end
        end
    end

    always_ff @(posedge output_clk) begin
        out_tdata <= head[31:0];
        out_tlast <= head[32];
        out_tuser <= head[33] ? parity_user[15:8] : parity_user[7:0];
    end

endmodule
