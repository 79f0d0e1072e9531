// Register file behind the ring, with the offset table reached through the estimator.
module foc_regfile (
    input  logic        clk,
    input  logic        rst,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic        reg_ack,
    output logic [15:0] reg_rdata,

    output logic        tbl_req,         // held until tbl_ack
    output logic        tbl_we,
    output logic [6:0]  tbl_ue,
    output logic [15:0] tbl_wdata,
    input  logic        tbl_ack,
    input  logic [15:0] tbl_rdata,

    output logic [3:0]  cfg_est_shift,
    output logic [7:0]  cfg_loop_gain,
    output logic [15:0] cfg_min_level,

    input  logic        err_ls_mismatch,
    input  logic        err_ls_overflow,
    input  logic        err_ls_spacing,
    input  logic        slot_rejected,
    input  logic        slot_update_done,
    input  logic        ue_weak,
    input  logic        err_desc,
    input  logic        err_desc_overflow
);

    localparam logic [7:0]  ADDR_ID           = 8'h00;
    localparam logic [7:0]  ADDR_EST_SHIFT    = 8'h01;
    localparam logic [7:0]  ADDR_LOOP_GAIN    = 8'h02;
    localparam logic [7:0]  ADDR_STATUS       = 8'h03;
    localparam logic [7:0]  ADDR_REJECT_COUNT = 8'h04;
    localparam logic [7:0]  ADDR_UPDATE_COUNT = 8'h05;
    localparam logic [7:0]  ADDR_MIN_LEVEL    = 8'h08;
    localparam logic [7:0]  ADDR_WEAK_COUNT   = 8'h09;
    localparam logic [15:0] BLOCK_ID          = 16'hF0C1;

    // ACCESS DECODE
    logic table_access;
    logic local_write;

    assign table_access = reg_req && reg_addr[7];
    assign local_write  = reg_req && reg_we && !reg_addr[7];

    // CONFIGURATION
    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_est_shift <= 4'd8;
            cfg_loop_gain <= 8'd64;
            cfg_min_level <= 16'd0;
        end else if (local_write) begin
            if (reg_addr == ADDR_EST_SHIFT)
                cfg_est_shift <= reg_wdata[3:0];
            if (reg_addr == ADDR_LOOP_GAIN)
                cfg_loop_gain <= reg_wdata[7:0];
            if (reg_addr == ADDR_MIN_LEVEL)
                cfg_min_level <= reg_wdata;
        end
    end

    // STATUS
    // An error in the same cycle as a clear of its bit keeps the bit set, so no event is lost.
    logic [4:0] status;
    logic [4:0] status_set;
    logic [4:0] status_clear;

    assign status_set   = {err_ls_spacing, err_desc_overflow, err_desc, err_ls_overflow, err_ls_mismatch};
    assign status_clear = (local_write && reg_addr == ADDR_STATUS) ? reg_wdata[4:0] : 5'd0;

    always_ff @(posedge clk) begin
        if (rst)
            status <= 5'd0;
        else
            status <= (status & ~status_clear) | status_set;
    end

    // COUNTERS
    logic [15:0] reject_count;
    logic [15:0] update_count;
    logic [15:0] weak_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            reject_count <= 16'd0;
            update_count <= 16'd0;
            weak_count   <= 16'd0;
        end else begin
            if (slot_rejected && reject_count != 16'hFFFF)
                reject_count <= reject_count + 16'd1;
            if (slot_update_done)
                update_count <= update_count + 16'd1;
            if (ue_weak && weak_count != 16'hFFFF)
                weak_count <= weak_count + 16'd1;
        end
    end

    // TABLE REQUEST
    always_ff @(posedge clk) begin
        if (table_access) begin
            tbl_we    <= reg_we;
            tbl_ue    <= reg_addr[6:0];
            tbl_wdata <= reg_wdata;
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            tbl_req <= 1'b0;
        else if (table_access)
            tbl_req <= 1'b1;
        else if (tbl_ack)
            tbl_req <= 1'b0;
    end

    // READ MUX
    logic [15:0] local_rdata;

    always_comb begin
        case (reg_addr)
            ADDR_ID:           local_rdata = BLOCK_ID;
            ADDR_EST_SHIFT:    local_rdata = {12'd0, cfg_est_shift};
            ADDR_LOOP_GAIN:    local_rdata = {8'd0, cfg_loop_gain};
            ADDR_STATUS:       local_rdata = {11'd0, status};
            ADDR_REJECT_COUNT: local_rdata = reject_count;
            ADDR_UPDATE_COUNT: local_rdata = update_count;
            ADDR_MIN_LEVEL:    local_rdata = cfg_min_level;
            ADDR_WEAK_COUNT:   local_rdata = weak_count;
            default:           local_rdata = 16'd0;
        endcase
    end

    // ACKNOWLEDGE
    // Local registers answer one cycle after the request, table accesses when the estimator does.
    always_ff @(posedge clk) begin
        if (rst) begin
            reg_ack   <= 1'b0;
            reg_rdata <= 16'd0;
        end else begin
            reg_ack <= (reg_req && !reg_addr[7]) || (tbl_req && tbl_ack);
            if (reg_req && !reg_addr[7])
                reg_rdata <= local_rdata;
            else if (tbl_req && tbl_ack)
                reg_rdata <= tbl_rdata;
        end
    end

endmodule
