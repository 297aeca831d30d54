// Column buffer: the column, bank and rotation of each edge of a layer, as row
// group 0 met them in pass 1, for pass 2's rotated order. Two layers are held,
// alternating, and each entry loads on its own gated clock. The read address
// comes in four copies, one for each quarter of the entry bits, because the
// read mux spans all 64 entries.
module column_buffer (
    input  wire        clk,
    input  wire        scan_en,

    input  wire        write,
    input  wire        write_layer,
    input  wire [4:0]  write_edge,
    input  wire [15:0] write_entry,

    input  wire [3:0]  read_layer,
    input  wire [19:0] read_edge,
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

    genvar part;
    genvar index;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_part
            wire [3:0] slices [0:63];

            for (index = 0; index < 64; index = index + 1) begin : g_slice
                assign slices[index] = entries[index][4 * part +: 4];
            end

            assign read_entry[4 * part +: 4] = slices[{read_layer[part], read_edge[5 * part +: 5]}];
        end
    endgenerate

endmodule
