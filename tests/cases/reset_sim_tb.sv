// Four-state reset testbench

`timescale 1ns/1ps

module reset_sim_tb;

    localparam real HALF_PERIOD = 0.588;
    localparam int RESET_CYCLES = 3;
    localparam int CHECK_CYCLES = 20;

    // Inputs
    reg          clk;
    reg          rst_n;
    reg  [3:0]   disp_valid;
    reg  [3:0]   disp_load;
    reg  [7:0]   disp_port;
    reg  [95:0]  disp_func;
    reg  [3:0]   disp_left_valid;
    reg  [31:0]  disp_left_tag;
    reg  [3:0]   disp_right_valid;
    reg  [31:0]  disp_right_tag;
    reg  [3:0]   disp_dest_valid;
    reg  [31:0]  disp_dest_tag;
    reg  [1:0]   ldt_valid;
    reg  [15:0]  ldt_tag;
    reg          cfg_in_valid;
    reg  [15:0]  cfg_in_data;
    reg          cfg_out_ready;
    reg  [5:0]   res_valid;
    reg  [47:0]  res_tag;
    reg  [383:0] res_data;
    reg          scan_en;
    reg  [15:0]  scan_in;

    // Outputs
    wire         disp_ready;
    wire         cfg_in_ready;
    wire         cfg_out_valid;
    wire [15:0]  cfg_out_data;
    wire [255:0] opd_left;
    wire [255:0] opd_right;
    wire [3:0]   pay_valid;
    wire [95:0]  pay_func;
    wire [3:0]   pay_dest_valid;
    wire [31:0]  pay_dest_tag;
    wire [3:0]   pay_left_bypass;
    wire [7:0]   pay_left_pipe;
    wire [3:0]   pay_right_bypass;
    wire [7:0]   pay_right_pipe;
    wire [15:0]  scan_out;

    lugger_iq dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .disp_valid       (disp_valid),
        .disp_load        (disp_load),
        .disp_port        (disp_port),
        .disp_func        (disp_func),
        .disp_left_valid  (disp_left_valid),
        .disp_left_tag    (disp_left_tag),
        .disp_right_valid (disp_right_valid),
        .disp_right_tag   (disp_right_tag),
        .disp_dest_valid  (disp_dest_valid),
        .disp_dest_tag    (disp_dest_tag),
        .disp_ready       (disp_ready),
        .ldt_valid        (ldt_valid),
        .ldt_tag          (ldt_tag),
        .cfg_in_valid     (cfg_in_valid),
        .cfg_in_data      (cfg_in_data),
        .cfg_in_ready     (cfg_in_ready),
        .cfg_out_valid    (cfg_out_valid),
        .cfg_out_data     (cfg_out_data),
        .cfg_out_ready    (cfg_out_ready),
        .res_valid        (res_valid),
        .res_tag          (res_tag),
        .res_data         (res_data),
        .opd_left         (opd_left),
        .opd_right        (opd_right),
        .pay_valid        (pay_valid),
        .pay_func         (pay_func),
        .pay_dest_valid   (pay_dest_valid),
        .pay_dest_tag     (pay_dest_tag),
        .pay_left_bypass  (pay_left_bypass),
        .pay_left_pipe    (pay_left_pipe),
        .pay_right_bypass (pay_right_bypass),
        .pay_right_pipe   (pay_right_pipe),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // Clock
    initial clk = 1'b0;
    always #(HALF_PERIOD) clk = ~clk;

    // Count unknown bits of the control outputs
    function automatic int unknown_bits(input [23:0] value);
        unknown_bits = 0;
        for (int bit_index = 0; bit_index < 24; bit_index++) begin
            if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
                unknown_bits++;
            end
        end
    endfunction

    wire [23:0] control = {disp_ready, cfg_in_ready, cfg_out_valid, pay_valid, pay_dest_valid,
                           pay_left_bypass, pay_right_bypass};

    int failures;
    int unknown;

    initial begin
        failures = 0;

        // Hold every input at a known value, scan off, reset asserted
        rst_n = 1'b0;
        disp_valid = '0;
        disp_load = '0;
        disp_port = '0;
        disp_func = '0;
        disp_left_valid = '0;
        disp_left_tag = '0;
        disp_right_valid = '0;
        disp_right_tag = '0;
        disp_dest_valid = '0;
        disp_dest_tag = '0;
        ldt_valid = '0;
        ldt_tag = '0;
        cfg_in_valid = 1'b0;
        cfg_in_data = '0;
        cfg_out_ready = 1'b0;
        res_valid = '0;
        res_tag = '0;
        res_data = '0;
        scan_en = 1'b0;
        scan_in = '0;

        // Release the pin after three rising edges with it low
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("reset sim: rst_n low for %0d cycles, released at %0t ps", RESET_CYCLES, $time);

        // Sample mid-cycle, from the first cycle with the pin high.
        // Cycle 0 is still in reset, cycles 1 to 20 are the first 20 out of reset.
        $display("reset sim: cycle disp_ready cfg_in_ready cfg_out_valid pay_valid pay_dest_valid pay_left_bypass pay_right_bypass");
        for (int cycle = 0; cycle <= CHECK_CYCLES; cycle++) begin
            unknown = unknown_bits(control);
            $display("reset sim: %5d %b %b %b %b %b %b %b%s", cycle, disp_ready, cfg_in_ready, cfg_out_valid,
                     pay_valid, pay_dest_valid, pay_left_bypass, pay_right_bypass,
                     unknown ? $sformatf("  FAIL %0d unknown bits", unknown) : "");
            if (unknown) begin
                failures++;
            end
            @(negedge clk);
        end

        if (failures) begin
            $display("RESET SIM FAIL: control outputs unknown in %0d of %0d cycles", failures, CHECK_CYCLES + 1);
        end else begin
            $display("RESET SIM PASS: control outputs known in all %0d cycles", CHECK_CYCLES + 1);
        end
        $finish;
    end

endmodule
