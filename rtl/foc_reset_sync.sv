// Reset synchronizer: asynchronous assertion, synchronous release.
module foc_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,              // bypass: reset comes straight from the port
    output logic rst_out                 // active high
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            first_stage  <= 1'b1;
            second_stage <= 1'b1;
        end else begin
            first_stage  <= 1'b0;
            second_stage <= first_stage;
        end
    end

    assign rst_out = test_mode ? !rst_n_in : second_stage;

endmodule
