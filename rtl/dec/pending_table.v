// Pending table: one bit per (column, bank), set by a pass 1 read and cleared
// by the pass 2 write of the same pair. The lookup answers for the next cycle,
// so it already counts this cycle's read, write and clear.
module pending_table (
    input  wire       clk,

    input  wire       set,
    input  wire       set_checked,
    input  wire [7:0] set_column,
    input  wire [1:0] set_bank,

    input  wire       clear,
    input  wire [7:0] clear_column,
    input  wire [1:0] clear_bank,

    input  wire       clear_all,

    input  wire [7:0] look_column,
    input  wire [1:0] look_bank,
    output wire       hit
);

    reg  [191:0] pending [0:2];

    // The decode is masked after the shift, so that an idle port with an
    // unknown column sets nothing in four-state simulation either.
    wire [191:0] set_columns = ({191'd0, 1'b1} << set_column) & {192{set}};
    wire [191:0] clear_columns = ({191'd0, 1'b1} << clear_column) & {192{clear}};

    genvar bank;
    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : g_bank
            wire [191:0] set_here = set_columns & {192{set_bank == bank}};
            wire [191:0] clear_here = clear_columns & {192{clear_bank == bank}};

            always @(posedge clk) begin
                pending[bank] <= set_here | (pending[bank] & ~clear_here & {192{~clear_all}});
            end
        end
    endgenerate

    // lookup, with columns above 191 free
    wire [191:0] look_row = pending[look_bank == 2'd2 ? 2 : (look_bank == 2'd1 ? 1 : 0)];
    wire [255:0] look_wide = {64'd0, look_row};
    wire         look_bit = look_wide[look_column];
    wire         look_set = set & (set_column == look_column) & (set_bank == look_bank);
    wire         look_clear = clear & (clear_column == look_column) & (clear_bank == look_bank);

    assign hit = look_set | (look_bit & ~look_clear & ~clear_all);

    // Pass 1 never reads a pair whose write is pending.
    wire [255:0] set_wide = {64'd0, pending[set_bank == 2'd2 ? 2 : (set_bank == 2'd1 ? 1 : 0)]};

    always @(posedge clk) begin
        if (set && set_checked) begin
            assert (!set_wide[set_column]);
        end
    end

endmodule
