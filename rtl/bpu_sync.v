// Two-flop synchronizer for one level signal.
module bpu_sync (
    input      clk,
    input      rst_n,
    input      data_in,
    output reg data_out
);

    reg stage1;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1   <= 1'b0;
            data_out <= 1'b0;
        end else begin
            stage1   <= data_in;
            data_out <= stage1;
        end
    end

endmodule
