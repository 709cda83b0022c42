// One BTB bank: four way SRAMs, the direction table, pseudo-LRU and the write-merge buffer.
module bpu_bank #(
    parameter MERGE_ENTRIES = 16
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
    input         update_btb_way_known,
    input  [1:0]  update_btb_way,
    input         update_dir_valid,
    input  [6:0]  update_dir_row,
    input  [1:0]  update_dir_way,
    input  [15:0] update_dir_data,
    input  [15:0] update_dir_mask
);

endmodule
