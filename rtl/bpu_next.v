// Lookup loop control: S0 source select, S2 decisions and the next lookup address.
module bpu_next (
    input              clk,
    input              rst_n,

    // REDIRECT PINS
    input              redirect_valid,
    input      [47:0]  redirect_pc,
    input      [35:0]  redirect_checkpoint,

    // PARTITION RESULTS, BANK N IN SLICE N
    input      [3:0]   result_hit,
    input      [7:0]   result_way,
    input      [11:0]  result_type1,
    input      [23:0]  result_end1,
    input      [191:0] result_target1,
    input      [191:0] result_next1,
    input      [63:0]  result_term1,
    input      [3:0]   result_valid2,
    input      [11:0]  result_type2,
    input      [23:0]  result_end2,
    input      [191:0] result_target2,
    input      [191:0] result_next2,
    input      [63:0]  result_term2,
    input      [3:0]   result_dir_hit,
    input      [7:0]   result_dir_ctr1,
    input      [7:0]   result_dir_ctr2,

    // LOOKUP TO THE PARTITIONS
    output reg [3:0]   lookup_enable,
    output reg [47:0]  lookup_pc,
    output reg         lookup_free,
    output             lookup_redirect,

    // FROM THE OTHER UNITS
    input              single_block,
    input              output_full,        // S3 and the output register both hold a prediction
    input              trim,
    input      [47:0]  trim_pc,
    input      [31:0]  trim_history,
    input      [3:0]   trim_pointer,
    input      [47:0]  stack_top,
    input              indirect_hit,
    input      [47:0]  indirect_target,

    // S0
    output             start,
    output     [10:0]  source,
    output     [5:0]   pointer_select,     // redirect, restart, minus one, same, plus one, plus two
    output     [31:0]  redirect_history,
    output     [3:0]   redirect_pointer,
    output reg [31:0]  restart_history,
    output reg [3:0]   restart_pointer,
    output             redirect_active,
    output reg         s1_valid,
    output     [527:0] candidate,          // next lookup address of every source

    // S2 LOOKUP AND SELECTED RESULT
    output reg [47:0]  pc,
    output reg [5:0]   end1,
    output reg [47:0]  target1,
    output reg [47:0]  next1,
    output reg [15:0]  term1,
    output reg [5:0]   end2,
    output reg [47:0]  next2,
    output reg [15:0]  term2,

    // S2 DECISIONS
    output             base_read,
    output             base_condition1,
    output             base_condition2,
    output             complete,
    output             two_block,
    output             taken1,
    output             taken2,
    output reg [2:0]   type1,
    output reg [2:0]   type2,
    output     [1:0]   block_way,
    output             block_dir_hit,
    output     [1:0]   block_dir_ctr1,
    output     [1:0]   block_dir_ctr2,
    output             block_indirect_hit,
    output             assumed1,
    output             assumed2,
    output             call1,
    output             push1,
    output             push2,

    // EVENT COUNTS
    output             count_lookup,
    output             count_btb_hit,
    output             count_conflict
);

    // S0 source order, shared with the history unit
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

    integer b;
    integer s;

    // REDIRECT REGISTER
    reg        redirect_valid_q;
    reg [47:0] redirect_pc_q;
    reg [35:0] redirect_checkpoint_q;

    always @(posedge clk) begin
        redirect_valid_q      <= rst_n && redirect_valid;
        redirect_pc_q         <= redirect_pc;
        redirect_checkpoint_q <= redirect_checkpoint;
    end

    assign redirect_active  = redirect_valid_q;
    assign lookup_redirect  = redirect_valid_q;
    assign redirect_history = redirect_checkpoint_q[31:0];
    assign redirect_pointer = redirect_checkpoint_q[35:32];

    // RESTART REGISTER
    reg        restart_valid_q;
    reg [47:0] restart_pc;

    always @(posedge clk)
        restart_valid_q <= rst_n && trim;

    always @(posedge clk)
        if (trim) begin
            restart_pc      <= trim_pc;
            restart_history <= trim_history;
            restart_pointer <= trim_pointer;
        end

    // STAGE VALIDS
    reg       s2_valid;
    reg [3:0] bank;

    always @(posedge clk) begin
        s1_valid    <= rst_n && start;
        s2_valid    <= rst_n && s1_valid && !redirect_valid_q && !trim;
        lookup_free <= rst_n && !(s1_valid && !redirect_valid_q);
    end

    always @(posedge clk)
        if (start) begin
            pc   <= lookup_pc;
            bank <= lookup_enable;
        end

    // BANK SELECT
    reg        hit;
    reg [1:0]  way;
    reg        valid2;
    reg        dir_hit;
    reg [47:0] target2;
    reg [1:0]  dir_ctr1;
    reg [1:0]  dir_ctr2;

    always @(*) begin
        hit      = |(result_hit & bank);
        valid2   = |(result_valid2 & bank);
        dir_hit  = |(result_dir_hit & bank);
        way      = 2'd0;
        type1    = 3'd0;
        end1     = 6'd0;
        target1  = 48'd0;
        next1    = 48'd0;
        term1    = 16'd0;
        type2    = 3'd0;
        end2     = 6'd0;
        target2  = 48'd0;
        next2    = 48'd0;
        term2    = 16'd0;
        dir_ctr1 = 2'd0;
        dir_ctr2 = 2'd0;
        for (b = 0; b < 4; b = b + 1) begin
            way      = way | ({2{bank[b]}} & result_way[2*b +: 2]);
            type1    = type1 | ({3{bank[b]}} & result_type1[3*b +: 3]);
            end1     = end1 | ({6{bank[b]}} & result_end1[6*b +: 6]);
            target1  = target1 | ({48{bank[b]}} & result_target1[48*b +: 48]);
            next1    = next1 | ({48{bank[b]}} & result_next1[48*b +: 48]);
            term1    = term1 | ({16{bank[b]}} & result_term1[16*b +: 16]);
            type2    = type2 | ({3{bank[b]}} & result_type2[3*b +: 3]);
            end2     = end2 | ({6{bank[b]}} & result_end2[6*b +: 6]);
            target2  = target2 | ({48{bank[b]}} & result_target2[48*b +: 48]);
            next2    = next2 | ({48{bank[b]}} & result_next2[48*b +: 48]);
            term2    = term2 | ({16{bank[b]}} & result_term2[16*b +: 16]);
            dir_ctr1 = dir_ctr1 | ({2{bank[b]}} & result_dir_ctr1[2*b +: 2]);
            dir_ctr2 = dir_ctr2 | ({2{bank[b]}} & result_dir_ctr2[2*b +: 2]);
        end
    end

    // TYPE DECODE
    wire conditional1   = type1 == 3'd1;
    wire direct1        = !type1[2] && (type1[1:0] != 2'd0);
    wire return1        = type1 == 3'd4;
    wire indirect1      = type1 == 3'd5 || type1 == 3'd6;
    wire indirect_call1 = type1 == 3'd6;
    wire conditional2   = type2 == 3'd1;
    wire call2          = type2 == 3'd3;
    wire return2        = type2 == 3'd4;
    wire indirect2      = type2 == 3'd5 || type2 == 3'd6;

    assign call1 = type1 == 3'd3;

    // S2 DECISIONS
    wire s2_active = s2_valid && !redirect_valid_q;
    wire replay    = s2_active && output_full;
    wire conflict  = conditional1 && conditional2 && (pc[6] == target1[6]);
    wire two_ready = taken1 && direct1 && valid2 && !indirect2 && !single_block;
    wire single    = taken1 && !two_block;

    assign complete  = s2_active && !output_full;
    assign taken1    = hit && !(conditional1 && dir_hit && !dir_ctr1[1]);
    assign two_block = two_ready && !conflict;
    assign taken2    = !(conditional2 && dir_hit && !dir_ctr2[1]);

    // S0 SOURCES
    // The restart register and an active S2 never meet, because a trim kills
    // the lookup that S2 would hold; the priority is kept anyway.
    wire follow = complete && !restart_valid_q;

    assign source[REDIRECT]  = redirect_valid_q;
    assign source[RESTART]   = restart_valid_q && !redirect_valid_q;
    assign source[REPLAY]    = replay && !restart_valid_q;
    assign source[NEXT1]     = follow && !taken1;
    assign source[TARGET1]   = follow && single && !return1 && !(indirect1 && indirect_hit);
    assign source[RETURN1]   = follow && single && return1;
    assign source[INDIRECT1] = follow && single && indirect1 && indirect_hit;
    assign source[TARGET2]   = follow && two_block && taken2 && !return2;
    assign source[LINK2]     = follow && two_block && taken2 && return2 && call1;
    assign source[RETURN2]   = follow && two_block && taken2 && return2 && !call1;
    assign source[NEXT2]     = follow && two_block && !taken2;

    assign start = redirect_valid_q || restart_valid_q || s2_active;

    // STACK POINTER STEP
    wire push_first = call1 || indirect_call1;

    assign pointer_select[0] = source[REDIRECT];
    assign pointer_select[1] = source[RESTART];
    assign pointer_select[2] = source[RETURN1] || source[RETURN2];
    assign pointer_select[3] = source[REPLAY] || source[NEXT1] || source[LINK2] || (source[TARGET1] && !push_first) || (source[INDIRECT1] && !indirect_call1) || (source[TARGET2] && !call1 && !call2) || (source[NEXT2] && !call1);
    assign pointer_select[4] = (source[TARGET1] && push_first) || (source[INDIRECT1] && indirect_call1) || (source[TARGET2] && (call1 ^ call2)) || (source[NEXT2] && call1);
    assign pointer_select[5] = source[TARGET2] && call1 && call2;

    assign push1 = complete && taken1 && push_first;
    assign push2 = complete && two_block && taken2 && call2;

    // NEXT LOOKUP ADDRESS
    assign candidate[48*REDIRECT  +: 48] = redirect_pc_q;
    assign candidate[48*RESTART   +: 48] = restart_pc;
    assign candidate[48*REPLAY    +: 48] = pc;
    assign candidate[48*NEXT1     +: 48] = next1;
    assign candidate[48*TARGET1   +: 48] = target1;
    assign candidate[48*RETURN1   +: 48] = stack_top;
    assign candidate[48*INDIRECT1 +: 48] = indirect_target;
    assign candidate[48*TARGET2   +: 48] = target2;
    assign candidate[48*LINK2     +: 48] = next1;
    assign candidate[48*RETURN2   +: 48] = stack_top;
    assign candidate[48*NEXT2     +: 48] = next2;

    always @(*) begin
        lookup_pc     = 48'd0;
        lookup_enable = 4'd0;
        for (s = 0; s < 11; s = s + 1) begin
            lookup_pc     = lookup_pc | ({48{source[s]}} & candidate[48*s +: 48]);
            lookup_enable = lookup_enable | ({4{source[s]}} & (4'd1 << candidate[48*s+6 +: 2]));
        end
    end

    // S3 FIELDS
    assign block_way          = hit ? way : 2'd0;
    assign block_dir_hit      = hit && dir_hit;
    assign block_dir_ctr1     = block_dir_hit ? dir_ctr1 : 2'd0;
    assign block_dir_ctr2     = block_dir_hit ? dir_ctr2 : 2'd0;
    assign block_indirect_hit = indirect1 && indirect_hit;
    assign assumed1           = conditional1 && !dir_hit;
    assign assumed2           = two_block && conditional2 && !dir_hit;

    // BASE READS
    assign base_read       = s2_active;
    assign base_condition1 = conditional1;
    assign base_condition2 = two_block && conditional2;

    // EVENT COUNTS
    assign count_lookup   = complete;
    assign count_btb_hit  = complete && hit;
    assign count_conflict = complete && two_ready && conflict;

endmodule
