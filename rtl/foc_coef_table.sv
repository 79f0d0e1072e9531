// Coefficient table: two halves of 16 allocation entries in flops, each half on its own clock gate.
module foc_coef_table (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         coef_wr_enable,
    input  logic         coef_wr_half,
    input  logic [3:0]   coef_wr_index,
    input  logic [2:0]   coef_wr_field,      // 0 range, 1 D, 2 inner terms, 3 B+ edge, 4 B- edge
    input  logic [23:0]  coef_wr_data,
    input  logic         coef_count_wr,      // with coef_wr_half
    input  logic [4:0]   coef_count,
    input  logic [1:0]   ready_set,
    input  logic [1:0]   ready_clear,
    output logic [1:0]   half_ready,

    input  logic         coef_rd_half,
    input  logic [3:0]   coef_rd_index,
    output logic [143:0] coef_rd_entry,
    output logic [4:0]   coef_rd_count
);

    localparam logic [2:0] FIELD_RANGE  = 3'd0;
    localparam logic [2:0] FIELD_D      = 3'd1;
    localparam logic [2:0] FIELD_INNER  = 3'd2;
    localparam logic [2:0] FIELD_B_PLUS = 3'd3;

    // READY FLAGS
    always_ff @(posedge clk) begin
        if (rst)
            half_ready <= 2'b00;
        else
            half_ready <= (half_ready & ~ready_clear) | ready_set;
    end

    // HALVES
    // The inner terms are real, so their imaginary parts are not stored.
    logic [119:0] half_entry [2];
    logic [4:0]   half_count [2];

    for (genvar h = 0; h < 2; h++) begin : g_half
        logic        selected;
        logic        half_clk;
        logic [4:0]  count;
        logic [23:0] range_field   [16];
        logic [23:0] d_field       [16];
        logic [23:0] inner_field   [16];
        logic [23:0] plus_field    [16];
        logic [23:0] minus_field   [16];

        assign selected = coef_wr_half == 1'(h);

        foc_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      ((coef_wr_enable || coef_count_wr) && selected || rst),
            .test_enable (scan_en),
            .gated_clk   (half_clk)
        );

        always_ff @(posedge half_clk) begin
            if (coef_wr_enable && selected) begin
                case (coef_wr_field)
                    FIELD_RANGE:  range_field[coef_wr_index] <= coef_wr_data;
                    FIELD_D:      d_field[coef_wr_index]     <= coef_wr_data;
                    FIELD_INNER:  inner_field[coef_wr_index] <= coef_wr_data;
                    FIELD_B_PLUS: plus_field[coef_wr_index]  <= coef_wr_data;
                    default:      minus_field[coef_wr_index] <= coef_wr_data;
                endcase
            end
        end

        always_ff @(posedge half_clk) begin
            if (rst)
                count <= 5'd0;
            else if (coef_count_wr && selected)
                count <= coef_count;
        end

        assign half_count[h] = count;

        assign half_entry[h] = {range_field[coef_rd_index], d_field[coef_rd_index],
                                inner_field[coef_rd_index], plus_field[coef_rd_index],
                                minus_field[coef_rd_index]};
    end

    // READ PORT
    logic [119:0] entry;

    assign entry         = half_entry[coef_rd_half];
    assign coef_rd_count = half_count[coef_rd_half];
    assign coef_rd_entry = {entry[119:72], entry[71:60], 12'd0, entry[47:24], entry[59:48], 12'd0,
                            entry[23:0]};

endmodule
