// Read-address crossbar and operand sources

module lq_read_addr (
    input  logic        clk,
    input  logic        logic_reset,

    // I-stage grant and winners
    input  logic [3:0]  grant,
    input  logic [95:0] win_func,
    input  logic [3:0]  win_left_valid,
    input  logic [31:0] win_left_tag,
    input  logic [3:0]  win_left_read,
    input  logic [3:0]  win_right_valid,
    input  logic [31:0] win_right_tag,
    input  logic [3:0]  win_right_read,
    input  logic [3:0]  win_dest_valid,
    input  logic [31:0] win_dest_tag,

    // announced loads
    input  logic [1:0]  load_valid_q,
    input  logic [15:0] load_tag_q,

    // R1 bank read ports
    output logic [3:0]  read_left_enable,
    output logic [23:0] read_left_row,
    output logic [3:0]  read_right_enable,
    output logic [23:0] read_right_row,

    // R1 issued ops
    output logic [3:0]  issue_valid,
    output logic [95:0] issue_func,
    output logic [3:0]  issue_dest_valid,
    output logic [31:0] issue_dest_tag,

    // R2 operand sources
    output logic [3:0]  left_load,
    output logic [15:0] left_bank,
    output logic [23:0] left_delay,
    output logic [15:0] left_late,
    output logic [3:0]  left_bypass,
    output logic [7:0]  left_pipe,
    output logic [3:0]  right_load,
    output logic [15:0] right_bank,
    output logic [23:0] right_delay,
    output logic [15:0] right_late,
    output logic [3:0]  right_bypass,
    output logic [7:0]  right_pipe
);

    // R1 register
    logic [3:0]  r1_valid;
    logic [95:0] r1_func;
    logic [3:0]  r1_left_valid;
    logic [31:0] r1_left_tag;
    logic [3:0]  r1_left_read;
    logic [3:0]  r1_right_valid;
    logic [31:0] r1_right_tag;
    logic [3:0]  r1_right_read;
    logic [3:0]  r1_dest_valid;
    logic [31:0] r1_dest_tag;

    always_ff @(posedge clk) begin
        if (logic_reset) begin
            r1_valid <= '0;
        end else begin
            r1_valid <= grant;
        end
    end

    always_ff @(posedge clk) begin
        r1_func        <= win_func;
        r1_left_valid  <= win_left_valid;
        r1_left_tag    <= win_left_tag;
        r1_left_read   <= win_left_read;
        r1_right_valid <= win_right_valid;
        r1_right_tag   <= win_right_tag;
        r1_right_read  <= win_right_read;
        r1_dest_valid  <= win_dest_valid;
        r1_dest_tag    <= win_dest_tag;
    end

    assign issue_valid      = r1_valid;
    assign issue_func       = r1_func;
    assign issue_dest_valid = r1_valid & r1_dest_valid;
    assign issue_dest_tag   = r1_dest_tag;

    // Keep the recent producers, ALU ops for two cycles and loads for three
    logic [3:0]  alu1_valid;
    logic [31:0] alu1_tag;
    logic [3:0]  alu2_valid;
    logic [31:0] alu2_tag;
    logic [1:0]  load1_valid;
    logic [15:0] load1_tag;
    logic [1:0]  load2_valid;
    logic [15:0] load2_tag;
    logic [1:0]  load3_valid;
    logic [15:0] load3_tag;

    always_ff @(posedge clk) begin
        if (logic_reset) begin
            alu1_valid  <= '0;
            alu2_valid  <= '0;
            load1_valid <= '0;
            load2_valid <= '0;
            load3_valid <= '0;
        end else begin
            alu1_valid  <= issue_dest_valid;
            alu2_valid  <= alu1_valid;
            load1_valid <= load_valid_q;
            load2_valid <= load1_valid;
            load3_valid <= load2_valid;
        end
    end

    always_ff @(posedge clk) begin
        alu1_tag  <= r1_dest_tag;
        alu2_tag  <= alu1_tag;
        load1_tag <= load_tag_q;
        load2_tag <= load1_tag;
        load3_tag <= load2_tag;
    end

    // Steer each read source to its bank's port on its side.
    // The grant allows one register per bank port, so the rows can be ORed.
    always_comb begin
        read_left_enable  = '0;
        read_left_row     = '0;
        read_right_enable = '0;
        read_right_row    = '0;
        for (int port = 0; port < 4; port++) begin
            for (int bank = 0; bank < 4; bank++) begin
                if (r1_valid[port] && r1_left_valid[port] && r1_left_read[port] && r1_left_tag[port*8 +: 2] == 2'(bank)) begin
                    read_left_enable[bank]      = 1'b1;
                    read_left_row[bank*6 +: 6] |= r1_left_tag[port*8+2 +: 6];
                end
                if (r1_valid[port] && r1_right_valid[port] && r1_right_read[port] && r1_right_tag[port*8 +: 2] == 2'(bank)) begin
                    read_right_enable[bank]      = 1'b1;
                    read_right_row[bank*6 +: 6] |= r1_right_tag[port*8+2 +: 6];
                end
            end
        end
    end

    // Choose the operand sources, most recent producer first
    logic [7:0]  source_valid;
    logic [63:0] source_tag;
    logic [7:0]  next_load;
    logic [31:0] next_bank;
    logic [47:0] next_delay;
    logic [31:0] next_late;
    logic [7:0]  next_bypass;
    logic [15:0] next_pipe;

    assign source_valid = {r1_valid & r1_right_valid, r1_valid & r1_left_valid};
    assign source_tag   = {r1_right_tag, r1_left_tag};

    for (genvar operand = 0; operand < 8; operand++) begin : g_operand
        logic [7:0] tag;
        logic [3:0] alu1_match;
        logic [3:0] alu2_match;
        logic [1:0] load1_match;
        logic [1:0] load2_match;
        logic [1:0] load3_match;
        logic       take_alu1;
        logic       take_load1;
        logic       take_alu2;
        logic       take_load2;
        logic       take_load3;
        logic       take_bank;

        assign tag = source_tag[operand*8 +: 8];

        for (genvar port = 0; port < 4; port++) begin : g_alu
            assign alu1_match[port] = alu1_valid[port] && alu1_tag[port*8 +: 8] == tag;
            assign alu2_match[port] = alu2_valid[port] && alu2_tag[port*8 +: 8] == tag;
        end

        for (genvar port = 0; port < 2; port++) begin : g_load
            assign load1_match[port] = load1_valid[port] && load1_tag[port*8 +: 8] == tag;
            assign load2_match[port] = load2_valid[port] && load2_tag[port*8 +: 8] == tag;
            assign load3_match[port] = load3_valid[port] && load3_tag[port*8 +: 8] == tag;
        end

        assign take_alu1  = source_valid[operand] && (|alu1_match);
        assign take_load1 = source_valid[operand] && !(|alu1_match) && (|load1_match);
        assign take_alu2  = source_valid[operand] && !(|alu1_match) && !(|load1_match) && (|alu2_match);
        assign take_load2 = source_valid[operand] && !(|alu1_match) && !(|load1_match) && !(|alu2_match) && (|load2_match);
        assign take_load3 = source_valid[operand] && !(|alu1_match) && !(|load1_match) && !(|alu2_match) && !(|load2_match) && (|load3_match);
        assign take_bank  = source_valid[operand] && !(|{alu1_match, alu2_match, load1_match, load2_match, load3_match});

        assign next_bypass[operand]          = take_alu1;
        assign next_pipe[operand*2 +: 2]     = take_alu1 ? {alu1_match[3] | alu1_match[2], alu1_match[3] | alu1_match[1]} : 2'd0;
        assign next_load[operand]            = source_valid[operand] && !take_alu1;
        assign next_late[operand*4 +: 4]     = take_alu2 ? alu2_match : 4'd0;
        // Where both load ports name the register, port 0's data is taken, as the bank keeps it
        assign next_delay[operand*6 + 0 +: 2] = take_load1 ? {load1_match[1] && !load1_match[0], load1_match[0]} : 2'd0;
        assign next_delay[operand*6 + 2 +: 2] = take_load2 ? {load2_match[1] && !load2_match[0], load2_match[0]} : 2'd0;
        assign next_delay[operand*6 + 4 +: 2] = take_load3 ? {load3_match[1] && !load3_match[0], load3_match[0]} : 2'd0;

        for (genvar bank = 0; bank < 4; bank++) begin : g_bank
            assign next_bank[operand*4 + bank] = take_bank && tag[1:0] == 2'(bank);
        end
    end

    // R2 register of the operand sources
    always_ff @(posedge clk) begin
        if (logic_reset) begin
            left_load    <= '0;
            left_bank    <= '0;
            left_delay   <= '0;
            left_late    <= '0;
            left_bypass  <= '0;
            left_pipe    <= '0;
            right_load   <= '0;
            right_bank   <= '0;
            right_delay  <= '0;
            right_late   <= '0;
            right_bypass <= '0;
            right_pipe   <= '0;
        end else begin
            left_load    <= next_load[3:0];
            left_bank    <= next_bank[15:0];
            left_delay   <= next_delay[23:0];
            left_late    <= next_late[15:0];
            left_bypass  <= next_bypass[3:0];
            left_pipe    <= next_pipe[7:0];
            right_load   <= next_load[7:4];
            right_bank   <= next_bank[31:16];
            right_delay  <= next_delay[47:24];
            right_late   <= next_late[31:16];
            right_bypass <= next_bypass[7:4];
            right_pipe   <= next_pipe[15:8];
        end
    end

endmodule
