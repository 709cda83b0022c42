// Base counter table: S2 reads, S3 counter extraction and the table writes.
module bpu_base (
    input         clk,

    // S2 READ
    input         read,
    input         complete,
    input  [13:6] pc,
    input  [5:1]  end1,
    input  [13:6] target1,
    input  [5:1]  end2,
    input         condition1,
    input         condition2,

    // S3 COUNTERS, ZERO FOR A BRANCH THAT IS NOT CONDITIONAL
    output [1:0]  counter1,
    output [1:0]  counter2,

    // CLEAR AND TRAINING WRITES
    input         clear_active,
    input  [7:0]  clear_row,
    input         write_enable,
    input         write_bank,
    input  [6:0]  write_row,
    input  [63:0] write_data,
    input  [63:0] write_mask
);

    // S2 READ
    // Both branches never read one bank, because that conflict gives one block.
    wire use1_bank0 = condition1 && !pc[6];
    wire use1_bank1 = condition1 && pc[6];
    wire use2_bank0 = condition2 && !target1[6];
    wire use2_bank1 = condition2 && target1[6];

    wire [6:0] read_row0 = use1_bank0 ? pc[13:7] : target1[13:7];
    wire [6:0] read_row1 = use1_bank1 ? pc[13:7] : target1[13:7];

    // WRITES
    // The clear writes 2, weakly taken, into every counter of both banks.
    wire        write0      = clear_active || (write_enable && !write_bank);
    wire        write1      = clear_active || (write_enable && write_bank);
    wire [6:0]  write_line  = clear_active ? clear_row[6:0] : write_row;
    wire [63:0] write_value = clear_active ? {32{2'b10}} : write_data;
    wire [63:0] write_bits  = clear_active ? {64{1'b1}} : write_mask;

    wire [63:0] read_data0;
    wire [63:0] read_data1;

    bpu_sram_128x64 u_base0 (
        .clk           (clk),
        .read_enable   (read && (use1_bank0 || use2_bank0)),
        .read_address  (read_row0),
        .read_data     (read_data0),
        .write_enable  (write0),
        .write_address (write_line),
        .write_data    (write_value),
        .write_mask    (write_bits)
    );

    bpu_sram_128x64 u_base1 (
        .clk           (clk),
        .read_enable   (read && (use1_bank1 || use2_bank1)),
        .read_address  (read_row1),
        .read_data     (read_data1),
        .write_enable  (write1),
        .write_address (write_line),
        .write_data    (write_value),
        .write_mask    (write_bits)
    );

    // S3 SLOTS
    reg       need1;
    reg       need2;
    reg       bank1;
    reg       bank2;
    reg [4:0] slot1;
    reg [4:0] slot2;
    reg       cleared1;
    reg       cleared2;

    always @(posedge clk)
        if (complete) begin
            need1    <= condition1;
            need2    <= condition2;
            bank1    <= pc[6];
            bank2    <= target1[6];
            slot1    <= end1;
            slot2    <= end2;
            cleared1 <= clear_row[7] || pc[13:7] < clear_row[6:0];
            cleared2 <= clear_row[7] || target1[13:7] < clear_row[6:0];
        end

    // COUNTER EXTRACTION
    wire [63:0] row1 = bank1 ? read_data1 : read_data0;
    wire [63:0] row2 = bank2 ? read_data1 : read_data0;

    wire [1:0] stored1 = row1[2*slot1 +: 2];
    wire [1:0] stored2 = row2[2*slot2 +: 2];

    assign counter1 = !need1 ? 2'd0 : cleared1 ? stored1 : 2'd2;
    assign counter2 = !need2 ? 2'd0 : cleared2 ? stored2 : 2'd2;

endmodule
