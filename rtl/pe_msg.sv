// Message and acknowledgment ports

module pe_msg (
    input  logic         clk,
    input  logic         reset,
    input  logic         directory_clear_done,

    // Messages from the PAT entries
    input  logic         message_valid,
    input  logic [127:0] message_data,
    output logic         message_space,

    // Ring message port
    output logic         sn_valid,
    output logic [127:0] sn_data,
    input  logic         sn_ready,

    // Ring acknowledgment port
    input  logic         sa_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  sa_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         sa_ready,

    // Acknowledgments to the PAT
    output logic         ack_valid,
    output logic [5:0]   ack_index,
    output logic         ack_data
);

    localparam int BUFFER_DEPTH = 4;

    // Skid buffer in front of the output register
    logic [127:0] buffer_data [BUFFER_DEPTH];
    logic [1:0]   write_pointer;
    logic [1:0]   read_pointer;
    logic [2:0]   buffer_count;
    logic         buffer_pop;
    logic         sn_credit;

    // Acknowledgment pin registers
    logic         sa_valid_pin;
    logic [5:0]   sa_index_pin;
    logic         sa_data_pin;
    logic         sa_taken;

    // Leave room for the message in M1 and the one that M0 may start
    assign message_space = (buffer_count + 3'(message_valid)) < 3'(BUFFER_DEPTH);

    // Send one beat a cycle while the registered copy of sn_ready says the ring has room
    always_ff @(posedge clk) begin
        if (reset) begin
            sn_credit <= 1'b0;
        end else begin
            sn_credit <= sn_ready;
        end
    end

    assign buffer_pop = (buffer_count != 3'd0) & sn_credit;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer <= '0;
            buffer_count <= '0;
        end else begin
            if (message_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (buffer_pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            buffer_count <= buffer_count + 3'(message_valid) - 3'(buffer_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (message_valid) begin
            buffer_data[write_pointer] <= message_data;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            sn_valid <= 1'b0;
            sn_data <= '0;
        end else begin
            sn_valid <= buffer_pop;
            if (buffer_pop) begin
                sn_data <= buffer_data[read_pointer];
            end
        end
    end

    // Capture the acknowledgment pins with no logic in front; the node and address fields are not needed
    always_ff @(posedge clk) begin
        sa_valid_pin <= sa_valid;
        sa_index_pin <= sa_data[5:0];
        sa_data_pin <= sa_data[11];
    end

    // Take acknowledgments once the directory is clear, one a cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            sa_ready <= 1'b0;
            sa_taken <= 1'b0;
        end else begin
            sa_ready <= directory_clear_done;
            sa_taken <= sa_ready;
        end
    end

    assign ack_valid = sa_valid_pin & sa_taken;
    assign ack_index = sa_index_pin;
    assign ack_data = sa_data_pin;

    // Buffer checks
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(message_valid && buffer_count == 3'(BUFFER_DEPTH))) else $error("message buffer written while full");
        end
    end

endmodule
