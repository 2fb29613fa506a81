// Fast-path action unit

module pe_action #(
    parameter int DEPTH = 24,
    localparam int INDEX_WIDTH = $clog2(DEPTH)
) (
    input  logic                   clk,
    input  logic                   reset,

    // D1 registers
    input  logic                   d1_valid,
    input  logic                   d1_action,
    input  logic                   d1_lookup,
    input  logic                   d1_reply,
    input  logic [4:0]             d1_reply_source,
    input  logic [15:0]            d1_reply_tid,
    input  logic [95:0]            d1_word,
    input  logic                   d1_window_hit,
    input  logic [1:0]             d1_class,
    input  logic                   d1_parity_error,
    input  logic                   d1_decoded_lane_error,
    input  logic [5:0]             d1_operation,
    input  logic                   lookup_lost,

    // Request in X3
    output logic                   r2_valid,
    output logic [41:0]            r2_address,

    // Bank results
    input  logic [3:0]             bank_result_valid,
    input  logic [3:0]             bank_hit,
    input  logic [1:0]             bank_way [4],
    input  logic [3:0]             bank_way_valid [4],
    input  logic [63:0]            bank_entry [4],
    input  logic [3:0]             bank_parity_error,

    // Forwarding and directory updates
    input  logic [3:0]             forward_updated,
    input  logic [3:0]             forward_in_use,
    input  logic [3:0]             forward_tag_match,
    input  logic [62:0]            forward_entry [4],
    output logic                   update_valid,
    output logic [1:0]             update_bank,
    output logic [7:0]             update_set,
    output logic [1:0]             update_way,
    output logic [62:0]            update_entry,
    output logic                   update_parity_forced,
    output logic                   update_parity_value,
    input  logic [3:0]             update_full_ahead,
    input  logic                   directory_clear_done,

    // PAT
    output logic [4:0]             x3_source,
    input  logic                   cam_hit,
    input  logic                   cam_hit_eviction,
    input  logic                   cam_hit_holder,
    input  logic                   cam_hit_waiting,
    input  logic [INDEX_WIDTH-1:0] cam_hit_index,
    output logic                   merge,
    output logic                   handoff,
    output logic                   alloc_valid,
    output logic                   alloc_reuse,
    output logic [INDEX_WIDTH-1:0] alloc_index,
    output logic [41:0]            alloc_address,
    output logic [31:0]            alloc_holder,
    output logic                   alloc_wait_firmware,
    output logic                   alloc_snoop,
    output logic                   alloc_wait_data,
    output logic                   alloc_final,
    output logic                   alloc_eviction,
    input  logic [INDEX_WIDTH-1:0] free_index,
    input  logic                   free_above_two,
    input  logic                   free_above_zero,
    output logic                   done_valid,
    output logic [INDEX_WIDTH-1:0] done_index,
    input  logic [DEPTH-1:0]       waiting_firmware,
    input  logic [DEPTH-1:0]       eviction_entry,
    output logic [DEPTH-1:0]       issue_select,
    output logic                   issue_snoop,
    output logic                   issue_last,
    output logic                   issue_finish,
    input  logic [DEPTH-1:0]       snoop_ready,
    input  logic [DEPTH-1:0]       finish_ready,
    output logic [DEPTH-1:0]       holder_select,
    input  logic [31:0]            selected_holder,
    output logic [DEPTH-1:0]       address_select,
    input  logic [41:0]            selected_address,

    // Payload SRAM
    output logic                   payload_write_enable,
    output logic [INDEX_WIDTH-1:0] payload_write_address,
    output logic [45:0]            payload_write_data,
    output logic                   payload_write_sequence,
    output logic                   payload_read_enable,
    output logic [INDEX_WIDTH-1:0] payload_read_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [45:0]            payload_read_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // Firmware queues
    output logic                   cmd_valid,
    output logic [127:0]           cmd_data,
    input  logic [6:0]             cmd_free,
    input  logic [6:0]             cmd_sequence,
    input  logic                   cmd_flush_end,
    input  logic                   reply_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0]           reply_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                   reply_pop,

    // Message port
    output logic                   message_valid,
    output logic [127:0]           message_data,
    input  logic                   message_space,

    // Firmware-started action
    output logic                   action_eligible,
    output logic                   action_lookup,
    output logic [95:0]            action_word,
    output logic                   action_replay,
    output logic [INDEX_WIDTH-1:0] action_entry_index,
    input  logic                   action_take,
    output logic                   command_low,
    output logic                   action_waited,

    // X3 result for the reply
    output logic                   x3_reply,
    output logic                   x3_is_writeback,
    output logic                   x3_cam_hit,
    output logic                   x3_retry_other,
    output logic                   x3_writeback_retry,
    output logic [4:0]             x3_reply_source,
    output logic [15:0]            x3_reply_tid,

    // Error events
    output logic                   request_parity_error,
    output logic                   directory_parity_error,
    output logic                   no_window_error,
    output logic                   stale_reply
);

    // Message types
    localparam logic [3:0] GRANT_S = 4'd1;
    localparam logic [3:0] GRANT_E = 4'd2;
    localparam logic [3:0] GRANT_M = 4'd3;
    localparam logic [3:0] SNOOP_SHARED = 4'd4;
    localparam logic [3:0] SNOOP_INV = 4'd5;
    localparam logic [3:0] INVALIDATE = 4'd6;
    localparam logic [3:0] IO_READ = 4'd7;
    localparam logic [3:0] IO_WRITE = 4'd8;
    localparam logic [3:0] FW_DONE = 4'd9;

    // Command types
    localparam logic [3:0] COMMAND_NONE = 4'd0;
    localparam logic [3:0] COMMAND_REQUEST = 4'd1;
    localparam logic [3:0] COMMAND_ERROR = 4'd2;
    localparam logic [3:0] COMMAND_PARITY = 4'd3;
    localparam logic [3:0] COMMAND_DIR_PARITY = 4'd4;
    localparam logic [3:0] COMMAND_SET_FULL = 4'd5;

    // Reply types
    localparam logic [3:0] REPLY_DONE = 4'd1;
    localparam logic [3:0] REPLY_REPLAY = 4'd2;
    localparam logic [3:0] REPLY_EVICT = 4'd3;
    localparam logic [3:0] REPLY_DIR_WRITE = 4'd4;

    // Directory states
    localparam logic [1:0] STATE_I = 2'd0;
    localparam logic [1:0] STATE_S = 2'd1;
    localparam logic [1:0] STATE_E = 2'd2;
    localparam logic [1:0] STATE_M = 2'd3;

    // Window classes
    localparam logic [1:0] CLASS_IO = 2'd2;
    localparam logic [1:0] CLASS_FIRMWARE = 2'd3;

    typedef enum logic [2:0] {
        ACTION_EMPTY,
        ACTION_FETCH,
        ACTION_BUILD,
        ACTION_READY,
        ACTION_BUSY,
        ACTION_HOLD
    } action_state_t;

    typedef enum logic [1:0] {
        KIND_DONE,
        KIND_REPLAY,
        KIND_EVICT,
        KIND_DIR_WRITE
    } action_kind_t;

    // R2 registers
    logic        r2_action;
    logic        r2_lookup;
    logic        r2_reply;
    logic [4:0]  r2_reply_source;
    logic [15:0] r2_reply_tid;
    logic        r2_window_hit;
    logic [1:0]  r2_class;
    logic        r2_parity_error;
    logic        r2_decoded_lane_error;
    logic [5:0]  r2_operation;
    logic        r2_lost;
    logic [95:0] r2_word;
    logic [1:0]  r2_bank;
    logic [7:0]  r2_set;
    logic [28:0] r2_tag;
    logic [3:0]  r2_bank_select;
    logic [31:0] source_bit;

    // Credit guard
    logic        command_full_ahead;
    logic        update_full_selected;

    // Firmware-started action register
    action_state_t action_state;
    action_kind_t  action_kind;
    logic [5:0]    action_index;
    logic [1:0]    action_way;
    logic [62:0]   action_entry;
    logic          action_parity_forced;
    logic          action_parity_value;
    logic [3:0]    action_message;
    logic [14:0]   action_status;
    logic [6:0]    action_sequence;
    logic          sequence_match;
    logic          fetched_eviction;
    logic [2:0]    action_wait;
    logic          action_permit;
    logic          permit_eviction;
    logic          action_in_range;
    logic          action_fetch_read;
    logic [3:0]    reply_type;

    // Directory view after forwarding
    logic        result_valid;
    logic        result_hit;
    logic [1:0]  result_way;
    logic [3:0]  result_way_valid;
    logic [62:0] result_entry;
    logic        result_parity;
    logic        result_requester;
    logic        live_requester;
    logic [3:0]  forward_requester;
    logic [3:0]  way_requester;
    logic        live_match;
    logic        live_in_use;
    logic        live_tag_match;
    logic [3:0]  live_way;
    logic [3:0]  way_in_use;
    logic [3:0]  way_tag_match;
    logic [62:0] way_entry [4];
    logic        directory_hit;
    logic [1:0]  hit_way;
    logic [1:0]  free_way;
    logic        free_any;
    logic        bank_free;
    logic [1:0]  target_way;
    logic [1:0]  victim_way;
    logic [30:0] victim_entry;
    logic [3:0]  hit_select;
    logic [31:0] way_holder [4];
    logic [1:0]  target_state;
    logic [31:0] target_sharers;
    logic        owner_state;
    logic        owner_is_requester;

    // X3 decision
    logic        ring;
    logic        kind_replay;
    logic        kind_evict;
    logic        kind_dir_write;
    logic        request;
    logic        writeback;
    logic        io_operation;
    logic        known_operation;
    logic        shared_operation;
    logic        exclusive_operation;
    logic        is_parity;
    logic        is_error;
    logic        is_firmware_class;
    logic        is_io;
    logic        window_routed;
    logic        directory_request;
    logic        uses_directory;
    logic        directory_parity_case;
    logic        set_full_case;
    logic [3:0]  command_type;
    logic        needs_firmware;
    logic        fast;
    logic        writeback_plain;
    logic        parity_writeback_free;
    logic        evict_hit;
    logic        needs_entry;
    logic        command_short;
    logic        retry_command;
    logic        retry_entry;
    logic        retry_port;
    logic        action_retry;
    logic        ring_retry;
    logic        evict_live;
    logic        take;
    logic        snoop_owner;
    logic        self_owner;
    logic [31:0] fast_holder;
    logic [3:0]  fast_final;
    logic [3:0]  snoop_message;
    logic [1:0]  fast_state;
    logic [31:0] fast_sharers;
    logic        fast_update;
    logic        writeback_update;
    logic [3:0]  final_message;
    logic        memory_data;
    logic [1:0]  new_state;
    logic [31:0] new_sharers;
    logic        update_next;
    logic [127:0] command_word;
    logic        command_has_entry;
    logic [5:0]  command_index;
    logic [37:0] payload_fields;

    // Late writeback rule inputs
    logic x3_hit_fw_eviction;
    logic x3_requester_sharer;

    // Message engine
    logic                   engine_snoop;
    logic [INDEX_WIDTH-1:0] engine_index;
    logic [DEPTH-1:0]       engine_select;
    logic                   issue_valid;
    logic [INDEX_WIDTH-1:0] issue_index;
    logic [DEPTH-1:0]       fetch_select;
    logic [31:0]            engine_work;
    logic [DEPTH-1:0]       candidates;
    logic [DEPTH-1:0]       turn_mask;
    logic [DEPTH-1:0]       turn_candidates;
    logic [DEPTH-1:0]       pick_from;
    logic [DEPTH-1:0]       candidate_prefix;
    logic [DEPTH-1:0]       select_onehot;
    logic [DEPTH-1:0]       select_index_column [INDEX_WIDTH];
    logic [INDEX_WIDTH-1:0] select_index;
    logic                   select_any;
    logic                   select_snoop;
    logic                   engine_free;
    logic                   m0_load;
    logic                   m0_snoop;
    logic                   m0_finish;
    logic [31:0]            node_prefix;
    logic [31:0]            node_onehot;
    logic [31:0]            node_column [5];
    logic [4:0]             node;
    logic [31:0]            work_left;
    logic                   m1_valid;
    logic [INDEX_WIDTH-1:0] m1_index;
    logic                   m1_snoop;
    logic [4:0]             m1_node;
    logic                   m1_done;
    logic [3:0]             m1_type;
    logic [4:0]             m1_destination;
    logic                   m1_grant;
    logic [14:0]            m1_status;

    // Capture the R2 stage
    always_ff @(posedge clk) begin
        if (reset) begin
            r2_valid <= 1'b0;
            r2_action <= 1'b0;
            r2_lookup <= 1'b0;
            r2_reply <= 1'b0;
            r2_parity_error <= 1'b0;
            r2_decoded_lane_error <= 1'b0;
            r2_lost <= 1'b0;
        end else begin
            r2_valid <= d1_valid;
            r2_action <= d1_action;
            r2_lookup <= d1_lookup;
            r2_reply <= d1_reply;
            r2_parity_error <= d1_parity_error;
            r2_decoded_lane_error <= d1_decoded_lane_error;
            r2_lost <= lookup_lost | update_full_selected;
        end
    end

    // Clear a writeback's opcode bit when the command queue may be full at its X3, so that X3 reads an
    // unknown opcode and S6 retries it with no effect. Below 16 free slots only a writeback now in X3 can
    // take one first, and a ring stop that keeps its credit never gets this low. The count jumps from 0
    // to 63 as a core flush ends, so the guard stays off in the flush's last cycle and lets X3 decide.
    assign command_full_ahead = (cmd_free <= 7'(cmd_valid) + 7'(writeback)) & !cmd_flush_end;

    // Retry a request or action as a lost lookup when its bank's update queue could be full as its own
    // update joins it. A writeback loses its opcode bit as well, because X3 retries a lost lookup only
    // for other requests, and S6 alone would not retry it while the command queue has room.
    assign update_full_selected = update_full_ahead[d1_word[10:9]];

    always_ff @(posedge clk) begin
        r2_reply_source <= d1_reply_source;
        r2_reply_tid <= d1_reply_tid;
        r2_word <= d1_word;
        r2_window_hit <= d1_window_hit;
        r2_class <= d1_class;
        r2_operation <= {d1_operation[5:4], d1_operation[3] & !command_full_ahead & !update_full_selected, d1_operation[2:0]};
        r2_bank_select <= 4'b0001 << d1_word[10:9];
    end

    assign r2_address = r2_word[47:6];
    assign r2_bank = r2_word[10:9];
    assign r2_set = r2_word[18:11];
    assign r2_tag = r2_word[47:19];
    assign x3_source = r2_word[58:54];

    always_comb begin
        source_bit = '0;
        source_bit[x3_source] = 1'b1;
    end

    // Take the bank result of the request's bank
    always_comb begin
        result_hit = |(r2_bank_select & bank_hit);
        result_parity = |(r2_bank_select & bank_parity_error) & result_valid;
        result_way = '0;
        result_way_valid = '0;
        result_entry = '0;
        result_requester = 1'b0;
        for (int b = 0; b < 4; b++) begin
            result_way = result_way | ({2{r2_bank_select[b]}} & bank_way[b]);
            result_way_valid = result_way_valid | ({4{r2_bank_select[b]}} & bank_way_valid[b]);
            result_entry = result_entry | ({63{r2_bank_select[b]}} & bank_entry[b][62:0]);
            result_requester = result_requester | (r2_bank_select[b] & |(bank_entry[b][62:31] & source_bit));
        end
    end

    assign result_valid = |(r2_bank_select & bank_result_valid) & r2_lookup;

    // Forward the update decided one cycle earlier; R2 already forwarded the queue
    assign live_match = update_valid & (update_bank == r2_bank) & (update_set == r2_set);
    assign live_in_use = update_entry[30:29] != STATE_I;
    assign live_tag_match = update_entry[28:0] == r2_tag;
    assign live_requester = |(update_entry[62:31] & source_bit);

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            live_way[w] = live_match & (update_way == 2'(w));
            forward_requester[w] = |(forward_entry[w][62:31] & source_bit);
            if (live_way[w]) begin
                way_in_use[w] = live_in_use;
                way_tag_match[w] = live_in_use & live_tag_match;
                way_entry[w] = update_entry;
                way_requester[w] = live_requester;
            end else if (forward_updated[w]) begin
                way_in_use[w] = forward_in_use[w];
                way_tag_match[w] = forward_in_use[w] & forward_tag_match[w];
                way_entry[w] = forward_entry[w];
                way_requester[w] = forward_requester[w];
            end else begin
                way_in_use[w] = result_way_valid[w];
                way_tag_match[w] = result_hit & (result_way == 2'(w));
                way_entry[w] = result_entry;
                way_requester[w] = result_requester;
            end
        end
    end

    // Pick the hit way, else the way that the bank chose as free if it still is, else the lowest free way.
    // With none free the victim is the way that the bank chose, even when forwarding has replaced the block
    // that hit there, because X3 holds the entry of no other unforwarded way.
    assign directory_hit = |way_tag_match;
    assign free_any = ~&way_in_use;
    assign bank_free = !result_hit & !(&result_way_valid);
    assign hit_way = way_tag_match[0] ? 2'd0 : way_tag_match[1] ? 2'd1 : way_tag_match[2] ? 2'd2 : 2'd3;
    assign free_way = !way_in_use[0] ? 2'd0 : !way_in_use[1] ? 2'd1 : !way_in_use[2] ? 2'd2 : 2'd3;
    assign victim_way = (!free_any | (bank_free & !way_in_use[result_way])) ? result_way : free_way;
    assign target_way = directory_hit ? hit_way : victim_way;
    assign victim_entry = way_entry[victim_way][30:0];

    // Work out the hit way's outcome per way, then select; no hit selects nothing
    always_comb begin
        hit_select[0] = way_tag_match[0];
        hit_select[1] = way_tag_match[1] & !way_tag_match[0];
        hit_select[2] = way_tag_match[2] & !(|way_tag_match[1:0]);
        hit_select[3] = way_tag_match[3] & !(|way_tag_match[2:0]);
        target_state = '0;
        target_sharers = '0;
        owner_is_requester = 1'b0;
        fast_holder = '0;
        for (int w = 0; w < 4; w++) begin
            if (way_entry[w][30]) begin
                way_holder[w] = way_entry[w][62:31];
            end else if (exclusive_operation) begin
                way_holder[w] = way_entry[w][62:31] & ~source_bit;
            end else begin
                way_holder[w] = '0;
            end
            target_state = target_state | ({2{hit_select[w]}} & way_entry[w][30:29]);
            target_sharers = target_sharers | ({32{hit_select[w]}} & way_entry[w][62:31]);
            owner_is_requester = owner_is_requester | (hit_select[w] & way_requester[w]);
            fast_holder = fast_holder | ({32{hit_select[w]}} & way_holder[w]);
        end
    end

    assign owner_state = target_state[1];

    // Classify the action
    assign ring = r2_valid & !r2_action;
    assign kind_replay = r2_valid & r2_action & (action_kind == KIND_REPLAY);
    assign kind_evict = r2_valid & r2_action & (action_kind == KIND_EVICT);
    assign kind_dir_write = r2_valid & r2_action & (action_kind == KIND_DIR_WRITE);
    assign request = ring | kind_replay;
    assign writeback = ring & r2_operation[3];
    assign shared_operation = r2_operation[0];
    assign exclusive_operation = r2_operation[1] | r2_operation[2];
    assign io_operation = r2_operation[4] | r2_operation[5];
    assign known_operation = |r2_operation;

    assign is_parity = ring & r2_parity_error;
    // The window class goes first: every opcode in a firmware-only window, and every other than I/O in an I/O window, is a REQUEST
    assign window_routed = (r2_class == CLASS_FIRMWARE) | (r2_class == CLASS_IO);
    assign is_error = request & !is_parity & (!r2_window_hit | (!window_routed & (!known_operation | io_operation)));
    assign is_firmware_class = request & !is_parity & !is_error & ((r2_class == CLASS_FIRMWARE) | ((r2_class == CLASS_IO) & !io_operation));
    assign is_io = request & !is_parity & !is_error & (r2_class == CLASS_IO) & io_operation;
    assign directory_request = request & !is_parity & !is_error & !is_firmware_class & !is_io;
    assign evict_live = kind_evict & !cam_hit;
    assign uses_directory = (directory_request & !(writeback & cam_hit)) | evict_live;
    assign directory_parity_case = uses_directory & result_parity;
    assign set_full_case = directory_request & !writeback & !result_parity & !directory_hit & !free_any;

    always_comb begin
        if (is_parity) begin
            command_type = COMMAND_PARITY;
        end else if (is_error) begin
            command_type = COMMAND_ERROR;
        end else if (is_firmware_class) begin
            command_type = COMMAND_REQUEST;
        end else if (directory_parity_case) begin
            command_type = COMMAND_DIR_PARITY;
        end else if (set_full_case) begin
            command_type = COMMAND_SET_FULL;
        end else begin
            command_type = COMMAND_NONE;
        end
    end

    assign needs_firmware = command_type != COMMAND_NONE;
    assign fast = directory_request & !writeback & !needs_firmware;
    assign writeback_plain = writeback & directory_request & !cam_hit & !result_parity;

    // Free the owner's way when only lane 3 is wrong, because the address, opcode and source lie in lanes 0 to 2.
    // A read let in before firmware could repair the way would snoop a node that has given the block up, and hang.
    assign parity_writeback_free = writeback & is_parity & !r2_decoded_lane_error & r2_window_hit & !window_routed & !cam_hit & !result_parity & writeback_update;

    assign evict_hit = evict_live & !result_parity & directory_hit;
    assign needs_entry = (ring & !writeback & !is_parity) | evict_hit;

    // Retry rules; a writeback that the credit guard stops reaches X3 without its opcode bit, and an
    // action waits for a command slot or for room in its bank's update queue
    assign command_short = (cmd_free < 7'd16) | (cmd_valid & (cmd_free == 7'd16));
    assign retry_command = needs_firmware & !writeback & command_short;
    assign retry_entry = ring & needs_entry & !free_above_two;
    assign retry_port = ring & r2_lost;
    assign ring_retry = ring & !writeback & (cam_hit | retry_port | retry_command | retry_entry);
    assign action_retry = r2_action & (retry_command | r2_lost);
    assign take = r2_valid & !ring_retry & !action_retry;

    // Fast-path outcome; a read from the owner itself waits for the owner's writeback to join it
    assign snoop_owner = owner_state & !owner_is_requester;
    assign self_owner = owner_state & owner_is_requester;
    assign fast_final = exclusive_operation ? GRANT_M : ((directory_hit & !self_owner) ? GRANT_S : GRANT_E);
    assign fast_state = exclusive_operation ? STATE_M : (directory_hit ? STATE_S : STATE_E);
    assign fast_sharers = (shared_operation & directory_hit) ? (target_sharers | source_bit) : source_bit;
    assign fast_update = !(self_owner & (shared_operation | (target_state == STATE_M)));
    assign writeback_update = self_owner;

    always_comb begin
        if (kind_evict) begin
            snoop_message = owner_state ? SNOOP_INV : INVALIDATE;
        end else if (snoop_owner) begin
            snoop_message = shared_operation ? SNOOP_SHARED : SNOOP_INV;
        end else begin
            snoop_message = INVALIDATE;
        end
        if (is_io) begin
            final_message = r2_operation[4] ? IO_READ : IO_WRITE;
        end else begin
            final_message = fast_final;
        end
    end

    assign memory_data = !owner_state;

    // Directory update
    always_comb begin
        if (fast) begin
            new_state = fast_state;
            new_sharers = fast_sharers;
        end else begin
            new_state = STATE_I;
            new_sharers = '0;
        end
    end

    assign update_next = take & ((fast & fast_update) | (writeback_plain & writeback_update) | parity_writeback_free | evict_hit | kind_dir_write);

    always_ff @(posedge clk) begin
        if (reset) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= update_next;
        end
    end

    always_ff @(posedge clk) begin
        update_bank <= r2_bank;
        update_set <= r2_set;
        if (kind_dir_write) begin
            update_way <= action_way;
            update_entry <= action_entry;
        end else begin
            update_way <= target_way;
            update_entry <= {new_sharers, new_state, r2_tag};
        end
        update_parity_forced <= kind_dir_write & action_parity_forced;
        update_parity_value <= action_parity_value;
    end

    // PAT allocation; a REPLAY writes its own entry again
    assign alloc_valid = take & (needs_entry | kind_replay);
    assign alloc_reuse = kind_replay;
    assign alloc_index = kind_replay ? action_index[INDEX_WIDTH-1:0] : free_index;
    assign alloc_address = r2_address;
    assign alloc_holder = kind_evict ? target_sharers : fast_holder;
    assign alloc_wait_firmware = needs_firmware;
    assign alloc_snoop = kind_evict | (fast & !self_owner);
    assign alloc_wait_data = owner_state & (kind_evict ? (target_sharers != '0) : fast);
    assign alloc_final = !kind_evict;
    assign alloc_eviction = kind_evict;
    assign merge = take & writeback & directory_request & cam_hit;

    // A writeback with bad lane parity hands the entry that waits for its data to firmware
    assign handoff = take & writeback & is_parity & cam_hit_waiting;

    // Payload write, one cycle after allocation or handoff; a handoff writes the sequence number only
    always_ff @(posedge clk) begin
        if (reset) begin
            payload_write_enable <= 1'b0;
        end else begin
            payload_write_enable <= alloc_valid | handoff;
        end
    end

    always_ff @(posedge clk) begin
        payload_write_address <= handoff ? cam_hit_index : alloc_index;
        payload_write_sequence <= handoff;
        payload_fields <= {memory_data, snoop_message, final_message, r2_class, r2_word[53:48], r2_word[74:59], r2_word[58:54]};
    end

    // Store the sequence number that the entry's command gets in the same cycle
    assign payload_write_data = {1'b0, cmd_sequence, payload_fields};

    // Apply a DONE only to an entry that waits for the command that it names
    assign action_in_range = action_index < 6'(DEPTH);
    assign sequence_match = payload_read_data[44:38] == action_sequence;
    assign done_valid = (action_state == ACTION_BUILD) & (action_kind == KIND_DONE) & sequence_match;
    assign done_index = action_index[INDEX_WIDTH-1:0];
    assign fetched_eviction = |(eviction_entry & fetch_select);

    // Count a DONE or REPLAY dropped for an entry that does not wait for its command
    always_ff @(posedge clk) begin
        if (reset) begin
            stale_reply <= 1'b0;
        end else begin
            stale_reply <= ((action_state == ACTION_FETCH) & !action_fetch_read) | ((action_state == ACTION_BUILD) & !sequence_match);
        end
    end

    // Command to firmware
    assign command_has_entry = (ring & needs_entry) | kind_replay | handoff;
    assign command_index = handoff ? 6'(cam_hit_index) : (command_has_entry ? 6'(alloc_index) : 6'd63);

    always_comb begin
        command_word = '0;
        command_word[3:0] = command_type;
        command_word[16:11] = command_index;
        command_word[17] = command_has_entry;
        if (is_parity) begin
            command_word[113:18] = r2_word;
            command_word[114] = parity_writeback_free;
            command_word[119:118] = {2{parity_writeback_free}} & target_state;
            command_word[121:120] = {2{parity_writeback_free}} & hit_way;
        end else begin
            command_word[59:18] = r2_address;
            command_word[65:60] = r2_word[53:48];
            command_word[70:66] = r2_word[58:54];
            command_word[86:71] = r2_word[74:59];
            command_word[88:87] = r2_class;
            if (set_full_case) begin
                command_word[117:89] = victim_entry[28:0];
                command_word[119:118] = victim_entry[30:29];
                command_word[121:120] = victim_way;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            cmd_valid <= 1'b0;
        end else begin
            cmd_valid <= take & needs_firmware;
        end
    end

    always_ff @(posedge clk) begin
        cmd_data <= command_word;
    end

    // Count free command slots, including the command written this cycle
    assign command_low = (cmd_free < 7'd8) | (cmd_valid & (cmd_free == 7'd8));

    // X3 registers
    always_ff @(posedge clk) begin
        if (reset) begin
            x3_reply <= 1'b0;
            x3_is_writeback <= 1'b0;
            x3_cam_hit <= 1'b0;
            x3_retry_other <= 1'b0;
            x3_hit_fw_eviction <= 1'b0;
            x3_requester_sharer <= 1'b0;
            request_parity_error <= 1'b0;
            directory_parity_error <= 1'b0;
            no_window_error <= 1'b0;
        end else begin
            x3_reply <= r2_reply;
            x3_is_writeback <= writeback;
            x3_cam_hit <= cam_hit;
            x3_retry_other <= ring & (retry_port | retry_command | retry_entry);
            x3_hit_fw_eviction <= cam_hit_eviction;
            x3_requester_sharer <= cam_hit_eviction ? cam_hit_holder : (directory_hit & result_valid & owner_is_requester);
            request_parity_error <= take & is_parity;
            directory_parity_error <= take & (command_type == COMMAND_DIR_PARITY);
            no_window_error <= take & is_error;
        end
    end

    // Retry a writeback that hits a firmware eviction whose holders leave out its source.
    // The writeback has already passed X3, so the rule takes only one that wrote no command: a correct
    // writeback in a local or remote window, whose hit on a busy entry changes nothing else.
    assign x3_writeback_retry = x3_is_writeback & x3_hit_fw_eviction & !x3_requester_sharer & !cmd_valid;

    always_ff @(posedge clk) begin
        if (r2_reply) begin
            x3_reply_source <= r2_reply_source;
            x3_reply_tid <= r2_reply_tid;
        end
    end

    // Take replies one at a time; a DONE holds the register until its message leaves
    assign reply_type = reply_data[3:0];
    assign reply_pop = reply_valid & (action_state == ACTION_EMPTY);
    assign action_fetch_read = (action_state == ACTION_FETCH) & action_in_range & waiting_firmware[action_index[INDEX_WIDTH-1:0]];

    always_ff @(posedge clk) begin
        if (reset) begin
            action_state <= ACTION_EMPTY;
            action_wait <= '0;
        end else begin
            case (action_state)
                ACTION_EMPTY: begin
                    if (reply_pop) begin
                        case (reply_type)
                            REPLY_DONE: action_state <= ACTION_FETCH;
                            REPLY_REPLAY: action_state <= ACTION_FETCH;
                            REPLY_EVICT: action_state <= ACTION_READY;
                            REPLY_DIR_WRITE: action_state <= ACTION_READY;
                            default: action_state <= ACTION_EMPTY;
                        endcase
                    end
                end
                ACTION_FETCH: begin
                    if (action_fetch_read) begin
                        action_state <= ACTION_BUILD;
                    end else begin
                        action_state <= ACTION_EMPTY;
                    end
                end
                ACTION_BUILD: begin
                    if (!sequence_match) begin
                        action_state <= ACTION_EMPTY;
                    end else if ((action_kind == KIND_DONE) & fetched_eviction) begin
                        action_state <= ACTION_EMPTY;
                    end else if (action_kind == KIND_DONE) begin
                        action_state <= ACTION_HOLD;
                    end else begin
                        action_state <= ACTION_READY;
                    end
                end
                ACTION_READY: begin
                    if (action_take) begin
                        action_state <= ACTION_BUSY;
                    end
                end
                ACTION_BUSY: begin
                    if (r2_valid & r2_action) begin
                        if (action_retry) begin
                            action_state <= ACTION_READY;
                        end else begin
                            action_state <= ACTION_EMPTY;
                        end
                    end
                end
                ACTION_HOLD: begin
                    if (m1_valid & m1_done) begin
                        action_state <= ACTION_EMPTY;
                    end
                end
                default: begin
                    action_state <= ACTION_EMPTY;
                end
            endcase
            if ((action_state == ACTION_READY) & action_eligible & !action_take) begin
                if (action_wait != 3'd4) begin
                    action_wait <= action_wait + 3'd1;
                end
            end else begin
                action_wait <= '0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reply_pop) begin
            action_index <= reply_data[17:12];
            action_way <= reply_data[61:60];
            action_entry <= reply_data[124:62];
            action_parity_forced <= reply_data[125];
            action_parity_value <= reply_data[126];
            action_message <= reply_data[65:62];
            action_status <= reply_data[80:66];
            action_sequence <= reply_data[87:81];
            case (reply_type)
                REPLY_REPLAY: action_kind <= KIND_REPLAY;
                REPLY_EVICT: action_kind <= KIND_EVICT;
                REPLY_DIR_WRITE: action_kind <= KIND_DIR_WRITE;
                default: action_kind <= KIND_DONE;
            endcase
            action_word <= '0;
            if (reply_type == REPLY_EVICT) begin
                action_word[47:6] <= reply_data[59:18];
            end
            if (reply_type == REPLY_DIR_WRITE) begin
                action_word[10:9] <= reply_data[22:21];
                action_word[18:11] <= reply_data[30:23];
                action_word[47:19] <= reply_data[90:62];
            end
        end else if (action_state == ACTION_BUILD) begin
            action_word[47:6] <= selected_address;
            action_word[53:48] <= payload_read_data[26:21];
            action_word[58:54] <= payload_read_data[4:0];
            action_word[74:59] <= payload_read_data[20:5];
        end
    end

    // Offer the action to D1 when its bank port is free and, for an eviction, an entry is free
    assign action_lookup = (action_kind == KIND_REPLAY) | (action_kind == KIND_EVICT);
    assign action_replay = action_kind == KIND_REPLAY;
    assign action_entry_index = action_index[INDEX_WIDTH-1:0];
    assign action_eligible = (action_state == ACTION_READY) & action_permit;
    assign action_waited = action_wait == 3'd4;

    // Permit entry once the directory is clear and, for an eviction, an entry was free a cycle ago. The
    // kind is taken from the reply as it is popped, because a permit worked out from the previous action's
    // kind let an eviction popped behind a REPLAY or DIR_WRITE into D1 with the PAT full.
    assign permit_eviction = reply_pop ? (reply_type == REPLY_EVICT) : (action_kind == KIND_EVICT);

    always_ff @(posedge clk) begin
        if (reset) begin
            action_permit <= 1'b0;
        end else begin
            action_permit <= directory_clear_done & (!permit_eviction | free_above_zero);
        end
    end

    // Message engine, M0: pick the first entry after the last one picked that is ready for a snoop run or
    // for its finish, wrapping round to the lowest. A fixed lowest-first order starved the high entries,
    // where the PAT reserve puts evictions, because the free list refills the low entries first. While a
    // DONE holds the reply register only its entry is picked, so that other entries can't stall the reply
    // queue. An entry handed over by a parity writeback may still owe its snoops then, so they stay eligible.
    assign candidates = (snoop_ready | finish_ready) & ((action_state == ACTION_HOLD) ? fetch_select : '1);
    assign turn_candidates = candidates & turn_mask;
    assign pick_from = (|turn_candidates) ? turn_candidates : candidates;

    always_comb begin
        candidate_prefix = pick_from;
        for (int step = 1; step < DEPTH; step = step * 2) begin
            candidate_prefix = candidate_prefix | (candidate_prefix << step);
        end
        select_onehot = pick_from & ~(candidate_prefix << 1);
        for (int b = 0; b < INDEX_WIDTH; b++) begin
            for (int e = 0; e < DEPTH; e++) begin
                select_index_column[b][e] = select_onehot[e] & e[b];
            end
            select_index[b] = |select_index_column[b];
        end
    end

    assign select_any = |candidates;
    assign select_snoop = |(select_onehot & snoop_ready);
    assign holder_select = select_onehot;

    // Step through the holders in ascending node order
    always_comb begin
        node_prefix = engine_work;
        for (int step = 1; step < 32; step = step * 2) begin
            node_prefix = node_prefix | (node_prefix << step);
        end
        node_onehot = engine_work & ~(node_prefix << 1);
        for (int b = 0; b < 5; b++) begin
            for (int n = 0; n < 32; n++) begin
                node_column[b][n] = node_onehot[n] & n[b];
            end
            node[b] = |node_column[b];
        end
        work_left = engine_work & ~node_onehot;
    end

    // The REPLAY fetch owns the SRAM read port for its cycle
    assign engine_free = !engine_snoop & (action_state != ACTION_FETCH);
    assign m0_load = engine_free & select_any & select_snoop;
    assign m0_finish = engine_free & select_any & !select_snoop & message_space;
    assign m0_snoop = engine_snoop & (action_state != ACTION_FETCH) & message_space;

    assign issue_valid = m0_snoop | m0_finish;
    assign issue_index = engine_snoop ? engine_index : select_index;
    assign issue_select = (m0_snoop ? engine_select : '0) | (m0_finish ? select_onehot : '0);
    assign issue_snoop = m0_snoop;
    assign issue_last = m0_snoop & (work_left == '0);
    assign issue_finish = m0_finish;

    assign payload_read_enable = issue_valid | action_fetch_read;
    assign payload_read_address = (action_state == ACTION_FETCH) ? action_index[INDEX_WIDTH-1:0] : issue_index;

    // Pass the turn to the entries above the one picked
    always_ff @(posedge clk) begin
        if (reset) begin
            turn_mask <= '0;
        end else if (m0_load | m0_finish) begin
            turn_mask <= candidate_prefix << 1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            engine_snoop <= 1'b0;
        end else if (m0_load) begin
            engine_snoop <= 1'b1;
        end else if (issue_last) begin
            engine_snoop <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (m0_load) begin
            engine_index <= select_index;
            engine_select <= select_onehot;
            engine_work <= selected_holder;
        end else if (m0_snoop) begin
            engine_work <= work_left;
        end
    end

    // M1: the payload is out of the SRAM; build the message
    always_ff @(posedge clk) begin
        if (reset) begin
            m1_valid <= 1'b0;
        end else begin
            m1_valid <= m0_snoop | m0_finish;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_valid) begin
            m1_index <= issue_index;
            m1_snoop <= m0_snoop;
            m1_node <= node;
            m1_done <= m0_finish & (action_state == ACTION_HOLD) & |(select_onehot & fetch_select);
        end
    end

    // Select the CAM address for M1, or for the REPLAY being built
    always_comb begin
        for (int e = 0; e < DEPTH; e++) begin
            fetch_select[e] = action_index == 6'(e);
        end
    end

    always_ff @(posedge clk) begin
        address_select <= (action_state == ACTION_FETCH) ? fetch_select : issue_select;
    end

    always_comb begin
        if (m1_snoop) begin
            m1_type = payload_read_data[36:33];
            m1_destination = m1_node;
        end else begin
            m1_type = (m1_done & (action_message != '0)) ? action_message : payload_read_data[32:29];
            m1_destination = payload_read_data[4:0];
        end
        m1_grant = (m1_type == GRANT_S) | (m1_type == GRANT_E) | (m1_type == GRANT_M);
        m1_status = (m1_done & (action_message == FW_DONE)) ? action_status : '0;
    end

    assign message_valid = m1_valid;
    assign message_data = {32'd0, m1_status, m1_grant & (m1_done | payload_read_data[37]), payload_read_data[28:27], selected_address, 6'(m1_index), payload_read_data[20:5], payload_read_data[4:0], m1_destination, m1_type};

endmodule
