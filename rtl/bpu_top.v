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

endmodule
