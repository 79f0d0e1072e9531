// Offset table with its port arbiter, clear sequencer, offset latch and ring access.
module foc_offset_table (
    input  logic        clk,
    input  logic        rst,

    input  logic        pass_request,
    input  logic        pass_write,
    input  logic [6:0]  pass_ue,
    input  logic [15:0] pass_tracked,

    input  logic        accumulate_request,
    input  logic        accumulate_write,
    input  logic [6:0]  accumulate_ue,
    input  logic [63:0] accumulate_data,

    input  logic        entry_held,          // a run or a pass holds an entry in a register
    input  logic        pass_ready,
    input  logic        pass_active,
    output logic        pass_start,
    output logic        clear_busy,
    output logic [63:0] read_data,           // entry read two cycles earlier
    output logic        read_sum_zero,       // both sums of read_data are zero

    input  logic        ofs_lock_req,
    output logic        ofs_lock_grant,
    input  logic        ofs_rd_req,
    input  logic [6:0]  ofs_rd_ue,
    output logic        ofs_rd_ack,
    output logic [15:0] ofs_rd_data,

    input  logic        tbl_req,             // held with its fields until tbl_ack
    input  logic        tbl_we,
    input  logic [6:0]  tbl_ue,
    input  logic [15:0] tbl_wdata,
    output logic        tbl_ack,
    output logic [15:0] tbl_rdata,

    output logic        busy
);

    // CLEAR AFTER RESET
    logic [6:0] clear_index;

    always_ff @(posedge clk) begin
        if (rst) begin
            clear_busy  <= 1'b1;
            clear_index <= 7'd0;
        end else if (clear_busy) begin
            clear_index <= clear_index + 7'd1;
            if (clear_index == 7'd127)
                clear_busy <= 1'b0;
        end
    end

    // OFFSET LATCH
    // A pass and a latch that would begin in one cycle: the pass wins and the grant waits.
    // The grant also waits for a ring access that is between its read and its write-back, and
    // no ring access starts while the latch is requested or held, so the latch reads one
    // consistent set of offsets.
    logic ring_stage1;
    logic ring_stage2;

    assign pass_start = pass_ready && !pass_active && !ofs_lock_grant;

    always_ff @(posedge clk) begin
        if (rst)
            ofs_lock_grant <= 1'b0;
        else
            ofs_lock_grant <= ofs_lock_req && !clear_busy
                              && (ofs_lock_grant
                                  || (!pass_active && !pass_start && !ring_stage1 && !ring_stage2));
    end

    // GENERATOR READS
    // The request may be a pulse or a level held until the acknowledge, so it is taken once and
    // ignored until the acknowledge has gone.
    logic       offset_pending;
    logic [6:0] offset_ue;
    logic       offset_granted;
    logic       offset_stage;
    logic       offset_capture;

    assign offset_capture = ofs_rd_req && !offset_pending && !offset_stage && !ofs_rd_ack;

    always_ff @(posedge clk) begin
        if (offset_capture)
            offset_ue <= ofs_rd_ue;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            offset_pending <= 1'b0;
            offset_stage   <= 1'b0;
            ofs_rd_ack     <= 1'b0;
        end else begin
            if (offset_capture)
                offset_pending <= 1'b1;
            else if (offset_granted)
                offset_pending <= 1'b0;
            offset_stage <= offset_granted;
            ofs_rd_ack   <= offset_stage;
        end
    end

    // RING ACCESS
    // A ring write reads the entry and writes it back two cycles later with the new tracked
    // offset. It starts only while no entry is held and no offset latch is requested or held,
    // so nothing but generator reads outside a latch can come between, and its write goes
    // ahead of them.
    logic ring_start;
    logic ring_granted;
    logic ring_write_back;

    assign ring_start      = tbl_req && !entry_held && !ofs_lock_req && !ofs_lock_grant
                             && !ring_stage1 && !ring_stage2 && !tbl_ack;
    assign ring_write_back = ring_stage2 && tbl_we;

    always_ff @(posedge clk) begin
        if (rst) begin
            ring_stage1 <= 1'b0;
            ring_stage2 <= 1'b0;
            tbl_ack     <= 1'b0;
        end else begin
            ring_stage1 <= ring_granted;
            ring_stage2 <= ring_stage1;
            tbl_ack     <= (ring_stage1 && !tbl_we) || ring_write_back;
        end
    end

    // PORT ARBITER
    logic        port_enable;
    logic        port_write;
    logic [6:0]  port_ue;
    logic [63:0] port_data;

    always_comb begin
        port_enable    = 1'b1;
        port_write     = 1'b0;
        port_ue        = tbl_ue;
        port_data      = accumulate_data;
        offset_granted = 1'b0;
        ring_granted   = 1'b0;
        if (clear_busy) begin
            port_write = 1'b1;
            port_ue    = clear_index;
            port_data  = 64'd0;
        end else if (pass_request) begin
            port_write = pass_write;
            port_ue    = pass_ue;
            port_data  = {48'd0, pass_tracked};
        end else if (accumulate_request) begin
            port_write = accumulate_write;
            port_ue    = accumulate_ue;
        end else if (ring_write_back) begin
            port_write = 1'b1;
            port_data  = {read_data[63:16], tbl_wdata};
        end else if (offset_pending) begin
            port_ue        = offset_ue;
            offset_granted = 1'b1;
        end else if (ring_start) begin
            ring_granted = 1'b1;
        end else begin
            port_enable = 1'b0;
        end
    end

    // MACRO
    logic [63:0] macro_read_data;
    logic        read_issued;

    foc_sram_128x64 u_sram (
        .clk          (clk),
        .enable       (port_enable),
        .write_enable (port_write),
        .address      (port_ue),
        .write_data   (port_data),
        .read_data    (macro_read_data)
    );

    // The macro output is registered once and every reader takes it from here.
    always_ff @(posedge clk) begin
        if (read_issued) begin
            read_data     <= macro_read_data;
            read_sum_zero <= macro_read_data[63:16] == 48'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            read_issued <= 1'b0;
        else
            read_issued <= port_enable && !port_write;
    end

    assign ofs_rd_data = read_data[15:0];
    assign tbl_rdata   = read_data[15:0];

    // ACTIVITY
    assign busy = clear_busy || read_issued
                  || ofs_rd_req || offset_pending || offset_stage || ofs_rd_ack
                  || (ofs_lock_req != ofs_lock_grant)
                  || tbl_req || ring_stage1 || ring_stage2 || tbl_ack;

endmodule
