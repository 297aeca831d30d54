// Groyne-LDPC decoder and margin grader, top level
module groyne (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire         det_valid,
    output wire         det_ready,
    input  wire [31:0]  det_llr,
    input  wire [47:0]  det_lba,
    input  wire         det_last,

    output wire         grd_valid,
    input  wire         grd_ready,
    output wire [127:0] grd_data,

    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    input  wire [3:0]   apb_pstrb,
    input  wire [2:0]   apb_pprot,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // revision
`ifdef GROYNE_BINS
    localparam BINS = 1;
`else
    localparam BINS = 0;
`endif
    localparam STROBES = (BINS != 0) ? 3 : 1;

    wire          core_rst;
    wire          core_rst_asserted;
    wire          apb_rst;
    wire          apb_rst_asserted;

    wire          req;
    wire [9:0]    req_address;
    wire          req_write;
    wire [31:0]   req_wdata;
    wire [STROBES - 1:0] req_strobe;
    wire          ack;
    wire [31:0]   ack_rdata;
    wire          ack_error;
    wire          core_active;

    wire          enabled;
    wire [4:0]    offset_setting;
    wire [7:0]    limit_setting;
    wire [3:0]    scale_setting;
    wire [20:0]   threshold_setting;
    wire [125:0]  layer_degree;
    wire          sector_busy;
    wire          buffer_full;
    wire          record_sent;
    wire          record_pending;
    wire          stall;

    wire          worst_clear;
    wire          snapshot_take;
    wire [2:0]    snapshot_entry;
    wire          snapshot_valid;
    wire [47:0]   snapshot_lba;
    wire [15:0]   snapshot_flips;
    wire [7:0]    snapshot_iterations;
    wire          snapshot_limit;
    wire [7:0]    worst_valid;

    wire          code_req;
    wire          code_write;
    wire [7:0]    code_addr;
    wire [63:0]   code_wdata;
    wire          code_ack;
    wire [63:0]   code_rdata;
    wire          validate_start;
    wire          validate_done;
    wire          validate_ok;

    wire          take;
    wire [47:0]   sector_lba;
    wire          sector_framing;
    wire          write_next;
    wire [7:0]    write_column;
    wire [767:0]  column_data;
    wire          read_next;
    wire [7:0]    read_column;
    wire [1:0]    read_bank;
    wire          read_grant;
    wire          read_valid;

    wire [4:0]    offset;
    wire [7:0]    iter_limit;
    wire [3:0]    scale;
    wire          copy_write;
    wire [1:0]    copy_bank;
    wire [7:0]    copy_column;
    wire [511:0]  copy_data;
    wire          decode_start;
    wire          decode_done;
    wire          converged;
    wire [7:0]    iterations;
    wire          readout_read;
    wire [7:0]    readout_column;
    wire          readout_last;
    wire [1535:0] readout_data;
    wire          readout_done;
    wire [15:0]   flips;
    wire [47:0]   low_counts;

    wire          record_load;
    wire [47:0]   record_lba;
    wire [7:0]    record_iterations;
    wire [7:0]    record_status;

    // resets
    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst       (core_rst),
        .asserted  (core_rst_asserted)
    );

    reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .scan_mode (scan_mode),
        .rst       (apb_rst),
        .asserted  (apb_rst_asserted)
    );

    // APB and registers
    // The access phase needs no separate look at PENABLE, because every
    // transfer takes at least one wait state; PPROT is not used.
    apb_port #(
        .STROBES (STROBES)
    ) u_apb (
        .clk         (pclk),
        .rst         (apb_rst),
        .rst_asserted (apb_rst_asserted),
        .scan_en     (scan_en),
        .paddr       (apb_paddr),
        .psel        (apb_psel),
        .pwrite      (apb_pwrite),
        .pwdata      (apb_pwdata),
        .pstrb       (apb_pstrb),
        .prdata      (apb_prdata),
        .pready      (apb_pready),
        .pslverr     (apb_pslverr),
        .req         (req),
        .req_address (req_address),
        .req_write   (req_write),
        .req_wdata   (req_wdata),
        .req_strobe  (req_strobe),
        .ack         (ack),
        .ack_rdata   (ack_rdata),
        .ack_error   (ack_error),
        .core_active (core_active)
    );

    reg_file #(
        .BINS (BINS)
    ) u_regs (
        .clk                 (core_clk),
        .rst                 (core_rst),
        .scan_en             (scan_en),
        .req                 (req),
        .req_address         (req_address),
        .req_write           (req_write),
        .req_wdata           (req_wdata),
        .req_strobe          (req_strobe),
        .ack                 (ack),
        .ack_rdata           (ack_rdata),
        .ack_error           (ack_error),
        .core_active         (core_active),
        .enabled             (enabled),
        .offset              (offset_setting),
        .iter_limit          (limit_setting),
        .llr_scale           (scale_setting),
        .thresholds          (threshold_setting),
        .layer_degree        (layer_degree),
        .sector_busy         (sector_busy),
        .buffer_full         (buffer_full),
        .record_pending      (record_pending),
        .record_sent         (record_sent),
        .stall               (stall),
        .worst_clear         (worst_clear),
        .snapshot_take       (snapshot_take),
        .snapshot_entry      (snapshot_entry),
        .snapshot_valid      (snapshot_valid),
        .snapshot_lba        (snapshot_lba),
        .snapshot_flips      (snapshot_flips),
        .snapshot_iterations (snapshot_iterations),
        .snapshot_limit      (snapshot_limit),
        .worst_valid         (worst_valid),
        .code_req            (code_req),
        .code_write          (code_write),
        .code_addr           (code_addr),
        .code_wdata          (code_wdata),
        .code_ack            (code_ack),
        .code_rdata          (code_rdata),
        .validate_start      (validate_start),
        .validate_done       (validate_done),
        .validate_ok         (validate_ok)
    );

    // stream input and input buffer
    stream_input u_stream (
        .clk            (core_clk),
        .rst            (core_rst),
        .rst_asserted   (core_rst_asserted),
        .scan_en        (scan_en),
        .det_valid      (det_valid),
        .det_ready      (det_ready),
        .det_llr        (det_llr),
        .det_lba        (det_lba),
        .det_last       (det_last),
        .take           (take),
        .buffer_full    (buffer_full),
        .sector_lba     (sector_lba),
        .sector_framing (sector_framing),
        .write_next     (write_next),
        .write_column   (write_column),
        .column_data    (column_data)
    );

    input_buffer u_inbuf (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .write_next   (write_next),
        .write_column (write_column),
        .write_data   (column_data),
        .read_next    (read_next),
        .read_column  (read_column),
        .read_bank    (read_bank),
        .scale        (scale),
        .read_grant   (read_grant),
        .read_valid   (read_valid),
        .read_data    (copy_data)
    );

    // sector sequencing
    sequencer #(
        .BINS (BINS)
    ) u_seq (
        .clk               (core_clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .enabled           (enabled),
        .buffer_full       (buffer_full),
        .record_pending    (record_pending),
        .sector_lba        (sector_lba),
        .sector_framing    (sector_framing),
        .take              (take),
        .busy              (sector_busy),
        .offset_setting    (offset_setting),
        .limit_setting     (limit_setting),
        .scale_setting     (scale_setting),
        .offset            (offset),
        .iter_limit        (iter_limit),
        .scale             (scale),
        .read_next         (read_next),
        .read_column       (read_column),
        .read_bank         (read_bank),
        .read_grant        (read_grant),
        .read_valid        (read_valid),
        .copy_write        (copy_write),
        .copy_bank         (copy_bank),
        .copy_column       (copy_column),
        .decode_start      (decode_start),
        .decode_done       (decode_done),
        .converged         (converged),
        .iterations        (iterations),
        .readout_read      (readout_read),
        .readout_column    (readout_column),
        .readout_last      (readout_last),
        .readout_done      (readout_done),
        .record_load       (record_load),
        .record_lba        (record_lba),
        .record_iterations (record_iterations),
        .record_status     (record_status)
    );

    // decoder core
    decoder #(
        .LANES (64)
    ) u_dec (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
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

    // readout and grading
    readout_count #(
        .BINS (BINS)
    ) u_readout (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .clear        (take),
        .thresholds   (threshold_setting),
        .read         (readout_read),
        .read_last    (readout_last),
        .readout_data (readout_data),
        .flips        (flips),
        .low_counts   (low_counts),
        .done         (readout_done)
    );

    grader u_grader (
        .clk                 (core_clk),
        .rst                 (core_rst),
        .rst_asserted        (core_rst_asserted),
        .scan_en             (scan_en),
        .record_load         (record_load),
        .record_lba          (record_lba),
        .record_iterations   (record_iterations),
        .record_flips        (flips),
        .record_status       (record_status),
        .record_reserved     (low_counts),
        .grd_valid           (grd_valid),
        .grd_ready           (grd_ready),
        .grd_data            (grd_data),
        .record_sent         (record_sent),
        .record_pending      (record_pending),
        .worst_clear         (worst_clear),
        .snapshot_take       (snapshot_take),
        .snapshot_entry      (snapshot_entry),
        .snapshot_valid      (snapshot_valid),
        .snapshot_lba        (snapshot_lba),
        .snapshot_flips      (snapshot_flips),
        .snapshot_iterations (snapshot_iterations),
        .snapshot_limit      (snapshot_limit),
        .worst_valid         (worst_valid)
    );

    // The layout flow stitches the scan chains and rewires these outputs.
    assign scan_out = 16'd0;

endmodule
