// Directory bank

module pe_dir_bank (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        scan_in,
    output logic        scan_out,
    input  logic        lookup,
    input  logic [7:0]  set,
    input  logic [28:0] lookup_tag,
    input  logic [3:0]  write_ways,
    input  logic [63:0] write_entry,
    output logic        result_valid,
    output logic        hit,
    output logic [1:0]  way,
    output logic [3:0]  way_valid,
    output logic [63:0] entry,
    output logic        parity_error
);

    localparam int TAG_WIDTH = 29;

    logic [63:0] way_data [4];
    logic        lookup_q;
    logic [28:0] tag_q;
    logic [3:0]  way_match;
    logic [3:0]  way_in_use;
    logic [3:0]  way_parity;
    logic        any_match;
    logic        any_free;
    logic [1:0]  match_way;
    logic [1:0]  free_way;
    logic [1:0]  chosen_way;

    // scan chain is stitched after synthesis
    assign scan_out = 1'b0;

    // four way SRAMs, one set address
    for (genvar w = 0; w < 4; w++) begin : g_way
        pe_sram_dir u_sram (
            .clk          (clk),
            .chip_enable  (lookup | write_ways[w]),
            .write_enable (write_ways[w]),
            .address      (set),
            .write_data   (write_entry),
            .read_data    (way_data[w])
        );
    end

    // capture the tag beside the SRAM read
    always_ff @(posedge clk) begin
        lookup_q <= lookup;
        if (lookup) begin
            tag_q <= lookup_tag;
        end
    end

    // tag compare and parity per way
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            way_in_use[w] = way_data[w][30:29] != 2'b00;
            way_match[w] = way_in_use[w] && way_data[w][TAG_WIDTH-1:0] == tag_q;
            way_parity[w] = ^way_data[w];
        end
    end

    // way select: hit, else lowest free, else victim by tag
    always_comb begin
        any_match = |way_match;
        any_free = ~&way_in_use;
        match_way = 2'd0;
        free_way = 2'd0;
        for (int w = 3; w >= 0; w--) begin
            if (way_match[w]) begin
                match_way = 2'(w);
            end
            if (!way_in_use[w]) begin
                free_way = 2'(w);
            end
        end
        if (any_match) begin
            chosen_way = match_way;
        end else if (any_free) begin
            chosen_way = free_way;
        end else begin
            chosen_way = tag_q[1:0];
        end
    end

    // result flops
    always_ff @(posedge clk) begin
        result_valid <= lookup_q;
        hit <= any_match;
        way <= chosen_way;
        way_valid <= way_in_use;
        entry <= way_data[chosen_way];
        parity_error <= |way_parity;
    end

endmodule
