// Behavioural model of the kit's integrated clock gate for project simulations.
module ICGx8DC_ASAP7_75t_SL (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK)
            enable_latch = ENA || SE;
    end

    assign GCLK = CLK && enable_latch;

endmodule
