// S3 stage with the base-counter trim, and the prediction output register.
module bpu_output (
    input             clk,
    input             rst_n,
    input             redirect_active,

    // S2 DECISIONS
    input             complete,
    input             two_block,
    input      [47:0] pc,
    input      [5:0]  end1,
    input      [2:0]  type1,
    input             taken1,
    input      [1:0]  way,
    input             dir_hit,
    input      [1:0]  dir_ctr1,
    input             indirect_hit,
    input      [31:0] history0,
    input      [3:0]  pointer0,
    input      [47:0] target1,
    input      [5:0]  end2,
    input      [2:0]  type2,
    input             taken2,
    input      [1:0]  dir_ctr2,
    input      [31:0] history1,
    input      [3:0]  pointer1,
    input      [47:0] next1,
    input      [47:0] next2,
    input             assumed1,
    input             assumed2,

    // S3 BASE COUNTERS
    input      [1:0]  counter1,
    input      [1:0]  counter2,

    // LOOP CONTROL
    output            output_full,
    output            trim,
    output     [47:0] trim_pc,
    output     [31:0] trim_history,
    output     [3:0]  trim_pointer,
    output            count_override,
    output            count_two_block,

    // PREDICTION PORTS
    output            pred_valid,
    input             pred_ready,
    output reg [1:0]  pred_count,
    output reg [47:0] pred_start0,
    output reg [5:0]  pred_end0,
    output reg [2:0]  pred_type0,
    output reg        pred_taken0,
    output reg [1:0]  pred_way0,
    output reg        pred_dir_hit0,
    output reg [1:0]  pred_dir_ctr0,
    output reg [1:0]  pred_base_ctr0,
    output reg        pred_ind_hit0,
    output reg [35:0] pred_checkpoint0,
    output reg [47:0] pred_start1,
    output reg [5:0]  pred_end1,
    output reg [2:0]  pred_type1,
    output reg        pred_taken1,
    output reg [1:0]  pred_way1,
    output reg        pred_dir_hit1,
    output reg [1:0]  pred_dir_ctr1,
    output reg [1:0]  pred_base_ctr1,
    output            pred_ind_hit1,
    output reg [35:0] pred_checkpoint1
);

    // S3 REGISTER
    reg        s3_valid;
    reg        s3_first;
    reg [47:0] s3_start0;
    reg [5:0]  s3_end0;
    reg [2:0]  s3_type0;
    reg [1:0]  s3_way;
    reg        s3_dir_hit;
    reg [1:0]  s3_dir_ctr0;
    reg        s3_ind_hit0;
    reg [31:0] s3_history0;
    reg [3:0]  s3_pointer0;
    reg [47:0] s3_start1;
    reg [5:0]  s3_end1;
    reg [2:0]  s3_type1;
    reg [1:0]  s3_dir_ctr1;
    reg [31:0] s3_history1;
    reg [3:0]  s3_pointer1;
    reg [47:0] s3_next1;
    reg [47:0] s3_next2;
    reg        s3_assumed1;
    reg        s3_assumed2;
    reg        s3_two;
    reg        s3_taken0;
    reg        s3_taken1;
    reg [1:0]  s3_base_ctr0;
    reg [1:0]  s3_base_ctr1;
    reg        out_valid;

    // TRIM
    wire trim1 = s3_first && s3_assumed1 && !counter1[1];
    wire trim2 = s3_first && s3_assumed2 && !counter2[1] && !trim1;

    assign trim         = (trim1 || trim2) && !redirect_active;
    assign trim_pc      = trim1 ? s3_next1 : s3_next2;
    assign trim_history = trim1 ? s3_history0 : s3_history1;
    assign trim_pointer = trim1 ? s3_pointer0 : s3_pointer1;

    // The first S3 cycle shows the trimmed form, later cycles the stored one.
    wire       form_two      = s3_two && !trim1;
    wire       form_taken0   = s3_taken0 && !trim1;
    wire       form_taken1   = s3_taken1 && !trim2;
    wire [1:0] form_base_ctr0 = s3_first ? counter1 : s3_base_ctr0;
    wire [1:0] form_base_ctr1 = s3_first ? counter2 : s3_base_ctr1;

    // HANDSHAKE
    wire accept = pred_valid && pred_ready;
    wire move   = s3_valid && (!out_valid || accept) && !redirect_active;
    wire store  = s3_first && !move;

    assign pred_valid  = out_valid && rst_n && !redirect_active;
    assign output_full = s3_valid && out_valid;

    always @(posedge clk) begin
        s3_first <= rst_n && complete;
        if (!rst_n || redirect_active)
            s3_valid <= 1'b0;
        else if (complete)
            s3_valid <= 1'b1;
        else if (move)
            s3_valid <= 1'b0;
        if (!rst_n || redirect_active)
            out_valid <= 1'b0;
        else if (move)
            out_valid <= 1'b1;
        else if (accept)
            out_valid <= 1'b0;
    end

    // S3 LOAD
    always @(posedge clk)
        if (complete) begin
            s3_start0   <= pc;
            s3_end0     <= end1;
            s3_type0    <= type1;
            s3_way      <= way;
            s3_dir_hit  <= dir_hit;
            s3_dir_ctr0 <= dir_ctr1;
            s3_ind_hit0 <= indirect_hit;
            s3_history0 <= history0;
            s3_pointer0 <= pointer0;
            s3_start1   <= target1;
            s3_end1     <= end2;
            s3_type1    <= type2;
            s3_dir_ctr1 <= dir_ctr2;
            s3_history1 <= history1;
            s3_pointer1 <= pointer1;
            s3_next1    <= next1;
            s3_next2    <= next2;
            s3_assumed1 <= assumed1;
            s3_assumed2 <= assumed2;
        end

    always @(posedge clk)
        if (complete || store) begin
            s3_two    <= complete ? two_block : form_two;
            s3_taken0 <= complete ? taken1 : form_taken0;
            s3_taken1 <= complete ? taken2 : form_taken1;
        end

    always @(posedge clk)
        if (store) begin
            s3_base_ctr0 <= counter1;
            s3_base_ctr1 <= counter2;
        end

    // OUTPUT REGISTER
    always @(posedge clk)
        if (!rst_n || move) begin
            pred_count       <= !rst_n ? 2'd0 : form_two ? 2'd2 : 2'd1;
            pred_start0      <= !rst_n ? 48'd0 : s3_start0;
            pred_end0        <= !rst_n ? 6'd0 : s3_end0;
            pred_type0       <= !rst_n ? 3'd0 : s3_type0;
            pred_taken0      <= rst_n && form_taken0;
            pred_way0        <= !rst_n ? 2'd0 : s3_way;
            pred_dir_hit0    <= rst_n && s3_dir_hit;
            pred_dir_ctr0    <= !rst_n ? 2'd0 : s3_dir_ctr0;
            pred_base_ctr0   <= !rst_n ? 2'd0 : form_base_ctr0;
            pred_ind_hit0    <= rst_n && s3_ind_hit0;
            pred_checkpoint0 <= !rst_n ? 36'd0 : {s3_pointer0, s3_history0};
            pred_start1      <= !rst_n || !form_two ? 48'd0 : s3_start1;
            pred_end1        <= !rst_n || !form_two ? 6'd0 : s3_end1;
            pred_type1       <= !rst_n || !form_two ? 3'd0 : s3_type1;
            pred_taken1      <= rst_n && form_two && form_taken1;
            pred_way1        <= !rst_n || !form_two ? 2'd0 : s3_way;
            pred_dir_hit1    <= rst_n && form_two && s3_dir_hit;
            pred_dir_ctr1    <= !rst_n || !form_two ? 2'd0 : s3_dir_ctr1;
            pred_base_ctr1   <= !rst_n || !form_two ? 2'd0 : form_base_ctr1;
            pred_checkpoint1 <= !rst_n || !form_two ? 36'd0 : {s3_pointer1, s3_history1};
        end

    assign pred_ind_hit1 = 1'b0;

    // EVENT COUNTS
    assign count_override  = trim;
    assign count_two_block = accept && pred_count[1];

endmodule
