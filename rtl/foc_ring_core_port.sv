// Core side of the ring handshake, issuing register accesses on core_clk.
module foc_ring_core_port (
    input  logic        clk,
    input  logic        rst,
    input  logic        ring_in_reset,

    input  logic        xfer_req,
    input  logic        xfer_we,         // held by the ring node while xfer_req is high
    input  logic [7:0]  xfer_addr,
    input  logic [15:0] xfer_wdata,
    output logic        xfer_ack,
    output logic [15:0] xfer_rdata,

    output logic        reg_req,
    output logic        reg_we,
    output logic [7:0]  reg_addr,
    output logic [15:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [15:0] reg_rdata
);

    // REQUEST SYNCHRONIZER
    logic req_sync;

    foc_sync2 u_req_sync (
        .clk      (clk),
        .rst      (rst),
        .async_in (xfer_req),
        .sync_out (req_sync)
    );

    // RING RESET VIEW
    // The synchronized ring reset asserts asynchronously. One more flop gives every flop below
    // the same view of it in the same cycle; it follows its input and needs no reset.
    logic ring_reset_seen;

    always_ff @(posedge clk) begin
        ring_reset_seen <= ring_in_reset;
    end

    // ACCESS ISSUE
    // An access that is already with the register file runs to its end across a ring reset.
    // It is then marked abandoned and not acknowledged, so that the ring node never takes
    // its late result for a request made after the reset.
    logic start;
    logic busy;
    logic abandoned;
    logic finished;

    assign start    = req_sync && !xfer_ack && !busy && !ring_reset_seen;
    assign finished = busy && reg_ack && !abandoned;

    always_ff @(posedge clk) begin
        if (start) begin
            reg_we    <= xfer_we;
            reg_addr  <= xfer_addr;
            reg_wdata <= xfer_wdata;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            reg_req <= 1'b0;
            busy    <= 1'b0;
        end else begin
            reg_req <= start;
            if (start)
                busy <= 1'b1;
            else if (reg_ack)
                busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || start)
            abandoned <= 1'b0;
        else if (ring_reset_seen)
            abandoned <= 1'b1;
    end

    // READ DATA
    // No reset and no clock gate, so that the value stays put while the ring side samples it.
    always_ff @(posedge clk) begin
        if (finished && !reg_we)
            xfer_rdata <= reg_rdata;
    end

    // ACKNOWLEDGE
    always_ff @(posedge clk) begin
        if (rst)
            xfer_ack <= 1'b0;
        else if (finished)
            xfer_ack <= 1'b1;
        else if (!req_sync)
            xfer_ack <= 1'b0;
    end

endmodule
