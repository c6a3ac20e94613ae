// Lugger-IQ top level

module lugger_iq #(
    parameter int QUEUE_DEPTH = 48
) (
    input  logic         clk,
    input  logic         rst_n,

    // dispatch, north edge
    input  logic [3:0]   disp_valid,
    input  logic [3:0]   disp_load,
    input  logic [7:0]   disp_port,
    input  logic [95:0]  disp_func,
    input  logic [3:0]   disp_left_valid,
    input  logic [31:0]  disp_left_tag,
    input  logic [3:0]   disp_right_valid,
    input  logic [31:0]  disp_right_tag,
    input  logic [3:0]   disp_dest_valid,
    input  logic [31:0]  disp_dest_tag,
    output logic         disp_ready,

    // load-return tags, west edge
    input  logic [1:0]   ldt_valid,
    input  logic [15:0]  ldt_tag,

    // configuration link, west edge
    input  logic         cfg_in_valid,
    input  logic [15:0]  cfg_in_data,
    output logic         cfg_in_ready,
    output logic         cfg_out_valid,
    output logic [15:0]  cfg_out_data,
    input  logic         cfg_out_ready,

    // write buses, east edge
    input  logic [5:0]   res_valid,
    input  logic [47:0]  res_tag,
    input  logic [383:0] res_data,

    // operand buses, east edge
    output logic [255:0] opd_left,
    output logic [255:0] opd_right,

    // payload, east edge
    output logic [3:0]   pay_valid,
    output logic [95:0]  pay_func,
    output logic [3:0]   pay_dest_valid,
    output logic [31:0]  pay_dest_tag,
    output logic [3:0]   pay_left_bypass,
    output logic [7:0]   pay_left_pipe,
    output logic [3:0]   pay_right_bypass,
    output logic [7:0]   pay_right_pipe,

    // scan, south edge
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int ENTRIES = QUEUE_DEPTH / 4;

    // Chains are stitched into the netlist after synthesis
    assign scan_out = '0;

    // reset and configuration
    logic        logic_reset;
    logic [3:0]  port_enable;
    logic [4:0]  watermark;
    logic [5:0]  bus_error;
    logic        load_conflict;

    // D1 lanes from the staging register
    logic [3:0]  stage_valid;
    logic [3:0]  stage_load;
    logic [7:0]  stage_port;
    logic [95:0] stage_func;
    logic [3:0]  stage_left_valid;
    logic [31:0] stage_left_tag;
    logic [3:0]  stage_right_valid;
    logic [31:0] stage_right_tag;
    logic [3:0]  stage_dest_valid;
    logic [31:0] stage_dest_tag;
    logic [15:0] stage_slot;

    // D1 source state from the scoreboard
    logic [3:0]  stage_left_ready;
    logic [3:0]  stage_left_new;
    logic [3:0]  stage_right_ready;
    logic [3:0]  stage_right_new;

    // queue occupancy and per-port winners
    logic [4*ENTRIES-1:0] entry_busy;
    logic [3:0]  win_valid;
    logic [95:0] win_func;
    logic [3:0]  win_left_valid;
    logic [31:0] win_left_tag;
    logic [3:0]  win_left_read;
    logic [3:0]  win_right_valid;
    logic [31:0] win_right_tag;
    logic [3:0]  win_right_read;
    logic [3:0]  win_dest_valid;
    logic [31:0] win_dest_tag;

    // grant and tag broadcast
    logic [3:0]  grant;
    logic [3:0]  grant_dest_valid;
    logic [31:0] grant_dest_tag;

    // load tags as announced, one cycle after the pins
    logic [1:0]  load_valid_q;
    logic [15:0] load_tag_q;

    lq_config #(
        .ENTRIES (ENTRIES)
    ) u_config (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_in_valid  (cfg_in_valid),
        .cfg_in_data   (cfg_in_data),
        .cfg_in_ready  (cfg_in_ready),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_data  (cfg_out_data),
        .cfg_out_ready (cfg_out_ready),
        .bus_error     (bus_error),
        .load_conflict (load_conflict),
        .logic_reset   (logic_reset),
        .port_enable   (port_enable),
        .watermark     (watermark)
    );

    lq_dispatch #(
        .ENTRIES (ENTRIES)
    ) u_dispatch (
        .clk               (clk),
        .rst_n             (rst_n),
        .logic_reset       (logic_reset),
        .disp_valid        (disp_valid),
        .disp_load         (disp_load),
        .disp_port         (disp_port),
        .disp_func         (disp_func),
        .disp_left_valid   (disp_left_valid),
        .disp_left_tag     (disp_left_tag),
        .disp_right_valid  (disp_right_valid),
        .disp_right_tag    (disp_right_tag),
        .disp_dest_valid   (disp_dest_valid),
        .disp_dest_tag     (disp_dest_tag),
        .disp_ready        (disp_ready),
        .watermark         (watermark),
        .entry_busy        (entry_busy),
        .stage_valid       (stage_valid),
        .stage_load        (stage_load),
        .stage_port        (stage_port),
        .stage_func        (stage_func),
        .stage_left_valid  (stage_left_valid),
        .stage_left_tag    (stage_left_tag),
        .stage_right_valid (stage_right_valid),
        .stage_right_tag   (stage_right_tag),
        .stage_dest_valid  (stage_dest_valid),
        .stage_dest_tag    (stage_dest_tag),
        .stage_slot        (stage_slot)
    );

    lq_scoreboard u_scoreboard (
        .clk               (clk),
        .logic_reset       (logic_reset),
        .stage_valid       (stage_valid),
        .stage_load        (stage_load),
        .stage_left_valid  (stage_left_valid),
        .stage_left_tag    (stage_left_tag),
        .stage_right_valid (stage_right_valid),
        .stage_right_tag   (stage_right_tag),
        .stage_dest_valid  (stage_dest_valid),
        .stage_dest_tag    (stage_dest_tag),
        .ldt_valid         (ldt_valid),
        .ldt_tag           (ldt_tag),
        .grant_dest_valid  (grant_dest_valid),
        .grant_dest_tag    (grant_dest_tag),
        .stage_left_ready  (stage_left_ready),
        .stage_left_new    (stage_left_new),
        .stage_right_ready (stage_right_ready),
        .stage_right_new   (stage_right_new)
    );

    for (genvar port = 0; port < 4; port++) begin : g_port
        lq_iq_port #(
            .PORT    (port),
            .ENTRIES (ENTRIES)
        ) u_port (
            .clk               (clk),
            .logic_reset       (logic_reset),
            .scan_en           (scan_en),
            .port_enable       (port_enable[port]),
            .stage_valid       (stage_valid),
            .stage_port        (stage_port),
            .stage_slot        (stage_slot),
            .stage_func        (stage_func),
            .stage_left_valid  (stage_left_valid),
            .stage_left_tag    (stage_left_tag),
            .stage_left_ready  (stage_left_ready),
            .stage_left_new    (stage_left_new),
            .stage_right_valid (stage_right_valid),
            .stage_right_tag   (stage_right_tag),
            .stage_right_ready (stage_right_ready),
            .stage_right_new   (stage_right_new),
            .stage_dest_valid  (stage_dest_valid),
            .stage_dest_tag    (stage_dest_tag),
            .ldt_valid         (ldt_valid),
            .ldt_tag           (ldt_tag),
            .grant_dest_valid  (grant_dest_valid),
            .grant_dest_tag    (grant_dest_tag),
            .grant             (grant[port]),
            .entry_busy        (entry_busy[port*ENTRIES +: ENTRIES]),
            .win_valid         (win_valid[port]),
            .win_func          (win_func[port*24 +: 24]),
            .win_left_valid    (win_left_valid[port]),
            .win_left_tag      (win_left_tag[port*8 +: 8]),
            .win_left_read     (win_left_read[port]),
            .win_right_valid   (win_right_valid[port]),
            .win_right_tag     (win_right_tag[port*8 +: 8]),
            .win_right_read    (win_right_read[port]),
            .win_dest_valid    (win_dest_valid[port]),
            .win_dest_tag      (win_dest_tag[port*8 +: 8])
        );
    end

    lq_grant u_grant (
        .clk              (clk),
        .logic_reset      (logic_reset),
        .ldt_valid        (ldt_valid),
        .ldt_tag          (ldt_tag),
        .win_valid        (win_valid),
        .win_left_valid   (win_left_valid),
        .win_left_tag     (win_left_tag),
        .win_left_read    (win_left_read),
        .win_right_valid  (win_right_valid),
        .win_right_tag    (win_right_tag),
        .win_right_read   (win_right_read),
        .win_dest_valid   (win_dest_valid),
        .win_dest_tag     (win_dest_tag),
        .grant            (grant),
        .grant_dest_valid (grant_dest_valid),
        .grant_dest_tag   (grant_dest_tag),
        .load_valid_q     (load_valid_q),
        .load_tag_q       (load_tag_q)
    );

    // R1 and R2 datapath
    logic [3:0]   read_left_enable;
    logic [23:0]  read_left_row;
    logic [3:0]   read_right_enable;
    logic [23:0]  read_right_row;
    logic [3:0]   issue_valid;
    logic [95:0]  issue_func;
    logic [3:0]   issue_dest_valid;
    logic [31:0]  issue_dest_tag;
    logic [3:0]   left_load;
    logic [15:0]  left_bank;
    logic [23:0]  left_delay;
    logic [15:0]  left_late;
    logic [3:0]   left_bypass;
    logic [7:0]   left_pipe;
    logic [3:0]   right_load;
    logic [15:0]  right_bank;
    logic [23:0]  right_delay;
    logic [15:0]  right_late;
    logic [3:0]   right_bypass;
    logic [7:0]   right_pipe;
    logic [255:0] bank_left_data;
    logic [255:0] bank_right_data;
    logic [383:0] delay_data;

    lq_read_addr u_read_addr (
        .clk               (clk),
        .logic_reset       (logic_reset),
        .grant             (grant),
        .win_func          (win_func),
        .win_left_valid    (win_left_valid),
        .win_left_tag      (win_left_tag),
        .win_left_read     (win_left_read),
        .win_right_valid   (win_right_valid),
        .win_right_tag     (win_right_tag),
        .win_right_read    (win_right_read),
        .win_dest_valid    (win_dest_valid),
        .win_dest_tag      (win_dest_tag),
        .load_valid_q      (load_valid_q),
        .load_tag_q        (load_tag_q),
        .read_left_enable  (read_left_enable),
        .read_left_row     (read_left_row),
        .read_right_enable (read_right_enable),
        .read_right_row    (read_right_row),
        .issue_valid       (issue_valid),
        .issue_func        (issue_func),
        .issue_dest_valid  (issue_dest_valid),
        .issue_dest_tag    (issue_dest_tag),
        .left_load         (left_load),
        .left_bank         (left_bank),
        .left_delay        (left_delay),
        .left_late         (left_late),
        .left_bypass       (left_bypass),
        .left_pipe         (left_pipe),
        .right_load        (right_load),
        .right_bank        (right_bank),
        .right_delay       (right_delay),
        .right_late        (right_late),
        .right_bypass      (right_bypass),
        .right_pipe        (right_pipe)
    );

    lq_regfile u_regfile (
        .clk               (clk),
        .logic_reset       (logic_reset),
        .read_left_enable  (read_left_enable),
        .read_left_row     (read_left_row),
        .read_right_enable (read_right_enable),
        .read_right_row    (read_right_row),
        .issue_dest_valid  (issue_dest_valid),
        .issue_dest_tag    (issue_dest_tag),
        .load_valid_q      (load_valid_q),
        .load_tag_q        (load_tag_q),
        .res_valid         (res_valid),
        .res_tag           (res_tag),
        .res_data          (res_data),
        .bank_left_data    (bank_left_data),
        .bank_right_data   (bank_right_data),
        .delay_data        (delay_data),
        .bus_error         (bus_error),
        .load_conflict     (load_conflict)
    );

    lq_operand u_operand (
        .clk             (clk),
        .scan_en         (scan_en),
        .left_load       (left_load),
        .left_bank       (left_bank),
        .left_delay      (left_delay),
        .left_late       (left_late),
        .right_load      (right_load),
        .right_bank      (right_bank),
        .right_delay     (right_delay),
        .right_late      (right_late),
        .bank_left_data  (bank_left_data),
        .bank_right_data (bank_right_data),
        .delay_data      (delay_data),
        .late_data       (res_data[255:0]),
        .opd_left        (opd_left),
        .opd_right       (opd_right)
    );

    lq_payload u_payload (
        .clk              (clk),
        .logic_reset      (logic_reset),
        .issue_valid      (issue_valid),
        .issue_func       (issue_func),
        .issue_dest_valid (issue_dest_valid),
        .issue_dest_tag   (issue_dest_tag),
        .left_bypass      (left_bypass),
        .left_pipe        (left_pipe),
        .right_bypass     (right_bypass),
        .right_pipe       (right_pipe),
        .pay_valid        (pay_valid),
        .pay_func         (pay_func),
        .pay_dest_valid   (pay_dest_valid),
        .pay_dest_tag     (pay_dest_tag),
        .pay_left_bypass  (pay_left_bypass),
        .pay_left_pipe    (pay_left_pipe),
        .pay_right_bypass (pay_right_bypass),
        .pay_right_pipe   (pay_right_pipe)
    );

endmodule
