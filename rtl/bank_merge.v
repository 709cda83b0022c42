// Write-merge buffer of one bank: drain, probe search, insertion and the pending BTB writes.
module bank_merge #(
    parameter MERGE_ENTRIES = 20
) (
    input          clk,
    input          rst_n,

    // INSERTION
    input          insert_btb,
    input  [6:0]   insert_btb_row,
    input  [63:0]  insert_btb_data,
    input          insert_dir,
    input  [6:0]   insert_dir_row,
    input  [1:0]   insert_dir_way,
    input  [15:0]  insert_dir_data,
    input  [15:0]  insert_dir_mask,

    // PROBE
    input          probe_read,
    input          probe_compare,
    input  [1:0]   probe_way,
    output         pending_any,
    output [6:0]   pending_row,      // set to read for the lowest pending entry
    output [6:0]   probe_row,        // set of the probed entry
    output [15:0]  probe_key,        // off1 and tag of the probed entry

    // SPACE
    output         free_two,
    output         free_four,

    // DRAIN, ONE WRITE PER MACRO
    output [4:0]   drain_enable,
    output [6:0]   drain_way_row,
    output [63:0]  drain_way_data,
    output [6:0]   drain_dir_row,
    output [63:0]  drain_dir_data,
    output [63:0]  drain_dir_mask
);

    localparam N = MERGE_ENTRIES;

    // Lowest set bit of a vector.
    function [N-1:0] lowest;
        input [N-1:0] x;
        integer b;
        begin
            for (b = 0; b < N; b = b + 1)
                lowest[b] = x[b] && !(|(x & ~({N{1'b1}} << b)));
        end
    endfunction

    // ENTRIES
    // A direction entry keeps its 16 data bits at [15:0], their mask at
    // [31:16] and the way at [33:32], and is widened at the drain.
    reg [N-1:0]    valid;
    reg [N-1:0]    pending;          // BTB write that waits for its probe
    reg [3*N-1:0]  macro;            // ways 0 to 3, direction table 4
    reg [7*N-1:0]  row;
    reg [64*N-1:0] data;
    reg [N-1:0]    probe_entry;      // one-hot, the entry read by the last probe

    // DRAIN
    // Every macro drains one entry in every cycle and gains at most one, so
    // each entry that is not pending drains in the cycle after it settles.
    // No entry is left for a later write to merge into. A BTB entry settles
    // only by an insertion or a probe compare, which never share a cycle, so
    // at most one BTB entry and one direction entry drain at a time and the
    // four way macros share one write bus.
    wire [N-1:0] drains = valid & ~pending;
    wire [N-1:0] is_dir;

    genvar j;
    generate
        for (j = 0; j < N; j = j + 1) begin : decode
            assign is_dir[j] = macro[3*j + 2];
        end
    endgenerate

    wire [N-1:0] way_drain = drains & ~is_dir;
    wire [N-1:0] dir_drain = drains & is_dir;
    reg  [6:0]   way_row_or;
    reg  [63:0]  way_data_or;
    reg  [1:0]   way_or;
    reg  [6:0]   dir_row_or;
    reg  [33:0]  dir_data_or;
    integer      drain_entry;

    always @(*) begin
        way_row_or  = 7'd0;
        way_data_or = 64'd0;
        way_or      = 2'd0;
        dir_row_or  = 7'd0;
        dir_data_or = 34'd0;
        for (drain_entry = 0; drain_entry < N; drain_entry = drain_entry + 1) begin
            way_row_or  = way_row_or | ({7{way_drain[drain_entry]}} & row[7*drain_entry +: 7]);
            way_data_or = way_data_or | ({64{way_drain[drain_entry]}} & data[64*drain_entry +: 64]);
            way_or      = way_or | ({2{way_drain[drain_entry]}} & macro[3*drain_entry +: 2]);
            dir_row_or  = dir_row_or | ({7{dir_drain[drain_entry]}} & row[7*drain_entry +: 7]);
            dir_data_or = dir_data_or | ({34{dir_drain[drain_entry]}} & data[64*drain_entry +: 34]);
        end
    end

    wire       way_write = |way_drain;
    wire [5:0] dir_shift = {dir_data_or[33:32], 4'd0};

    assign drain_enable   = {|dir_drain, way_write && (way_or == 2'd3), way_write && (way_or == 2'd2), way_write && (way_or == 2'd1), way_write && (way_or == 2'd0)};
    assign drain_way_row  = way_row_or;
    assign drain_way_data = way_data_or;
    assign drain_dir_row  = dir_row_or;
    assign drain_dir_data = {48'd0, dir_data_or[15:0]} << dir_shift;
    assign drain_dir_mask = {48'd0, dir_data_or[31:16]} << dir_shift;

    // PROBED ENTRY
    reg [6:0]  probed_row;
    reg [15:0] probed_key;
    integer    probed;

    always @(*) begin
        probed_row = 7'd0;
        probed_key = 16'd0;
        for (probed = 0; probed < N; probed = probed + 1) begin
            probed_row = probed_row | ({7{probe_entry[probed]}} & row[7*probed +: 7]);
            probed_key = probed_key | ({16{probe_entry[probed]}} & data[64*probed +: 16]);
        end
    end

    assign probe_row = probed_row;
    assign probe_key = probed_key;

    // NEXT PROBE
    wire [N-1:0] pending_first = lowest(pending);
    reg  [6:0]   pending_row_or;
    integer      waiting;

    always @(*) begin
        pending_row_or = 7'd0;
        for (waiting = 0; waiting < N; waiting = waiting + 1) begin
            pending_row_or = pending_row_or | ({7{pending_first[waiting]}} & row[7*waiting +: 7]);
        end
    end

    assign pending_any = |pending;
    assign pending_row = pending_row_or;

    always @(posedge clk) begin
        if (probe_read)
            probe_entry <= pending_first;
    end

    // PROBE COMPARE
    wire [N-1:0] resolve = {N{probe_compare}} & probe_entry;

    // INSERTION
    wire [N-1:0] free        = ~valid;
    wire [N-1:0] free_first  = lowest(free);
    wire [N-1:0] free_second = lowest(free & ~free_first);

    wire [N-1:0] same_branch;

    generate
        for (j = 0; j < N; j = j + 1) begin : search
            assign same_branch[j] = (row[7*j +: 7] == insert_btb_row) && (data[64*j +: 16] == insert_btb_data[15:0]);
        end
    endgenerate

    // A branch has at most one entry. A later write of it takes over its
    // pending entry, or the way of its entry that drains now. Any other BTB
    // write waits for a probe of its set, which finds the way that holds its
    // branch, so that writes of one branch land in arrival order and in one
    // way.
    wire [N-1:0] replace    = {N{insert_btb}} & pending & same_branch;
    wire         drain_same = way_write && (way_row_or == insert_btb_row) && (way_data_or[15:0] == insert_btb_data[15:0]);
    wire         btb_new    = insert_btb && !(|replace);
    wire         new_find   = !drain_same;
    wire [N-1:0] new_btb = {N{btb_new}} & free_first;
    wire [N-1:0] new_dir = {N{insert_dir}} & (btb_new ? free_second : free_first);

    wire [63:0] dir_entry = {30'd0, insert_dir_way, insert_dir_mask, insert_dir_data};

    // SPACE
    // Free entries are counted in a balanced tree of saturating thermometer
    // codes, bit t meaning at least t + 1 free. The count is taken from the
    // next state and registered, because update_ready leaves the partition
    // early in the cycle.
    localparam LEAVES = 32;

    wire [N-1:0] valid_next = {N{rst_n}} & (new_btb | new_dir | (valid & ~drains));

    wire [8*LEAVES-1:8] count_tree;

    genvar n;
    generate
        for (n = 0; n < LEAVES; n = n + 1) begin : leaf
            if (n < N) begin : used
                assign count_tree[4*(LEAVES + n) +: 4] = {3'd0, !valid_next[n]};
            end else begin : unused
                assign count_tree[4*(LEAVES + n) +: 4] = 4'd0;
            end
        end

        for (n = 2; n < LEAVES; n = n + 1) begin : node
            wire [3:0] a = count_tree[4*(2*n) +: 4];
            wire [3:0] b = count_tree[4*(2*n + 1) +: 4];

            assign count_tree[4*n +: 4] = {a[3] || b[3] || (a[2] && b[0]) || (a[1] && b[1]) || (a[0] && b[2]),
                                           a[2] || b[2] || (a[1] && b[0]) || (a[0] && b[1]),
                                           a[1] || b[1] || (a[0] && b[0]),
                                           a[0] || b[0]};
        end
    endgenerate

    wire [3:0] lower_half = count_tree[11:8];
    wire [3:0] upper_half = count_tree[15:12];

    wire free_two_next  = lower_half[1] || upper_half[1] || (lower_half[0] && upper_half[0]);
    wire free_four_next = lower_half[3] || upper_half[3] || (lower_half[2] && upper_half[0]) || (lower_half[1] && upper_half[1]) || (lower_half[0] && upper_half[2]);

    reg free_two_q;
    reg free_four_q;

    always @(posedge clk) begin
        free_two_q  <= free_two_next;
        free_four_q <= free_four_next;
    end

    assign free_two  = free_two_q;
    assign free_four = free_four_q;

    // ENTRY UPDATE
    generate
        for (j = 0; j < N; j = j + 1) begin : entry
            wire allocate = new_btb[j] || new_dir[j];

            always @(posedge clk) begin
                if (!rst_n || allocate || drains[j])
                    valid[j] <= rst_n && allocate;
            end

            always @(posedge clk) begin
                if (!rst_n || allocate || resolve[j])
                    pending[j] <= rst_n && new_btb[j] && new_find;
            end

            always @(posedge clk) begin
                if (allocate || resolve[j])
                    macro[3*j +: 3] <= new_btb[j] ? {1'b0, way_or} : new_dir[j] ? 3'd4 : {1'b0, probe_way};
            end

            always @(posedge clk) begin
                if (allocate)
                    row[7*j +: 7] <= new_btb[j] ? insert_btb_row : insert_dir_row;
            end

            always @(posedge clk) begin
                if (new_btb[j] || new_dir[j] || replace[j])
                    data[64*j +: 64] <= new_dir[j] ? dir_entry : insert_btb_data;
            end
        end
    endgenerate

endmodule
