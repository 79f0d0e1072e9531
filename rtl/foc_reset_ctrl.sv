// Reset synchronizers for both clock domains and their copies in the other domain.
module foc_reset_ctrl (
    input  logic core_clk,
    input  logic ring_clk,
    input  logic core_rst_n,
    input  logic ring_rst_n,
    input  logic test_mode,
    output logic core_rst,
    output logic ring_rst,
    output logic core_in_reset_ring,     // core reset seen on ring_clk
    output logic ring_in_reset_core      // ring reset seen on core_clk
);

    // OWN DOMAINS
    foc_reset_sync u_core_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_out   (core_rst)
    );

    foc_reset_sync u_ring_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out   (ring_rst)
    );

    // OTHER DOMAINS
    foc_reset_sync u_core_to_ring_sync (
        .clk       (ring_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_out   (core_in_reset_ring)
    );

    foc_reset_sync u_ring_to_core_sync (
        .clk       (core_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out   (ring_in_reset_core)
    );

endmodule
