// Unit test of the decoder core against vectors from tests/unit/dec_ref.py
`timescale 1ns / 1ps

module dec_tb;

    localparam SECTORS = 9;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg  [125:0] layer_degree = 126'd0;
    reg          code_req = 1'b0;
    reg          code_write = 1'b0;
    reg  [7:0]   code_addr = 8'd0;
    reg  [63:0]  code_wdata = 64'd0;
    wire         code_ack;
    wire [63:0]  code_rdata;
    reg          validate_start = 1'b0;
    wire         validate_done;
    wire         validate_ok;
    reg          copy_write = 1'b0;
    reg  [1:0]   copy_bank = 2'd0;
    reg  [7:0]   copy_column = 8'd0;
    reg  [511:0] copy_data = 512'd0;
    reg          decode_start = 1'b0;
    reg  [4:0]   offset = 5'd1;
    reg  [7:0]   iter_limit = 8'd16;
    wire         decode_done;
    wire         converged;
    wire [7:0]   iterations;
    wire         stall;
    reg          readout_read = 1'b0;
    reg  [7:0]   readout_column = 8'd0;
    wire [1535:0] readout_data;

    decoder dut (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .layer_degree   (layer_degree),
        .code_req       (code_req),
        .code_write     (code_write),
        .code_addr      (code_addr),
        .code_wdata     (code_wdata),
        .code_ack       (code_ack),
        .code_rdata     (code_rdata),
        .validate_start (validate_start),
        .validate_done  (validate_done),
        .validate_ok    (validate_ok),
        .copy_write     (copy_write),
        .copy_bank      (copy_bank),
        .copy_column    (copy_column),
        .copy_data      (copy_data),
        .decode_start   (decode_start),
        .offset         (offset),
        .iter_limit     (iter_limit),
        .decode_done    (decode_done),
        .converged      (converged),
        .iterations     (iterations),
        .stall          (stall),
        .readout_read   (readout_read),
        .readout_column (readout_column),
        .readout_data   (readout_data)
    );

    always #0.5 clk = ~clk;

    reg [63:0]   words [0:2][0:223];
    reg [7:0]    degrees [0:2][0:20];
    reg [63:0]   service_words [0:223];
    reg [63:0]   step_words [0:223];
    reg [63:0]   random_words [0:223];
    reg [7:0]    service_degrees [0:20];
    reg [7:0]    step_degrees [0:20];
    reg [7:0]    random_degrees [0:20];
    reg [1535:0] copies [0:192 * SECTORS - 1];
    reg [1535:0] expects [0:192 * SECTORS - 1];
    reg [71:0]   results [0:SECTORS - 1];

    integer errors = 0;
    integer loaded = -1;
    integer stall_count;
    integer cycles;

    task automatic fail(input [8 * 80 - 1:0] what);
        begin
            $display("FAIL: %0s", what);
            errors = errors + 1;
        end
    endtask

    task automatic code_access(input write, input [7:0] address, input [63:0] data, output [63:0] read_back);
        begin
            @(negedge clk);
            code_req = 1'b1;
            code_write = write;
            code_addr = address;
            code_wdata = data;
            @(negedge clk);
            code_req = 1'b0;
            while (!code_ack) @(negedge clk);
            read_back = code_rdata;
        end
    endtask

    task automatic load_code(input integer which);
        integer w;
        integer l;
        reg [63:0] unused;
        begin
            for (w = 0; w < 224; w = w + 1) begin
                code_access(1'b1, w[7:0], words[which][w], unused);
            end
            for (l = 0; l < 21; l = l + 1) begin
                layer_degree[6 * l +: 6] = degrees[which][l][5:0];
            end
        end
    endtask

    task automatic validate(output ok);
        begin
            @(negedge clk);
            validate_start = 1'b1;
            @(negedge clk);
            validate_start = 1'b0;
            while (!validate_done) @(negedge clk);
            ok = validate_ok;
        end
    endtask

    task automatic expect_valid(input expected, input [8 * 80 - 1:0] what);
        reg ok;
        begin
            validate(ok);
            if (ok !== expected) begin
                fail(what);
            end
        end
    endtask

    task automatic run_sector(input integer s);
        integer c;
        integer which;
        reg [1535:0] got;
        begin
            which = results[s][71:64];
            if (which != loaded) begin
                load_code(which);
                expect_valid(1'b1, "valid code refused");
                loaded = which;
            end

            // copy, one bank a cycle
            for (c = 0; c < 3 * 192; c = c + 1) begin
                @(negedge clk);
                copy_write = 1'b1;
                copy_bank = c % 3;
                copy_column = c / 3;
                copy_data = copies[192 * s + c / 3][512 * (c % 3) +: 512];
            end
            @(negedge clk);
            copy_write = 1'b0;

            // decode
            offset = results[s][60:56];
            iter_limit = results[s][55:48];
            decode_start = 1'b1;
            @(negedge clk);
            decode_start = 1'b0;
            stall_count = 0;
            cycles = 0;
            while (!decode_done) begin
                if (stall) begin
                    stall_count = stall_count + 1;
                end
                @(negedge clk);
                cycles = cycles + 1;
            end
            $display("sector %0d: iterations %0d converged %0d stalls %0d cycles %0d", s, iterations, converged, stall_count, cycles);
            if (iterations !== results[s][47:40]) fail("iterations");
            if (converged !== results[s][32]) fail("converged");
            if (stall_count != results[s][31:0]) begin
                $display("  expected stalls %0d", results[s][31:0]);
                fail("stall count");
            end

            // readout, data two cycles after the read
            for (c = 0; c < 194; c = c + 1) begin
                @(negedge clk);
                readout_read = (c < 192);
                readout_column = c[7:0];
                if (c >= 2) begin
                    got = readout_data;
                    if (got !== expects[192 * s + c - 2]) begin
                        $display("  column %0d differs", c - 2);
                        if (errors < 3) $display("  got %h\n  exp %h", got[255:0], expects[192 * s + c - 2][255:0]);
                        fail("posterior");
                    end
                end
            end
            @(negedge clk);
            readout_read = 1'b0;
        end
    endtask

    // copy and start a sector, then wait out a reset
    task automatic run_partial(input integer s);
        integer c;
        begin
            for (c = 0; c < 3 * 192; c = c + 1) begin
                @(negedge clk);
                copy_write = 1'b1;
                copy_bank = c % 3;
                copy_column = c / 3;
                copy_data = copies[192 * s + c / 3][512 * (c % 3) +: 512];
            end
            @(negedge clk);
            copy_write = 1'b0;
            decode_start = 1'b1;
            @(negedge clk);
            decode_start = 1'b0;
            wait (rst);
            wait (!rst);
            @(negedge clk);
            if (decode_done || stall) begin
                fail("decoder active after reset");
            end
        end
    endtask

    integer s;
    integer w;
    reg [63:0] back;
    reg [63:0] saved;

    initial begin
        $readmemh("build/dec/unit/service_words.hex", service_words);
        $readmemh("build/dec/unit/steps_words.hex", step_words);
        $readmemh("build/dec/unit/service_degrees.hex", service_degrees);
        $readmemh("build/dec/unit/steps_degrees.hex", step_degrees);
        $readmemh("build/dec/unit/random_words.hex", random_words);
        $readmemh("build/dec/unit/random_degrees.hex", random_degrees);
        $readmemh("build/dec/unit/copy.hex", copies);
        $readmemh("build/dec/unit/expect.hex", expects);
        $readmemh("build/dec/unit/results.hex", results);
        for (w = 0; w < 224; w = w + 1) begin
            words[0][w] = service_words[w];
            words[1][w] = step_words[w];
            words[2][w] = random_words[w];
        end
        for (w = 0; w < 21; w = w + 1) begin
            degrees[0][w] = service_degrees[w];
            degrees[1][w] = step_degrees[w];
            degrees[2][w] = random_degrees[w];
        end

        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        if ((^{code_ack, validate_done, validate_ok, decode_done, converged, iterations, stall}) === 1'bx) begin
            fail("unknown control output after reset");
        end

        // code port read back
        load_code(0);
        loaded = 0;
        code_access(1'b0, 8'd5, 64'd0, back);
        if (back !== words[0][5]) fail("code read back");
        expect_valid(1'b1, "service code refused");

        // refused codes
        layer_degree[6 * 4 +: 6] = 6'd33;
        expect_valid(1'b0, "degree 33 accepted");
        layer_degree[6 * 4 +: 6] = 6'd1;
        expect_valid(1'b0, "degree 1 accepted");
        layer_degree[6 * 4 +: 6] = degrees[0][4][5:0];
        saved = words[0][100];
        code_access(1'b1, 8'd100, {saved[63:24], 8'd192, saved[15:0]}, back);
        expect_valid(1'b0, "column 192 accepted");
        code_access(1'b1, 8'd100, {saved[63:48], 8'd192, saved[39:0]}, back);
        expect_valid(1'b0, "shift 192 accepted");
        code_access(1'b1, 8'd100, saved, back);
        saved = words[0][0];
        code_access(1'b1, 8'd0, {saved[63:24], saved[7:0], saved[15:0]}, back);
        expect_valid(1'b0, "repeated column accepted");
        code_access(1'b1, 8'd0, saved, back);
        expect_valid(1'b1, "restored code refused");

        for (s = 0; s < SECTORS; s = s + 1) begin
            run_sector(s);
        end

        // reset in the middle of a decode, then the sector again from its copy
        fork
            begin
                wait (dut.u_sched.decoding);
                repeat (2500) @(negedge clk);
                rst = 1'b1;
                repeat (3) @(negedge clk);
                rst = 1'b0;
            end
            begin
                run_partial(1);
            end
        join
        loaded = -1;
        run_sector(1);

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL %0d", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("UNIT FAIL watchdog");
        $finish;
    end

endmodule
