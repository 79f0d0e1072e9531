// Release 1.2 next state of the registers that the level gate changes, from their release 1.1 one.
module min_level_patch (
    input  logic [15:0] tracked_next,        // release 1.1 next state of table_tracked
    input  logic [15:0] tracked_qn,
    input  logic [3:0]  state_qn,
    input  logic        below_level_qn,
    output logic [15:0] tracked_d,

    input  logic [15:0] rdata_next,          // release 1.1 next state of reg_rdata
    input  logic        ack_next,            // release 1.1 next state of reg_ack
    input  logic        reg_req_qn,
    input  logic [7:0]  reg_addr_qn,
    input  logic [15:0] min_level_qn,
    input  logic [15:0] weak_count_qn,
    output logic [15:0] rdata_d
);

    localparam logic [3:0] SUM = 4'd9;

    // TRACKED OFFSET
    // A weak UE keeps its tracked offset in the step that would add to it.
    logic hold;

    assign hold      = ~state_qn == SUM && !below_level_qn;
    assign tracked_d = hold ? ~tracked_qn : tracked_next;

    // READ DATA
    // A local read of 0x08 or 0x09 returned 0 in release 1.1. The acknowledge's next state is 1
    // for every local access out of reset, so it stands in for the reset here.
    logic [7:0] address;
    logic       select;

    assign address = ~reg_addr_qn;
    assign select  = !reg_req_qn && ack_next && address[7:1] == 7'h04;
    assign rdata_d = select ? (address[0] ? ~weak_count_qn : ~min_level_qn) : rdata_next;

endmodule
