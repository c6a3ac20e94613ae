// Bank-port grant

module lq_grant (
    input  logic        clk,
    input  logic        logic_reset,
    input  logic [1:0]  ldt_valid,
    input  logic [15:0] ldt_tag,
    input  logic [3:0]  win_valid,
    input  logic [3:0]  win_left_valid,
    input  logic [31:0] win_left_tag,
    input  logic [3:0]  win_left_read,
    input  logic [3:0]  win_right_valid,
    input  logic [31:0] win_right_tag,
    input  logic [3:0]  win_right_read,
    input  logic [3:0]  win_dest_valid,
    input  logic [31:0] win_dest_tag,
    output logic [3:0]  grant,
    output logic [3:0]  grant_dest_valid,
    output logic [31:0] grant_dest_tag,
    output logic [1:0]  load_valid_q,
    output logic [15:0] load_tag_q
);

    logic [3:0] load_conflict;
    logic [3:0] port_conflict [4];

    // Register the load tags at the west edge
    always_ff @(posedge clk) begin
        load_valid_q <= ldt_valid & ~{2{logic_reset}};
        load_tag_q   <= ldt_tag;
    end

    // Give the announced loads their write slots first
    always_comb begin
        for (int port = 0; port < 4; port++) begin
            load_conflict[port] = 1'b0;
            for (int load = 0; load < 2; load++) begin
                if (win_dest_valid[port] && load_valid_q[load] && load_tag_q[8 * load +: 2] == win_dest_tag[8 * port +: 2]) begin
                    load_conflict[port] = 1'b1;
                end
            end
        end
    end

    // Find the pairs of winners that cannot both go
    // A read port already taken for the same register is shared, so only a
    // different row in the same bank conflicts.
    always_comb begin
        for (int port = 0; port < 4; port++) begin
            port_conflict[port] = '0;
            for (int lower = 0; lower < port; lower++) begin
                if (win_left_read[port] && win_left_read[lower]
                    && win_left_tag[8 * port +: 2] == win_left_tag[8 * lower +: 2]
                    && win_left_tag[8 * port + 2 +: 6] != win_left_tag[8 * lower + 2 +: 6]) begin
                    port_conflict[port][lower] = 1'b1;
                end
                if (win_right_read[port] && win_right_read[lower]
                    && win_right_tag[8 * port +: 2] == win_right_tag[8 * lower +: 2]
                    && win_right_tag[8 * port + 2 +: 6] != win_right_tag[8 * lower + 2 +: 6]) begin
                    port_conflict[port][lower] = 1'b1;
                end
                if (win_dest_valid[port] && win_dest_valid[lower]
                    && win_dest_tag[8 * port +: 2] == win_dest_tag[8 * lower +: 2]) begin
                    port_conflict[port][lower] = 1'b1;
                end
            end
        end
    end

    // Grant in port order
    always_comb begin
        for (int port = 0; port < 4; port++) begin
            grant[port] = win_valid[port] && !load_conflict[port];
            for (int lower = 0; lower < port; lower++) begin
                if (grant[lower] && port_conflict[port][lower]) begin
                    grant[port] = 1'b0;
                end
            end
        end
    end

    // Broadcast the granted destinations
    assign grant_dest_valid = grant & win_dest_valid;
    assign grant_dest_tag   = win_dest_tag;

    // Assert that granted ops share no write slot and no read port between different registers
    always_ff @(posedge clk) begin
        for (int port = 0; port < 4; port++) begin
            assert (!win_left_read[port] || win_left_valid[port]);
            assert (!win_right_read[port] || win_right_valid[port]);
            for (int load = 0; load < 2; load++) begin
                assert (!(grant_dest_valid[port] && load_valid_q[load] && load_tag_q[8 * load +: 2] == win_dest_tag[8 * port +: 2]));
            end
            for (int lower = 0; lower < port; lower++) begin
                assert (!(grant_dest_valid[port] && grant_dest_valid[lower] && win_dest_tag[8 * port +: 2] == win_dest_tag[8 * lower +: 2]));
                assert (!(grant[port] && grant[lower] && win_left_read[port] && win_left_read[lower]
                          && win_left_tag[8 * port +: 2] == win_left_tag[8 * lower +: 2]
                          && win_left_tag[8 * port +: 8] != win_left_tag[8 * lower +: 8]));
                assert (!(grant[port] && grant[lower] && win_right_read[port] && win_right_read[lower]
                          && win_right_tag[8 * port +: 2] == win_right_tag[8 * lower +: 2]
                          && win_right_tag[8 * port +: 8] != win_right_tag[8 * lower +: 8]));
            end
        end
    end

endmodule
