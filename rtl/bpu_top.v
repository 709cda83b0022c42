// Muskingum-BPU: two-taken branch predictor with four hardened BTB banks.
module bpu_top (
    // CLOCKS AND RESETS
    input          clk,
    input          pclk,
    input          rst_n,
    input          presetn,

    // REDIRECT
    input          redirect_valid,
    input  [47:0]  redirect_pc,
    input  [35:0]  redirect_checkpoint,

    // RETIRE UPDATE
    input          retire_valid,
    output         retire_ready,
    input  [111:0] retire_record0,
    input  [111:0] retire_record1,

    // PREDICTION
    output         pred_valid,
    input          pred_ready,
    output [1:0]   pred_count,
    output [47:0]  pred_start0,
    output [5:0]   pred_end0,
    output [2:0]   pred_type0,
    output         pred_taken0,
    output [1:0]   pred_way0,
    output         pred_dir_hit0,
    output [1:0]   pred_dir_ctr0,
    output [1:0]   pred_base_ctr0,
    output         pred_ind_hit0,
    output [35:0]  pred_checkpoint0,
    output [47:0]  pred_start1,
    output [5:0]   pred_end1,
    output [2:0]   pred_type1,
    output         pred_taken1,
    output [1:0]   pred_way1,
    output         pred_dir_hit1,
    output [1:0]   pred_dir_ctr1,
    output [1:0]   pred_base_ctr1,
    output         pred_ind_hit1,
    output [35:0]  pred_checkpoint1,

    // APB
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,

    // FETCH DATA BUS
    input  [527:0] fetch_in,
    output [527:0] fetch_out,

    // SCAN
    input          scan_en,
    input  [19:0]  scan_in,
    output [19:0]  scan_out
);

    // CORE RESET AND TABLE CLEAR
    wire       rst_q;
    wire [7:0] clear_row;
    wire       clear_active;
    wire       clear_done;

    bpu_clear u_clear (
        .clk          (clk),
        .rst_n        (rst_n),
        .rst_q        (rst_q),
        .clear_row    (clear_row),
        .clear_active (clear_active),
        .clear_done   (clear_done)
    );

    // PARTITIONS
    wire [3:0]  lookup_enable;
    wire [47:0] lookup_pc;
    wire [6:0]  lookup_dir_index;
    wire [10:0] lookup_dir_tag;
    wire        lookup_free;
    wire        lookup_redirect;

    wire [3:0]   result_hit;
    wire [7:0]   result_way;
    wire [11:0]  result_type1;
    wire [23:0]  result_end1;
    wire [191:0] result_target1;
    wire [191:0] result_next1;
    wire [63:0]  result_term1;
    wire [3:0]   result_valid2;
    wire [11:0]  result_type2;
    wire [23:0]  result_end2;
    wire [191:0] result_target2;
    wire [191:0] result_next2;
    wire [63:0]  result_term2;
    wire [3:0]   result_dir_hit;
    wire [7:0]   result_dir_ctr1;
    wire [7:0]   result_dir_ctr2;

    wire [3:0]  update_valid;
    wire [3:0]  update_ready;
    wire [3:0]  update_btb_valid;
    wire [6:0]  update_btb_set;
    wire [63:0] update_btb_entry;
    wire        update_btb_way_known;
    wire [1:0]  update_btb_way;
    wire [3:0]  update_dir_valid;
    wire [6:0]  update_dir_row;
    wire [1:0]  update_dir_way;
    wire [15:0] update_dir_data;
    wire [15:0] update_dir_mask;

    bpu_bank u_bank0 (
        .clk                  (clk),
        .rst_n                (rst_q),
        .scan_en              (scan_en),
        .scan_in              (scan_in[7:4]),
        .scan_out             (scan_out[7:4]),
        .lookup_enable        (lookup_enable[0]),
        .lookup_pc            (lookup_pc),
        .lookup_dir_index     (lookup_dir_index),
        .lookup_dir_tag       (lookup_dir_tag),
        .lookup_free          (lookup_free),
        .lookup_redirect      (lookup_redirect),
        .result_hit           (result_hit[0]),
        .result_way           (result_way[1:0]),
        .result_type1         (result_type1[2:0]),
        .result_end1          (result_end1[5:0]),
        .result_target1       (result_target1[47:0]),
        .result_next1         (result_next1[47:0]),
        .result_term1         (result_term1[15:0]),
        .result_valid2        (result_valid2[0]),
        .result_type2         (result_type2[2:0]),
        .result_end2          (result_end2[5:0]),
        .result_target2       (result_target2[47:0]),
        .result_next2         (result_next2[47:0]),
        .result_term2         (result_term2[15:0]),
        .result_dir_hit       (result_dir_hit[0]),
        .result_dir_ctr1      (result_dir_ctr1[1:0]),
        .result_dir_ctr2      (result_dir_ctr2[1:0]),
        .update_valid         (update_valid[0]),
        .update_ready         (update_ready[0]),
        .update_btb_valid     (update_btb_valid[0]),
        .update_btb_set       (update_btb_set),
        .update_btb_entry     (update_btb_entry),
        .update_btb_way_known (update_btb_way_known),
        .update_btb_way       (update_btb_way),
        .update_dir_valid     (update_dir_valid[0]),
        .update_dir_row       (update_dir_row),
        .update_dir_way       (update_dir_way),
        .update_dir_data      (update_dir_data),
        .update_dir_mask      (update_dir_mask)
    );

    bpu_bank u_bank1 (
        .clk                  (clk),
        .rst_n                (rst_q),
        .scan_en              (scan_en),
        .scan_in              (scan_in[11:8]),
        .scan_out             (scan_out[11:8]),
        .lookup_enable        (lookup_enable[1]),
        .lookup_pc            (lookup_pc),
        .lookup_dir_index     (lookup_dir_index),
        .lookup_dir_tag       (lookup_dir_tag),
        .lookup_free          (lookup_free),
        .lookup_redirect      (lookup_redirect),
        .result_hit           (result_hit[1]),
        .result_way           (result_way[3:2]),
        .result_type1         (result_type1[5:3]),
        .result_end1          (result_end1[11:6]),
        .result_target1       (result_target1[95:48]),
        .result_next1         (result_next1[95:48]),
        .result_term1         (result_term1[31:16]),
        .result_valid2        (result_valid2[1]),
        .result_type2         (result_type2[5:3]),
        .result_end2          (result_end2[11:6]),
        .result_target2       (result_target2[95:48]),
        .result_next2         (result_next2[95:48]),
        .result_term2         (result_term2[31:16]),
        .result_dir_hit       (result_dir_hit[1]),
        .result_dir_ctr1      (result_dir_ctr1[3:2]),
        .result_dir_ctr2      (result_dir_ctr2[3:2]),
        .update_valid         (update_valid[1]),
        .update_ready         (update_ready[1]),
        .update_btb_valid     (update_btb_valid[1]),
        .update_btb_set       (update_btb_set),
        .update_btb_entry     (update_btb_entry),
        .update_btb_way_known (update_btb_way_known),
        .update_btb_way       (update_btb_way),
        .update_dir_valid     (update_dir_valid[1]),
        .update_dir_row       (update_dir_row),
        .update_dir_way       (update_dir_way),
        .update_dir_data      (update_dir_data),
        .update_dir_mask      (update_dir_mask)
    );

    bpu_bank u_bank2 (
        .clk                  (clk),
        .rst_n                (rst_q),
        .scan_en              (scan_en),
        .scan_in              (scan_in[15:12]),
        .scan_out             (scan_out[15:12]),
        .lookup_enable        (lookup_enable[2]),
        .lookup_pc            (lookup_pc),
        .lookup_dir_index     (lookup_dir_index),
        .lookup_dir_tag       (lookup_dir_tag),
        .lookup_free          (lookup_free),
        .lookup_redirect      (lookup_redirect),
        .result_hit           (result_hit[2]),
        .result_way           (result_way[5:4]),
        .result_type1         (result_type1[8:6]),
        .result_end1          (result_end1[17:12]),
        .result_target1       (result_target1[143:96]),
        .result_next1         (result_next1[143:96]),
        .result_term1         (result_term1[47:32]),
        .result_valid2        (result_valid2[2]),
        .result_type2         (result_type2[8:6]),
        .result_end2          (result_end2[17:12]),
        .result_target2       (result_target2[143:96]),
        .result_next2         (result_next2[143:96]),
        .result_term2         (result_term2[47:32]),
        .result_dir_hit       (result_dir_hit[2]),
        .result_dir_ctr1      (result_dir_ctr1[5:4]),
        .result_dir_ctr2      (result_dir_ctr2[5:4]),
        .update_valid         (update_valid[2]),
        .update_ready         (update_ready[2]),
        .update_btb_valid     (update_btb_valid[2]),
        .update_btb_set       (update_btb_set),
        .update_btb_entry     (update_btb_entry),
        .update_btb_way_known (update_btb_way_known),
        .update_btb_way       (update_btb_way),
        .update_dir_valid     (update_dir_valid[2]),
        .update_dir_row       (update_dir_row),
        .update_dir_way       (update_dir_way),
        .update_dir_data      (update_dir_data),
        .update_dir_mask      (update_dir_mask)
    );

    bpu_bank u_bank3 (
        .clk                  (clk),
        .rst_n                (rst_q),
        .scan_en              (scan_en),
        .scan_in              (scan_in[19:16]),
        .scan_out             (scan_out[19:16]),
        .lookup_enable        (lookup_enable[3]),
        .lookup_pc            (lookup_pc),
        .lookup_dir_index     (lookup_dir_index),
        .lookup_dir_tag       (lookup_dir_tag),
        .lookup_free          (lookup_free),
        .lookup_redirect      (lookup_redirect),
        .result_hit           (result_hit[3]),
        .result_way           (result_way[7:6]),
        .result_type1         (result_type1[11:9]),
        .result_end1          (result_end1[23:18]),
        .result_target1       (result_target1[191:144]),
        .result_next1         (result_next1[191:144]),
        .result_term1         (result_term1[63:48]),
        .result_valid2        (result_valid2[3]),
        .result_type2         (result_type2[11:9]),
        .result_end2          (result_end2[23:18]),
        .result_target2       (result_target2[191:144]),
        .result_next2         (result_next2[191:144]),
        .result_term2         (result_term2[63:48]),
        .result_dir_hit       (result_dir_hit[3]),
        .result_dir_ctr1      (result_dir_ctr1[7:6]),
        .result_dir_ctr2      (result_dir_ctr2[7:6]),
        .update_valid         (update_valid[3]),
        .update_ready         (update_ready[3]),
        .update_btb_valid     (update_btb_valid[3]),
        .update_btb_set       (update_btb_set),
        .update_btb_entry     (update_btb_entry),
        .update_btb_way_known (update_btb_way_known),
        .update_btb_way       (update_btb_way),
        .update_dir_valid     (update_dir_valid[3]),
        .update_dir_row       (update_dir_row),
        .update_dir_way       (update_dir_way),
        .update_dir_data      (update_dir_data),
        .update_dir_mask      (update_dir_mask)
    );
    // LOOKUP LOOP
    wire         start;
    wire [10:0]  source;
    wire [5:0]   pointer_select;
    wire [31:0]  redirect_history;
    wire [3:0]   redirect_pointer;
    wire [31:0]  restart_history;
    wire [3:0]   restart_pointer;
    wire         redirect_active;
    wire         s1_valid;
    wire [527:0] candidate;
    wire [47:0]  s2_pc;
    wire [5:0]   s2_end1;
    wire [47:0]  s2_target1;
    wire [47:0]  s2_next1;
    wire [15:0]  s2_term1;
    wire [5:0]   s2_end2;
    wire [47:0]  s2_next2;
    wire [15:0]  s2_term2;
    wire         base_read;
    wire         base_condition1;
    wire         base_condition2;
    wire         complete;
    wire         two_block;
    wire         taken1;
    wire         taken2;
    wire [2:0]   type1;
    wire [2:0]   type2;
    wire [1:0]   block_way;
    wire         block_dir_hit;
    wire [1:0]   block_dir_ctr1;
    wire [1:0]   block_dir_ctr2;
    wire         block_indirect_hit;
    wire         assumed1;
    wire         assumed2;
    wire         call1;
    wire         push1;
    wire         push2;
    wire         count_lookup;
    wire         count_btb_hit;
    wire         count_conflict;
    wire         count_two_block;
    wire         count_override;

    wire         single_block;
    wire         output_full;
    wire         trim;
    wire [47:0]  trim_pc;
    wire [31:0]  trim_history;
    wire [3:0]   trim_pointer;
    wire [47:0]  stack_top;
    wire [3:0]   pointer0;
    wire [3:0]   pointer1;
    wire [31:0]  history0;
    wire [31:0]  history1;
    wire         indirect_hit;
    wire [47:0]  indirect_target;
    wire [7:0]   ind_index;
    wire [14:0]  ind_tag;
    wire [1:0]   base_counter1;
    wire [1:0]   base_counter2;

    bpu_next u_next (
        .clk                 (clk),
        .rst_n               (rst_q),
        .redirect_valid      (redirect_valid),
        .redirect_pc         (redirect_pc),
        .redirect_checkpoint (redirect_checkpoint),
        .result_hit          (result_hit),
        .result_way          (result_way),
        .result_type1        (result_type1),
        .result_end1         (result_end1),
        .result_target1      (result_target1),
        .result_next1        (result_next1),
        .result_term1        (result_term1),
        .result_valid2       (result_valid2),
        .result_type2        (result_type2),
        .result_end2         (result_end2),
        .result_target2      (result_target2),
        .result_next2        (result_next2),
        .result_term2        (result_term2),
        .result_dir_hit      (result_dir_hit),
        .result_dir_ctr1     (result_dir_ctr1),
        .result_dir_ctr2     (result_dir_ctr2),
        .lookup_enable       (lookup_enable),
        .lookup_pc           (lookup_pc),
        .lookup_free         (lookup_free),
        .lookup_redirect     (lookup_redirect),
        .single_block        (single_block),
        .output_full         (output_full),
        .trim                (trim),
        .trim_pc             (trim_pc),
        .trim_history        (trim_history),
        .trim_pointer        (trim_pointer),
        .stack_top           (stack_top),
        .indirect_hit        (indirect_hit),
        .indirect_target     (indirect_target),
        .start               (start),
        .source              (source),
        .pointer_select      (pointer_select),
        .redirect_history    (redirect_history),
        .redirect_pointer    (redirect_pointer),
        .restart_history     (restart_history),
        .restart_pointer     (restart_pointer),
        .redirect_active     (redirect_active),
        .s1_valid            (s1_valid),
        .candidate           (candidate),
        .pc                  (s2_pc),
        .end1                (s2_end1),
        .target1             (s2_target1),
        .next1               (s2_next1),
        .term1               (s2_term1),
        .end2                (s2_end2),
        .next2               (s2_next2),
        .term2               (s2_term2),
        .base_read           (base_read),
        .base_condition1     (base_condition1),
        .base_condition2     (base_condition2),
        .complete            (complete),
        .two_block           (two_block),
        .taken1              (taken1),
        .taken2              (taken2),
        .type1               (type1),
        .type2               (type2),
        .block_way           (block_way),
        .block_dir_hit       (block_dir_hit),
        .block_dir_ctr1      (block_dir_ctr1),
        .block_dir_ctr2      (block_dir_ctr2),
        .block_indirect_hit  (block_indirect_hit),
        .assumed1            (assumed1),
        .assumed2            (assumed2),
        .call1               (call1),
        .push1               (push1),
        .push2               (push2),
        .count_lookup        (count_lookup),
        .count_btb_hit       (count_btb_hit),
        .count_conflict      (count_conflict)
    );

    bpu_history u_history (
        .clk              (clk),
        .start            (start),
        .source           (source),
        .redirect_history (redirect_history),
        .restart_history  (restart_history),
        .candidate_pc     (candidate),
        .end1             (s2_end1),
        .term1            (s2_term1),
        .end2             (s2_end2),
        .term2            (s2_term2),
        .history0         (history0),
        .history1         (history1),
        .dir_index        (lookup_dir_index),
        .dir_tag          (lookup_dir_tag),
        .ind_index        (ind_index),
        .ind_tag          (ind_tag)
    );

    bpu_ras u_ras (
        .clk              (clk),
        .rst_n            (rst_q),
        .start            (start),
        .pointer_select   (pointer_select),
        .redirect_pointer (redirect_pointer),
        .restart_pointer  (restart_pointer),
        .call1            (call1),
        .push1            (push1),
        .push2            (push2),
        .next1            (s2_next1),
        .next2            (s2_next2),
        .pointer0         (pointer0),
        .pointer1         (pointer1),
        .stack_top        (stack_top)
    );

    // TOP TABLES
    wire         indirect_write_enable;
    wire [7:0]   indirect_write_index;
    wire [63:0]  indirect_write_data;
    wire         base_write_enable;
    wire         base_write_bank;
    wire [6:0]   base_write_row;
    wire [63:0]  base_write_data;
    wire [63:0]  base_write_mask;

    bpu_indirect u_indirect (
        .clk          (clk),
        .start        (start),
        .ind_index    (ind_index),
        .ind_tag      (ind_tag),
        .s1_valid     (s1_valid),
        .hit          (indirect_hit),
        .target       (indirect_target),
        .clear_active (clear_active),
        .clear_row    (clear_row),
        .write_enable (indirect_write_enable),
        .write_index  (indirect_write_index),
        .write_data   (indirect_write_data)
    );

    bpu_base u_base (
        .clk          (clk),
        .read         (base_read),
        .complete     (complete),
        .pc           (s2_pc[13:6]),
        .end1         (s2_end1[5:1]),
        .target1      (s2_target1[13:6]),
        .end2         (s2_end2[5:1]),
        .condition1   (base_condition1),
        .condition2   (base_condition2),
        .counter1     (base_counter1),
        .counter2     (base_counter2),
        .clear_active (clear_active),
        .clear_row    (clear_row),
        .write_enable (base_write_enable),
        .write_bank   (base_write_bank),
        .write_row    (base_write_row),
        .write_data   (base_write_data),
        .write_mask   (base_write_mask)
    );

    // S3 AND PREDICTION OUTPUT
    bpu_output u_output (
        .clk              (clk),
        .rst_n            (rst_q),
        .redirect_active  (redirect_active),
        .complete         (complete),
        .two_block        (two_block),
        .pc               (s2_pc),
        .end1             (s2_end1),
        .type1            (type1),
        .taken1           (taken1),
        .way              (block_way),
        .dir_hit          (block_dir_hit),
        .dir_ctr1         (block_dir_ctr1),
        .indirect_hit     (block_indirect_hit),
        .history0         (history0),
        .pointer0         (pointer0),
        .target1          (s2_target1),
        .end2             (s2_end2),
        .type2            (type2),
        .taken2           (taken2),
        .dir_ctr2         (block_dir_ctr2),
        .history1         (history1),
        .pointer1         (pointer1),
        .next1            (s2_next1),
        .next2            (s2_next2),
        .assumed1         (assumed1),
        .assumed2         (assumed2),
        .counter1         (base_counter1),
        .counter2         (base_counter2),
        .output_full      (output_full),
        .trim             (trim),
        .trim_pc          (trim_pc),
        .trim_history     (trim_history),
        .trim_pointer     (trim_pointer),
        .count_override   (count_override),
        .count_two_block  (count_two_block),
        .pred_valid       (pred_valid),
        .pred_ready       (pred_ready),
        .pred_count       (pred_count),
        .pred_start0      (pred_start0),
        .pred_end0        (pred_end0),
        .pred_type0       (pred_type0),
        .pred_taken0      (pred_taken0),
        .pred_way0        (pred_way0),
        .pred_dir_hit0    (pred_dir_hit0),
        .pred_dir_ctr0    (pred_dir_ctr0),
        .pred_base_ctr0   (pred_base_ctr0),
        .pred_ind_hit0    (pred_ind_hit0),
        .pred_checkpoint0 (pred_checkpoint0),
        .pred_start1      (pred_start1),
        .pred_end1        (pred_end1),
        .pred_type1       (pred_type1),
        .pred_taken1      (pred_taken1),
        .pred_way1        (pred_way1),
        .pred_dir_hit1    (pred_dir_hit1),
        .pred_dir_ctr1    (pred_dir_ctr1),
        .pred_base_ctr1   (pred_base_ctr1),
        .pred_ind_hit1    (pred_ind_hit1),
        .pred_checkpoint1 (pred_checkpoint1)
    );

    // RETIRE QUEUE AND TRAINING
    bpu_retire u_retire (
        .clk                   (clk),
        .rst_n                 (rst_q),
        .clear_done            (clear_done),
        .retire_valid          (retire_valid),
        .retire_ready          (retire_ready),
        .retire_record0        (retire_record0),
        .retire_record1        (retire_record1),
        .update_valid          (update_valid),
        .update_btb_valid      (update_btb_valid),
        .update_dir_valid      (update_dir_valid),
        .update_ready          (update_ready),
        .update_btb_set        (update_btb_set),
        .update_btb_entry      (update_btb_entry),
        .update_btb_way_known  (update_btb_way_known),
        .update_btb_way        (update_btb_way),
        .update_dir_row        (update_dir_row),
        .update_dir_way        (update_dir_way),
        .update_dir_data       (update_dir_data),
        .update_dir_mask       (update_dir_mask),
        .base_write_enable     (base_write_enable),
        .base_write_bank       (base_write_bank),
        .base_write_row        (base_write_row),
        .base_write_data       (base_write_data),
        .base_write_mask       (base_write_mask),
        .indirect_write_enable (indirect_write_enable),
        .indirect_write_index  (indirect_write_index),
        .indirect_write_data   (indirect_write_data)
    );

    // REGISTERS
    bpu_apb u_apb (
        .pclk            (pclk),
        .presetn         (presetn),
        .clk             (clk),
        .rst_n           (rst_q),
        .clear_done      (clear_done),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .count_lookup    (count_lookup),
        .count_btb_hit   (count_btb_hit),
        .count_two_block (count_two_block),
        .count_override  (count_override),
        .count_conflict  (count_conflict),
        .single_block    (single_block)
    );

    // FETCH DATA BUS
    bpu_fetch_bus u_fetch_bus (
        .clk       (clk),
        .fetch_in  (fetch_in),
        .fetch_out (fetch_out)
    );

    // SCAN
    // The top's own four chains are stitched after floorplan.
    assign scan_out[3:0] = 4'd0;

endmodule
