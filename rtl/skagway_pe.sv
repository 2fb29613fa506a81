// Skagway-PE home slice

module skagway_pe #(
    parameter int PAT_DEPTH = 24,
    localparam int INDEX_WIDTH = $clog2(PAT_DEPTH)
) (
    // Ring stop request and reply
    input  logic         rq_valid,
    input  logic [95:0]  rq_data,
    output logic         rq_ready,
    output logic         rs_valid,
    output logic         rs_retry,
    output logic [4:0]   rs_src,
    output logic [15:0]  rs_tid,

    // Ring messages and acknowledgments
    output logic         sn_valid,
    output logic [127:0] sn_data,
    input  logic         sn_ready,
    input  logic         sa_valid,
    input  logic [63:0]  sa_data,
    output logic         sa_ready,

    // Firmware command and reply queues
    output logic         fc_valid,
    output logic [127:0] fc_data,
    input  logic         fc_ready,
    input  logic         fr_valid,
    input  logic [127:0] fr_data,
    output logic         fr_ready,

    // APB
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // Test
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out,
    input  logic         test_mode,

    // Clocks and resets
    input  logic         clk,
    input  logic         fw_clk,
    input  logic         pclk,
    input  logic         rst_n,
    input  logic         fw_rst_n,
    input  logic         presetn
);

    // Hold the PAT within its accepted depth, which the 6-bit entry indexes also bound
    if (PAT_DEPTH < 24 || PAT_DEPTH > 48) begin : g_depth_check
        $error("PAT_DEPTH is outside 24 to 48");
    end

    // Resets
    logic core_reset;
    logic firmware_reset;
    logic apb_reset;

    // Register bus
    logic        reg_write;
    logic        reg_read;
    logic [11:0] reg_address;
    logic [31:0] reg_write_data;
    logic [3:0]  reg_write_strobe;
    logic [31:0] reg_read_data;

    // Firmware-started action
    logic        action_eligible;
    logic        action_lookup;
    logic [95:0] action_word;
    logic        action_replay;
    logic [INDEX_WIDTH-1:0] action_entry_index;
    logic        action_take;
    logic        command_low;
    logic        action_waited;

    // D1 occupant and registers
    logic        occupant_valid;
    logic [3:0]  occupant_lookup_bank;
    logic        occupant_priority;
    logic [41:0] occupant_address;
    logic        d1_valid;
    logic        d1_action;
    logic        d1_lookup;
    logic        d1_reply;
    logic [4:0]  d1_reply_source;
    logic [15:0] d1_reply_tid;
    logic [95:0] d1_word;
    logic        d1_window_hit;
    logic [1:0]  d1_class;
    logic        d1_parity_error;
    logic        d1_decoded_lane_error;
    logic [5:0]  d1_operation;
    logic        r2_valid;
    logic [41:0] r2_address;

    // X3 reply
    logic        x3_reply;
    logic        x3_is_writeback;
    logic        x3_cam_hit;
    logic        x3_retry_other;
    logic        x3_writeback_retry;
    logic [4:0]  x3_reply_source;
    logic [15:0] x3_reply_tid;

    // Bank ports
    logic        lookup_lost;
    logic [3:0]  bank_lookup;
    logic [7:0]  bank_set [4];
    logic [28:0] bank_lookup_tag;
    logic [3:0]  bank_write_ways [4];
    logic [63:0] bank_write_entry [4];
    logic [3:0]  bank_result_valid;
    logic [3:0]  bank_hit;
    logic [1:0]  bank_way [4];
    logic [3:0]  bank_way_valid [4];
    logic [63:0] bank_entry [4];
    logic [3:0]  bank_parity_error;
    logic [3:0]  bank_scan_out;

    // Directory updates and forwarding
    logic        update_valid;
    logic [1:0]  update_bank;
    logic [7:0]  update_set;
    logic [1:0]  update_way;
    logic [62:0] update_entry;
    logic        update_parity_forced;
    logic        update_parity_value;
    logic [3:0]  forward_updated;
    logic [3:0]  forward_in_use;
    logic [3:0]  forward_tag_match;
    logic [62:0] forward_entry [4];
    logic [2:0]  stage_valid;
    logic [1:0]  stage_bank [3];
    logic        port_pressure;
    logic [3:0]  update_full_ahead;
    logic        directory_clear_done;

    // PAT
    logic [4:0]             x3_source;
    logic                   cam_hit;
    logic                   cam_hit_eviction;
    logic                   cam_hit_holder;
    logic                   cam_hit_waiting;
    logic [INDEX_WIDTH-1:0] cam_hit_index;
    logic                   merge;
    logic                   handoff;
    logic                   alloc_valid;
    logic                   alloc_reuse;
    logic [INDEX_WIDTH-1:0] alloc_index;
    logic [41:0]            alloc_address;
    logic [31:0]            alloc_holder;
    logic                   alloc_wait_firmware;
    logic                   alloc_snoop;
    logic                   alloc_wait_data;
    logic                   alloc_final;
    logic                   alloc_eviction;
    logic [INDEX_WIDTH-1:0] free_index;
    logic [5:0]             free_count;
    logic                   free_above_two;
    logic                   free_above_zero;
    logic                   done_valid;
    logic [INDEX_WIDTH-1:0] done_index;
    logic [PAT_DEPTH-1:0]   waiting_firmware;
    logic [PAT_DEPTH-1:0]   eviction_entry;
    logic [PAT_DEPTH-1:0]   issue_select;
    logic                   issue_snoop;
    logic                   issue_last;
    logic                   issue_finish;
    logic [PAT_DEPTH-1:0]   snoop_ready;
    logic [PAT_DEPTH-1:0]   finish_ready;
    logic [PAT_DEPTH-1:0]   holder_select;
    logic [31:0]            selected_holder;
    logic [PAT_DEPTH-1:0]   address_select;
    logic [41:0]            selected_address;

    // Payload SRAM
    logic                   payload_write_enable;
    logic [INDEX_WIDTH-1:0] payload_write_address;
    logic [45:0]            payload_write_data;
    logic                   payload_write_sequence;
    logic                   payload_read_enable;
    logic [INDEX_WIDTH-1:0] payload_read_address;
    logic [45:0]            payload_read_data;

    // Firmware queues
    logic         cmd_valid;
    logic [127:0] cmd_data;
    logic [6:0]   cmd_free;
    logic [6:0]   cmd_sequence;
    logic         cmd_flush_end;
    logic         reply_valid;
    logic [127:0] reply_data;
    logic         reply_pop;
    logic         dropped_reply;
    logic         stale_reply;
    logic         reply_dropped;
    logic         firmware_in_sync;

    // Messages and acknowledgments
    logic         message_valid;
    logic [127:0] message_data;
    logic         message_space;
    logic         ack_valid;
    logic [5:0]   ack_index;
    logic         ack_data;

    // Error events
    logic request_parity_error;
    logic directory_parity_error;
    logic no_window_error;

    // Reset synchronizers
    pe_reset_sync u_core_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset_out  (core_reset)
    );

    pe_reset_sync u_fw_reset_sync (
        .clk        (fw_clk),
        .reset_n_in (fw_rst_n),
        .test_mode  (test_mode),
        .reset_out  (firmware_reset)
    );

    pe_reset_sync u_apb_reset_sync (
        .clk        (pclk),
        .reset_n_in (presetn),
        .test_mode  (test_mode),
        .reset_out  (apb_reset)
    );

    // Ingress
    pe_ingress u_ingress (
        .clk                  (clk),
        .reset                (core_reset),
        .scan_en              (scan_en),
        .rq_valid             (rq_valid),
        .rq_data              (rq_data),
        .rq_ready             (rq_ready),
        .rs_valid             (rs_valid),
        .rs_retry             (rs_retry),
        .rs_src               (rs_src),
        .rs_tid               (rs_tid),
        .reg_write            (reg_write),
        .reg_read             (reg_read),
        .reg_address          (reg_address),
        .reg_write_data       (reg_write_data),
        .reg_write_strobe     (reg_write_strobe),
        .reg_read_data        (reg_read_data),
        .action_eligible      (action_eligible),
        .action_lookup        (action_lookup),
        .action_word          (action_word),
        .action_take          (action_take),
        .directory_clear_done (directory_clear_done),
        .port_pressure        (port_pressure),
        .command_low          (command_low),
        .action_waited        (action_waited),
        .occupant_valid       (occupant_valid),
        .occupant_lookup_bank (occupant_lookup_bank),
        .occupant_priority    (occupant_priority),
        .occupant_address     (occupant_address),
        .d1_valid             (d1_valid),
        .d1_action            (d1_action),
        .d1_lookup            (d1_lookup),
        .d1_reply             (d1_reply),
        .d1_reply_source      (d1_reply_source),
        .d1_reply_tid         (d1_reply_tid),
        .d1_word              (d1_word),
        .d1_window_hit        (d1_window_hit),
        .d1_class             (d1_class),
        .d1_parity_error      (d1_parity_error),
        .d1_decoded_lane_error (d1_decoded_lane_error),
        .d1_operation         (d1_operation),
        .x3_reply             (x3_reply),
        .x3_is_writeback      (x3_is_writeback),
        .x3_cam_hit           (x3_cam_hit),
        .x3_retry_other       (x3_retry_other),
        .x3_writeback_retry   (x3_writeback_retry),
        .x3_reply_source      (x3_reply_source),
        .x3_reply_tid         (x3_reply_tid)
    );

    // Pending-action table and its payload SRAM
    pe_pat #(.DEPTH(PAT_DEPTH)) u_pat (
        .clk                   (clk),
        .reset                 (core_reset),
        .scan_en               (scan_en),
        .compare_valid         (occupant_valid),
        .compare_address       (occupant_address),
        .compare_exclude       (action_take & action_replay),
        .compare_exclude_index (action_entry_index),
        .ahead_one_valid       (d1_valid),
        .ahead_one_address     (d1_word[47:6]),
        .ahead_two_valid       (r2_valid),
        .ahead_two_address     (r2_address),
        .x3_source             (x3_source),
        .cam_hit               (cam_hit),
        .cam_hit_eviction      (cam_hit_eviction),
        .cam_hit_holder        (cam_hit_holder),
        .cam_hit_waiting       (cam_hit_waiting),
        .cam_hit_index         (cam_hit_index),
        .merge                 (merge),
        .handoff               (handoff),
        .alloc_valid           (alloc_valid),
        .alloc_reuse           (alloc_reuse),
        .alloc_index           (alloc_index),
        .alloc_address         (alloc_address),
        .alloc_holder          (alloc_holder),
        .alloc_wait_firmware   (alloc_wait_firmware),
        .alloc_snoop           (alloc_snoop),
        .alloc_wait_data       (alloc_wait_data),
        .alloc_final           (alloc_final),
        .alloc_eviction        (alloc_eviction),
        .free_index            (free_index),
        .free_count            (free_count),
        .free_above_two        (free_above_two),
        .free_above_zero       (free_above_zero),
        .done_valid            (done_valid),
        .done_index            (done_index),
        .waiting_firmware      (waiting_firmware),
        .eviction_entry        (eviction_entry),
        .issue_select          (issue_select),
        .issue_snoop           (issue_snoop),
        .issue_last            (issue_last),
        .issue_finish          (issue_finish),
        .snoop_ready           (snoop_ready),
        .finish_ready          (finish_ready),
        .holder_select         (holder_select),
        .selected_holder       (selected_holder),
        .address_select        (address_select),
        .selected_address      (selected_address),
        .ack_valid             (ack_valid),
        .ack_index             (ack_index),
        .ack_data              (ack_data)
    );

    pe_sram_pat #(.DEPTH(PAT_DEPTH)) u_pat_sram (
        .clk            (clk),
        .write_enable   (payload_write_enable),
        .write_address  (payload_write_address),
        .write_data     (payload_write_data),
        .write_sequence (payload_write_sequence),
        .read_enable    (payload_read_enable),
        .read_address   (payload_read_address),
        .read_data      (payload_read_data)
    );

    // Bank ports
    assign stage_valid = {r2_valid, d1_valid, occupant_valid};
    assign stage_bank[0] = occupant_address[4:3];
    assign stage_bank[1] = d1_word[10:9];
    assign stage_bank[2] = r2_address[4:3];

    pe_bank_port u_bank_port (
        .clk                  (clk),
        .reset                (core_reset),
        .lookup_request       (occupant_lookup_bank),
        .lookup_priority      (occupant_priority),
        .lookup_set           (occupant_address[12:5]),
        .lookup_tag           (occupant_address[41:13]),
        .lookup_lost          (lookup_lost),
        .bank_lookup          (bank_lookup),
        .bank_set             (bank_set),
        .bank_lookup_tag      (bank_lookup_tag),
        .bank_write_ways      (bank_write_ways),
        .bank_write_entry     (bank_write_entry),
        .update_valid         (update_valid),
        .update_bank          (update_bank),
        .update_set           (update_set),
        .update_way           (update_way),
        .update_entry         (update_entry),
        .update_parity_forced (update_parity_forced),
        .update_parity_value  (update_parity_value),
        .forward_updated      (forward_updated),
        .forward_in_use       (forward_in_use),
        .forward_tag_match    (forward_tag_match),
        .forward_entry        (forward_entry),
        .stage_valid          (stage_valid),
        .stage_bank           (stage_bank),
        .port_pressure        (port_pressure),
        .update_full_ahead    (update_full_ahead),
        .directory_clear_done (directory_clear_done)
    );

    // Directory banks, west to east; each is its own scan segment
    pe_dir_bank u_bank0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .scan_in      (scan_in[0]),
        .scan_out     (bank_scan_out[0]),
        .lookup       (bank_lookup[0]),
        .set          (bank_set[0]),
        .lookup_tag   (bank_lookup_tag),
        .write_ways   (bank_write_ways[0]),
        .write_entry  (bank_write_entry[0]),
        .result_valid (bank_result_valid[0]),
        .hit          (bank_hit[0]),
        .way          (bank_way[0]),
        .way_valid    (bank_way_valid[0]),
        .entry        (bank_entry[0]),
        .parity_error (bank_parity_error[0])
    );

    pe_dir_bank u_bank1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .scan_in      (scan_in[1]),
        .scan_out     (bank_scan_out[1]),
        .lookup       (bank_lookup[1]),
        .set          (bank_set[1]),
        .lookup_tag   (bank_lookup_tag),
        .write_ways   (bank_write_ways[1]),
        .write_entry  (bank_write_entry[1]),
        .result_valid (bank_result_valid[1]),
        .hit          (bank_hit[1]),
        .way          (bank_way[1]),
        .way_valid    (bank_way_valid[1]),
        .entry        (bank_entry[1]),
        .parity_error (bank_parity_error[1])
    );

    pe_dir_bank u_bank2 (
        .clk          (clk),
        .scan_en      (scan_en),
        .scan_in      (scan_in[2]),
        .scan_out     (bank_scan_out[2]),
        .lookup       (bank_lookup[2]),
        .set          (bank_set[2]),
        .lookup_tag   (bank_lookup_tag),
        .write_ways   (bank_write_ways[2]),
        .write_entry  (bank_write_entry[2]),
        .result_valid (bank_result_valid[2]),
        .hit          (bank_hit[2]),
        .way          (bank_way[2]),
        .way_valid    (bank_way_valid[2]),
        .entry        (bank_entry[2]),
        .parity_error (bank_parity_error[2])
    );

    pe_dir_bank u_bank3 (
        .clk          (clk),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3]),
        .scan_out     (bank_scan_out[3]),
        .lookup       (bank_lookup[3]),
        .set          (bank_set[3]),
        .lookup_tag   (bank_lookup_tag),
        .write_ways   (bank_write_ways[3]),
        .write_entry  (bank_write_entry[3]),
        .result_valid (bank_result_valid[3]),
        .hit          (bank_hit[3]),
        .way          (bank_way[3]),
        .way_valid    (bank_way_valid[3]),
        .entry        (bank_entry[3]),
        .parity_error (bank_parity_error[3])
    );

    // Scan outputs are driven by the chains after scan insertion
    assign scan_out = {4'b0000, bank_scan_out};

    // Action unit
    pe_action #(.DEPTH(PAT_DEPTH)) u_action (
        .clk                    (clk),
        .reset                  (core_reset),
        .d1_valid               (d1_valid),
        .d1_action              (d1_action),
        .d1_lookup              (d1_lookup),
        .d1_reply               (d1_reply),
        .d1_reply_source        (d1_reply_source),
        .d1_reply_tid           (d1_reply_tid),
        .d1_word                (d1_word),
        .d1_window_hit          (d1_window_hit),
        .d1_class               (d1_class),
        .d1_parity_error        (d1_parity_error),
        .d1_decoded_lane_error  (d1_decoded_lane_error),
        .d1_operation           (d1_operation),
        .lookup_lost            (lookup_lost),
        .r2_valid               (r2_valid),
        .r2_address             (r2_address),
        .bank_result_valid      (bank_result_valid),
        .bank_hit               (bank_hit),
        .bank_way               (bank_way),
        .bank_way_valid         (bank_way_valid),
        .bank_entry             (bank_entry),
        .bank_parity_error      (bank_parity_error),
        .forward_updated        (forward_updated),
        .forward_in_use         (forward_in_use),
        .forward_tag_match      (forward_tag_match),
        .forward_entry          (forward_entry),
        .update_valid           (update_valid),
        .update_bank            (update_bank),
        .update_set             (update_set),
        .update_way             (update_way),
        .update_entry           (update_entry),
        .update_parity_forced   (update_parity_forced),
        .update_parity_value    (update_parity_value),
        .update_full_ahead      (update_full_ahead),
        .directory_clear_done   (directory_clear_done),
        .x3_source              (x3_source),
        .cam_hit                (cam_hit),
        .cam_hit_eviction       (cam_hit_eviction),
        .cam_hit_holder         (cam_hit_holder),
        .cam_hit_waiting        (cam_hit_waiting),
        .cam_hit_index          (cam_hit_index),
        .merge                  (merge),
        .handoff                (handoff),
        .alloc_valid            (alloc_valid),
        .alloc_reuse            (alloc_reuse),
        .alloc_index            (alloc_index),
        .alloc_address          (alloc_address),
        .alloc_holder           (alloc_holder),
        .alloc_wait_firmware    (alloc_wait_firmware),
        .alloc_snoop            (alloc_snoop),
        .alloc_wait_data        (alloc_wait_data),
        .alloc_final            (alloc_final),
        .alloc_eviction         (alloc_eviction),
        .free_index             (free_index),
        .free_above_two         (free_above_two),
        .free_above_zero        (free_above_zero),
        .done_valid             (done_valid),
        .done_index             (done_index),
        .waiting_firmware       (waiting_firmware),
        .eviction_entry         (eviction_entry),
        .issue_select           (issue_select),
        .issue_snoop            (issue_snoop),
        .issue_last             (issue_last),
        .issue_finish           (issue_finish),
        .snoop_ready            (snoop_ready),
        .finish_ready           (finish_ready),
        .holder_select          (holder_select),
        .selected_holder        (selected_holder),
        .address_select         (address_select),
        .selected_address       (selected_address),
        .payload_write_enable   (payload_write_enable),
        .payload_write_address  (payload_write_address),
        .payload_write_data     (payload_write_data),
        .payload_write_sequence (payload_write_sequence),
        .payload_read_enable    (payload_read_enable),
        .payload_read_address   (payload_read_address),
        .payload_read_data      (payload_read_data),
        .cmd_valid              (cmd_valid),
        .cmd_data               (cmd_data),
        .cmd_free               (cmd_free),
        .cmd_sequence           (cmd_sequence),
        .cmd_flush_end          (cmd_flush_end),
        .reply_valid            (reply_valid),
        .reply_data             (reply_data),
        .reply_pop              (reply_pop),
        .message_valid          (message_valid),
        .message_data           (message_data),
        .message_space          (message_space),
        .action_eligible        (action_eligible),
        .action_lookup          (action_lookup),
        .action_word            (action_word),
        .action_replay          (action_replay),
        .action_entry_index     (action_entry_index),
        .action_take            (action_take),
        .command_low            (command_low),
        .action_waited          (action_waited),
        .x3_reply               (x3_reply),
        .x3_is_writeback        (x3_is_writeback),
        .x3_cam_hit             (x3_cam_hit),
        .x3_retry_other         (x3_retry_other),
        .x3_writeback_retry     (x3_writeback_retry),
        .x3_reply_source        (x3_reply_source),
        .x3_reply_tid           (x3_reply_tid),
        .request_parity_error   (request_parity_error),
        .directory_parity_error (directory_parity_error),
        .no_window_error        (no_window_error),
        .stale_reply            (stale_reply)
    );

    // Message ports
    pe_msg u_msg (
        .clk                  (clk),
        .reset                (core_reset),
        .directory_clear_done (directory_clear_done),
        .message_valid        (message_valid),
        .message_data         (message_data),
        .message_space        (message_space),
        .sn_valid             (sn_valid),
        .sn_data              (sn_data),
        .sn_ready             (sn_ready),
        .sa_valid             (sa_valid),
        .sa_data              (sa_data),
        .sa_ready             (sa_ready),
        .ack_valid            (ack_valid),
        .ack_index            (ack_index),
        .ack_data             (ack_data)
    );

    // Firmware queues
    pe_fwq u_fwq (
        .clk           (clk),
        .reset         (core_reset),
        .cmd_valid     (cmd_valid),
        .cmd_data      (cmd_data),
        .cmd_free      (cmd_free),
        .cmd_sequence  (cmd_sequence),
        .cmd_flush_end (cmd_flush_end),
        .reply_valid   (reply_valid),
        .reply_data    (reply_data),
        .reply_pop     (reply_pop),
        .dropped_reply (dropped_reply),
        .in_sync       (firmware_in_sync),
        .fw_clk        (fw_clk),
        .fw_reset      (firmware_reset),
        .fc_valid      (fc_valid),
        .fc_data       (fc_data),
        .fc_ready      (fc_ready),
        .fr_valid      (fr_valid),
        .fr_data       (fr_data),
        .fr_ready      (fr_ready)
    );

    // Count replies dropped before SYNC and replies for a command that no entry waits for; the two never
    // come together because the core takes replies only once in sync
    assign reply_dropped = dropped_reply | stale_reply;

    // APB registers and bridge
    pe_apb u_apb (
        .pclk                   (pclk),
        .preset                 (apb_reset),
        .apb_psel               (apb_psel),
        .apb_penable            (apb_penable),
        .apb_pwrite             (apb_pwrite),
        .apb_paddr              (apb_paddr),
        .apb_pwdata             (apb_pwdata),
        .apb_pstrb              (apb_pstrb),
        .apb_prdata             (apb_prdata),
        .apb_pready             (apb_pready),
        .apb_pslverr            (apb_pslverr),
        .clk                    (clk),
        .reset                  (core_reset),
        .reg_write              (reg_write),
        .reg_read               (reg_read),
        .reg_address            (reg_address),
        .reg_write_data         (reg_write_data),
        .reg_write_strobe       (reg_write_strobe),
        .reg_read_data          (reg_read_data),
        .directory_clear_done   (directory_clear_done),
        .pat_free               (free_count),
        .command_free           (cmd_free),
        .firmware_in_sync       (firmware_in_sync),
        .request_parity_error   (request_parity_error),
        .directory_parity_error (directory_parity_error),
        .no_window_error        (no_window_error),
        .dropped_reply          (reply_dropped)
    );

endmodule
