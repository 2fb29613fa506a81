// Lane parity flags of the ingress D1 stage

module pe_ingress_lane_check (
    input  logic        clk,
    input  logic        reset,
    input  logic        rq_valid,
    input  logic [95:0] rq_data,
    input  logic        directory_clear_done,
    input  logic        d1_parity_error,
    input  logic        d1_decoded_lane_error
);

    logic        request_valid;
    logic [95:0] request_data;
    logic        port_ready;
    logic [3:0]  lane_error;
    logic        expected_parity_error;
    logic        expected_decoded_error;
    (* keep *) logic lane_mismatch;

    // Sample the pins as P0 does
    always_ff @(posedge clk) begin
        request_valid <= rq_valid;
        request_data <= rq_data;
        port_ready <= !reset & directory_clear_done;
    end

    // Check even parity by lane
    assign lane_error[0] = ^{request_data[92], request_data[23:0]};
    assign lane_error[1] = ^{request_data[93], request_data[47:24]};
    assign lane_error[2] = ^{request_data[94], request_data[71:48]};
    assign lane_error[3] = ^{request_data[95], request_data[91:72]};

    // Expected D1 flags
    always_ff @(posedge clk) begin
        expected_parity_error <= !reset & request_valid & port_ready & |lane_error;
        expected_decoded_error <= !reset & request_valid & port_ready & |lane_error[2:0];
    end

    assign lane_mismatch = (d1_parity_error != expected_parity_error) | (d1_decoded_lane_error != expected_decoded_error);

endmodule

bind pe_ingress pe_ingress_lane_check u_lane_check (.*);
