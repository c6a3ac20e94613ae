// Ready scoreboard

module lq_scoreboard (
    input  logic        clk,
    input  logic        logic_reset,
    input  logic [3:0]  stage_valid,
    input  logic [3:0]  stage_load,
    input  logic [3:0]  stage_left_valid,
    input  logic [31:0] stage_left_tag,
    input  logic [3:0]  stage_right_valid,
    input  logic [31:0] stage_right_tag,
    input  logic [3:0]  stage_dest_valid,
    input  logic [31:0] stage_dest_tag,
    input  logic [1:0]  ldt_valid,
    input  logic [15:0] ldt_tag,
    input  logic [3:0]  grant_dest_valid,
    input  logic [31:0] grant_dest_tag,
    output logic [3:0]  stage_left_ready,
    output logic [3:0]  stage_left_new,
    output logic [3:0]  stage_right_ready,
    output logic [3:0]  stage_right_new
);

    logic [255:0] ready_bit;
    logic [255:0] set_bit;
    logic [255:0] clear_bit;
    logic [5:0]   broadcast_valid;
    logic [47:0]  broadcast_tag;
    logic [3:0]   claim;
    logic [15:0]  set_high [6];
    logic [15:0]  set_low [6];
    logic [15:0]  clear_high [4];
    logic [15:0]  clear_low [4];
    logic [7:0]   lookup_tag [8];
    logic [7:0]   lookup_bit;
    logic [3:0]   left_broadcast;
    logic [3:0]   left_claimed;
    logic [3:0]   right_broadcast;
    logic [3:0]   right_claimed;

    // Gather the grant and load tags
    assign broadcast_valid = {ldt_valid, grant_dest_valid};
    assign broadcast_tag   = {ldt_tag, grant_dest_tag};

    // Claim the destinations of staged ops and load marks
    assign claim = (stage_valid | stage_load) & stage_dest_valid;

    // Decode sets and clears from nibble one-hots
    always_comb begin
        for (int source = 0; source < 6; source++) begin
            set_high[source] = broadcast_valid[source] ? 16'b1 << broadcast_tag[8 * source + 4 +: 4] : '0;
            set_low[source]  = 16'b1 << broadcast_tag[8 * source +: 4];
        end
        for (int lane = 0; lane < 4; lane++) begin
            clear_high[lane] = claim[lane] ? 16'b1 << stage_dest_tag[8 * lane + 4 +: 4] : '0;
            clear_low[lane]  = 16'b1 << stage_dest_tag[8 * lane +: 4];
        end
        for (int register = 0; register < 256; register++) begin
            set_bit[register]   = 1'b0;
            clear_bit[register] = 1'b0;
            for (int source = 0; source < 6; source++) begin
                set_bit[register] = set_bit[register] | (set_high[source][register / 16] & set_low[source][register % 16]);
            end
            for (int lane = 0; lane < 4; lane++) begin
                clear_bit[register] = clear_bit[register] | (clear_high[lane][register / 16] & clear_low[lane][register % 16]);
            end
        end
    end

    // Update the ready bits
    // A set beats a clear of the same register, and reset sets every bit, so load
    // tags seen during reset need no filter here.
    always_ff @(posedge clk) begin
        if (logic_reset) begin
            ready_bit <= '1;
        end else begin
            ready_bit <= set_bit | (ready_bit & ~clear_bit);
        end
    end

    // Compare the sources with this cycle's broadcasts and older lanes
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            left_broadcast[lane]  = 1'b0;
            right_broadcast[lane] = 1'b0;
            for (int source = 0; source < 6; source++) begin
                if (broadcast_valid[source] && broadcast_tag[8 * source +: 8] == stage_left_tag[8 * lane +: 8]) begin
                    left_broadcast[lane] = 1'b1;
                end
                if (broadcast_valid[source] && broadcast_tag[8 * source +: 8] == stage_right_tag[8 * lane +: 8]) begin
                    right_broadcast[lane] = 1'b1;
                end
            end
            left_claimed[lane]  = 1'b0;
            right_claimed[lane] = 1'b0;
            for (int older = 0; older < lane; older++) begin
                if (claim[older] && stage_dest_tag[8 * older +: 8] == stage_left_tag[8 * lane +: 8]) begin
                    left_claimed[lane] = 1'b1;
                end
                if (claim[older] && stage_dest_tag[8 * older +: 8] == stage_right_tag[8 * lane +: 8]) begin
                    right_claimed[lane] = 1'b1;
                end
            end
        end
    end

    // Look up the sources by low nibble, then by high nibble
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lookup_tag[lane]     = stage_left_tag[8 * lane +: 8];
            lookup_tag[4 + lane] = stage_right_tag[8 * lane +: 8];
        end
        for (int lookup = 0; lookup < 8; lookup++) begin
            logic [15:0] low_select;
            logic [15:0] high_select;
            logic [15:0] group_bit;
            low_select  = 16'b1 << lookup_tag[lookup][3:0];
            high_select = 16'b1 << lookup_tag[lookup][7:4];
            for (int group = 0; group < 16; group++) begin
                group_bit[group] = |(ready_bit[16 * group +: 16] & low_select);
            end
            lookup_bit[lookup] = |(group_bit & high_select);
        end
    end

    // Combine the lookups with the broadcasts and claims
    // A broadcast wins over an older lane's claim, because a load tag may arrive in
    // the cycle in which its own load mark is at D1.
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            stage_left_new[lane]    = stage_left_valid[lane] && left_broadcast[lane];
            stage_left_ready[lane]  = !stage_left_valid[lane] || left_broadcast[lane] || (lookup_bit[lane] && !left_claimed[lane]);
            stage_right_new[lane]   = stage_right_valid[lane] && right_broadcast[lane];
            stage_right_ready[lane] = !stage_right_valid[lane] || right_broadcast[lane] || (lookup_bit[4 + lane] && !right_claimed[lane]);
        end
    end

endmodule
