// Indirect target table: S0 read, S1 tag compare and the table writes.
module bpu_indirect (
    input             clk,

    // S0 READ
    input             start,
    input      [7:0]  ind_index,
    input      [14:0] ind_tag,

    // S1 RESULT
    input             s1_valid,
    output reg        hit,
    output reg [47:0] target,

    // CLEAR AND TRAINING WRITES
    input             clear_active,
    input      [7:0]  clear_row,
    input             write_enable,
    input      [7:0]  write_index,
    input      [63:0] write_data
);

    // S0 READ, EVEN INDICES IN u_ind0
    wire [63:0] read_data0;
    wire [63:0] read_data1;

    wire write0 = clear_active || (write_enable && !write_index[0]);
    wire write1 = clear_active || (write_enable && write_index[0]);

    wire [6:0]  write_row   = clear_active ? clear_row[6:0] : write_index[7:1];
    wire [63:0] write_entry = clear_active ? 64'd0 : write_data;

    bpu_sram_128x64 u_ind0 (
        .clk           (clk),
        .read_enable   (start && !ind_index[0]),
        .read_address  (ind_index[7:1]),
        .read_data     (read_data0),
        .write_enable  (write0),
        .write_address (write_row),
        .write_data    (write_entry),
        .write_mask    ({64{1'b1}})
    );

    bpu_sram_128x64 u_ind1 (
        .clk           (clk),
        .read_enable   (start && ind_index[0]),
        .read_address  (ind_index[7:1]),
        .read_data     (read_data1),
        .write_enable  (write1),
        .write_address (write_row),
        .write_data    (write_entry),
        .write_mask    ({64{1'b1}})
    );

    // S1 COMPARE
    // The clear row is compared in S1 with the count of the read cycle, which
    // keeps the comparator off the S0 address path.
    reg [7:0]  read_index;
    reg [14:0] read_tag;
    reg [7:0]  read_clear_row;

    always @(posedge clk)
        if (start) begin
            read_index <= ind_index;
            read_tag   <= ind_tag;
        end

    always @(posedge clk)
        read_clear_row <= clear_row;

    wire [63:0] entry   = read_index[0] ? read_data1 : read_data0;
    wire        cleared = read_clear_row[7] || read_index[7:1] < read_clear_row[6:0];

    always @(posedge clk)
        if (s1_valid) begin
            hit    <= cleared && entry[63] && entry[62:48] == read_tag;
            target <= entry[47:0];
        end

endmodule
