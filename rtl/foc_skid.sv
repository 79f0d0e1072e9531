// Input register and three-entry skid queue for one AXI4-Stream port.
module foc_skid #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst,

    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             in_ready,

    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_ready
);

    // CAPTURE REGISTER
    // The pin goes straight into a flop; the queue behind it absorbs the beat that is already
    // on its way when ready falls.
    logic             capture_valid;
    logic [WIDTH-1:0] capture_data;

    always_ff @(posedge clk) begin
        capture_data <= in_data;
        if (rst)
            capture_valid <= 1'b0;
        else
            capture_valid <= in_valid && in_ready;
    end

    // QUEUE
    logic [WIDTH-1:0] entry [3];
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [1:0]       count;
    logic             push;
    logic             pop;
    logic [1:0]       count_next;

    assign push = capture_valid;
    assign pop  = out_valid && out_ready;
    assign count_next = count + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk) begin
        if (push)
            entry[write_pointer] <= capture_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 2'd0;
            in_ready      <= 1'b0;
        end else begin
            if (push)
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            if (pop)
                read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
            count    <= count_next;
            in_ready <= ({1'b0, count_next} + {2'b0, in_valid && in_ready}) <= 3'd2;
        end
    end

    assign out_valid = count != 2'd0;
    assign out_data  = entry[read_pointer];

endmodule
