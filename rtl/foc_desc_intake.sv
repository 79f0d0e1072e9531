// Slot descriptor intake: checks allocations and holds the next and the current allocation map.
module foc_desc_intake (
    input  logic        clk,
    input  logic        rst,

    input  logic        desc_valid,
    input  logic [25:0] desc_data,          // reserved bits [63:26] are not taken
    input  logic        desc_last,
    output logic        desc_ready,

    output logic        next_valid,         // a complete descriptor waits for its slot
    input  logic        map_advance,        // the next descriptor becomes current
    input  logic [3:0]  map_index,
    output logic [4:0]  map_count,
    output logic [6:0]  map_ue,
    output logic [8:0]  map_first,
    output logic [8:0]  map_end,            // first + count
    output logic        map_adjacent,       // starts where the allocation before it ends

    output logic        err_desc,
    output logic        err_desc_overflow
);

    // BEAT FIELDS
    logic       accept;
    logic [6:0] beat_ue;
    logic [8:0] beat_first;
    logic [8:0] beat_prbs;
    logic       beat_used;
    logic [9:0] beat_end;

    assign accept     = desc_valid && desc_ready;
    assign beat_ue    = desc_data[6:0];
    assign beat_first = desc_data[15:7];
    assign beat_prbs  = desc_data[24:16];
    assign beat_used  = desc_data[25];
    assign beat_end   = {1'b0, beat_first} + {1'b0, beat_prbs};

    // CHECKS
    logic [4:0] next_count;
    logic [8:0] next_last_end;
    logic       full;
    logic       bad;
    logic       keep;

    assign full = next_count[4];
    assign bad  = beat_prbs == 9'd0 || beat_end > 10'd273 || beat_first < next_last_end;
    assign keep = accept && beat_used && !full && !bad;

    always_ff @(posedge clk) begin
        if (rst) begin
            err_desc          <= 1'b0;
            err_desc_overflow <= 1'b0;
        end else begin
            err_desc          <= accept && beat_used && !full && bad;
            err_desc_overflow <= accept && beat_used && full;
        end
    end

    // NEXT DESCRIPTOR
    // A kept beat is written one cycle after its accept, from a register, to keep the checks and
    // the 16-way write in separate cycles. The count and the last end still move in the accept
    // cycle for the next beat's check. next_valid follows closed by a cycle, after the last write.
    logic       closed;
    logic       write_pending;
    logic [3:0] write_index;
    logic [6:0] write_ue;
    logic [8:0] write_first;
    logic [8:0] write_end;
    logic       write_adjacent;

    assign desc_ready = !closed;

    always_ff @(posedge clk) begin
        if (keep) begin
            write_index    <= next_count[3:0];
            write_ue       <= beat_ue;
            write_first    <= beat_first;
            write_end      <= beat_end[8:0];
            write_adjacent <= next_count != 5'd0 && beat_first == next_last_end;
        end
    end

    logic [6:0] next_ue       [16];
    logic [8:0] next_first    [16];
    logic [8:0] next_end      [16];
    logic       next_adjacent [16];

    always_ff @(posedge clk) begin
        if (write_pending) begin
            next_ue[write_index]       <= write_ue;
            next_first[write_index]    <= write_first;
            next_end[write_index]      <= write_end;
            next_adjacent[write_index] <= write_adjacent;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            next_count    <= 5'd0;
            next_last_end <= 9'd0;
            closed        <= 1'b0;
            write_pending <= 1'b0;
            next_valid    <= 1'b0;
        end else if (map_advance) begin
            next_count    <= 5'd0;
            next_last_end <= 9'd0;
            closed        <= 1'b0;
            write_pending <= 1'b0;
            next_valid    <= 1'b0;
        end else begin
            write_pending <= keep;
            next_valid    <= closed;
            if (keep) begin
                next_count    <= next_count + 5'd1;
                next_last_end <= beat_end[8:0];
            end
            if (accept && desc_last)
                closed <= 1'b1;
        end
    end

    // CURRENT MAP
    logic [6:0] current_ue       [16];
    logic [8:0] current_first    [16];
    logic [8:0] current_end      [16];
    logic       current_adjacent [16];

    always_ff @(posedge clk) begin
        if (map_advance) begin
            for (int i = 0; i < 16; i++) begin
                current_ue[i]       <= next_ue[i];
                current_first[i]    <= next_first[i];
                current_end[i]      <= next_end[i];
                current_adjacent[i] <= next_adjacent[i];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            map_count <= 5'd0;
        else if (map_advance)
            map_count <= next_count;
    end

    assign map_ue       = current_ue[map_index];
    assign map_first    = current_first[map_index];
    assign map_end      = current_end[map_index];
    assign map_adjacent = current_adjacent[map_index];

endmodule
