// Directory bank ports and update queues

module pe_bank_port (
    input  logic         clk,
    input  logic         reset,

    // D1 lookup
    input  logic         lookup_valid,
    input  logic         lookup_writeback,
    input  logic [1:0]   lookup_bank,
    input  logic [7:0]   lookup_set,
    input  logic [28:0]  lookup_tag,
    output logic         lookup_lost,

    // Bank inputs
    output logic [3:0]   bank_lookup,
    output logic [7:0]   bank_set [4],
    output logic [28:0]  bank_lookup_tag,
    output logic [3:0]   bank_write_ways [4],
    output logic [63:0]  bank_write_entry [4],

    // Update decided in X3
    input  logic         update_valid,
    input  logic [1:0]   update_bank,
    input  logic [7:0]   update_set,
    input  logic [1:0]   update_way,
    input  logic [62:0]  update_entry,

    // Forwarding for the request in R2
    output logic [3:0]   forward_updated,
    output logic [3:0]   forward_in_use,
    output logic [3:0]   forward_tag_match,
    output logic [62:0]  forward_entry [4],

    // Pressure from the requests in P0 to X3
    input  logic [2:0]   stage_valid,
    input  logic [1:0]   stage_bank [3],
    output logic         port_pressure,
    output logic [3:0]   update_priority,
    output logic         directory_clear_done
);

    localparam int BANKS = 4;
    localparam int QUEUE_DEPTH = 8;
    localparam int SOURCES = QUEUE_DEPTH + 1;

    // Update queues, oldest at index 0
    logic [QUEUE_DEPTH-1:0] queue_valid [BANKS];
    logic [7:0]             queue_set [BANKS][QUEUE_DEPTH];
    logic [1:0]             queue_way [BANKS][QUEUE_DEPTH];
    logic [62:0]            queue_entry [BANKS][QUEUE_DEPTH];
    logic [3:0]             queue_count [BANKS];

    // Port control
    logic [3:0]  lookup_request;
    logic [3:0]  write_ready;
    logic [3:0]  port_write;
    logic [3:0]  enqueue;
    logic [3:0]  count_next [BANKS];
    logic [7:0]  clear_set;

    // Forwarding
    logic [3:0]         forward_bank;
    logic [7:0]         forward_set;
    logic [28:0]        forward_tag;
    logic [SOURCES-1:0] source_valid;
    logic [SOURCES-1:0] source_tag_match;
    logic [7:0]         source_set [SOURCES];
    logic [1:0]         source_way [SOURCES];
    logic [62:0]        source_entry [SOURCES];
    logic [SOURCES-1:0] way_candidate [4];
    logic [SOURCES-1:0] way_prefix [4];
    logic [SOURCES-1:0] way_youngest [4];
    logic [SOURCES-1:0] entry_column [4][63];
    logic [62:0]        way_entry [4];
    logic [3:0]         way_tag_match;

    // Pressure
    logic [3:0] bank_load [BANKS];
    logic [BANKS-1:0] bank_full;

    assign bank_lookup_tag = lookup_tag;

    // Grant each port: the lookup, unless the queue is nearly full and the lookup is not a writeback
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            lookup_request[b] = lookup_valid & (lookup_bank == 2'(b));
            write_ready[b] = directory_clear_done & (queue_count[b] != 4'd0);
            bank_lookup[b] = lookup_request[b] & !(write_ready[b] & update_priority[b] & !lookup_writeback);
            port_write[b] = write_ready[b] & !bank_lookup[b];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_lost <= 1'b0;
        end else begin
            lookup_lost <= |(lookup_request & ~bank_lookup);
        end
    end

    // Drive the bank inputs; the clear writes all four ways of one set a cycle
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            if (bank_lookup[b]) begin
                bank_set[b] = lookup_set;
            end else if (directory_clear_done) begin
                bank_set[b] = queue_set[b][0];
            end else begin
                bank_set[b] = clear_set;
            end
            if (!directory_clear_done) begin
                bank_write_ways[b] = 4'b1111;
            end else if (port_write[b]) begin
                bank_write_ways[b] = 4'b0001 << queue_way[b][0];
            end else begin
                bank_write_ways[b] = 4'b0000;
            end
            bank_write_entry[b] = directory_clear_done ? {^queue_entry[b][0], queue_entry[b][0]} : 64'd0;
        end
    end

    // Clear every set after reset
    always_ff @(posedge clk) begin
        if (reset) begin
            clear_set <= '0;
            directory_clear_done <= 1'b0;
        end else if (!directory_clear_done) begin
            clear_set <= clear_set + 8'd1;
            directory_clear_done <= clear_set == 8'd255;
        end
    end

    // Shift the queues: the head leaves on a write, the update from X3 joins at the tail
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            enqueue[b] = update_valid & (update_bank == 2'(b));
            count_next[b] = queue_count[b] + 4'(enqueue[b]) - 4'(port_write[b]);
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            if (reset) begin
                queue_valid[b] <= '0;
                queue_count[b] <= '0;
                update_priority[b] <= 1'b0;
            end else begin
                queue_valid[b] <= QUEUE_DEPTH'((9'b1 << count_next[b]) - 9'd1);
                queue_count[b] <= count_next[b];
                update_priority[b] <= count_next[b] > 4'd5;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                if (enqueue[b] && 4'(i) == queue_count[b] - 4'(port_write[b])) begin
                    queue_set[b][i] <= update_set;
                    queue_way[b][i] <= update_way;
                    queue_entry[b][i] <= update_entry;
                end else if (port_write[b] && i < QUEUE_DEPTH - 1) begin
                    queue_set[b][i] <= queue_set[b][i + 1];
                    queue_way[b][i] <= queue_way[b][i + 1];
                    queue_entry[b][i] <= queue_entry[b][i + 1];
                end
            end
        end
    end

    // Keep the lookup for forwarding in R2
    always_ff @(posedge clk) begin
        forward_bank <= 4'b0001 << lookup_bank;
        forward_set <= lookup_set;
        forward_tag <= lookup_tag;
    end

    // Forward for the lookup now in R2: its bank's queue and the update from X3, youngest per way
    always_comb begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            source_valid[i] = 1'b0;
            source_set[i] = '0;
            source_way[i] = '0;
            source_entry[i] = '0;
            for (int b = 0; b < BANKS; b++) begin
                source_valid[i] = source_valid[i] | (forward_bank[b] & queue_valid[b][i]);
                source_set[i] = source_set[i] | ({8{forward_bank[b]}} & queue_set[b][i]);
                source_way[i] = source_way[i] | ({2{forward_bank[b]}} & queue_way[b][i]);
                source_entry[i] = source_entry[i] | ({63{forward_bank[b]}} & queue_entry[b][i]);
            end
        end
        source_valid[QUEUE_DEPTH] = update_valid & |(forward_bank & (4'b0001 << update_bank));
        source_set[QUEUE_DEPTH] = update_set;
        source_way[QUEUE_DEPTH] = update_way;
        source_entry[QUEUE_DEPTH] = update_entry;
    end

    // Compare tags beside the set compares, not after the select
    always_comb begin
        for (int i = 0; i < SOURCES; i++) begin
            source_tag_match[i] = source_entry[i][28:0] == forward_tag;
        end
        for (int w = 0; w < 4; w++) begin
            for (int i = 0; i < SOURCES; i++) begin
                way_candidate[w][i] = source_valid[i] & (source_set[i] == forward_set) & (source_way[i] == 2'(w));
            end
            way_prefix[w] = way_candidate[w];
            for (int step = 1; step < SOURCES; step = step * 2) begin
                way_prefix[w] = way_prefix[w] | (way_prefix[w] >> step);
            end
            way_youngest[w] = way_candidate[w] & ~(way_prefix[w] >> 1);
            way_tag_match[w] = |(way_youngest[w] & source_tag_match);
            for (int j = 0; j < 63; j++) begin
                for (int i = 0; i < SOURCES; i++) begin
                    entry_column[w][j][i] = way_youngest[w][i] & source_entry[i][j];
                end
                way_entry[w][j] = |entry_column[w][j];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int w = 0; w < 4; w++) begin
            forward_updated[w] <= |way_candidate[w];
            forward_in_use[w] <= way_entry[w][30:29] != 2'b00;
            forward_tag_match[w] <= way_tag_match[w];
            forward_entry[w] <= way_entry[w];
        end
    end

    // Lower rq_ready while any bank has 6 or more updates queued or possible from the pipeline
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            bank_load[b] = queue_count[b] + 4'(update_valid & (update_bank == 2'(b)));
            for (int s = 0; s < 3; s++) begin
                bank_load[b] = bank_load[b] + 4'(stage_valid[s] & (stage_bank[s] == 2'(b)));
            end
            bank_full[b] = bank_load[b] > 4'd5;
        end
    end

    assign port_pressure = |bank_full;

    // Queue checks
    always @(posedge clk) begin
        if (!reset) begin
            for (int b = 0; b < BANKS; b++) begin
                assert (!(enqueue[b] && queue_count[b] == 4'(QUEUE_DEPTH))) else $error("update queue %0d written while full", b);
            end
        end
    end

endmodule
