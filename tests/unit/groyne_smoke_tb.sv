// Smoke test of the chip around the decoder: registers, stream, copy, records, resets
`timescale 1ps / 1ps

module groyne_smoke_tb;

    localparam CORE_PERIOD = 889;
    localparam APB_PERIOD = 10000;
    localparam BEATS = 4608;

    reg          core_clk = 1'b0;
    reg          pclk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          presetn = 1'b0;
    reg          det_valid = 1'b0;
    wire         det_ready;
    reg  [31:0]  det_llr = 32'd0;
    reg  [47:0]  det_lba = 48'd0;
    reg          det_last = 1'b0;
    wire         grd_valid;
    reg          grd_ready = 1'b1;
    wire [127:0] grd_data;
    reg  [11:0]  apb_paddr = 12'd0;
    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [31:0]  apb_pwdata = 32'd0;
    reg  [3:0]   apb_pstrb = 4'hf;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [15:0]  scan_out;

    integer failures = 0;
    integer revision;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(APB_PERIOD / 2) pclk = ~pclk;

    groyne dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .det_valid   (det_valid),
        .det_ready   (det_ready),
        .det_llr     (det_llr),
        .det_lba     (det_lba),
        .det_last    (det_last),
        .grd_valid   (grd_valid),
        .grd_ready   (grd_ready),
        .grd_data    (grd_data),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_pstrb   (apb_pstrb),
        .apb_pprot   (3'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (1'b0),
        .scan_mode   (1'b0),
        .scan_in     (16'd0),
        .scan_out    (scan_out)
    );

    task automatic fail(input string text);
        failures = failures + 1;
        $display("FAIL %0t: %s", $time, text);
    endtask

    // APB master
    // Inputs change at the falling edge and outputs are sampled there too, so
    // the bench never races the design at a rising edge. An access that
    // reaches the core takes five cycles from its setup phase.
    integer access_cycles;

    task automatic apb_access(input bit write, input [11:0] address, input [31:0] data, input [3:0] strobe,
                              output [31:0] rdata, output bit error);
        @(negedge pclk);
        apb_paddr = address;
        apb_pwrite = write;
        apb_pwdata = data;
        apb_pstrb = strobe;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        @(negedge pclk);
        apb_penable = 1'b1;
        access_cycles = 2;
        while (!apb_pready && access_cycles < 200) begin
            @(negedge pclk);
            access_cycles = access_cycles + 1;
        end
        if (!apb_pready)
            fail($sformatf("APB access to %h hangs", address));
        rdata = apb_prdata;
        error = apb_pslverr;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(input [11:0] address, input [31:0] data, input bit expect_error = 1'b0,
                             input [3:0] strobe = 4'hf);
        reg [31:0] rdata;
        bit error;
        apb_access(1'b1, address, data, strobe, rdata, error);
        if (error != expect_error)
            fail($sformatf("write %h: PSLVERR %0d, expected %0d", address, error, expect_error));
    endtask

    task automatic apb_read(input [11:0] address, output [31:0] rdata, input bit expect_error = 1'b0);
        bit error;
        apb_access(1'b0, address, 32'd0, 4'hf, rdata, error);
        if (error != expect_error)
            fail($sformatf("read %h: PSLVERR %0d, expected %0d", address, error, expect_error));
        if (error && rdata != 0)
            fail($sformatf("read %h: PRDATA %h on an error", address, rdata));
    endtask

    task automatic apb_expect(input [11:0] address, input [31:0] expected, input [31:0] mask = 32'hffffffff);
        reg [31:0] rdata;
        apb_read(address, rdata);
        if ((rdata & mask) !== (expected & mask))
            fail($sformatf("read %h = %h, expected %h", address, rdata, expected));
    endtask

    // sectors
    // The bench keeps each sector's LLRs from its stream until its copy, so
    // that the copy port can be checked word by word.
    reg [3:0] sector_llr [0:36863];
    reg [3:0] copy_llr [0:3][0:36863];
    integer   copy_scale [0:3];
    integer   copy_head = 0;
    integer   copy_tail = 0;
    integer   copies_checked = 0;

    typedef struct {
        bit [47:0] lba;
        bit [7:0]  status;
        bit [15:0] flips;
        bit [7:0]  iterations;
        bit [47:0] reserved;
        bit        exact;
    } record_t;

    record_t expected_records [$];
    integer  records_seen = 0;

    function automatic integer scaled(input integer index, input integer scale);
        return ($signed(sector_llr[index]) * scale) >>> 1;
    endfunction

    function automatic integer count_negative(input integer scale);
        integer count;
        integer index;
        count = 0;
        for (index = 0; index < 36864; index = index + 1)
            if (scaled(index, scale) < 0)
                count = count + 1;
        return count;
    endfunction

    function automatic integer count_below(input integer threshold, input integer scale);
        integer count;
        integer index;
        integer value;
        count = 0;
        for (index = 0; index < 36864; index = index + 1) begin
            value = scaled(index, scale);
            if ((value < 0 ? -value : value) < threshold)
                count = count + 1;
        end
        return count;
    endfunction

    // A sector near the all-zero codeword, with a few weak negative LLRs.
    task automatic make_sector(input integer negatives, input integer seed);
        integer index;
        integer position;
        integer state;
        state = seed;
        for (index = 0; index < 36864; index = index + 1)
            sector_llr[index] = 4'd3 + index % 5;
        for (index = 0; index < negatives; index = index + 1) begin
            state = (state * 1103515245 + 12345) & 32'h7fffffff;
            position = state % 36864;
            while (sector_llr[position][3])
                position = (position + 1) % 36864;
            sector_llr[position] = (index % 3 == 0) ? 4'hf : 4'he;
        end
    endtask

    // A sector of LLRs spread over the whole range.
    task automatic make_noise(input integer seed);
        integer index;
        integer state;
        state = seed;
        for (index = 0; index < 36864; index = index + 1) begin
            state = (state * 1103515245 + 12345) & 32'h7fffffff;
            sector_llr[index] = state[19:16];
        end
    endtask

    task automatic stream_sector(input [47:0] lba, input integer beats, input integer last_at, input bit pauses);
        integer beat;
        integer lane;
        bit     accepted;
        beat = 0;
        @(negedge core_clk);
        while (beat < beats) begin
            if (!(pauses && ($urandom % 4 == 0))) begin
                det_valid = 1'b1;
                for (lane = 0; lane < 8; lane = lane + 1)
                    det_llr[4 * lane +: 4] = sector_llr[(8 * beat + lane) % 36864];
                det_lba = lba;
                det_last = (beat == last_at);
            end else begin
                det_valid = 1'b0;
                det_last = 1'b0;
            end
            // det_ready is a register, so its value now is the one the next edge sees
            accepted = det_valid && det_ready;
            @(negedge core_clk);
            if (accepted)
                beat = beat + 1;
        end
        det_valid = 1'b0;
        det_last = 1'b0;
    endtask

    task automatic expect_copy(input integer scale);
        integer index;
        for (index = 0; index < 36864; index = index + 1)
            copy_llr[copy_tail % 4][index] = sector_llr[index];
        copy_scale[copy_tail % 4] = scale;
        copy_tail = copy_tail + 1;
    endtask

    // A decoded sector: the decoder must find the all-zero codeword, so the
    // flips are the negative channel decisions. The iterations and the bins
    // depend on the decode and are not checked.
    task automatic expect_decoded(input [47:0] lba, input integer scale);
        record_t record;
        integer negatives;
        record.lba = lba;
        negatives = count_negative(scale);
        record.status = 8'h01;
        record.flips = negatives;
        record.iterations = 0;
        record.reserved = 48'd0;
        record.exact = 1'b0;
        expected_records.push_back(record);
        expect_copy(scale);
    endtask

    // A sector decoded with OFFSET 31: every message is 0, so no posterior
    // changes and the record follows from the channel LLRs alone.
    task automatic expect_held(input [47:0] lba, input integer scale, input integer limit,
                               input [20:0] thresholds);
        record_t record;
        integer negatives;
        record.lba = lba;
        negatives = count_negative(scale);
        record.status = (negatives != 0) ? 8'h02 : 8'h01;
        record.flips = 0;
        record.iterations = (negatives != 0) ? limit : 1;
        record.reserved = 48'd0;
        if (revision == 1) begin
            record.reserved[47:32] = count_below(thresholds[6:0], scale);
            record.reserved[31:16] = count_below(thresholds[13:7], scale);
            record.reserved[15:0] = count_below(thresholds[20:14], scale);
        end
        record.exact = 1'b1;
        expected_records.push_back(record);
        expect_copy(scale);
    endtask

    task automatic expect_framing(input [47:0] lba);
        record_t record;
        record.lba = lba;
        record.status = 8'h04;
        record.flips = 0;
        record.iterations = 0;
        record.reserved = 0;
        record.exact = 1'b1;
        expected_records.push_back(record);
    endtask

    // grade stream
    // Outputs count only once the first reset has acted, since the design
    // may start from any state. The readout of a decoded sector is one pass
    // over the columns, three in bins.
    bit     started = 1'b0;
    integer readout_reads = 0;

    always @(posedge core_clk) begin
        if (started && dut.readout_read)
            readout_reads = readout_reads + 1;
        if (started && grd_valid && grd_ready) begin
            record_t expected;
            records_seen = records_seen + 1;
            if (readout_reads != (grd_data[50] ? 0 : (revision == 1) ? 576 : 192))
                fail($sformatf("record %h after %0d readout cycles", grd_data[127:80], readout_reads));
            readout_reads = 0;
            if (expected_records.size() == 0) begin
                fail($sformatf("unexpected record %h", grd_data));
            end else begin
                expected = expected_records.pop_front();
                if (grd_data[127:80] !== expected.lba)
                    fail($sformatf("record lba %h, expected %h", grd_data[127:80], expected.lba));
                if (grd_data[55:48] !== expected.status)
                    fail($sformatf("record %h status %h, expected %h", expected.lba, grd_data[55:48],
                                   expected.status));
                if (grd_data[71:56] !== expected.flips)
                    fail($sformatf("record %h flips %0d, expected %0d", expected.lba, grd_data[71:56],
                                   expected.flips));
                if (expected.exact && grd_data[79:72] !== expected.iterations)
                    fail($sformatf("record %h iterations %0d, expected %0d", expected.lba, grd_data[79:72],
                                   expected.iterations));
                if (!expected.exact && (grd_data[79:72] == 0 || grd_data[79:72] > 16))
                    fail($sformatf("record %h iterations %0d", expected.lba, grd_data[79:72]));
                if ((expected.exact || revision == 0) && grd_data[47:0] !== expected.reserved)
                    fail($sformatf("record %h reserved %h, expected %h", expected.lba, grd_data[47:0],
                                   expected.reserved));
            end
        end
    end

    // grade stream rules
    reg         held_valid = 1'b0;
    reg [127:0] held_data;

    always @(posedge core_clk) begin
        if (started && held_valid && core_rst_n && !grd_valid)
            fail("grd_valid dropped without a transfer");
        if (held_valid && grd_valid && grd_data !== held_data)
            fail("grd_data changed while waiting");
        held_valid <= grd_valid && !grd_ready;
        held_data <= grd_data;
    end

    // copy port
    // Every bank word of a copied sector, in order: column by column, bank 0
    // first, lane m holding {decision, floor(llr x k / 2)} of bit 3m + bank.
    integer copy_step = 0;
    integer copy_cycles = 0;

    always @(posedge core_clk) begin
        if (started && !dut.core_rst && dut.copy_write) begin
            integer column;
            integer bank;
            integer lane;
            integer index;
            integer slot;
            reg [7:0] expected;
            column = copy_step / 3;
            bank = copy_step % 3;
            slot = copy_head % 4;
            if (copy_head == copy_tail) begin
                fail("copy of an unexpected sector");
            end else if (dut.copy_column !== column || dut.copy_bank !== bank) begin
                fail($sformatf("copy wrote column %0d bank %0d, expected column %0d bank %0d",
                               dut.copy_column, dut.copy_bank, column, bank));
            end else begin
                for (lane = 0; lane < 64; lane = lane + 1) begin
                    index = 192 * column + 3 * lane + bank;
                    expected = {copy_llr[slot][index][3],
                                7'(($signed(copy_llr[slot][index]) * copy_scale[slot]) >>> 1)};
                    if (dut.copy_data[8 * lane +: 8] !== expected) begin
                        fail($sformatf("copy column %0d bank %0d lane %0d: %h, expected %h", column, bank,
                                       lane, dut.copy_data[8 * lane +: 8], expected));
                        lane = 64;
                    end
                end
            end
            if (copy_step == 575) begin
                if (copy_cycles > 601)
                    fail($sformatf("copy took %0d cycles", copy_cycles));
                copy_step = 0;
                copy_head = copy_head + 1;
                copies_checked = copies_checked + 1;
            end else begin
                copy_step = copy_step + 1;
            end
        end
        if (copy_step == 0)
            copy_cycles = 1;
        else
            copy_cycles = copy_cycles + 1;
    end

    // code description: every column in three layers, at entries n, n + 192 and n + 384
    task automatic load_code();
        integer layer;
        integer entry;
        reg [15:0] entries [0:671];
        reg [31:0] rdata;
        for (layer = 0; layer < 21; layer = layer + 1)
            apb_write(12'h040 + 4 * layer, (layer < 9) ? 28 : 27);
        for (entry = 0; entry < 672; entry = entry + 1)
            entries[entry] = {8'((entry * 37 + 11) % 192), 8'(entry % 192)};
        for (entry = 0; entry < 224; entry = entry + 1) begin
            apb_write(12'h800 + 8 * entry, {entries[3 * entry + 1], entries[3 * entry]});
            apb_write(12'h804 + 8 * entry, {16'hdead, entries[3 * entry + 2]});
        end
        apb_expect(12'h800 + 8 * 5, {entries[16], entries[15]});
        apb_expect(12'h804 + 8 * 5, {16'd0, entries[17]});
        apb_read(12'h800 + 8 * 224, rdata, 1'b1);
    endtask

    task automatic enable_and_wait(input bit expect_ok = 1'b1);
        reg [31:0] status;
        integer tries;
        apb_write(12'h004, 32'd1);
        tries = 0;
        do begin
            apb_read(12'h008, status);
            tries = tries + 1;
        end while (status[2] && tries < 100);
        if (status[1:0] != (expect_ok ? 2'b01 : 2'b10))
            fail($sformatf("enable ends with STATUS %h", status));
        apb_expect(12'h004, expect_ok ? 32'd1 : 32'd0);
    endtask

    task automatic wait_records(input integer timeout_cycles);
        integer cycles;
        cycles = 0;
        while (expected_records.size() != 0 && cycles < timeout_cycles) begin
            @(posedge core_clk);
            cycles = cycles + 1;
        end
        if (expected_records.size() != 0)
            fail($sformatf("%0d records missing", expected_records.size()));
    endtask

    task automatic set_sector(input integer offset, input integer limit, input integer scale,
                              input [20:0] thresholds);
        apb_write(12'h00c, offset);
        apb_write(12'h010, limit);
        apb_write(12'h014, scale);
        apb_write(12'h020, {9'd0, thresholds[20:14], 1'b0, thresholds[13:7], 1'b0, thresholds[6:0]});
    endtask

    reg [31:0] value;
    integer    index;
    integer    records_before;

    initial begin
        // reset, then the register defaults
        repeat (8) @(negedge pclk);
        started = 1'b1;
        core_rst_n = 1'b1;
        presetn = 1'b1;
        repeat (4) @(negedge pclk);

        apb_read(12'h000, value);
        revision = value[7:0];
        if (value[31:8] != 24'h6c6440 || revision > 1)
            fail($sformatf("ID %h", value));
        $display("revision %0d", revision);
        if (access_cycles != 5)
            fail($sformatf("register read took %0d cycles", access_cycles));
        apb_expect(12'h004, 0);
        apb_expect(12'h008, 0);
        apb_expect(12'h00c, 1);
        apb_expect(12'h010, 16);
        apb_expect(12'h014, 2);
        apb_expect(12'h018, 0);
        apb_expect(12'h01c, 0);
        apb_expect(12'h020, (revision == 1) ? 32'h00181008 : 32'd0);
        apb_expect(12'h040, 0);
        apb_expect(12'h108, 0);

        // map holes and strobes
        apb_read(12'h028, value, 1'b1);
        apb_read(12'h03c, value, 1'b1);
        apb_read(12'h094, value, 1'b1);
        apb_read(12'h10c, value, 1'b1);
        apb_read(12'h180, value, 1'b1);
        apb_read(12'hf00, value, 1'b1);
        apb_write(12'h200, 32'd5, 1'b1);
        apb_write(12'h000, 32'd5);
        if (access_cycles != 5)
            fail($sformatf("register write took %0d cycles", access_cycles));
        apb_expect(12'h000, 32'h6c644000 | revision);
        apb_write(12'h010, 32'd40, 1'b0, 4'b1110);
        apb_expect(12'h010, 16);
        apb_write(12'h010, 32'h1234_5628, 1'b0, 4'b0001);
        apb_expect(12'h010, 32'h28);
        apb_write(12'h020, 32'h0055_6677, 1'b0, 4'b0010);
        apb_expect(12'h020, (revision == 1) ? 32'h00186608 : 32'd0);
        apb_write(12'h020, 32'h0018_1008);
        apb_write(12'h010, 32'd16);

        // a refused code: CTRL reads 0 after the failed validation
        $display("%0t: %s", $time, "refused code");
        load_code();
        apb_write(12'h040 + 4 * 7, 33);
        enable_and_wait(1'b0);
        apb_write(12'h040 + 4 * 7, 28);

        // code, then enable
        enable_and_wait();
        apb_write(12'h800, 32'd0, 1'b1);
        apb_read(12'h804, value, 1'b1);
        apb_write(12'h040, 32'd5, 1'b1);
        apb_expect(12'h040, 28);
        apb_expect(12'h004, 1);

        // one decoded sector, scale 2
        $display("%0t: %s", $time, "decoded sector");
        make_sector(9, 1);
        expect_decoded(48'h0000_1234_5678, 2);
        stream_sector(48'h0000_1234_5678, BEATS, BEATS - 1, 1'b0);
        wait_records(200000);

        // posteriors held: scale 5 and new thresholds, with detector pauses and
        $display("%0t: %s", $time, "held sector");
        // a slow grade stream; the record waits with BUSY low
        set_sector(31, 3, 5, {7'd70, 7'd0, 7'd12});
        make_noise(7);
        expect_held(48'hab_cdef_0011, 5, 3, {7'd70, 7'd0, 7'd12});
        @(negedge core_clk);
        grd_ready = 1'b0;
        stream_sector(48'hab_cdef_0011, BEATS, BEATS - 1, 1'b1);
        index = 0;
        while (!grd_valid && index < 100000) begin
            @(negedge core_clk);
            index = index + 1;
        end
        repeat (500) @(negedge core_clk);
        if (!grd_valid)
            fail("no record waiting");
        apb_expect(12'h008, 32'h11);
        @(negedge core_clk);
        grd_ready = 1'b1;
        wait_records(200000);

        // framing: early det_last, late det_last, then a good sector
        $display("%0t: %s", $time, "framing");
        expect_framing(48'h11);
        stream_sector(48'h11, 100, 99, 1'b0);
        expect_framing(48'h22);
        stream_sector(48'h22, BEATS + 50, BEATS + 49, 1'b0);
        set_sector(31, 3, 3, {7'd5, 7'd9, 7'd10});
        make_sector(0, 3);
        expect_held(48'h33, 3, 3, {7'd5, 7'd9, 7'd10});
        stream_sector(48'h33, BEATS, BEATS - 1, 1'b0);
        wait_records(200000);

        // counters and table; entry 3 is not valid and reads zero
        $display("%0t: %s", $time, "counters and table");
        apb_expect(12'h01c, 5);
        apb_expect(12'h100, 32'hcdef_0011);
        apb_expect(12'h104, {16'd0, 16'h00ab});
        apb_expect(12'h108, 32'h8000_0203);
        apb_expect(12'h110, 32'h1234_5678);
        apb_expect(12'h114, {16'd9, 16'h0000});
        apb_expect(12'h118, 32'h8000_0100, 32'hffffff00);
        apb_expect(12'h120, 32'h0000_0033);
        apb_expect(12'h128, 32'h8000_0101);
        apb_expect(12'h130, 32'h0000_0000);
        apb_expect(12'h134, 32'h0000_0000);
        apb_expect(12'h138, 32'h0000_0000);
        apb_write(12'h024, 32'd0);
        apb_expect(12'h100, 32'h0000_0000);
        apb_expect(12'h108, 32'h0000_0000);
        apb_write(12'h018, 32'd0);
        apb_expect(12'h018, 0);

        // Three sectors back to back: each streams in while the one before is
        $display("%0t: %s", $time, "back to back");
        // copied, so the copy must stay ahead of the stream.
        set_sector(1, 16, 2, {7'd24, 7'd16, 7'd8});
        make_sector(6, 21);
        expect_decoded(48'h1001, 2);
        stream_sector(48'h1001, BEATS, BEATS - 1, 1'b0);
        make_sector(4, 22);
        expect_decoded(48'h1002, 2);
        stream_sector(48'h1002, BEATS, BEATS - 1, 1'b0);
        make_sector(7, 23);
        expect_decoded(48'h1003, 2);
        stream_sector(48'h1003, BEATS, BEATS - 1, 1'b0);
        wait_records(200000);

        // disable while decoding: the sector completes, nothing more is taken
        $display("%0t: %s", $time, "disable");
        make_sector(5, 9);
        expect_decoded(48'h44, 2);
        stream_sector(48'h44, BEATS, BEATS - 1, 1'b0);
        repeat (100) @(negedge core_clk);
        apb_write(12'h004, 32'd0);
        apb_expect(12'h004, 0);
        apb_write(12'h004, 32'd1, 1'b1);
        wait_records(200000);
        apb_expect(12'h008, 32'h0);
        records_before = records_seen;
        make_sector(2, 10);
        expect_decoded(48'h55, 2);
        stream_sector(48'h55, BEATS, BEATS - 1, 1'b0);
        repeat (3000) @(negedge core_clk);
        if (records_seen != records_before)
            fail("a sector was taken while disabled");
        apb_expect(12'h008, 32'h8);
        enable_and_wait();
        wait_records(200000);

        // core reset in mid-sector, then an access right after it
        $display("%0t: %s", $time, "core reset");
        fork
            stream_sector(48'h66, 2000, BEATS - 1, 1'b0);
            begin
                repeat (1000) @(negedge core_clk);
                core_rst_n = 1'b0;
                #50000;
                core_rst_n = 1'b1;
                apb_read(12'h000, value, 1'b1);
            end
        join
        apb_expect(12'h040, 0);
        apb_expect(12'h01c, 0);
        apb_expect(12'h008, 0);
        apb_expect(12'h00c, 1);
        load_code();
        enable_and_wait();
        // the rest of the interrupted sector ends as a framing error
        expect_framing(48'h66);
        stream_sector(48'h77, 300, 299, 1'b0);
        make_sector(11, 13);
        expect_decoded(48'h88, 2);
        stream_sector(48'h88, BEATS, BEATS - 1, 1'b0);
        wait_records(200000);

        // APB reset in the middle of a transfer, then an access at once
        $display("%0t: %s", $time, "APB reset");
        fork
            begin
                reg [31:0] ignored;
                bit error;
                apb_access(1'b0, 12'h00c, 32'd0, 4'hf, ignored, error);
            end
            begin
                @(negedge pclk);
                @(negedge pclk);
                #1000;
                presetn = 1'b0;
                repeat (3) @(negedge pclk);
                #1000;
                presetn = 1'b1;
            end
        join
        apb_expect(12'h00c, 1);
        apb_expect(12'h01c, 2);

        repeat (20) @(negedge core_clk);
        if (copies_checked != 9)
            fail($sformatf("%0d copies checked", copies_checked));
        $display("%0d records, %0d copies checked", records_seen, copies_checked);
        if (failures == 0)
            $display("SMOKE PASS");
        else
            $display("SMOKE FAIL (%0d)", failures);
        $finish;
    end

    initial begin
        #400_000_000;
        $display("SMOKE FAIL (watchdog) state %0d ready %0d full %0d enabled %0d records %0d pending %0d",
                 dut.u_seq.state, det_ready, dut.buffer_full, dut.enabled, records_seen, expected_records.size());
        $finish;
    end

endmodule
