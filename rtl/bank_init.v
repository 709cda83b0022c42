// Table clear after reset, sharing the SRAM write ports with the merge buffer drain.
module bank_init (
    input          clk,
    input          rst_n,

    // CLEAR STATE
    output [7:0]   clear_count,
    output         clear_done,

    // DRAIN WRITES, ONE PER MACRO
    input  [4:0]   drain_enable,
    input  [34:0]  drain_row,
    input  [319:0] drain_data,
    input  [63:0]  drain_dir_mask,

    // SRAM WRITE PORTS
    output [4:0]   write_enable,
    output [34:0]  write_row,
    output [319:0] write_data,
    output [319:0] write_mask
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
    // The buffer is empty while the clear runs, because no update is accepted
    // before it ends, so the clear needs no arbitration against the drain.
    wire clear = !count[7];

    assign write_enable = drain_enable | {5{clear}};
    assign write_row    = clear ? {5{count[6:0]}} : drain_row;
    assign write_data   = clear ? 320'd0 : drain_data;
    assign write_mask   = {clear ? 64'hFFFF_FFFF_FFFF_FFFF : drain_dir_mask, {256{1'b1}}};

endmodule
