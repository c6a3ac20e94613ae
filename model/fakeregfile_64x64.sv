// Behavioral model of fakeregfile_64x64

module fakeregfile_64x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [5:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [64];

    // Read the old word, unknown under a write to the same row on this edge.
    // The two clocks are assumed to be one net, as the block ties them.
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            for (int bit_index = 0; bit_index < 64; bit_index++) begin
                if (wen_in && wmask_in[bit_index] && waddr_in == raddr_in) begin
                    rdata_out[bit_index] <= 1'bx;
                end else begin
                    rdata_out[bit_index] <= memory[raddr_in][bit_index];
                end
            end
        end
    end

    // Write the masked bits
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            for (int bit_index = 0; bit_index < 64; bit_index++) begin
                if (wmask_in[bit_index]) begin
                    memory[waddr_in][bit_index] <= wdata_in[bit_index];
                end
            end
        end
    end

endmodule
