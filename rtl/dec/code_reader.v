// Code description port and the walk that feeds pass 1. The walk steps through
// layers, row groups and edges in issue order, reads one entry a cycle, turns
// its shift into the bank and rotation of the row group, and queues the result
// so that pass 1 can issue one edge group a cycle. For validation it visits
// each layer's entries once, with bank 0, so that the pending table finds a
// column twice in a layer whatever its shifts. Software accesses use the same
// macro registers while the decoder is idle.
module code_reader (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [125:0] layer_degree,

    // software access
    input  wire         code_req,
    input  wire         code_write,
    input  wire [7:0]   code_addr,
    input  wire [63:0]  code_wdata,
    output wire         code_ack,
    output wire [63:0]  code_rdata,

    // walk control
    input  wire         walk_start,
    input  wire         walk_once,
    input  wire         walk_stop,

    // queue head
    input  wire         pop,
    output wire         head_valid,
    output wire [7:0]   head_column,
    output wire [1:0]   head_bank,
    output wire [5:0]   head_rotation,
    output wire         head_first,
    output wire         head_last,
    output wire         head_group0,
    output wire         head_iteration_last,
    output wire         head_bad,

    // macro pins
    output wire         mem_ce,
    output wire         mem_we,
    output wire [7:0]   mem_addr,
    output wire [63:0]  mem_wdata,
    input  wire [63:0]  mem_rdata
);

    // Four fetch stages and the head must be in flight at once to issue one
    // edge group a cycle.
    localparam DEPTH = 6;

    // walk state
    reg       active;
    reg       once;
    reg [4:0] layer;
    reg [1:0] group;
    reg [4:0] edge_index;
    reg [7:0] word;
    reg [1:0] field;
    reg [7:0] base_word;
    reg [1:0] base_field;

    // fetch stages: macro access, macro output, entry, queue entry
    reg        f0_valid;
    reg        f1_valid;
    reg        f2_valid;
    reg        f3_valid;
    reg [7:0]  f0_tags;
    reg [7:0]  f1_tags;
    reg [7:0]  f2_tags;
    reg [20:0] f3_entry;

    // queue
    reg [2:0]  count;
    reg [20:0] queue [0:DEPTH - 1];

    // Layers 21 to 31 read a degree of zero rather than bits past the table.
    wire [191:0] degree_table = {66'd0, layer_degree};
    wire [5:0]   degree = degree_table[6 * layer +: 6];
    wire       last_edge = ({1'b0, edge_index} == degree - 6'd1);
    wire       last_group = once | (group == 2'd2);
    wire       last_layer = (layer == 5'd20);
    wire [3:0] in_flight = {1'b0, count} + f0_valid + f1_valid + f2_valid + f3_valid;
    wire       fetch = active & (in_flight < DEPTH) & ~code_req;

    wire [7:0] next_word = (field == 2'd2) ? word + 8'd1 : word;
    wire [1:0] next_field = (field == 2'd2) ? 2'd0 : field + 2'd1;

    // tags: {field, group, first, last, group 0, iteration last}
    wire [7:0] fetch_tags = {field,
                             group,
                             edge_index == 5'd0,
                             last_edge,
                             group == 2'd0,
                             last_layer & last_group & last_edge};

    always @(posedge clk) begin
        if (rst || walk_stop) begin
            active <= 1'b0;
        end else if (walk_start) begin
            active <= 1'b1;
        end else if (fetch && last_edge && last_group && last_layer && once) begin
            active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (walk_start) begin
            once <= walk_once;
            layer <= 5'd0;
            group <= 2'd0;
            edge_index <= 5'd0;
            word <= 8'd0;
            field <= 2'd0;
            base_word <= 8'd0;
            base_field <= 2'd0;
        end else if (fetch) begin
            if (!last_edge) begin
                edge_index <= edge_index + 5'd1;
                word <= next_word;
                field <= next_field;
            end else if (!last_group) begin
                edge_index <= 5'd0;
                group <= group + 2'd1;
                word <= base_word;
                field <= base_field;
            end else if (!last_layer) begin
                edge_index <= 5'd0;
                group <= 2'd0;
                layer <= layer + 5'd1;
                word <= next_word;
                field <= next_field;
                base_word <= next_word;
                base_field <= next_field;
            end else begin
                edge_index <= 5'd0;
                group <= 2'd0;
                layer <= 5'd0;
                word <= 8'd0;
                field <= 2'd0;
                base_word <= 8'd0;
                base_field <= 2'd0;
            end
        end
    end

    // fetch pipeline
    always @(posedge clk) begin
        if (rst || walk_stop) begin
            f0_valid <= 1'b0;
            f1_valid <= 1'b0;
            f2_valid <= 1'b0;
            f3_valid <= 1'b0;
        end else begin
            f0_valid <= fetch;
            f1_valid <= f0_valid;
            f2_valid <= f1_valid;
            f3_valid <= f2_valid;
        end
    end

    always @(posedge clk) begin
        f0_tags <= fetch_tags;
        f1_tags <= f0_tags;
        f2_tags <= f1_tags;
    end

    // macro input registers, shared with software access
    reg        ce;
    reg        we;
    reg [7:0]  addr;
    reg [63:0] wdata;
    reg        read_strobe;
    reg [2:0]  ack_delay;

    always @(posedge clk) begin
        if (rst) begin
            ce <= 1'b0;
            we <= 1'b0;
            read_strobe <= 1'b0;
            ack_delay <= 3'd0;
        end else begin
            ce <= code_req | fetch;
            we <= code_req & code_write;
            read_strobe <= ce & ~we;
            ack_delay <= {ack_delay[1:0], code_req};
        end
    end

    always @(posedge clk) begin
        addr <= code_req ? code_addr : word;
    end

    always @(posedge clk) begin
        if (code_req) begin
            wdata <= code_wdata;
        end
    end

    assign mem_ce = ce;
    assign mem_we = we;
    assign mem_addr = addr;
    assign mem_wdata = wdata;

    // output register
    reg  [63:0] data;
    wire        data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (read_strobe),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        data <= mem_rdata;
    end

    assign code_ack = ack_delay[2];
    assign code_rdata = data;

    // entry {shift, column}, with the bank and rotation of the row group
    wire [15:0] entry = (f2_tags[7:6] == 2'd0) ? data[15:0] : ((f2_tags[7:6] == 2'd1) ? data[31:16] : data[47:32]);
    wire [7:0]  column = entry[7:0];
    wire [7:0]  shift = entry[15:8];
    wire [8:0]  offset_shift = {1'b0, shift} + {7'd0, f2_tags[5:4]};
    // x / 3 as (x * 171) >> 9, exact for x below 384
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] third_product = {8'd0, offset_shift} * 17'd171;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0]  third = third_product[14:9];
    wire [1:0]  remainder = offset_shift[1:0] - third[1:0] - {third[0], 1'b0};
    wire        bad = (column[7:6] == 2'b11) | (shift[7:6] == 2'b11);

    // queue entry: {column, bank, rotation, first, last, group 0, iteration last, bad}
    wire [1:0] bank = once ? 2'd0 : remainder;

    always @(posedge clk) begin
        f3_entry <= {column, bank, third, f2_tags[3:0], bad};
    end

    wire [20:0] push_entry = f3_entry;
    wire        push = f3_valid;
    wire [2:0]  kept = count - {2'd0, pop};

    always @(posedge clk) begin
        if (rst || walk_stop) begin
            count <= 3'd0;
        end else begin
            count <= kept + {2'd0, push};
        end
    end

    // Entry 0 is the head, and a pop moves every entry down by one.
    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
            wire [20:0] behind;

            if (slot < DEPTH - 1) begin : g_behind
                assign behind = queue[slot + 1];
            end else begin : g_end
                assign behind = queue[slot];
            end

            always @(posedge clk) begin
                if (push && kept == slot) begin
                    queue[slot] <= push_entry;
                end else if (pop) begin
                    queue[slot] <= behind;
                end
            end
        end
    endgenerate

    assign head_valid = (count != 3'd0);
    assign head_column = queue[0][20:13];
    assign head_bank = queue[0][12:11];
    assign head_rotation = queue[0][10:5];
    assign head_first = queue[0][4];
    assign head_last = queue[0][3];
    assign head_group0 = queue[0][2];
    assign head_iteration_last = queue[0][1];
    assign head_bad = queue[0][0];

endmodule
