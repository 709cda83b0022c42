// Two register stations that carry the fetch data bus across the top.
module bpu_fetch_bus (
    input          clk,
    input  [527:0] fetch_in,
    output [527:0] fetch_out
);

    reg [527:0] station1_q;
    reg [527:0] station2_q;

    always @(posedge clk) begin
        station1_q <= fetch_in;
        station2_q <= station1_q;
    end

    assign fetch_out = station2_q;

endmodule
