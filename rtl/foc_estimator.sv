// Offset estimator: DMRS correlation, per-UE accumulation and the slot-end loop filter.
module foc_estimator (
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic        scan_en,

    input  logic        ls_valid,            // from u_ls_skid
    input  logic [44:0] ls_data,
    output logic        ls_ready,
    output logic        ls_skid_rst,         // holds u_ls_skid, and so ls_tready, low

    input  logic [3:0]  cfg_est_shift,
    input  logic [7:0]  cfg_loop_gain,
    input  logic [15:0] cfg_min_level,

    input  logic        ofs_lock_req,
    output logic        ofs_lock_grant,
    input  logic        ofs_rd_req,
    input  logic [6:0]  ofs_rd_ue,
    output logic        ofs_rd_ack,
    output logic [15:0] ofs_rd_data,

    input  logic        tbl_req,
    input  logic        tbl_we,
    input  logic [6:0]  tbl_ue,
    input  logic [15:0] tbl_wdata,
    output logic        tbl_ack,
    output logic [15:0] tbl_rdata,

    output logic        err_ls_mismatch,
    output logic        err_ls_overflow,
    output logic        err_ls_spacing,
    output logic        slot_rejected,
    output logic        slot_update_done,
    output logic        ue_weak
);

    // CLOCK GATE
    logic clk;
    logic unit_enable;

    foc_clock_gate u_clock_gate (
        .clk         (core_clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (clk)
    );

    // INTAKE
    logic         store_enable;
    logic         store_write;
    logic [11:0]  store_count;
    logic [127:0] store_write_data;
    logic [31:0]  store_estimate;
    logic         beat_valid;
    logic         beat_last;
    logic         beat_correlate;
    logic         beat_run_start;
    logic [6:0]   beat_ue;
    logic [31:0]  beat_estimate;
    logic         pass_finish;
    logic         slot_end_pending;
    logic         reject_mismatch;
    logic         reject_overflow;
    logic         reject_spacing;
    logic [3:0]   spacing;
    logic         overflow_drop;
    logic         second_waiting;
    logic         intake_busy;

    foc_ls_intake u_intake (
        .clk              (clk),
        .rst              (core_rst),
        .ls_valid         (ls_valid),
        .ls_data          (ls_data),
        .ls_ready         (ls_ready),
        .store_enable     (store_enable),
        .store_write      (store_write),
        .store_count      (store_count),
        .store_write_data (store_write_data),
        .beat_valid       (beat_valid),
        .beat_last        (beat_last),
        .beat_correlate   (beat_correlate),
        .beat_run_start   (beat_run_start),
        .beat_ue          (beat_ue),
        .beat_estimate    (beat_estimate),
        .pass_done        (pass_finish),
        .slot_end_pending (slot_end_pending),
        .reject_mismatch  (reject_mismatch),
        .reject_overflow  (reject_overflow),
        .reject_spacing   (reject_spacing),
        .spacing          (spacing),
        .overflow_drop    (overflow_drop),
        .second_waiting   (second_waiting),
        .busy             (intake_busy)
    );

    foc_dmrs_store u_dmrs_store (
        .clk           (clk),
        .enable        (store_enable),
        .write_enable  (store_write),
        .count         (store_count),
        .write_data    (store_write_data),
        .read_estimate (store_estimate)
    );

    // CORRELATOR
    logic               read_request;
    logic [6:0]         read_ue;
    logic               term_valid;
    logic               term_last;
    logic               term_correlate;
    logic               term_run_start;
    logic [6:0]         term_ue;
    logic signed [25:0] term_re;
    logic signed [25:0] term_im;
    logic               correlate_in_flight;
    logic               correlator_busy;

    foc_correlator u_correlator (
        .clk                 (clk),
        .rst                 (core_rst),
        .est_shift           (cfg_est_shift),
        .beat_valid          (beat_valid),
        .beat_last           (beat_last),
        .beat_correlate      (beat_correlate),
        .beat_run_start      (beat_run_start),
        .beat_ue             (beat_ue),
        .beat_estimate       (beat_estimate),
        .store_estimate      (store_estimate),
        .read_request        (read_request),
        .read_ue             (read_ue),
        .term_valid          (term_valid),
        .term_last           (term_last),
        .term_correlate      (term_correlate),
        .term_run_start      (term_run_start),
        .term_ue             (term_ue),
        .term_re             (term_re),
        .term_im             (term_im),
        .correlate_in_flight (correlate_in_flight),
        .busy                (correlator_busy)
    );

    // ACCUMULATION
    logic         accumulate_request;
    logic         accumulate_write;
    logic [6:0]   accumulate_ue;
    logic [63:0]  accumulate_data;
    logic [63:0]  table_data;
    logic         table_sum_zero;
    logic         pass_start;
    logic         pass_ready;
    logic [127:0] touched;
    logic         run_valid;
    logic         accumulator_busy;

    foc_accumulator u_accumulator (
        .clk              (clk),
        .rst              (core_rst),
        .read_request     (read_request),
        .read_ue          (read_ue),
        .term_valid       (term_valid),
        .term_last        (term_last),
        .term_correlate   (term_correlate),
        .term_run_start   (term_run_start),
        .term_ue          (term_ue),
        .term_re          (term_re),
        .term_im          (term_im),
        .table_data       (table_data),
        .table_request    (accumulate_request),
        .table_write      (accumulate_write),
        .table_ue         (accumulate_ue),
        .table_write_data (accumulate_data),
        .pass_start       (pass_start),
        .touched_clear    (pass_finish),
        .pass_ready       (pass_ready),
        .touched          (touched),
        .run_valid        (run_valid),
        .busy             (accumulator_busy)
    );

    // SLOT-END PASS
    logic        pass_request;
    logic        pass_write;
    logic [6:0]  pass_ue;
    logic [15:0] pass_tracked;
    logic        pass_active;

    foc_slot_update u_slot_update (
        .clk            (clk),
        .rst            (core_rst),
        .loop_gain      (cfg_loop_gain),
        .min_level      (cfg_min_level),
        .pass_start     (pass_start),
        .reject         (reject_mismatch || reject_overflow || reject_spacing),
        .spacing        (spacing),
        .touched        (touched),
        .table_data     (table_data),
        .table_sum_zero (table_sum_zero),
        .table_request  (pass_request),
        .table_write    (pass_write),
        .table_ue       (pass_ue),
        .table_tracked  (pass_tracked),
        .pass_active    (pass_active),
        .pass_finish    (pass_finish),
        .ue_weak        (ue_weak)
    );

    // OFFSET TABLE
    logic entry_held;
    logic clear_busy;
    logic table_busy;

    assign entry_held = run_valid || correlate_in_flight || second_waiting
                        || slot_end_pending || pass_active;

    foc_offset_table u_offset_table (
        .clk                (clk),
        .rst                (core_rst),
        .pass_request       (pass_request),
        .pass_write         (pass_write),
        .pass_ue            (pass_ue),
        .pass_tracked       (pass_tracked),
        .accumulate_request (accumulate_request),
        .accumulate_write   (accumulate_write),
        .accumulate_ue      (accumulate_ue),
        .accumulate_data    (accumulate_data),
        .entry_held         (entry_held),
        .pass_ready         (pass_ready),
        .pass_active        (pass_active),
        .pass_start         (pass_start),
        .clear_busy         (clear_busy),
        .read_data          (table_data),
        .read_sum_zero      (table_sum_zero),
        .ofs_lock_req       (ofs_lock_req),
        .ofs_lock_grant     (ofs_lock_grant),
        .ofs_rd_req         (ofs_rd_req),
        .ofs_rd_ue          (ofs_rd_ue),
        .ofs_rd_ack         (ofs_rd_ack),
        .ofs_rd_data        (ofs_rd_data),
        .tbl_req            (tbl_req),
        .tbl_we             (tbl_we),
        .tbl_ue             (tbl_ue),
        .tbl_wdata          (tbl_wdata),
        .tbl_ack            (tbl_ack),
        .tbl_rdata          (tbl_rdata),
        .busy               (table_busy)
    );

    assign ls_skid_rst = core_rst || clear_busy;

    // ERROR AND UPDATE PULSES
    always_ff @(posedge clk) begin
        if (core_rst) begin
            err_ls_mismatch  <= 1'b0;
            err_ls_overflow  <= 1'b0;
            err_ls_spacing   <= 1'b0;
            slot_rejected    <= 1'b0;
            slot_update_done <= 1'b0;
        end else begin
            err_ls_mismatch  <= pass_finish && reject_mismatch;
            err_ls_overflow  <= overflow_drop || (pass_finish && reject_overflow);
            err_ls_spacing   <= pass_finish && reject_spacing;
            slot_rejected    <= pass_finish && (reject_mismatch || reject_overflow || reject_spacing);
            slot_update_done <= pass_finish;
        end
    end

    // CLOCK ENABLE
    // The reset is part of the enable so that every flop behind the gate sees it.
    assign unit_enable = core_rst || intake_busy || correlator_busy || accumulator_busy
                         || pass_active || table_busy
                         || err_ls_mismatch || err_ls_overflow || err_ls_spacing
                         || slot_rejected || slot_update_done;

endmodule
