// Firmware command and reply queues

module pe_fwq (
    input  logic         clk,
    input  logic         reset,
    input  logic         cmd_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0] cmd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [6:0]   cmd_free,
    output logic [6:0]   cmd_sequence,
    output logic         cmd_flush_end,
    output logic         reply_valid,
    output logic [127:0] reply_data,
    input  logic         reply_pop,
    output logic         dropped_reply,
    output logic         in_sync,
    input  logic         fw_clk,
    input  logic         fw_reset,
    output logic         fc_valid,
    output logic [127:0] fc_data,
    input  logic         fc_ready,
    input  logic         fr_valid,
    input  logic [127:0] fr_data,
    output logic         fr_ready
);

    localparam logic [3:0] COMMAND_RESET = 4'd6;
    localparam logic [3:0] REPLY_SYNC = 4'd5;
    localparam logic [5:0] NO_ENTRY = 6'd63;
    localparam logic [127:0] RESET_COMMAND = {110'd0, 1'b0, NO_ENTRY, 7'd0, COMMAND_RESET};

    typedef enum logic [1:0] {
        CORE_FLUSH,
        CORE_RELEASE,
        CORE_RESET_COMMAND,
        CORE_RUN
    } core_state_t;

    typedef enum logic [1:0] {
        FIRMWARE_FLUSH,
        FIRMWARE_RELEASE,
        FIRMWARE_RUN
    } firmware_state_t;

    function automatic logic [6:0] binary_to_gray(input logic [6:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [6:0] gray_to_binary(input logic [6:0] value);
        logic [6:0] result;
        result[6] = value[6];
        for (int i = 5; i >= 0; i--) begin
            result[i] = result[i + 1] ^ value[i];
        end
        return result;
    endfunction

    // clk domain state
    core_state_t  core_state;
    logic         core_flush_request;
    logic         firmware_flush_acknowledge;
    logic         command_pending_valid;
    logic [116:0] command_pending_fields;
    logic [3:0]   command_pending_type;
    logic [6:0]   command_write_pointer;
    logic [6:0]   command_write_gray;
    logic [6:0]   acknowledge_target;
    logic [6:0]   acknowledge_pointer;
    logic [6:0]   command_acknowledge_gray;
    logic [6:0]   reply_read_pointer;
    logic [6:0]   reply_release_pointer;
    logic [6:0]   reply_read_gray;
    logic [6:0]   reply_scan_pointer;
    logic         reply_buffer_valid;
    logic         reply_head_valid;
    logic         reply_head_wait;
    logic         reply_scan_word_valid;
    logic         acknowledge_valid;
    logic         acknowledge_is_sync;
    logic [6:0]   acknowledge_sequence;
    logic         acknowledge_in_sync;
    logic         firmware_flush_seen;

    // fw_clk domain state
    firmware_state_t firmware_state;
    logic            firmware_flush_request;
    logic            core_flush_acknowledge;
    logic [6:0]      command_read_pointer;
    logic            command_buffer_valid;
    logic            reply_input_valid;
    logic [127:0]    reply_input_data;
    logic [6:0]      reply_write_pointer;
    logic [6:0]      reply_write_gray;
    logic            reset_command_pending;
    logic            command_after_flush;
    logic            reply_input_stale;

    // Synchronized copies
    logic       core_flush_acknowledge_sync;
    logic       firmware_flush_request_sync;
    logic [6:0] reply_write_gray_sync;
    logic       core_flush_request_sync;
    logic       firmware_flush_acknowledge_sync;
    logic [6:0] command_write_gray_sync;
    logic [6:0] command_acknowledge_gray_sync;
    logic [6:0] reply_read_gray_sync;

    // SRAM ports
    logic [127:0] command_write_word;
    logic [127:0] command_read_word;
    logic [127:0] reply_read_word;
    logic [127:0] reply_write_word;
    logic [5:0]   reply_read_address;
    logic         command_read_enable;
    logic         reply_read_enable;

    // Crossings into clk
    pe_sync u_core_flush_acknowledge_sync (
        .clk      (clk),
        .data_in  (core_flush_acknowledge),
        .data_out (core_flush_acknowledge_sync)
    );

    pe_sync u_firmware_flush_request_sync (
        .clk      (clk),
        .data_in  (firmware_flush_request),
        .data_out (firmware_flush_request_sync)
    );

    pe_sync #(.WIDTH(7)) u_reply_write_sync (
        .clk      (clk),
        .data_in  (reply_write_gray),
        .data_out (reply_write_gray_sync)
    );

    // Crossings into fw_clk
    pe_sync u_core_flush_request_sync (
        .clk      (fw_clk),
        .data_in  (core_flush_request),
        .data_out (core_flush_request_sync)
    );

    pe_sync u_firmware_flush_acknowledge_sync (
        .clk      (fw_clk),
        .data_in  (firmware_flush_acknowledge),
        .data_out (firmware_flush_acknowledge_sync)
    );

    pe_sync #(.WIDTH(7)) u_command_write_sync (
        .clk      (fw_clk),
        .data_in  (command_write_gray),
        .data_out (command_write_gray_sync)
    );

    pe_sync #(.WIDTH(7)) u_command_acknowledge_sync (
        .clk      (fw_clk),
        .data_in  (command_acknowledge_gray),
        .data_out (command_acknowledge_gray_sync)
    );

    pe_sync #(.WIDTH(7)) u_reply_read_sync (
        .clk      (fw_clk),
        .data_in  (reply_read_gray),
        .data_out (reply_read_gray_sync)
    );

    // Core side

    logic       command_accept;
    logic [6:0] acknowledge_step;
    logic [6:0] command_used_next;
    logic       reply_halt;
    logic       reply_scan;
    logic       reply_fetch;
    logic       reply_first_read;
    logic       reply_scan_idle;
    logic       reply_consume;
    logic       reply_capture;
    logic [6:0] reply_write_sync_pointer;
    logic       reply_is_sync;
    logic [6:0] acknowledge_next;
    logic [6:0] acknowledge_distance;
    logic [6:0] acknowledge_limit;
    logic       acknowledge_apply;

    // Flush both queues after a core reset, then send RESET
    always_ff @(posedge clk) begin
        if (reset) begin
            core_state <= CORE_FLUSH;
            core_flush_request <= 1'b1;
        end else begin
            case (core_state)
                CORE_FLUSH: begin
                    if (core_flush_acknowledge_sync) begin
                        core_state <= CORE_RELEASE;
                        core_flush_request <= 1'b0;
                    end
                end
                CORE_RELEASE: begin
                    if (!core_flush_acknowledge_sync) begin
                        core_state <= CORE_RESET_COMMAND;
                    end
                end
                CORE_RESET_COMMAND: begin
                    core_state <= CORE_RUN;
                end
                default: begin
                    core_state <= CORE_RUN;
                end
            endcase
        end
    end

    // Mark the last cycle of a core flush, after which the free count jumps from 0
    assign cmd_flush_end = core_state == CORE_RESET_COMMAND;

    // Hold each command one cycle before its SRAM write
    assign command_accept = cmd_valid & (core_state == CORE_RUN);

    always_ff @(posedge clk) begin
        if (reset) begin
            command_pending_valid <= 1'b0;
            command_pending_fields <= '0;
            command_pending_type <= '0;
        end else if (core_state == CORE_RESET_COMMAND) begin
            command_pending_valid <= 1'b1;
            command_pending_fields <= RESET_COMMAND[127:11];
            command_pending_type <= RESET_COMMAND[3:0];
        end else begin
            command_pending_valid <= command_accept;
            if (command_accept) begin
                command_pending_fields <= cmd_data[127:11];
                command_pending_type <= cmd_data[3:0];
            end
        end
    end

    // Insert the sequence number on the way into the SRAM
    assign command_write_word = {command_pending_fields, command_write_pointer, command_pending_type};

    always_ff @(posedge clk) begin
        if (reset) begin
            command_write_pointer <= '0;
            command_write_gray <= '0;
        end else if (command_pending_valid) begin
            command_write_pointer <= command_write_pointer + 7'd1;
            command_write_gray <= binary_to_gray(command_write_pointer + 7'd1);
        end
    end

    // Tell the core the number that a command written now gets
    assign cmd_sequence = command_write_pointer + 7'(command_pending_valid);

    // Sample the acknowledgment of each reply as the core side first reads it, in queue order
    always_ff @(posedge clk) begin
        if (reset) begin
            acknowledge_valid <= 1'b0;
            acknowledge_is_sync <= 1'b0;
            acknowledge_sequence <= '0;
        end else begin
            acknowledge_valid <= reply_scan_word_valid & reply_read_word[11];
            acknowledge_is_sync <= reply_scan_word_valid & (reply_read_word[3:0] == REPLY_SYNC);
            acknowledge_sequence <= reply_read_word[10:4];
        end
    end

    // Take acknowledgments that fall between the last one and the newest command
    assign acknowledge_next = acknowledge_sequence + 7'd1;
    assign acknowledge_distance = acknowledge_next - acknowledge_target;
    assign acknowledge_limit = command_write_pointer - acknowledge_target;
    assign acknowledge_apply = acknowledge_valid & (acknowledge_in_sync | acknowledge_is_sync) & (acknowledge_distance <= acknowledge_limit);

    always_ff @(posedge clk) begin
        if (reset) begin
            acknowledge_target <= '0;
            acknowledge_in_sync <= 1'b0;
        end else begin
            if (acknowledge_apply) begin
                acknowledge_target <= acknowledge_next;
            end
            if (acknowledge_is_sync) begin
                acknowledge_in_sync <= 1'b1;
            end
        end
    end

    // Step the crossing acknowledgment pointer one slot a cycle, because a cumulative acknowledgment can jump by many and the Gray code only tolerates one
    assign acknowledge_step = {6'd0, acknowledge_pointer != acknowledge_target};

    always_ff @(posedge clk) begin
        if (reset) begin
            acknowledge_pointer <= '0;
            command_acknowledge_gray <= '0;
        end else begin
            acknowledge_pointer <= acknowledge_pointer + acknowledge_step;
            command_acknowledge_gray <= binary_to_gray(acknowledge_pointer + acknowledge_step);
        end
    end

    // Count free slots from the stepped pointer that firmware also sees
    assign command_used_next = command_write_pointer + {6'd0, command_pending_valid} + {6'd0, command_accept | (core_state == CORE_RESET_COMMAND)} - acknowledge_pointer - acknowledge_step;

    always_ff @(posedge clk) begin
        if (reset) begin
            cmd_free <= '0;
        end else if ((core_state == CORE_RUN) | (core_state == CORE_RESET_COMMAND)) begin
            cmd_free <= 7'd64 - command_used_next;
        end else begin
            cmd_free <= '0;
        end
    end

    // Acknowledge a firmware flush only once every reply written before it has been read and the stepped pointer has caught up, so that the firmware side restarts from the final value.
    // Wait one cycle after the request, because the write pointer can settle a cycle after it.
    assign reply_scan_idle = (reply_scan_pointer == reply_write_sync_pointer) & !reply_scan_word_valid & !acknowledge_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            firmware_flush_seen <= 1'b0;
            firmware_flush_acknowledge <= 1'b0;
        end else begin
            firmware_flush_seen <= firmware_flush_request_sync;
            firmware_flush_acknowledge <= firmware_flush_request_sync & (firmware_flush_acknowledge | (firmware_flush_seen & reply_scan_idle & (acknowledge_pointer == acknowledge_target)));
        end
    end

    // Read replies into the SRAM output, then into the head register
    assign reply_halt = (core_state == CORE_FLUSH) | (core_state == CORE_RELEASE);
    assign reply_write_sync_pointer = gray_to_binary(reply_write_gray_sync);

    // Read ahead of a head that has waited a cycle, to apply the acknowledgments behind it. The buffered reply is overwritten and read again later.
    assign reply_scan = !reply_halt & reply_head_valid & reply_head_wait & (reply_scan_pointer != reply_write_sync_pointer) & (reply_buffer_valid | (reply_scan_pointer != reply_read_pointer));
    assign reply_fetch = !reply_halt & !reply_scan & (reply_read_pointer != reply_write_sync_pointer) & (!reply_buffer_valid | !reply_head_valid);
    assign reply_first_read = reply_scan | (reply_fetch & (reply_read_pointer == reply_scan_pointer));
    assign reply_read_enable = reply_fetch | reply_scan;
    assign reply_read_address = reply_scan ? reply_scan_pointer[5:0] : reply_read_pointer[5:0];
    assign reply_consume = reply_head_valid & !reply_halt & (reply_pop | !in_sync);
    assign reply_capture = reply_buffer_valid & (!reply_head_valid | reply_consume);
    assign reply_valid = reply_head_valid & in_sync & !reply_halt;

    // Release a slot to firmware when its reply enters the head register
    always_ff @(posedge clk) begin
        if (reset | reply_halt) begin
            reply_read_pointer <= '0;
            reply_release_pointer <= '0;
            reply_read_gray <= '0;
            reply_scan_pointer <= '0;
            reply_scan_word_valid <= 1'b0;
            reply_buffer_valid <= 1'b0;
            reply_head_valid <= 1'b0;
            reply_head_wait <= 1'b0;
        end else begin
            if (reply_fetch) begin
                reply_read_pointer <= reply_read_pointer + 7'd1;
            end else if (reply_scan & !reply_capture) begin
                reply_read_pointer <= reply_release_pointer;
            end
            if (reply_first_read) begin
                reply_scan_pointer <= reply_scan_pointer + 7'd1;
            end
            if (reply_capture) begin
                reply_release_pointer <= reply_release_pointer + 7'd1;
                reply_read_gray <= binary_to_gray(reply_release_pointer + 7'd1);
            end
            reply_scan_word_valid <= reply_first_read;
            reply_buffer_valid <= reply_fetch | (reply_buffer_valid & !reply_capture & !reply_scan);
            if (reply_capture) begin
                reply_head_valid <= 1'b1;
            end else if (reply_consume) begin
                reply_head_valid <= 1'b0;
            end
            reply_head_wait <= reply_head_valid & !reply_consume;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            reply_data <= '0;
        end else if (reply_capture & !reply_halt) begin
            reply_data <= reply_read_word;
        end
    end

    // Drop replies until SYNC
    assign reply_is_sync = (reply_data[3:0] == REPLY_SYNC);

    always_ff @(posedge clk) begin
        if (reset) begin
            in_sync <= 1'b0;
            dropped_reply <= 1'b0;
        end else begin
            dropped_reply <= reply_consume & !in_sync & !reply_is_sync;
            if (reply_consume & reply_is_sync) begin
                in_sync <= 1'b1;
            end
        end
    end

    // Firmware side

    logic       firmware_halt;
    logic [6:0] command_write_sync_pointer;
    logic [6:0] command_acknowledge_sync_pointer;
    logic [6:0] reply_read_sync_pointer;
    logic       command_load;
    logic       reply_accept;
    logic [6:0] reply_used;
    logic       reply_room;

    // Flush the reply queue after a firmware reset
    always_ff @(posedge fw_clk) begin
        if (fw_reset) begin
            firmware_state <= FIRMWARE_FLUSH;
            firmware_flush_request <= 1'b1;
        end else begin
            case (firmware_state)
                FIRMWARE_FLUSH: begin
                    if (firmware_flush_acknowledge_sync) begin
                        firmware_state <= FIRMWARE_RELEASE;
                        firmware_flush_request <= 1'b0;
                    end
                end
                FIRMWARE_RELEASE: begin
                    if (!firmware_flush_acknowledge_sync) begin
                        firmware_state <= FIRMWARE_RUN;
                    end
                end
                default: begin
                    firmware_state <= FIRMWARE_RUN;
                end
            endcase
        end
    end

    // Mark replies from a core flush until firmware takes the RESET written after it. A command offered
    // before the flush can still be taken after it, so only a command loaded after the flush ends the mark.
    always_ff @(posedge fw_clk) begin
        if (fw_reset | core_flush_request_sync) begin
            command_after_flush <= 1'b0;
        end else if (command_load & !firmware_halt) begin
            command_after_flush <= 1'b1;
        end
    end

    // Keep the mark through a firmware reset, because the same RESET is sent again after it
    always_ff @(posedge fw_clk) begin
        if (core_flush_request_sync) begin
            reset_command_pending <= 1'b1;
        end else if (fc_valid & fc_ready & command_after_flush) begin
            reset_command_pending <= 1'b0;
        end
    end

    // Acknowledge a core flush
    always_ff @(posedge fw_clk) begin
        if (fw_reset) begin
            core_flush_acknowledge <= 1'b0;
        end else begin
            core_flush_acknowledge <= core_flush_request_sync;
        end
    end

    // Stop command reads and reply writes while either flush is open
    assign firmware_halt = (firmware_state != FIRMWARE_RUN) | core_flush_request_sync;

    // Prefetch commands into the SRAM output behind fc_data
    assign command_write_sync_pointer = gray_to_binary(command_write_gray_sync);
    assign command_acknowledge_sync_pointer = gray_to_binary(command_acknowledge_gray_sync);
    assign command_load = command_buffer_valid & (!fc_valid | fc_ready);
    assign command_read_enable = !firmware_halt & (command_read_pointer != command_write_sync_pointer) & (!command_buffer_valid | command_load);

    // Restart from the oldest unacknowledged command after each halt, keeping a command already offered until firmware takes it
    always_ff @(posedge fw_clk) begin
        if (fw_reset) begin
            command_read_pointer <= '0;
            command_buffer_valid <= 1'b0;
            fc_valid <= 1'b0;
        end else if (firmware_halt) begin
            command_read_pointer <= command_acknowledge_sync_pointer;
            command_buffer_valid <= 1'b0;
            if (fc_ready) begin
                fc_valid <= 1'b0;
            end
        end else begin
            if (command_read_enable) begin
                command_read_pointer <= command_read_pointer + 7'd1;
            end
            command_buffer_valid <= command_read_enable | (command_buffer_valid & !command_load);
            if (command_load) begin
                fc_valid <= 1'b1;
            end else if (fc_ready) begin
                fc_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge fw_clk) begin
        if (fw_reset) begin
            fc_data <= '0;
        end else if (command_load & !firmware_halt) begin
            fc_data <= command_read_word;
        end
    end

    // Register each reply before its SRAM write
    assign reply_accept = fr_valid & fr_ready;
    assign reply_read_sync_pointer = gray_to_binary(reply_read_gray_sync);
    assign reply_used = reply_write_pointer + {6'd0, reply_input_valid} - reply_read_sync_pointer;
    assign reply_room = reply_accept ? (reply_used < 7'd63) : (reply_used < 7'd64);

    always_ff @(posedge fw_clk) begin
        if (fw_reset | firmware_halt) begin
            reply_input_valid <= 1'b0;
            fr_ready <= 1'b0;
        end else begin
            reply_input_valid <= reply_accept;
            fr_ready <= reply_room;
        end
    end

    // Keep the write pointer through a firmware reset, so that every reply taken before it is still executed. Only a core flush empties the reply queue.
    always_ff @(posedge fw_clk) begin
        if (core_flush_request_sync) begin
            reply_write_pointer <= '0;
            reply_write_gray <= '0;
        end else if (reply_input_valid) begin
            reply_write_pointer <= reply_write_pointer + 7'd1;
            reply_write_gray <= binary_to_gray(reply_write_pointer + 7'd1);
        end
    end

    always_ff @(posedge fw_clk) begin
        if (fw_reset) begin
            reply_input_data <= '0;
            reply_input_stale <= 1'b0;
        end else if (reply_accept) begin
            reply_input_data <= fr_data;
            reply_input_stale <= reset_command_pending;
        end
    end

    // Set type bit 3 of a marked reply. No reply type uses it, so the reply is never read as SYNC.
    assign reply_write_word = {reply_input_data[127:4], reply_input_data[3] | reply_input_stale, reply_input_data[2:0]};

    // Queue SRAMs, bits 63:0 in the low macro

    pe_sram_queue u_command_sram_low (
        .write_clock   (clk),
        .write_enable  (command_pending_valid),
        .write_address (command_write_pointer[5:0]),
        .write_data    (command_write_word[63:0]),
        .read_clock    (fw_clk),
        .read_enable   (command_read_enable),
        .read_address  (command_read_pointer[5:0]),
        .read_data     (command_read_word[63:0])
    );

    pe_sram_queue u_command_sram_high (
        .write_clock   (clk),
        .write_enable  (command_pending_valid),
        .write_address (command_write_pointer[5:0]),
        .write_data    (command_write_word[127:64]),
        .read_clock    (fw_clk),
        .read_enable   (command_read_enable),
        .read_address  (command_read_pointer[5:0]),
        .read_data     (command_read_word[127:64])
    );

    pe_sram_queue u_reply_sram_low (
        .write_clock   (fw_clk),
        .write_enable  (reply_input_valid),
        .write_address (reply_write_pointer[5:0]),
        .write_data    (reply_write_word[63:0]),
        .read_clock    (clk),
        .read_enable   (reply_read_enable),
        .read_address  (reply_read_address),
        .read_data     (reply_read_word[63:0])
    );

    pe_sram_queue u_reply_sram_high (
        .write_clock   (fw_clk),
        .write_enable  (reply_input_valid),
        .write_address (reply_write_pointer[5:0]),
        .write_data    (reply_write_word[127:64]),
        .read_clock    (clk),
        .read_enable   (reply_read_enable),
        .read_address  (reply_read_address),
        .read_data     (reply_read_word[127:64])
    );

endmodule
