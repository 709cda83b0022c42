// Core reset register and the row counter of the table clear.
module bpu_clear (
    input            clk,
    input            rst_n,
    output reg       rst_q,
    output reg [7:0] clear_row,
    output           clear_active,
    output           clear_done
);

    always @(posedge clk)
        rst_q <= rst_n;

    // ROW COUNTER
    // Counts 0 to 128 and stops, so bit 7 alone marks the end of the clear.
    always @(posedge clk)
        if (!rst_q || clear_active)
            clear_row <= !rst_q ? 8'd0 : clear_row + 8'd1;

    assign clear_done   = clear_row[7];
    assign clear_active = rst_q && !clear_row[7];

endmodule
