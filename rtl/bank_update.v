// Update input register, write decode, probe scheduling and the way choice of a probed write.
module bank_update (
    input         clk,
    input         rst_n,

    // REQUEST FROM THE TOP
    input         update_valid,
    output        update_ready,
    input         update_btb_valid,
    input  [6:0]  update_btb_set,
    input  [63:0] update_btb_entry,
    input         update_dir_valid,
    input  [6:0]  update_dir_row,
    input  [1:0]  update_dir_way,
    input  [15:0] update_dir_data,
    input  [15:0] update_dir_mask,

    // STATE ELSEWHERE IN THE BANK
    input         clear_done,
    input         lookup_free,
    input         lookup_redirect,
    input         free_two,
    input         free_four,
    input         pending_any,

    // PROBE COMPARE
    input  [75:0] probe_data,      // bits [18:0] of ways 0 to 3
    input  [15:0] probe_key,       // off1 and tag of the probed entry
    input  [1:0]  victim_way,
    output        probe_read,
    output reg    probe_compare,
    output [1:0]  probe_way,
    output        victim_touch,

    // INSERTION
    output        insert_btb,
    output [6:0]  insert_btb_row,
    output [63:0] insert_btb_data,
    output        insert_dir,
    output [6:0]  insert_dir_row,
    output [1:0]  insert_dir_way,
    output [15:0] insert_dir_data,
    output [15:0] insert_dir_mask
);

    // INPUT REGISTER
    reg        held;
    reg        btb_valid;
    reg [6:0]  btb_set;
    reg [63:0] btb_entry;
    reg        dir_valid;
    reg [6:0]  dir_row;
    reg [1:0]  dir_way;
    reg [15:0] dir_data;
    reg [15:0] dir_mask;

    wire insert = held && !probe_compare;

    // The buffer keeps two entries free for the request in the input
    // register and two for the next one, so an insertion never waits for space.
    // update_ready comes from registers alone, because the reset net's buffer
    // tree is too slow for its budget. It can be high in the first cycle of a
    // reset, in which the top offers no update.
    assign update_ready = clear_done && (held ? (free_four && !probe_compare) : free_two);

    wire accept = update_valid && update_ready;

    always @(posedge clk) begin
        if (!rst_n || accept || insert)
            held <= rst_n && accept;
    end

    always @(posedge clk) begin
        if (accept) begin
            btb_valid     <= update_btb_valid;
            btb_set       <= update_btb_set;
            btb_entry     <= update_btb_entry;
            dir_valid     <= update_dir_valid;
            dir_row       <= update_dir_row;
            dir_way       <= update_dir_way;
            dir_data      <= update_dir_data;
            dir_mask      <= update_dir_mask;
        end
    end

    // WRITE DECODE
    assign insert_btb      = insert && btb_valid;
    assign insert_btb_row  = btb_set;
    assign insert_btb_data = btb_entry;

    assign insert_dir      = insert && dir_valid;
    assign insert_dir_row  = dir_row;
    assign insert_dir_way  = dir_way;
    assign insert_dir_data = dir_data;
    assign insert_dir_mask = dir_mask;

    // PROBE SCHEDULE
    assign probe_read = lookup_free && !lookup_redirect && !probe_compare && pending_any;

    always @(posedge clk) begin
        probe_compare <= rst_n && probe_read;
    end

    // PROBE COMPARE
    wire [3:0] way_match;

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : way
            wire [18:0] entry = probe_data[19*w +: 19];

            assign way_match[w] = (entry[18:16] != 3'd0) && (entry[15:0] == probe_key);
        end
    endgenerate

    // WAY CHOICE
    wire       sram_match = |way_match;
    wire [1:0] sram_way   = way_match[0] ? 2'd0 : way_match[1] ? 2'd1 : way_match[2] ? 2'd2 : 2'd3;

    assign probe_way    = sram_match ? sram_way : victim_way;
    assign victim_touch = probe_compare && !sram_match;

endmodule
