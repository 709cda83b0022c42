// Lookup stage S1: way and direction compare, branch 1 select and the result registers.
module bank_lookup (
    input             clk,
    input             rst_n,

    // S0 FROM THE TOP
    input             lookup_enable,
    input      [47:0] lookup_pc,
    input      [6:0]  lookup_dir_index,
    input      [10:0] lookup_dir_tag,
    input      [7:0]  clear_count,

    // SRAM READ DATA
    input      [255:0] way_data,
    input      [63:0]  dir_data,

    // PSEUDO-LRU TOUCH
    output            touch,
    output     [6:0]  touch_set,
    output     [1:0]  touch_way,

    // RESULT
    output reg        result_hit,
    output reg [1:0]  result_way,
    output reg [2:0]  result_type1,
    output reg [5:0]  result_end1,
    output reg [47:0] result_target1,
    output reg [47:0] result_next1,
    output reg [15:0] result_term1,
    output reg        result_valid2,
    output reg [2:0]  result_type2,
    output reg [5:0]  result_end2,
    output reg [47:0] result_target2,
    output reg [47:0] result_next2,
    output reg [15:0] result_term2,
    output reg        result_dir_hit,
    output reg [1:0]  result_dir_ctr1,
    output reg [1:0]  result_dir_ctr2
);

    // S0 REGISTERS
    // The address group has no load enable, because lookup_enable arrives as
    // late as lookup_pc and would not meet the setup of a clock gate.
    reg        active;
    reg [47:0] pc;
    reg [6:0]  dir_index;
    reg [10:0] dir_tag;
    reg [7:0]  read_count;   // k in the read cycle

    always @(posedge clk) begin
        active <= rst_n && lookup_enable;
    end

    always @(posedge clk) begin
        pc         <= lookup_pc;
        dir_index  <= lookup_dir_index;
        dir_tag    <= lookup_dir_tag;
        read_count <= clear_count;
    end

    // CLEARED ROWS
    wire set_cleared = {1'b0, pc[14:8]} < read_count;
    wire dir_cleared = {1'b0, dir_index} < read_count;

    // ADDRESS INCREMENTS
    // These depend on the registered address only and settle while the SRAMs
    // are read, so no carry chain follows the way select.
    wire [29:0] region_next = pc[47:18] + 30'd1;
    wire [12:0] middle_next = {1'b0, pc[17:6]} + 13'd1;
    wire [41:0] line_next   = {middle_next[12] ? region_next : pc[47:18], middle_next[11:0]};

    // PER WAY
    wire [3:0]   hit;
    wire [23:0]  offset1;
    wire [3:0]   dir_match;
    wire [3:0]   wrap1;
    wire [3:0]   wrap2;
    wire [3:0]   usable2;
    wire [23:0]  next1_low;
    wire [71:0]  next2_low;
    wire [63:0]  term2_way;

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : way
            wire [61:0] entry   = way_data[64*w +: 62];
            wire [9:0]  tag     = entry[9:0];
            wire [5:0]  off1    = entry[15:10];
            wire [2:0]  type1   = entry[18:16];
            wire [17:0] tgt1    = entry[36:19];
            wire [5:0]  off2    = entry[42:37];
            wire [2:0]  type2   = entry[45:43];
            wire [15:0] tgt2    = entry[61:46];
            wire        dir_set = dir_data[16*w + 15];
            wire [10:0] dir_way = dir_data[16*w + 4 +: 11];

            assign hit[w]                = set_cleared && (type1 != 3'd0) && (tag == pc[24:15]) && (off1 >= pc[5:0]);
            assign offset1[6*w +: 6]     = off1;
            assign dir_match[w]          = dir_cleared && dir_set && (dir_way == dir_tag);

            // branch 2 lies in the line of target 1
            assign usable2[w]            = (type2 != 3'd0) && (off2 >= tgt1[5:0]);

            // fall-through of branch 1 and branch 2 below the region
            assign wrap1[w]              = &off1;
            assign next1_low[6*w +: 6]   = off1 + 6'd1;
            assign wrap2[w]              = &{tgt1[17:6], off2};
            assign next2_low[18*w +: 18] = {tgt1[17:6], off2} + 18'd1;

            assign term2_way[16*w +: 16] = {tgt1[15:6], off2} ^ {tgt2[7:0], tgt2[15:8]};
        end
    endgenerate

    // LOWEST OFFSET, THEN LOWEST WAY
    wire [5:0] offset_way0 = offset1[5:0];
    wire [5:0] offset_way1 = offset1[11:6];
    wire [5:0] offset_way2 = offset1[17:12];
    wire [5:0] offset_way3 = offset1[23:18];

    wire first01 = offset_way0 <= offset_way1;
    wire first02 = offset_way0 <= offset_way2;
    wire first03 = offset_way0 <= offset_way3;
    wire first12 = offset_way1 <= offset_way2;
    wire first13 = offset_way1 <= offset_way3;
    wire first23 = offset_way2 <= offset_way3;

    wire [3:0] select;

    assign select[0] = hit[0] && (!hit[1] || first01) && (!hit[2] || first02) && (!hit[3] || first03);
    assign select[1] = hit[1] && (!hit[0] || !first01) && (!hit[2] || first12) && (!hit[3] || first13);
    assign select[2] = hit[2] && (!hit[0] || !first02) && (!hit[1] || !first12) && (!hit[3] || first23);
    assign select[3] = hit[3] && (!hit[0] || !first03) && (!hit[1] || !first13) && (!hit[2] || !first23);

    // SELECTED WAY
    reg [63:0] chosen;
    reg [15:0] chosen_dir;
    reg        dir_hit;
    reg        usable;
    reg        carry1;
    reg        carry2;
    reg [5:0]  low1;
    reg [17:0] low2;
    reg [15:0] term2;
    integer    i;

    always @(*) begin
        chosen     = 64'd0;
        chosen_dir = 16'd0;
        dir_hit    = 1'b0;
        usable     = 1'b0;
        carry1     = 1'b0;
        carry2     = 1'b0;
        low1       = 6'd0;
        low2       = 18'd0;
        term2      = 16'd0;
        for (i = 0; i < 4; i = i + 1) begin
            chosen     = chosen | ({64{select[i]}} & way_data[64*i +: 64]);
            chosen_dir = chosen_dir | ({16{select[i] && dir_match[i]}} & dir_data[16*i +: 16]);
            dir_hit    = dir_hit | (select[i] && dir_match[i]);
            usable     = usable | (select[i] && usable2[i]);
            carry1     = carry1 | (select[i] && wrap1[i]);
            carry2     = carry2 | (select[i] && wrap2[i]);
            low1       = low1 | ({6{select[i]}} & next1_low[6*i +: 6]);
            low2       = low2 | ({18{select[i]}} & next2_low[18*i +: 18]);
            term2      = term2 | ({16{select[i]}} & term2_way[16*i +: 16]);
        end
    end

    wire        hit_any = |select;
    wire [5:0]  end1    = chosen[15:10] | {6{!hit_any}};
    wire [17:0] target1_low = chosen[36:19];
    wire [47:0] target1 = {pc[47:18], target1_low};
    wire [47:0] target2 = {pc[47:18], chosen[63:46]};
    wire [47:0] next1   = {(carry1 || !hit_any) ? line_next : pc[47:6], low1};
    wire [47:0] next2   = {carry2 ? region_next : pc[47:18], low2};
    wire [15:0] term1   = {pc[15:6], chosen[15:10]} ^ {target1_low[7:0], target1_low[15:8]};

    // PSEUDO-LRU TOUCH
    wire [1:0] way_number = {select[2] || select[3], select[1] || select[3]};

    assign touch     = active && hit_any;
    assign touch_set = pc[14:8];
    assign touch_way = way_number;

    // RESULT REGISTERS
    // Only the fields that the top decides on are reset, the rest is payload.
    always @(posedge clk) begin
        if (!rst_n || active) begin
            result_hit     <= rst_n && hit_any;
            result_type1   <= rst_n ? chosen[18:16] : 3'd0;
            result_valid2  <= rst_n && usable;
            result_type2   <= rst_n ? chosen[45:43] : 3'd0;
            result_dir_hit <= rst_n && dir_hit;
        end
    end

    always @(posedge clk) begin
        if (active) begin
            result_way      <= way_number;
            result_end1     <= end1;
            result_target1  <= target1;
            result_next1    <= next1;
            result_term1    <= term1;
            result_end2     <= chosen[42:37];
            result_target2  <= target2;
            result_next2    <= next2;
            result_term2    <= term2;
            result_dir_ctr1 <= chosen_dir[1:0];
            result_dir_ctr2 <= chosen_dir[3:2];
        end
    end

endmodule
