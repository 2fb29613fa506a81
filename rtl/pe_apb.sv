// APB slave and register bridge

module pe_apb (
    input  logic        pclk,
    input  logic        preset,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        clk,
    input  logic        reset,
    output logic        reg_write,
    output logic        reg_read,
    output logic [11:0] reg_address,
    output logic [31:0] reg_write_data,
    output logic [3:0]  reg_write_strobe,
    input  logic [31:0] reg_read_data,
    input  logic        directory_clear_done,
    input  logic [5:0]  pat_free,
    input  logic [6:0]  command_free,
    input  logic        firmware_in_sync,
    input  logic        request_parity_error,
    input  logic        directory_parity_error,
    input  logic        no_window_error,
    input  logic        dropped_reply
);

    localparam logic [31:0] ID_VALUE = 32'h534B5045;
    localparam logic [9:0] ID_WORD = 10'h000;
    localparam logic [9:0] STATUS_WORD = 10'h001;
    localparam logic [9:0] ERROR_STATUS_WORD = 10'h002;
    localparam logic [9:0] REQUEST_PARITY_COUNT_WORD = 10'h004;
    localparam logic [9:0] DIRECTORY_PARITY_COUNT_WORD = 10'h005;
    localparam logic [9:0] NO_WINDOW_COUNT_WORD = 10'h006;
    localparam logic [9:0] DROPPED_REPLY_COUNT_WORD = 10'h007;

    typedef enum logic [1:0] {
        APB_IDLE,
        APB_PENDING,
        APB_WAIT,
        APB_COMPLETE
    } apb_state_t;

    // pclk domain state
    apb_state_t  apb_state;
    logic        apb_link_up;
    logic        apb_reset_state;
    logic        core_reset_seen;
    logic        request_toggle;
    logic        held_write;
    logic [11:0] held_address;
    logic [31:0] held_write_data;
    logic [3:0]  held_strobe;
    logic        acknowledge_toggle_delayed;

    // clk domain state
    logic        core_link_up;
    logic        core_reset_state;
    logic        apb_reset_seen;
    logic        acknowledge_toggle;
    logic [31:0] held_read_data;
    logic        request_toggle_delayed;
    logic [1:0]  access_stage;
    logic [31:0] local_read_data;
    logic [3:0]  error_status;
    logic [15:0] request_parity_count;
    logic [15:0] directory_parity_count;
    logic [15:0] no_window_count;
    logic [15:0] dropped_reply_count;

    // Synchronized copies
    logic acknowledge_toggle_sync;
    logic core_reset_state_sync;
    logic apb_reset_seen_sync;
    logic request_toggle_sync;
    logic apb_reset_state_sync;
    logic core_reset_seen_sync;

    // Crossings into pclk
    pe_sync u_acknowledge_sync (
        .clk      (pclk),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_toggle_sync)
    );

    pe_sync u_core_reset_state_sync (
        .clk      (pclk),
        .data_in  (core_reset_state),
        .data_out (core_reset_state_sync)
    );

    pe_sync u_apb_reset_seen_sync (
        .clk      (pclk),
        .data_in  (apb_reset_seen),
        .data_out (apb_reset_seen_sync)
    );

    // Crossings into clk
    pe_sync u_request_sync (
        .clk      (clk),
        .data_in  (request_toggle),
        .data_out (request_toggle_sync)
    );

    pe_sync u_apb_reset_state_sync (
        .clk      (clk),
        .data_in  (apb_reset_state),
        .data_out (apb_reset_state_sync)
    );

    pe_sync u_core_reset_seen_sync (
        .clk      (clk),
        .data_in  (core_reset_seen),
        .data_out (core_reset_seen_sync)
    );

    // APB side

    logic core_down;
    logic access_open;
    logic access_launch;
    logic access_refuse;
    logic access_abort;
    logic access_done;

    // Hold the link down after presetn until the core side has seen it
    always_ff @(posedge pclk) begin
        if (preset) begin
            apb_reset_state <= 1'b1;
            apb_link_up <= 1'b0;
        end else begin
            if (apb_reset_seen_sync) begin
                apb_reset_state <= 1'b0;
            end
            if (!apb_reset_state & !apb_reset_seen_sync) begin
                apb_link_up <= 1'b1;
            end
        end
    end

    // Mirror the core reset back so that the core side knows the request toggle is 0
    always_ff @(posedge pclk) begin
        if (preset) begin
            core_reset_seen <= 1'b0;
        end else begin
            core_reset_seen <= core_reset_state_sync;
        end
    end

    // Delay the acknowledgment one stage so that a core reset is always seen first
    always_ff @(posedge pclk) begin
        if (preset) begin
            acknowledge_toggle_delayed <= 1'b0;
        end else begin
            acknowledge_toggle_delayed <= acknowledge_toggle_sync;
        end
    end

    // Refuse accesses only while the core's reset state is seen; the mirror back to the core keeps the
    // core from starting an access until it knows the toggle is 0, so waiting for it here would only
    // stretch the error window past three pclk cycles
    assign core_down = core_reset_state_sync;
    // Start in the access phase, so that an access whose setup phase fell in the last cycles of presetn is still taken
    assign access_open = ((apb_state == APB_IDLE) & apb_psel & apb_penable) | (apb_state == APB_PENDING);
    assign access_launch = access_open & !core_down & apb_link_up;
    assign access_refuse = access_open & core_down;
    assign access_abort = (apb_state == APB_WAIT) & core_down;
    assign access_done = (apb_state == APB_WAIT) & !core_down & (acknowledge_toggle_delayed == request_toggle);

    // Sequence one access at a time
    always_ff @(posedge pclk) begin
        if (preset) begin
            apb_state <= APB_IDLE;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
        end else begin
            case (apb_state)
                APB_IDLE,
                APB_PENDING: begin
                    if (access_refuse) begin
                        apb_state <= APB_COMPLETE;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata <= '0;
                    end else if (access_launch) begin
                        apb_state <= APB_WAIT;
                    end else if (access_open) begin
                        apb_state <= APB_PENDING;
                    end
                end
                APB_WAIT: begin
                    if (access_abort) begin
                        apb_state <= APB_COMPLETE;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata <= '0;
                    end else if (access_done) begin
                        apb_state <= APB_COMPLETE;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b0;
                        apb_prdata <= held_write ? '0 : held_read_data;
                    end
                end
                default: begin
                    apb_state <= APB_IDLE;
                    apb_pready <= 1'b0;
                    apb_pslverr <= 1'b0;
                end
            endcase
        end
    end

    // Hold the access and flip the request
    always_ff @(posedge pclk) begin
        if (preset) begin
            request_toggle <= 1'b0;
            held_write <= 1'b0;
            held_address <= '0;
            held_write_data <= '0;
            held_strobe <= '0;
        end else if (core_reset_state_sync) begin
            request_toggle <= 1'b0;
        end else if (access_launch) begin
            request_toggle <= !request_toggle;
            held_write <= apb_pwrite;
            held_address <= apb_paddr;
            held_write_data <= apb_pwdata;
            held_strobe <= apb_pstrb;
        end
    end

    // Core side

    logic       access_start;
    logic       status_bit_clear;
    logic [3:0] error_events;
    logic [31:0] register_value;

    // Hold the link down after a core reset until the APB side has returned its toggle to 0
    always_ff @(posedge clk) begin
        if (reset) begin
            core_reset_state <= 1'b1;
            core_link_up <= 1'b0;
        end else begin
            if (core_reset_seen_sync) begin
                core_reset_state <= 1'b0;
            end
            if (!core_reset_state & !core_reset_seen_sync) begin
                core_link_up <= 1'b1;
            end
        end
    end

    // Finish any access in flight, then answer an APB reset with the toggle at 0
    always_ff @(posedge clk) begin
        if (reset) begin
            apb_reset_seen <= 1'b0;
        end else begin
            apb_reset_seen <= apb_reset_state_sync & (apb_reset_seen | (access_stage == 2'd0));
        end
    end

    // Delay the request one stage so that an APB reset is always seen first
    always_ff @(posedge clk) begin
        if (reset) begin
            request_toggle_delayed <= 1'b0;
        end else begin
            request_toggle_delayed <= request_toggle_sync;
        end
    end

    assign access_start = core_link_up & !apb_reset_state_sync & !apb_reset_seen & (access_stage == 2'd0) & (request_toggle_delayed != acknowledge_toggle);

    // Issue the access, wait a cycle for the units' read data, then acknowledge
    always_ff @(posedge clk) begin
        if (reset) begin
            access_stage <= 2'd0;
            reg_write <= 1'b0;
            reg_read <= 1'b0;
            reg_address <= '0;
            reg_write_data <= '0;
            reg_write_strobe <= '0;
        end else begin
            reg_write <= access_start & held_write;
            reg_read <= access_start & !held_write;
            if (access_start) begin
                access_stage <= 2'd1;
                reg_address <= held_address;
                reg_write_data <= held_write_data;
                reg_write_strobe <= held_strobe;
            end else if (access_stage == 2'd1) begin
                access_stage <= 2'd2;
            end else begin
                access_stage <= 2'd0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            acknowledge_toggle <= 1'b0;
        end else if (apb_reset_state_sync & (access_stage == 2'd0)) begin
            acknowledge_toggle <= 1'b0;
        end else if (access_stage == 2'd2) begin
            acknowledge_toggle <= !acknowledge_toggle;
        end
    end

    // Keep the read word through a core reset. An acknowledgment that left before the reset can still
    // complete the access on pclk, which then takes this word.
    always_ff @(posedge clk) begin
        if (!reset & (access_stage == 2'd2)) begin
            held_read_data <= local_read_data | reg_read_data;
        end
    end

    // Read the core-side registers
    always_comb begin
        case (reg_address[11:2])
            ID_WORD: register_value = ID_VALUE;
            STATUS_WORD: register_value = {15'd0, firmware_in_sync, 1'b0, command_free, 1'b0, pat_free, directory_clear_done};
            ERROR_STATUS_WORD: register_value = {28'd0, error_status};
            REQUEST_PARITY_COUNT_WORD: register_value = {16'd0, request_parity_count};
            DIRECTORY_PARITY_COUNT_WORD: register_value = {16'd0, directory_parity_count};
            NO_WINDOW_COUNT_WORD: register_value = {16'd0, no_window_count};
            DROPPED_REPLY_COUNT_WORD: register_value = {16'd0, dropped_reply_count};
            default: register_value = '0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            local_read_data <= '0;
        end else if (access_stage == 2'd1) begin
            local_read_data <= register_value;
        end
    end

    // Set error bits on events and clear them on a write of 1, the event winning a tie
    assign error_events = {dropped_reply, no_window_error, directory_parity_error, request_parity_error};
    assign status_bit_clear = reg_write & (reg_address[11:2] == ERROR_STATUS_WORD) & reg_write_strobe[0];

    always_ff @(posedge clk) begin
        if (reset) begin
            error_status <= '0;
        end else if (status_bit_clear) begin
            error_status <= (error_status & ~reg_write_data[3:0]) | error_events;
        end else begin
            error_status <= error_status | error_events;
        end
    end

    // Count errors, saturating
    always_ff @(posedge clk) begin
        if (reset) begin
            request_parity_count <= '0;
            directory_parity_count <= '0;
            no_window_count <= '0;
            dropped_reply_count <= '0;
        end else begin
            if (request_parity_error & (request_parity_count != 16'hFFFF)) begin
                request_parity_count <= request_parity_count + 16'd1;
            end
            if (directory_parity_error & (directory_parity_count != 16'hFFFF)) begin
                directory_parity_count <= directory_parity_count + 16'd1;
            end
            if (no_window_error & (no_window_count != 16'hFFFF)) begin
                no_window_count <= no_window_count + 16'd1;
            end
            if (dropped_reply & (dropped_reply_count != 16'hFFFF)) begin
                dropped_reply_count <= dropped_reply_count + 16'd1;
            end
        end
    end

endmodule
