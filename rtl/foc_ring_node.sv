// Hop-count register ring node with split reads and the ring side of the core handshake.
module foc_ring_node (
    input  logic        clk,
    input  logic        rst,
    input  logic        core_in_reset,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    output logic        xfer_req,
    output logic        xfer_we,
    output logic [7:0]  xfer_addr,
    output logic [15:0] xfer_wdata,
    input  logic        xfer_ack,
    input  logic [15:0] xfer_rdata       // held by the core while xfer_ack is high
);

    localparam logic [2:0] BYTE_HOP       = 3'd0;
    localparam logic [2:0] BYTE_COMMAND   = 3'd1;
    localparam logic [2:0] BYTE_ADDRESS   = 3'd2;
    localparam logic [2:0] BYTE_DATA_HIGH = 3'd3;
    localparam logic [2:0] BYTE_DATA_LOW  = 3'd4;
    localparam logic [2:0] BYTE_PAST      = 3'd5;

    localparam logic [1:0] COMMAND_WRITE     = 2'd0;
    localparam logic [1:0] COMMAND_READ_BACK = 2'd2;

    localparam logic [1:0] STATUS_IDLE    = 2'd0;
    localparam logic [1:0] STATUS_PENDING = 2'd1;
    localparam logic [1:0] STATUS_DONE    = 2'd2;
    localparam logic [1:0] STATUS_ERROR   = 2'd3;

    // BYTE POSITION
    logic [2:0] byte_index;

    always_ff @(posedge clk) begin
        if (rst || !ring_in_valid)
            byte_index <= BYTE_HOP;
        else if (byte_index != BYTE_PAST)
            byte_index <= byte_index + 3'd1;
    end

    // PACKET FIELDS
    logic       hop_zero;
    logic [1:0] command;
    logic [7:0] packet_address;
    logic [7:0] packet_data_high;

    always_ff @(posedge clk) begin
        if (rst) begin
            hop_zero <= 1'b0;
            command  <= 2'd0;
        end else if (ring_in_valid) begin
            if (byte_index == BYTE_HOP)
                hop_zero <= ring_in_data == 8'd0;
            if (byte_index == BYTE_COMMAND)
                command <= ring_in_data[1:0];
        end
    end

    always_ff @(posedge clk) begin
        if (ring_in_valid && byte_index == BYTE_ADDRESS)
            packet_address <= ring_in_data;
        if (ring_in_valid && byte_index == BYTE_DATA_HIGH)
            packet_data_high <= ring_in_data;
    end

    // CORE RESET VIEW
    // The synchronized core reset asserts asynchronously. One more flop gives every flop below
    // the same view of it in the same cycle; it follows its input and needs no reset.
    logic core_reset_seen;

    always_ff @(posedge clk) begin
        core_reset_seen <= core_in_reset;
    end

    // ACCESS LAUNCH
    // Write and read carry a 0 in command bit 1, read-back and none a 1.
    logic access_arrived;
    logic launch;
    logic ack_sync;
    logic busy;                          // request up, or acknowledge not yet back to zero
    logic [1:0] status;

    assign access_arrived = ring_in_valid && byte_index == BYTE_DATA_LOW && hop_zero && !command[1];
    assign launch         = access_arrived && !busy && !core_reset_seen;

    foc_sync2 u_ack_sync (
        .clk      (clk),
        .rst      (rst),
        .async_in (xfer_ack),
        .sync_out (ack_sync)
    );

    always_ff @(posedge clk) begin
        if (launch) begin
            xfer_we    <= command == COMMAND_WRITE;
            xfer_addr  <= packet_address;
            xfer_wdata <= {packet_data_high, ring_in_data};
        end
    end

    // HANDSHAKE
    always_ff @(posedge clk) begin
        if (rst || core_reset_seen) begin
            xfer_req <= 1'b0;
            busy     <= 1'b0;
        end else if (launch) begin
            xfer_req <= 1'b1;
            busy     <= 1'b1;
        end else if (xfer_req && ack_sync) begin
            xfer_req <= 1'b0;
        end else if (!xfer_req && !ack_sync) begin
            busy <= 1'b0;
        end
    end

    // READ DATA STORE
    logic [15:0] read_data;

    always_ff @(posedge clk) begin
        if (rst)
            read_data <= 16'd0;
        else if (xfer_req && ack_sync && !xfer_we)
            read_data <= xfer_rdata;
    end

    // NODE STATUS
    always_ff @(posedge clk) begin
        if (rst)
            status <= STATUS_IDLE;
        else if (access_arrived)
            status <= launch ? STATUS_PENDING : STATUS_ERROR;
        else if (core_reset_seen && busy)
            status <= STATUS_ERROR;
        else if (busy && !xfer_req && !ack_sync && status == STATUS_PENDING)
            status <= STATUS_DONE;
    end

    // FORWARDING
    logic       read_back_command;
    logic       read_back_data;
    logic [7:0] forward_data;

    assign read_back_command = hop_zero && byte_index == BYTE_COMMAND && ring_in_data[1:0] == COMMAND_READ_BACK;
    assign read_back_data    = hop_zero && command == COMMAND_READ_BACK;

    always_comb begin
        forward_data = ring_in_data;
        if (byte_index == BYTE_HOP)
            forward_data = ring_in_data - 8'd1;
        else if (read_back_command)
            forward_data = {ring_in_data[7:4], status, ring_in_data[1:0]};
        else if (read_back_data && byte_index == BYTE_DATA_HIGH)
            forward_data = read_data[15:8];
        else if (read_back_data && byte_index == BYTE_DATA_LOW)
            forward_data = read_data[7:0];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_data  <= forward_data;
        end
    end

endmodule
