// Configuration link and registers

module lq_config #(
    parameter int ENTRIES = 12
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        cfg_in_valid,
    input  logic [15:0] cfg_in_data,
    output logic        cfg_in_ready,
    output logic        cfg_out_valid,
    output logic [15:0] cfg_out_data,
    input  logic        cfg_out_ready,

    input  logic [5:0]  bus_error,
    input  logic        load_conflict,

    output logic        logic_reset,
    output logic [3:0]  port_enable,
    output logic [4:0]  watermark
);

    localparam logic [2:0]  ADDRESS_PORT_ENABLE = 3'd0;
    localparam logic [2:0]  ADDRESS_WATERMARK   = 3'd1;
    localparam logic [2:0]  ADDRESS_ERROR       = 3'd2;
    localparam logic [2:0]  ADDRESS_IDENT       = 3'd3;
    localparam logic [11:0] IDENT               = 12'h1A7;
    localparam logic [11:0] WATERMARK_MIN       = 12'd4;
    localparam logic [11:0] WATERMARK_MAX       = 12'(ENTRIES);

    logic        request_taken;
    logic        request_write;
    logic [2:0]  request_address;
    logic [11:0] request_data;
    logic        response_taken;
    logic        response_valid_next;

    logic [8:0]  error_q;
    logic [8:0]  error_set;
    logic [8:0]  error_clear;
    logic [8:0]  error_next;
    logic [3:0]  port_enable_next;
    logic [4:0]  watermark_next;
    logic        watermark_low;
    logic        watermark_high;
    logic        address_unknown;
    logic [11:0] response_value;

    // Reset the logic one cycle after the pin
    always_ff @(posedge clk) begin
        logic_reset <= !rst_n;
    end

    // Decode the request
    assign request_taken   = cfg_in_valid && cfg_in_ready;
    assign request_write   = cfg_in_data[15];
    assign request_address = cfg_in_data[14:12];
    assign request_data    = cfg_in_data[11:0];
    assign response_taken  = cfg_out_valid && cfg_out_ready;
    assign address_unknown = request_address[2];

    // PORT_ENABLE
    always_comb begin
        port_enable_next = port_enable;
        if (request_taken && request_write && request_address == ADDRESS_PORT_ENABLE) begin
            port_enable_next = request_data[3:0];
        end
    end

    // WATERMARK with clamp
    assign watermark_low  = request_data < WATERMARK_MIN;
    assign watermark_high = request_data > WATERMARK_MAX;

    always_comb begin
        watermark_next = watermark;
        if (request_taken && request_write && request_address == ADDRESS_WATERMARK) begin
            if (watermark_low) begin
                watermark_next = 5'(WATERMARK_MIN);
            end else if (watermark_high) begin
                watermark_next = 5'(WATERMARK_MAX);
            end else begin
                watermark_next = request_data[4:0];
            end
        end
    end

    // ERROR, where a set in the same cycle wins over the clear
    always_comb begin
        error_set      = '0;
        error_set[5:0] = bus_error;
        error_set[6]   = request_taken && request_write && request_address == ADDRESS_WATERMARK && (watermark_low || watermark_high);
        error_set[7]   = request_taken && address_unknown;
        error_set[8]   = load_conflict;
    end

    assign error_clear = (request_taken && request_write && request_address == ADDRESS_ERROR) ? request_data[8:0] : '0;
    assign error_next  = (error_q & ~error_clear) | error_set;

    // Update the registers
    always_ff @(posedge clk) begin
        if (logic_reset) begin
            port_enable <= 4'hF;
            watermark   <= 5'(WATERMARK_MIN);
            error_q     <= '0;
        end else begin
            port_enable <= port_enable_next;
            watermark   <= watermark_next;
            error_q     <= error_next;
        end
    end

    // Answer with the value after the request
    always_comb begin
        case (request_address)
            ADDRESS_PORT_ENABLE: response_value = {8'd0, port_enable_next};
            ADDRESS_WATERMARK:   response_value = {7'd0, watermark_next};
            ADDRESS_ERROR:       response_value = {3'd0, error_next};
            ADDRESS_IDENT:       response_value = IDENT;
            default:             response_value = '0;
        endcase
    end

    // Hold the response until the ring takes it. Only the logic reset clears it, so the
    // response to a request taken as the pin falls, or one still waiting then, shows in the
    // first cycle in reset.
    always_ff @(posedge clk) begin
        if (logic_reset) begin
            cfg_out_valid <= 1'b0;
        end else if (request_taken) begin
            cfg_out_valid <= 1'b1;
        end else if (response_taken) begin
            cfg_out_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (logic_reset) begin
            cfg_out_data <= '0;
        end else if (request_taken) begin
            cfg_out_data <= {address_unknown, request_address, response_value};
        end
    end

    // Take one request at a time
    assign response_valid_next = request_taken || (cfg_out_valid && !response_taken);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_in_ready <= 1'b0;
        end else if (logic_reset) begin
            cfg_in_ready <= 1'b1;
        end else begin
            cfg_in_ready <= !response_valid_next;
        end
    end

endmodule
