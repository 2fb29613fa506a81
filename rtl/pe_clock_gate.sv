// Clock gate

module pe_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clock
);

    logic enable_latch;

    // Hold the enable while the clock is high
    always_latch begin
        if (!clk) begin
            enable_latch = enable | test_enable;
        end
    end

    assign gated_clock = clk & enable_latch;

endmodule
