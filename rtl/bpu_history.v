// Lookup path history and the direction and indirect table hashes of S0.
module bpu_history (
    input              clk,
    input              start,
    input      [10:0]  source,

    // HISTORY SOURCES
    input      [31:0]  redirect_history,
    input      [31:0]  restart_history,

    // CANDIDATE ADDRESSES, IN SOURCE ORDER
    input      [527:0] candidate_pc,

    // S2 BRANCH TERMS
    input      [5:0]   end1,
    input      [15:0]  term1,
    input      [5:0]   end2,
    input      [15:0]  term2,

    // LOOKUP HISTORY AND HASHES
    output reg [31:0]  history0,
    output     [31:0]  history1,
    output reg [6:0]   dir_index,
    output reg [10:0]  dir_tag,
    output reg [7:0]   ind_index,
    output reg [14:0]  ind_tag
);

    localparam REDIRECT  = 0;
    localparam RESTART   = 1;
    localparam REPLAY    = 2;
    localparam NEXT1     = 3;
    localparam TARGET1   = 4;
    localparam RETURN1   = 5;
    localparam INDIRECT1 = 6;
    localparam TARGET2   = 7;
    localparam LINK2     = 8;
    localparam RETURN2   = 9;
    localparam NEXT2     = 10;

    integer s;

    wire [15:6] pc              = candidate_pc[48*REPLAY+6 +: 10];
    wire [15:0] next1           = candidate_pc[48*NEXT1 +: 16];
    wire [15:6] target1         = candidate_pc[48*TARGET1+6 +: 10];
    wire [15:0] stack_top       = candidate_pc[48*RETURN1 +: 16];
    wire [15:0] indirect_target = candidate_pc[48*INDIRECT1 +: 16];

    // BRANCH TERMS
    // The partition forms its terms with target1 and target2. A return or an
    // indirect branch that goes elsewhere needs its term from the final target.
    wire [15:0] branch1 = {pc[15:6], end1};
    wire [15:0] branch2 = {target1[15:6], end2};

    wire [15:0] term_return1   = branch1 ^ {stack_top[7:0], stack_top[15:8]};
    wire [15:0] term_indirect1 = branch1 ^ {indirect_target[7:0], indirect_target[15:8]};
    wire [15:0] term_link2     = branch2 ^ {next1[7:0], next1[15:8]};
    wire [15:0] term_return2   = branch2 ^ {stack_top[7:0], stack_top[15:8]};

    // CANDIDATE HISTORIES
    wire [31:0] shifted0 = {history0[29:0], 2'b00};
    wire [31:0] shifted1 = {history1[29:0], 2'b00};

    assign history1 = shifted0 ^ {16'd0, term1};

    wire [351:0] candidate_history;

    assign candidate_history[32*REDIRECT  +: 32] = redirect_history;
    assign candidate_history[32*RESTART   +: 32] = restart_history;
    assign candidate_history[32*REPLAY    +: 32] = history0;
    assign candidate_history[32*NEXT1     +: 32] = history0;
    assign candidate_history[32*TARGET1   +: 32] = history1;
    assign candidate_history[32*RETURN1   +: 32] = shifted0 ^ {16'd0, term_return1};
    assign candidate_history[32*INDIRECT1 +: 32] = shifted0 ^ {16'd0, term_indirect1};
    assign candidate_history[32*TARGET2   +: 32] = shifted1 ^ {16'd0, term2};
    assign candidate_history[32*LINK2     +: 32] = shifted1 ^ {16'd0, term_link2};
    assign candidate_history[32*RETURN2   +: 32] = shifted1 ^ {16'd0, term_return2};
    assign candidate_history[32*NEXT2     +: 32] = history1;

    // HASH EACH CANDIDATE, THEN SELECT
    reg [31:0] next_history;
    reg [31:0] h;
    reg [28:6] a;

    always @(*) begin
        next_history = 32'd0;
        dir_index    = 7'd0;
        dir_tag      = 11'd0;
        ind_index    = 8'd0;
        ind_tag      = 15'd0;
        for (s = 0; s < 11; s = s + 1) begin
            h            = candidate_history[32*s +: 32];
            a            = candidate_pc[48*s+6 +: 23];
            next_history = next_history | ({32{source[s]}} & h);
            dir_index    = dir_index | ({7{source[s]}} & (a[14:8] ^ h[6:0] ^ h[13:7]));
            dir_tag      = dir_tag | ({11{source[s]}} & (a[25:15] ^ h[24:14]));
            ind_index    = ind_index | ({8{source[s]}} & (a[13:6] ^ h[7:0] ^ h[15:8]));
            ind_tag      = ind_tag | ({15{source[s]}} & (a[28:14] ^ h[30:16]));
        end
    end

    always @(posedge clk)
        if (start)
            history0 <= next_history;

endmodule
