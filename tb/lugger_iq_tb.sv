// Lugger-IQ top-level testbench

`timescale 1ns / 1ps

module lugger_iq_tb;

    localparam int          PORTS       = 4;
    localparam int          ENTRIES     = 12;
    localparam int          REGS        = 256;
    localparam longint      NEVER       = -1000;
    localparam logic [11:0] IDENT_VALUE = 12'h1A7;

    // producer kinds in the operand table
    localparam int ALU  = 0;
    localparam int LOAD = 1;

    // write-bus faults
    localparam int FAULT_NONE    = 0;
    localparam int FAULT_MISSING = 1;
    localparam int FAULT_EXTRA   = 2;
    localparam int FAULT_TAG     = 3;

    // traffic shapes
    localparam int GEN_OFF      = 0;
    localparam int GEN_RANDOM   = 1;
    localparam int GEN_WORKLOAD = 2;

    // wake cases of the read-claim sweep
    localparam int WAKE_AT_D1     = 0;
    localparam int WAKE_IN_QUEUE  = 1;
    localparam int WAKE_BEFORE_D1 = 2;

    // pins
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [3:0]   disp_valid = '0;
    logic [3:0]   disp_load = '0;
    logic [7:0]   disp_port = '0;
    logic [95:0]  disp_func = '0;
    logic [3:0]   disp_left_valid = '0;
    logic [31:0]  disp_left_tag = '0;
    logic [3:0]   disp_right_valid = '0;
    logic [31:0]  disp_right_tag = '0;
    logic [3:0]   disp_dest_valid = '0;
    logic [31:0]  disp_dest_tag = '0;
    logic         disp_ready;
    logic [1:0]   ldt_valid = '0;
    logic [15:0]  ldt_tag = '0;
    logic         cfg_in_valid = 1'b0;
    logic [15:0]  cfg_in_data = '0;
    logic         cfg_in_ready;
    logic         cfg_out_valid;
    logic [15:0]  cfg_out_data;
    logic         cfg_out_ready = 1'b0;
    logic [5:0]   res_valid = '0;
    logic [47:0]  res_tag = '0;
    logic [383:0] res_data = '0;
    logic [255:0] opd_left;
    logic [255:0] opd_right;
    logic [3:0]   pay_valid;
    logic [95:0]  pay_func;
    logic [3:0]   pay_dest_valid;
    logic [31:0]  pay_dest_tag;
    logic [3:0]   pay_left_bypass;
    logic [7:0]   pay_left_pipe;
    logic [3:0]   pay_right_bypass;
    logic [7:0]   pay_right_pipe;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    lugger_iq dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .disp_valid       (disp_valid),
        .disp_load        (disp_load),
        .disp_port        (disp_port),
        .disp_func        (disp_func),
        .disp_left_valid  (disp_left_valid),
        .disp_left_tag    (disp_left_tag),
        .disp_right_valid (disp_right_valid),
        .disp_right_tag   (disp_right_tag),
        .disp_dest_valid  (disp_dest_valid),
        .disp_dest_tag    (disp_dest_tag),
        .disp_ready       (disp_ready),
        .ldt_valid        (ldt_valid),
        .ldt_tag          (ldt_tag),
        .cfg_in_valid     (cfg_in_valid),
        .cfg_in_data      (cfg_in_data),
        .cfg_in_ready     (cfg_in_ready),
        .cfg_out_valid    (cfg_out_valid),
        .cfg_out_data     (cfg_out_data),
        .cfg_out_ready    (cfg_out_ready),
        .res_valid        (res_valid),
        .res_tag          (res_tag),
        .res_data         (res_data),
        .opd_left         (opd_left),
        .opd_right        (opd_right),
        .pay_valid        (pay_valid),
        .pay_func         (pay_func),
        .pay_dest_valid   (pay_dest_valid),
        .pay_dest_tag     (pay_dest_tag),
        .pay_left_bypass  (pay_left_bypass),
        .pay_left_pipe    (pay_left_pipe),
        .pay_right_bypass (pay_right_bypass),
        .pay_right_pipe   (pay_right_pipe),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // ------------------------------------------------------------------
    // types

    typedef struct packed {
        logic        valid;
        logic        load;
        logic [1:0]  port;
        logic [23:0] func;
        logic        left_valid;
        logic [7:0]  left_tag;
        logic        right_valid;
        logic [7:0]  right_tag;
        logic        dest_valid;
        logic [7:0]  dest_tag;
    } lane_t;

    typedef lane_t [3:0] group_t;

    typedef struct {
        bit     busy;
        longint age;
        lane_t  op;
        bit     left_ready;
        bit     right_ready;
        bit     left_old;
        bit     right_old;
        longint left_wake;
        longint right_wake;
    } entry_t;

    typedef struct {
        bit         valid;
        lane_t      op;
        bit         left_bypass;
        bit         right_bypass;
        logic [1:0] left_pipe;
        logic [1:0] right_pipe;
    } issue_t;

    typedef struct {
        logic [15:0] data;
        bit          check;
        logic [15:0] expected_data;
    } request_t;

    typedef struct {
        int     tag;
        longint earliest;
    } load_t;

    typedef struct {
        longint slot;
        int     tag;
    } write_t;

    // ------------------------------------------------------------------
    // run control

    string  test_name = "workload";
    int     seed = 1;
    real    period_ns = 1.176;
    longint cyc = 0;
    int     error_count = 0;
    longint first_error_cycle = 0;
    bit     checks_on = 1'b0;

    longint unsigned rng_state = 64'h9E3779B97F4A7C15;

    function automatic longint unsigned rnd64();
        rng_state = rng_state ^ (rng_state >> 12);
        rng_state = rng_state ^ (rng_state << 25);
        rng_state = rng_state ^ (rng_state >> 27);
        return rng_state * 64'h2545F4914F6CDD1D;
    endfunction

    function automatic int rnd(int range);
        longint unsigned value;
        value = (rnd64() >> 11) % 64'(range);
        return int'(value);
    endfunction

    function automatic bit chance(int permille);
        return rnd(1000) < permille;
    endfunction

    function automatic void fail(string message);
        if (error_count == 0) begin
            first_error_cycle = cyc;
        end
        error_count++;
        $display("bench: cycle %0d: %s", cyc, message);
    endfunction

    task automatic stop_on_error();
        if (error_count > 0) begin
            $display("BENCH FAIL");
            $error("%0d mismatches, the first in cycle %0d", error_count, first_error_cycle);
            $finish;
        end
    endtask

    // ------------------------------------------------------------------
    // neighbour and tracking state

    group_t      group_queue [$];
    request_t    request_queue [$];
    load_t       load_unit [$];

    bit          pin_request = 1'b0;
    bit          hold_active = 1'b0;
    int          gen_mode = GEN_OFF;
    bit          cfg_random = 1'b0;
    bit          cfg_errors = 1'b0;
    bit          port_toggle = 1'b0;
    int          port_toggle_timer = 0;
    int          out_ready_force = -1;
    bit          idle_hold = 1'b0;
    bit [1:0]    force_ldt_valid = '0;
    logic [7:0]  force_ldt_tag [2];
    int          fault_mode [6];
    int          fault_tag [6];
    longint      fault_cycle [6];

    // traffic knobs, in permille unless named otherwise
    int          k_group = 800;
    int          k_lane = 700;
    int          k_load = 100;
    int          k_port_mode = 0;
    int          k_hot_port = 0;
    int          k_left = 800;
    int          k_right = 600;
    int          k_same = 50;
    int          k_dep = 400;
    int          k_dest = 850;
    int          k_tag = 400;
    int          k_load_delay = 5;
    int          k_cfg = 30;
    int          k_out_ready = 700;

    longint      last_taken_cycle = NEVER;
    longint      last_cfg_taken_cycle = NEVER;

    bit          outstanding [bit [23:0]];
    longint      seen_cycle [bit [23:0]];
    int          accepted_ops = 0;
    int          issued_ops = 0;
    int          discarded_ops = 0;
    logic [255:0] prev_opd_left = '0;
    logic [255:0] prev_opd_right = '0;
    logic [3:0]  prev_pay_valid = '0;
    logic [3:0]  prev_pay_dest_valid = '0;
    logic [31:0] prev_pay_dest_tag = '0;

    bit          window_on = 1'b0;
    longint      window_cycles = 0;
    longint      window_issues = 0;
    longint      window_operands = 0;

    bit          track_order = 1'b0;
    int          track_port = 0;
    bit [23:0]   order_accepted [$];
    bit [23:0]   order_issued [$];

    // registers of the ops that the sweep parks in each entry, -1 for none
    int          sweep_parked [PORTS][ENTRIES];

    // ------------------------------------------------------------------
    // architectural registers as the neighbours see them

    logic [63:0] reg_value [REGS];
    bit          reg_known [REGS];
    bit          reg_pending [REGS];
    int          reg_readers [REGS];
    longint      reg_last_write [REGS];
    logic [63:0] reg_early_value [REGS];
    longint      reg_early_last [REGS];
    bit          reg_reserved [REGS];
    bit          reg_directed [REGS];
    int          recent [$];
    int          source_pool [$];

    bit [23:0]   func_counter = '0;

    // Loop counts live in variables so that the compiler keeps these loops rolled
    int          attempts = 24;
    int          bank_rows = REGS / 4;
    int          phases = 6;
    int          episodes = 6;
    int          buses = 6;
    int          fill_cycles = 40;
    int          rounds = 8;
    int          last_k = 5;
    int          d1_rounds = 24;
    int          churn_rounds = 30;
    int          chain_links = 3;
    int          scatter_rounds = 30;

    function automatic logic [23:0] next_func();
        func_counter = func_counter + 24'd1;
        return (func_counter * 24'h9E3779) ^ 24'h5A5A5A;
    endfunction

    function automatic bit can_allocate(int r);
        return !reg_pending[r] && reg_readers[r] == 0 && !reg_reserved[r] && (cyc - reg_last_write[r]) > 4;
    endfunction

    function automatic void claim_dest(int r, bit directed);
        reg_pending[r] = 1'b1;
        reg_directed[r] = directed;
        if (!directed) begin
            recent.push_back(r);
            if (recent.size() > 16) begin
                void'(recent.pop_front());
            end
        end
    endfunction

    // Pick a free register, in the given bank unless it is negative
    function automatic int allocate_dest(int bank, bit directed = 1'b0);
        int r;
        int start;
        for (int attempt = 0; attempt < attempts; attempt++) begin
            r = bank < 0 ? rnd(REGS) : 4 * rnd(REGS / 4) + bank;
            if (can_allocate(r)) begin
                claim_dest(r, directed);
                return r;
            end
        end
        start = rnd(REGS);
        for (int offset = 0; offset < REGS; offset++) begin
            r = (start + offset) % REGS;
            if ((bank < 0 || r % 4 == bank) && can_allocate(r)) begin
                claim_dest(r, directed);
                return r;
            end
        end
        return -1;
    endfunction

    function automatic bit is_stable(int r);
        return reg_known[r] && !reg_pending[r];
    endfunction

    // Pick a register with a known value and no producer in flight
    function automatic int pick_stable(int bank);
        int r;
        int start;
        for (int attempt = 0; attempt < attempts; attempt++) begin
            r = bank < 0 ? rnd(REGS) : 4 * rnd(REGS / 4) + bank;
            if (is_stable(r)) begin
                return r;
            end
        end
        start = rnd(REGS);
        for (int offset = 0; offset < REGS; offset++) begin
            r = (start + offset) % REGS;
            if ((bank < 0 || r % 4 == bank) && is_stable(r)) begin
                return r;
            end
        end
        return -1;
    endfunction

    function automatic int pick_source();
        if (source_pool.size() > 0) begin
            return source_pool[rnd(source_pool.size())];
        end
        if (recent.size() > 0 && chance(k_dep)) begin
            return recent[rnd(recent.size())];
        end
        return pick_stable(-1);
    endfunction

    function automatic lane_t garbage_lane();
        lane_t lane;
        lane = lane_t'({rnd64(), rnd64()});
        lane.valid = 1'b0;
        return lane;
    endfunction

    // Build an op and count it as a reader of its sources (-1 for none)
    function automatic lane_t make_op(int port, int left, int right, int dest);
        lane_t lane;
        lane = garbage_lane();
        lane.valid = 1'b1;
        lane.load = 1'b0;
        lane.port = 2'(port);
        lane.func = next_func();
        lane.left_valid = left >= 0;
        lane.right_valid = right >= 0;
        lane.dest_valid = dest >= 0;
        if (left >= 0) begin
            lane.left_tag = 8'(left);
            reg_readers[left]++;
        end
        if (right >= 0) begin
            lane.right_tag = 8'(right);
            reg_readers[right]++;
        end
        if (dest >= 0) begin
            lane.dest_tag = 8'(dest);
        end
        return lane;
    endfunction

    // Build a load mark, one without a destination for a negative register
    function automatic lane_t make_mark(int dest);
        lane_t lane;
        lane = garbage_lane();
        lane.valid = 1'b1;
        lane.load = 1'b1;
        lane.func = next_func();
        lane.dest_valid = dest >= 0;
        if (dest >= 0) begin
            lane.dest_tag = 8'(dest);
        end
        return lane;
    endfunction

    function automatic group_t idle_group();
        group_t group;
        for (int lane = 0; lane < 4; lane++) begin
            group[lane] = garbage_lane();
        end
        return group;
    endfunction

    // ------------------------------------------------------------------
    // reference model of the block

    bit          m_rst_q = 1'b0;
    bit          m_disp_ready = 1'b0;
    bit          m_cfg_in_ready = 1'b0;
    bit          m_stage_valid = 1'b0;
    group_t      m_stage;
    longint      m_stage_seq = 0;
    longint      group_seq = 0;
    entry_t      m_queue [PORTS][ENTRIES];
    bit          m_ready [REGS];
    longint      bcast_cycle [REGS];
    int          bcast_source [REGS];
    bit [1:0]    m_load_valid = '0;
    logic [7:0]  m_load_tag [2];
    bit          m_load_lost = 1'b0;
    issue_t      issue_row [8][PORTS];
    longint      issue_cycle [8];
    bit [3:0]    m_port_enable = 4'hF;
    int          m_watermark = 4;
    bit [8:0]    m_error = '0;
    bit [8:0]    m_error_recent = '0;
    bit [8:0]    m_error_open = '0;
    bit [8:0]    m_resp_mask = '0;
    bit          m_resp_valid = 1'b0;
    logic [15:0] m_resp_data = '0;
    bit          m_resp_check = 1'b0;
    logic [15:0] m_resp_expect = '0;
    write_t      load_writes [$];
    bit          skip_keep = 1'b1;

    // select and grant of the current cycle
    int          c_winner [PORTS];
    bit          c_grant [PORTS];

    // stimulus of the current cycle
    bit          s_pin = 1'b0;
    bit [3:0]    s_disp_valid = '0;
    group_t      s_group;
    bit [1:0]    s_ldt_valid = '0;
    logic [7:0]  s_ldt_tag [2];
    bit          s_cfg_valid = 1'b0;
    logic [15:0] s_cfg_data = '0;
    bit          s_cfg_check = 1'b0;
    logic [15:0] s_cfg_expect = '0;
    bit          s_cfg_out_ready = 1'b0;
    bit [5:0]    s_res_valid = '0;
    logic [7:0]  s_res_tag [6];
    logic [63:0] s_res_data [6];

    // statistics
    longint      stat_k [2][8][2];
    longint      cnt_share = 0;
    longint      cnt_read_block = 0;
    longint      cnt_both_sides = 0;
    longint      cnt_old_k2 = 0;
    longint      cnt_load_block = 0;
    longint      cnt_load_same = 0;
    longint      cnt_load_before = 0;
    longint      cnt_load_after = 0;
    longint      cnt_d1_tag = 0;
    longint      cnt_probe [2][2];
    longint      cnt_first = 0;
    longint      cnt_order = 0;
    longint      cnt_pairs = 0;
    longint      cnt_chain = 0;
    bit [3:0]    hist_alu_bank [8];
    bit [3:0]    hist_load_bank [8];

    function automatic void model_reset_state();
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < ENTRIES; i++) begin
                m_queue[p][i].busy = 1'b0;
            end
        end
        for (int r = 0; r < REGS; r++) begin
            m_ready[r] = 1'b1;
            bcast_cycle[r] = NEVER;
            bcast_source[r] = 0;
        end
        for (int row = 0; row < 8; row++) begin
            issue_cycle[row] = NEVER;
            hist_alu_bank[row] = '0;
            hist_load_bank[row] = '0;
        end
        m_stage_valid = 1'b0;
        m_load_valid = '0;
        m_load_lost = 1'b0;
        m_port_enable = 4'hF;
        m_watermark = 4;
        m_error = '0;
        m_error_recent = '0;
        m_error_open = '0;
        m_resp_mask = '0;
        m_resp_valid = 1'b0;
        m_resp_check = 1'b0;
    endfunction

    function automatic bit entry_ready(entry_t entry);
        return entry.busy && (!entry.op.left_valid || entry.left_ready) && (!entry.op.right_valid || entry.right_ready);
    endfunction

    function automatic bit needs_read(bit valid, bit old, longint wake);
        return valid && (old || cyc - wake >= 3);
    endfunction

    // Select the oldest ready entry per port and grant in port order
    function automatic void model_select();
        bit [3:0] write_used;
        bit [3:0] load_used;
        int       left_reg [4];
        int       right_reg [4];
        entry_t   entry;
        bit       left_need;
        bit       right_need;
        bit       left_ok;
        bit       right_ok;
        bit       write_ok;
        int       left_bank;
        int       right_bank;
        int       dest_bank;

        write_used = '0;
        for (int bank = 0; bank < 4; bank++) begin
            left_reg[bank] = -1;
            right_reg[bank] = -1;
        end

        // loads announced last cycle own their slots first
        for (int j = 0; j < 2; j++) begin
            if (m_load_valid[j]) begin
                write_used[m_load_tag[j][1:0]] = 1'b1;
            end
        end
        load_used = write_used;

        for (int p = 0; p < PORTS; p++) begin
            c_winner[p] = -1;
            c_grant[p] = 1'b0;
            if (!m_port_enable[p]) begin
                continue;
            end

            for (int i = 0; i < ENTRIES; i++) begin
                if (entry_ready(m_queue[p][i])) begin
                    if (c_winner[p] < 0 || m_queue[p][i].age < m_queue[p][c_winner[p]].age) begin
                        c_winner[p] = i;
                    end
                end
            end
            if (c_winner[p] < 0) begin
                continue;
            end

            entry = m_queue[p][c_winner[p]];
            left_need = needs_read(entry.op.left_valid, entry.left_old, entry.left_wake);
            right_need = needs_read(entry.op.right_valid, entry.right_old, entry.right_wake);
            left_bank = int'(entry.op.left_tag[1:0]);
            right_bank = int'(entry.op.right_tag[1:0]);
            dest_bank = int'(entry.op.dest_tag[1:0]);
            left_ok = !left_need || left_reg[left_bank] < 0 || left_reg[left_bank] == int'(entry.op.left_tag);
            right_ok = !right_need || right_reg[right_bank] < 0 || right_reg[right_bank] == int'(entry.op.right_tag);
            write_ok = !entry.op.dest_valid || !write_used[dest_bank];

            if (left_ok && right_ok && write_ok) begin
                c_grant[p] = 1'b1;
                if (left_need) begin
                    if (left_reg[left_bank] >= 0) begin
                        cnt_share++;
                    end
                    left_reg[left_bank] = int'(entry.op.left_tag);
                end
                if (right_need) begin
                    if (right_reg[right_bank] >= 0) begin
                        cnt_share++;
                    end
                    right_reg[right_bank] = int'(entry.op.right_tag);
                end
                if (left_need && right_need && entry.op.left_tag == entry.op.right_tag) begin
                    cnt_both_sides++;
                end
                if ((left_need && entry.left_old && cyc - bcast_cycle[entry.op.left_tag] == 2) ||
                    (right_need && entry.right_old && cyc - bcast_cycle[entry.op.right_tag] == 2)) begin
                    cnt_old_k2++;
                end
                if (entry.op.dest_valid) begin
                    write_used[dest_bank] = 1'b1;
                end
            end else begin
                if (!left_ok || !right_ok) begin
                    cnt_read_block++;
                end
                if (!write_ok && load_used[dest_bank]) begin
                    cnt_load_block++;
                end
            end
        end
    endfunction

    function automatic bit older_lane_writes(group_t group, int lane, logic [7:0] tag);
        for (int older = 0; older < lane; older++) begin
            if (group[older].valid && group[older].dest_valid && group[older].dest_tag == tag) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic void record_operand(logic [7:0] tag, bit old);
        longint k;
        int     kind;
        k = cyc - bcast_cycle[tag];
        kind = bcast_source[tag] < 4 ? ALU : LOAD;
        if (k < 1) begin
            return;
        end
        if (k > 6) begin
            k = 6;
        end
        stat_k[kind][k][old]++;
    endfunction

    function automatic void write_register(int r, logic [63:0] data);
        reg_value[r] = data;
        reg_known[r] = 1'b1;
        reg_pending[r] = 1'b0;
        reg_last_write[r] = cyc;
    endfunction

    function automatic void bench_reset_bookkeeping();
        discarded_ops += outstanding.size();
        outstanding.delete();
        load_unit.delete();
        load_writes.delete();
        recent.delete();
        for (int r = 0; r < REGS; r++) begin
            if (reg_pending[r]) begin
                reg_known[r] = 1'b0;
            end
            reg_pending[r] = 1'b0;
            reg_readers[r] = 0;
        end

        // groups still waiting at the pins stay reserved
        foreach (group_queue[index]) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (!group_queue[index][lane].valid) begin
                    continue;
                end
                if (group_queue[index][lane].dest_valid) begin
                    reg_pending[group_queue[index][lane].dest_tag] = 1'b1;
                    reg_known[group_queue[index][lane].dest_tag] = 1'b0;
                end
                if (group_queue[index][lane].load) begin
                    continue;
                end
                if (group_queue[index][lane].left_valid) begin
                    reg_readers[group_queue[index][lane].left_tag]++;
                end
                if (group_queue[index][lane].right_valid) begin
                    reg_readers[group_queue[index][lane].right_tag]++;
                end
            end
        end
    endfunction

    // Advance the model by one clock edge
    function automatic void model_step();
        bit          in_reset;
        bit [3:0]    taken;
        int          free_start [PORTS];
        int          written [PORTS];
        int          incoming [PORTS];
        int          row;
        int          result_row;
        bit          has_result_row;
        logic [7:0]  bc_tag [6];
        int          bc_source [6];
        int          bc_count;
        logic [7:0]  clear_tag [4];
        int          clear_count;
        bit          lost;
        bit [8:0]    error_new;
        bit [8:0]    error_clear;
        bit [3:0]    enable_next;
        int          watermark_next;
        bit [8:0]    error_next;
        bit [8:0]    error_event;
        bit [8:0]    error_window;
        bit          cfg_taken;
        bit          resp_taken;
        bit          ready_ok;
        int          slot;
        int          address;
        bit          write;
        logic [11:0] write_data;
        logic [11:0] read_value;
        entry_t      entry;
        issue_t      record;
        logic [7:0]  tag;
        bit          broadcast;
        int          expect_tag;

        in_reset = !m_rst_q;

        for (int p = 0; p < PORTS; p++) begin
            free_start[p] = ENTRIES;
            for (int i = 0; i < ENTRIES; i++) begin
                if (m_queue[p][i].busy) begin
                    free_start[p]--;
                end
            end
        end

        // Reset takes the whole edge
        if (in_reset) begin
            model_reset_state();
            bench_reset_bookkeeping();
            m_disp_ready = s_pin;
            m_cfg_in_ready = s_pin;
            m_rst_q = s_pin;
            skip_keep = 1'b1;
            checks_on = 1'b1;
            return;
        end
        skip_keep = 1'b0;

        taken = m_disp_ready ? s_disp_valid : 4'b0;
        row = int'(cyc & 7);
        bc_count = 0;
        clear_count = 0;
        error_new = '0;

        // Record the grants of this cycle
        issue_cycle[row] = cyc;
        hist_alu_bank[row] = '0;
        hist_load_bank[row] = '0;
        for (int p = 0; p < PORTS; p++) begin
            issue_row[row][p].valid = 1'b0;
            if (!c_grant[p]) begin
                continue;
            end
            entry = m_queue[p][c_winner[p]];
            record.valid = 1'b1;
            record.op = entry.op;
            record.left_bypass = entry.op.left_valid && cyc - bcast_cycle[entry.op.left_tag] == 1 && bcast_source[entry.op.left_tag] < 4;
            record.right_bypass = entry.op.right_valid && cyc - bcast_cycle[entry.op.right_tag] == 1 && bcast_source[entry.op.right_tag] < 4;
            record.left_pipe = 2'(bcast_source[entry.op.left_tag]);
            record.right_pipe = 2'(bcast_source[entry.op.right_tag]);
            issue_row[row][p] = record;
            if (entry.op.left_valid) begin
                record_operand(entry.op.left_tag, entry.left_old);
            end
            if (entry.op.right_valid) begin
                record_operand(entry.op.right_tag, entry.right_old);
            end
            if (entry.op.dest_valid) begin
                bc_tag[bc_count] = entry.op.dest_tag;
                bc_source[bc_count] = p;
                bc_count++;
                hist_alu_bank[row][entry.op.dest_tag[1:0]] = 1'b1;
            end
        end

        // Load tags of this cycle
        lost = s_ldt_valid == 2'b11 && s_ldt_tag[0][1:0] == s_ldt_tag[1][1:0];
        error_new[8] = lost;
        for (int j = 0; j < 2; j++) begin
            if (s_ldt_valid[j]) begin
                bc_tag[bc_count] = s_ldt_tag[j];
                bc_source[bc_count] = 4 + j;
                bc_count++;
                hist_load_bank[row][s_ldt_tag[j][1:0]] = 1'b1;
            end
        end
        if ((hist_load_bank[row] & hist_alu_bank[row]) != 0) begin
            cnt_load_same++;
        end
        if (issue_cycle[(row + 7) % 8] == cyc - 1 && (hist_load_bank[row] & hist_alu_bank[(row + 7) % 8]) != 0) begin
            cnt_load_before++;
        end
        if (issue_cycle[(row + 6) % 8] == cyc - 2 && (hist_load_bank[(row + 6) % 8] & hist_alu_bank[row]) != 0) begin
            cnt_load_after++;
        end

        // Wake waiting entries
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < ENTRIES; i++) begin
                if (!m_queue[p][i].busy) begin
                    continue;
                end
                for (int b = 0; b < bc_count; b++) begin
                    if (m_queue[p][i].op.left_valid && !m_queue[p][i].left_ready && m_queue[p][i].op.left_tag == bc_tag[b]) begin
                        m_queue[p][i].left_ready = 1'b1;
                        m_queue[p][i].left_wake = cyc;
                    end
                    if (m_queue[p][i].op.right_valid && !m_queue[p][i].right_ready && m_queue[p][i].op.right_tag == bc_tag[b]) begin
                        m_queue[p][i].right_ready = 1'b1;
                        m_queue[p][i].right_wake = cyc;
                    end
                end
            end
        end

        // Write the staged group (D1)
        for (int p = 0; p < PORTS; p++) begin
            written[p] = 0;
            incoming[p] = 0;
        end
        if (m_stage_valid) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (!m_stage[lane].valid) begin
                    continue;
                end
                if (m_stage[lane].dest_valid) begin
                    clear_tag[clear_count] = m_stage[lane].dest_tag;
                    clear_count++;
                end
                if (m_stage[lane].load) begin
                    continue;
                end
                written[m_stage[lane].port]++;
                slot = -1;
                for (int i = 0; i < ENTRIES; i++) begin
                    if (!m_queue[m_stage[lane].port][i].busy && slot < 0) begin
                        slot = i;
                    end
                end
                if (slot < 0) begin
                    fail($sformatf("model: port %0d has no free entry at D1", m_stage[lane].port));
                    continue;
                end
                entry.busy = 1'b1;
                entry.age = m_stage_seq * 4 + lane;
                entry.op = m_stage[lane];
                entry.left_ready = 1'b0;
                entry.right_ready = 1'b0;
                entry.left_old = 1'b0;
                entry.right_old = 1'b0;
                entry.left_wake = NEVER;
                entry.right_wake = NEVER;
                for (int side = 0; side < 2; side++) begin
                    tag = side == 0 ? m_stage[lane].left_tag : m_stage[lane].right_tag;
                    broadcast = 1'b0;
                    for (int b = 0; b < bc_count; b++) begin
                        if (bc_tag[b] == tag) begin
                            broadcast = 1'b1;
                        end
                    end
                    if (broadcast) begin
                        if (older_lane_writes(m_stage, lane, tag)) begin
                            cnt_d1_tag++;
                        end
                        if (side == 0) begin
                            entry.left_ready = 1'b1;
                            entry.left_wake = cyc;
                        end else begin
                            entry.right_ready = 1'b1;
                            entry.right_wake = cyc;
                        end
                    end else if (m_ready[tag] && !older_lane_writes(m_stage, lane, tag)) begin
                        if (side == 0) begin
                            entry.left_ready = 1'b1;
                            entry.left_old = 1'b1;
                        end else begin
                            entry.right_ready = 1'b1;
                            entry.right_old = 1'b1;
                        end
                    end
                end
                m_queue[m_stage[lane].port][slot] = entry;
            end
        end

        // Free granted entries
        for (int p = 0; p < PORTS; p++) begin
            if (c_grant[p]) begin
                m_queue[p][c_winner[p]].busy = 1'b0;
            end
        end

        // Update the scoreboard, sets over clears
        for (int c = 0; c < clear_count; c++) begin
            m_ready[clear_tag[c]] = 1'b0;
        end
        for (int b = 0; b < bc_count; b++) begin
            m_ready[bc_tag[b]] = 1'b1;
            bcast_cycle[bc_tag[b]] = cyc;
            bcast_source[bc_tag[b]] = bc_source[b];
        end

        // Check the write buses of this slot
        result_row = int'((cyc - 4) & 7);
        has_result_row = issue_cycle[result_row] == cyc - 4;
        for (int p = 0; p < PORTS; p++) begin
            if (has_result_row && issue_row[result_row][p].valid && issue_row[result_row][p].op.dest_valid) begin
                expect_tag = int'(issue_row[result_row][p].op.dest_tag);
                if (!s_res_valid[p] || int'(s_res_tag[p]) != expect_tag) begin
                    error_new[p] = 1'b1;
                end
                write_register(expect_tag, s_res_data[p]);
            end else if (s_res_valid[p]) begin
                error_new[p] = 1'b1;
            end
        end
        for (int j = 0; j < 2; j++) begin
            if (m_load_valid[j]) begin
                expect_tag = int'(m_load_tag[j]);
                if (!s_res_valid[4 + j] || int'(s_res_tag[4 + j]) != expect_tag) begin
                    error_new[4 + j] = 1'b1;
                end
                // A lost write still feeds the consumers granted one to three cycles after its tag,
                // unless load port 0 names the same register, whose data then feeds every consumer
                if (j == 1 && m_load_lost) begin
                    if (!(m_load_valid[0] && m_load_tag[0] == m_load_tag[1])) begin
                        reg_early_value[expect_tag] = s_res_data[4 + j];
                        reg_early_last[expect_tag] = cyc + 2;
                    end
                end else begin
                    reg_value[expect_tag] = s_res_data[4 + j];
                    reg_known[expect_tag] = 1'b1;
                end
                load_writes.push_back('{slot: cyc + 4, tag: expect_tag});
            end else if (s_res_valid[4 + j]) begin
                error_new[4 + j] = 1'b1;
            end
        end
        while (load_writes.size() > 0 && load_writes[0].slot <= cyc) begin
            reg_pending[load_writes[0].tag] = 1'b0;
            reg_last_write[load_writes[0].tag] = cyc;
            void'(load_writes.pop_front());
        end

        // Register this cycle's loads for the next grant
        m_load_valid = s_ldt_valid;
        m_load_tag = s_ldt_tag;
        m_load_lost = lost;

        // Configuration request
        cfg_taken = s_cfg_valid && m_cfg_in_ready;
        resp_taken = m_resp_valid && s_cfg_out_ready;
        enable_next = m_port_enable;
        watermark_next = m_watermark;
        error_clear = '0;
        address = int'(s_cfg_data[14:12]);
        write = s_cfg_data[15];
        write_data = s_cfg_data[11:0];
        if (cfg_taken && write) begin
            case (address)
                0: enable_next = write_data[3:0];
                1: begin
                    if (write_data < 12'd4) begin
                        watermark_next = 4;
                        error_new[6] = 1'b1;
                    end else if (write_data > 12'(ENTRIES)) begin
                        watermark_next = ENTRIES;
                        error_new[6] = 1'b1;
                    end else begin
                        watermark_next = int'(write_data);
                    end
                end
                2: error_clear = write_data[8:0];
                default: ;
            endcase
        end
        if (cfg_taken && address >= 4) begin
            error_new[7] = 1'b1;
        end
        error_next = (m_error & ~error_clear) | error_new;

        // Bus and load errors may reach ERROR one cycle late, so a clear in the cycle after one leaves the bit open
        error_event = error_new & 9'h13F;
        error_window = error_event | m_error_recent;
        m_error_open = (m_error_open & ~error_clear & ~error_event) | (error_clear & m_error_recent & ~error_event);
        m_error_recent = error_event;

        if (cfg_taken) begin
            case (address)
                0: read_value = {8'd0, enable_next};
                1: read_value = 12'(watermark_next);
                2: read_value = {3'd0, error_next};
                3: read_value = IDENT_VALUE;
                default: read_value = '0;
            endcase
            m_resp_data = {address >= 4, 3'(address), read_value};
            m_resp_mask = address == 2 ? error_window | m_error_open : '0;
            m_resp_check = s_cfg_check;
            m_resp_expect = s_cfg_expect;
        end else if (resp_taken) begin
            m_resp_check = 1'b0;
        end
        m_resp_valid = cfg_taken || (m_resp_valid && !s_cfg_out_ready);

        // Dispatch ready from occupancy after this D1 and the group at the pins
        for (int lane = 0; lane < 4; lane++) begin
            if (taken[lane] && !s_group[lane].load) begin
                incoming[s_group[lane].port]++;
            end
        end
        ready_ok = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
            if (free_start[p] - written[p] - incoming[p] < m_watermark) begin
                ready_ok = 1'b0;
            end
        end

        m_port_enable = enable_next;
        m_watermark = watermark_next;
        m_error = error_next;

        if (!s_pin) begin
            m_cfg_in_ready = 1'b0;
        end else if (cfg_taken) begin
            m_cfg_in_ready = 1'b0;
        end else if (resp_taken) begin
            m_cfg_in_ready = 1'b1;
        end
        m_disp_ready = s_pin && ready_ok;

        // Stage the group taken in this cycle
        m_stage_valid = taken != 0;
        if (taken != 0) begin
            m_stage = s_group;
            for (int lane = 0; lane < 4; lane++) begin
                m_stage[lane].valid = taken[lane];
            end
            m_stage_seq = group_seq;
            group_seq++;
        end
        m_rst_q = s_pin;
    endfunction

    // ------------------------------------------------------------------
    // checks at the pins

    function automatic void check_operand(int p, int side, issue_t expected);
        bit          valid;
        logic [7:0]  tag;
        bit          bypass;
        logic [1:0]  pipe;
        logic        bypass_pin;
        logic [1:0]  pipe_pin;
        logic [63:0] operand;
        logic [63:0] operand_before;
        string       name;
        int          q;

        name = side == 0 ? "left" : "right";
        valid = expected.valid && (side == 0 ? expected.op.left_valid : expected.op.right_valid);
        tag = side == 0 ? expected.op.left_tag : expected.op.right_tag;
        bypass = valid && (side == 0 ? expected.left_bypass : expected.right_bypass);
        pipe = side == 0 ? expected.left_pipe : expected.right_pipe;
        bypass_pin = side == 0 ? pay_left_bypass[p] : pay_right_bypass[p];
        pipe_pin = side == 0 ? pay_left_pipe[2 * p +: 2] : pay_right_pipe[2 * p +: 2];
        operand = side == 0 ? opd_left[64 * p +: 64] : opd_right[64 * p +: 64];
        operand_before = side == 0 ? prev_opd_left[64 * p +: 64] : prev_opd_right[64 * p +: 64];

        if (expected.valid && bypass_pin !== bypass) begin
            fail($sformatf("pipe %0d %s bypass is %b, expected %b (source r%0d)", p, name, bypass_pin, bypass, tag));
        end

        // Operand buses load only for a source that does not bypass
        if (!valid || bypass) begin
            if (!skip_keep && operand !== operand_before) begin
                fail($sformatf("pipe %0d %s operand bus changed without an operand", p, name));
            end
        end

        if (bypass) begin
            q = int'(pipe);
            if (pipe_pin !== pipe) begin
                fail($sformatf("pipe %0d %s bypass names pipe %0d, expected %0d", p, name, pipe_pin, pipe));
            end
            if (!(prev_pay_valid[q] && prev_pay_dest_valid[q] && prev_pay_dest_tag[8 * q +: 8] == tag)) begin
                fail($sformatf("pipe %0d %s bypass: pipe %0d did not produce r%0d in the previous cycle", p, name, q, tag));
            end
        end else if (valid && cyc - 3 <= reg_early_last[tag]) begin
            if (operand !== reg_early_value[tag]) begin
                fail($sformatf("pipe %0d %s operand of r%0d is %h, expected %h from its own load port", p, name, tag, operand,
                               reg_early_value[tag]));
            end
        end else if (valid && reg_known[tag]) begin
            if (operand !== reg_value[tag]) begin
                fail($sformatf("pipe %0d %s operand of r%0d is %h, expected %h", p, name, tag, operand, reg_value[tag]));
            end
        end
    endfunction

    function automatic void check_outputs();
        int         row;
        bit         has_row;
        issue_t     expected;
        logic [23:0] func;

        row = int'((cyc - 3) & 7);
        has_row = issue_cycle[row] == cyc - 3;

        if (disp_ready !== m_disp_ready) begin
            fail($sformatf("disp_ready is %b, expected %b", disp_ready, m_disp_ready));
        end
        if (cfg_in_ready !== m_cfg_in_ready) begin
            fail($sformatf("cfg_in_ready is %b, expected %b", cfg_in_ready, m_cfg_in_ready));
        end

        // The response register holds its response in the first cycle in reset as in any other
        if (cfg_out_valid !== m_resp_valid) begin
            fail($sformatf("cfg_out_valid is %b, expected %b", cfg_out_valid, m_resp_valid));
        end else if (m_resp_valid) begin
            if (((cfg_out_data ^ m_resp_data) & ~{7'd0, m_resp_mask}) != 0) begin
                fail($sformatf("cfg_out_data is %h, expected %h", cfg_out_data, m_resp_data));
            end
            if (m_resp_check && ((cfg_out_data ^ m_resp_expect) & ~{7'd0, m_resp_mask}) != 0) begin
                fail($sformatf("cfg_out_data is %h, the test expects %h", cfg_out_data, m_resp_expect));
            end
        end

        for (int p = 0; p < PORTS; p++) begin
            expected.valid = 1'b0;
            if (has_row) begin
                expected = issue_row[row][p];
            end
            if (pay_valid[p] !== expected.valid) begin
                fail($sformatf("pay_valid[%0d] is %b, expected %b%s", p, pay_valid[p], expected.valid,
                               expected.valid ? $sformatf(" (op %h)", expected.op.func) : ""));
            end
            if (expected.valid) begin
                if (pay_func[24 * p +: 24] !== expected.op.func) begin
                    fail($sformatf("pay_func[%0d] is %h, expected %h", p, pay_func[24 * p +: 24], expected.op.func));
                end
                if (pay_dest_valid[p] !== expected.op.dest_valid) begin
                    fail($sformatf("pay_dest_valid[%0d] is %b, expected %b", p, pay_dest_valid[p], expected.op.dest_valid));
                end
                if (expected.op.dest_valid && pay_dest_tag[8 * p +: 8] !== expected.op.dest_tag) begin
                    fail($sformatf("pay_dest_tag[%0d] is %0d, expected %0d", p, pay_dest_tag[8 * p +: 8], expected.op.dest_tag));
                end
                if (expected.op.left_valid) begin
                    reg_readers[expected.op.left_tag]--;
                end
                if (expected.op.right_valid) begin
                    reg_readers[expected.op.right_tag]--;
                end
            end
            check_operand(p, 0, expected);
            check_operand(p, 1, expected);

            // Every accepted op leaves exactly once
            if (pay_valid[p] === 1'b1) begin
                func = pay_func[24 * p +: 24];
                if (!outstanding.exists(func)) begin
                    fail($sformatf("pipe %0d shows op %h that was not dispatched or already left", p, func));
                end else begin
                    outstanding.delete(func);
                    seen_cycle[func] = cyc;
                    issued_ops++;
                end
                if (track_order && p == track_port) begin
                    order_issued.push_back(func);
                end
            end

            if (window_on && expected.valid) begin
                window_issues++;
                window_operands += int'(expected.op.left_valid) + int'(expected.op.right_valid);
            end
        end
        if (window_on) begin
            window_cycles++;
        end
    endfunction

    // ------------------------------------------------------------------
    // neighbours: rename, load unit, ALU pipes and control ring


    // Calls that claim registers stand in plain if statements. The simulator runs both arms of a ?: that calls
    // functions, and it turns an if-else that assigns one variable in both branches into such a ?:.
    function automatic int pick_port();
        case (k_port_mode)
            1: return chance(600) ? k_hot_port : rnd(4);
            2: return k_hot_port;
            default: return rnd(4);
        endcase
    endfunction

    function automatic group_t random_group();
        group_t group;
        int     left;
        int     right;
        int     dest;
        int     port;
        group = idle_group();
        for (int lane = 0; lane < 4; lane++) begin
            if (!chance(k_lane)) begin
                continue;
            end
            if (chance(k_load)) begin
                dest = -1;
                if (chance(900)) begin
                    dest = allocate_dest(-1);
                end
                group[lane] = make_mark(dest);
                continue;
            end
            port = pick_port();
            left = chance(k_left) ? pick_source() : -1;
            if (left >= 0 && chance(k_same)) begin
                right = left;
            end else begin
                right = chance(k_right) ? pick_source() : -1;
            end
            dest = -1;
            if (chance(k_dest)) begin
                dest = allocate_dest(-1);
            end
            group[lane] = make_op(port, left, right, dest);
        end
        return group;
    endfunction

    // Four independent ready ops, one per port, each field in four distinct banks
    function automatic group_t workload_group();
        group_t group;
        int     left_bank [4];
        int     right_bank [4];
        int     dest_bank [4];
        int     swap;
        int     other;
        for (int lane = 0; lane < 4; lane++) begin
            left_bank[lane] = lane;
            right_bank[lane] = lane;
            dest_bank[lane] = lane;
        end
        for (int lane = 3; lane > 0; lane--) begin
            other = rnd(lane + 1);
            swap = left_bank[lane];
            left_bank[lane] = left_bank[other];
            left_bank[other] = swap;
            other = rnd(lane + 1);
            swap = right_bank[lane];
            right_bank[lane] = right_bank[other];
            right_bank[other] = swap;
            other = rnd(lane + 1);
            swap = dest_bank[lane];
            dest_bank[lane] = dest_bank[other];
            dest_bank[other] = swap;
        end
        for (int lane = 0; lane < 4; lane++) begin
            group[lane] = make_op(lane, pick_stable(left_bank[lane]), pick_stable(right_bank[lane]),
                                  allocate_dest(dest_bank[lane]));
        end
        return group;
    endfunction

    function automatic request_t make_request(bit write, int address, int data, int expected_data = -1);
        request_t request;
        request.data = {write, 3'(address), 12'(data)};
        request.check = expected_data >= 0;
        request.expected_data = 16'(expected_data);
        return request;
    endfunction

    function automatic request_t random_request();
        int kind;
        kind = rnd(10);
        if (kind < 5) begin
            return make_request(1'b0, cfg_errors ? rnd(8) : rnd(4), rnd(4096));
        end
        if (kind < 8) begin
            return make_request(1'b1, 1, cfg_errors ? rnd(32) : 4 + rnd(ENTRIES - 3));
        end
        if (kind == 8) begin
            return make_request(1'b1, 3, rnd(4096));
        end
        return make_request(1'b1, cfg_errors ? 4 + rnd(4) : 2, 0);
    endfunction

    function automatic void drive_dispatch();
        group_t group;
        if (group_queue.size() == 0 && gen_mode != GEN_OFF && chance(k_group)) begin
            if (gen_mode == GEN_WORKLOAD) begin
                group = workload_group();
            end
            if (gen_mode == GEN_RANDOM) begin
                group = random_group();
            end
            if (group[0].valid || group[1].valid || group[2].valid || group[3].valid) begin
                group_queue.push_back(group);
            end
        end
        if (group_queue.size() == 0 && !idle_hold) begin
            s_group = idle_group();
        end
        if (group_queue.size() > 0) begin
            s_group = group_queue[0];
        end
        for (int lane = 0; lane < 4; lane++) begin
            s_disp_valid[lane] = group_queue.size() > 0 && s_group[lane].valid;
        end
    endfunction

    function automatic void drive_config();
        if (port_toggle && request_queue.size() == 0) begin
            if (port_toggle_timer > 0) begin
                port_toggle_timer--;
            end else if (m_port_enable != 4'hF) begin
                request_queue.push_back(make_request(1'b1, 0, 'hF));
                port_toggle_timer = 60 + rnd(150);
            end else if (chance(30)) begin
                request_queue.push_back(make_request(1'b1, 0, rnd(15)));
                port_toggle_timer = 10 + rnd(50);
            end
        end
        if (request_queue.size() == 0 && cfg_random && chance(k_cfg)) begin
            request_queue.push_back(random_request());
        end
        s_cfg_valid = request_queue.size() > 0;
        if (s_cfg_valid) begin
            s_cfg_data = request_queue[0].data;
            s_cfg_check = request_queue[0].check;
            s_cfg_expect = request_queue[0].expected_data;
        end else begin
            s_cfg_data = 16'(rnd(65536));
            s_cfg_check = 1'b0;
        end
        s_cfg_out_ready = out_ready_force >= 0 ? out_ready_force[0] : chance(k_out_ready);
    endfunction

    // The load unit returns marked registers, never one bank on both ports
    function automatic void drive_loads();
        int eligible [$];
        int pick;
        int other_bank;
        s_ldt_valid = '0;
        s_ldt_tag[0] = 8'(rnd(256));
        s_ldt_tag[1] = 8'(rnd(256));
        if (!m_rst_q) begin
            if (hold_active) begin
                s_ldt_valid = 2'b11;
            end
            force_ldt_valid = '0;
            return;
        end
        for (int j = 0; j < 2; j++) begin
            if (force_ldt_valid[j]) begin
                s_ldt_valid[j] = 1'b1;
                s_ldt_tag[j] = force_ldt_tag[j];
            end
        end
        force_ldt_valid = '0;
        for (int j = 0; j < 2; j++) begin
            if (s_ldt_valid[j] || !chance(k_tag)) begin
                continue;
            end
            other_bank = s_ldt_valid[1 - j] ? int'(s_ldt_tag[1 - j][1:0]) : -1;
            eligible.delete();
            foreach (load_unit[index]) begin
                if (load_unit[index].earliest <= cyc && load_unit[index].tag % 4 != other_bank) begin
                    eligible.push_back(index);
                end
            end
            if (eligible.size() == 0) begin
                continue;
            end
            pick = eligible[rnd(eligible.size())];
            s_ldt_valid[j] = 1'b1;
            s_ldt_tag[j] = 8'(load_unit[pick].tag);
            load_unit.delete(pick);
        end
    endfunction

    // The pipes return a result four cycles after each grant, and load data one cycle after its tag
    function automatic void drive_results();
        int  row;
        bit  has_row;
        bit  expected;
        int  tag;
        row = int'((cyc - 4) & 7);
        has_row = issue_cycle[row] == cyc - 4;
        for (int b = 0; b < 6; b++) begin
            if (b < 4) begin
                expected = has_row && issue_row[row][b].valid && issue_row[row][b].op.dest_valid;
                tag = int'(issue_row[row][b].op.dest_tag);
            end else begin
                expected = m_load_valid[b - 4];
                tag = int'(m_load_tag[b - 4]);
            end

            if (!m_rst_q) begin
                s_res_valid[b] = hold_active;
                s_res_tag[b] = 8'(rnd(256));
                s_res_data[b] = {rnd64()};
                continue;
            end

            if (expected) begin
                s_res_valid[b] = 1'b1;
                s_res_tag[b] = 8'(tag);
                s_res_data[b] = rnd64();
            end else begin
                s_res_valid[b] = 1'b0;
                if (!idle_hold) begin
                    s_res_tag[b] = 8'(rnd(256));
                    s_res_data[b] = rnd64();
                end
            end

            // Inject a requested fault once
            if (fault_mode[b] == FAULT_MISSING && expected) begin
                s_res_valid[b] = 1'b0;
                fault_mode[b] = FAULT_NONE;
                fault_cycle[b] = cyc;
            end else if (fault_mode[b] == FAULT_TAG && expected && fault_tag[b] != tag) begin
                s_res_tag[b] = 8'(fault_tag[b]);
                fault_mode[b] = FAULT_NONE;
                fault_cycle[b] = cyc;
            end else if (fault_mode[b] == FAULT_EXTRA && !expected) begin
                s_res_valid[b] = 1'b1;
                s_res_tag[b] = 8'(fault_tag[b]);
                fault_mode[b] = FAULT_NONE;
                fault_cycle[b] = cyc;
            end
        end
    endfunction

    task automatic apply_pins();
        rst_n <= s_pin;
        for (int lane = 0; lane < 4; lane++) begin
            disp_valid[lane] <= s_disp_valid[lane];
            disp_load[lane] <= s_group[lane].load;
            disp_port[2 * lane +: 2] <= s_group[lane].port;
            disp_func[24 * lane +: 24] <= s_group[lane].func;
            disp_left_valid[lane] <= s_group[lane].left_valid;
            disp_left_tag[8 * lane +: 8] <= s_group[lane].left_tag;
            disp_right_valid[lane] <= s_group[lane].right_valid;
            disp_right_tag[8 * lane +: 8] <= s_group[lane].right_tag;
            disp_dest_valid[lane] <= s_group[lane].dest_valid;
            disp_dest_tag[8 * lane +: 8] <= s_group[lane].dest_tag;
        end
        ldt_valid <= s_ldt_valid;
        ldt_tag <= {s_ldt_tag[1], s_ldt_tag[0]};
        cfg_in_valid <= s_cfg_valid;
        cfg_in_data <= s_cfg_data;
        cfg_out_ready <= s_cfg_out_ready;
        for (int b = 0; b < 6; b++) begin
            res_valid[b] <= s_res_valid[b];
            res_tag[8 * b +: 8] <= s_res_tag[b];
            res_data[64 * b +: 64] <= s_res_data[b];
        end
    endtask

    // Book what the block took in this cycle
    function automatic void book_transfers(bit [3:0] taken, bit cfg_taken);
        group_t group;
        if (taken != 0) begin
            group = group_queue.pop_front();
            last_taken_cycle = cyc;
            for (int lane = 0; lane < 4; lane++) begin
                if (!taken[lane]) begin
                    continue;
                end
                if (group[lane].load) begin
                    if (group[lane].dest_valid && !reg_directed[group[lane].dest_tag]) begin
                        load_unit.push_back('{tag: int'(group[lane].dest_tag), earliest: cyc + 1 + rnd(k_load_delay)});
                    end
                end else begin
                    outstanding[group[lane].func] = 1'b1;
                    accepted_ops++;
                    if (track_order && int'(group[lane].port) == track_port) begin
                        order_accepted.push_back(group[lane].func);
                    end
                end
            end
        end
        if (cfg_taken) begin
            void'(request_queue.pop_front());
            last_cfg_taken_cycle = cyc;
        end
    endfunction

    // ------------------------------------------------------------------
    // cycle flow

    bit trace = 1'b0;

    function automatic void trace_cycle();
        string line;
        line = $sformatf("trace %0d: rst %b%b dr %b/%b cr %b/%b co %b/%b %h |", cyc, rst_n, m_rst_q, disp_ready, m_disp_ready,
                         cfg_in_ready, m_cfg_in_ready, cfg_out_valid, m_resp_valid, cfg_out_data);
        for (int p = 0; p < PORTS; p++) begin
            if (c_grant[p]) begin
                line = {line, $sformatf(" g%0d:%h", p, m_queue[p][c_winner[p]].op.func)};
            end else if (c_winner[p] >= 0) begin
                line = {line, $sformatf(" w%0d:%h", p, m_queue[p][c_winner[p]].op.func)};
            end
        end
        line = {line, " | pay"};
        for (int p = 0; p < PORTS; p++) begin
            if (pay_valid[p]) begin
                line = {line, $sformatf(" %0d:%h", p, pay_func[24 * p +: 24])};
            end
        end
        $display("%s", line);
    endfunction

    // Only the engine calls the model, so that the compiler builds it once. Tests act between its two halves.
    int engine_phase = 0;

    task automatic begin_cycle();
        wait (engine_phase == 1);
    endtask

    task automatic end_cycle();
        engine_phase = 2;
        wait (engine_phase == 0);
    endtask

    task automatic cycle();
        begin_cycle();
        end_cycle();
    endtask

    initial begin
        bit [3:0] taken;
        bit       cfg_taken;
        forever begin
            @(negedge clk);
            cyc++;
            if (checks_on) begin
                check_outputs();
            end
            prev_opd_left = opd_left;
            prev_opd_right = opd_right;
            prev_pay_valid = pay_valid;
            prev_pay_dest_valid = pay_dest_valid;
            prev_pay_dest_tag = pay_dest_tag;
            model_select();
            if (trace) begin
                trace_cycle();
            end
            stop_on_error();

            engine_phase = 1;
            wait (engine_phase == 2);

            s_pin = pin_request;
            drive_dispatch();
            drive_config();
            drive_loads();
            drive_results();
            taken = m_disp_ready ? s_disp_valid : 4'b0;
            cfg_taken = m_cfg_in_ready && s_cfg_valid;
            model_step();
            book_transfers(taken, cfg_taken);
            apply_pins();
            stop_on_error();
            engine_phase = 0;
        end
    end

    task automatic run(int cycles);
        repeat (cycles) begin
            cycle();
        end
    endtask

    function automatic bit queue_empty();
        for (int p = 0; p < PORTS; p++) begin
            for (int i = 0; i < ENTRIES; i++) begin
                if (m_queue[p][i].busy) begin
                    return 1'b0;
                end
            end
        end
        return 1'b1;
    endfunction

    function automatic bit block_idle();
        for (longint t = cyc - 5; t < cyc; t++) begin
            if (issue_cycle[t & 7] == t) begin
                for (int p = 0; p < PORTS; p++) begin
                    if (issue_row[t & 7][p].valid) begin
                        return 1'b0;
                    end
                end
            end
        end
        return group_queue.size() == 0 && !m_stage_valid && queue_empty() && load_unit.size() == 0 &&
               load_writes.size() == 0 && m_load_valid == 0 && request_queue.size() == 0 && !m_resp_valid &&
               outstanding.size() == 0;
    endfunction

    function automatic void post(bit write, int address, int data, int expected_data = -1);
        request_queue.push_back(make_request(write, address, data, expected_data));
    endfunction

    function automatic bit bus_expected(int bus);
        int row;
        row = int'((cyc - 4) & 7);
        if (bus >= 4) begin
            return m_load_valid[bus - 4];
        end
        return issue_cycle[row] == cyc - 4 && issue_row[row][bus].valid && issue_row[row][bus].op.dest_valid;
    endfunction

    // Stop new traffic and let everything in flight finish
    task automatic drain(int limit);
        int waited;
        gen_mode = GEN_OFF;
        cfg_random = 1'b0;
        port_toggle = 1'b0;
        if (m_port_enable != 4'hF) begin
            post(1'b1, 0, 'hF);
        end
        waited = 0;
        while (!block_idle()) begin
            if (waited == limit) begin
                fail($sformatf("block did not drain in %0d cycles: %0d ops outstanding, %0d loads unsent",
                               limit, outstanding.size(), load_unit.size()));
                stop_on_error();
            end
            cycle();
            waited++;
        end
    endtask

    // Wait until every posted request has been answered
    task automatic settle();
        int waited;
        waited = 0;
        while (request_queue.size() > 0 || m_resp_valid) begin
            if (waited == 2000) begin
                fail("configuration requests were not answered");
                stop_on_error();
            end
            cycle();
            waited++;
        end
    endtask

    // Write every register once with ops that have no sources
    task automatic preamble();
        group_t group;
        pin_request = 1'b0;
        run(3);
        pin_request = 1'b1;
        run(1);
        for (int g = 0; g < bank_rows; g++) begin
            for (int lane = 0; lane < 4; lane++) begin
                claim_dest(4 * g + lane, 1'b0);
                group[lane] = make_op(lane, -1, -1, 4 * g + lane);
            end
            group_queue.push_back(group);
        end
        recent.delete();
        drain(400);
        $display("bench: %0d registers written by cycle %0d", REGS, cyc);
    endtask

    function automatic void randomize_knobs();
        k_group = 300 + rnd(701);
        k_lane = 300 + rnd(701);
        k_load = rnd(300);
        k_port_mode = rnd(3);
        k_hot_port = rnd(4);
        k_left = 400 + rnd(601);
        k_right = 200 + rnd(801);
        k_same = rnd(150);
        k_dep = rnd(800);
        k_dest = 600 + rnd(401);
        k_tag = 200 + rnd(701);
        k_cfg = rnd(80);
        k_out_ready = 200 + rnd(801);
        cfg_errors = chance(300);
    endfunction

    // Drain, clear what the run's requests set in ERROR, and account for every op
    task automatic final_checks();
        drain(3000);
        post(1'b1, 2, 'h1FF);
        post(1'b0, 2, 0, 16'h2000);
        post(1'b1, 1, 4, 16'h1004);
        post(1'b0, 0, 0, 16'h000F);
        settle();
        if (outstanding.size() != 0) begin
            fail($sformatf("%0d accepted ops never issued", outstanding.size()));
        end
        if (accepted_ops != issued_ops + discarded_ops) begin
            fail($sformatf("%0d ops accepted, %0d issued and %0d discarded by reset", accepted_ops, issued_ops, discarded_ops));
        end
        run(2);
        $display("bench: %0d ops issued in %0d cycles, %0d read shares, %0d read blocks, %0d load-slot blocks",
                 issued_ops, cyc, cnt_share, cnt_read_block, cnt_load_block);
        stop_on_error();
    endtask

    // ------------------------------------------------------------------
    // runs

    task automatic test_workload();
        real issues;
        real operands;
        idle_hold = 1'b1;
        gen_mode = GEN_WORKLOAD;
        k_group = 1000;
        run(60);
        window_on = 1'b1;
        run(400);
        window_on = 1'b0;
        issues = real'(window_issues) / real'(window_cycles);
        operands = real'(window_operands) / real'(window_cycles);
        $display("FIGURE issues_per_cycle %0.3f", issues);
        $display("FIGURE operands_per_cycle %0.3f", operands);
    endtask

    task automatic test_random();
        for (int phase = 0; phase < phases; phase++) begin
            randomize_knobs();
            gen_mode = GEN_RANDOM;
            cfg_random = 1'b1;
            port_toggle = phase % 2 == 1;
            $display("bench: phase %0d from cycle %0d: group %0d, lanes %0d, loads %0d, port mode %0d, deps %0d, tags %0d",
                     phase, cyc, k_group, k_lane, k_load, k_port_mode, k_dep, k_tag);
            run(320);
        end
    endtask

    task automatic reset_episode(int length, bit pending_response);
        longint fall;
        longint first;
        group_t group;
        fall = NEVER;
        cfg_random = 1'b0;

        // Drop the pin in a cycle that takes a group and a request
        for (int waited = 0; waited < 300 && fall == NEVER; waited++) begin
            begin_cycle();
            if (pending_response) begin
                if (m_resp_valid) begin
                    out_ready_force = 0;
                    fall = cyc;
                end else if (request_queue.size() == 0 && m_cfg_in_ready) begin
                    post(1'b0, 3, 0);
                end
            end else if (m_disp_ready && m_cfg_in_ready && m_rst_q) begin
                if (group_queue.size() == 0) begin
                    group = idle_group();
                    group[rnd(4)] = make_op(rnd(4), pick_stable(-1), -1, allocate_dest(-1));
                    group_queue.push_back(group);
                end
                if (request_queue.size() == 0) begin
                    post(1'b1, rnd(2), rnd(2) == 0 ? 0 : 12);
                end
                fall = cyc;
            end
            if (fall != NEVER) begin
                pin_request = 1'b0;
                hold_active = 1'b1;
            end
            end_cycle();
        end
        if (fall == NEVER) begin
            fail("no cycle found to drop the reset pin");
            stop_on_error();
        end
        if (!pending_response && (last_taken_cycle != fall || last_cfg_taken_cycle != fall)) begin
            fail("the group and request at the falling pin were not taken");
        end

        // Hold transfers at the pins through reset
        post(1'b1, 1, 5, 16'h1005);
        if (group_queue.size() == 0) begin
            group = idle_group();
            group[rnd(4)] = make_op(rnd(4), -1, -1, -1);
            group_queue.push_back(group);
        end
        run(length - 1);
        pin_request = 1'b1;
        cycle();
        out_ready_force = -1;

        // Both are taken in the first cycle out of reset
        begin_cycle();
        first = cyc;
        if (disp_ready !== 1'b1 || cfg_in_ready !== 1'b1) begin
            fail("disp_ready and cfg_in_ready must be 1 in the first cycle out of reset");
        end
        end_cycle();
        hold_active = 1'b0;
        if (last_taken_cycle != first || last_cfg_taken_cycle != first) begin
            fail("no transfer was taken in the first cycle out of reset");
        end
        $display("bench: reset of %0d cycles from cycle %0d, out of reset at %0d", length, fall, first);

        // Registers hold their reset values, and nothing that arrived in reset counted
        post(1'b0, 0, 0, 16'h000F);
        post(1'b0, 2, 0, 16'h2000);
        post(1'b0, 1, 0, 16'h1005);
        post(1'b1, 1, 4, 16'h1004);
        settle();
        cfg_random = 1'b1;
    endtask

    // A request taken in the cycle in which the pin falls (a read of IDENT), or a response still
    // waiting then (a read of WATERMARK with cfg_out_ready held at 0), shows on cfg_out in the first
    // cycle in reset. The ring takes the first in that cycle; it leaves the second, which the logic
    // reset then clears.
    task automatic reset_response(bit waiting);
        longint      fall;
        logic [15:0] expected;
        string       what;
        drain(3000);
        settle();
        what = "request taken as the pin fell";
        if (waiting) begin
            what = "waiting response";
        end
        expected = {4'h3, IDENT_VALUE};
        if (waiting) begin
            expected = 16'h1004;
            out_ready_force = 0;
            post(1'b0, 1, 0, expected);
        end else begin
            out_ready_force = 1;
        end

        fall = NEVER;
        for (int waited = 0; waited < 100 && fall == NEVER; waited++) begin
            begin_cycle();
            if (waiting && m_resp_valid && request_queue.size() == 0 && cyc > last_cfg_taken_cycle + 2) begin
                fall = cyc;
            end else if (!waiting && m_cfg_in_ready && request_queue.size() == 0 && !m_resp_valid) begin
                post(1'b0, 3, 0, expected);
                fall = cyc;
            end
            if (fall != NEVER) begin
                pin_request = 1'b0;
                hold_active = 1'b1;
            end
            end_cycle();
        end
        if (fall == NEVER) begin
            fail("no cycle found to drop the reset pin");
            stop_on_error();
        end
        if (!waiting && last_cfg_taken_cycle != fall) begin
            fail("the request at the falling pin was not taken");
        end

        // First cycle in reset: the response shows
        begin_cycle();
        if (cfg_out_valid !== 1'b1 || cfg_out_data !== expected) begin
            fail($sformatf("first cycle in reset: cfg_out_valid %b and cfg_out_data %h, expected 1 and %h (%s)",
                           cfg_out_valid, cfg_out_data, expected, what));
        end
        end_cycle();

        // Second cycle in reset: the response register is clear
        begin_cycle();
        if (cfg_out_valid !== 1'b0) begin
            fail("second cycle in reset: cfg_out_valid is not 0");
        end
        end_cycle();
        run(2);
        pin_request = 1'b1;
        cycle();
        out_ready_force = -1;
        hold_active = 1'b0;

        // No response is left over, and the link takes a request in the first cycle out of reset
        begin_cycle();
        if (cfg_out_valid !== 1'b0 || cfg_in_ready !== 1'b1) begin
            fail("first cycle out of reset: cfg_out_valid must be 0 and cfg_in_ready 1");
        end
        end_cycle();
        post(1'b0, 1, 0, 16'h1004);
        post(1'b0, 2, 0, 16'h2000);
        settle();
        $display("bench: %s answered in the first cycle in reset (pin fell in cycle %0d)", what, fall);
    endtask

    task automatic test_reset();
        int lengths [6] = '{1, 4, 1, 2, 7, 1};
        k_load = 150;
        k_tag = 500;
        k_cfg = 40;
        cfg_random = 1'b1;
        gen_mode = GEN_RANDOM;
        for (int episode = 0; episode < episodes; episode++) begin
            run(40 + rnd(60));
            reset_episode(lengths[episode], episode == 3);
        end
        reset_response(1'b0);
        reset_response(1'b1);
        gen_mode = GEN_RANDOM;
        cfg_random = 1'b1;
        run(100);
    endtask

    task automatic test_config();
        // Reset values of every address
        post(1'b0, 0, 0, 16'h000F);
        post(1'b0, 1, 0, 16'h1004);
        post(1'b0, 2, 0, 16'h2000);
        post(1'b0, 3, 0, 16'h31A7);
        for (int address = 4; address < 8; address++) begin
            post(1'b0, address, 0, 16'h8000 | (address << 12));
        end
        post(1'b0, 2, 0, 16'h2080);
        post(1'b1, 2, 'h080, 16'h2000);
        post(1'b1, 3, 'h000, 16'h31A7);
        post(1'b1, 6, 'hFFF, 16'hE000);
        post(1'b1, 2, 'h080, 16'h2000);
        settle();

        // Port enables change while entries wait
        k_load = 80;
        k_dep = 300;
        gen_mode = GEN_RANDOM;
        post(1'b1, 0, 'hFF5, 16'h0005);
        run(40);
        post(1'b0, 0, 0, 16'h0005);
        post(1'b1, 0, 'h00F, 16'h000F);
        run(30);
        post(1'b1, 0, 'h000, 16'h0000);
        run(25);
        post(1'b1, 0, 'h008, 16'h0008);
        run(15);
        post(1'b1, 0, 'h00F, 16'h000F);
        run(30);

        // Watermark in range, at both ends and outside
        post(1'b1, 1, 4, 16'h1004);
        run(20);
        post(1'b1, 1, 12, 16'h100C);
        run(40);
        post(1'b1, 1, 8, 16'h1008);
        run(30);
        post(1'b1, 1, 3, 16'h1004);
        post(1'b0, 2, 0, 16'h2040);
        post(1'b1, 2, 'h040, 16'h2000);
        post(1'b1, 1, 0, 16'h1004);
        post(1'b1, 1, 13, 16'h100C);
        post(1'b1, 1, 31, 16'h100C);
        post(1'b0, 2, 0, 16'h2040);
        post(1'b1, 2, 'h040, 16'h2000);
        post(1'b1, 1, 'h024, 16'h100C);
        post(1'b1, 1, 'hFF4, 16'h100C);
        post(1'b1, 1, 'h00C, 16'h100C);
        post(1'b0, 2, 0, 16'h2040);
        post(1'b1, 1, 9, 16'h1009);
        settle();
        run(30);
        post(1'b1, 1, 5, 16'h1005);
        post(1'b1, 2, 'h1FF, 16'h2000);
        settle();

        // Ring back-pressure with the next request waiting
        out_ready_force = 0;
        post(1'b0, 3, 0, 16'h31A7);
        post(1'b0, 1, 0, 16'h1005);
        run(12);
        out_ready_force = -1;
        settle();
        k_out_ready = 250;
        k_cfg = 200;
        cfg_random = 1'b1;
        port_toggle = 1'b1;
        run(300);
    endtask

    // Inject one fault on one bus, read it back from ERROR, then read the register its tag named
    task automatic bus_fault(int bus, int mode);
        int     stable;
        int     waited;
        group_t group;
        stable = pick_stable(-1);
        fault_tag[bus] = stable;
        fault_mode[bus] = mode;
        waited = 0;
        while (fault_mode[bus] != FAULT_NONE) begin
            if (waited == 2000) begin
                fail($sformatf("fault %0d on bus %0d never found its slot", mode, bus));
                stop_on_error();
            end
            cycle();
            waited++;
        end
        run(8);
        post(1'b0, 2, 0, 16'h2000 | (1 << bus));
        post(1'b1, 2, 1 << bus, 16'h2000);
        settle();
        if (mode != FAULT_MISSING) begin
            group = idle_group();
            group[0] = make_op(rnd(4), stable, -1, -1);
            group_queue.push_back(group);
        end
    endtask

    task automatic test_errors();
        bit     done;
        int     first;
        int     second;
        int     bank;
        group_t group;
        post(1'b0, 2, 0, 16'h2000);

        // Every bus, every fault, in light traffic with loads
        gen_mode = GEN_RANDOM;
        k_group = 400;
        k_lane = 600;
        k_load = 250;
        k_tag = 600;
        k_dep = 300;
        for (int index = 0; index < 3 * buses; index++) begin
            bus_fault(index / 3, 1 + index % 3);
        end
        $display("bench: faults on every bus checked by cycle %0d", cyc);
        drain(3000);

        // Two load tags on one bank, where port 0 writes and port 1 loses its write
        bank = rnd(4);
        first = allocate_dest(bank, 1'b1);
        second = allocate_dest(bank, 1'b1);
        group = idle_group();
        group[0] = make_mark(first);
        group[1] = make_mark(second);
        group[2] = make_op(rnd(4), second, -1, -1);
        group[3] = make_op(rnd(4), first, chance(500) ? second : -1, -1);
        group_queue.push_back(group);
        dispatch_all();
        force_ldt_valid = 2'b11;
        force_ldt_tag[0] = 8'(first);
        force_ldt_tag[1] = 8'(second);
        run(10);
        post(1'b0, 2, 0, 16'h2100);
        post(1'b1, 2, 'h100, 16'h2000);
        settle();
        group = idle_group();
        group[0] = make_op(rnd(4), first, second, -1);
        group[1] = make_op(rnd(4), second, first, -1);
        group_queue.push_back(group);
        drain(200);

        // Addresses with no register
        post(1'b0, 5, 0, 16'hD000);
        post(1'b1, 7, 'hABC, 16'hF000);
        post(1'b0, 2, 0, 16'h2080);
        post(1'b1, 2, 'h080, 16'h2000);
        post(1'b1, 3, 0, 16'h31A7);
        settle();

        // An error in the cycle of its own clear wins over the clear
        fault_tag[3] = pick_stable(-1);
        fault_mode[3] = FAULT_EXTRA;
        run(6);
        post(1'b0, 2, 0, 16'h2008);
        settle();
        done = 1'b0;
        while (!done) begin
            begin_cycle();
            if (m_cfg_in_ready && request_queue.size() == 0 && !m_resp_valid && !bus_expected(3)) begin
                post(1'b1, 2, 'h008, 16'h2008);
                fault_tag[3] = pick_stable(-1);
                fault_mode[3] = FAULT_EXTRA;
                done = 1'b1;
            end
            end_cycle();
        end
        if (last_cfg_taken_cycle != fault_cycle[3]) begin
            fail("the clear and the fault did not meet in one cycle");
        end
        post(1'b0, 2, 0, 16'h2008);
        settle();

        // Partial clears leave the other bits
        fault_tag[0] = pick_stable(-1);
        fault_mode[0] = FAULT_EXTRA;
        fault_tag[5] = pick_stable(-1);
        fault_mode[5] = FAULT_EXTRA;
        run(6);
        post(1'b0, 2, 0, 16'h2029);
        post(1'b1, 2, 'h001, 16'h2028);
        post(1'b1, 2, 'h000, 16'h2028);
        post(1'b1, 2, 'h028, 16'h2000);
        settle();
    endtask

    // Fill a disabled port with full groups, then check that it issues every op once and in order
    task automatic fill_blocked_port(int blocked, int first_watermark, int second_watermark);
        group_t group;
        int     floor;
        post(1'b1, 1, first_watermark, 16'h1000 | first_watermark);
        post(1'b1, 0, 'hF & ~(1 << blocked), 16'hF & ~(1 << blocked));
        settle();
        track_order = 1'b1;
        track_port = blocked;
        order_accepted.delete();
        order_issued.delete();
        for (int step = 0; step < fill_cycles; step++) begin
            if (group_queue.size() == 0) begin
                for (int lane = 0; lane < 4; lane++) begin
                    group[lane] = make_op(blocked, pick_stable(-1), chance(500) ? pick_stable(-1) : -1, allocate_dest(-1));
                end
                group_queue.push_back(group);
            end
            if (step == fill_cycles / 2 && second_watermark > 0) begin
                post(1'b1, 1, second_watermark, 16'h1000 | second_watermark);
            end
            cycle();
            if (order_accepted.size() > ENTRIES) begin
                fail($sformatf("%0d ops accepted for port %0d, which has %0d entries", order_accepted.size(), blocked, ENTRIES));
            end
        end
        $display("bench: port %0d blocked at watermark %0d then %0d holds %0d ops",
                 blocked, first_watermark, second_watermark, order_accepted.size());
        floor = ENTRIES - (second_watermark > 0 ? second_watermark : first_watermark);
        if (order_accepted.size() < floor) begin
            fail($sformatf("the blocked port took %0d ops, fewer than the watermark allows", order_accepted.size()));
        end

        // Release the port
        post(1'b1, 0, 'hF, 16'h000F);
        group_queue.delete();
        drain(400);
        if (order_issued != order_accepted) begin
            fail("the blocked port issued its ops out of order, or lost or repeated one");
        end
        track_order = 1'b0;
    endtask

    // Park eight random entries of a disabled port on one load and refill the other four with one group
    task automatic scatter_port(int port);
        int        park;
        bit [11:0] parked;
        int        entry;
        int        side;
        bit        upper;
        group_t    group;

        // Ordinary traffic keeps to the low entries, so half the patterns free only upper ones
        parked = '1;
        upper = chance(500);
        for (int count = 0; count < 4; ) begin
            entry = upper ? 4 + rnd(ENTRIES - 4) : rnd(ENTRIES);
            if (parked[entry]) begin
                parked[entry] = 1'b0;
                count++;
            end
        end
        park = allocate_dest(-1, 1'b1);
        group = idle_group();
        group[0] = make_mark(park);
        group_queue.push_back(group);
        post(1'b1, 0, 'hF & ~(1 << port));
        settle();

        // Fill the entries in order, the parked ones waiting on the load
        for (int g = 0; g < ENTRIES / 4; g++) begin
            for (int lane = 0; lane < 4; lane++) begin
                side = rnd(3);
                group[lane] = make_op(port, parked[4 * g + lane] && side != 1 ? park : pick_stable(-1),
                                      parked[4 * g + lane] && side != 0 ? park : -1, allocate_dest(-1));
            end
            group_queue.push_back(group);
        end
        dispatch_all();

        // Drain the free four, then refill exactly those slots
        post(1'b1, 0, 'hF);
        run(8);
        post(1'b1, 0, 'hF & ~(1 << port));
        settle();
        for (int lane = 0; lane < 4; lane++) begin
            group[lane] = make_op(port, pick_stable(-1), chance(500) ? pick_stable(-1) : -1, allocate_dest(-1));
        end
        group_queue.push_back(group);
        dispatch_all();

        // Release the parked ops before or after the port opens
        if (chance(500)) begin
            force_ldt_valid[0] = 1'b1;
            force_ldt_tag[0] = 8'(park);
            cycle();
        end
        post(1'b1, 0, 'hF);
        run(rnd(4));
        force_ldt_valid[0] = !m_ready[park];
        force_ldt_tag[0] = 8'(park);
        drain(100);
    endtask

    task automatic test_dispatch_full();
        int blocked [5] = '{1, 1, 2, 0, 3};
        int first_watermark [5] = '{4, 7, 8, 12, 5};
        int second_watermark [5] = '{0, 0, 4, 4, 0};
        for (int index = 0; index < 5; index++) begin
            fill_blocked_port(blocked[index], first_watermark[index], second_watermark[index]);
        end

        // Fill each port while it is disabled and release it for a few cycles. Refills land in the entries
        // just freed, so entries of every position meet in both age orders and from every pair of lanes.
        k_port_mode = 2;
        k_group = 1000;
        k_load = 250;
        k_load_delay = 60;
        k_tag = 400;
        k_dep = 450;
        k_left = 700;
        k_right = 700;
        k_same = 50;
        for (int round = 0; round < 4 * churn_rounds; round++) begin
            k_hot_port = round / churn_rounds;
            k_lane = round % 2 == 0 ? 1000 : 550;
            gen_mode = GEN_RANDOM;
            post(1'b1, 0, 'hF & ~(1 << k_hot_port));
            run(6 + rnd(10));
            post(1'b1, 0, 'hF);
            run(1 + rnd(4));
        end
        k_load_delay = 5;
        $display("bench: churn of every port done by cycle %0d", cyc);

        // Scatter the age order of each port
        drain(3000);
        post(1'b1, 1, 4, 16'h1004);
        for (int round = 0; round < 4 * scatter_rounds; round++) begin
            scatter_port(round % 4);
        end
        $display("bench: scatter of every port done by cycle %0d", cyc);
    endtask

    // Wait until every queued group has been taken and has passed D1
    task automatic dispatch_all();
        int waited;
        waited = 0;
        while (group_queue.size() > 0) begin
            if (waited == 400) begin
                fail("directed groups were not taken");
                stop_on_error();
            end
            cycle();
            waited++;
        end
        cycle();
    endtask

    // One producer and consumers that a single port issues one per cycle, with a load on the producer's bank
    task automatic scenario_chain(int kind, int consumers, int offset);
        int     bank;
        int     consumer_port;
        int     producer_port;
        int     produced;
        int     trigger;
        int     colliding;
        lane_t  lanes [$];
        lane_t  consumer;
        group_t group;
        lane_t  producer;
        longint broadcast;
        int     waited;

        bank = rnd(4);
        consumer_port = rnd(4);
        producer_port = (consumer_port + 1 + rnd(3)) % 4;
        produced = allocate_dest(bank, kind == LOAD);
        trigger = -1;
        if (kind == ALU) begin
            trigger = allocate_dest((bank + 1 + rnd(3)) % 4, 1'b1);
        end
        colliding = allocate_dest(bank, 1'b1);

        lanes.push_back(make_mark(kind == ALU ? trigger : produced));
        lanes.push_back(make_mark(colliding));
        if (kind == ALU) begin
            producer = make_op(producer_port, trigger, chance(500) ? pick_stable(-1) : -1, produced);
            lanes.push_back(producer);
        end
        for (int c = 0; c < consumers; c++) begin
            consumer = make_op(consumer_port, chance(500) ? int'(produced) : pick_stable(-1), -1,
                               allocate_dest(chance(600) ? bank : rnd(4)));
            if (!(consumer.left_valid && consumer.left_tag == produced) || chance(300)) begin
                consumer.right_valid = 1'b1;
                consumer.right_tag = 8'(produced);
                reg_readers[produced]++;
            end
            lanes.push_back(consumer);
        end
        while (lanes.size() > 0) begin
            group = idle_group();
            for (int lane = 0; lane < 4 && lanes.size() > 0; lane++) begin
                group[lane] = lanes.pop_front();
            end
            group_queue.push_back(group);
        end
        dispatch_all();

        // Send the tags, with the colliding load placed by offset
        if (kind == LOAD) begin
            if (offset < 0) begin
                force_ldt_valid[1] = 1'b1;
                force_ldt_tag[1] = 8'(colliding);
                cycle();
            end
            force_ldt_valid[0] = 1'b1;
            force_ldt_tag[0] = 8'(produced);
            cycle();
            if (offset >= 0) begin
                run(offset);
                force_ldt_valid[1] = 1'b1;
                force_ldt_tag[1] = 8'(colliding);
            end
        end else begin
            force_ldt_valid[0] = 1'b1;
            force_ldt_tag[0] = 8'(trigger);
            if (offset < 0) begin
                force_ldt_valid[1] = 1'b1;
                force_ldt_tag[1] = 8'(colliding);
            end
            cycle();
            broadcast = NEVER;
            waited = 0;
            while (broadcast == NEVER && waited < 50) begin
                begin_cycle();
                if (c_grant[producer_port] && m_queue[producer_port][c_winner[producer_port]].op.func == producer.func) begin
                    broadcast = cyc;
                    if (offset == 0) begin
                        force_ldt_valid[1] = 1'b1;
                        force_ldt_tag[1] = 8'(colliding);
                    end
                end
                end_cycle();
                waited++;
            end
            if (offset > 0) begin
                force_ldt_valid[1] = 1'b1;
                force_ldt_tag[1] = 8'(colliding);
            end
        end
        run(consumers + 8);
    endtask

    // A consumer dispatched after its producer, taken k - 2 cycles after the broadcast
    task automatic scenario_late(int kind, int k);
        int     produced;
        int     producer_port;
        int     consumer_port;
        group_t group;
        lane_t  producer;
        longint broadcast;

        consumer_port = rnd(4);
        producer_port = (consumer_port + 1 + rnd(3)) % 4;
        produced = allocate_dest(rnd(4), kind == LOAD);
        group = idle_group();
        if (kind == LOAD) begin
            group[0] = make_mark(produced);
        end
        if (kind == ALU) begin
            producer = make_op(producer_port, pick_stable(-1), -1, produced);
            group[0] = producer;
        end
        group_queue.push_back(group);

        broadcast = NEVER;
        for (int waited = 0; waited < 60; waited++) begin
            begin_cycle();
            if (broadcast == NEVER) begin
                if (kind == LOAD && group_queue.size() == 0 && last_taken_cycle < cyc - 1) begin
                    force_ldt_valid[0] = 1'b1;
                    force_ldt_tag[0] = 8'(produced);
                    broadcast = cyc;
                end
                if (kind == ALU && c_grant[producer_port] && m_queue[producer_port][c_winner[producer_port]].op.func == producer.func) begin
                    broadcast = cyc;
                end
            end
            if (broadcast != NEVER && cyc == broadcast + k - 2) begin
                group = idle_group();
                group[rnd(4)] = make_op(consumer_port, chance(500) ? int'(produced) : pick_stable(-1), produced, allocate_dest(-1));
                group_queue.push_back(group);
            end
            end_cycle();
            if (broadcast != NEVER && cyc > broadcast + k + 6) begin
                break;
            end
        end
    endtask

    // Both load ports name one register in one cycle: port 0 writes the bank, ERROR bit 8 is set,
    // and consumers granted one to eight cycles after the tags all get port 0's data
    task automatic same_register_loads();
        int        loaded;
        longint    tags;
        bit [23:0] consumer [1:8];
        bit [8:1]  placed;
        bit [8:1]  met;
        group_t    group;
        lane_t     op;
        drain(3000);
        post(1'b0, 2, 0, 16'h2000);
        settle();

        // Two load marks of the register, and a consumer that waits in its entry for k = 1
        loaded = allocate_dest(rnd(4), 1'b1);
        group = idle_group();
        group[0] = make_mark(loaded);
        group[1] = make_mark(loaded);
        op = make_op(rnd(4), loaded, -1, -1);
        group[2] = op;
        consumer[1] = op.func;
        placed = 8'b1;
        group_queue.push_back(group);
        dispatch_all();
        run(2);

        // Both tags in one cycle, then a consumer dispatched for each k from 2 to 8
        tags = NEVER;
        met = '0;
        for (int waited = 0; waited < 14; waited++) begin
            begin_cycle();
            if (tags == NEVER) begin
                force_ldt_valid = 2'b11;
                force_ldt_tag[0] = 8'(loaded);
                force_ldt_tag[1] = 8'(loaded);
                tags = cyc;
            end
            for (int k = 2; k <= 8; k++) begin
                if (cyc == tags + k - 2) begin
                    group = idle_group();
                    op = make_op(rnd(4), loaded, chance(500) ? loaded : -1, -1);
                    group[rnd(4)] = op;
                    consumer[k] = op.func;
                    placed[k] = 1'b1;
                    group_queue.push_back(group);
                end
            end
            for (int p = 0; p < PORTS; p++) begin
                for (int k = 1; k <= 8; k++) begin
                    if (c_grant[p] && placed[k] && m_queue[p][c_winner[p]].op.func == consumer[k] && cyc == tags + k) begin
                        met[k] = 1'b1;
                    end
                end
            end
            end_cycle();
        end
        run(6);
        for (int k = 1; k <= 8; k++) begin
            if (!met[k]) begin
                fail($sformatf("both load ports on r%0d: no consumer granted at k = %0d", loaded, k));
            end
        end

        // ERROR bit 8 shows the lost write
        post(1'b0, 2, 0, 16'h2100);
        post(1'b1, 2, 'h100, 16'h2000);
        settle();
        $display("bench: both load ports on r%0d in cycle %0d, consumers at k = 1 to 8 checked", loaded, tags);
    endtask

    task automatic test_loads();
        // Load-heavy traffic
        k_group = 900;
        k_lane = 800;
        k_load = 350;
        k_tag = 600;
        k_dep = 650;
        k_left = 900;
        k_right = 700;
        gen_mode = GEN_RANDOM;
        run(500);
        drain(3000);
        $display("bench: load traffic done at cycle %0d", cyc);

        // Directed chains and late consumers
        for (int index = 0; index < 2 * rounds; index++) begin
            scenario_chain(index % 2 == 0 ? LOAD : ALU, 1 + rnd(5), index % 2 == 0 ? index / 2 % 4 - 1 : index / 2 % 3 - 1);
        end
        for (int index = 0; index < 2 * (last_k - 1); index++) begin
            scenario_late(index % 2 == 0 ? LOAD : ALU, 2 + index / 2);
        end
        same_register_loads();
        drain(3000);

        // Every case occurred
        for (int kind = 0; kind < 2; kind++) begin
            for (int k = 1; k <= 5; k++) begin
                $display("bench: %s producer, k = %0d: %0d woken, %0d found ready at D1",
                         kind == ALU ? "ALU" : "load", k, stat_k[kind][k][0], stat_k[kind][k][1]);
                if (stat_k[kind][k][0] == 0) begin
                    fail($sformatf("no consumer woken by a %s producer issued at k = %0d", kind == ALU ? "ALU" : "load", k));
                end
                if (k >= 2 && stat_k[kind][k][1] == 0) begin
                    fail($sformatf("no consumer found ready at D1 issued at k = %0d after a %s producer", k, kind == ALU ? "ALU" : "load"));
                end
            end
        end
        $display("bench: load and ALU op on one bank: %0d in one cycle, %0d ALU one cycle before, %0d winners held by a load, %0d ALU two cycles after",
                 cnt_load_same, cnt_load_before, cnt_load_block, cnt_load_after);
        if (cnt_load_same == 0 || cnt_load_before == 0 || cnt_load_block == 0 || cnt_load_after == 0) begin
            fail("a load and an ALU op did not meet on one bank in every cycle order");
        end
    endtask

    task automatic test_d1_tag();
        int     loaded;
        int     other;
        int     mark_lane;
        int     consumer_lane;
        int     consumer_port;
        group_t group;
        lane_t  consumer;
        longint d1;
        int     hits;
        bit     both_ports;
        int     free_bank;
        int     role;
        hits = 0;
        for (int round = 0; round < d1_rounds; round++) begin
            loaded = allocate_dest(-1, 1'b1);
            other = allocate_dest((loaded + 1 + rnd(3)) % 4, 1'b1);
            mark_lane = rnd(3);
            consumer_lane = mark_lane + 1 + rnd(3 - mark_lane);
            consumer_port = rnd(4);
            both_ports = round % 3 == 0 && mark_lane > 0;

            // Keep the consumer's write slot clear of both loads
            free_bank = rnd(4);
            while (free_bank == loaded % 4 || free_bank == other % 4) begin
                free_bank = (free_bank + 1) % 4;
            end
            group = idle_group();
            group[mark_lane] = make_mark(loaded);
            for (int lane = 0; lane < 4; lane++) begin
                role = 0;
                if (lane == consumer_lane) begin
                    role = 1;
                end else if (lane < mark_lane && both_ports && lane == 0) begin
                    role = 2;
                end else if (lane != mark_lane && chance(400)) begin
                    role = 3;
                end else if (lane > mark_lane && chance(600)) begin
                    role = 4;
                end
                if (role == 1) begin
                    consumer = make_op(consumer_port, loaded, chance(500) ? loaded : -1, allocate_dest(free_bank));
                    group[lane] = consumer;
                end
                if (role == 2) begin
                    group[lane] = make_mark(other);
                end
                if (role == 3) begin
                    group[lane] = make_op((consumer_port + 1 + rnd(3)) % 4, -1, -1, -1);
                end
                if (role == 4) begin
                    group[lane] = make_op((consumer_port + 1 + rnd(3)) % 4, loaded, -1, -1);
                end
            end
            group_queue.push_back(group);
            while (group_queue.size() > 0) begin
                cycle();
            end

            // The tag arrives in the D1 cycle of its own mark
            d1 = cyc + 1;
            force_ldt_valid[round % 2] = 1'b1;
            force_ldt_tag[round % 2] = 8'(loaded);
            if (both_ports) begin
                force_ldt_valid[1 - round % 2] = 1'b1;
                force_ldt_tag[1 - round % 2] = 8'(other);
            end

            // A later group reads the register through the scoreboard
            group = idle_group();
            group[rnd(4)] = make_op(rnd(4), loaded, chance(500) ? loaded : -1, -1);
            group_queue.push_back(group);
            run(12);
            if (!both_ports) begin
                group = idle_group();
                group[0] = make_mark(other);
                group_queue.push_back(group);
                dispatch_all();
                force_ldt_valid[0] = 1'b1;
                force_ldt_tag[0] = 8'(other);
            end
            drain(200);

            // The consumer issued in the cycle after D1
            if (!seen_cycle.exists(consumer.func)) begin
                fail($sformatf("the consumer of r%0d in lane %0d never issued", loaded, consumer_lane));
            end else if (seen_cycle[consumer.func] == d1 + 4) begin
                hits++;
            end else begin
                fail($sformatf("the consumer of r%0d was granted in cycle %0d, expected %0d", loaded,
                               seen_cycle[consumer.func] - 3, d1 + 1));
            end
        end
        $display("bench: %0d sources woken by a tag in the D1 cycle of their mark, %0d consumers granted one cycle later",
                 cnt_d1_tag, hits);
        if (cnt_d1_tag < d1_rounds) begin
            fail("too few tags met the D1 cycle of their mark");
        end
    endtask

    task automatic test_sharing();
        for (int bank = 0; bank < 4; bank++) begin
            for (int index = 0; index < 2; index++) begin
                source_pool.push_back(4 * (3 + index) + bank);
                reg_reserved[4 * (3 + index) + bank] = 1'b1;
            end
        end
        gen_mode = GEN_RANDOM;
        k_group = 1000;
        k_lane = 950;
        k_load = 0;
        k_left = 900;
        k_right = 900;
        k_same = 300;
        k_dest = 700;
        run(400);
        source_pool.delete();
        k_dep = 900;
        k_same = 100;
        run(300);
        $display("bench: %0d shared reads, %0d read-port blocks, %0d ops read one register on both sides, %0d old sources at k = 2",
                 cnt_share, cnt_read_block, cnt_both_sides, cnt_old_k2);
        if (cnt_share == 0 || cnt_read_block == 0 || cnt_both_sides == 0 || cnt_old_k2 == 0) begin
            fail("read sharing, read-port conflicts or same-register reads did not occur");
        end
    endtask

    // One group of four ops that each read one register of a row, all on one side
    function automatic group_t row_readers(int base, int shift, int side);
        group_t group;
        int     own;
        int     port;
        group = idle_group();
        for (int lane = 0; lane < 4; lane++) begin
            own = base + (lane + shift) % 4;
            port = (lane + shift + side) % 4;
            if (side == 0) begin
                group[lane] = make_op(port, own, -1, -1);
            end
            if (side == 1) begin
                group[lane] = make_op(port, -1, own, -1);
            end
        end
        return group;
    endfunction

    // Every lane clears every register, and every lookup sees it clear and then set
    task automatic sweep_clears();
        group_t group;
        int     base;
        int     marked;
        for (int turn = 0; turn < 4; turn++) begin
            for (int row = 0; row < REGS / 4; row++) begin
                base = 4 * row;

                // Mark one register of the row in each lane
                group = idle_group();
                for (int lane = 0; lane < 4; lane++) begin
                    marked = base + (lane + turn) % 4;
                    if (!can_allocate(marked)) begin
                        fail($sformatf("r%0d is still in use at the scoreboard sweep", marked));
                    end
                    claim_dest(marked, 1'b1);
                    group[lane] = make_mark(marked);
                end
                group_queue.push_back(group);

                // Readers of the marked row wait, each on one register
                group_queue.push_back(row_readers(base, turn + 1, 0));
                group_queue.push_back(row_readers(base, turn + 2, 1));
                while (group_queue.size() > 0) begin
                    cycle();
                end
                run(2);

                // Set the row from both load ports, two banks a cycle
                for (int pair = 0; pair < 2; pair++) begin
                    for (int j = 0; j < 2; j++) begin
                        force_ldt_valid[j] = 1'b1;
                        force_ldt_tag[j] = 8'(base + (2 * pair + j + turn) % 4);
                    end
                    cycle();
                end

                // Later readers find the row set
                group_queue.push_back(row_readers(base, turn + 3, 0));
                group_queue.push_back(row_readers(base, turn, 1));
            end
            drain(1000);
        end
    endtask

    // Every pipe sets every register, and a group two places later reads it from the scoreboard
    task automatic sweep_grant_sets();
        group_t group;
        int     base;
        int     dest;
        for (int turn = 0; turn < 4; turn++) begin
            for (int row = 0; row < REGS / 4 + 2; row++) begin
                if (row < REGS / 4) begin
                    base = 4 * row;
                    group = idle_group();
                    for (int lane = 0; lane < 4; lane++) begin
                        dest = base + lane;
                        if (!can_allocate(dest)) begin
                            fail($sformatf("r%0d is still in use at the grant sweep", dest));
                        end
                        claim_dest(dest, 1'b0);
                        group[lane] = make_op((lane + turn) % 4, -1, -1, dest);
                    end
                    group_queue.push_back(group);
                end
                if (row >= 2) begin
                    base = 4 * (row - 2);
                    group = idle_group();
                    for (int lane = 0; lane < 4; lane++) begin
                        group[lane] = make_op((lane + turn + 1) % 4, base + lane, -1, -1);
                    end
                    group_queue.push_back(group);
                end
            end
            drain(1000);
        end
    endtask

    function automatic int entry_of(int port, logic [23:0] func);
        for (int i = 0; i < ENTRIES; i++) begin
            if (m_queue[port][i].busy && m_queue[port][i].op.func == func) begin
                return i;
            end
        end
        return -1;
    endfunction

    // Count the free entries of a port, only those below limit if it is not negative
    function automatic int free_entries(int port, int limit);
        int count;
        count = 0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (!m_queue[port][i].busy && (limit < 0 || i < limit)) begin
                count++;
            end
        end
        return count;
    endfunction

    // Park one op in the lowest free entry of a port, on a register that only its own tag sets
    task automatic park_entry(int port);
        group_t group;
        int     hold;
        int     entry;
        hold = allocate_dest(-1, 1'b1);
        group = idle_group();
        group[0] = make_mark(hold);
        group[1] = make_op(port, hold, -1, -1);
        group_queue.push_back(group);
        dispatch_all();
        entry = entry_of(port, group[1].func);
        if (entry < 0) begin
            fail($sformatf("the parked op of port %0d is not in the queue", port));
            stop_on_error();
        end
        sweep_parked[port][entry] = hold;
    endtask

    task automatic release_entry(int port, int entry);
        int waited;
        force_ldt_valid[0] = 1'b1;
        force_ldt_tag[0] = 8'(sweep_parked[port][entry]);
        sweep_parked[port][entry] = -1;
        cycle();
        waited = 0;
        while (m_queue[port][entry].busy) begin
            if (waited == 20) begin
                fail($sformatf("the parked op in entry %0d of port %0d did not leave", entry, port));
                stop_on_error();
            end
            cycle();
            waited++;
        end
    endtask

    // Release parked entries of a port, the highest first, until four are free
    task automatic make_room(int port);
        int victim;
        while (free_entries(port, -1) < 4) begin
            victim = -1;
            for (int i = 0; i < ENTRIES; i++) begin
                if (sweep_parked[port][i] >= 0) begin
                    victim = i;
                end
            end
            if (victim < 0) begin
                fail($sformatf("no parked entry of port %0d to release", port));
                stop_on_error();
            end
            release_entry(port, victim);
        end
    endtask

    // Put an op into a chosen entry of a port. Parked ops are released until four entries are free,
    // and fillers parked on their own registers take the free entries below the chosen one.
    task automatic place_op(int port, int entry, lane_t op);
        group_t group;
        int     below;
        int     holds [4];
        int     target_lane;
        int     needed;
        int     found;

        if (m_queue[port][entry].busy) begin
            if (sweep_parked[port][entry] < 0) begin
                fail($sformatf("entry %0d of port %0d is not parked", entry, port));
                stop_on_error();
            end
            release_entry(port, entry);
        end
        while (free_entries(port, entry) > 3) begin
            park_entry(port);
        end
        make_room(port);

        // Mark the fillers' registers
        below = free_entries(port, entry);
        group = idle_group();
        for (int filler = 0; filler < below; filler++) begin
            holds[filler] = allocate_dest(-1, 1'b1);
            group[filler] = make_mark(holds[filler]);
        end
        if (below > 0) begin
            group_queue.push_back(group);
            dispatch_all();
        end

        // Fillers go in lanes below the op
        target_lane = below + rnd(4 - below);
        needed = below;
        group = idle_group();
        for (int lane = 0; lane < target_lane; lane++) begin
            if (needed > 0 && (target_lane - lane == needed || chance(500))) begin
                needed--;
                group[lane] = make_op(port, holds[needed], -1, -1);
            end
        end
        group[target_lane] = op;
        group_queue.push_back(group);
        dispatch_all();

        for (int lane = 0; lane < target_lane; lane++) begin
            found = entry_of(port, group[lane].func);
            if (group[lane].valid && found >= 0) begin
                sweep_parked[port][found] = int'(group[lane].left_tag);
            end
        end
        found = entry_of(port, op.func);
        if (found != entry) begin
            fail($sformatf("an op for entry %0d of port %0d went to entry %0d", entry, port, found));
            stop_on_error();
        end
    endtask

    // Two ops of one port wait on one register in chosen entries, the first one written older.
    // Their tag wakes both, so they are the only requests and the older one must go first.
    task automatic pair_case(int port, int older, int younger);
        group_t group;
        int     shared;
        lane_t  first;
        lane_t  second;
        int     waited;
        make_room(port);
        shared = allocate_dest(-1, 1'b1);
        group = idle_group();
        group[rnd(4)] = make_mark(shared);
        group_queue.push_back(group);
        dispatch_all();
        first = make_op(port, shared, chance(500) ? pick_stable(-1) : -1, -1);
        place_op(port, older, first);
        second = make_op(port, chance(500) ? pick_stable(-1) : -1, shared, -1);
        place_op(port, younger, second);

        force_ldt_valid[0] = 1'b1;
        force_ldt_tag[0] = 8'(shared);
        cycle();
        begin_cycle();
        for (int i = 0; i < ENTRIES; i++) begin
            if (entry_ready(m_queue[port][i]) != (i == older || i == younger)) begin
                fail($sformatf("entries %0d and %0d of port %0d are not the only requests", older, younger, port));
            end
        end
        if (c_winner[port] != older) begin
            fail($sformatf("entry %0d of port %0d is not the oldest request", older, port));
        end
        cnt_pairs++;
        end_cycle();
        waited = 0;
        while (m_queue[port][older].busy || m_queue[port][younger].busy) begin
            if (waited == 10) begin
                fail($sformatf("entries %0d and %0d of port %0d did not leave", older, younger, port));
                stop_on_error();
            end
            cycle();
            waited++;
        end
    endtask

    // Leave ops waiting in every entry of a port through a reset, so that each entry's next op finds
    // its own state from D1 alone. Their two registers stay reserved until the port's sweep ends,
    // because no tag may wake the emptied entries before their first use.
    task automatic reset_full_port(int port, output int left, output int right);
        group_t group;
        left = allocate_dest(-1, 1'b1);
        right = allocate_dest(-1, 1'b1);
        reg_reserved[left] = 1'b1;
        reg_reserved[right] = 1'b1;
        group = idle_group();
        group[0] = make_mark(left);
        group[1] = make_mark(right);
        group_queue.push_back(group);
        for (int row = 0; row < ENTRIES / 4; row++) begin
            group = idle_group();
            for (int lane = 0; lane < 4; lane++) begin
                group[lane] = make_op(port, left, right, -1);
            end
            group_queue.push_back(group);
        end
        dispatch_all();
        if (free_entries(port, -1) != 0) begin
            fail($sformatf("port %0d is not full before the reset", port));
        end
        pin_request = 1'b0;
        run(2);
        pin_request = 1'b1;
        run(2);
    endtask

    // The first op in an entry after the reset has both sources ready at D1 and goes at once, so it
    // must take both bank reads
    task automatic first_use(int port, int entry);
        lane_t op;
        op = make_op(port, pick_stable(-1), pick_stable(-1), -1);
        place_op(port, entry, op);
        cycle();
        if (m_queue[port][entry].busy) begin
            fail($sformatf("the first op in entry %0d of port %0d did not go at once", entry, port));
        end
        cnt_first++;
    endtask

    // An op in a chosen entry meets an op of another port on one bank read port. Its probed source
    // wakes at D1, in the queue or before D1, and its other source holds the grant k cycles after that.
    task automatic probe_case(int port, int entry, int side, int wake, int k, int lane);
        int     fillers;
        int     bank;
        int     probe;
        int     gate;
        int     other;
        int     hold;
        int     partner_port;
        int     target_lane;
        int     found;
        bit     need;
        lane_t  target;
        lane_t  partner;
        group_t group;
        entry_t state;
        longint d1;
        longint probe_cycle;
        longint gate_cycle;
        longint grant_cycle;

        fillers = entry > 8 ? entry - 8 : 0;
        bank = rnd(4);
        probe = -1;
        if (wake == WAKE_BEFORE_D1) begin
            probe = pick_stable(bank);
        end
        if (wake != WAKE_BEFORE_D1) begin
            probe = allocate_dest(bank, 1'b1);
        end
        gate = allocate_dest((bank + 1 + rnd(3)) % 4, 1'b1);
        hold = -1;
        if (fillers > 0) begin
            hold = allocate_dest(-1, 1'b1);
        end
        other = pick_stable(bank);
        for (int attempt = 0; attempt < attempts && other == probe; attempt++) begin
            other = pick_stable(bank);
        end
        if (probe < 0 || gate < 0 || other < 0 || other == probe || (fillers > 0 && hold < 0)) begin
            fail("no registers left for the read-claim probe");
            stop_on_error();
        end
        partner_port = (port + 1 + rnd(3)) % 4;

        // Mark the loaded registers and queue the partner behind the gate
        group = idle_group();
        group[0] = make_mark(gate);
        if (wake != WAKE_BEFORE_D1) begin
            group[1] = make_mark(probe);
        end
        if (fillers > 0) begin
            group[2] = make_mark(hold);
        end
        if (side == 0) begin
            partner = make_op(partner_port, other, gate, -1);
        end
        if (side == 1) begin
            partner = make_op(partner_port, gate, other, -1);
        end
        group[3] = partner;
        group_queue.push_back(group);

        // Fillers take the free entries below the one under test
        group = idle_group();
        for (int filler = 0; filler < fillers; filler++) begin
            group[filler] = make_op(port, hold, -1, -1);
        end
        target_lane = lane >= fillers ? lane : fillers + rnd(4 - fillers);
        if (side == 0) begin
            target = make_op(port, probe, gate, -1);
        end
        if (side == 1) begin
            target = make_op(port, gate, probe, -1);
        end
        group[target_lane] = target;
        group_queue.push_back(group);
        while (group_queue.size() > 0) begin
            cycle();
        end
        d1 = cyc + 1;

        // Time the two tags
        probe_cycle = NEVER;
        gate_cycle = d1 + rnd(3);
        if (wake == WAKE_AT_D1) begin
            probe_cycle = d1;
            gate_cycle = d1 + k - 1;
        end
        if (wake == WAKE_IN_QUEUE) begin
            probe_cycle = d1 + 1 + rnd(2);
            gate_cycle = probe_cycle + k - 1;
        end
        grant_cycle = gate_cycle + 1;

        while (cyc < grant_cycle + 1) begin
            begin_cycle();
            if (cyc == probe_cycle) begin
                force_ldt_valid[0] = 1'b1;
                force_ldt_tag[0] = 8'(probe);
            end
            if (cyc == gate_cycle) begin
                force_ldt_valid[1] = 1'b1;
                force_ldt_tag[1] = 8'(gate);
            end
            if (cyc == grant_cycle) begin
                found = entry_of(port, target.func);
                if (found != entry) begin
                    fail($sformatf("the probed op of port %0d is in entry %0d, expected %0d", port, found, entry));
                end else if (c_winner[port] != entry || c_winner[partner_port] < 0 ||
                             m_queue[partner_port][c_winner[partner_port]].op.func != partner.func) begin
                    fail($sformatf("the probed op in entry %0d of port %0d did not meet its partner", entry, port));
                end else begin
                    state = m_queue[port][entry];
                    need = side == 0 ? needs_read(1'b1, state.left_old, state.left_wake)
                                     : needs_read(1'b1, state.right_old, state.right_wake);
                    if (need != (wake == WAKE_BEFORE_D1 || k >= 3)) begin
                        fail($sformatf("the probed op in entry %0d of port %0d has the wrong wake count", entry, port));
                    end
                    cnt_probe[side][need]++;
                end
            end
            end_cycle();
        end

        // Release the fillers
        if (fillers > 0) begin
            force_ldt_valid[0] = 1'b1;
            force_ldt_tag[0] = 8'(hold);
            run(fillers + 2);
        end
    endtask

    // Ops woken at D1 follow each other into one entry, each written in the cycle after the one before it
    // leaves, and each meets a partner of another port on its bank read port
    task automatic probe_chain(int port, int entry, int side);
        int          probes [4];
        logic [23:0] funcs [4];
        longint      taken [4];
        int          other;
        int          partner_port;
        int          link_lane;
        int          next;
        int          waited;
        lane_t       link;
        lane_t       partner;
        group_t      group;
        group_t      chain [$];

        // Mark the probed registers
        group = idle_group();
        for (int index = 0; index < chain_links; index++) begin
            probes[index] = allocate_dest(-1, 1'b1);
            group[index] = make_mark(probes[index]);
        end
        group_queue.push_back(group);
        dispatch_all();

        for (int index = 0; index < chain_links; index++) begin
            other = pick_stable(probes[index] % 4);
            partner_port = (port + 1 + rnd(3)) % 4;
            if (side == 0) begin
                link = make_op(port, probes[index], -1, -1);
                partner = make_op(partner_port, other, -1, -1);
            end
            if (side == 1) begin
                link = make_op(port, -1, probes[index], -1);
                partner = make_op(partner_port, -1, other, -1);
            end
            link_lane = rnd(4);
            group = idle_group();
            group[link_lane] = link;
            group[(link_lane + 1 + rnd(3)) % 4] = partner;
            chain.push_back(group);
            funcs[index] = link.func;
            taken[index] = NEVER;
        end

        // Offer each group two cycles after the one before, and tag its probe at its D1
        next = 0;
        waited = 0;
        while (taken[chain_links - 1] == NEVER || cyc < taken[chain_links - 1] + 2) begin
            begin_cycle();
            for (int index = 0; index < next; index++) begin
                if (cyc == taken[index] + 1) begin
                    force_ldt_valid[0] = 1'b1;
                    force_ldt_tag[0] = 8'(probes[index]);
                end
                if (cyc == taken[index] + 2 && index > 0 && taken[index] == taken[index - 1] + 2 &&
                    c_winner[port] == entry && m_queue[port][entry].op.func == funcs[index]) begin
                    cnt_chain++;
                end
            end
            if (next < chain_links && group_queue.size() == 0 && (next == 0 || cyc >= taken[next - 1] + 2)) begin
                group_queue.push_back(chain[next]);
            end
            end_cycle();
            if (next < chain_links && last_taken_cycle == cyc) begin
                taken[next] = cyc;
                next++;
            end
            waited++;
            if (waited == 60) begin
                fail($sformatf("the chain in entry %0d of port %0d was not taken", entry, port));
                stop_on_error();
            end
        end
    endtask

    // Below entry 8 the entries are parked one by one, and above it fillers of the same group take the lower free entries
    task automatic probe_port(int port);
        int fillers;
        int left;
        int right;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            sweep_parked[port][entry] = -1;
        end
        reset_full_port(port, left, right);
        for (int entry = 0; entry < ENTRIES; entry++) begin
            first_use(port, entry);

            // Release the first op's fillers
            for (int entry_above = 8; entry_above < ENTRIES; entry_above++) begin
                if (sweep_parked[port][entry_above] >= 0) begin
                    release_entry(port, entry_above);
                end
            end

            // Probe each side, with every lane at a wake in D1
            fillers = entry > 8 ? entry - 8 : 0;
            for (int side = 0; side < 2; side++) begin
                for (int lane = fillers; lane < 4; lane++) begin
                    probe_case(port, entry, side, WAKE_AT_D1, 1 + (lane + side) % 2, lane);
                end
                probe_case(port, entry, side, WAKE_AT_D1, 3, -1);
                probe_case(port, entry, side, WAKE_IN_QUEUE, 1 + rnd(2), -1);
                probe_case(port, entry, side, WAKE_IN_QUEUE, 3, -1);
                probe_case(port, entry, side, WAKE_BEFORE_D1, 0, -1);
                if (entry < 8) begin
                    probe_chain(port, entry, side);
                end
            end
            if (entry < 8) begin
                park_entry(port);
            end
        end
        for (int entry = 0; entry < 8; entry++) begin
            release_entry(port, entry);
        end
        reg_reserved[left] = 1'b0;
        reg_reserved[right] = 1'b0;
    endtask

    // Ready ops of the given lanes land in the expected entries of a port, and only the age matrix orders them
    task automatic order_group(int port, bit [3:0] lanes, bit [ENTRIES-1:0] expected);
        group_t           group;
        bit               other;
        bit [ENTRIES-1:0] landed;
        int               found;
        int               waited;
        group = idle_group();
        for (int lane = 0; lane < 4; lane++) begin
            other = !lanes[lane] && chance(400);
            if (lanes[lane]) begin
                group[lane] = make_op(port, pick_stable(-1), pick_stable(-1), -1);
            end
            if (other) begin
                group[lane] = make_op((port + 1 + rnd(3)) % 4, pick_stable(-1), -1, -1);
            end
        end
        group_queue.push_back(group);
        dispatch_all();

        landed = '0;
        for (int lane = 0; lane < 4; lane++) begin
            found = entry_of(port, group[lane].func);
            if (lanes[lane] && found >= 0) begin
                landed[found] = 1'b1;
            end
        end
        if (landed != expected) begin
            fail($sformatf("lanes %b of port %0d went to entries %03h, expected %03h", lanes, port, landed, expected));
        end
        cnt_order++;

        waited = 0;
        for (int i = 0; i < ENTRIES; i++) begin
            while (expected[i] && m_queue[port][i].busy) begin
                if (waited == 30) begin
                    fail($sformatf("the ordered ops of port %0d did not leave", port));
                    stop_on_error();
                end
                cycle();
                waited++;
            end
        end
    endtask

    // Walk the two lowest free entries over every pair up to entry 9, then put three or four lanes on entries 9 to 11
    task automatic order_port(int port);
        bit [3:0]         pairs [6] = '{4'b0011, 4'b0101, 4'b1001, 4'b0110, 4'b1010, 4'b1100};
        bit [3:0]         wide [5] = '{4'b1111, 4'b0111, 4'b1011, 4'b1101, 4'b1110};
        bit [ENTRIES-1:0] expected;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            sweep_parked[port][entry] = -1;
        end

        // Entries below high are parked except low
        for (int high = 1; high < 10; high++) begin
            for (int low = 0; low < high; low++) begin
                expected = '0;
                expected[low] = 1'b1;
                expected[high] = 1'b1;
                for (int pair = 0; pair < 6; pair++) begin
                    order_group(port, pairs[pair], expected);
                end
                park_entry(port);
                if (low + 1 < high) begin
                    release_entry(port, low + 1);
                end
                if (low + 1 == high && high < 9) begin
                    park_entry(port);
                    release_entry(port, 0);
                end
            end
        end

        // Entries 0 to 8 are parked except low
        for (int low = 0; low < 9; low++) begin
            release_entry(port, low);
            for (int mask = 0; mask < 5; mask++) begin
                expected = '0;
                expected[low] = 1'b1;
                expected[9] = 1'b1;
                expected[10] = 1'b1;
                expected[11] = wide[mask] == 4'b1111;
                order_group(port, wide[mask], expected);
            end
            park_entry(port);
        end

        // Every other ordered pair meets alone
        for (int older = 0; older < ENTRIES; older++) begin
            for (int younger = 0; younger < ENTRIES; younger++) begin
                if (older != younger && !(older < younger && younger < 10)) begin
                    pair_case(port, older, younger);
                end
            end
        end
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (sweep_parked[port][entry] >= 0) begin
                release_entry(port, entry);
            end
        end
    endtask

    task automatic test_sweep();
        for (int side = 0; side < 2; side++) begin
            cnt_probe[side][0] = 0;
            cnt_probe[side][1] = 0;
        end

        sweep_clears();
        $display("bench: every lane cleared every register by cycle %0d", cyc);
        sweep_grant_sets();
        $display("bench: every pipe set every register by cycle %0d", cyc);

        for (int port = 0; port < PORTS; port++) begin
            probe_port(port);
        end
        $display("bench: read claims at every entry by cycle %0d: %0d first ops after reset, left %0d without and %0d with a read, right %0d and %0d, %0d chained reuses",
                 cyc, cnt_first, cnt_probe[0][0], cnt_probe[0][1], cnt_probe[1][0], cnt_probe[1][1], cnt_chain);
        if (cnt_probe[0][0] == 0 || cnt_probe[0][1] == 0 || cnt_probe[1][0] == 0 || cnt_probe[1][1] == 0) begin
            fail("the read-claim sweep missed a case");
        end
        if (cnt_chain < PORTS * 8 * 2 * (chain_links - 1)) begin
            fail("an entry was not reused in the cycle after its op left");
        end

        for (int port = 0; port < PORTS; port++) begin
            order_port(port);
        end
        $display("bench: %0d groups ordered by lane and %0d pairs of entries met alone by cycle %0d", cnt_order, cnt_pairs, cyc);
    endtask

    // ------------------------------------------------------------------
    // clock, watchdog and run selection

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0) clk = ~clk;
        end
    end

    // The sweep walks every register, entry and lane pair, so it gets a longer limit
    initial begin
        string name;
        real   limit;
        void'($value$plusargs("period_ns=%f", period_ns));
        limit = 12000.0;
        if ($value$plusargs("test=%s", name) && name == "sweep") begin
            limit = 30000.0;
        end
        #(period_ns * limit);
        $display("bench: watchdog expired at cycle %0d", cyc);
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        trace = $test$plusargs("trace");
        rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
        for (int i = 0; i < test_name.len(); i++) begin
            rng_state = rng_state ^ (64'(test_name[i]) << (8 * (i % 8)));
        end
        void'(rnd64());

        for (int r = 0; r < REGS; r++) begin
            reg_value[r] = '0;
            reg_known[r] = 1'b0;
            reg_pending[r] = 1'b0;
            reg_readers[r] = 0;
            reg_last_write[r] = NEVER;
            reg_early_last[r] = NEVER;
            reg_reserved[r] = 1'b0;
            reg_directed[r] = 1'b0;
        end
        for (int b = 0; b < 6; b++) begin
            fault_mode[b] = FAULT_NONE;
            fault_tag[b] = 0;
            fault_cycle[b] = NEVER;
            s_res_tag[b] = '0;
            s_res_data[b] = '0;
        end
        for (int kind = 0; kind < 2; kind++) begin
            for (int k = 0; k < 8; k++) begin
                stat_k[kind][k][0] = 0;
                stat_k[kind][k][1] = 0;
            end
        end
        force_ldt_tag[0] = '0;
        force_ldt_tag[1] = '0;
        s_ldt_tag[0] = '0;
        s_ldt_tag[1] = '0;
        m_load_tag[0] = '0;
        m_load_tag[1] = '0;
        s_group = idle_group();
        model_reset_state();

        $display("bench: test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);
        preamble();
        case (test_name)
            "workload": test_workload();
            "random": test_random();
            "reset": test_reset();
            "config": test_config();
            "errors": test_errors();
            "dispatch_full": test_dispatch_full();
            "loads": test_loads();
            "d1_tag": test_d1_tag();
            "sharing": test_sharing();
            "sweep": test_sweep();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        final_checks();
        $display("BENCH PASS");
        $finish;
    end

endmodule
