// Column buffer: the column, bank and rotation of each edge of a layer, as row
// group 0 met them in pass 1, for pass 2's rotated order. Two layers are held,
// alternating, and each entry loads on its own gated clock.
module column_buffer (
    input  wire        clk,
    input  wire        scan_en,

    input  wire        write,
    input  wire        write_layer,
    input  wire [4:0]  write_edge,
    input  wire [15:0] write_entry,

    input  wire        read_layer,
    input  wire [4:0]  read_edge,
    output wire [15:0] read_entry
);

    wire [15:0] entries [0:63];

    genvar slot;
    generate
        for (slot = 0; slot < 64; slot = slot + 1) begin : g_slot
            reg  [15:0] entry;
            wire        entry_clk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write & ({write_layer, write_edge} == slot)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= write_entry;
            end

            assign entries[slot] = entry;
        end
    endgenerate

    assign read_entry = entries[{read_layer, read_edge}];

endmodule
