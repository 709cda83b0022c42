`timescale 1ns/1ps
module scan_shift_tb;

    reg                 clk = 1'b0;
    reg  [`CHAINS-1:0]  scan_in = {`CHAINS{1'b0}};
    wire [`CHAINS-1:0]  scan_out;
    reg  [`CHAINS-1:0]  stimulus [0:`CYCLES-1];
    integer             cycle;
    integer             response;

    // Both clocks run in phase at the 100 MHz shift rate
    `DESIGN dut (
        .clk      (clk),
`ifdef APB_CLOCK
        .pclk     (clk),
`endif
        .scan_en  (1'b1),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    always #5 clk = ~clk;

    // Each cycle scan_out is recorded before the next bit is applied
    initial begin
        $readmemb(`STIMULUS, stimulus);
        response = $fopen(`RESPONSE, "w");
        for (cycle = 0; cycle < `CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            $fdisplay(response, "%b", scan_out);
            scan_in = stimulus[cycle];
        end
        $fclose(response);
        $finish;
    end

endmodule
