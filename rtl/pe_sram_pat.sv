// PAT payload SRAM wrapper

module pe_sram_pat #(
    parameter int DEPTH = 32,
    localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
    input  logic                     clk,
    input  logic                     write_enable,
    input  logic [ADDRESS_WIDTH-1:0] write_address,
    input  logic [45:0]              write_data,
    input  logic                     write_sequence,
    input  logic                     read_enable,
    input  logic [ADDRESS_WIDTH-1:0] read_address,
    output logic [45:0]              read_data
);

    logic [45:0] write_mask;

    // Write only the sequence number, bits 44:38, when an entry passes to firmware
    assign write_mask = write_sequence ? {1'b0, 7'h7F, 38'd0} : {46{1'b1}};

    if (DEPTH <= 32) begin : g_32x46
        logic [4:0] macro_write_address;
        logic [4:0] macro_read_address;

        assign macro_write_address = 5'(write_address);
        assign macro_read_address = 5'(read_address);

        fakeregfile_32x46 u_macro (
            .wclk      (clk),
            .wen_in    (write_enable),
            .waddr_in  (macro_write_address),
            .wdata_in  (write_data),
            .wmask_in  (write_mask),
            .rclk      (clk),
            .ren_in    (read_enable),
            .raddr_in  (macro_read_address),
            .rdata_out (read_data)
        );
    end else begin : g_64x64
        logic [5:0]  macro_write_address;
        logic [5:0]  macro_read_address;
        logic [63:0] macro_read_data;

        assign macro_write_address = 6'(write_address);
        assign macro_read_address = 6'(read_address);
        assign read_data = macro_read_data[45:0];

        // upper 18 bits unused, kept masked off
        fakeregfile_64x64 u_macro (
            .wclk      (clk),
            .wen_in    (write_enable),
            .waddr_in  (macro_write_address),
            .wdata_in  ({18'b0, write_data}),
            .wmask_in  ({18'b0, write_mask}),
            .rclk      (clk),
            .ren_in    (read_enable),
            .raddr_in  (macro_read_address),
            .rdata_out (macro_read_data)
        );
    end

endmodule
