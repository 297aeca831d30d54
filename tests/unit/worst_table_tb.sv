// Unit test of the eight-worst table against a plain model, with many equal keys
`timescale 1ps / 1ps

module worst_table_tb;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         offer = 1'b0;
    reg  [47:0] lba = 48'd0;
    reg  [7:0]  iterations = 8'd0;
    reg  [15:0] flips = 16'd0;
    reg         limit = 1'b0;
    reg         clear = 1'b0;
    reg         snapshot_take = 1'b0;
    reg  [2:0]  snapshot_entry = 3'd0;
    wire        snapshot_valid;
    wire [47:0] snapshot_lba;
    wire [15:0] snapshot_flips;
    wire [7:0]  snapshot_iterations;
    wire        snapshot_limit;

    integer failures = 0;

    always #500 clk = ~clk;

    worst_table dut (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (1'b0),
        .offer               (offer),
        .lba                 (lba),
        .iterations          (iterations),
        .flips               (flips),
        .limit               (limit),
        .clear               (clear),
        .snapshot_take       (snapshot_take),
        .snapshot_entry      (snapshot_entry),
        .snapshot_valid      (snapshot_valid),
        .snapshot_lba        (snapshot_lba),
        .snapshot_flips      (snapshot_flips),
        .snapshot_iterations (snapshot_iterations),
        .snapshot_limit      (snapshot_limit)
    );

    // model: entries {valid, key, lba}, entry 0 the worst
    reg        model_valid [0:7];
    reg [24:0] model_key [0:7];
    reg [47:0] model_lba [0:7];

    task automatic model_insert(input [24:0] key, input [47:0] address);
        integer place;
        integer index;
        place = 0;
        while (place < 8 && model_valid[place] && model_key[place] >= key)
            place = place + 1;
        if (place < 8) begin
            for (index = 7; index > place; index = index - 1) begin
                model_valid[index] = model_valid[index - 1];
                model_key[index] = model_key[index - 1];
                model_lba[index] = model_lba[index - 1];
            end
            model_valid[place] = 1'b1;
            model_key[place] = key;
            model_lba[place] = address;
        end
    endtask

    task automatic model_clear();
        integer index;
        for (index = 0; index < 8; index = index + 1)
            model_valid[index] = 1'b0;
    endtask

    // The record is set up one cycle before it is offered, as the sequencer does.
    task automatic offer_record(input [24:0] key, input [47:0] address, input bit with_clear);
        @(posedge clk);
        #1;
        {limit, iterations, flips} = key;
        lba = address;
        @(posedge clk);
        #1;
        offer = 1'b1;
        clear = with_clear;
        @(posedge clk);
        #1;
        offer = 1'b0;
        clear = 1'b0;
        if (with_clear)
            model_clear();
        else
            model_insert(key, address);
    endtask

    task automatic check_table();
        integer index;
        for (index = 0; index < 8; index = index + 1) begin
            snapshot_entry = index;
            snapshot_take = 1'b1;
            @(posedge clk);
            #1;
            snapshot_take = 1'b0;
            if (snapshot_valid !== model_valid[index])
                failures = failures + 1;
            else if (model_valid[index] && ({snapshot_limit, snapshot_iterations, snapshot_flips} !== model_key[index]
                                            || snapshot_lba !== model_lba[index]))
                failures = failures + 1;
            else if (!model_valid[index] && (snapshot_lba !== 0 || snapshot_flips !== 0))
                failures = failures + 1;
        end
    endtask

    integer round;
    integer state = 7;
    reg [24:0] key;

    initial begin
        model_clear();
        repeat (3) @(posedge clk);
        #1;
        rst = 1'b0;
        check_table();
        for (round = 0; round < 400; round = round + 1) begin
            state = (state * 1103515245 + 12345) & 32'h7fffffff;
            key = {state[20], 6'd0, state[9:8], 14'd0, state[5:4]};
            offer_record(key, 48'h1000 + round, (state % 97) == 0);
            check_table();
        end
        if (failures == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL (%0d)", failures);
        $finish;
    end

endmodule
