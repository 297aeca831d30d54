// Decode control. Pass 1 issues the queued edge groups one a cycle unless a
// stall rule holds, and each issue travels down a pipeline that times the
// stores, rotators and lanes. Pass 2 starts a row group once its last pass 1
// issue has reached stage t+4 and the previous row group's pass 2 is out, and
// the last row group of an iteration decides whether to stop. Validation of
// the code description uses the same queue, with the pending table finding
// repeated columns.
module scheduler (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [125:0] layer_degree,
    input  wire [7:0]   iter_limit,

    input  wire         validate_start,
    output wire         validate_done,
    output wire         validate_ok,
    input  wire         decode_start,
    output wire         decode_done,
    output wire         converged,
    output wire [7:0]   iterations,
    output wire         stall,

    // code walk and queue head
    output wire         walk_start,
    output wire         walk_once,
    output wire         walk_stop,
    output wire         pop,
    input  wire         head_valid,
    input  wire [7:0]   head_column,
    input  wire [1:0]   head_bank,
    input  wire [5:0]   head_rotation,
    input  wire         head_first,
    input  wire         head_last,
    input  wire         head_group0,
    input  wire         head_iteration_last,
    input  wire         head_bad,

    // stop decision, registered in each store
    output wire         stop,

    // posterior store
    output wire         post_read,
    output wire [1:0]   post_read_bank,
    output wire [7:0]   post_read_column,
    output wire         post_write,
    output wire [1:0]   post_write_bank,
    output wire [7:0]   post_write_column,

    // rotators
    output wire         read_load,
    output wire [23:0]  read_bank,
    output wire [31:0]  read_shift_a,
    output wire [15:0]  read_shift_b,
    output wire         write_load,
    output wire [383:0] write_shift,

    // edge-sign store
    output wire         sign_read,
    output wire [10:0]  sign_read_position,
    output wire         sign_write,
    output wire [10:0]  sign_write_position,

    // Q store
    output wire         q_write,
    output wire         q_write_bank,
    output wire [4:0]   q_write_address,
    output wire         q_read,
    output wire         q_read_bank,
    output wire [4:0]   q_read_address,

    // minima store
    output wire         min_read,
    output wire [5:0]   min_read_address,
    output wire         min_write,
    output wire [5:0]   min_write_address,
    output wire         capture,

    // row array
    output wire         valid_t2,
    output wire [7:0]   first_iteration_t2,
    output wire [39:0]  edge_t2,
    output wire         sign_bank_t2,
    output wire         valid_t3,
    output wire         first_t3,
    output wire         valid_t4,
    output wire [7:0]   first_t4,
    output wire [4:0]   edge_t4,
    output wire         slot_t5,
    output wire         valid_u0,
    output wire         slot_u0,
    output wire         valid_u1,
    output wire [39:0]  edge_u1,
    output wire         valid_u2,
    output wire         first_u2,
    input  wire         pass1_changed,
    input  wire         pass2_failed
);

    reg decoding;
    reg validating;

    // The scheduler's own copy of the stop decision clears everything in
    // flight in the cycle after the decision.
    (* keep *) reg stop_copy_sched;

    // pass 1 issue

    // position of the queue head in the iteration
    reg [4:0]  edge_next;
    reg [10:0] position;
    reg [5:0]  group_index;
    reg [1:0]  group_count;
    reg        layer_odd;
    reg        first_iteration;

    wire [4:0] head_edge = head_first ? 5'd0 : edge_next;
    wire       head_buffer = (head_first & head_group0) ? ~layer_odd : layer_odd;
    wire [5:0] next_group_index = (group_index == 6'd62) ? 6'd0 : group_index + 6'd1;

    // pipeline stage t: the issue cycle
    reg        t0_valid;
    reg        t0_check;
    reg        t0_first;
    reg        t0_last;
    reg        t0_group0;
    reg        t0_buffer;
    reg [4:0]  t0_edge;
    reg [7:0]  t0_column;
    reg [1:0]  t0_bank;
    reg [5:0]  t0_rotation;
    reg [10:0] t0_position;
    reg [5:0]  t0_group_index;
    reg [1:0]  t0_count;
    reg        t0_first_iteration;

    // pass 2 stage u+3 and u+4, needed by the stall rules
    reg        u3_valid;
    reg [1:0]  u3_bank;
    reg        u4_valid;
    reg [7:0]  u4_column;
    reg [1:0]  u4_bank;

    // pass 1 stage t+4
    reg        t4_valid;
    reg [10:0] t4_position;

    // pass 2 progress
    reg [1:0]  ready_count;
    reg [1:0]  waiting_count;
    reg [4:0]  p2_remaining;

    // rule 1: pending write
    wire layer_clear = t0_valid & t0_check & t0_first;
    wire pending_clear = rst | decode_start | stop_copy_sched | layer_clear;
    wire pending_hit;

    pending_table u_pending (
        .clk          (clk),
        .set          (t0_valid),
        .set_checked  (~t0_check),
        .set_column   (t0_column),
        .set_bank     (t0_bank),
        .clear        (u4_valid),
        .clear_column (u4_column),
        .clear_bank   (u4_bank),
        .clear_all    (pending_clear),
        .look_column  (head_column),
        .look_bank    (head_bank),
        .hit          (pending_hit)
    );

    // rule 2: posterior port
    wire rule_port = u3_valid & (u3_bank == head_bank);

    // rule 3: edge-sign port
    wire rule_sign = t4_valid & (t4_position[0] == position[0]);

    // rule 4: Q store
    wire [2:0] waiting = {1'b0, waiting_count} + {2'd0, t0_valid & t0_last & ~t0_check};
    wire       rule_q = head_first & ((waiting > 3'd1) | ((waiting == 3'd1) & (p2_remaining > 5'd4)));

    wire issue = decoding & ~stop_copy_sched & head_valid & ~pending_hit & ~rule_port & ~rule_sign & ~rule_q;
    wire check = validating & head_valid;

    assign pop = issue | check;

    always @(posedge clk) begin
        if (decode_start) begin
            edge_next <= 5'd0;
            position <= 11'd0;
            group_index <= 6'd0;
            group_count <= 2'd0;
            layer_odd <= 1'b1;
            first_iteration <= 1'b1;
        end else if (issue) begin
            edge_next <= head_edge + 5'd1;
            position <= head_iteration_last ? 11'd0 : position + 11'd1;
            layer_odd <= head_buffer;
            if (head_last) begin
                group_index <= next_group_index;
                group_count <= group_count + 2'd1;
            end
            if (head_iteration_last) begin
                first_iteration <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst || stop_copy_sched) begin
            t0_valid <= 1'b0;
        end else begin
            t0_valid <= pop;
        end
    end

    always @(posedge clk) begin
        t0_check <= validating;
        t0_first <= head_first;
        t0_last <= head_last;
        t0_group0 <= head_group0;
        t0_buffer <= head_buffer;
        t0_edge <= head_edge;
        t0_column <= head_column;
        t0_bank <= head_bank;
        t0_rotation <= head_rotation;
        t0_position <= position;
        t0_group_index <= group_index;
        t0_count <= group_count;
        t0_first_iteration <= first_iteration;
    end

    // pass 1 pipeline, stages t+1 to t+5

    reg        t1_valid;
    reg        t1_first;
    reg        t1_last;
    reg [4:0]  t1_edge;
    reg [1:0]  t1_bank;
    reg [5:0]  t1_rotation;
    reg [10:0] t1_position;
    reg [5:0]  t1_group_index;
    reg [1:0]  t1_count;
    reg        t1_first_iteration;

    reg        t2_valid;
    reg        t2_first;
    reg        t2_last;
    reg [4:0]  t2_edge;
    reg [10:0] t2_position;
    reg [5:0]  t2_group_index;
    reg [1:0]  t2_count;

    reg        t3_valid;
    reg        t3_first;
    reg        t3_last;
    reg [4:0]  t3_edge;
    reg [10:0] t3_position;
    reg [5:0]  t3_group_index;
    reg [1:0]  t3_count;

    reg        t4_last;
    reg [4:0]  t4_edge;
    reg [5:0]  t4_group_index;
    reg [1:0]  t4_count;

    reg        t5_valid;
    reg        t5_last;
    reg [5:0]  t5_group_index;
    reg [1:0]  t5_count;

    // Controls that reach every lane or every rotator group are held once
    // per eight lanes. The rotation of stage B is copied a cycle early as
    // well, so that each copy at t+3 is fed by a copy of its own.
    (* keep *) reg [39:0] t2_edges;
    (* keep *) reg [7:0]  t2_first_iteration;
    (* keep *) reg [23:0] t2_bank_select;
    (* keep *) reg [31:0] t2_shift;
    (* keep *) reg [15:0] t2_rotation;
    (* keep *) reg [15:0] t3_shift;
    (* keep *) reg [7:0]  t4_first;

    always @(posedge clk) begin
        if (rst || stop_copy_sched) begin
            t1_valid <= 1'b0;
            t2_valid <= 1'b0;
            t3_valid <= 1'b0;
            t4_valid <= 1'b0;
            t5_valid <= 1'b0;
        end else begin
            t1_valid <= t0_valid & ~t0_check;
            t2_valid <= t1_valid;
            t3_valid <= t2_valid;
            t4_valid <= t3_valid;
            t5_valid <= t4_valid;
        end
    end

    always @(posedge clk) begin
        t1_first <= t0_first;
        t1_last <= t0_last;
        t1_edge <= t0_edge;
        t1_bank <= t0_bank;
        t1_rotation <= t0_rotation;
        t1_position <= t0_position;
        t1_group_index <= t0_group_index;
        t1_count <= t0_count;
        t1_first_iteration <= t0_first_iteration;

        t2_first <= t1_first;
        t2_last <= t1_last;
        t2_edge <= t1_edge;
        t2_edges <= {8{t1_edge}};
        t2_bank_select <= {8{t1_bank == 2'd2, t1_bank == 2'd1, t1_bank == 2'd0}};
        t2_shift <= {8{t1_rotation[5:2]}};
        t2_rotation <= {8{t1_rotation[1:0]}};
        t2_position <= t1_position;
        t2_group_index <= t1_group_index;
        t2_count <= t1_count;
        t2_first_iteration <= {8{t1_first_iteration}};

        t3_first <= t2_first;
        t3_last <= t2_last;
        t3_edge <= t2_edge;
        t3_shift <= t2_rotation;
        t3_position <= t2_position;
        t3_group_index <= t2_group_index;
        t3_count <= t2_count;

        t4_first <= {8{t3_first}};
        t4_last <= t3_last;
        t4_edge <= t3_edge;
        t4_position <= t3_position;
        t4_group_index <= t3_group_index;
        t4_count <= t3_count;

        t5_last <= t4_last;
        t5_group_index <= t4_group_index;
        t5_count <= t4_count;
    end

    // Column buffer, filled by row group 0 of each layer. It takes its own
    // copy of the issued entry, because its 64 entries would otherwise load
    // the stage-0 column that the pending lookup compares against.
    (* keep *) reg [15:0] t0_entry;

    always @(posedge clk) begin
        t0_entry <= {head_column, head_bank, head_rotation};
    end

    wire [15:0] column_entry;
    reg  [4:0]  u0_edge;

    (* keep *) reg [3:0]  u0_layers;
    (* keep *) reg [19:0] u0_edges;

    column_buffer u_columns (
        .clk         (clk),
        .scan_en     (scan_en),
        .write       (t0_valid & ~t0_check & t0_group0),
        .write_layer (t0_buffer),
        .write_edge  (t0_edge),
        .write_entry (t0_entry),
        .read_layer  (u0_layers),
        .read_edge   (u0_edges),
        .read_entry  (column_entry)
    );

    // Minima: a row group reads its old state at its first issue, and the
    // output registers hold it through its pass 1. The new state is written
    // in the next cycle without a read.
    reg       min_write_waiting;
    reg [5:0] min_write_held;

    wire min_ready = capture | min_write_waiting;

    assign min_read = issue & head_first;
    assign min_read_address = group_index;
    assign min_write = min_ready & ~min_read;
    assign min_write_address = capture ? t5_group_index : min_write_held;

    always @(posedge clk) begin
        if (rst || stop_copy_sched) begin
            min_write_waiting <= 1'b0;
        end else begin
            min_write_waiting <= min_ready & min_read;
        end
    end

    always @(posedge clk) begin
        min_write_held <= min_write_address;
    end

    // pass 2

    reg [4:0] p2_degree_less1;
    reg [4:0] p2_layer;
    reg [1:0] p2_group;
    reg       p2_buffer;
    reg [1:0] p2_count;

    reg       u0_valid;
    reg       u0_first;
    reg       u0_last;
    reg [1:0] u0_group;
    reg [1:0] u0_count;
    reg       u0_last_group;
    reg       u0_own;

    // Layers 21 to 31 read a degree of zero rather than bits past the table.
    wire [191:0] degree_table = {66'd0, layer_degree};
    wire [5:0]   p2_degree = degree_table[6 * p2_layer +: 6];
    wire       group_ready = t4_valid & t4_last;
    wire       ready_now = (ready_count != 2'd0) | group_ready;
    wire       start = decoding & ~stop_copy_sched & ready_now & (p2_remaining == 5'd0);
    wire       proceed = ~stop_copy_sched & (p2_remaining != 5'd0);

    // rotated order starts at edge 8 mod d, from a table by degree
    wire [4:0] start_edges [0:63];

    genvar degree_value;
    generate
        for (degree_value = 0; degree_value < 64; degree_value = degree_value + 1) begin : g_start
            localparam integer START = (degree_value > 8 || degree_value == 0) ? 8 : 8 % degree_value;
            assign start_edges[degree_value] = START[4:0];
        end
    endgenerate

    wire [4:0] start_edge = start_edges[p2_degree];

    wire [4:0] next_edge = (u0_edge == p2_degree_less1) ? 5'd0 : u0_edge + 5'd1;
    wire [4:0] issue_edge = start ? start_edge : next_edge;

    assign q_read = start | proceed;
    assign q_read_bank = start ? p2_count[0] : u0_count[0];
    assign q_read_address = issue_edge;

    always @(posedge clk) begin
        if (rst || decode_start || stop_copy_sched) begin
            ready_count <= 2'd0;
            waiting_count <= 2'd0;
            p2_remaining <= 5'd0;
        end else begin
            ready_count <= ready_count + {1'b0, group_ready} - {1'b0, start};
            waiting_count <= waiting_count + {1'b0, t0_valid & t0_last & ~t0_check} - {1'b0, start};
            if (start) begin
                p2_remaining <= p2_degree[4:0] - 5'd1;
            end else if (proceed) begin
                p2_remaining <= p2_remaining - 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (decode_start) begin
            p2_layer <= 5'd0;
            p2_group <= 2'd0;
            p2_buffer <= 1'b0;
            p2_count <= 2'd0;
        end else if (start) begin
            p2_count <= p2_count + 2'd1;
            if (p2_group == 2'd2) begin
                p2_group <= 2'd0;
                p2_layer <= (p2_layer == 5'd20) ? 5'd0 : p2_layer + 5'd1;
                p2_buffer <= ~p2_buffer;
            end else begin
                p2_group <= p2_group + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst || stop_copy_sched) begin
            u0_valid <= 1'b0;
        end else begin
            u0_valid <= start | proceed;
        end
    end

    always @(posedge clk) begin
        u0_edge <= issue_edge;
        u0_edges <= {4{issue_edge}};
        u0_layers <= {4{start ? p2_buffer : u0_layers[0]}};
        u0_first <= start;
        u0_last <= ~start & (p2_remaining == 5'd1);
        if (start) begin
            p2_degree_less1 <= p2_degree[4:0] - 5'd1;
            u0_group <= p2_group;
            u0_count <= p2_count;
            u0_last_group <= (p2_layer == 5'd20) & (p2_group == 2'd2);
            u0_own <= ~u0_valid;
        end
    end

    // pass 2 pipeline, stages u+1 to u+4
    reg        u1_valid;
    reg        u1_first;
    reg        u1_last;
    reg [15:0] u1_entry;
    reg [1:0]  u1_group;
    reg [1:0]  u1_count;
    reg        u1_last_group;
    reg        u1_own;

    // The edge of stage u+1 fans out over the whole array, so it is held once
    // per eight lanes. The write rotator's steps are held once per lane at
    // u+3, because a lane's multiplexers at the six levels spread along the
    // data they move, and one copy for eight lanes had to reach across the
    // whole rotator. Each copy at u+2 feeds the eight lanes of its group.
    (* keep *) reg [39:0]  u1_edges;
    (* keep *) reg [47:0]  u2_rotation;
    (* keep *) reg [383:0] u3_shift;
    integer               lane;

    // bank and rotation of row group g from those of row group 0, worked out
    // after the column buffer's read has been registered
    wire [2:0] bank_sum = {1'b0, u1_entry[7:6]} + {1'b0, u1_group};
    wire       bank_wrap = (bank_sum > 3'd2);
    wire [1:0] entry_bank = bank_wrap ? bank_sum[1:0] + 2'd1 : bank_sum[1:0];
    wire [5:0] entry_rotation = u1_entry[5:0] + {5'd0, bank_wrap};

    reg       u2_valid;
    reg       u2_first;
    reg       u2_last;
    reg [7:0] u2_column;
    reg [1:0] u2_bank;
    reg [1:0] u2_count;
    reg       u2_last_group;
    reg       u2_own;

    reg       u3_first;
    reg       u3_last;
    reg [7:0] u3_column;
    reg [1:0] u3_count;
    reg       u3_last_group;
    reg       u3_own;

    reg       u4_first;
    reg [1:0] u4_count;
    reg       u4_own;

    always @(posedge clk) begin
        if (rst || stop_copy_sched) begin
            u1_valid <= 1'b0;
            u2_valid <= 1'b0;
            u3_valid <= 1'b0;
            u4_valid <= 1'b0;
        end else begin
            u1_valid <= u0_valid;
            u2_valid <= u1_valid;
            u3_valid <= u2_valid;
            u4_valid <= u3_valid;
        end
    end

    always @(posedge clk) begin
        u1_first <= u0_first;
        u1_last <= u0_last;
        u1_entry <= column_entry;
        u1_group <= u0_group;
        u1_count <= u0_count;
        u1_edges <= {8{u0_edge}};
        u1_last_group <= u0_last_group;
        u1_own <= u0_own;

        u2_first <= u1_first;
        u2_last <= u1_last;
        u2_column <= u1_entry[15:8];
        u2_bank <= entry_bank;
        u2_rotation <= {8{entry_rotation}};
        u2_count <= u1_count;
        u2_last_group <= u1_last_group;
        u2_own <= u1_own;

        u3_first <= u2_first;
        u3_last <= u2_last;
        u3_column <= u2_column;
        u3_bank <= u2_bank;
        for (lane = 0; lane < 64; lane = lane + 1) begin
            u3_shift[6 * lane +: 6] <= u2_rotation[6 * (lane / 8) +: 6];
        end
        u3_count <= u2_count;
        u3_last_group <= u2_last_group;
        u3_own <= u2_own;

        u4_first <= u3_first;
        u4_column <= u3_column;
        u4_bank <= u3_bank;
        u4_count <= u3_count;
        u4_own <= u3_own;
    end

    // row group results and the stop decision

    reg [3:0] changed;
    reg       iteration_ok;
    reg [7:0] iteration;
    reg       converged_reg;
    reg [7:0] iterations_reg;
    reg       done_reg;

    always @(posedge clk) begin
        if (capture) begin
            changed[t5_count] <= pass1_changed;
        end
    end

    wire evaluate = u3_valid & u3_last;
    wire group_failed = pass2_failed | changed[u3_count];
    wire iteration_passed = iteration_ok & ~group_failed;
    wire limit_reached = (iteration == iter_limit);

    assign stop = evaluate & u3_last_group & (iteration_passed | limit_reached);

    always @(posedge clk) begin
        if (decode_start) begin
            iteration_ok <= 1'b1;
            iteration <= 8'd1;
        end else if (evaluate) begin
            iteration_ok <= u3_last_group | iteration_passed;
            if (u3_last_group) begin
                iteration <= iteration + 8'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            converged_reg <= 1'b0;
            iterations_reg <= 8'd0;
        end else if (stop) begin
            converged_reg <= iteration_passed;
            iterations_reg <= iteration;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            decoding <= 1'b0;
            stop_copy_sched <= 1'b0;
            done_reg <= 1'b0;
        end else begin
            decoding <= decode_start | (decoding & ~stop_copy_sched);
            stop_copy_sched <= stop;
            done_reg <= stop_copy_sched;
        end
    end

    // stall count span: first issue up to the decision
    reg span;
    reg stall_reg;

    always @(posedge clk) begin
        if (rst) begin
            span <= 1'b0;
            stall_reg <= 1'b0;
        end else begin
            span <= (span | issue) & ~stop;
            stall_reg <= span & ~(t0_valid & ~t0_check);
        end
    end

    // validation of the code description

    reg check_error;
    reg validate_done_reg;
    reg validate_ok_reg;

    wire [20:0] degree_fits;

    genvar layer;
    generate
        for (layer = 0; layer < 21; layer = layer + 1) begin : g_layer
            wire [5:0] degree = layer_degree[6 * layer +: 6];
            assign degree_fits[layer] = (degree > 6'd1) & (degree < 6'd33);
        end
    endgenerate

    wire degrees_ok = &degree_fits;
    wire entry_error = head_bad | (pending_hit & ~head_first);
    wire check_end = check & head_iteration_last;

    always @(posedge clk) begin
        if (rst) begin
            validating <= 1'b0;
            validate_done_reg <= 1'b0;
        end else begin
            validating <= (validate_start & degrees_ok) | (validating & ~check_end);
            validate_done_reg <= (validate_start & ~degrees_ok) | check_end;
        end
    end

    always @(posedge clk) begin
        if (validate_start) begin
            check_error <= ~degrees_ok;
        end else if (check) begin
            check_error <= check_error | entry_error;
        end
    end

    always @(posedge clk) begin
        if (rst || validate_start) begin
            validate_ok_reg <= 1'b0;
        end else if (check_end) begin
            validate_ok_reg <= ~(check_error | entry_error);
        end
    end

    // outputs

    assign walk_start = decode_start | (validate_start & degrees_ok);
    assign walk_once = validate_start;
    assign walk_stop = stop_copy_sched;

    assign validate_done = validate_done_reg;
    assign validate_ok = validate_ok_reg;
    assign decode_done = done_reg;
    assign converged = converged_reg;
    assign iterations = iterations_reg;
    assign stall = stall_reg;

    assign post_read = issue;
    assign post_read_bank = head_bank;
    assign post_read_column = head_column;
    assign post_write = u3_valid;
    assign post_write_bank = u3_bank;
    assign post_write_column = u3_column;

    assign read_load = t2_valid;
    assign read_bank = t2_bank_select;
    assign read_shift_a = t2_shift;
    assign read_shift_b = t3_shift;
    assign write_load = u2_valid;
    assign write_shift = u3_shift;

    assign sign_read = issue;
    assign sign_read_position = position;
    assign sign_write = t4_valid;
    assign sign_write_position = t4_position;

    assign q_write = t3_valid;
    assign q_write_bank = t3_count[0];
    assign q_write_address = t3_edge;

    assign capture = t5_valid & t5_last;

    assign valid_t2 = t2_valid;
    assign first_iteration_t2 = t2_first_iteration;
    assign edge_t2 = t2_edges;
    assign sign_bank_t2 = t2_position[0];
    assign valid_t3 = t3_valid;
    assign first_t3 = t3_first;
    assign valid_t4 = t4_valid;
    assign first_t4 = t4_first;
    assign edge_t4 = t4_edge;
    assign slot_t5 = t5_count[0];
    assign valid_u0 = u0_valid;
    assign slot_u0 = u0_count[0];
    assign valid_u1 = u1_valid;
    assign edge_u1 = u1_edges;
    assign valid_u2 = u2_valid;
    assign first_u2 = u2_first;

    // A row group whose pass 2 starts on its own condition writes back
    // exactly 9 cycles after its last posterior read.
    always @(posedge clk) begin
        if (!rst && u4_valid && u4_first && u4_own) begin
            assert ($past(t0_valid & ~t0_check & t0_last, 9) && ($past(t0_count, 9) == u4_count));
        end
    end

endmodule
