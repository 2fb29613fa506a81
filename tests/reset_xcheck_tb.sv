// Four-state reset check of the top

`timescale 1ns / 1ps

module reset_xcheck_tb;

    localparam real CORE_HALF = 1.111 / 2;
    localparam real FIRMWARE_HALF = 1.666 / 2;
    localparam real APB_HALF = 10.0 / 2;
    localparam int IDLE_CYCLES = 400;
    localparam int TRAFFIC_CYCLES = 200;
    localparam int REPORT_LIMIT = 20;

    logic         clk = 1'b0;
    logic         fw_clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         fw_rst_n = 1'b0;
    logic         presetn = 1'b0;

    logic         rq_valid = 1'b0;
    logic [95:0]  rq_data = '0;
    logic         rq_ready;
    logic         rs_valid;
    logic         rs_retry;
    logic [4:0]   rs_src;
    logic [15:0]  rs_tid;
    logic         sn_valid;
    logic [127:0] sn_data;
    logic         sn_ready = 1'b1;
    logic         sa_valid = 1'b0;
    logic [63:0]  sa_data = '0;
    logic         sa_ready;
    logic         fc_valid;
    logic [127:0] fc_data;
    logic         fc_ready = 1'b1;
    logic         fr_valid = 1'b0;
    logic [127:0] fr_data = '0;
    logic         fr_ready;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic [3:0]   apb_pstrb = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;
    logic         test_mode = 1'b0;

    skagway_pe dut (.*);

    // Clocks at their functional periods
    always #(CORE_HALF) clk = !clk;
    always #(FIRMWARE_HALF) fw_clk = !fw_clk;
    always #(APB_HALF) pclk = !pclk;

    // Checking starts in each domain once its reset port is released
    logic core_checked = 1'b0;
    logic firmware_checked = 1'b0;
    logic apb_checked = 1'b0;
    int   unknown_samples = 0;
    longint checked_samples = 0;
    string phase = "reset";

    task automatic sample(input string name, input logic value);
        checked_samples++;
        if (value !== 1'b0 && value !== 1'b1) begin
            unknown_samples++;
            if (unknown_samples <= REPORT_LIMIT)
                $display("XCHECK unknown %s = %b at %0.3f ns (%s)", name, value, $realtime, phase);
        end
    endtask

    // Sample mid-cycle, on the falling edge of each output's own clock
    always @(negedge clk) begin
        if (core_checked) begin
            sample("rq_ready", rq_ready);
            sample("rs_valid", rs_valid);
            sample("rs_retry", rs_retry);
            sample("sn_valid", sn_valid);
            sample("sa_ready", sa_ready);
        end
    end

    always @(negedge fw_clk) begin
        if (firmware_checked) begin
            sample("fc_valid", fc_valid);
            sample("fr_ready", fr_ready);
        end
    end

    always @(negedge pclk) begin
        if (apb_checked) begin
            sample("apb_pready", apb_pready);
            sample("apb_pslverr", apb_pslverr);
        end
    end

    // Count core cycles
    longint core_cycle = 0;
    always @(posedge clk) core_cycle <= core_cycle + 1;

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // Build a READ_SHARED request with even lane parity
    function automatic logic [95:0] request_word(input logic [47:0] address, input logic [4:0] source,
                                                 input logic [15:0] tid);
        logic [95:0] word;
        word = '0;
        word[47:0] = address;
        word[53:48] = 6'h01;
        word[58:54] = source;
        word[74:59] = tid;
        word[92] = ^word[23:0];
        word[93] = ^word[47:24];
        word[94] = ^word[71:48];
        word[95] = ^word[91:72];
        return word;
    endfunction

    // Offer one request once the sampled rq_ready allows it
    logic ready_seen = 1'b0;
    always @(posedge clk) ready_seen <= (rq_ready === 1'b1);

    task automatic send_request();
        int waited;
        waited = 0;
        while (!ready_seen && waited < 1000) begin
            @(posedge clk);
            waited++;
        end
        if (!ready_seen) begin
            $display("XCHECK note rq_ready never rose; the request is offered anyway");
        end
        rq_valid <= 1'b1;
        rq_data <= request_word(48'h0000_1234_5640, 5'd3, 16'h00a5);
        @(posedge clk);
        rq_valid <= 1'b0;
        rq_data <= '0;
        $display("XCHECK request sampled at core cycle %0d", core_cycle);
        repeat (8) begin
            @(posedge clk);
            #0.1;
            if (rs_valid === 1'b1)
                $display("XCHECK reply at core cycle %0d, retry %b, src %0d, tid %h", core_cycle, rs_retry,
                         rs_src, rs_tid);
        end
    endtask

    // Read the ID register through APB
    task automatic apb_read(input logic [11:0] address);
        int waited;
        @(posedge pclk);
        apb_psel <= 1'b1;
        apb_pwrite <= 1'b0;
        apb_paddr <= address;
        @(posedge pclk);
        apb_penable <= 1'b1;
        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (apb_pready !== 1'b1 && waited < 100);
        $display("XCHECK APB read of %h: ready %b after %0d cycles, data %h, error %b", address, apb_pready,
                 waited, apb_prdata, apb_pslverr);
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    initial begin
        $display("XCHECK start: resets applied, clocks running");

        // Apply all three resets for several cycles of the slowest clock
        #(4 * 2 * APB_HALF);

        // Release each reset between edges of its own clock
        @(negedge pclk);
        presetn = 1'b1;
        apb_checked = 1'b1;
        $display("XCHECK presetn released at %0.3f ns", $realtime);
        @(negedge fw_clk);
        fw_rst_n = 1'b1;
        firmware_checked = 1'b1;
        $display("XCHECK fw_rst_n released at %0.3f ns", $realtime);
        @(negedge clk);
        rst_n = 1'b1;
        core_checked = 1'b1;
        $display("XCHECK rst_n released at %0.3f ns", $realtime);

        // Idle inputs
        phase = "idle";
        wait_core(IDLE_CYCLES);
        $display("XCHECK idle: %0d core cycles, rq_ready %b", IDLE_CYCLES, rq_ready);

        // One request and one APB read
        phase = "request";
        send_request();
        phase = "apb read";
        apb_read(12'h000);
        phase = "after traffic";
        wait_core(TRAFFIC_CYCLES);

        $display("XCHECK checked %0d samples, %0d unknown", checked_samples, unknown_samples);
        if (unknown_samples == 0 && checked_samples > 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL");
        $finish;
    end

    // Watchdog
    initial begin
        #50000;
        $display("XCHECK FAIL watchdog at %0.3f ns", $realtime);
        $finish;
    end

endmodule
