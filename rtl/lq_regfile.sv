// Banked register file

module lq_regfile (
    input  logic         clk,
    input  logic         logic_reset,

    // R1 bank read ports
    input  logic [3:0]   read_left_enable,
    input  logic [23:0]  read_left_row,
    input  logic [3:0]   read_right_enable,
    input  logic [23:0]  read_right_row,

    // R1 issued destinations and announced loads
    input  logic [3:0]   issue_dest_valid,
    input  logic [31:0]  issue_dest_tag,
    input  logic [1:0]   load_valid_q,
    input  logic [15:0]  load_tag_q,

    // write buses
    input  logic [5:0]   res_valid,
    input  logic [47:0]  res_tag,
    input  logic [383:0] res_data,

    // R2 read data and load delay stages 2 to 4
    output logic [255:0] bank_left_data,
    output logic [255:0] bank_right_data,
    output logic [383:0] delay_data,

    output logic [5:0]   bus_error,
    output logic         load_conflict
);

    // Follow each ALU destination to its slot, three cycles after R1
    logic [3:0]  alu3_valid;
    logic [31:0] alu3_tag;
    logic [3:0]  alu4_valid;
    logic [31:0] alu4_tag;
    logic [3:0]  write_valid;
    logic [31:0] write_tag;

    always_ff @(posedge clk) begin
        if (logic_reset) begin
            alu3_valid  <= '0;
            alu4_valid  <= '0;
            write_valid <= '0;
        end else begin
            alu3_valid  <= issue_dest_valid;
            alu4_valid  <= alu3_valid;
            write_valid <= alu4_valid;
        end
    end

    always_ff @(posedge clk) begin
        alu3_tag  <= issue_dest_tag;
        alu4_tag  <= alu3_tag;
        write_tag <= alu4_tag;
    end

    // Load port 0 keeps the bank when both loads name it
    logic [1:0] load_accept;

    assign load_conflict  = load_valid_q[0] && load_valid_q[1] && load_tag_q[1:0] == load_tag_q[9:8];
    assign load_accept[0] = load_valid_q[0];
    assign load_accept[1] = load_valid_q[1] && !load_conflict;

    // Delay the load data four cycles to its slot
    logic [1:0]   delay_valid [1:4];
    logic [15:0]  delay_tag [1:4];
    logic [127:0] delay_value [1:4];

    always_ff @(posedge clk) begin
        if (logic_reset) begin
            for (int stage = 1; stage <= 4; stage++) begin
                delay_valid[stage] <= '0;
            end
        end else begin
            delay_valid[1] <= load_accept;
            for (int stage = 2; stage <= 4; stage++) begin
                delay_valid[stage] <= delay_valid[stage-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        delay_tag[1]   <= load_tag_q;
        delay_value[1] <= res_data[383:256];
        for (int stage = 2; stage <= 4; stage++) begin
            delay_tag[stage]   <= delay_tag[stage-1];
            delay_value[stage] <= delay_value[stage-1];
        end
    end

    assign delay_data = {delay_value[4], delay_value[3], delay_value[2]};

    // Check each write bus against its slot
    logic [5:0]  expect_valid;
    logic [47:0] expect_tag;
    logic [5:0]  mismatch;

    assign expect_valid = {load_valid_q, write_valid};
    assign expect_tag   = {load_tag_q, write_tag};

    for (genvar bus = 0; bus < 6; bus++) begin : g_check
        assign mismatch[bus] = res_valid[bus] != expect_valid[bus] || (expect_valid[bus] && res_tag[bus*8 +: 8] != expect_tag[bus*8 +: 8]);
    end

    always_ff @(posedge clk) begin
        if (logic_reset) begin
            bus_error <= '0;
        end else begin
            bus_error <= mismatch;
        end
    end

    // Banks
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic [3:0]  alu_hit;
        logic [1:0]  load_hit;
        logic        write_enable;
        logic [5:0]  write_row;
        logic [63:0] load_data;
        logic [63:0] write_data;
        logic [63:0] left_data;
        logic [63:0] right_data;

        for (genvar port = 0; port < 4; port++) begin : g_alu
            assign alu_hit[port] = write_valid[port] && write_tag[port*8 +: 2] == 2'(bank);
        end

        for (genvar port = 0; port < 2; port++) begin : g_load
            assign load_hit[port] = delay_valid[4][port] && delay_tag[4][port*8 +: 2] == 2'(bank);
        end

        // Select the slot's writer, at most one per bank.
        // A slot that falls in reset writes nothing, because results are ignored there.
        always_comb begin
            write_enable = !logic_reset && (|{alu_hit, load_hit});
            write_row    = '0;
            load_data    = '0;
            for (int port = 0; port < 4; port++) begin
                write_row |= alu_hit[port] ? write_tag[port*8+2 +: 6] : 6'd0;
            end
            for (int port = 0; port < 2; port++) begin
                write_row |= load_hit[port] ? delay_tag[4][port*8+2 +: 6] : 6'd0;
                load_data |= load_hit[port] ? delay_value[4][port*64 +: 64] : 64'd0;
            end
        end

        // Put the late results in the last level, because they arrive at 765 ps
        always_comb begin
            write_data = load_data;
            for (int port = 0; port < 4; port++) begin
                write_data |= alu_hit[port] ? res_data[port*64 +: 64] : 64'd0;
            end
        end

        // Register the slot's write, so that the late result reaches a flop
        // beside the east edge and the macros are written from it one cycle later.
        logic        pending_valid;
        logic [5:0]  pending_row;
        logic [63:0] pending_data;

        always_ff @(posedge clk) begin
            if (logic_reset) begin
                pending_valid <= 1'b0;
            end else begin
                pending_valid <= write_enable;
            end
        end

        always_ff @(posedge clk) begin
            pending_row  <= write_row;
            pending_data <= write_data;
        end

        lq_sram_64x64 u_left (
            .clk          (clk),
            .read_enable  (read_left_enable[bank]),
            .read_row     (read_left_row[bank*6 +: 6]),
            .read_data    (left_data),
            .write_enable (pending_valid),
            .write_row    (pending_row),
            .write_data   (pending_data)
        );

        lq_sram_64x64 u_right (
            .clk          (clk),
            .read_enable  (read_right_enable[bank]),
            .read_row     (read_right_row[bank*6 +: 6]),
            .read_data    (right_data),
            .write_enable (pending_valid),
            .write_row    (pending_row),
            .write_data   (pending_data)
        );

        // Keep the last write to the macros and the rows just read.
        // A read whose address was taken on the edge that wrote the macros gets
        // an unknown word, so it comes from the last-write register; a read of
        // a row whose write is still pending comes from the pending register.
        logic        last_valid;
        logic [5:0]  last_row;
        logic [63:0] last_data;
        logic [5:0]  left_row_q;
        logic [5:0]  right_row_q;
        logic        left_pending;
        logic        right_pending;
        logic        left_last;
        logic        right_last;

        always_ff @(posedge clk) begin
            if (logic_reset) begin
                last_valid <= 1'b0;
            end else begin
                last_valid <= pending_valid;
            end
        end

        always_ff @(posedge clk) begin
            last_row    <= pending_row;
            last_data   <= pending_data;
            left_row_q  <= read_left_row[bank*6 +: 6];
            right_row_q <= read_right_row[bank*6 +: 6];
        end

        assign left_pending  = pending_valid && pending_row == left_row_q;
        assign right_pending = pending_valid && pending_row == right_row_q;
        assign left_last     = last_valid && last_row == left_row_q;
        assign right_last    = last_valid && last_row == right_row_q;

        assign bank_left_data[bank*64 +: 64]  = left_pending ? pending_data : (left_last ? last_data : left_data);
        assign bank_right_data[bank*64 +: 64] = right_pending ? pending_data : (right_last ? last_data : right_data);
    end

endmodule
