// Run register: per-UE accumulation of correlator terms against the offset table.
module foc_accumulator (
    input  logic               clk,
    input  logic               rst,

    input  logic               read_request,
    input  logic [6:0]         read_ue,

    input  logic               term_valid,
    input  logic               term_last,
    input  logic               term_correlate,
    input  logic               term_run_start,
    input  logic [6:0]         term_ue,
    input  logic signed [25:0] term_re,
    input  logic signed [25:0] term_im,

    input  logic [63:0]        table_data,       // entry read two cycles earlier

    output logic               table_request,
    output logic               table_write,
    output logic [6:0]         table_ue,
    output logic [63:0]        table_write_data,

    input  logic               pass_start,
    input  logic               touched_clear,
    output logic               pass_ready,
    output logic [127:0]       touched,
    output logic               run_valid,
    output logic               busy
);

    // RUN REGISTER
    logic signed [23:0] run_re;
    logic signed [23:0] run_im;
    logic [15:0]        run_tracked;
    logic [6:0]         run_ue;
    logic               writeback_pending;
    logic               slot_end_seen;
    logic               start;
    logic               extend;

    assign start  = term_valid && term_correlate && term_run_start;
    assign extend = term_valid && term_correlate && !term_run_start;

    function automatic logic signed [23:0] add_sat24(input logic signed [23:0] base,
                                                     input logic signed [25:0] term);
        logic signed [26:0] sum;
        sum = 27'(base) + 27'(term);
        if (sum > 27'sd8388607)
            add_sat24 = 24'sd8388607;
        else if (sum < -27'sd8388608)
            add_sat24 = -24'sd8388608;
        else
            add_sat24 = sum[23:0];
    endfunction

    logic signed [23:0] base_re;
    logic signed [23:0] base_im;

    assign base_re = start ? table_data[63:40] : run_re;
    assign base_im = start ? table_data[39:16] : run_im;

    always_ff @(posedge clk) begin
        if (start || extend) begin
            run_re <= add_sat24(base_re, term_re);
            run_im <= add_sat24(base_im, term_im);
        end
        if (start) begin
            run_tracked <= table_data[15:0];
            run_ue      <= term_ue;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            run_valid         <= 1'b0;
            writeback_pending <= 1'b0;
            slot_end_seen     <= 1'b0;
        end else begin
            if (start)
                run_valid <= 1'b1;
            else if (writeback_pending)
                run_valid <= 1'b0;
            writeback_pending <= term_valid && term_last && (run_valid || start);
            if (term_valid && term_last)
                slot_end_seen <= 1'b1;
            else if (pass_start)
                slot_end_seen <= 1'b0;
        end
    end

    assign pass_ready = slot_end_seen && !writeback_pending;

    // TABLE REQUEST
    // The intake spaces run starts so that a read and a write-back never fall in one cycle.
    assign table_request    = read_request || writeback_pending || (start && run_valid);
    assign table_write      = !read_request;
    assign table_ue         = read_request ? read_ue : run_ue;
    assign table_write_data = {run_re, run_im, run_tracked};

    // TOUCHED FLAGS
    always_ff @(posedge clk) begin
        if (rst || touched_clear)
            touched <= 128'd0;
        else if (term_valid && term_correlate)
            touched[term_ue] <= 1'b1;
    end

    assign busy = writeback_pending || slot_end_seen;

endmodule
