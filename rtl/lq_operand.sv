// Operand crossbar and registers

module lq_operand (
    input  logic         clk,
    input  logic         scan_en,

    // R2 operand sources
    input  logic [3:0]   left_load,
    input  logic [15:0]  left_bank,
    input  logic [23:0]  left_delay,
    input  logic [15:0]  left_late,
    input  logic [3:0]   right_load,
    input  logic [15:0]  right_bank,
    input  logic [23:0]  right_delay,
    input  logic [15:0]  right_late,

    // R2 data
    input  logic [255:0] bank_left_data,
    input  logic [255:0] bank_right_data,
    input  logic [383:0] delay_data,
    input  logic [255:0] late_data,

    output logic [255:0] opd_left,
    output logic [255:0] opd_right
);

    logic [7:0]   operand_load;
    logic [31:0]  operand_bank;
    logic [47:0]  operand_delay;
    logic [31:0]  operand_late;
    logic [511:0] operand_bus;

    assign operand_load  = {right_load, left_load};
    assign operand_bank  = {right_bank, left_bank};
    assign operand_delay = {right_delay, left_delay};
    assign operand_late  = {right_late, left_late};

    // Operands 0 to 3 are the left buses of pipes 0 to 3, operands 4 to 7 the right ones
    for (genvar operand = 0; operand < 8; operand++) begin : g_operand
        logic [255:0] bank_data;
        logic [63:0]  early_data;
        logic [63:0]  next_data;
        logic [63:0]  operand_q;
        logic         gated_clk;

        assign bank_data = (operand < 4) ? bank_left_data : bank_right_data;

        // Select bank read or load delay stage
        always_comb begin
            early_data = '0;
            for (int bank = 0; bank < 4; bank++) begin
                early_data |= operand_bank[operand*4 + bank] ? bank_data[bank*64 +: 64] : 64'd0;
            end
            for (int stage = 0; stage < 6; stage++) begin
                early_data |= operand_delay[operand*6 + stage] ? delay_data[stage*64 +: 64] : 64'd0;
            end
        end

        // Add the late results in the last level before the register
        always_comb begin
            next_data = early_data;
            for (int bus = 0; bus < 4; bus++) begin
                next_data |= operand_late[operand*4 + bus] ? late_data[bus*64 +: 64] : 64'd0;
            end
        end

        lq_clock_gate u_gate (
            .clk         (clk),
            .enable      (operand_load[operand]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            operand_q <= next_data;
        end

        assign operand_bus[operand*64 +: 64] = operand_q;
    end

    assign opd_left  = operand_bus[255:0];
    assign opd_right = operand_bus[511:256];

endmodule
