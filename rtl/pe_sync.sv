// Two-flop synchronizer

module pe_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] first_stage;
    logic [WIDTH-1:0] second_stage;

    // Both stages stay free of reset so that the first stage sees only the foreign signal
    always_ff @(posedge clk) begin
        first_stage <= data_in;
        second_stage <= first_stage;
    end

    assign data_out = second_stage;

endmodule
