// Dispatch staging and flow control

module lq_dispatch #(
    parameter int ENTRIES = 12
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 logic_reset,
    input  logic [3:0]           disp_valid,
    input  logic [3:0]           disp_load,
    input  logic [7:0]           disp_port,
    input  logic [95:0]          disp_func,
    input  logic [3:0]           disp_left_valid,
    input  logic [31:0]          disp_left_tag,
    input  logic [3:0]           disp_right_valid,
    input  logic [31:0]          disp_right_tag,
    input  logic [3:0]           disp_dest_valid,
    input  logic [31:0]          disp_dest_tag,
    output logic                 disp_ready,
    input  logic [4:0]           watermark,
    input  logic [4*ENTRIES-1:0] entry_busy,
    output logic [3:0]           stage_valid,
    output logic [3:0]           stage_load,
    output logic [7:0]           stage_port,
    output logic [95:0]          stage_func,
    output logic [3:0]           stage_left_valid,
    output logic [31:0]          stage_left_tag,
    output logic [3:0]           stage_right_valid,
    output logic [31:0]          stage_right_tag,
    output logic [3:0]           stage_dest_valid,
    output logic [31:0]          stage_dest_tag,
    output logic [15:0]          stage_slot
);

    logic [3:0] accept;
    logic [4:0] free_count [4];
    logic [3:0] free_index [4][4];
    logic [2:0] staged_count [4];
    logic [2:0] incoming_count [4];
    logic [1:0] lane_rank [4];
    logic       ports_ok;

    // Take the group
    assign accept = disp_valid & {4{disp_ready}};

    // Stage the lane kinds
    // stage_valid marks queue ops and stage_load marks load destinations, so the
    // two never overlap and the queue ports need only stage_valid.
    always_ff @(posedge clk) begin
        if (logic_reset) begin
            stage_valid <= '0;
            stage_load  <= '0;
        end else begin
            stage_valid <= accept & ~disp_load;
            stage_load  <= accept & disp_load;
        end
    end

    // Stage the lane fields
    // The fields load in every cycle because nothing reads a lane whose kind bits are 0.
    always_ff @(posedge clk) begin
        stage_port        <= disp_port;
        stage_func        <= disp_func;
        stage_left_valid  <= disp_left_valid;
        stage_left_tag    <= disp_left_tag;
        stage_right_valid <= disp_right_valid;
        stage_right_tag   <= disp_right_tag;
        stage_dest_valid  <= disp_dest_valid;
        stage_dest_tag    <= disp_dest_tag;
    end

    // Find the lowest four free entries of each port
    always_comb begin
        for (int port = 0; port < 4; port++) begin
            free_count[port] = '0;
            for (int rank = 0; rank < 4; rank++) begin
                free_index[port][rank] = '0;
            end
            for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
                if (!entry_busy[port * ENTRIES + entry]) begin
                    for (int rank = 3; rank > 0; rank--) begin
                        free_index[port][rank] = free_index[port][rank - 1];
                    end
                    free_index[port][0] = 4'(entry);
                end
            end
            for (int entry = 0; entry < ENTRIES; entry++) begin
                free_count[port] = free_count[port] + 5'(!entry_busy[port * ENTRIES + entry]);
            end
        end
    end

    // Rank each staged op among the older lanes of its port
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_rank[lane] = '0;
            for (int older = 0; older < lane; older++) begin
                if (stage_valid[older] && stage_port[2 * older +: 2] == stage_port[2 * lane +: 2]) begin
                    lane_rank[lane] = lane_rank[lane] + 2'd1;
                end
            end
        end
    end

    // Hand out the slots
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            stage_slot[4 * lane +: 4] = free_index[stage_port[2 * lane +: 2]][lane_rank[lane]];
        end
    end

    // Count the ops written now and the ops taken now
    always_comb begin
        for (int port = 0; port < 4; port++) begin
            staged_count[port]   = '0;
            incoming_count[port] = '0;
            for (int lane = 0; lane < 4; lane++) begin
                if (stage_valid[lane] && stage_port[2 * lane +: 2] == 2'(port)) begin
                    staged_count[port] = staged_count[port] + 3'd1;
                end
                if (accept[lane] && !disp_load[lane] && disp_port[2 * lane +: 2] == 2'(port)) begin
                    incoming_count[port] = incoming_count[port] + 3'd1;
                end
            end
        end
    end

    // Check every port against the watermark
    always_comb begin
        ports_ok = 1'b1;
        for (int port = 0; port < 4; port++) begin
            if (6'(free_count[port]) < 6'(watermark) + 6'(staged_count[port]) + 6'(incoming_count[port])) begin
                ports_ok = 1'b0;
            end
        end
    end

    // Load the ready register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            disp_ready <= 1'b0;
        end else if (logic_reset) begin
            disp_ready <= 1'b1;
        end else begin
            disp_ready <= ports_ok;
        end
    end

    // Assert that staged ops find their entries
    always_ff @(posedge clk) begin
        if (!logic_reset) begin
            for (int port = 0; port < 4; port++) begin
                assert (5'(staged_count[port]) <= free_count[port]);
            end
        end
    end

endmodule
