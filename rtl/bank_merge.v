// Write-merge buffer of one bank: drain, probe search and merge, insertion.
module bank_merge #(
    parameter MERGE_ENTRIES = 16
) (
    input          clk,
    input          rst_n,

    // INSERTION
    input          insert_btb,
    input          insert_btb_find,
    input  [1:0]   insert_btb_way,
    input  [6:0]   insert_btb_row,
    input  [63:0]  insert_btb_data,
    input          insert_dir,
    input  [6:0]   insert_dir_row,
    input  [63:0]  insert_dir_data,
    input  [63:0]  insert_dir_mask,

    // PROBE
    input          probe_read,
    input          probe_compare,
    input  [1:0]   probe_way,
    output         pending_any,
    output [6:0]   pending_row,      // set to read for the lowest pending entry
    output [6:0]   probe_row,        // set of the probed entry
    output [15:0]  probe_key,        // off1 and tag of the probed entry
    output         buffer_match,
    output [1:0]   buffer_way,

    // SPACE
    output         free_two,
    output         free_four,

    // DRAIN, ONE WRITE PER MACRO
    output [4:0]   drain_enable,
    output [34:0]  drain_row,
    output [319:0] drain_data,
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
    reg [N-1:0]    valid;
    reg [N-1:0]    pending;          // BTB write whose way is still to be found
    reg [3*N-1:0]  macro;            // ways 0 to 3, direction table 4
    reg [7*N-1:0]  row;
    reg [64*N-1:0] data;
    reg [64*N-1:0] mask;
    reg [N-1:0]    probe_entry;      // one-hot, the entry read by the last probe

    // ENTRY DECODE
    wire [N-1:0] settled = valid & ~pending;
    wire [N-1:0] is_btb;
    wire [N-1:0] is_dir;
    wire [N-1:0] way_hit;
    wire [N-1:0] probe_way_hit;

    genvar j;
    generate
        for (j = 0; j < N; j = j + 1) begin : decode
            wire [2:0] entry_macro = macro[3*j +: 3];

            assign is_btb[j]        = !entry_macro[2];
            assign is_dir[j]        = entry_macro[2];
            assign way_hit[j]       = entry_macro == {1'b0, insert_btb_way};
            assign probe_way_hit[j] = entry_macro == {1'b0, probe_way};
        end
    endgenerate

    // DRAIN
    wire [5*N-1:0] drain_first;
    wire [N-1:0]   drains;

    genvar m;
    generate
        for (m = 0; m < 5; m = m + 1) begin : drain
            wire [N-1:0] candidate;

            for (j = 0; j < N; j = j + 1) begin : entry
                assign candidate[j] = settled[j] && (macro[3*j +: 3] == m);
            end

            assign drain_first[N*m +: N] = lowest(candidate);
            assign drain_enable[m]       = |candidate;
        end
    endgenerate

    assign drains = drain_first[0 +: N] | drain_first[N +: N] | drain_first[2*N +: N] | drain_first[3*N +: N] | drain_first[4*N +: N];

    reg [34:0]  drain_row_or;
    reg [319:0] drain_data_or;
    reg [63:0]  drain_mask_or;
    integer     drain_macro;
    integer     drain_entry;

    always @(*) begin
        drain_row_or  = 35'd0;
        drain_data_or = 320'd0;
        drain_mask_or = 64'd0;
        for (drain_macro = 0; drain_macro < 5; drain_macro = drain_macro + 1) begin
            for (drain_entry = 0; drain_entry < N; drain_entry = drain_entry + 1) begin
                drain_row_or[7*drain_macro +: 7]   = drain_row_or[7*drain_macro +: 7] | ({7{drain_first[N*drain_macro + drain_entry]}} & row[7*drain_entry +: 7]);
                drain_data_or[64*drain_macro +: 64] = drain_data_or[64*drain_macro +: 64] | ({64{drain_first[N*drain_macro + drain_entry]}} & data[64*drain_entry +: 64]);
            end
        end
        for (drain_entry = 0; drain_entry < N; drain_entry = drain_entry + 1) begin
            drain_mask_or = drain_mask_or | ({64{drain_first[4*N + drain_entry]}} & mask[64*drain_entry +: 64]);
        end
    end

    assign drain_row      = drain_row_or;
    assign drain_data     = drain_data_or;
    assign drain_dir_mask = drain_mask_or;

    // PROBED ENTRY
    reg [6:0]  probed_row;
    reg [63:0] probed_data;
    integer    probed;

    always @(*) begin
        probed_row  = 7'd0;
        probed_data = 64'd0;
        for (probed = 0; probed < N; probed = probed + 1) begin
            probed_row  = probed_row | ({7{probe_entry[probed]}} & row[7*probed +: 7]);
            probed_data = probed_data | ({64{probe_entry[probed]}} & data[64*probed +: 64]);
        end
    end

    assign probe_row = probed_row;
    assign probe_key = probed_data[15:0];

    // NEXT PROBE
    wire [N-1:0] pending_first = lowest(valid & pending);
    reg  [6:0]   pending_row_or;
    integer      waiting;

    always @(*) begin
        pending_row_or = 7'd0;
        for (waiting = 0; waiting < N; waiting = waiting + 1) begin
            pending_row_or = pending_row_or | ({7{pending_first[waiting]}} & row[7*waiting +: 7]);
        end
    end

    assign pending_any = |(valid & pending);
    assign pending_row = pending_row_or;

    always @(posedge clk) begin
        if (probe_read)
            probe_entry <= pending_first;
    end

    // SEARCH
    // A probe compare and an insertion never share a cycle, so one set of
    // row and key comparators serves both.
    wire [6:0]  search_row = probe_compare ? probed_row : insert_btb_row;
    wire [15:0] search_key = probe_compare ? probed_data[15:0] : insert_btb_data[15:0];
    wire [N-1:0] row_hit;
    wire [N-1:0] key_hit;
    wire [N-1:0] dir_row_hit;

    generate
        for (j = 0; j < N; j = j + 1) begin : search
            assign row_hit[j]     = row[7*j +: 7] == search_row;
            assign key_hit[j]     = data[64*j +: 16] == search_key;
            assign dir_row_hit[j] = row[7*j +: 7] == insert_dir_row;
        end
    endgenerate

    wire [N-1:0] staying = settled & ~drains;
    wire [N-1:0] same_btb = settled & is_btb & row_hit & key_hit;

    // PROBE COMPARE
    wire [N-1:0] buffer_first = lowest(same_btb);
    reg  [1:0]   buffer_way_or;
    integer      buffered;

    always @(*) begin
        buffer_way_or = 2'd0;
        for (buffered = 0; buffered < N; buffered = buffered + 1) begin
            buffer_way_or = buffer_way_or | ({2{buffer_first[buffered]}} & macro[3*buffered +: 2]);
        end
    end

    assign buffer_match = |same_btb;
    assign buffer_way   = buffer_way_or;

    wire [N-1:0] probe_target = {N{probe_compare}} & staying & probe_way_hit & row_hit;
    wire         probe_merge  = |probe_target;
    wire [N-1:0] probe_done   = {N{probe_compare}} & probe_entry;

    // INSERTION
    wire [N-1:0] free         = ~valid;
    wire [N-1:0] free_first   = lowest(free);
    wire [N-1:0] free_second  = lowest(free & ~free_first);

    wire [N-1:0] known_target   = staying & way_hit & row_hit;
    wire [N-1:0] pending_target = valid & pending & row_hit & key_hit;
    wire [N-1:0] found_target   = lowest(same_btb & ~drains);
    wire         pending_same   = |pending_target;
    wire [N-1:0] find_target    = pending_same ? pending_target : found_target;
    wire [N-1:0] btb_target     = {N{insert_btb}} & (insert_btb_find ? find_target : known_target);
    wire         btb_new        = insert_btb && !(|btb_target);
    wire [N-1:0] dir_target     = {N{insert_dir}} & staying & is_dir & dir_row_hit;
    wire         dir_new        = insert_dir && !(|dir_target);

    wire [N-1:0] new_btb = {N{btb_new}} & free_first;
    wire [N-1:0] new_dir = {N{dir_new}} & (btb_new ? free_second : free_first);

    // SPACE
    // Free entries are counted in a balanced tree of saturating thermometer
    // codes, bit t meaning at least t + 1 free.
    localparam LEAVES = 32;

    wire [8*LEAVES-1:8] count_tree;

    genvar n;
    generate
        for (n = 0; n < LEAVES; n = n + 1) begin : leaf
            if (n < N) begin : used
                assign count_tree[4*(LEAVES + n) +: 4] = {3'd0, free[n]};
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

    assign free_two  = lower_half[1] || upper_half[1] || (lower_half[0] && upper_half[0]);
    assign free_four = lower_half[3] || upper_half[3] || (lower_half[2] && upper_half[0]) || (lower_half[1] && upper_half[1]) || (lower_half[0] && upper_half[2]);

    // ENTRY UPDATE
    generate
        for (j = 0; j < N; j = j + 1) begin : entry
            wire allocate    = new_btb[j] || new_dir[j];
            wire btb_write   = btb_target[j] || new_btb[j];
            wire dir_write   = dir_target[j] || new_dir[j];
            wire probe_write = probe_target[j];
            wire resolve     = probe_done[j] && !probe_merge;
            wire freed       = drains[j] || (probe_done[j] && probe_merge);

            wire [63:0] old_data = data[64*j +: 64];
            wire [63:0] old_mask = mask[64*j +: 64];
            wire [63:0] dir_data = (old_data & ~insert_dir_mask) | (insert_dir_data & insert_dir_mask);
            wire [63:0] dir_mask = (new_dir[j] ? 64'd0 : old_mask) | insert_dir_mask;

            always @(posedge clk) begin
                if (!rst_n || allocate || freed)
                    valid[j] <= rst_n && allocate;
            end

            always @(posedge clk) begin
                if (!rst_n || allocate || probe_done[j])
                    pending[j] <= rst_n && new_btb[j] && insert_btb_find;
            end

            always @(posedge clk) begin
                if (allocate || resolve)
                    macro[3*j +: 3] <= new_btb[j] ? {1'b0, insert_btb_way} : new_dir[j] ? 3'd4 : {1'b0, probe_way};
            end

            always @(posedge clk) begin
                if (allocate)
                    row[7*j +: 7] <= new_btb[j] ? insert_btb_row : insert_dir_row;
            end

            always @(posedge clk) begin
                if (btb_write || dir_write || probe_write) begin
                    data[64*j +: 64] <= btb_write ? insert_btb_data : probe_write ? probed_data : dir_data;
                    mask[64*j +: 64] <= dir_write ? dir_mask : 64'hFFFF_FFFF_FFFF_FFFF;
                end
            end
        end
    endgenerate

endmodule
