// Payload pipeline

module lq_payload (
    input  logic        clk,
    input  logic        logic_reset,

    // R1 issued ops
    input  logic [3:0]  issue_valid,
    input  logic [95:0] issue_func,
    input  logic [3:0]  issue_dest_valid,
    input  logic [31:0] issue_dest_tag,

    // R2 bypass selects
    input  logic [3:0]  left_bypass,
    input  logic [7:0]  left_pipe,
    input  logic [3:0]  right_bypass,
    input  logic [7:0]  right_pipe,

    output logic [3:0]  pay_valid,
    output logic [95:0] pay_func,
    output logic [3:0]  pay_dest_valid,
    output logic [31:0] pay_dest_tag,
    output logic [3:0]  pay_left_bypass,
    output logic [7:0]  pay_left_pipe,
    output logic [3:0]  pay_right_bypass,
    output logic [7:0]  pay_right_pipe
);

    logic [3:0]  r2_valid;
    logic [95:0] r2_func;
    logic [3:0]  r2_dest_valid;
    logic [31:0] r2_dest_tag;

    // R2 stage
    always_ff @(posedge clk) begin
        if (logic_reset) begin
            r2_valid      <= '0;
            r2_dest_valid <= '0;
        end else begin
            r2_valid      <= issue_valid;
            r2_dest_valid <= issue_dest_valid;
        end
    end

    always_ff @(posedge clk) begin
        r2_func     <= issue_func;
        r2_dest_tag <= issue_dest_tag;
    end

    // Output stage
    always_ff @(posedge clk) begin
        if (logic_reset) begin
            pay_valid        <= '0;
            pay_dest_valid   <= '0;
            pay_left_bypass  <= '0;
            pay_left_pipe    <= '0;
            pay_right_bypass <= '0;
            pay_right_pipe   <= '0;
        end else begin
            pay_valid        <= r2_valid;
            pay_dest_valid   <= r2_dest_valid;
            pay_left_bypass  <= left_bypass;
            pay_left_pipe    <= left_pipe;
            pay_right_bypass <= right_bypass;
            pay_right_pipe   <= right_pipe;
        end
    end

    always_ff @(posedge clk) begin
        pay_func     <= r2_func;
        pay_dest_tag <= r2_dest_tag;
    end

endmodule
