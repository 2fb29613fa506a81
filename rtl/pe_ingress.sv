// Request ingress and window match

module pe_ingress (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // Ring stop request and reply
    input  logic        rq_valid,
    input  logic [95:0] rq_data,
    output logic        rq_ready,
    output logic        rs_valid,
    output logic        rs_retry,
    output logic [4:0]  rs_src,
    output logic [15:0] rs_tid,

    // Register bus
    input  logic        reg_write,
    input  logic        reg_read,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] reg_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] reg_write_data,
    input  logic [3:0]  reg_write_strobe,
    output logic [31:0] reg_read_data,

    // Firmware-started action waiting for D1
    input  logic        action_eligible,
    input  logic        action_lookup,
    input  logic [95:0] action_word,
    output logic        action_take,

    // Request pressure
    input  logic        directory_clear_done,
    input  logic        port_pressure,
    input  logic        command_low,
    input  logic        action_waited,

    // D1 occupant
    output logic        occupant_valid,
    output logic [3:0]  occupant_lookup_bank,
    output logic        occupant_priority,
    output logic [41:0] occupant_address,

    // D1 registers
    output logic        d1_valid,
    output logic        d1_action,
    output logic        d1_lookup,
    output logic        d1_reply,
    output logic [4:0]  d1_reply_source,
    output logic [15:0] d1_reply_tid,
    output logic [95:0] d1_word,
    output logic        d1_window_hit,
    output logic [1:0]  d1_class,
    output logic        d1_parity_error,
    output logic        d1_decoded_lane_error,
    output logic [5:0]  d1_operation,

    // X3 result for the reply
    input  logic        x3_reply,
    input  logic        x3_is_writeback,
    input  logic        x3_cam_hit,
    input  logic        x3_retry_other,
    input  logic        x3_writeback_retry,
    input  logic [4:0]  x3_reply_source,
    input  logic [15:0] x3_reply_tid
);

    localparam int WINDOWS = 16;
    localparam logic [5:0] OPCODE_WRITEBACK = 6'd4;

    // P0 pin registers
    logic        p0_valid;
    logic [95:0] p0_data;
    logic        p0_ready;

    // Window registers
    logic [41:0] window_base [WINDOWS];
    logic [41:0] window_mask [WINDOWS];
    logic [1:0]  window_class [WINDOWS];
    logic        window_enable [WINDOWS];
    logic [WINDOWS-1:0] window_clock;
    logic [WINDOWS-1:0] window_clock_enable;
    logic               window_space;
    logic [3:0]         window_index;
    logic [WINDOWS-1:0] window_select;
    logic [31:0]        strobe_mask;
    logic [31:0]        window_read_value;

    // D1 decode
    logic        p0_request;
    logic        p0_writeback;
    logic [3:0]  p0_bank_hit;
    logic [3:0]  action_bank_hit;
    logic [95:0] occupant_word;
    logic [WINDOWS-1:0] window_match;
    logic [WINDOWS-1:0] window_prefix;
    logic [WINDOWS-1:0] window_first;
    logic        window_hit;
    logic [1:0]  window_class_selected;
    logic [WINDOWS-1:0] class_column [2];
    logic [3:0]  lane_parity;
    logic [5:0]  operation;
    logic        ready_next;
    logic        occupant_lookup;

    // Capture the pins with no logic in front
    always_ff @(posedge clk) begin
        p0_valid <= rq_valid;
        p0_data <= rq_data;
    end

    // Take every beat once the directory is clear; the ring stop obeys its own registered copy of rq_ready
    always_ff @(posedge clk) begin
        if (reset) begin
            p0_ready <= 1'b0;
        end else begin
            p0_ready <= directory_clear_done;
        end
    end

    // Decode window register addresses, 0x100 to 0x2FF
    assign window_space = (reg_address[11:8] == 4'd1) | (reg_address[11:8] == 4'd2);
    assign window_index = {reg_address[9], reg_address[7:5]};

    always_comb begin
        for (int i = 0; i < WINDOWS; i++) begin
            window_select[i] = window_space & (window_index == 4'(i));
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            strobe_mask[8*b +: 8] = {8{reg_write_strobe[b]}};
        end
    end

    // Gate each window's clock, open through reset so that the registers clear
    for (genvar i = 0; i < WINDOWS; i++) begin : g_window
        assign window_clock_enable[i] = reset | (reg_write & window_select[i]);

        pe_clock_gate u_gate (
            .clk         (clk),
            .enable      (window_clock_enable[i]),
            .test_enable (scan_en),
            .gated_clock (window_clock[i])
        );

        logic [41:0] base;
        logic [41:0] mask;
        logic [1:0]  class_code;
        logic        enable;

        always_ff @(posedge window_clock[i]) begin
            if (reset) begin
                base <= '0;
                mask <= '0;
                class_code <= '0;
                enable <= 1'b0;
            end else if (reg_write & window_select[i]) begin
                case (reg_address[4:2])
                    3'd0: base[31:0] <= (base[31:0] & ~strobe_mask) | (reg_write_data & strobe_mask);
                    3'd1: base[41:32] <= (base[41:32] & ~strobe_mask[9:0]) | (reg_write_data[9:0] & strobe_mask[9:0]);
                    3'd2: mask[31:0] <= (mask[31:0] & ~strobe_mask) | (reg_write_data & strobe_mask);
                    3'd3: mask[41:32] <= (mask[41:32] & ~strobe_mask[9:0]) | (reg_write_data[9:0] & strobe_mask[9:0]);
                    3'd4: begin
                        if (reg_write_strobe[0]) begin
                            class_code <= reg_write_data[1:0];
                        end
                        if (reg_write_strobe[3]) begin
                            enable <= reg_write_data[31];
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end

        assign window_base[i] = base;
        assign window_mask[i] = mask;
        assign window_class[i] = class_code;
        assign window_enable[i] = enable;
    end

    // Read back a window register
    always_comb begin
        case (reg_address[4:2])
            3'd0: window_read_value = window_base[window_index][31:0];
            3'd1: window_read_value = {22'd0, window_base[window_index][41:32]};
            3'd2: window_read_value = window_mask[window_index][31:0];
            3'd3: window_read_value = {22'd0, window_mask[window_index][41:32]};
            3'd4: window_read_value = {window_enable[window_index], 29'd0, window_class[window_index]};
            default: window_read_value = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            reg_read_data <= '0;
        end else if (reg_read & window_space) begin
            reg_read_data <= window_read_value;
        end else begin
            reg_read_data <= '0;
        end
    end

    // Let a firmware-started action into D1 only when P0 is empty, so that the select comes straight from flops
    assign p0_request = p0_valid & p0_ready;
    assign p0_writeback = p0_data[53:48] == OPCODE_WRITEBACK;
    assign action_take = action_eligible & !p0_request;
    assign occupant_valid = p0_request | action_take;
    assign occupant_lookup = action_take ? action_lookup : p0_request;
    assign occupant_priority = action_take | (p0_request & p0_writeback);

    // Decode the lookup's bank beside the select, for the bank ports
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            p0_bank_hit[b] = p0_request & (p0_data[10:9] == 2'(b));
            action_bank_hit[b] = action_eligible & action_lookup & (action_word[10:9] == 2'(b));
            occupant_lookup_bank[b] = p0_bank_hit[b] | (action_bank_hit[b] & !p0_request);
        end
    end
    assign occupant_word = action_take ? action_word : p0_data;
    assign occupant_address = occupant_word[47:6];

    // Match the 16 windows, lowest number first
    always_comb begin
        for (int i = 0; i < WINDOWS; i++) begin
            window_match[i] = window_enable[i] & ~|((occupant_address ^ window_base[i]) & window_mask[i]);
        end
    end

    always_comb begin
        window_prefix = window_match;
        for (int step = 1; step < WINDOWS; step = step * 2) begin
            window_prefix = window_prefix | (window_prefix << step);
        end
        window_first = window_match & ~(window_prefix << 1);
    end

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            for (int i = 0; i < WINDOWS; i++) begin
                class_column[b][i] = window_first[i] & window_class[i][b];
            end
            window_class_selected[b] = |class_column[b];
        end
    end

    assign window_hit = |window_match;

    // Check lane parity of the ring request
    assign lane_parity[0] = ^{p0_data[92], p0_data[23:0]};
    assign lane_parity[1] = ^{p0_data[93], p0_data[47:24]};
    assign lane_parity[2] = ^{p0_data[94], p0_data[71:48]};
    assign lane_parity[3] = ^{p0_data[95], p0_data[91:72]};

    // Decode the opcode, one bit for each of codes 1 to 6
    always_comb begin
        for (int i = 0; i < 6; i++) begin
            operation[i] = occupant_word[53:48] == 6'(i + 1);
        end
    end

    // D1 registers
    always_ff @(posedge clk) begin
        if (reset) begin
            d1_valid <= 1'b0;
            d1_action <= 1'b0;
            d1_lookup <= 1'b0;
            d1_reply <= 1'b0;
            d1_parity_error <= 1'b0;
            d1_decoded_lane_error <= 1'b0;
        end else begin
            d1_valid <= occupant_valid;
            d1_action <= action_take;
            d1_lookup <= occupant_lookup;
            d1_reply <= p0_request;
            d1_parity_error <= p0_request & |lane_parity;
            d1_decoded_lane_error <= p0_request & |lane_parity[2:0];
        end
    end

    always_ff @(posedge clk) begin
        d1_reply_source <= p0_data[58:54];
        d1_reply_tid <= p0_data[74:59];
        d1_word <= occupant_word;
        d1_window_hit <= window_hit;
        d1_class <= window_class_selected;
        d1_operation <= operation;
    end

    // Lower ready ahead of the queues, the reset and the directory clear
    assign ready_next = directory_clear_done & !port_pressure & !command_low & !action_waited;

    always_ff @(posedge clk) begin
        if (reset) begin
            rq_ready <= 1'b0;
        end else begin
            rq_ready <= ready_next;
        end
    end

    // Y4 reply pins; a writeback is retried only by the late rule and the credit guard
    always_ff @(posedge clk) begin
        if (reset) begin
            rs_valid <= 1'b0;
            rs_retry <= 1'b0;
            rs_src <= '0;
            rs_tid <= '0;
        end else begin
            rs_valid <= x3_reply;
            if (x3_reply) begin
                rs_retry <= (!x3_is_writeback & (x3_cam_hit | x3_retry_other)) | x3_writeback_retry;
                rs_src <= x3_reply_source;
                rs_tid <= x3_reply_tid;
            end
        end
    end

endmodule
