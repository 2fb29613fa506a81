// Directory bank ports and update queues

module pe_bank_port (
    input  logic         clk,
    input  logic         reset,

    // D1 lookup
    input  logic [3:0]   lookup_request,
    input  logic         lookup_priority,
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
    input  logic         update_parity_forced,
    input  logic         update_parity_value,

    // Forwarding for the lookup in R2
    output logic [3:0]   forward_updated,
    output logic [3:0]   forward_in_use,
    output logic [3:0]   forward_tag_match,
    output logic [62:0]  forward_entry [4],

    // Pressure from the requests in P0 to X3
    input  logic [2:0]   stage_valid,
    input  logic [1:0]   stage_bank [3],
    output logic         port_pressure,
    output logic [3:0]   update_full_ahead,
    output logic         directory_clear_done
);

    localparam int BANKS = 4;
    localparam int QUEUE_DEPTH = 8;

    // Update queues, a ring per bank
    logic [QUEUE_DEPTH-1:0] queue_valid [BANKS];
    logic [7:0]             queue_set [BANKS][QUEUE_DEPTH];
    logic [1:0]             queue_way [BANKS][QUEUE_DEPTH];
    logic [63:0]            queue_entry [BANKS][QUEUE_DEPTH];
    logic [2:0]             queue_head [BANKS];
    logic [2:0]             queue_tail [BANKS];
    logic [3:0]             queue_count [BANKS];
    logic [BANKS-1:0]       update_priority;

    // Port control
    logic [3:0]  write_ready;
    logic [3:0]  port_write;
    logic [3:0]  enqueue;
    logic [3:0]  count_hold [BANKS];
    logic [3:0]  count_taken [BANKS];
    logic [3:0]  count_next [BANKS];
    logic [3:0]  priority_next;
    logic [7:0]  clear_set;
    logic        update_parity;

    // Forwarding
    logic [3:0]             forward_bank;
    logic [7:0]             forward_set;
    logic [28:0]            forward_tag;
    logic [QUEUE_DEPTH-1:0] slot_valid;
    logic [7:0]             slot_set [QUEUE_DEPTH];
    logic [1:0]             slot_way [QUEUE_DEPTH];
    logic [62:0]            slot_entry [QUEUE_DEPTH];
    logic [2:0]             slot_tail;
    logic [QUEUE_DEPTH-1:0] slot_tag_match;
    logic                   update_match;
    logic                   update_tag_match;
    logic [QUEUE_DEPTH-1:0] way_candidate [4];
    logic [QUEUE_DEPTH-1:0] below_tail;
    logic [QUEUE_DEPTH-1:0] below_candidate [4];
    logic [QUEUE_DEPTH-1:0] above_candidate [4];
    logic [QUEUE_DEPTH-1:0] below_prefix [4];
    logic [QUEUE_DEPTH-1:0] above_prefix [4];
    logic [QUEUE_DEPTH-1:0] slot_youngest [4];
    logic [QUEUE_DEPTH-1:0] entry_column [4][63];
    logic [62:0]            queue_way_entry [4];
    logic [3:0]             update_way_match;
    logic [3:0]             way_updated;
    logic [3:0]             way_tag_match;
    logic [62:0]            way_entry [4];

    // Pressure
    logic [3:0]       bank_load [BANKS];
    logic [BANKS-1:0] bank_full;

    assign bank_lookup_tag = lookup_tag;

    // Grant each port: the lookup, unless the queue is nearly full and the lookup is a ring request other than a writeback
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            write_ready[b] = directory_clear_done & (queue_count[b] != 4'd0);
            bank_lookup[b] = lookup_request[b] & !(write_ready[b] & update_priority[b] & !lookup_priority);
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
                bank_set[b] = queue_set[b][queue_head[b]];
            end else begin
                bank_set[b] = clear_set;
            end
            if (!directory_clear_done) begin
                bank_write_ways[b] = 4'b1111;
            end else if (port_write[b]) begin
                bank_write_ways[b] = 4'b0001 << queue_way[b][queue_head[b]];
            end else begin
                bank_write_ways[b] = 4'b0000;
            end
            bank_write_entry[b] = directory_clear_done ? queue_entry[b][queue_head[b]] : 64'd0;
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

    // Queue pointers: a write takes the head, the update from X3 joins at the tail
    // Work out the count both ways so that the grant only selects
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            enqueue[b] = update_valid & (update_bank == 2'(b));
            count_hold[b] = queue_count[b] + 4'(enqueue[b]);
            count_taken[b] = count_hold[b] - 4'd1;
            count_next[b] = port_write[b] ? count_taken[b] : count_hold[b];
            priority_next[b] = port_write[b] ? (count_taken[b] > 4'd5) : (count_hold[b] > 4'd5);
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            if (reset) begin
                queue_valid[b] <= '0;
                queue_head[b] <= '0;
                queue_tail[b] <= '0;
                queue_count[b] <= '0;
                update_priority[b] <= 1'b0;
            end else begin
                for (int i = 0; i < QUEUE_DEPTH; i++) begin
                    if (enqueue[b] && queue_tail[b] == 3'(i)) begin
                        queue_valid[b][i] <= 1'b1;
                    end else if (port_write[b] && queue_head[b] == 3'(i)) begin
                        queue_valid[b][i] <= 1'b0;
                    end
                end
                queue_head[b] <= queue_head[b] + 3'(port_write[b]);
                queue_tail[b] <= queue_tail[b] + 3'(enqueue[b]);
                queue_count[b] <= count_next[b];
                update_priority[b] <= priority_next[b];
            end
        end
    end

    // Store the update with its parity; a DIR_WRITE may set the parity bit itself to plant an error
    assign update_parity = update_parity_forced ? update_parity_value : ^update_entry;

    always_ff @(posedge clk) begin
        for (int b = 0; b < BANKS; b++) begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                if (enqueue[b] && queue_tail[b] == 3'(i)) begin
                    queue_set[b][i] <= update_set;
                    queue_way[b][i] <= update_way;
                    queue_entry[b][i] <= {update_parity, update_entry};
                end
            end
        end
    end

    // Keep the lookup for forwarding in R2
    always_ff @(posedge clk) begin
        forward_bank <= lookup_request;
        forward_set <= lookup_set;
        forward_tag <= lookup_tag;
    end

    // Take the queue of the lookup's bank
    always_comb begin
        slot_tail = '0;
        for (int b = 0; b < BANKS; b++) begin
            slot_tail = slot_tail | ({3{forward_bank[b]}} & queue_tail[b]);
        end
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            slot_valid[i] = 1'b0;
            slot_set[i] = '0;
            slot_way[i] = '0;
            slot_entry[i] = '0;
            for (int b = 0; b < BANKS; b++) begin
                slot_valid[i] = slot_valid[i] | (forward_bank[b] & queue_valid[b][i]);
                slot_set[i] = slot_set[i] | ({8{forward_bank[b]}} & queue_set[b][i]);
                slot_way[i] = slot_way[i] | ({2{forward_bank[b]}} & queue_way[b][i]);
                slot_entry[i] = slot_entry[i] | ({63{forward_bank[b]}} & queue_entry[b][i][62:0]);
            end
            slot_tag_match[i] = slot_entry[i][28:0] == forward_tag;
        end
    end

    // Find the youngest queued update per way: the highest slot below the tail, else the highest slot at or above it
    always_comb begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            below_tail[i] = 3'(i) < slot_tail;
        end
    end

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                way_candidate[w][i] = slot_valid[i] & (slot_set[i] == forward_set) & (slot_way[i] == 2'(w));
            end
            below_candidate[w] = way_candidate[w] & below_tail;
            above_candidate[w] = way_candidate[w] & ~below_tail;
            below_prefix[w] = below_candidate[w];
            above_prefix[w] = above_candidate[w];
            for (int step = 1; step < QUEUE_DEPTH; step = step * 2) begin
                below_prefix[w] = below_prefix[w] | (below_prefix[w] >> step);
                above_prefix[w] = above_prefix[w] | (above_prefix[w] >> step);
            end
            if (|below_candidate[w]) begin
                slot_youngest[w] = below_candidate[w] & ~(below_prefix[w] >> 1);
            end else begin
                slot_youngest[w] = above_candidate[w] & ~(above_prefix[w] >> 1);
            end
            for (int j = 0; j < 63; j++) begin
                for (int i = 0; i < QUEUE_DEPTH; i++) begin
                    entry_column[w][j][i] = slot_youngest[w][i] & slot_entry[i][j];
                end
                queue_way_entry[w][j] = |entry_column[w][j];
            end
        end
    end

    // The update from X3 is younger than the whole queue
    assign update_match = update_valid & |(forward_bank & (4'b0001 << update_bank)) & (update_set == forward_set);
    assign update_tag_match = update_entry[28:0] == forward_tag;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            update_way_match[w] = update_match & (update_way == 2'(w));
            way_updated[w] = update_way_match[w] | |way_candidate[w];
            if (update_way_match[w]) begin
                way_tag_match[w] = update_tag_match;
                way_entry[w] = update_entry;
            end else begin
                way_tag_match[w] = |(slot_youngest[w] & slot_tag_match);
                way_entry[w] = queue_way_entry[w];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int w = 0; w < 4; w++) begin
            forward_updated[w] <= way_updated[w];
            forward_in_use[w] <= way_entry[w][30:29] != 2'b00;
            forward_tag_match[w] <= way_tag_match[w];
            forward_entry[w] <= way_entry[w];
        end
    end

    // Lower rq_ready while any bank has 5 or more updates queued or possible from P0 to X3
    // Three more beats can still come (the one at the edge that loads rq_ready and two credited
    // ones), and one firmware action, so a bank never has more than 8 outstanding.
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            bank_load[b] = queue_count[b] + 4'(update_valid & (update_bank == 2'(b)));
            for (int s = 0; s < 3; s++) begin
                bank_load[b] = bank_load[b] + 4'(stage_valid[s] & (stage_bank[s] == 2'(b)));
            end
            bank_full[b] = bank_load[b] > 4'd4;
        end
    end

    assign port_pressure = |bank_full;

    // Flag a bank whose queue could be full when the update of the request now in R2 joins it. Writes are
    // not counted, because every writeback takes its lookup and an overrun can hold the port for good.
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            update_full_ahead[b] = (queue_count[b] + 4'(update_valid & (update_bank == 2'(b))) + 4'(stage_valid[2] & (stage_bank[2] == 2'(b)))) > 4'd7;
        end
    end

    // Queue checks
    always @(posedge clk) begin
        if (!reset) begin
            for (int b = 0; b < BANKS; b++) begin
                assert (!(enqueue[b] && queue_count[b] == 4'(QUEUE_DEPTH))) else $error("update queue %0d written while full", b);
            end
        end
    end

endmodule
