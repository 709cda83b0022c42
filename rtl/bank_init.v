// Table clear after reset, sharing the SRAM write ports with the merge buffer drain.
module bank_init (
    input          clk,
    input          rst_n,

    // CLEAR STATE
    output [7:0]   clear_count,
    output         clear_done,

    // DRAIN WRITES, ONE PER MACRO
    input  [4:0]   drain_enable,
    input  [6:0]   drain_way_row,
    input  [63:0]  drain_way_data,
    input  [6:0]   drain_dir_row,
    input  [63:0]  drain_dir_data,
    input  [63:0]  drain_dir_mask,

    // SRAM WRITE PORTS
    output [4:0]   write_enable,
    output [6:0]   way_write_row,
    output [63:0]  way_write_data,
    output [6:0]   dir_write_row,
    output [63:0]  dir_write_data,
    output [63:0]  dir_write_mask
);

    // CLEAR COUNTER
    reg [7:0] count;

    always @(posedge clk) begin
        if (!rst_n || !count[7])
            count <= rst_n ? count + 8'd1 : 8'd0;
    end

    assign clear_count = count;
    assign clear_done  = count[7];

    // WRITE PORTS
    // The clear takes the write ports outright. The merge buffer is empty
    // while it runs, because no update is accepted before it ends.
    wire clear = !count[7];

    assign write_enable   = drain_enable | {5{clear}};
    assign way_write_row  = clear ? count[6:0] : drain_way_row;
    assign way_write_data = clear ? 64'd0 : drain_way_data;
    assign dir_write_row  = clear ? count[6:0] : drain_dir_row;
    assign dir_write_data = clear ? 64'd0 : drain_dir_data;
    assign dir_write_mask = clear ? 64'hFFFF_FFFF_FFFF_FFFF : drain_dir_mask;

endmodule
