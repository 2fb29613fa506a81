// Pending-action table

module pe_pat #(
    parameter int DEPTH = 24,
    localparam int INDEX_WIDTH = $clog2(DEPTH)
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   scan_en,

    // D1 compare
    input  logic                   compare_valid,
    input  logic [41:0]            compare_address,
    input  logic                   compare_exclude,
    input  logic [INDEX_WIDTH-1:0] compare_exclude_index,
    input  logic                   ahead_one_valid,
    input  logic [41:0]            ahead_one_address,
    input  logic                   ahead_two_valid,
    input  logic [41:0]            ahead_two_address,

    // X3 hit
    input  logic [4:0]             x3_source,
    output logic                   cam_hit,
    output logic                   cam_hit_eviction,
    output logic                   cam_hit_holder,
    output logic                   cam_hit_waiting,
    output logic [INDEX_WIDTH-1:0] cam_hit_index,
    input  logic                   merge,
    input  logic                   handoff,

    // X3 allocation
    input  logic                   alloc_valid,
    input  logic                   alloc_reuse,
    input  logic [INDEX_WIDTH-1:0] alloc_index,
    input  logic [41:0]            alloc_address,
    input  logic [31:0]            alloc_holder,
    input  logic                   alloc_wait_firmware,
    input  logic                   alloc_snoop,
    input  logic                   alloc_wait_data,
    input  logic                   alloc_final,
    input  logic                   alloc_eviction,
    output logic [INDEX_WIDTH-1:0] free_index,
    output logic [5:0]             free_count,
    output logic                   free_above_two,
    output logic                   free_above_zero,

    // Firmware DONE
    input  logic                   done_valid,
    input  logic [INDEX_WIDTH-1:0] done_index,
    output logic [DEPTH-1:0]       waiting_firmware,
    output logic [DEPTH-1:0]       eviction_entry,

    // Message engine
    input  logic [DEPTH-1:0]       issue_select,
    input  logic                   issue_snoop,
    input  logic                   issue_last,
    input  logic                   issue_finish,
    output logic [DEPTH-1:0]       snoop_ready,
    output logic [DEPTH-1:0]       finish_ready,
    input  logic [DEPTH-1:0]       holder_select,
    output logic [31:0]            selected_holder,
    input  logic [DEPTH-1:0]       address_select,
    output logic [41:0]            selected_address,

    // Snoop acknowledgments
    input  logic                   ack_valid,
    input  logic [5:0]             ack_index,
    input  logic                   ack_data
);

    // Entry state
    logic [DEPTH-1:0] entry_valid;
    logic [DEPTH-1:0] retiring;
    logic [DEPTH-1:0] wait_firmware;
    logic [DEPTH-1:0] snoop_pending;
    logic [DEPTH-1:0] wait_data;
    logic [DEPTH-1:0] final_pending;
    logic [DEPTH-1:0] eviction;
    logic [5:0]       ack_count [DEPTH];
    logic [41:0]      entry_address [DEPTH];
    logic [31:0]      entry_holder [DEPTH];
    logic [DEPTH-1:0] entry_clock;

    // Write strobes
    logic [DEPTH-1:0] alloc_write;
    logic [DEPTH-1:0] done_write;
    logic [DEPTH-1:0] ack_write;
    logic [DEPTH-1:0] merge_write;
    logic [DEPTH-1:0] handoff_write;
    logic [DEPTH-1:0] count_up;
    logic [DEPTH-1:0] count_down;

    // Allocation register, applied to the entry one cycle after X3
    logic                   pending_valid;
    logic                   pending_reuse;
    logic [INDEX_WIDTH-1:0] pending_index;
    logic [41:0]            pending_address;
    logic [31:0]            pending_holder;
    logic                   pending_wait_firmware;
    logic                   pending_snoop;
    logic                   pending_wait_data;
    logic                   pending_final;
    logic                   pending_eviction;
    logic                   pending_merge;
    logic                   pending_handoff;
    logic [DEPTH-1:0]       last_alloc;
    logic                   pending_match;
    logic                   alloc_new;

    // CAM pipeline
    logic [DEPTH-1:0] compare_hits;
    logic             ahead_one_match;
    logic             ahead_two_match;
    logic [DEPTH-1:0] r2_hits;
    logic             r2_ahead_one;
    logic             r2_ahead_two;
    logic [DEPTH-1:0] x3_entry_hits;
    logic             x3_ahead_one;
    logic [DEPTH-1:0] x3_written_hits;
    logic             x3_pending_hit;
    logic [31:0]      source_bit;
    logic [DEPTH-1:0] holder_source;
    logic             pending_holder_source;
    logic [DEPTH-1:0] waiting_hits;
    logic             pending_waiting;
    logic [DEPTH-1:0] hit_index_column [INDEX_WIDTH];

    // Retirement
    logic [DEPTH-1:0] settled;
    logic [DEPTH-1:0] quiet_ready;
    logic [DEPTH-1:0] quiet_prefix;
    logic [DEPTH-1:0] quiet_select;
    logic             engine_retired;
    logic             quiet_retired;

    // Free list
    logic [DEPTH-1:0] free_vector;
    logic [DEPTH-1:0] free_prefix;
    logic [DEPTH-1:0] free_first;
    logic [DEPTH-1:0] free_index_column [INDEX_WIDTH];
    logic [DEPTH-1:0] holder_column [32];
    logic [DEPTH-1:0] address_column [42];

    // Register the allocation decided in X3
    always_ff @(posedge clk) begin
        if (reset) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= alloc_valid;
        end
    end

    always_ff @(posedge clk) begin
        pending_reuse <= alloc_reuse;
        pending_index <= alloc_index;
        pending_address <= alloc_address;
        pending_holder <= alloc_holder;
        pending_wait_firmware <= alloc_wait_firmware;
        pending_snoop <= alloc_snoop;
        pending_wait_data <= alloc_wait_data;
        pending_final <= alloc_final;
        pending_eviction <= alloc_eviction;
    end

    // Decode the strobes for each entry
    always_comb begin
        for (int e = 0; e < DEPTH; e++) begin
            last_alloc[e] = pending_valid & (pending_index == INDEX_WIDTH'(e));
            done_write[e] = done_valid & (done_index == INDEX_WIDTH'(e));
            ack_write[e] = ack_valid & (ack_index == 6'(e));
            count_up[e] = issue_select[e] & issue_snoop;
            count_down[e] = ack_write[e] & (ack_count[e] != 6'd0);
        end
    end

    assign alloc_write = last_alloc;

    // Compare in D1, including the allocation not yet written; an entry in its retiring cycle no longer matches
    assign pending_match = pending_valid & (pending_address == compare_address);

    always_comb begin
        for (int e = 0; e < DEPTH; e++) begin
            compare_hits[e] = compare_valid & ((entry_valid[e] & !retiring[e] & (entry_address[e] == compare_address)) | (last_alloc[e] & pending_match));
            if (compare_exclude && compare_exclude_index == INDEX_WIDTH'(e)) begin
                compare_hits[e] = 1'b0;
            end
        end
    end

    assign ahead_one_match = compare_valid & ahead_one_valid & (ahead_one_address == compare_address);
    assign ahead_two_match = compare_valid & ahead_two_valid & (ahead_two_address == compare_address);

    always_ff @(posedge clk) begin
        if (reset) begin
            r2_hits <= '0;
            r2_ahead_one <= 1'b0;
            r2_ahead_two <= 1'b0;
            x3_entry_hits <= '0;
            x3_ahead_one <= 1'b0;
        end else begin
            r2_hits <= compare_hits;
            r2_ahead_one <= ahead_one_match;
            r2_ahead_two <= ahead_two_match;
            x3_entry_hits <= (r2_hits & ~retiring) | (r2_ahead_two ? last_alloc : '0);
            x3_ahead_one <= r2_ahead_one;
        end
    end

    // Resolve the hit in X3: written entries less those retiring, and the request one ahead, whose entry is still pending
    assign x3_written_hits = x3_entry_hits & ~retiring;
    assign x3_pending_hit = x3_ahead_one & pending_valid;

    always_comb begin
        source_bit = '0;
        source_bit[x3_source] = 1'b1;
        for (int e = 0; e < DEPTH; e++) begin
            holder_source[e] = |(entry_holder[e] & source_bit);
        end
    end

    assign pending_holder_source = |(pending_holder & source_bit);
    assign cam_hit = |x3_written_hits | x3_pending_hit;
    assign cam_hit_eviction = |(x3_written_hits & eviction) | (x3_pending_hit & pending_eviction);
    assign cam_hit_holder = |(x3_written_hits & holder_source) | (x3_pending_hit & pending_holder_source);
    assign merge_write = merge ? (x3_written_hits & holder_source) : '0;
    assign pending_merge = merge & x3_pending_hit & pending_holder_source;

    // Hand a hit entry that waits for data to firmware
    assign waiting_hits = x3_written_hits & wait_data;
    assign pending_waiting = x3_pending_hit & pending_wait_data;
    assign cam_hit_waiting = |waiting_hits | pending_waiting;
    assign handoff_write = handoff ? waiting_hits : '0;
    assign pending_handoff = handoff & pending_waiting;

    always_comb begin
        for (int b = 0; b < INDEX_WIDTH; b++) begin
            for (int e = 0; e < DEPTH; e++) begin
                hit_index_column[b][e] = waiting_hits[e] & e[b];
            end
            cam_hit_index[b] = pending_waiting ? pending_index[b] : |hit_index_column[b];
        end
    end

    // Entry control state
    always_ff @(posedge clk) begin
        for (int e = 0; e < DEPTH; e++) begin
            if (reset) begin
                entry_valid[e] <= 1'b0;
                retiring[e] <= 1'b0;
                wait_firmware[e] <= 1'b0;
                snoop_pending[e] <= 1'b0;
                wait_data[e] <= 1'b0;
                final_pending[e] <= 1'b0;
                eviction[e] <= 1'b0;
                ack_count[e] <= '0;
            end else if (alloc_write[e]) begin
                entry_valid[e] <= 1'b1;
                retiring[e] <= 1'b0;
                wait_firmware[e] <= pending_wait_firmware | pending_handoff;
                snoop_pending[e] <= pending_snoop & |pending_holder;
                wait_data[e] <= pending_wait_data & !pending_merge & !pending_handoff;
                final_pending[e] <= pending_final & !pending_wait_firmware;
                eviction[e] <= pending_eviction;
                ack_count[e] <= '0;
            end else begin
                if (retiring[e]) begin
                    entry_valid[e] <= 1'b0;
                    retiring[e] <= 1'b0;
                end else if ((issue_select[e] & issue_finish) | quiet_select[e]) begin
                    retiring[e] <= 1'b1;
                end
                if (done_write[e]) begin
                    wait_firmware[e] <= 1'b0;
                    final_pending[e] <= !eviction[e];
                end
                if (handoff_write[e]) begin
                    wait_firmware[e] <= 1'b1;
                end
                if (issue_select[e] & issue_last) begin
                    snoop_pending[e] <= 1'b0;
                end
                if ((ack_write[e] & ack_data) | merge_write[e] | handoff_write[e]) begin
                    wait_data[e] <= 1'b0;
                end
                if (count_up[e] & !count_down[e]) begin
                    ack_count[e] <= ack_count[e] + 6'd1;
                end else if (count_down[e] & !count_up[e]) begin
                    ack_count[e] <= ack_count[e] - 6'd1;
                end
            end
        end
    end

    // Block address and holder vector, written only at allocation
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        pe_clock_gate u_gate (
            .clk         (clk),
            .enable      (alloc_write[e]),
            .test_enable (scan_en),
            .gated_clock (entry_clock[e])
        );

        logic [41:0] address;
        logic [31:0] holder;

        always_ff @(posedge entry_clock[e]) begin
            address <= pending_address;
            holder <= pending_holder;
        end

        assign entry_address[e] = address;
        assign entry_holder[e] = holder;
    end

    // Entries ready for the message engine; the payload is written in the same cycle as the entry
    always_comb begin
        for (int e = 0; e < DEPTH; e++) begin
            snoop_ready[e] = entry_valid[e] & !retiring[e] & snoop_pending[e];
            settled[e] = entry_valid[e] & !retiring[e] & !wait_firmware[e] & !snoop_pending[e] & (ack_count[e] == 6'd0) & !wait_data[e];
        end
    end

    assign finish_ready = settled & final_pending;
    assign quiet_ready = settled & ~final_pending;

    // Retire the lowest settled entry without a final message at once, beside the message engine,
    // so that an eviction frees its block as soon as its acknowledgments are in
    always_comb begin
        quiet_prefix = quiet_ready;
        for (int step = 1; step < DEPTH; step = step * 2) begin
            quiet_prefix = quiet_prefix | (quiet_prefix << step);
        end
        quiet_select = quiet_ready & ~(quiet_prefix << 1);
    end
    assign waiting_firmware = entry_valid & wait_firmware;
    assign eviction_entry = entry_valid & eviction;

    // Engine reads
    always_comb begin
        for (int j = 0; j < 32; j++) begin
            for (int e = 0; e < DEPTH; e++) begin
                holder_column[j][e] = holder_select[e] & entry_holder[e][j];
            end
            selected_holder[j] = |holder_column[j];
        end
    end

    always_comb begin
        for (int j = 0; j < 42; j++) begin
            for (int e = 0; e < DEPTH; e++) begin
                address_column[j][e] = address_select[e] & entry_address[e][j];
            end
            selected_address[j] = |address_column[j];
        end
    end
    // Lowest free entry, skipping the one pending
    assign free_vector = ~entry_valid & ~last_alloc;

    always_comb begin
        free_prefix = free_vector;
        for (int step = 1; step < DEPTH; step = step * 2) begin
            free_prefix = free_prefix | (free_prefix << step);
        end
        free_first = free_vector & ~(free_prefix << 1);
        for (int b = 0; b < INDEX_WIDTH; b++) begin
            for (int e = 0; e < DEPTH; e++) begin
                free_index_column[b][e] = free_first[e] & e[b];
            end
            free_index[b] = |free_index_column[b];
        end
    end

    // Count free entries as written; the engine and the quiet path each retire at most one a cycle
    assign alloc_new = pending_valid & !pending_reuse;

    always_ff @(posedge clk) begin
        if (reset) begin
            engine_retired <= 1'b0;
            quiet_retired <= 1'b0;
        end else begin
            engine_retired <= issue_finish;
            quiet_retired <= |quiet_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            free_count <= 6'(DEPTH);
        end else begin
            free_count <= free_count + 6'(engine_retired) + 6'(quiet_retired) - 6'(alloc_new);
        end
    end

    // Discount the pending allocation
    assign free_above_two = alloc_new ? (free_count > 6'd3) : (free_count > 6'd2);
    assign free_above_zero = alloc_new ? (free_count > 6'd1) : (free_count != 6'd0);

    // Allocation checks
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(alloc_valid && !alloc_reuse && (entry_valid[alloc_index] || last_alloc[alloc_index]))) else $error("PAT allocation of a busy entry %0d", alloc_index);
            assert (!(alloc_valid && !alloc_reuse && !free_above_zero)) else $error("PAT allocation while no entry is free");
            assert (!(alloc_valid && alloc_reuse && !entry_valid[alloc_index])) else $error("PAT reuse of a free entry %0d", alloc_index);
            assert (!(issue_finish && |(issue_select & ~finish_ready))) else $error("PAT finish of an entry that is not ready");
        end
    end

endmodule
