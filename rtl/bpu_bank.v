// One BTB bank: four way SRAMs, the direction table, pseudo-LRU and the write-merge buffer.
module bpu_bank #(
    parameter MERGE_ENTRIES = 20
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [3:0]  scan_in,
    output [3:0]  scan_out,

    // LOOKUP FROM THE TOP
    input         lookup_enable,
    input  [47:0] lookup_pc,
    input  [6:0]  lookup_dir_index,
    input  [10:0] lookup_dir_tag,
    input         lookup_free,
    input         lookup_redirect,

    // REGISTERED RESULT TO THE TOP
    output        result_hit,
    output [1:0]  result_way,
    output [2:0]  result_type1,
    output [5:0]  result_end1,
    output [47:0] result_target1,
    output [47:0] result_next1,
    output [15:0] result_term1,
    output        result_valid2,
    output [2:0]  result_type2,
    output [5:0]  result_end2,
    output [47:0] result_target2,
    output [47:0] result_next2,
    output [15:0] result_term2,
    output        result_dir_hit,
    output [1:0]  result_dir_ctr1,
    output [1:0]  result_dir_ctr2,

    // UPDATE REQUEST FROM THE TOP
    input         update_valid,
    output        update_ready,
    input         update_btb_valid,
    input  [6:0]  update_btb_set,
    input  [63:0] update_btb_entry,
    // The way that the core's prediction gave. The partition does not read
    // it: every BTB write finds its way by a probe of its set.
    input         update_btb_way_known,
    input  [1:0]  update_btb_way,
    input         update_dir_valid,
    input  [6:0]  update_dir_row,
    input  [1:0]  update_dir_way,
    input  [15:0] update_dir_data,
    input  [15:0] update_dir_mask
);

    assign scan_out = 4'd0;

    // CLEAR
    wire [7:0]  clear_count;
    wire        clear_done;
    wire [4:0]  drain_enable;
    wire [6:0]  drain_way_row;
    wire [63:0] drain_way_data;
    wire [6:0]  drain_dir_row;
    wire [63:0] drain_dir_data;
    wire [63:0] drain_dir_mask;
    wire [4:0]  write_enable;
    wire [6:0]  way_write_row;
    wire [63:0] way_write_data;
    wire [6:0]  dir_write_row;
    wire [63:0] dir_write_data;
    wire [63:0] dir_write_mask;

    bank_init u_init (
        .clk            (clk),
        .rst_n          (rst_n),
        .clear_count    (clear_count),
        .clear_done     (clear_done),
        .drain_enable   (drain_enable),
        .drain_way_row  (drain_way_row),
        .drain_way_data (drain_way_data),
        .drain_dir_row  (drain_dir_row),
        .drain_dir_data (drain_dir_data),
        .drain_dir_mask (drain_dir_mask),
        .write_enable   (write_enable),
        .way_write_row  (way_write_row),
        .way_write_data (way_write_data),
        .dir_write_row  (dir_write_row),
        .dir_write_data (dir_write_data),
        .dir_write_mask (dir_write_mask)
    );

    // SRAM READ PORTS
    // From lookup_pc to the way addresses there is one mux, selected from
    // registers only, because lookup_pc closes the S2 loop.
    wire         probe_read;
    wire [6:0]   pending_row;
    wire         way_read_enable  = lookup_enable || probe_read;
    wire [6:0]   way_read_address = probe_read ? pending_row : lookup_pc[14:8];
    wire [255:0] way_data;
    wire [63:0]  dir_data;

    // TABLE MACROS
    bpu_sram_128x64 u_way0 (
        .clk           (clk),
        .read_enable   (way_read_enable),
        .read_address  (way_read_address),
        .read_data     (way_data[63:0]),
        .write_enable  (write_enable[0]),
        .write_address (way_write_row),
        .write_data    (way_write_data),
        .write_mask    (64'hFFFF_FFFF_FFFF_FFFF)
    );

    bpu_sram_128x64 u_way1 (
        .clk           (clk),
        .read_enable   (way_read_enable),
        .read_address  (way_read_address),
        .read_data     (way_data[127:64]),
        .write_enable  (write_enable[1]),
        .write_address (way_write_row),
        .write_data    (way_write_data),
        .write_mask    (64'hFFFF_FFFF_FFFF_FFFF)
    );

    bpu_sram_128x64 u_way2 (
        .clk           (clk),
        .read_enable   (way_read_enable),
        .read_address  (way_read_address),
        .read_data     (way_data[191:128]),
        .write_enable  (write_enable[2]),
        .write_address (way_write_row),
        .write_data    (way_write_data),
        .write_mask    (64'hFFFF_FFFF_FFFF_FFFF)
    );

    bpu_sram_128x64 u_way3 (
        .clk           (clk),
        .read_enable   (way_read_enable),
        .read_address  (way_read_address),
        .read_data     (way_data[255:192]),
        .write_enable  (write_enable[3]),
        .write_address (way_write_row),
        .write_data    (way_write_data),
        .write_mask    (64'hFFFF_FFFF_FFFF_FFFF)
    );

    bpu_sram_128x64 u_dir (
        .clk           (clk),
        .read_enable   (lookup_enable),
        .read_address  (lookup_dir_index),
        .read_data     (dir_data),
        .write_enable  (write_enable[4]),
        .write_address (dir_write_row),
        .write_data    (dir_write_data),
        .write_mask    (dir_write_mask)
    );

    // LOOKUP
    wire       lookup_touch;
    wire [6:0] lookup_set;
    wire [1:0] lookup_way;

    bank_lookup u_lookup (
        .clk              (clk),
        .rst_n            (rst_n),
        .lookup_enable    (lookup_enable),
        .lookup_pc        (lookup_pc),
        .lookup_dir_index (lookup_dir_index),
        .lookup_dir_tag   (lookup_dir_tag),
        .clear_count      (clear_count),
        .way_data         (way_data),
        .dir_data         (dir_data),
        .touch            (lookup_touch),
        .touch_set        (lookup_set),
        .touch_way        (lookup_way),
        .result_hit       (result_hit),
        .result_way       (result_way),
        .result_type1     (result_type1),
        .result_end1      (result_end1),
        .result_target1   (result_target1),
        .result_next1     (result_next1),
        .result_term1     (result_term1),
        .result_valid2    (result_valid2),
        .result_type2     (result_type2),
        .result_end2      (result_end2),
        .result_target2   (result_target2),
        .result_next2     (result_next2),
        .result_term2     (result_term2),
        .result_dir_hit   (result_dir_hit),
        .result_dir_ctr1  (result_dir_ctr1),
        .result_dir_ctr2  (result_dir_ctr2)
    );

    // PSEUDO-LRU
    wire       victim_touch;
    wire [6:0] probe_row;
    wire [1:0] victim_way;

    bank_plru u_plru (
        .clk          (clk),
        .rst_n        (rst_n),
        .lookup_touch (lookup_touch),
        .lookup_set   (lookup_set),
        .lookup_way   (lookup_way),
        .victim_touch (victim_touch),
        .victim_set   (probe_row),
        .victim_way   (victim_way)
    );

    // UPDATE DECODE AND PROBE
    wire        free_two;
    wire        free_four;
    wire        pending_any;
    wire [15:0] probe_key;
    wire        probe_compare;
    wire [1:0]  probe_way;
    wire        insert_btb;
    wire [6:0]  insert_btb_row;
    wire [63:0] insert_btb_data;
    wire        insert_dir;
    wire [6:0]  insert_dir_row;
    wire [1:0]  insert_dir_way;
    wire [15:0] insert_dir_data;
    wire [15:0] insert_dir_mask;

    bank_update u_update (
        .clk                  (clk),
        .rst_n                (rst_n),
        .update_valid         (update_valid),
        .update_ready         (update_ready),
        .update_btb_valid     (update_btb_valid),
        .update_btb_set       (update_btb_set),
        .update_btb_entry     (update_btb_entry),
        .update_dir_valid     (update_dir_valid),
        .update_dir_row       (update_dir_row),
        .update_dir_way       (update_dir_way),
        .update_dir_data      (update_dir_data),
        .update_dir_mask      (update_dir_mask),
        .clear_done           (clear_done),
        .lookup_free          (lookup_free),
        .lookup_redirect      (lookup_redirect),
        .free_two             (free_two),
        .free_four            (free_four),
        .pending_any          (pending_any),
        .probe_data           ({way_data[210:192], way_data[146:128], way_data[82:64], way_data[18:0]}),
        .probe_key            (probe_key),
        .victim_way           (victim_way),
        .probe_read           (probe_read),
        .probe_compare        (probe_compare),
        .probe_way            (probe_way),
        .victim_touch         (victim_touch),
        .insert_btb           (insert_btb),
        .insert_btb_row       (insert_btb_row),
        .insert_btb_data      (insert_btb_data),
        .insert_dir           (insert_dir),
        .insert_dir_row       (insert_dir_row),
        .insert_dir_way       (insert_dir_way),
        .insert_dir_data      (insert_dir_data),
        .insert_dir_mask      (insert_dir_mask)
    );

    // MERGE BUFFER
    bank_merge #(
        .MERGE_ENTRIES (MERGE_ENTRIES)
    ) u_merge (
        .clk             (clk),
        .rst_n           (rst_n),
        .insert_btb      (insert_btb),
        .insert_btb_row  (insert_btb_row),
        .insert_btb_data (insert_btb_data),
        .insert_dir      (insert_dir),
        .insert_dir_row  (insert_dir_row),
        .insert_dir_way  (insert_dir_way),
        .insert_dir_data (insert_dir_data),
        .insert_dir_mask (insert_dir_mask),
        .probe_read      (probe_read),
        .probe_compare   (probe_compare),
        .probe_way       (probe_way),
        .pending_any     (pending_any),
        .pending_row     (pending_row),
        .probe_row       (probe_row),
        .probe_key       (probe_key),
        .free_two        (free_two),
        .free_four       (free_four),
        .drain_enable    (drain_enable),
        .drain_way_row   (drain_way_row),
        .drain_way_data  (drain_way_data),
        .drain_dir_row   (drain_dir_row),
        .drain_dir_data  (drain_dir_data),
        .drain_dir_mask  (drain_dir_mask)
    );

endmodule
