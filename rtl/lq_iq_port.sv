// Issue queue of one port

module lq_iq_port #(
    parameter int PORT    = 0,
    parameter int ENTRIES = 12
) (
    input  logic               clk,
    input  logic               logic_reset,
    input  logic               scan_en,
    input  logic               port_enable,
    input  logic [3:0]         stage_valid,
    input  logic [7:0]         stage_port,
    input  logic [15:0]        stage_slot,
    input  logic [95:0]        stage_func,
    input  logic [3:0]         stage_left_valid,
    input  logic [31:0]        stage_left_tag,
    input  logic [3:0]         stage_left_ready,
    input  logic [3:0]         stage_left_new,
    input  logic [3:0]         stage_right_valid,
    input  logic [31:0]        stage_right_tag,
    input  logic [3:0]         stage_right_ready,
    input  logic [3:0]         stage_right_new,
    input  logic [3:0]         stage_dest_valid,
    input  logic [31:0]        stage_dest_tag,
    input  logic [1:0]         ldt_valid,
    input  logic [15:0]        ldt_tag,
    input  logic [3:0]         grant_dest_valid,
    input  logic [31:0]        grant_dest_tag,
    input  logic               grant,
    output logic [ENTRIES-1:0] entry_busy,
    output logic               win_valid,
    output logic [23:0]        win_func,
    output logic               win_left_valid,
    output logic [7:0]         win_left_tag,
    output logic               win_left_read,
    output logic               win_right_valid,
    output logic [7:0]         win_right_tag,
    output logic               win_right_read,
    output logic               win_dest_valid,
    output logic [7:0]         win_dest_tag
);

    localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

    typedef struct packed {
        logic        left_valid;
        logic [7:0]  left_tag;
        logic        right_valid;
        logic [7:0]  right_tag;
        logic        dest_valid;
        logic [7:0]  dest_tag;
        logic [23:0] func;
    } payload_t;

    // Locate the age bit that says entry low is older than entry high
    function automatic int pair_index(input int low, input int high);
        return low * ENTRIES - low * (low + 1) / 2 + high - low - 1;
    endfunction

    payload_t           lane_payload [4];
    payload_t           write_payload [ENTRIES];
    payload_t           entry_payload [ENTRIES];
    payload_t           win_payload;
    logic [ENTRIES-1:0] write_hit [4];
    logic [ENTRIES-1:0] write_any;
    logic [ENTRIES-1:0] write_left_ready;
    logic [ENTRIES-1:0] write_left_new;
    logic [ENTRIES-1:0] write_right_ready;
    logic [ENTRIES-1:0] write_right_new;
    logic [ENTRIES-1:0] busy;
    logic [ENTRIES-1:0] left_ready;
    logic [ENTRIES-1:0] right_ready;
    logic [1:0]         left_count [ENTRIES];
    logic [1:0]         right_count [ENTRIES];
    logic [ENTRIES-1:0] left_wake;
    logic [ENTRIES-1:0] right_wake;
    logic [PAIRS-1:0]   age;
    logic [ENTRIES-1:0] request;
    logic [ENTRIES-1:0] winner;

    // Unpack the staged lanes
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_payload[lane].left_valid  = stage_left_valid[lane];
            lane_payload[lane].left_tag    = stage_left_tag[8 * lane +: 8];
            lane_payload[lane].right_valid = stage_right_valid[lane];
            lane_payload[lane].right_tag   = stage_right_tag[8 * lane +: 8];
            lane_payload[lane].dest_valid  = stage_dest_valid[lane];
            lane_payload[lane].dest_tag    = stage_dest_tag[8 * lane +: 8];
            lane_payload[lane].func        = stage_func[24 * lane +: 24];
        end
    end

    // Decode the D1 writes of this port
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                write_hit[lane][entry] = stage_valid[lane] && stage_port[2 * lane +: 2] == 2'(PORT) && stage_slot[4 * lane +: 4] == 4'(entry);
            end
        end
    end

    // Select the write data of each entry
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            write_any[entry]         = 1'b0;
            write_payload[entry]     = '0;
            write_left_ready[entry]  = 1'b0;
            write_left_new[entry]    = 1'b0;
            write_right_ready[entry] = 1'b0;
            write_right_new[entry]   = 1'b0;
            for (int lane = 0; lane < 4; lane++) begin
                if (write_hit[lane][entry]) begin
                    write_any[entry]         = 1'b1;
                    write_payload[entry]     = write_payload[entry] | lane_payload[lane];
                    write_left_ready[entry]  = write_left_ready[entry] | stage_left_ready[lane];
                    write_left_new[entry]    = write_left_new[entry] | stage_left_new[lane];
                    write_right_ready[entry] = write_right_ready[entry] | stage_right_ready[lane];
                    write_right_new[entry]   = write_right_new[entry] | stage_right_new[lane];
                end
            end
        end
    end

    // Hold each entry's payload behind its own clock gate
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic     gated_clk;
        payload_t payload;

        lq_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_any[entry]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            payload <= write_payload[entry];
        end

        assign entry_payload[entry] = payload;
    end

    // Track occupancy
    always_ff @(posedge clk) begin
        if (logic_reset) begin
            busy <= '0;
        end else begin
            busy <= (busy & ~(winner & {ENTRIES{grant}})) | write_any;
        end
    end

    assign entry_busy = busy;

    // Compare the source tags with the six broadcast tags
    // Reset empties the queue and a written entry takes its state from D1, so load
    // tags seen during reset need no filter here.
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            left_wake[entry]  = 1'b0;
            right_wake[entry] = 1'b0;
            for (int source = 0; source < 4; source++) begin
                if (grant_dest_valid[source] && grant_dest_tag[8 * source +: 8] == entry_payload[entry].left_tag) begin
                    left_wake[entry] = 1'b1;
                end
                if (grant_dest_valid[source] && grant_dest_tag[8 * source +: 8] == entry_payload[entry].right_tag) begin
                    right_wake[entry] = 1'b1;
                end
            end
            for (int source = 0; source < 2; source++) begin
                if (ldt_valid[source] && ldt_tag[8 * source +: 8] == entry_payload[entry].left_tag) begin
                    left_wake[entry] = 1'b1;
                end
                if (ldt_valid[source] && ldt_tag[8 * source +: 8] == entry_payload[entry].right_tag) begin
                    right_wake[entry] = 1'b1;
                end
            end
        end
    end

    // Wake the sources and count the cycles since wakeup
    // A source that is ready at D1 without a broadcast in that cycle starts at 3,
    // so it always takes a bank read.
    always_ff @(posedge clk) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (write_any[entry]) begin
                left_ready[entry]  <= write_left_ready[entry];
                left_count[entry]  <= {!write_left_new[entry], 1'b1};
            end else if (!left_ready[entry]) begin
                left_ready[entry]  <= left_wake[entry];
                left_count[entry]  <= 2'd1;
            end else if (left_count[entry] != 2'd3) begin
                left_count[entry]  <= left_count[entry] + 2'd1;
            end

            if (write_any[entry]) begin
                right_ready[entry] <= write_right_ready[entry];
                right_count[entry] <= {!write_right_new[entry], 1'b1};
            end else if (!right_ready[entry]) begin
                right_ready[entry] <= right_wake[entry];
                right_count[entry] <= 2'd1;
            end else if (right_count[entry] != 2'd3) begin
                right_count[entry] <= right_count[entry] + 2'd1;
            end
        end
    end

    // Age the entries
    // A written entry is younger than every entry not written in the same cycle, and
    // among entries written together the lower lane is older.
    always_ff @(posedge clk) begin
        for (int low = 0; low < ENTRIES - 1; low++) begin
            for (int high = low + 1; high < ENTRIES; high++) begin
                if (write_any[low] && write_any[high]) begin
                    age[pair_index(low, high)] <= (write_hit[0][low] && (write_hit[1][high] || write_hit[2][high] || write_hit[3][high]))
                                                  || (write_hit[1][low] && (write_hit[2][high] || write_hit[3][high]))
                                                  || (write_hit[2][low] && write_hit[3][high]);
                end else if (write_any[low]) begin
                    age[pair_index(low, high)] <= 1'b0;
                end else if (write_any[high]) begin
                    age[pair_index(low, high)] <= 1'b1;
                end
            end
        end
    end

    // Request when both valid sources are ready
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            request[entry] = busy[entry]
                             && (!entry_payload[entry].left_valid || left_ready[entry])
                             && (!entry_payload[entry].right_valid || right_ready[entry]);
        end
    end

    // Pick the request that no older request blocks
    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            winner[entry] = port_enable && request[entry];
            for (int other = 0; other < entry; other++) begin
                if (request[other] && age[pair_index(other, entry)]) begin
                    winner[entry] = 1'b0;
                end
            end
            for (int other = entry + 1; other < ENTRIES; other++) begin
                if (request[other] && !age[pair_index(entry, other)]) begin
                    winner[entry] = 1'b0;
                end
            end
        end
    end

    // Drive the winner's fields
    always_comb begin
        win_payload    = '0;
        win_left_read  = 1'b0;
        win_right_read = 1'b0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (winner[entry]) begin
                win_payload    = win_payload | entry_payload[entry];
                win_left_read  = win_left_read | (entry_payload[entry].left_valid && left_count[entry] == 2'd3);
                win_right_read = win_right_read | (entry_payload[entry].right_valid && right_count[entry] == 2'd3);
            end
        end
    end

    assign win_valid       = port_enable && |request;
    assign win_func        = win_payload.func;
    assign win_left_valid  = win_payload.left_valid;
    assign win_left_tag    = win_payload.left_tag;
    assign win_right_valid = win_payload.right_valid;
    assign win_right_tag   = win_payload.right_tag;
    assign win_dest_valid  = win_payload.dest_valid;
    assign win_dest_tag    = win_payload.dest_tag;

    // Assert that writes go to free entries, one lane each, and that exactly one request wins
    always_ff @(posedge clk) begin
        if (!logic_reset) begin
            assert ((write_any & busy) == '0);
            assert ((winner & (winner - 1'b1)) == '0);
            assert (!win_valid || winner != '0);
            assert (!grant || win_valid);
            for (int lane = 0; lane < 4; lane++) begin
                for (int other = lane + 1; other < 4; other++) begin
                    assert ((write_hit[lane] & write_hit[other]) == '0);
                end
            end
        end
    end

endmodule
