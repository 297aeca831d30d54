// Self-checking top-level testbench of the Groyne-LDPC decoder
`timescale 1ns/1ps

module groyne_tb;

    localparam int BEATS = 4608;
    localparam int LAYERS = 21;
    localparam int CODE_WORDS = 224;
    localparam int MAX_SECTORS = 48;
    localparam int MAX_CODES = 16;
    localparam int MAX_SCENARIOS = 8;
    localparam int MAX_VERSIONS = 1024;

    localparam logic [11:0] ID_ADDRESS = 12'h000;
    localparam logic [11:0] CTRL_ADDRESS = 12'h004;
    localparam logic [11:0] STATUS_ADDRESS = 12'h008;
    localparam logic [11:0] OFFSET_ADDRESS = 12'h00C;
    localparam logic [11:0] ITER_LIMIT_ADDRESS = 12'h010;
    localparam logic [11:0] LLR_SCALE_ADDRESS = 12'h014;
    localparam logic [11:0] STALL_COUNT_ADDRESS = 12'h018;
    localparam logic [11:0] SECTOR_COUNT_ADDRESS = 12'h01C;
    localparam logic [11:0] BIN_THRESH_ADDRESS = 12'h020;
    localparam logic [11:0] WORST_CLEAR_ADDRESS = 12'h024;
    localparam logic [11:0] LAYER_DEGREE_ADDRESS = 12'h040;
    localparam logic [11:0] WORST_ADDRESS = 12'h100;
    localparam logic [11:0] CODE_ADDRESS = 12'h800;

    localparam logic [31:0] ENABLED = 32'h01;
    localparam logic [31:0] CODE_ERROR = 32'h02;
    localparam logic [31:0] BUSY = 32'h04;
    localparam logic [31:0] BUFFER_FULL = 32'h08;
    localparam logic [31:0] RECORD_PENDING = 32'h10;
    localparam logic [31:0] WORST_COUNT = 32'h1E0;

    localparam logic [3:0] CHANGE_LEVEL = 4'd1;

    // OFFSET, ITER_LIMIT, LLR_SCALE, T0, T1, T2, a byte each
    localparam logic [47:0] DEFAULT_SETTINGS = 48'h01_10_02_08_10_18;

    localparam int GRADE_READY = 0;
    localparam int GRADE_RANDOM = 1;
    localparam int GRADE_HOLD = 2;
    localparam int GRADE_BURSTS = 3;

    // Loop bounds are variables, so that Verilator does not unroll the loops around APB accesses and the bench
    // compiles in about a minute.
    int layer_count = LAYERS;
    int word_count = CODE_WORDS;
    int table_size = 8;
    int words_per_entry = 3;
    int beat_count = BEATS;
    int sector_capacity = MAX_SECTORS;
    int two = 2;
    int three = 3;
    int four = 4;
    int five = 5;
    int bad_count = 6;
    int unmapped_count = 10;
    int random_jobs = 6;
    int stall_cycles = 3000;

    // Clocks

    real core_period_ns = 0.8888;
    logic core_clk = 1'b0;
    logic pclk = 1'b0;
    longint core_cycle = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 0.8888;
        forever #(core_period_ns / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #2.7;
        forever #5.0 pclk = ~pclk;
    end

    always @(posedge core_clk)
        core_cycle <= core_cycle + 1;

    // Device under test

    logic core_rst_n = 1'b0;
    logic presetn = 1'b0;
    logic det_valid = 1'b0;
    wire det_ready;
    logic [31:0] det_llr = '0;
    logic [47:0] det_lba = '0;
    logic det_last = 1'b0;
    wire grd_valid;
    logic grd_ready = 1'b0;
    wire [127:0] grd_data;
    logic [11:0] apb_paddr = '0;
    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = '0;
    logic [3:0] apb_pstrb = '0;
    logic [2:0] apb_pprot = '0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    logic scan_en = 1'b0;
    logic scan_mode = 1'b0;
    logic [15:0] scan_in = '0;
    wire [15:0] scan_out;

    groyne dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .pclk(pclk),
        .presetn(presetn),
        .det_valid(det_valid),
        .det_ready(det_ready),
        .det_llr(det_llr),
        .det_lba(det_lba),
        .det_last(det_last),
        .grd_valid(grd_valid),
        .grd_ready(grd_ready),
        .grd_data(grd_data),
        .apb_paddr(apb_paddr),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_pwdata(apb_pwdata),
        .apb_pstrb(apb_pstrb),
        .apb_pprot(apb_pprot),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Verdict

    int errors = 0;
    string test_name = "workload";

    // A failing run also ends in $fatal, so that simulators that judge by exit code see it.
    task automatic finish_bench();
        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
            $fatal(1, "%0d errors", errors);
        end
    endtask

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
        if (errors >= 20)
            finish_bench();
    endtask

    task automatic fatal(input string message);
        fail(message);
        finish_bench();
    endtask

    // Random numbers, the same in every simulator

    logic [31:0] random_state = 32'h2545_F491;

    function automatic logic [31:0] random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random32() % 32'(limit));
    endfunction

    // Vectors

    string cases_root = "tests/cases";

    logic [31:0] sector_llr [0:MAX_SECTORS*BEATS-1];
    logic [255:0] sector_expect [0:MAX_SECTORS-1];
    int sectors_loaded = 0;

    logic [7:0] code_degree [0:MAX_CODES*LAYERS-1];
    logic [63:0] code_word [0:MAX_CODES*CODE_WORDS-1];
    string code_name [0:MAX_CODES-1];
    int codes_loaded = 0;

    string scenario_name [0:MAX_SCENARIOS-1];
    int scenario_first [0:MAX_SCENARIOS-1];
    int scenario_count [0:MAX_SCENARIOS-1];
    int scenario_code [0:MAX_SCENARIOS-1];
    int scenarios_loaded = 0;

    // A missing or short file leaves the sentinels, which $readmemh only warns about.
    task automatic load_code(input string directory, input string prefix, output int code);
        int base_degree;
        int base_word;
        code = codes_loaded;
        if (code >= MAX_CODES)
            fatal("too many codes");
        base_degree = code * LAYERS;
        base_word = code * CODE_WORDS;
        for (int l = 0; l < layer_count; l++)
            code_degree[base_degree + l] = 8'hFF;
        for (int w = 0; w < word_count; w++)
            code_word[base_word + w] = '1;
        $readmemh({directory, "/", prefix, "degree.hex"}, code_degree, base_degree, base_degree + LAYERS - 1);
        $readmemh({directory, "/", prefix, "words.hex"}, code_word, base_word, base_word + CODE_WORDS - 1);
        for (int l = 0; l < layer_count; l++)
            if (code_degree[base_degree + l] == 8'hFF)
                fatal($sformatf("%s/%sdegree.hex is missing or short", directory, prefix));
        for (int w = 0; w < word_count; w++)
            if (code_word[base_word + w] == '1)
                fatal($sformatf("%s/%swords.hex is missing or short", directory, prefix));
        code_name[code] = {directory, "/", prefix};
        codes_loaded++;
    endtask

    task automatic load_scenario(input string name, output int scenario);
        string directory;
        int first;
        int count;
        directory = {cases_root, "/", name};
        scenario = scenarios_loaded;
        if (scenario >= MAX_SCENARIOS)
            fatal("too many scenarios");
        load_code(directory, "code_", scenario_code[scenario]);

        // records first: their count sizes the sector file
        first = sectors_loaded;
        for (int s = first; s < sector_capacity; s++)
            sector_expect[s] = '1;
        $readmemh({directory, "/expect.hex"}, sector_expect, first);
        count = 0;
        while (first + count < MAX_SECTORS && sector_expect[first + count] != '1)
            count++;
        if (count == 0)
            fatal($sformatf("%s/expect.hex is missing or empty", directory));

        sector_llr[(first + count) * BEATS - 1] = 32'hDEAD_BEEF;
        $readmemh({directory, "/sectors.hex"}, sector_llr, first * BEATS, (first + count) * BEATS - 1);
        if (sector_llr[(first + count) * BEATS - 1] == 32'hDEAD_BEEF)
            fatal($sformatf("%s/sectors.hex is missing or short", directory));

        scenario_name[scenario] = name;
        scenario_first[scenario] = first;
        scenario_count[scenario] = count;
        sectors_loaded += count;
        scenarios_loaded++;
        $display("loaded %s: %0d sectors", name, count);
    endtask

    // The clean codeword of a scenario with block columns 0, 77 and 191 turned into weak bits of the wrong sign
    // (magnitude 1). Decoding corrects every bit of those columns, so each group of lanes that the readout counts
    // is all flips there. The reference model gives 2 iterations, 576 flips, no low-bin counts and 4 stall cycles.
    task automatic load_wrong_columns(input int source, output int slot);
        logic [31:0] beat;
        slot = sectors_loaded;
        if (slot >= MAX_SECTORS)
            fatal("too many sectors");
        for (int q = 0; q < beat_count; q++) begin
            beat = sector_llr[source * BEATS + q];
            if (q / 24 == 0 || q / 24 == 77 || q / 24 == 191)
                for (int k = 0; k < 8; k++)
                    beat[4 * k +: 4] = beat[4 * k + 3] ? 4'h1 : 4'hF;
            sector_llr[slot * BEATS + q] = beat;
        end
        sector_expect[slot] = sector_expect[source];
        sector_expect[slot][207:128] = {8'd2, 16'd576, 8'h01, 48'd0};
        sector_expect[slot][127:96] = 32'd4;
        sectors_loaded++;
    endtask

    function automatic int slot_of(input int scenario, input int index);
        return scenario_first[scenario] + index;
    endfunction

    function automatic logic [47:0] settings_of(input int slot);
        return sector_expect[slot][95:48];
    endfunction

    function automatic bit same_sector(input int slot_a, input int slot_b);
        for (int q = 0; q < beat_count; q++)
            if (sector_llr[slot_a * BEATS + q] != sector_llr[slot_b * BEATS + q])
                return 1'b0;
        return 1'b1;
    endfunction

    // Records

    int revision = 0;
    bit revision_known = 1'b0;

    function automatic logic [127:0] framing_record(input logic [47:0] lba);
        return {lba, 8'd0, 16'd0, 8'h04, 48'd0};
    endfunction

    function automatic logic [127:0] model_record(input int slot, input logic [47:0] lba);
        logic [127:0] record;
        record = sector_expect[slot][255:128];
        record[127:80] = lba;
        if (revision == 0)
            record[47:0] = '0;
        return record;
    endfunction

    function automatic string record_text(input logic [127:0] record);
        return $sformatf("lba %h iterations %0d flips %0d status %h reserved %h", record[127:80], record[79:72],
                         record[71:56], record[55:48], record[47:0]);
    endfunction

    function automatic logic [24:0] record_key(input logic [127:0] record);
        return {record[49], record[79:72], record[71:56]};
    endfunction

    function automatic logic [31:0] count_field(input int count);
        return {23'd0, 4'(count), 5'd0};
    endfunction

    // Bits that read 0 at each address. WORST_CLEAR is write-only and has no read value to hold.
    function automatic logic [31:0] unused_bits(input logic [11:0] address);
        logic [11:0] word;
        word = {address[11:2], 2'b00};
        if (word >= CODE_ADDRESS)
            return word[2] ? 32'hFFFF_0000 : 32'h0;
        if (word >= WORST_ADDRESS)
            return word[3:2] == 2'd2 ? 32'h7FFF_0000 : 32'h0;
        if (word >= LAYER_DEGREE_ADDRESS)
            return 32'hFFFF_FFC0;
        case (word)
            CTRL_ADDRESS: return 32'hFFFF_FFFE;
            STATUS_ADDRESS: return 32'hFFFF_FE00;
            OFFSET_ADDRESS: return 32'hFFFF_FFE0;
            ITER_LIMIT_ADDRESS: return 32'hFFFF_FF00;
            LLR_SCALE_ADDRESS: return 32'hFFFF_FFF0;
            BIN_THRESH_ADDRESS: return !revision_known ? 32'h0 : revision == 1 ? 32'hFF80_8080 : 32'hFFFF_FFFF;
            default: return 32'h0;
        endcase
    endfunction

    // APB master

    bit apb_busy = 1'b0;
    int apb_last_cycles = 0;
    longint apb_last_start = 0;

    always @(negedge presetn) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    end

    task automatic apb_lock();
        while (apb_busy)
            wait (!apb_busy);
        apb_busy = 1'b1;
    endtask

    // Every transfer runs in this one process, which keeps the compiled bench small. The caller holds the lock.
    // With immediate set the setup phase is driven at once, not at the next pclk edge.

    bit request_valid = 1'b0;
    bit request_write = 1'b0;
    logic [11:0] request_address = '0;
    logic [31:0] request_data = '0;
    logic [3:0] request_strobe = '0;
    bit request_immediate = 1'b0;
    logic [31:0] response_data = '0;
    bit response_error = 1'b0;
    bit response_abandoned = 1'b0;

    initial begin : apb_master
        int cycles;
        forever begin
            wait (request_valid);
            response_error = 1'b0;
            response_abandoned = 1'b0;
            response_data = '0;
            if (!request_immediate)
                @(negedge pclk);
            apb_last_start = core_cycle;
            apb_paddr = request_address;
            apb_pwrite = request_write;
            apb_pwdata = request_write ? request_data : random32();
            apb_pstrb = request_write ? request_strobe : 4'h0;
            apb_pprot = 3'(random_below(8));
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            cycles = 1;
            @(posedge pclk);
            @(negedge pclk);
            if (!presetn) begin
                response_abandoned = 1'b1;
            end else begin
                apb_penable = 1'b1;
                forever begin
                    if (!presetn) begin
                        response_abandoned = 1'b1;
                        break;
                    end
                    if (apb_pslverr === 1'b1 && apb_pready !== 1'b1)
                        fail("PSLVERR without PREADY");
                    if (apb_pready !== 1'b0 && apb_pready !== 1'b1)
                        fail("PREADY unknown");
                    if (apb_pready === 1'b1) begin
                        response_data = apb_prdata;
                        response_error = apb_pslverr === 1'b1;
                        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
                            fail($sformatf("PSLVERR unknown at %h", request_address));
                        if (response_error && !request_write && apb_prdata !== '0)
                            fail($sformatf("PRDATA %h with PSLVERR at %h, not 0", apb_prdata, request_address));
                        if (!response_error && !request_write && (apb_prdata & unused_bits(request_address)) !== '0)
                            fail($sformatf("read of %h gives %h: unused bits %h not 0", request_address, apb_prdata,
                                           apb_prdata & unused_bits(request_address)));
                        @(posedge pclk);
                        cycles++;
                        @(negedge pclk);
                        break;
                    end
                    if (cycles > 400) begin
                        fail($sformatf("APB transfer at %h hangs", request_address));
                        response_abandoned = 1'b1;
                        break;
                    end
                    @(posedge pclk);
                    cycles++;
                    @(negedge pclk);
                end
            end
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_paddr = 12'(random32());
            apb_pwrite = random32() % 2 == 0;
            apb_pwdata = random32();
            apb_pstrb = 4'(random32());
            apb_last_cycles = cycles;
            request_valid = 1'b0;
        end
    end

    // PRDATA between transfers
    // It moves only in a cycle with PREADY high, and there only to 0 for a write or an error. The pclk side's reset
    // is synchronized, so we let PRDATA settle for three pclk edges after presetn rises and then expect it cleared.

    logic [31:0] prdata_held = '0;
    int prdata_release_edges = 0;
    longint prdata_cycles_checked = 0;

    initial begin : prdata_monitor
        forever begin
            @(negedge pclk);
            if (!presetn) begin
                prdata_release_edges = 0;
            end else if (apb_pready === 1'b1) begin
                if (apb_pslverr === 1'b1 && apb_prdata !== '0)
                    fail($sformatf("PRDATA %h at the end of a failed transfer, not 0", apb_prdata));
                else if (apb_pwrite && apb_prdata !== '0)
                    fail($sformatf("PRDATA %h at the end of a write, not 0", apb_prdata));
                prdata_held = apb_prdata;
                prdata_release_edges = 3;
            end else if (prdata_release_edges < 3) begin
                prdata_release_edges++;
                if (prdata_release_edges == 3 && apb_prdata !== '0)
                    fail($sformatf("PRDATA %h after an APB reset, not 0", apb_prdata));
                prdata_held = apb_prdata;
            end else begin
                prdata_cycles_checked++;
                if (apb_prdata !== prdata_held) begin
                    fail($sformatf("PRDATA moved from %h to %h in a pclk cycle with no transfer ending", prdata_held,
                                   apb_prdata));
                    prdata_held = apb_prdata;
                end
            end
        end
    end

    task automatic apb_cycle(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input bit immediate, output logic [31:0] read_data,
                             output bit error, output bit abandoned);
        request_write = write;
        request_address = address;
        request_data = data;
        request_strobe = strobe;
        request_immediate = immediate;
        request_valid = 1'b1;
        wait (!request_valid);
        read_data = response_data;
        error = response_error;
        abandoned = response_abandoned;
    endtask

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input bit immediate, output logic [31:0] read_data,
                                output bit error, output bit abandoned);
        apb_lock();
        apb_cycle(write, address, data, strobe, immediate, read_data, error, abandoned);
        apb_busy = 1'b0;
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit error;
        bit abandoned;
        apb_transfer(1'b1, address, data, 4'hF, 1'b0, unused, error, abandoned);
        if (error || abandoned)
            fail($sformatf("write %h to %h refused", data, address));
        else if (apb_last_cycles != 5)
            fail($sformatf("write to %h takes %0d pclk cycles, not five", address, apb_last_cycles));
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        bit error;
        bit abandoned;
        apb_transfer(1'b0, address, '0, 4'h0, 1'b0, data, error, abandoned);
        if (error || abandoned)
            fail($sformatf("read of %h refused", address));
        else if (apb_last_cycles != 5)
            fail($sformatf("read of %h takes %0d pclk cycles, not five", address, apb_last_cycles));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                   input string what);
        logic [31:0] data;
        read_register(address, data);
        if ((data & mask) !== (value & mask))
            fail($sformatf("%s: %h reads %h, expected %h (mask %h)", what, address, data, value, mask));
    endtask

    task automatic expect_write_error(input logic [11:0] address, input logic [31:0] data, input string what);
        logic [31:0] unused;
        bit error;
        bit abandoned;
        apb_transfer(1'b1, address, data, 4'hF, 1'b0, unused, error, abandoned);
        if (!error)
            fail($sformatf("%s: write to %h was not refused with PSLVERR", what, address));
    endtask

    task automatic expect_read_error(input logic [11:0] address, input string what);
        logic [31:0] data;
        bit error;
        bit abandoned;
        apb_transfer(1'b0, address, '0, 4'h0, 1'b0, data, error, abandoned);
        if (!error)
            fail($sformatf("%s: read of %h was not refused with PSLVERR", what, address));
    endtask

    // Settings and code as last programmed

    logic [47:0] dut_settings = DEFAULT_SETTINGS;
    logic [7:0] dut_degree [0:LAYERS-1];
    logic [63:0] dut_code [0:CODE_WORDS-1];
    bit dut_code_known [0:CODE_WORDS-1];

    initial begin
        for (int l = 0; l < layer_count; l++)
            dut_degree[l] = '0;
        for (int w = 0; w < word_count; w++) begin
            dut_code[w] = '0;
            dut_code_known[w] = 1'b0;
        end
    end

    function automatic logic [31:0] thresholds_word(input logic [47:0] settings);
        return {9'd0, settings[6:0], 1'b0, settings[14:8], 1'b0, settings[22:16]};
    endfunction

    bit settings_writing = 1'b0;

    task automatic program_settings(input logic [47:0] settings);
        settings_writing = 1'b1;
        if (settings[47:40] != dut_settings[47:40])
            write_register(OFFSET_ADDRESS, {24'd0, settings[47:40]});
        if (settings[39:32] != dut_settings[39:32])
            write_register(ITER_LIMIT_ADDRESS, {24'd0, settings[39:32]});
        if (settings[31:24] != dut_settings[31:24])
            write_register(LLR_SCALE_ADDRESS, {24'd0, settings[31:24]});
        if (revision == 1 && settings[23:0] != dut_settings[23:0])
            write_register(BIN_THRESH_ADDRESS, thresholds_word(settings));
        dut_settings = settings;
        settings_writing = 1'b0;
    endtask

    function automatic int code_entries(input int code);
        int total;
        total = 0;
        for (int l = 0; l < layer_count; l++)
            total += int'(code_degree[code * LAYERS + l][5:0]);
        return total;
    endfunction

    // Only the words that the degrees cover are written, and only where they changed.
    task automatic program_code(input int code);
        int words;
        logic [63:0] word;
        words = (code_entries(code) + 2) / 3;
        if (words > CODE_WORDS)
            words = CODE_WORDS;
        for (int w = 0; w < words; w++) begin
            word = code_word[code * CODE_WORDS + w];
            if (!dut_code_known[w] || dut_code[w] != word) begin
                write_register(CODE_ADDRESS + 12'(8 * w), word[31:0]);
                write_register(CODE_ADDRESS + 12'(8 * w + 4), {16'd0, word[47:32]});
                dut_code[w] = word;
                dut_code_known[w] = 1'b1;
            end
        end
        for (int l = 0; l < layer_count; l++)
            if (dut_degree[l] != code_degree[code * LAYERS + l]) begin
                write_register(LAYER_DEGREE_ADDRESS + 12'(4 * l), {24'd0, code_degree[code * LAYERS + l]});
                dut_degree[l] = code_degree[code * LAYERS + l];
            end
    endtask

    function automatic bit code_matches(input int code);
        int words;
        words = (code_entries(code) + 2) / 3;
        for (int l = 0; l < layer_count; l++)
            if (dut_degree[l] != code_degree[code * LAYERS + l])
                return 1'b0;
        for (int w = 0; w < words && w < word_count; w++)
            if (!dut_code_known[w] || dut_code[w] != code_word[code * CODE_WORDS + w])
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic wait_not_busy(output logic [31:0] status);
        int polls;
        polls = 0;
        do begin
            read_register(STATUS_ADDRESS, status);
            polls++;
            if (polls > 2000)
                fatal("STATUS.BUSY never falls");
        end while (status[2]);
    endtask

    task automatic enable_decoder(input bit expect_ok);
        logic [31:0] status;
        write_register(CTRL_ADDRESS, 32'h1);
        wait_not_busy(status);
        if (expect_ok && (status & (ENABLED | CODE_ERROR)) !== ENABLED)
            fail($sformatf("validation of a good code ends with STATUS %h", status));
        if (!expect_ok && (status & (ENABLED | CODE_ERROR)) !== CODE_ERROR)
            fail($sformatf("validation of a bad code ends with STATUS %h, not CODE_ERROR", status));
        expect_register(CTRL_ADDRESS, '1, {31'd0, expect_ok}, "CTRL after validation");
    endtask

    task automatic disable_decoder();
        logic [31:0] status;
        write_register(CTRL_ADDRESS, 32'h0);
        wait_not_busy(status);
    endtask

    task automatic use_code(input int code);
        logic [31:0] status;
        if (code_matches(code)) begin
            read_register(STATUS_ADDRESS, status);
            if (status[0])
                return;
            enable_decoder(1'b1);
            return;
        end
        disable_decoder();
        program_code(code);
        enable_decoder(1'b1);
    endtask

    // Sector jobs for the detector

    typedef struct packed {
        int slot;
        int beats;
        int pause;
        int seq;
        bit decoded;
        logic [47:0] lba;
        logic [127:0] record;
        logic [31:0] stalls;
        logic [47:0] settings;
    } job_t;

    typedef struct packed {
        bit decoded;
        bit framing;
        logic [31:0] stalls;
        logic [127:0] record;
    } expected_t;

    job_t job_queue [$];
    job_t managed_jobs [$];
    expected_t expected_queue [$];
    int next_seq = 0;
    int unique_lba = 0;
    bit scoreboard_on = 1'b1;

    function automatic logic [47:0] fresh_lba();
        unique_lba++;
        return {16'h5EC7, 16'(random32()), 16'(unique_lba)};
    endfunction

    task automatic queue_job(input int slot, input int beats, input int pause, input bit decoded,
                             input logic [47:0] lba);
        job_t job;
        job.slot = slot;
        job.beats = beats;
        job.pause = pause;
        job.seq = next_seq;
        job.decoded = decoded && beats == BEATS && slot >= 0;
        job.lba = lba;
        job.record = job.decoded ? model_record(slot, lba) : framing_record(lba);
        job.stalls = job.decoded ? sector_expect[slot][127:96] : 32'd0;
        job.settings = slot >= 0 ? settings_of(slot) : DEFAULT_SETTINGS;
        next_seq++;
        job_queue.push_back(job);
        if (manager_on)
            managed_jobs.push_back(job);
    endtask

    // a model sector under its own LBA, or a fresh one where a sector is sent twice in a run
    task automatic queue_sector(input int scenario, input int index, input int pause, input bit fresh);
        int slot;
        slot = slot_of(scenario, index);
        queue_job(slot, BEATS, pause, 1'b1, fresh ? fresh_lba() : sector_expect[slot][255:208]);
    endtask

    task automatic queue_framing(input int slot, input int beats, input int pause);
        queue_job(slot, beats, pause, 1'b0, fresh_lba());
    endtask

    // Detector stream

    job_t current_job;
    bit job_active = 1'b0;
    int job_beat = 0;
    int dut_beats = 0;
    int dut_first_job_beat = 0;
    logic [47:0] dut_lba = '0;
    longint dut_first_cycle = 0;
    bit inside_sector = 1'b0;
    int sectors_closed = 0;
    longint last_beat_cycle = 0;
    bit measure_load = 1'b0;
    longint load_cycles_worst = 0;
    bit detector_abort = 1'b0;
    bit hold_last_beat = 1'b0;

    task automatic close_sector();
        expected_t expected;
        longint load;
        load = core_cycle - dut_first_cycle + 1;
        if (measure_load && dut_beats == BEATS && load > load_cycles_worst)
            load_cycles_worst = load;
        last_beat_cycle = core_cycle;
        expected.decoded = current_job.decoded && dut_beats == BEATS && dut_first_job_beat == 0;
        expected.framing = !expected.decoded;
        expected.record = expected.decoded ? current_job.record : framing_record(dut_lba);
        expected.stalls = expected.decoded ? current_job.stalls : 32'd0;
        if (scoreboard_on)
            expected_queue.push_back(expected);
        sectors_closed++;
        dut_beats = 0;
        inside_sector = 1'b0;
    endtask

    task automatic beat_taken();
        int beat;
        beat = job_beat - 1;
        if (dut_beats == 0) begin
            dut_first_cycle = core_cycle;
            dut_lba = det_lba;
            dut_first_job_beat = beat;
        end
        dut_beats++;
        if (det_last)
            close_sector();
        else
            inside_sector = 1'b1;
        if (beat == current_job.beats - 1)
            job_active = 1'b0;
    endtask

    task automatic present_next();
        if (!job_active && job_queue.size() > 0) begin
            current_job = job_queue.pop_front();
            job_active = 1'b1;
            job_beat = 0;
        end
        // between beats every other input is noise, and det_lba counts only with the first beat
        if (!job_active || (current_job.pause > 0 && random_below(100) < current_job.pause)
            || (hold_last_beat && job_beat == current_job.beats - 1)) begin
            det_valid = 1'b0;
            det_last = random32() % 2 == 0;
            det_llr = random32();
            det_lba = {random32(), random32()};
            return;
        end
        det_valid = 1'b1;
        det_lba = job_beat == 0 ? current_job.lba : {random32(), random32()};
        if (current_job.slot >= 0 && job_beat < BEATS)
            det_llr = sector_llr[current_job.slot * BEATS + job_beat];
        else
            det_llr = random32();
        det_last = job_beat == current_job.beats - 1;
        job_beat++;
    endtask

    // The bench drives and samples at the falling edge. What it sees there is what the DUT sees at the next rising
    // edge, whatever order the simulator resumes processes in.
    initial begin : detector
        bit taken;
        taken = 1'b0;
        forever begin
            @(negedge core_clk);
            if (taken)
                beat_taken();
            if (inside_sector && core_rst_n && det_ready !== 1'b1)
                fail("det_ready is low inside a sector");
            if (core_rst_n && core_release_edges > 8 && det_ready !== 1'b0 && det_ready !== 1'b1)
                fail("det_ready unknown");
            if (detector_abort) begin
                job_queue.delete();
                job_active = 1'b0;
                detector_abort = 1'b0;
                det_valid = 1'b0;
            end else if (!det_valid || taken) begin
                present_next();
            end
            taken = det_valid && det_ready === 1'b1;
        end
    end

    // Eight-worst table model, with every state kept for the snapshot check

    logic [127:0] table_entries [0:7];
    int table_count = 0;
    int table_version = 0;
    logic [127:0] history_entries [0:MAX_VERSIONS*8-1];
    int history_count [0:MAX_VERSIONS-1];
    int entries_offered = 0;
    int ties_displaced = 0;

    task automatic table_keep();
        table_version++;
        if (table_version >= MAX_VERSIONS)
            fatal("table history full");
        for (int k = 0; k < table_size; k++)
            history_entries[table_version * 8 + k] = table_entries[k];
        history_count[table_version] = table_count;
    endtask

    task automatic table_clear();
        table_count = 0;
        for (int k = 0; k < table_size; k++)
            table_entries[k] = '0;
        table_keep();
    endtask

    task automatic table_insert(input logic [127:0] record);
        int position;
        logic [24:0] key;
        key = record_key(record);
        entries_offered++;
        if (table_count == 8 && key <= record_key(table_entries[7]))
            return;
        if (table_count == 8 && record_key(table_entries[6]) == record_key(table_entries[7]))
            ties_displaced++;
        position = 0;
        while (position < table_count && record_key(table_entries[position]) >= key)
            position++;
        for (int k = 7; k > position; k--)
            table_entries[k] = table_entries[k - 1];
        table_entries[position] = record;
        if (table_count < 8)
            table_count++;
        table_keep();
    endtask

    function automatic bit entry_matches(input int version, input int k, input logic [31:0] word0,
                                         input logic [31:0] word1, input logic [31:0] word2);
        logic [127:0] record;
        if (k >= history_count[version])
            return word0 === '0 && word1 === '0 && word2 === '0;
        record = history_entries[version * 8 + k];
        return word0 === record[111:80] && word1 === {record[71:56], record[127:112]}
            && word2 === {1'b1, 15'd0, record[55:48], record[79:72]};
    endfunction

    bit worst_busy = 1'b0;
    bit table_reader_on = 1'b0;
    int snapshots_kept = 0;

    // Words 1 and 2 must come from the snapshot of word 0, whatever enters the table in between.
    task automatic read_worst_entry(input int k, input bit wait_for_record, input bit exact);
        logic [31:0] word0;
        logic [31:0] word1;
        logic [31:0] word2;
        int low;
        int high;
        int offered;
        longint limit;
        bit found;
        while (worst_busy)
            wait (!worst_busy);
        worst_busy = 1'b1;
        low = table_version;
        read_register(WORST_ADDRESS + 12'(16 * k), word0);
        high = table_version;
        if (wait_for_record) begin
            offered = entries_offered;
            limit = core_cycle + 20000;
            while (entries_offered == offered && core_cycle < limit && (table_reader_on || exact))
                @(posedge core_clk);
        end
        read_register(WORST_ADDRESS + 12'(16 * k + 4), word1);
        read_register(WORST_ADDRESS + 12'(16 * k + 8), word2);
        worst_busy = 1'b0;
        if (exact) begin
            low = table_version;
            high = table_version;
        end
        found = 1'b0;
        for (int v = low; v <= high; v++)
            if (entry_matches(v, k, word0, word1, word2))
                found = 1'b1;
        if (!exact && found && !entry_matches(table_version, k, word0, word1, word2))
            snapshots_kept++;
        if (!found)
            fail($sformatf("WORST[%0d] reads %h %h %h, matching no table state from %0d to %0d (now %0d entries)",
                           k, word0, word1, word2, low, high, table_count));
    endtask

    task automatic check_table();
        for (int k = 0; k < table_size; k++)
            read_worst_entry(k, 1'b0, 1'b1);
    endtask

    // Grade stream

    int grade_mode = GRADE_READY;
    int burst_left = 0;
    bit burst_ready = 1'b1;
    int records_done = 0;
    int decoded_done = 0;
    longint last_record_cycle = 0;
    longint last_decoded_cycle = 0;
    logic [31:0] stall_expected = '0;
    logic [127:0] last_record = '0;
    bit grade_previous_valid = 1'b0;
    bit grade_previous_ready = 1'b0;
    logic [127:0] grade_previous_data = '0;
    bit core_reset_seen = 1'b0;
    int core_reset_count = 0;
    int core_reset_edges = 0;
    int core_release_edges = 99;
    bit core_reset_applied = 1'b0;

    always @(negedge core_rst_n) begin
        core_reset_seen = 1'b1;
        core_reset_count++;
        inside_sector = 1'b0;
    end

    task automatic record_taken(input logic [127:0] record);
        expected_t expected;
        records_done++;
        last_record_cycle = core_cycle;
        last_record = record;
        if (!scoreboard_on)
            return;
        if (expected_queue.size() == 0) begin
            fail($sformatf("record with no sector behind it: %s", record_text(record)));
            return;
        end
        expected = expected_queue.pop_front();
        if (record !== expected.record)
            fail($sformatf("record %0d is %s, expected %s", records_done, record_text(record),
                           record_text(expected.record)));
        if (expected.decoded) begin
            decoded_done++;
            last_decoded_cycle = core_cycle;
            stall_expected += expected.stalls;
        end
    endtask

    function automatic bit next_grade_ready();
        case (grade_mode)
            GRADE_READY: return 1'b1;
            GRADE_RANDOM: return random32() % 2 == 0;
            GRADE_HOLD: return 1'b0;
            default: begin
                if (burst_left == 0) begin
                    burst_ready = !burst_ready;
                    burst_left = burst_ready ? 1 + random_below(40) : random_below(3000);
                end else begin
                    burst_left--;
                end
                return burst_ready;
            end
        endcase
    endfunction

    bit trace_grade = 1'b0;

    initial begin : grade_monitor
        bit valid;
        bit unknown;
        logic [127:0] data;
        forever begin
            @(negedge core_clk);
            if (!core_rst_n) begin
                core_reset_edges++;
                core_release_edges = 0;
                if (core_reset_edges >= 4)
                    core_reset_applied = 1'b1;
            end else begin
                core_reset_edges = 0;
                if (core_release_edges < 99)
                    core_release_edges++;
            end
            valid = grd_valid === 1'b1;
            unknown = grd_valid !== 1'b0 && grd_valid !== 1'b1;
            data = grd_data;
            if (trace_grade && (valid || grade_previous_valid))
                $display("grade %0d: valid %b ready %b lba %h status %h", core_cycle, grd_valid, grd_ready,
                         grd_data[127:80], grd_data[55:48]);

            // Only the power-up reset starts from flops of no known value. A reset
            // that falls on this very edge is left to the next one.
            if (!core_rst_n) begin
                if (core_reset_applied && core_reset_edges >= 2 && (det_ready !== 1'b0 || grd_valid !== 1'b0))
                    fail("det_ready or grd_valid is not 0 in core reset");
            end else if (core_release_edges <= 2 && det_ready !== 1'b0) begin
                fail("det_ready is 1 in the first core cycle after reset");
            end
            if (core_rst_n && unknown && core_release_edges > 8)
                fail("grd_valid unknown");

            if (grade_previous_valid && !grade_previous_ready && !core_reset_seen && core_rst_n
                && core_release_edges > 8) begin
                if (!valid)
                    fail("grd_valid fell without a transfer");
                else if (data !== grade_previous_data)
                    fail("grd_data changed while waiting for grd_ready");
            end
            // before the first core reset has acted the outputs are whatever the flops started with
            if (core_reset_applied && valid && (!grade_previous_valid || grade_previous_ready || core_reset_seen)
                && data[50] === 1'b0)
                table_insert(data);

            grd_ready = next_grade_ready();
            if (core_reset_applied && valid && grd_ready)
                record_taken(data);
            grade_previous_valid = valid;
            grade_previous_ready = grd_ready;
            grade_previous_data = data;
            core_reset_seen = 1'b0;
        end
    end

    // No stream transfer at a core edge while core_rst_n is low. The reset must
    // have been low at the falling edge before, so that it did not fall on this edge.
    always @(posedge core_clk) begin
        if (core_reset_applied && core_reset_edges >= 1 && core_rst_n === 1'b0
            && ((det_valid && det_ready === 1'b1) || (grd_valid === 1'b1 && grd_ready)))
            fail("a stream transfer at a core edge while core_rst_n is low");
    end

    // The core reset empties the DUT, so every expectation not yet met goes with it.
    initial begin : core_release
        forever begin
            @(posedge core_rst_n);
            expected_queue.delete();
            records_done = 0;
            decoded_done = 0;
            stall_expected = '0;
            dut_beats = 0;
            inside_sector = 1'b0;
            sectors_closed = 0;
            next_seq = job_queue.size() + int'(job_active);
            managed_jobs.delete();
            previous_decoded = -1;
            dut_settings = DEFAULT_SETTINGS;
            for (int l = 0; l < layer_count; l++)
                dut_degree[l] = '0;
            table_clear();
        end
    end

    // Stall counter after each decoded record, while the next sector is still being copied

    bit stall_checker_on = 1'b0;
    int stall_checked = 0;
    int stall_exact = 0;
    int stall_skipped = 0;

    initial begin : stall_checker
        logic [31:0] value;
        logic [31:0] expected;
        longint since;
        int seen;
        int resets;
        bit error;
        bit abandoned;
        forever begin
            wait (stall_checker_on && decoded_done != stall_checked);
            seen = decoded_done;
            expected = stall_expected;
            since = last_decoded_cycle;
            resets = core_reset_count;
            apb_transfer(1'b0, STALL_COUNT_ADDRESS, '0, 4'h0, 1'b0, value, error, abandoned);
            // the APB port still sees the core in reset for a few cycles after it ends
            if (abandoned || resets != core_reset_count || !core_rst_n || core_release_edges < 99) begin
                stall_skipped++;
            end else if (error) begin
                fail("STALL_COUNT read refused");
            end else if (decoded_done == seen && expected == stall_expected && apb_last_start - since <= 100) begin
                stall_exact++;
                if (value !== expected)
                    fail($sformatf("STALL_COUNT is %0d after record %0d, expected %0d", value, records_done,
                                   expected));
            end else begin
                stall_skipped++;
            end
            stall_checked = seen;
        end
    end

    // Settings for each decoded sector go in once the decoded sector before it has been taken.

    bit manager_on = 1'b0;
    int previous_decoded = -1;

    initial begin : settings_manager
        job_t job;
        forever begin
            wait (managed_jobs.size() > 0);
            job = managed_jobs.pop_front();
            if (job.decoded) begin
                if (previous_decoded >= 0) begin
                    wait (records_done >= previous_decoded && sectors_closed >= previous_decoded + 1);
                    repeat (16) @(posedge core_clk);
                end
                if (job.settings != dut_settings) begin
                    if (records_done >= job.seq && job.seq > 0)
                        fail($sformatf("bench: settings of sector %0d came too late", job.seq));
                    program_settings(job.settings);
                    if (records_done >= job.seq && job.seq > 0)
                        fail($sformatf("bench: settings of sector %0d written too late", job.seq));
                end
                previous_decoded = job.seq;
            end
        end
    end

    // Waiting

    task automatic wait_drained();
        longint mark;
        int seen;
        mark = core_cycle;
        seen = records_done + sectors_closed;
        while (job_queue.size() > 0 || job_active || expected_queue.size() > 0 || grd_valid === 1'b1) begin
            @(posedge core_clk);
            if (records_done + sectors_closed != seen) begin
                seen = records_done + sectors_closed;
                mark = core_cycle;
            end else if (core_cycle - mark > 150000) begin
                fatal($sformatf("no progress for 150,000 cycles: %0d records waited for, %0d jobs queued",
                                expected_queue.size(), job_queue.size() + job_active));
            end
        end
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_pclk(input int cycles);
        repeat (cycles) @(posedge pclk);
    endtask

    task automatic wait_taken(input int seq);
        wait (records_done >= seq && sectors_closed >= seq + 1);
        wait_core(16);
    endtask

    // Reset and start-up

    task automatic wait_core_active();
        logic [31:0] data;
        bit error;
        bit abandoned;
        int tries;
        tries = 0;
        do begin
            apb_transfer(1'b0, ID_ADDRESS, '0, 4'h0, 1'b0, data, error, abandoned);
            tries++;
            if (tries > 40)
                fatal("the APB port never sees the core active");
        end while (error || abandoned);
    endtask

    task automatic power_up();
        logic [31:0] id;
        core_rst_n = 1'b0;
        presetn = 1'b0;
        #100;
        presetn = 1'b1;
        #13.3;
        core_rst_n = 1'b1;
        wait_core_active();
        read_register(ID_ADDRESS, id);
        if (id[31:16] !== 16'h6C64)
            fail($sformatf("ID reads %h", id));
        if (id[15:8] !== 8'd64)
            fail($sformatf("ROWS_PER_CYCLE reads %0d, not 64", id[15:8]));
        if (id[7:4] !== CHANGE_LEVEL)
            fail($sformatf("change level %0d, not %0d", id[7:4], CHANGE_LEVEL));
        if (id[3:0] !== 4'd0 && id[3:0] !== 4'd1)
            fail($sformatf("revision %0d", id[3:0]));
        revision = int'(id[3:0]);
        revision_known = 1'b1;
        $display("revision %0d (%s)", revision, revision == 1 ? "bins" : "base");
    endtask

    task automatic check_reset_values(input bit quiet);
        logic [31:0] id;
        expect_register(CTRL_ADDRESS, '1, 32'h0, "CTRL reset");
        expect_register(STATUS_ADDRESS, quiet ? 32'hFFFF_FFFF : 32'hFFFF_FFF7, 32'h0, "STATUS reset");
        expect_register(OFFSET_ADDRESS, '1, 32'd1, "OFFSET reset");
        expect_register(ITER_LIMIT_ADDRESS, '1, 32'd16, "ITER_LIMIT reset");
        expect_register(LLR_SCALE_ADDRESS, '1, 32'd2, "LLR_SCALE reset");
        expect_register(STALL_COUNT_ADDRESS, '1, 32'd0, "STALL_COUNT reset");
        expect_register(SECTOR_COUNT_ADDRESS, '1, 32'd0, "SECTOR_COUNT reset");
        expect_register(BIN_THRESH_ADDRESS, '1, revision == 1 ? 32'h0018_1008 : 32'h0, "BIN_THRESH reset");
        for (int l = 0; l < layer_count; l++)
            expect_register(LAYER_DEGREE_ADDRESS + 12'(4 * l), '1, 32'h0, $sformatf("LAYER_DEGREE[%0d] reset", l));
        for (int k = 0; k < table_size; k++)
            for (int w = 0; w < words_per_entry; w++)
                expect_register(WORST_ADDRESS + 12'(16 * k + 4 * w), '1, 32'h0,
                                $sformatf("WORST[%0d] word %0d reset", k, w));
        read_register(ID_ADDRESS, id);
        if (id !== {16'h6C64, 8'd64, CHANGE_LEVEL, 4'(revision)})
            fail($sformatf("ID reads %h after reset", id));
    endtask

    task automatic final_checks();
        logic [31:0] value;
        wait_drained();
        stall_checker_on = 1'b0;
        wait_core(400);
        if (expected_queue.size() != 0)
            fail("records missing at the end");
        expect_register(SECTOR_COUNT_ADDRESS, '1, 32'(records_done), "SECTOR_COUNT");
        read_register(STALL_COUNT_ADDRESS, value);
        if (value !== stall_expected)
            fail($sformatf("STALL_COUNT is %0d at the end, expected %0d", value, stall_expected));
        check_table();
        expect_register(STATUS_ADDRESS, BUSY | BUFFER_FULL | RECORD_PENDING | WORST_COUNT, count_field(table_count),
                        "STATUS when idle");
        $display("%0d records, %0d decoded, stall count %0d (%0d checked after their record, %0d skipped)",
                 records_done, decoded_done, stall_expected, stall_exact, stall_skipped);
        $display("PRDATA held in %0d pclk cycles between transfers", prdata_cycles_checked);
    endtask

    task automatic start_decoding(input int scenario, input int first_index);
        use_code(scenario_code[scenario]);
        program_settings(settings_of(slot_of(scenario, first_index)));
    endtask

    // Runs

    task automatic find_limit_pair(input int scenario, output int low, output int high);
        low = -1;
        high = -1;
        for (int a = 0; a < scenario_count[scenario]; a++)
            for (int b = 0; b < scenario_count[scenario]; b++) begin
                int slot_a;
                int slot_b;
                slot_a = slot_of(scenario, a);
                slot_b = slot_of(scenario, b);
                if (low < 0 && sector_expect[slot_a][177] && sector_expect[slot_b][177]
                    && sector_expect[slot_a][87:80] < sector_expect[slot_b][87:80] && same_sector(slot_a, slot_b)) begin
                    low = a;
                    high = b;
                end
            end
        if (low < 0)
            fatal("the limit scenario has no sector at two iteration limits");
    endtask

    task automatic test_workload();
        int workload;
        int limit;
        int low;
        int high;
        longint latency [0:1];
        logic [31:0] stalls_before;
        logic [31:0] stalls_after;
        longint stall_delta [0:1];
        logic [7:0] limits [0:1];
        longint difference;
        logic [31:0] id;
        load_scenario("workload", workload);
        load_scenario("limit", limit);
        find_limit_pair(limit, low, high);
        power_up();
        start_decoding(workload, 0);
        stall_checker_on = 1'b1;
        manager_on = 1'b1;
        measure_load = 1'b1;
        for (int i = 0; i < scenario_count[workload]; i++)
            queue_sector(workload, i, 0, 1'b0);
        wait_drained();
        measure_load = 1'b0;

        // one non-converging sector at two limits, each taken by an idle decoder
        manager_on = 1'b0;
        use_code(scenario_code[limit]);
        for (int run = 0; run < two; run++) begin
            int slot;
            slot = slot_of(limit, run == 0 ? low : high);
            program_settings(settings_of(slot));
            wait_core(20);
            read_register(STALL_COUNT_ADDRESS, stalls_before);
            queue_sector(limit, run == 0 ? low : high, 0, 1'b1);
            wait_drained();
            latency[run] = last_record_cycle - last_beat_cycle;
            read_register(STALL_COUNT_ADDRESS, stalls_after);
            stall_delta[run] = longint'(stalls_after - stalls_before);
            limits[run] = settings_of(slot)[39:32];
        end
        difference = (latency[1] - latency[0]) - (stall_delta[1] - stall_delta[0]);
        $display("limit %0d: %0d cycles from last beat to record, %0d stalls; limit %0d: %0d cycles, %0d stalls",
                 limits[0], latency[0], stall_delta[0], limits[1], latency[1], stall_delta[1]);
        final_checks();

        read_register(ID_ADDRESS, id);
        $display("FIGURE sector_load_cycles %0d", load_cycles_worst);
        $display("FIGURE rows_per_cycle %0d", id[15:8]);
        if (difference % longint'(limits[1] - limits[0]) == 0)
            $display("FIGURE iteration_cycles %0d", difference / longint'(limits[1] - limits[0]));
        else
            $display("FIGURE iteration_cycles %0.2f", real'(difference) / real'(limits[1] - limits[0]));
        if (load_cycles_worst == 0)
            fail("no sector load was measured");
    endtask

    task automatic test_early_stop();
        int scenarios [0:2];
        int wrong_columns;
        load_scenario("flips", scenarios[0]);
        load_scenario("parity_trap", scenarios[1]);
        load_scenario("limit", scenarios[2]);
        load_wrong_columns(slot_of(scenarios[0], 2), wrong_columns);
        power_up();
        stall_checker_on = 1'b1;
        for (int s = 0; s < three; s++) begin
            manager_on = 1'b0;
            start_decoding(scenarios[s], 0);
            manager_on = 1'b1;
            for (int i = 0; i < scenario_count[scenarios[s]]; i++)
                queue_sector(scenarios[s], i, 0, 1'b1);
            wait_drained();
        end

        // whole block columns corrected
        manager_on = 1'b0;
        use_code(scenario_code[scenarios[0]]);
        program_settings(settings_of(wrong_columns));
        manager_on = 1'b1;
        queue_job(wrong_columns, BEATS, 0, 1'b1, fresh_lba());
        wait_drained();
        final_checks();
    endtask

    task automatic test_steps();
        int steps;
        load_scenario("steps", steps);
        power_up();
        start_decoding(steps, 0);
        stall_checker_on = 1'b1;
        manager_on = 1'b1;
        for (int i = 0; i < scenario_count[steps]; i++)
            queue_sector(steps, i, 0, 1'b1);
        wait_drained();
        final_checks();
    endtask

    // random entry reads, some waiting for a record between word 0 and the rest

    initial begin : table_reader
        forever begin
            wait (table_reader_on);
            read_worst_entry(random_below(table_count < 8 ? table_count + 1 : 8), random_below(3) != 0, 1'b0);
            wait_pclk(random_below(60));
        end
    end

    task automatic test_backpressure();
        int workload;
        int count;
        int seq_stuck;
        longint released;
        logic [31:0] status;
        load_scenario("workload", workload);
        count = scenario_count[workload];
        power_up();
        start_decoding(workload, 0);
        stall_checker_on = 1'b1;
        manager_on = 1'b1;

        // random ready, table read throughout
        grade_mode = GRADE_RANDOM;
        table_reader_on = 1'b1;
        for (int i = 0; i < four; i++)
            queue_sector(workload, i % count, random_below(10), 1'b1);
        wait_drained();

        // a long stall: the record waits, the next sector fills the buffer, the one after waits at its first beat
        grade_mode = GRADE_HOLD;
        seq_stuck = next_seq;
        for (int i = 0; i < three; i++)
            queue_sector(workload, (4 + i) % count, 0, 1'b1);
        wait (grd_valid === 1'b1 && sectors_closed >= seq_stuck + 2 && job_active && det_valid);
        wait_core(8);
        for (int c = 0; c < stall_cycles; c++) begin
            @(negedge core_clk);
            if (det_ready !== 1'b0)
                fail("det_ready rose at a first beat while the buffer holds a sector not taken");
            if (dut_beats != 0)
                fail("a first beat was taken while the buffer holds a sector not taken");
            if (c == 100) begin
                read_register(STATUS_ADDRESS, status);
                if (status !== (ENABLED | BUFFER_FULL | RECORD_PENDING | count_field(table_count)))
                    fail($sformatf("STATUS reads %h during a grade stall", status));
            end
        end
        table_reader_on = 1'b0;
        wait (!apb_busy);
        check_table();
        grade_mode = GRADE_READY;
        wait (records_done > seq_stuck);
        released = core_cycle;
        wait (dut_beats > 0 || core_cycle > released + 64);
        if (dut_beats == 0)
            fail("the waiting first beat was not taken within 64 cycles of the record leaving");
        wait_drained();

        // long random stalls. The last sector finds the table full with the two copies of sector 0 at its smallest
        // key, and must displace the younger one.
        grade_mode = GRADE_BURSTS;
        table_reader_on = 1'b1;
        for (int i = 0; i < five; i++)
            queue_sector(workload, (7 + i) % count, 0, 1'b1);
        wait_drained();
        table_reader_on = 1'b0;
        grade_mode = GRADE_READY;
        wait (!apb_busy);
        final_checks();
        $display("%0d entry reads came from a snapshot that the table had since changed", snapshots_kept);
        if (snapshots_kept == 0)
            fail("no entry read met a table update between its words");
        if (ties_displaced == 0)
            fail("bench: no record displaced one of several entries with the smallest key");
    endtask

    task automatic check_field(input logic [11:0] address, input logic [31:0] mask, input string name);
        logic [31:0] patterns [0:2];
        patterns[0] = 32'hFFFF_FFFF;
        patterns[1] = 32'h5555_5555;
        patterns[2] = 32'hAAAA_AAAA;
        for (int p = 0; p < three; p++) begin
            write_register(address, patterns[p]);
            expect_register(address, '1, patterns[p] & mask, name);
        end
    endtask

    task automatic check_strobes(input logic [11:0] address, input logic [31:0] mask, input string name);
        logic [31:0] value;
        logic [31:0] data;
        value = 32'h0;
        write_register(address, value);
        for (int b = 0; b < four; b++) begin
            logic [31:0] unused;
            bit error;
            bit abandoned;
            data = random32();
            apb_transfer(1'b1, address, data, 4'(1 << b), 1'b0, unused, error, abandoned);
            if (error)
                fail($sformatf("%s: write with strobe %0d refused", name, b));
            value[8*b +: 8] = data[8*b +: 8];
            expect_register(address, '1, value & mask, $sformatf("%s after strobe %0d", name, b));
        end
        data = ~value;
        begin
            logic [31:0] unused;
            bit error;
            bit abandoned;
            apb_transfer(1'b1, address, data, 4'h0, 1'b0, unused, error, abandoned);
        end
        expect_register(address, '1, value & mask, $sformatf("%s after a write with no strobe", name));
    endtask

    task automatic test_apb();
        int limit;
        int low;
        int high;
        int bad [0:5];
        string bad_names [0:5];
        logic [31:0] status;
        logic [31:0] data;
        logic [63:0] word;
        int words;
        int seq_first;
        logic [11:0] unmapped [0:9];
        bad_names[0] = "degree_33";
        bad_names[1] = "degree_1";
        bad_names[2] = "degree_0";
        bad_names[3] = "column_192";
        bad_names[4] = "shift_192";
        bad_names[5] = "column_twice";
        load_scenario("limit", limit);
        for (int b = 0; b < bad_count; b++)
            load_code({cases_root, "/bad_codes/", bad_names[b]}, "code_", bad[b]);
        find_limit_pair(limit, low, high);
        power_up();

        // reset values, fields, strobes
        check_reset_values(1'b1);
        check_field(OFFSET_ADDRESS, 32'h1F, "OFFSET");
        check_field(ITER_LIMIT_ADDRESS, 32'hFF, "ITER_LIMIT");
        check_field(LLR_SCALE_ADDRESS, 32'h0F, "LLR_SCALE");
        check_field(BIN_THRESH_ADDRESS, revision == 1 ? 32'h007F_7F7F : 32'h0, "BIN_THRESH");
        for (int l = 0; l < layer_count; l++)
            check_field(LAYER_DEGREE_ADDRESS + 12'(4 * l), 32'h3F, $sformatf("LAYER_DEGREE[%0d]", l));
        check_strobes(ITER_LIMIT_ADDRESS, 32'hFF, "ITER_LIMIT");
        check_strobes(LAYER_DEGREE_ADDRESS + 12'd8, 32'h3F, "LAYER_DEGREE[2]");
        if (revision == 1)
            check_strobes(BIN_THRESH_ADDRESS, 32'h007F_7F7F, "BIN_THRESH");
        for (int l = 0; l < layer_count; l++)
            write_register(LAYER_DEGREE_ADDRESS + 12'(4 * l), 32'h0);
        dut_settings = 48'hEE_EE_EE_EE_EE_EE;
        program_settings(DEFAULT_SETTINGS);

        // read-only registers ignore writes
        write_register(ID_ADDRESS, 32'h0);
        write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
        write_register(SECTOR_COUNT_ADDRESS, 32'h1234_5678);
        write_register(WORST_ADDRESS + 12'h14, 32'hFFFF_FFFF);
        check_reset_values(1'b0);

        // unmapped addresses
        unmapped[0] = 12'h028;
        unmapped[1] = 12'h03C;
        unmapped[2] = 12'h094;
        unmapped[3] = 12'h0FC;
        unmapped[4] = 12'h10C;
        unmapped[5] = 12'h180;
        unmapped[6] = 12'h17C;
        unmapped[7] = 12'h400;
        unmapped[8] = 12'h7FC;
        unmapped[9] = 12'hF00;
        for (int u = 0; u < unmapped_count; u++) begin
            expect_read_error(unmapped[u], "unmapped read");
            expect_write_error(unmapped[u], random32(), "unmapped write");
        end

        // the CODE window: strobes ignored, upper half of the high word reads 0
        program_code(scenario_code[limit]);
        words = (code_entries(scenario_code[limit]) + 2) / 3;
        for (int i = 0; i < four; i++) begin
            int w;
            w = i == 3 ? words - 1 : i * 37;
            word = dut_code[w];
            expect_register(CODE_ADDRESS + 12'(8 * w), '1, word[31:0], $sformatf("CODE[%0d] low", w));
            expect_register(CODE_ADDRESS + 12'(8 * w + 4), '1, {16'd0, word[47:32]}, $sformatf("CODE[%0d] high", w));
        end
        begin
            logic [31:0] unused;
            bit error;
            bit abandoned;
            apb_transfer(1'b1, CODE_ADDRESS + 12'(8 * 223), 32'hC0DE_5A5A, 4'h0, 1'b0, unused, error, abandoned);
            apb_transfer(1'b1, CODE_ADDRESS + 12'(8 * 223 + 4), 32'hFFFF_1234, 4'h0, 1'b0, unused, error, abandoned);
            if (error)
                fail("CODE write with no strobes refused");
            expect_register(CODE_ADDRESS + 12'(8 * 223), '1, 32'hC0DE_5A5A, "CODE[223] low, written with no strobe");
            expect_register(CODE_ADDRESS + 12'(8 * 223 + 4), '1, 32'h0000_1234, "CODE[223] high, written with no strobe");
            dut_code_known[223] = 1'b0;
        end

        // enabled: ENABLE = 1 again changes nothing, code and degrees locked
        enable_decoder(1'b1);
        write_register(CTRL_ADDRESS, 32'hFFFF_FFFF);
        expect_register(STATUS_ADDRESS, '1, ENABLED, "STATUS after ENABLE = 1 while enabled");
        expect_register(CTRL_ADDRESS, '1, 32'h1, "CTRL after ENABLE = 1 while enabled");
        expect_write_error(LAYER_DEGREE_ADDRESS + 12'd12, 32'd5, "LAYER_DEGREE while enabled");
        expect_register(LAYER_DEGREE_ADDRESS + 12'd12, '1, {24'd0, dut_degree[3]}, "LAYER_DEGREE after a refused write");
        expect_write_error(CODE_ADDRESS + 12'd16, 32'h0, "CODE low while enabled");
        expect_write_error(CODE_ADDRESS + 12'd20, 32'h0, "CODE high while enabled");
        expect_read_error(CODE_ADDRESS + 12'd16, "CODE read while enabled");

        // settings written during a decode apply from the next sector
        program_settings(settings_of(slot_of(limit, low)));
        stall_checker_on = 1'b1;
        seq_first = next_seq;
        queue_sector(limit, low, 0, 1'b1);
        queue_sector(limit, high, 0, 1'b1);
        wait_taken(seq_first);
        write_register(CTRL_ADDRESS, 32'h1);
        write_register(OFFSET_ADDRESS, {27'd0, ~dut_settings[44:40]});
        write_register(LLR_SCALE_ADDRESS, {28'd0, ~dut_settings[27:24]});
        write_register(ITER_LIMIT_ADDRESS, 32'd1);
        write_register(BIN_THRESH_ADDRESS, 32'h0001_0101);
        dut_settings = ~settings_of(slot_of(limit, high));
        read_register(STATUS_ADDRESS, status);
        if ((status & (ENABLED | CODE_ERROR | BUSY)) !== (ENABLED | BUSY))
            fail($sformatf("STATUS reads %h during a decode", status));
        expect_write_error(LAYER_DEGREE_ADDRESS, 32'd5, "LAYER_DEGREE during a decode");
        expect_write_error(CODE_ADDRESS + 12'd4, 32'h0, "CODE during a decode");
        program_settings(settings_of(slot_of(limit, high)));
        if (records_done > seq_first)
            fail("bench: the first sector ended before its successor's settings were written");
        wait_drained();

        // disable during a decode: the sector completes, the next one stays in the buffer
        program_settings(settings_of(slot_of(limit, low)));
        seq_first = next_seq;
        queue_sector(limit, low, 0, 1'b1);
        queue_sector(limit, high, 0, 1'b1);
        wait_taken(seq_first);
        program_settings(settings_of(slot_of(limit, high)));
        write_register(CTRL_ADDRESS, 32'h0);
        expect_register(STATUS_ADDRESS, ENABLED | BUSY, BUSY, "STATUS after disabling during a decode");
        expect_write_error(LAYER_DEGREE_ADDRESS, 32'd5, "LAYER_DEGREE while disabled and busy");
        expect_write_error(CTRL_ADDRESS, 32'h1, "CTRL while disabled and busy");
        wait (records_done > seq_first);
        wait (sectors_closed > seq_first + 1);
        wait_core(3000);
        if (records_done != seq_first + 1)
            fail("a sector was taken while disabled");
        expect_register(STATUS_ADDRESS, '1, BUFFER_FULL | count_field(table_count),
                        "STATUS disabled with a sector in the buffer");
        enable_decoder(1'b1);
        wait_drained();

        // counters and the table; a write to word 0 is ignored and takes no snapshot
        check_table();
        begin
            int other;
            logic [31:0] word0;
            logic [31:0] word1;
            logic [31:0] word2;
            other = -1;
            for (int k = 1; k < table_count; k++)
                if (other < 0 && table_entries[k][79:48] != table_entries[0][79:48])
                    other = k;
            if (other < 0)
                fail("bench: no table entry differs from entry 0 in words 1 and 2");
            read_register(WORST_ADDRESS, word0);
            write_register(WORST_ADDRESS + 12'(16 * other), 32'hFFFF_FFFF);
            read_register(WORST_ADDRESS + 12'd4, word1);
            read_register(WORST_ADDRESS + 12'd8, word2);
            if (!entry_matches(table_version, 0, word0, word1, word2))
                fail($sformatf("WORST[0] reads %h %h %h after a write to word 0 of entry %0d", word0, word1, word2,
                               other));
        end
        expect_register(SECTOR_COUNT_ADDRESS, '1, 32'(records_done), "SECTOR_COUNT");
        expect_register(STALL_COUNT_ADDRESS, '1, stall_expected, "STALL_COUNT");
        write_register(STALL_COUNT_ADDRESS, 32'h0000_0001);
        stall_expected = '0;
        expect_register(STALL_COUNT_ADDRESS, '1, 32'd0, "STALL_COUNT after a write");
        write_register(WORST_CLEAR_ADDRESS, 32'h0);
        table_clear();
        check_table();

        // bad codes, then the good one again
        disable_decoder();
        for (int b = 0; b < bad_count; b++) begin
            program_code(bad[b]);
            enable_decoder(1'b0);
            $display("%s refused", code_name[bad[b]]);
        end
        program_code(scenario_code[limit]);
        enable_decoder(1'b1);
        queue_sector(limit, low, 0, 1'b1);
        program_settings(settings_of(slot_of(limit, low)));
        final_checks();
    endtask

    task automatic test_framing();
        int workload;
        int count;
        load_scenario("workload", workload);
        count = scenario_count[workload];
        power_up();
        start_decoding(workload, 0);
        stall_checker_on = 1'b1;
        manager_on = 1'b1;
        grade_mode = GRADE_RANDOM;
        queue_sector(workload, 0, 5, 1'b1);
        queue_framing(slot_of(workload, 1 % count), 1000, 5);
        queue_sector(workload, 2 % count, 5, 1'b1);
        queue_framing(slot_of(workload, 3 % count), BEATS + 1, 5);
        queue_framing(slot_of(workload, 4 % count), BEATS - 1, 5);
        queue_framing(slot_of(workload, 5 % count), 1, 0);
        queue_framing(slot_of(workload, 6 % count), BEATS + 300, 5);
        queue_sector(workload, 7 % count, 5, 1'b1);
        wait_drained();
        grade_mode = GRADE_READY;
        final_checks();
    endtask

    // core reset pulses

    task automatic core_reset_pulse(input real length_ns);
        core_rst_n = 1'b0;
        #(length_ns);
        core_rst_n = 1'b1;
    endtask

    task automatic reenable(input int scenario, input int index);
        program_code(scenario_code[scenario]);
        program_settings(settings_of(slot_of(scenario, index)));
        enable_decoder(1'b1);
    endtask

    task automatic core_reset_sweep(input bit write);
        logic [31:0] data;
        bit error;
        bit abandoned;
        int length;
        logic [11:0] address;
        address = write ? OFFSET_ADDRESS : ITER_LIMIT_ADDRESS;
        apb_transfer(write, address, 32'h15, 4'hF, 1'b0, data, error, abandoned);
        length = apb_last_cycles;
        for (int k = 0; k < length + 3; k++) begin
            if (!write)
                write_register(address, 32'h2A);
            fork
                apb_transfer(write, address, 32'h15, 4'hF, 1'b0, data, error, abandoned);
                begin
                    @(negedge pclk);
                    repeat (k) @(posedge pclk);
                    #(0.5 + real'(random_below(40)) / 10.0);
                    core_reset_pulse(50.0);
                end
            join
            if (abandoned)
                fail($sformatf("%s transfer hit by a core reset in pclk cycle %0d did not end", write ? "write" : "read", k));
            if (!write && !error && data !== 32'h2A)
                fail($sformatf("read hit by a core reset in pclk cycle %0d returns %h", k, data));
            wait_pclk(6);
            expect_register(address, '1, write ? 32'd1 : 32'd16,
                            $sformatf("%s hit by a core reset in pclk cycle %0d, register afterwards", write ? "write" : "read", k));
            write_register(address, 32'h07);
            expect_register(address, '1, 32'h07, $sformatf("access after a core reset in pclk cycle %0d", k));
        end
        dut_settings = DEFAULT_SETTINGS;
        write_register(address, write ? 32'd1 : 32'd16);
    endtask

    // A reset released just after a pclk edge, with an APB read driven in that same pclk cycle.
    task automatic release_core_with_access(input real length_ns);
        logic [31:0] data;
        bit error;
        bit abandoned;
        realtime released;
        core_rst_n = 1'b0;
        #(length_ns);
        @(posedge pclk);
        #0.5;
        core_rst_n = 1'b1;
        released = $realtime;
        apb_transfer(1'b0, ID_ADDRESS, '0, 4'h0, 1'b1, data, error, abandoned);
        if (!error)
            fail("an APB access in the first pclk cycle after core reset ends without PSLVERR");
        if (data !== 32'h0)
            fail("PRDATA not 0 in the first pclk cycle after core reset");

        // three core and three pclk cycles after the rise the core is seen active
        if ($realtime < released + 30.0 + 3.0 * core_period_ns)
            #(released + 30.0 + 3.0 * core_period_ns - $realtime);
        apb_transfer(1'b0, ID_ADDRESS, '0, 4'h0, 1'b1, data, error, abandoned);
        if (error || data[31:16] !== 16'h6C64)
            fail("an APB access three core and three pclk cycles after core reset is refused");
    endtask

    task automatic test_core_reset();
        int workload;
        int count;
        int target;
        logic [31:0] data;
        bit error;
        bit abandoned;
        load_scenario("workload", workload);
        count = scenario_count[workload];
        power_up();
        start_decoding(workload, 1);
        stall_checker_on = 1'b1;

        // mid-sector, with an access during the reset and one in the first cycle after
        queue_sector(workload, 0, 0, 1'b1);
        queue_sector(workload, 1 % count, 0, 1'b1);
        target = 1500 + random_below(2000);
        wait (dut_beats >= target);
        fork
            release_core_with_access(300.0);
            begin
                #120;
                apb_transfer(1'b0, STATUS_ADDRESS, '0, 4'h0, 1'b0, data, error, abandoned);
                if (!error || data !== 32'h0)
                    fail($sformatf("APB read in core reset: PSLVERR %0d PRDATA %h", error, data));
                if (apb_last_cycles > 3)
                    fail($sformatf("APB read in core reset takes %0d pclk cycles", apb_last_cycles));
            end
        join
        check_reset_values(1'b0);
        reenable(workload, 1 % count);
        wait_drained();
        if (records_done != 2)
            fail($sformatf("%0d records after a mid-sector reset, expected 2", records_done));

        // mid-decode, with the next sector streaming
        queue_sector(workload, 2 % count, 0, 1'b1);
        queue_sector(workload, 3 % count, 0, 1'b1);
        queue_sector(workload, 4 % count, 0, 1'b1);
        wait_taken(next_seq - 3);
        wait_core(500 + random_below(1000));
        core_reset_pulse(50.0 + real'(random_below(50)));
        wait_core_active();
        reenable(workload, 4 % count);
        wait_drained();

        // a record waiting on the grade stream
        grade_mode = GRADE_HOLD;
        queue_sector(workload, 5 % count, 0, 1'b1);
        wait (grd_valid === 1'b1);
        wait_core(50);
        core_reset_pulse(60.0);
        grade_mode = GRADE_READY;
        wait_core_active();
        reenable(workload, 6 % count);
        queue_sector(workload, 6 % count, 0, 1'b1);
        wait_drained();

        // minimum length in each pclk cycle of a write and of a read
        core_reset_sweep(1'b1);
        core_reset_sweep(1'b0);
        reenable(workload, 7 % count);
        queue_sector(workload, 7 % count, 0, 1'b1);
        final_checks();
    endtask

    // APB reset pulses

    realtime presetn_fall = 0.0;

    task automatic presetn_low();
        presetn = 1'b0;
        presetn_fall = $realtime;
    endtask

    // presetn low for the given time (asserted here unless the caller already has), then a read driven in the
    // pclk cycle in which it rises
    task automatic apb_reset_with_access(input real length_ns, input logic [11:0] address, output logic [31:0] data);
        bit error;
        bit abandoned;
        if (presetn) begin
            apb_lock();
            @(posedge pclk);
            #0.5;
            presetn_low();
            #(length_ns);
        end else begin
            wait (!apb_busy);
            apb_lock();
            #(presetn_fall + length_ns - $realtime);
        end
        presetn = 1'b1;
        apb_cycle(1'b0, address, '0, 4'h0, 1'b1, data, error, abandoned);
        apb_busy = 1'b0;
        if (error || abandoned)
            fail("an APB access in the first pclk cycle after presetn rises does not complete normally");
    endtask

    task automatic apb_reset_sweep(input bit write);
        logic [31:0] data;
        logic [31:0] after;
        logic [31:0] old;
        bit error;
        bit abandoned;
        int length;
        logic [11:0] address;
        address = write ? OFFSET_ADDRESS : ITER_LIMIT_ADDRESS;
        read_register(address, old);
        apb_transfer(write, address, old, 4'hF, 1'b0, data, error, abandoned);
        length = apb_last_cycles;
        for (int k = 0; k < length + 3; k++) begin
            logic [31:0] value;
            value = {27'd0, 5'(k + 3)};
            fork
                apb_transfer(write, address, value, 4'hF, 1'b0, data, error, abandoned);
                begin
                    @(negedge pclk);
                    repeat (k) @(posedge pclk);
                    #(0.5 + real'(random_below(40)) / 10.0);
                    presetn_low();
                    apb_reset_with_access(30.0, address, after);
                end
            join
            if (!write && !abandoned && (error || data !== old))
                fail($sformatf("read completed before presetn in pclk cycle %0d returns %h, error %0d", k, data,
                               error));
            if (after !== old && !(write && after === value))
                fail($sformatf("%s hit by presetn in pclk cycle %0d: register reads %h, old %h", write ? "write" : "read",
                               k, after, old));
            old = after ^ 32'h1;
            write_register(address, old);
            expect_register(address, '1, old, $sformatf("access after presetn in pclk cycle %0d", k));
        end
    endtask

    task automatic test_apb_reset();
        int workload;
        int limit;
        int low;
        int high;
        int count;
        int seq_long;
        logic [31:0] data;
        load_scenario("workload", workload);
        load_scenario("limit", limit);
        find_limit_pair(limit, low, high);
        count = scenario_count[workload];
        power_up();
        stall_checker_on = 1'b1;

        // every cycle of a transfer, during a long decode
        start_decoding(limit, high);
        seq_long = next_seq;
        queue_sector(limit, high, 0, 1'b1);
        queue_sector(limit, low, 0, 1'b1);
        wait_taken(seq_long);
        stall_checker_on = 1'b0;
        apb_reset_sweep(1'b1);
        apb_reset_sweep(1'b0);
        dut_settings = 48'hEE_EE_EE_EE_EE_EE;
        program_settings(settings_of(slot_of(limit, low)));
        if (records_done > seq_long)
            fail("bench: the long decode ended before the presetn sweep was over");
        stall_checker_on = 1'b1;
        wait_drained();

        // pulses of random length at random times while sectors stream and decode
        use_code(scenario_code[workload]);
        program_settings(settings_of(slot_of(workload, 0)));
        manager_on = 1'b1;
        for (int i = 0; i < three; i++)
            queue_sector(workload, i % count, 0, 1'b1);
        for (int p = 0; p < four; p++) begin
            wait_pclk(200 + random_below(800));
            apb_reset_with_access(10.0 * real'(3 + random_below(4)), ITER_LIMIT_ADDRESS, data);
            if (!settings_writing && data !== {24'd0, dut_settings[39:32]})
                fail($sformatf("ITER_LIMIT reads %h after an APB reset", data));
        end
        final_checks();
    endtask

    // random traffic for the both-resets run

    bit random_apb_on = 1'b0;
    bit random_apb_idle = 1'b1;

    initial begin : random_apb
        logic [11:0] addresses [0:11];
        logic [31:0] data;
        bit error;
        bit abandoned;
        addresses[0] = STATUS_ADDRESS;
        addresses[1] = OFFSET_ADDRESS;
        addresses[2] = ITER_LIMIT_ADDRESS;
        addresses[3] = LLR_SCALE_ADDRESS;
        addresses[4] = STALL_COUNT_ADDRESS;
        addresses[5] = SECTOR_COUNT_ADDRESS;
        addresses[6] = BIN_THRESH_ADDRESS;
        addresses[7] = WORST_CLEAR_ADDRESS;
        addresses[8] = WORST_ADDRESS + 12'(16 * 3);
        addresses[9] = WORST_ADDRESS + 12'(16 * 3 + 8);
        addresses[10] = 12'h0A0;
        addresses[11] = CODE_ADDRESS + 12'd24;
        forever begin
            wait (random_apb_on);
            random_apb_idle = 1'b0;
            begin
                logic [11:0] address;
                bit write;
                address = addresses[random_below(12)];
                write = random32() % 2 == 0 && address != CODE_ADDRESS + 12'd24;
                data = random32();
                if (address == ITER_LIMIT_ADDRESS)
                    data = 32'd1 + 32'(random_below(2));
                apb_transfer(write, address, data, 4'(random32()), 1'b0, data, error, abandoned);
            end
            random_apb_idle = 1'b1;
            wait_pclk(random_below(8));
        end
    end

    task automatic test_both_resets();
        int workload;
        int count;
        load_scenario("workload", workload);
        count = scenario_count[workload];
        power_up();
        use_code(scenario_code[workload]);
        for (int round = 0; round < two; round++) begin
            real core_length;
            real apb_length;

            // random traffic, nothing checked but the protocols
            scoreboard_on = 1'b0;
            write_register(ITER_LIMIT_ADDRESS, 32'd1);
            grade_mode = GRADE_RANDOM;
            for (int i = 0; i < random_jobs; i++) begin
                int beats;
                beats = random_below(3) == 0 ? 1 + random_below(BEATS + 200) : BEATS;
                queue_job(random_below(2) == 0 ? -1 : slot_of(workload, random_below(count)), beats,
                          random_below(30), 1'b0, fresh_lba());
            end
            random_apb_on = 1'b1;
            wait_core(6000 + random_below(12000));

            // both resets from the same instant, each at its minimum length
            core_length = 50.0;
            apb_length = round == 0 ? 30.0 : 50.0;
            detector_abort = 1'b1;
            random_apb_on = 1'b0;
            core_rst_n = 1'b0;
            presetn = 1'b0;
            #(apb_length);
            presetn = 1'b1;
            #(core_length - apb_length);
            core_rst_n = 1'b1;
            wait (random_apb_idle);
            grade_mode = GRADE_READY;
            wait_core(4);
            scoreboard_on = 1'b1;
            wait_core_active();
            check_reset_values(1'b0);

            // a whole sector decodes
            stall_checker_on = 1'b1;
            reenable(workload, round);
            queue_sector(workload, round, 0, 1'b1);
            wait_drained();
        end
        final_checks();
    endtask

    // WORST_COUNT and the change level

    task automatic expect_count(input string what);
        logic [31:0] status;
        int version;
        version = table_version;
        read_register(STATUS_ADDRESS, status);
        if (table_version != version)
            fail($sformatf("bench: the table changed during the STATUS read of %s", what));
        else if ((status & WORST_COUNT) !== count_field(table_count))
            fail($sformatf("%s: STATUS reads %h, WORST_COUNT %0d, expected %0d", what, status, status[8:5],
                           table_count));
    endtask

    // A phase of the two clocks, away from both edges, that every trial of the clear below starts from, so that
    // the APB write meets the core at the same core cycle each time.
    int anchor_phase_ps = -1;

    task automatic wait_anchor();
        realtime pclk_edge;
        int phase;
        int period;
        int tries;
        period = int'(core_period_ns * 1000.0);
        tries = 0;
        forever begin
            @(posedge pclk);
            pclk_edge = $realtime;
            @(posedge core_clk);
            phase = int'(($realtime - pclk_edge) * 1000.0);
            if (anchor_phase_ps < 0 && 4 * phase > period && 4 * phase < 3 * period)
                anchor_phase_ps = phase;
            if (phase == anchor_phase_ps)
                return;
            tries++;
            if (tries > 4000)
                fatal("bench: the clocks never return to the anchor phase");
        end
    endtask

    // One sector whose last beat is held until release_cycle core cycles after the anchor, and, unless
    // clear_pclk is 0, a WORST_CLEAR write whose setup phase is sampled clear_pclk pclk cycles after it.
    // Returns the cycles from the last beat to the record's entry, and WORST_COUNT once the record has left.
    task automatic clear_trial(input int slot, input int release_cycle, input int clear_pclk, output int latency,
                               output int count);
        logic [31:0] status;
        int offered;
        int done;
        offered = entries_offered;
        done = records_done;
        hold_last_beat = 1'b1;
        queue_job(slot, BEATS, 0, 1'b1, fresh_lba());
        wait (dut_beats == BEATS - 1 && job_active);
        wait_anchor();
        fork
            begin
                repeat (release_cycle) @(posedge core_clk);
                hold_last_beat = 1'b0;
            end
            begin
                if (clear_pclk > 0) begin
                    repeat (clear_pclk - 1) @(posedge pclk);
                    write_register(WORST_CLEAR_ADDRESS, 32'h0);
                end
            end
        join
        wait (entries_offered != offered);
        latency = int'(core_cycle - last_beat_cycle);
        wait_drained();
        if (records_done != done + 1)
            fail("bench: the clear trial's sector gave no record");
        read_register(STATUS_ADDRESS, status);
        count = int'(status[8:5]);

        // The bench's table took the record on its way out. Where the clear came first, the record is all
        // that the table holds.
        if (clear_pclk > 0 && count <= 1) begin
            table_clear();
            if (count == 1)
                table_insert(last_record);
        end
    endtask

    task automatic test_worst_count();
        int workload;
        int count;
        int smallest;
        int largest;
        int version;
        int offered;
        int latency;
        int clear_pclk;
        int early;
        int late;
        int result;
        int period;
        load_scenario("workload", workload);
        count = scenario_count[workload];
        power_up();

        // ID and an empty table after reset
        expect_register(ID_ADDRESS, '1, {16'h6C64, 8'd64, CHANGE_LEVEL, 4'(revision)}, "ID");
        expect_count("reset");

        // filling, one read after each record enters
        smallest = slot_of(workload, 0);
        largest = smallest;
        for (int i = 0; i < count; i++) begin
            if (record_key(model_record(slot_of(workload, i), '0)) < record_key(model_record(smallest, '0)))
                smallest = slot_of(workload, i);
            if (record_key(model_record(slot_of(workload, i), '0)) > record_key(model_record(largest, '0)))
                largest = slot_of(workload, i);
        end
        if (record_key(model_record(smallest, '0)) == record_key(model_record(largest, '0)))
            fatal("bench: the workload's records all have one key");
        start_decoding(workload, 0);
        offered = entries_offered;
        for (int i = 0; i < table_size; i++)
            queue_sector(workload, i % count, 0, 1'b1);
        for (int n = 1; n <= table_size; n++) begin
            wait (entries_offered >= offered + n);
            if (table_count != n)
                fail($sformatf("bench: %0d entries after %0d records", table_count, n));
            expect_count($sformatf("record %0d", n));
        end
        wait_drained();

        // a full table: one record displaces the last entry, one does not enter
        version = table_version;
        queue_job(largest, BEATS, 0, 1'b1, fresh_lba());
        wait (entries_offered == offered + table_size + 1);
        if (table_version == version)
            fail("bench: the record of the largest key did not enter the full table");
        expect_count("a record displacing an entry");
        version = table_version;
        queue_job(smallest, BEATS, 0, 1'b1, fresh_lba());
        wait (entries_offered == offered + table_size + 2);
        if (table_version != version)
            fail("bench: the record of the smallest key entered the full table");
        expect_count("a record kept out of a full table");
        wait_drained();
        check_table();

        // writes to ID and STATUS return 0 and change nothing
        write_register(ID_ADDRESS, 32'hFFFF_FFFF);
        write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
        expect_register(ID_ADDRESS, '1, {16'h6C64, 8'd64, CHANGE_LEVEL, 4'(revision)}, "ID after a write");
        expect_count("a write to STATUS");

        // WORST_CLEAR while idle
        write_register(WORST_CLEAR_ADDRESS, 32'h0);
        table_clear();
        expect_count("WORST_CLEAR");

        // A clear in the cycle in which a record enters. The core cycle of the clear can't be seen at the ports,
        // so the trials release the last beat at different core cycles, from one phase of the clocks, to find the
        // earliest release at which the record enters after the clear. One cycle earlier the two meet, and the
        // table must end empty.
        clear_trial(smallest, 0, 0, latency, result);
        if (result != 1 || table_count != 1)
            fail($sformatf("a record into the cleared table: WORST_COUNT %0d", result));
        @(posedge core_clk);
        begin
            realtime start;
            start = $realtime;
            @(posedge core_clk);
            period = int'(($realtime - start) * 1000.0);
        end
        clear_pclk = ((latency + 1) * period + anchor_phase_ps + 9999) / 10000;
        early = 0;
        late = 80;
        while (late - early > 1) begin
            int middle;
            middle = (early + late) / 2;
            clear_trial(smallest, middle, clear_pclk, latency, result);
            if (result > 1)
                fail($sformatf("release %0d: WORST_COUNT %0d after a clear as the record entered", middle, result));
            if (result == 1)
                late = middle;
            else
                early = middle;
        end

        // the record after the clear, twice so that the table holds one entry, then the cycle in which they meet
        for (int k = 0; k < two; k++) begin
            clear_trial(smallest, late, clear_pclk, latency, result);
            if (result != 1)
                fail($sformatf("release %0d: WORST_COUNT %0d, expected 1 for a record after the clear", late, result));
        end
        read_worst_entry(0, 1'b0, 1'b1);
        clear_trial(smallest, late - 1, clear_pclk, latency, result);
        if (result != 0)
            fail($sformatf("release %0d: WORST_COUNT %0d for a clear in the cycle of an entry, expected 0", late - 1,
                           result));
        $display("clear and entry meet at release %0d of the last beat (clear sampled %0d pclk cycles on)", late - 1,
                 clear_pclk);

        // core reset with entries in the table
        queue_sector(workload, 1 % count, 0, 1'b1);
        queue_sector(workload, 2 % count, 0, 1'b1);
        wait_drained();
        if (table_count != 2)
            fail($sformatf("bench: %0d entries before the core reset, expected 2", table_count));
        expect_count("two records before a core reset");
        core_reset_pulse(50.0);
        wait_core_active();
        check_reset_values(1'b0);
        reenable(workload, 3 % count);
        queue_sector(workload, 3 % count, 0, 1'b1);
        wait_drained();
        expect_count("a record after the core reset");
        final_checks();
    endtask

    // Watchdog and run selection

    initial begin : watchdog
        #5_000_000;
        fatal("watchdog: the run did not end within 5 ms");
    end

    bit started = 1'b0;
    bit known_test = 1'b0;

    initial begin : main
        int seed;
        if ($value$plusargs("seed=%d", seed))
            random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
        if (random_state == 0)
            random_state = 32'h2545_F491;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", cases_root));
        trace_grade = $test$plusargs("trace_grade");
        $display("test %s", test_name);
        for (int k = 0; k < table_size; k++)
            table_entries[k] = '0;
        table_keep();
        started = 1'b1;
        wait_core(1);
        if (!known_test)
            fatal($sformatf("no test named %s", test_name));
    end

    // One process a run keeps each compiled coroutine small.

    initial begin : run_workload
        wait (started);
        if (test_name == "workload") begin
            known_test = 1'b1;
            test_workload();
            finish_bench();
        end
    end

    initial begin : run_early_stop
        wait (started);
        if (test_name == "early_stop") begin
            known_test = 1'b1;
            test_early_stop();
            finish_bench();
        end
    end

    initial begin : run_steps
        wait (started);
        if (test_name == "steps") begin
            known_test = 1'b1;
            test_steps();
            finish_bench();
        end
    end

    initial begin : run_backpressure
        wait (started);
        if (test_name == "backpressure") begin
            known_test = 1'b1;
            test_backpressure();
            finish_bench();
        end
    end

    initial begin : run_apb
        wait (started);
        if (test_name == "apb") begin
            known_test = 1'b1;
            test_apb();
            finish_bench();
        end
    end

    initial begin : run_framing
        wait (started);
        if (test_name == "framing") begin
            known_test = 1'b1;
            test_framing();
            finish_bench();
        end
    end

    initial begin : run_core_reset
        wait (started);
        if (test_name == "core_reset") begin
            known_test = 1'b1;
            test_core_reset();
            finish_bench();
        end
    end

    initial begin : run_apb_reset
        wait (started);
        if (test_name == "apb_reset") begin
            known_test = 1'b1;
            test_apb_reset();
            finish_bench();
        end
    end

    initial begin : run_both_resets
        wait (started);
        if (test_name == "both_resets") begin
            known_test = 1'b1;
            test_both_resets();
            finish_bench();
        end
    end

    initial begin : run_worst_count
        wait (started);
        if (test_name == "worst_count") begin
            known_test = 1'b1;
            test_worst_count();
            finish_bench();
        end
    end

endmodule
