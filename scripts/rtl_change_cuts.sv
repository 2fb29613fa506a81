// Clock-gate cut point for the RTL change proofs

module pe_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clock
);

    // Keep the enables so that both sides must drive them alike, and take the gated clock from a free wire
    (* keep *) logic [1:0] cut_watch;
    (* keep *) logic       cut_read;

    assign cut_watch = {enable, test_enable};
    assign gated_clock = cut_read;

endmodule
