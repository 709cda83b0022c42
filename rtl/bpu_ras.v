// Return stack of 16 entries with the stack pointer carried by each lookup.
module bpu_ras (
    input             clk,
    input             rst_n,

    // S0 POINTER
    input             start,
    input      [5:0]  pointer_select,   // redirect, restart, minus one, same, plus one, plus two
    input      [3:0]  redirect_pointer,
    input      [3:0]  restart_pointer,

    // S2 PUSHES
    input             call1,
    input             push1,
    input             push2,
    input      [47:0] next1,
    input      [47:0] next2,

    output reg [3:0]  pointer0,
    output     [3:0]  pointer1,
    output     [47:0] stack_top
);

    reg [767:0] stack;            // entry e at [48e+47:48e]

    wire [3:0] pointer_down = pointer0 - 4'd1;
    wire [3:0] pointer_up   = pointer0 + 4'd1;
    wire [3:0] pointer_up2  = pointer0 + 4'd2;

    // LOOKUP POINTER
    wire [3:0] next_pointer = ({4{pointer_select[0]}} & redirect_pointer)
                            | ({4{pointer_select[1]}} & restart_pointer)
                            | ({4{pointer_select[2]}} & pointer_down)
                            | ({4{pointer_select[3]}} & pointer0)
                            | ({4{pointer_select[4]}} & pointer_up)
                            | ({4{pointer_select[5]}} & pointer_up2);

    always @(posedge clk)
        if (start)
            pointer0 <= next_pointer;

    // Branch 1 moves the pointer only when it is a taken call in a two-block
    // prediction, because a return or an indirect branch gives one block.
    assign pointer1  = call1 ? pointer_up : pointer0;
    assign stack_top = stack[48*pointer0 +: 48];

    // PUSHES
    // A call as branch 1 writes entry p0 + 1, and a call as branch 2 writes
    // the entry above branch 1's pointer, so the two never meet.
    wire [3:0] push2_entry = call1 ? pointer_up2 : pointer_up;

    genvar e;

    generate
        for (e = 0; e < 16; e = e + 1) begin : entry
            wire write1 = push1 && pointer_up == e;
            wire write2 = push2 && push2_entry == e;

            always @(posedge clk)
                if (!rst_n || write1 || write2)
                    stack[48*e +: 48] <= !rst_n ? 48'd0 : write2 ? next2 : next1;
        end
    endgenerate

endmodule
