// Decoder core: the posterior, Q, minima and edge-sign stores, the code
// description, the two rotators and the row processor array around the
// scheduler. It takes a copied sector, decodes it by layered offset min-sum
// 64 rows a cycle until an iteration passes or the limit is reached, and then
// leaves the posteriors for the readout port.
module decoder #(
    parameter LANES = 64
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,
    input  wire [125:0]           layer_degree,

    input  wire                   code_req,
    input  wire                   code_write,
    input  wire [7:0]             code_addr,
    input  wire [63:0]            code_wdata,
    output wire                   code_ack,
    output wire [63:0]            code_rdata,

    input  wire                   validate_start,
    output wire                   validate_done,
    output wire                   validate_ok,

    input  wire                   copy_write,
    input  wire [1:0]             copy_bank,
    input  wire [7:0]             copy_column,
    input  wire [8 * LANES - 1:0] copy_data,

    input  wire                   decode_start,
    input  wire [4:0]             offset,
    input  wire [7:0]             iter_limit,
    output wire                   decode_done,
    output wire                   converged,
    output wire [7:0]             iterations,
    output wire                   stall,

    input  wire                   readout_read,
    input  wire [7:0]             readout_column,
    output wire [24 * LANES - 1:0] readout_data
);

    // code description
    wire        walk_start;
    wire        walk_once;
    wire        walk_stop;
    wire        pop;
    wire        head_valid;
    wire [7:0]  head_column;
    wire [1:0]  head_bank;
    wire [5:0]  head_rotation;
    wire        head_first;
    wire        head_last;
    wire        head_group0;
    wire        head_iteration_last;
    wire        head_bad;
    wire        code_ce;
    wire        code_we;
    wire [7:0]  code_address;
    wire [63:0] code_word;
    wire [63:0] code_read;

    code_reader u_reader (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .layer_degree        (layer_degree),
        .code_req            (code_req),
        .code_write          (code_write),
        .code_addr           (code_addr),
        .code_wdata          (code_wdata),
        .code_ack            (code_ack),
        .code_rdata          (code_rdata),
        .walk_start          (walk_start),
        .walk_once           (walk_once),
        .walk_stop           (walk_stop),
        .pop                 (pop),
        .head_valid          (head_valid),
        .head_column         (head_column),
        .head_bank           (head_bank),
        .head_rotation       (head_rotation),
        .head_first          (head_first),
        .head_last           (head_last),
        .head_group0         (head_group0),
        .head_iteration_last (head_iteration_last),
        .head_bad            (head_bad),
        .mem_ce              (code_ce),
        .mem_we              (code_we),
        .mem_addr            (code_address),
        .mem_wdata           (code_word),
        .mem_rdata           (code_read)
    );

    sram_256x64 u_code (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (code_ce),
        .we          (code_we),
        .addr        (code_address),
        .wdata       (code_word),
        .rdata       (code_read)
    );

    // scheduler
    wire         stop;
    wire         post_read;
    wire [1:0]   post_read_bank;
    wire [7:0]   post_read_column;
    wire         post_write;
    wire [1:0]   post_write_bank;
    wire [7:0]   post_write_column;
    wire         read_load;
    wire [23:0]  read_bank;
    wire [31:0]  read_shift_a;
    wire [15:0]  read_shift_b;
    wire         write_load;
    wire [383:0] write_shift;
    wire         sign_read;
    wire [10:0]  sign_read_position;
    wire         sign_write;
    wire [10:0]  sign_write_position;
    wire         q_write;
    wire         q_write_bank;
    wire [4:0]   q_write_address;
    wire         q_read;
    wire         q_read_bank;
    wire [4:0]   q_read_address;
    wire         min_read;
    wire [5:0]   min_read_address;
    wire         min_write;
    wire [5:0]   min_write_address;
    wire         capture;
    wire         valid_t2;
    wire [7:0]   first_iteration_t2;
    wire [39:0]  edge_t2;
    wire         sign_bank_t2;
    wire         valid_t3;
    wire         first_t3;
    wire         valid_t4;
    wire [7:0]   first_t4;
    wire [4:0]   edge_t4;
    wire         slot_t5;
    wire         valid_u0;
    wire         slot_u0;
    wire         valid_u1;
    wire [39:0]  edge_u1;
    wire         valid_u2;
    wire         first_u2;
    wire         pass1_changed;
    wire         pass2_failed;

    scheduler u_sched (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .layer_degree        (layer_degree),
        .iter_limit          (iter_limit),
        .validate_start      (validate_start),
        .validate_done       (validate_done),
        .validate_ok         (validate_ok),
        .decode_start        (decode_start),
        .decode_done         (decode_done),
        .converged           (converged),
        .iterations          (iterations),
        .stall               (stall),
        .walk_start          (walk_start),
        .walk_once           (walk_once),
        .walk_stop           (walk_stop),
        .pop                 (pop),
        .head_valid          (head_valid),
        .head_column         (head_column),
        .head_bank           (head_bank),
        .head_rotation       (head_rotation),
        .head_first          (head_first),
        .head_last           (head_last),
        .head_group0         (head_group0),
        .head_iteration_last (head_iteration_last),
        .head_bad            (head_bad),
        .stop                (stop),
        .post_read           (post_read),
        .post_read_bank      (post_read_bank),
        .post_read_column    (post_read_column),
        .post_write          (post_write),
        .post_write_bank     (post_write_bank),
        .post_write_column   (post_write_column),
        .read_load           (read_load),
        .read_bank           (read_bank),
        .read_shift_a        (read_shift_a),
        .read_shift_b        (read_shift_b),
        .write_load          (write_load),
        .write_shift         (write_shift),
        .sign_read           (sign_read),
        .sign_read_position  (sign_read_position),
        .sign_write          (sign_write),
        .sign_write_position (sign_write_position),
        .q_write             (q_write),
        .q_write_bank        (q_write_bank),
        .q_write_address     (q_write_address),
        .q_read              (q_read),
        .q_read_bank         (q_read_bank),
        .q_read_address      (q_read_address),
        .min_read            (min_read),
        .min_read_address    (min_read_address),
        .min_write           (min_write),
        .min_write_address   (min_write_address),
        .capture             (capture),
        .valid_t2            (valid_t2),
        .first_iteration_t2  (first_iteration_t2),
        .edge_t2             (edge_t2),
        .sign_bank_t2        (sign_bank_t2),
        .valid_t3            (valid_t3),
        .first_t3            (first_t3),
        .valid_t4            (valid_t4),
        .first_t4            (first_t4),
        .edge_t4             (edge_t4),
        .slot_t5             (slot_t5),
        .valid_u0            (valid_u0),
        .slot_u0             (slot_u0),
        .valid_u1            (valid_u1),
        .edge_u1             (edge_u1),
        .valid_u2            (valid_u2),
        .first_u2            (first_u2),
        .pass1_changed       (pass1_changed),
        .pass2_failed        (pass2_failed)
    );

    // posterior store and rotators
    wire [1535:0] post_data;
    wire [511:0]  write_word;
    wire [511:0]  read_lanes;
    wire [511:0]  new_posterior;

    post_store u_post (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .read           (post_read),
        .read_bank      (post_read_bank),
        .read_column    (post_read_column),
        .decode_start   (decode_start),
        .write          (post_write),
        .write_bank     (post_write_bank),
        .write_column   (post_write_column),
        .write_word     (write_word),
        .stop           (stop),
        .copy_write     (copy_write),
        .copy_bank      (copy_bank),
        .copy_column    (copy_column),
        .copy_data      (copy_data),
        .readout_read   (readout_read),
        .readout_column (readout_column),
        .read_data      (post_data)
    );

    assign readout_data = post_data;

    read_rotator u_read_rotator (
        .clk         (clk),
        .scan_en     (scan_en),
        .load        (read_load),
        .bank0       (post_data[511:0]),
        .bank1       (post_data[1023:512]),
        .bank2       (post_data[1535:1024]),
        .bank_select (read_bank),
        .shift_a     (read_shift_a),
        .shift_b     (read_shift_b),
        .lanes       (read_lanes)
    );

    write_rotator u_write_rotator (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (write_load),
        .lanes   (new_posterior),
        .shift   (write_shift),
        .word    (write_word)
    );

    // Q, minima and edge-sign stores
    wire [511:0]  q_words;
    wire [1023:0] q_data;
    wire [1023:0] states;
    wire [1023:0] min_data;
    wire [63:0]   signs0;
    wire [63:0]   signs1;
    wire [63:0]   q_signs;

    genvar lane;
    generate
        for (lane = 0; lane < 64; lane = lane + 1) begin : g_lane
            assign q_signs[lane] = q_words[8 * lane + 6];
        end
    endgenerate

    q_store u_q (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .write         (q_write),
        .write_bank    (q_write_bank),
        .write_address (q_write_address),
        .write_word    (q_words),
        .stop          (stop),
        .read          (q_read),
        .read_bank     (q_read_bank),
        .read_address  (q_read_address),
        .read_data     (q_data)
    );

    min_store u_min (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .capture       (capture),
        .states        (states),
        .read          (min_read),
        .read_address  (min_read_address),
        .write         (min_write),
        .write_address (min_write_address),
        .stop          (stop),
        .read_data     (min_data)
    );

    sign_store u_sign (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .read           (sign_read),
        .read_position  (sign_read_position),
        .write          (sign_write),
        .write_position (sign_write_position),
        .q_signs        (q_signs),
        .stop           (stop),
        .read_signs0    (signs0),
        .read_signs1    (signs1)
    );

    // row processor array
    row_array u_array (
        .clk             (clk),
        .scan_en         (scan_en),
        .offset          (offset),
        .min_read        (min_data),
        .valid_t2        (valid_t2),
        .first_iteration (first_iteration_t2),
        .edge_t2         (edge_t2),
        .sign_bank_t2    (sign_bank_t2),
        .sign_read0      (signs0),
        .sign_read1      (signs1),
        .valid_t3        (valid_t3),
        .first_t3        (first_t3),
        .posterior       (read_lanes),
        .valid_t4        (valid_t4),
        .first_t4        (first_t4),
        .edge_t4         (edge_t4),
        .capture         (capture),
        .slot_t5         (slot_t5),
        .valid_u0        (valid_u0),
        .slot_u0         (slot_u0),
        .valid_u1        (valid_u1),
        .edge_u1         (edge_u1),
        .valid_u2        (valid_u2),
        .first_u2        (first_u2),
        .q_read0         (q_data[511:0]),
        .q_read1         (q_data[1023:512]),
        .q_words         (q_words),
        .states          (states),
        .new_posterior   (new_posterior),
        .pass1_changed   (pass1_changed),
        .pass2_failed    (pass2_failed)
    );

endmodule
