// Frequency-offset compensator with inter-user ICI cancellation.
module foc #(
    parameter int ITERATIONS = 1
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic [31:0] bin_tdata,
    input  logic [7:0]  bin_tuser,
    input  logic        bin_tlast,
    input  logic        bin_tvalid,
    output logic        bin_tready,

    input  logic [31:0] ls_tdata,
    input  logic [11:0] ls_tuser,
    input  logic        ls_tlast,
    input  logic        ls_tvalid,
    output logic        ls_tready,

    input  logic [63:0] desc_tdata,
    input  logic        desc_tlast,
    input  logic        desc_tvalid,
    output logic        desc_tready,

    output logic [31:0] out_tdata,
    output logic [7:0]  out_tuser,
    output logic        out_tlast,
    output logic        out_tvalid,
    input  logic        out_tready,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,         // stitched on the placed database
    output logic [7:0]  scan_out
);

    // RESETS
    logic core_rst;
    logic ring_rst;
    logic core_in_reset_ring;
    logic ring_in_reset_core;

    foc_reset_ctrl u_reset (
        .core_clk           (core_clk),
        .ring_clk           (ring_clk),
        .core_rst_n         (core_rst_n),
        .ring_rst_n         (ring_rst_n),
        .test_mode          (test_mode),
        .core_rst           (core_rst),
        .ring_rst           (ring_rst),
        .core_in_reset_ring (core_in_reset_ring),
        .ring_in_reset_core (ring_in_reset_core)
    );

    // INPUT SKIDS
    // Only the descriptor fields up to the valid bit are registered; the reserved bits are ignored.
    logic        bin_valid;
    logic [40:0] bin_beat;
    logic        bin_ready;
    logic        ls_valid;
    logic [44:0] ls_beat;
    logic        ls_ready;
    logic        ls_skid_rst;
    logic        desc_valid;
    logic [26:0] desc_beat;
    logic        desc_ready;

    foc_skid #(
        .WIDTH (41)
    ) u_bin_skid (
        .clk       (core_clk),
        .rst       (core_rst),
        .in_valid  (bin_tvalid),
        .in_data   ({bin_tlast, bin_tuser, bin_tdata}),
        .in_ready  (bin_tready),
        .out_valid (bin_valid),
        .out_data  (bin_beat),
        .out_ready (bin_ready)
    );

    foc_skid #(
        .WIDTH (45)
    ) u_ls_skid (
        .clk       (core_clk),
        .rst       (ls_skid_rst),
        .in_valid  (ls_tvalid),
        .in_data   ({ls_tlast, ls_tuser, ls_tdata}),
        .in_ready  (ls_tready),
        .out_valid (ls_valid),
        .out_data  (ls_beat),
        .out_ready (ls_ready)
    );

    foc_skid #(
        .WIDTH (27)
    ) u_desc_skid (
        .clk       (core_clk),
        .rst       (core_rst),
        .in_valid  (desc_tvalid),
        .in_data   ({desc_tlast, desc_tdata[25:0]}),
        .in_ready  (desc_tready),
        .out_valid (desc_valid),
        .out_data  (desc_beat),
        .out_ready (desc_ready)
    );

    // REORDER WRITER
    logic [1:0]   bank_write_enable;
    logic [9:0]   bank_write_address;
    logic [127:0] bank_write_data;
    logic         sym_start;
    logic [7:0]   sym_user;
    logic         sym_half_valid;
    logic         sym_half;
    logic         read_idle;
    logic         swap;
    logic         swap_bank;
    logic         swap_half;
    logic [7:0]   swap_user;

    foc_reorder_writer u_writer (
        .clk                (core_clk),
        .rst                (core_rst),
        .test_enable        (scan_en),
        .bin_valid          (bin_valid),
        .bin_data           (bin_beat[31:0]),
        .bin_user           (bin_beat[39:32]),
        .bin_last           (bin_beat[40]),
        .bin_ready          (bin_ready),
        .bank_write_enable  (bank_write_enable),
        .bank_write_address (bank_write_address),
        .bank_write_data    (bank_write_data),
        .sym_start          (sym_start),
        .sym_user           (sym_user),
        .sym_half_valid     (sym_half_valid),
        .sym_half           (sym_half),
        .read_idle          (read_idle),
        .swap               (swap),
        .swap_bank          (swap_bank),
        .swap_half          (swap_half),
        .swap_user          (swap_user)
    );

    // REORDER BANKS
    logic [1:0]   bank_read_enable;
    logic [9:0]   bank_read_address;
    logic [127:0] bank0_read_data;
    logic [127:0] bank1_read_data;

    foc_reorder_bank u_bank0 (
        .clk           (core_clk),
        .rst           (core_rst),
        .test_enable   (scan_en),
        .write_enable  (bank_write_enable[0]),
        .write_address (bank_write_address),
        .write_data    (bank_write_data),
        .read_enable   (bank_read_enable[0]),
        .read_address  (bank_read_address),
        .read_data     (bank0_read_data)
    );

    foc_reorder_bank u_bank1 (
        .clk           (core_clk),
        .rst           (core_rst),
        .test_enable   (scan_en),
        .write_enable  (bank_write_enable[1]),
        .write_address (bank_write_address),
        .write_data    (bank_write_data),
        .read_enable   (bank_read_enable[1]),
        .read_address  (bank_read_address),
        .read_data     (bank1_read_data)
    );

    // REORDER READER
    logic [1:0]   half_ready;
    logic [1:0]   sel_half_busy;
    logic         coef_rd_half;
    logic [3:0]   coef_rd_index;
    logic [143:0] coef_rd_entry;
    logic [4:0]   coef_rd_count;
    logic         issue_credit;
    logic         word_issued;
    logic         cancel_busy;
    logic         advance;
    logic         pipe_clk;
    logic         lane_valid;
    logic         lane_last;
    logic         lane_parity;
    logic [31:0]  lane_data;
    logic [23:0]  lane_d;
    logic [23:0]  lane_bp;
    logic [23:0]  lane_bm;
    logic [15:0]  parity_user;

    foc_reorder_reader u_reader (
        .clk               (core_clk),
        .rst               (core_rst),
        .test_enable       (scan_en),
        .swap              (swap),
        .swap_bank         (swap_bank),
        .swap_half         (swap_half),
        .swap_user         (swap_user),
        .read_idle         (read_idle),
        .bank_read_enable  (bank_read_enable),
        .bank_read_address (bank_read_address),
        .bank0_read_data   (bank0_read_data),
        .bank1_read_data   (bank1_read_data),
        .half_ready        (half_ready),
        .sel_half_busy     (sel_half_busy),
        .coef_rd_half      (coef_rd_half),
        .coef_rd_index     (coef_rd_index),
        .coef_rd_entry     (coef_rd_entry),
        .coef_rd_count     (coef_rd_count),
        .issue_credit      (issue_credit),
        .word_issued       (word_issued),
        .cancel_busy       (cancel_busy),
        .advance           (advance),
        .pipe_clk          (pipe_clk),
        .lane_valid        (lane_valid),
        .lane_last         (lane_last),
        .lane_parity       (lane_parity),
        .lane_data         (lane_data),
        .lane_d            (lane_d),
        .lane_bp           (lane_bp),
        .lane_bm           (lane_bm),
        .parity_user       (parity_user)
    );

    // CANCELLATION
    logic        cancel_valid;
    logic        cancel_last;
    logic        cancel_parity;
    logic [31:0] cancel_data;

    foc_cancel #(
        .ITERATIONS (ITERATIONS)
    ) u_cancel (
        .clk        (pipe_clk),
        .rst        (core_rst),
        .in_valid   (lane_valid),
        .in_last    (lane_last),
        .in_parity  (lane_parity),
        .in_data    (lane_data),
        .in_d       (lane_d),
        .in_bp      (lane_bp),
        .in_bm      (lane_bm),
        .out_valid  (cancel_valid),
        .out_last   (cancel_last),
        .out_parity (cancel_parity),
        .out_data   (cancel_data),
        .busy       (cancel_busy)
    );

    // OUTPUT FIFO
    foc_output_fifo #(
        .ITERATIONS (ITERATIONS)
    ) u_fifo (
        .clk          (core_clk),
        .rst          (core_rst),
        .test_enable  (scan_en),
        .word_issued  (word_issued),
        .issue_credit (issue_credit),
        .advance      (advance),
        .in_valid     (cancel_valid),
        .in_last      (cancel_last),
        .in_parity    (cancel_parity),
        .in_data      (cancel_data),
        .parity_user  (parity_user),
        .out_tdata    (out_tdata),
        .out_tuser    (out_tuser),
        .out_tlast    (out_tlast),
        .out_tvalid   (out_tvalid),
        .out_tready   (out_tready)
    );

    // DESCRIPTOR INTAKE
    logic       next_valid;
    logic       map_advance;
    logic [3:0] map_index;
    logic [4:0] map_count;
    logic [6:0] map_ue;
    logic [8:0] map_first;
    logic [8:0] map_end;
    logic       map_adjacent;
    logic       err_desc;
    logic       err_desc_overflow;

    foc_desc_intake u_desc (
        .clk               (core_clk),
        .rst               (core_rst),
        .desc_valid        (desc_valid),
        .desc_data         (desc_beat[25:0]),
        .desc_last         (desc_beat[26]),
        .desc_ready        (desc_ready),
        .next_valid        (next_valid),
        .map_advance       (map_advance),
        .map_index         (map_index),
        .map_count         (map_count),
        .map_ue            (map_ue),
        .map_first         (map_first),
        .map_end           (map_end),
        .map_adjacent      (map_adjacent),
        .err_desc          (err_desc),
        .err_desc_overflow (err_desc_overflow)
    );

    // COEFFICIENT GENERATOR
    logic        ofs_lock_req;
    logic        ofs_lock_grant;
    logic        ofs_rd_req;
    logic [6:0]  ofs_rd_ue;
    logic        ofs_rd_ack;
    logic [15:0] ofs_rd_data;
    logic        coef_wr_enable;
    logic        coef_wr_half;
    logic [3:0]  coef_wr_index;
    logic [2:0]  coef_wr_field;
    logic [23:0] coef_wr_data;
    logic        coef_count_wr;
    logic [4:0]  coef_count;
    logic [1:0]  ready_set;
    logic [1:0]  ready_clear;

    foc_coef_gen u_coef_gen (
        .clk            (core_clk),
        .rst            (core_rst),
        .sym_start      (sym_start),
        .sym_user       (sym_user[7:3]),
        .sym_half_valid (sym_half_valid),
        .sym_half       (sym_half),
        .sel_half_busy  (sel_half_busy),
        .next_valid     (next_valid),
        .map_advance    (map_advance),
        .map_index      (map_index),
        .map_count      (map_count),
        .map_ue         (map_ue),
        .map_first      (map_first),
        .map_end        (map_end),
        .map_adjacent   (map_adjacent),
        .ofs_lock_req   (ofs_lock_req),
        .ofs_lock_grant (ofs_lock_grant),
        .ofs_rd_req     (ofs_rd_req),
        .ofs_rd_ue      (ofs_rd_ue),
        .ofs_rd_ack     (ofs_rd_ack),
        .ofs_rd_data    (ofs_rd_data),
        .coef_wr_enable (coef_wr_enable),
        .coef_wr_half   (coef_wr_half),
        .coef_wr_index  (coef_wr_index),
        .coef_wr_field  (coef_wr_field),
        .coef_wr_data   (coef_wr_data),
        .coef_count_wr  (coef_count_wr),
        .coef_count     (coef_count),
        .ready_set      (ready_set),
        .ready_clear    (ready_clear)
    );

    // COEFFICIENT TABLE
    foc_coef_table u_coef_table (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .coef_wr_enable (coef_wr_enable),
        .coef_wr_half   (coef_wr_half),
        .coef_wr_index  (coef_wr_index),
        .coef_wr_field  (coef_wr_field),
        .coef_wr_data   (coef_wr_data),
        .coef_count_wr  (coef_count_wr),
        .coef_count     (coef_count),
        .ready_set      (ready_set),
        .ready_clear    (ready_clear),
        .half_ready     (half_ready),
        .coef_rd_half   (coef_rd_half),
        .coef_rd_index  (coef_rd_index),
        .coef_rd_entry  (coef_rd_entry),
        .coef_rd_count  (coef_rd_count)
    );

    // OFFSET ESTIMATOR
    logic [3:0]  cfg_est_shift;
    logic [7:0]  cfg_loop_gain;
    logic [15:0] cfg_min_level;
    logic        tbl_req;
    logic        tbl_we;
    logic [6:0]  tbl_ue;
    logic [15:0] tbl_wdata;
    logic        tbl_ack;
    logic [15:0] tbl_rdata;
    logic        err_ls_mismatch;
    logic        err_ls_overflow;
    logic        err_ls_spacing;
    logic        slot_rejected;
    logic        slot_update_done;
    logic        ue_weak;

    foc_estimator u_estimator (
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .scan_en          (scan_en),
        .ls_valid         (ls_valid),
        .ls_data          (ls_beat),
        .ls_ready         (ls_ready),
        .ls_skid_rst      (ls_skid_rst),
        .cfg_est_shift    (cfg_est_shift),
        .cfg_loop_gain    (cfg_loop_gain),
        .cfg_min_level    (cfg_min_level),
        .ofs_lock_req     (ofs_lock_req),
        .ofs_lock_grant   (ofs_lock_grant),
        .ofs_rd_req       (ofs_rd_req),
        .ofs_rd_ue        (ofs_rd_ue),
        .ofs_rd_ack       (ofs_rd_ack),
        .ofs_rd_data      (ofs_rd_data),
        .tbl_req          (tbl_req),
        .tbl_we           (tbl_we),
        .tbl_ue           (tbl_ue),
        .tbl_wdata        (tbl_wdata),
        .tbl_ack          (tbl_ack),
        .tbl_rdata        (tbl_rdata),
        .err_ls_mismatch  (err_ls_mismatch),
        .err_ls_overflow  (err_ls_overflow),
        .err_ls_spacing   (err_ls_spacing),
        .slot_rejected    (slot_rejected),
        .slot_update_done (slot_update_done),
        .ue_weak          (ue_weak)
    );

    // RING NODE
    logic        xfer_req;
    logic        xfer_we;
    logic [7:0]  xfer_addr;
    logic [15:0] xfer_wdata;
    logic        xfer_ack;
    logic [15:0] xfer_rdata;

    foc_ring_node u_ring (
        .clk            (ring_clk),
        .rst            (ring_rst),
        .core_in_reset  (core_in_reset_ring),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .xfer_req       (xfer_req),
        .xfer_we        (xfer_we),
        .xfer_addr      (xfer_addr),
        .xfer_wdata     (xfer_wdata),
        .xfer_ack       (xfer_ack),
        .xfer_rdata     (xfer_rdata)
    );

    // CORE PORT AND REGISTERS
    logic        reg_req;
    logic        reg_we;
    logic [7:0]  reg_addr;
    logic [15:0] reg_wdata;
    logic        reg_ack;
    logic [15:0] reg_rdata;

    foc_ring_core_port u_core_port (
        .clk           (core_clk),
        .rst           (core_rst),
        .ring_in_reset (ring_in_reset_core),
        .xfer_req      (xfer_req),
        .xfer_we       (xfer_we),
        .xfer_addr     (xfer_addr),
        .xfer_wdata    (xfer_wdata),
        .xfer_ack      (xfer_ack),
        .xfer_rdata    (xfer_rdata),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata)
    );

    foc_regfile u_regs (
        .clk               (core_clk),
        .rst               (core_rst),
        .reg_req           (reg_req),
        .reg_we            (reg_we),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .tbl_req           (tbl_req),
        .tbl_we            (tbl_we),
        .tbl_ue            (tbl_ue),
        .tbl_wdata         (tbl_wdata),
        .tbl_ack           (tbl_ack),
        .tbl_rdata         (tbl_rdata),
        .cfg_est_shift     (cfg_est_shift),
        .cfg_loop_gain     (cfg_loop_gain),
        .cfg_min_level     (cfg_min_level),
        .err_ls_mismatch   (err_ls_mismatch),
        .err_ls_overflow   (err_ls_overflow),
        .err_ls_spacing    (err_ls_spacing),
        .slot_rejected     (slot_rejected),
        .slot_update_done  (slot_update_done),
        .ue_weak           (ue_weak),
        .err_desc          (err_desc),
        .err_desc_overflow (err_desc_overflow)
    );

    // SCAN
    // The chains are stitched on the placed database, which rewires these outputs.
    assign scan_out = 8'd0;

endmodule
