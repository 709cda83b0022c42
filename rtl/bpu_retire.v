// Retire queue and table training, one retired branch record per cycle.
module bpu_retire (
    input          clk,
    input          rst_n,
    input          clear_done,

    // RETIRE PORT
    input          retire_valid,
    output         retire_ready,
    input  [111:0] retire_record0,
    input  [111:0] retire_record1,

    // PARTITION UPDATE REQUESTS
    output [3:0]   update_valid,
    output [3:0]   update_btb_valid,
    output [3:0]   update_dir_valid,
    input  [3:0]   update_ready,
    output [6:0]   update_btb_set,
    output [63:0]  update_btb_entry,
    output         update_btb_way_known,
    output [1:0]   update_btb_way,
    output [6:0]   update_dir_row,
    output [1:0]   update_dir_way,
    output [15:0]  update_dir_data,
    output [15:0]  update_dir_mask,

    // BASE AND INDIRECT TABLE WRITES
    output         base_write_enable,
    output         base_write_bank,
    output [6:0]   base_write_row,
    output [63:0]  base_write_data,
    output [63:0]  base_write_mask,
    output         indirect_write_enable,
    output [7:0]   indirect_write_index,
    output [63:0]  indirect_write_data
);

    integer entry;
    integer record;

    // QUEUE STATE
    reg [895:0] queue_q;                // four pairs, record0 in the low half
    reg [3:0]   write_select_q;         // one-hot entry for the next pair
    reg [7:0]   read_select_q;          // one-hot record, two per entry
    reg [2:0]   count_q;                // pairs held

    // TRAINING STATE
    reg [30:0]  history_q;              // bit 31 feeds no hash
    reg         waiting_valid_q;
    reg [1:0]   waiting_bank_q;
    reg [6:0]   waiting_set_q;
    reg [9:0]   waiting_tag_q;
    reg [5:0]   waiting_offset_q;
    reg [2:0]   waiting_type_q;
    reg [47:0]  waiting_target_q;
    reg         waiting_way_known_q;
    reg [1:0]   waiting_way_q;
    reg [6:0]   waiting_dir_row_q;
    reg [10:0]  waiting_dir_tag_q;

    // RETIRE HANDSHAKE
    wire push;
    wire go;
    wire pop;

    assign retire_ready = rst_n & clear_done & !count_q[2];
    assign push = retire_valid & retire_ready;

    always @(posedge clk) begin
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (push && write_select_q[entry]) begin
                queue_q[224*entry +: 224] <= {retire_record1, retire_record0};
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n || push) begin
            write_select_q <= !rst_n ? 4'b0001 : {write_select_q[2:0], write_select_q[3]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n || go) begin
            read_select_q <= !rst_n ? 8'b0000_0001 : {read_select_q[6:0], read_select_q[7]};
        end
    end

    // The pair leaves with its second record, so a full queue frees an entry
    // only at the end of that cycle.
    assign pop = go & |(read_select_q & 8'b1010_1010);

    always @(posedge clk) begin
        if (!rst_n || push != pop) begin
            count_q <= !rst_n ? 3'd0 : push ? count_q + 3'd1 : count_q - 3'd1;
        end
    end

    // HEAD RECORD
    reg [111:0] head;

    always @(*) begin
        head = 112'd0;
        for (record = 0; record < 8; record = record + 1) begin
            head = head | ({112{read_select_q[record]}} & queue_q[112*record +: 112]);
        end
    end

    wire        record_valid        = head[0];
    wire        record_taken        = head[1];
    wire [2:0]  record_type         = head[4:2];
    wire [47:0] record_pc           = head[52:5];
    wire [47:0] record_target       = head[100:53];
    wire        record_slot         = head[101];
    wire        record_hit          = head[102];
    wire [1:0]  record_way          = head[104:103];
    wire        record_dir_hit      = head[105];
    wire [1:0]  record_dir_ctr      = head[107:106];
    wire [1:0]  record_base_ctr     = head[109:108];
    wire        record_ind_hit      = head[110];
    wire        record_mispredicted = head[111];

    // RECORD CLASS
    wire active      = record_valid & record_type != 3'd0 & record_type != 3'd7;
    wire conditional = active & record_type == 3'd1;
    wire far         = record_target[47:18] != record_pc[47:18];
    wire far_jump    = record_type == 3'd2 & far;
    wire far_call    = record_type == 3'd3 & far;
    wire taken       = active & record_taken;

    wire [2:0] trained_type = far_jump ? 3'd5 : far_call ? 3'd6 : record_type;
    wire       indirect     = record_type == 3'd5 | record_type == 3'd6 | far_jump | far_call;
    wire       has_entry    = !(record_type == 3'd1 & far);

    // OWN LOOKUP HASHES
    wire [6:0]  own_dir_row = record_pc[14:8] ^ history_q[6:0] ^ history_q[13:7];
    wire [10:0] own_dir_tag = record_pc[25:15] ^ history_q[24:14];
    wire [15:0] own_term    = record_pc[15:0] ^ {record_target[7:0], record_target[15:8]};

    // COUNTER TRAINING
    reg [1:0] trained_dir_ctr;
    reg [1:0] trained_base_ctr;

    always @(*) begin
        if (record_taken) begin
            trained_dir_ctr  = record_dir_ctr == 2'd3 ? 2'd3 : record_dir_ctr + 2'd1;
            trained_base_ctr = record_base_ctr == 2'd3 ? 2'd3 : record_base_ctr + 2'd1;
        end else begin
            trained_dir_ctr  = record_dir_ctr == 2'd0 ? 2'd0 : record_dir_ctr - 2'd1;
            trained_base_ctr = record_base_ctr == 2'd0 ? 2'd0 : record_base_ctr - 2'd1;
        end
    end

    // DIRECTION UPDATE
    wire        dir_need   = conditional & record_hit & (!record_slot | waiting_valid_q) & (record_dir_hit | record_mispredicted);
    wire [1:0]  dir_bank   = record_slot ? waiting_bank_q : record_pc[7:6];
    wire [10:0] dir_tag    = record_slot ? waiting_dir_tag_q : own_dir_tag;
    wire [1:0]  new_ctr    = record_dir_hit ? trained_dir_ctr : {record_taken, !record_taken};
    wire        write_ctr1 = !record_slot | !record_dir_hit;
    wire        write_ctr2 = record_slot | !record_dir_hit;

    // The counter that is not trained carries 2 also when it is masked off.
    assign update_dir_row  = record_slot ? waiting_dir_row_q : own_dir_row;
    assign update_dir_way  = record_way;
    assign update_dir_data = {1'b1, dir_tag, record_slot ? new_ctr : 2'd2, record_slot ? 2'd2 : new_ctr};
    assign update_dir_mask = {12'hFFF, {2{write_ctr2}}, {2{write_ctr1}}};

    // BTB UPDATE
    wire btb_need = taken & waiting_valid_q;
    wire branch2  = has_entry & record_pc[47:6] == waiting_target_q[47:6] & record_pc[5:0] >= waiting_target_q[5:0];

    assign update_btb_set       = waiting_set_q;
    assign update_btb_way_known = waiting_way_known_q;
    assign update_btb_way       = waiting_way_q;
    assign update_btb_entry     = {{18{branch2}} & record_target[17:0],
                                   {3{branch2}} & trained_type,
                                   {6{branch2}} & record_pc[5:0],
                                   waiting_target_q[17:0],
                                   waiting_type_q,
                                   waiting_offset_q,
                                   waiting_tag_q};

    // BANK ROUTING
    wire [3:0] dir_bank_select = {dir_bank == 2'd3, dir_bank == 2'd2, dir_bank == 2'd1, dir_bank == 2'd0};
    wire [3:0] btb_bank_select = {waiting_bank_q == 2'd3, waiting_bank_q == 2'd2, waiting_bank_q == 2'd1, waiting_bank_q == 2'd0};
    wire [3:0] dir_request     = {4{dir_need}} & dir_bank_select;
    wire [3:0] btb_request     = {4{btb_need}} & btb_bank_select;

    // A record waits until every partition that it writes is ready, and then
    // goes to all of them in one cycle.
    wire [3:0] request = dir_request | btb_request;

    assign go = rst_n & count_q != 3'd0 & !(|(request & ~update_ready));

    assign update_valid     = {4{go}} & request;
    assign update_dir_valid = {4{go}} & dir_request;
    assign update_btb_valid = {4{go}} & btb_request;

    // WAITING BRANCH AND HISTORY
    wire taken_go = go & taken;

    always @(posedge clk) begin
        if (!rst_n || taken_go) begin
            history_q <= !rst_n ? 31'd0 : {history_q[28:0], 2'b00} ^ {15'd0, own_term};
        end
    end

    always @(posedge clk) begin
        if (!rst_n || taken_go) begin
            waiting_valid_q <= rst_n & has_entry;
        end
    end

    always @(posedge clk) begin
        if (taken_go && has_entry) begin
            waiting_bank_q      <= record_pc[7:6];
            waiting_set_q       <= record_pc[14:8];
            waiting_tag_q       <= record_pc[24:15];
            waiting_offset_q    <= record_pc[5:0];
            waiting_type_q      <= trained_type;
            waiting_target_q    <= record_target;
            waiting_way_known_q <= record_hit & !record_slot;
            waiting_way_q       <= record_way;
            waiting_dir_row_q   <= own_dir_row;
            waiting_dir_tag_q   <= own_dir_tag;
        end
    end

    // BASE UPDATE
    wire [1:0] new_base_ctr = record_hit ? trained_base_ctr : {record_taken, !record_taken};

    assign base_write_enable = go & conditional;
    assign base_write_bank   = record_pc[6];
    assign base_write_row    = record_pc[13:7];
    assign base_write_data   = {32{new_base_ctr}};
    assign base_write_mask   = 64'd3 << {record_pc[5:1], 1'b0};

    // INDIRECT UPDATE
    assign indirect_write_enable = taken_go & indirect & (record_mispredicted | !record_ind_hit);
    assign indirect_write_index  = record_pc[13:6] ^ history_q[7:0] ^ history_q[15:8];
    assign indirect_write_data   = {1'b1, record_pc[28:14] ^ history_q[30:16], record_target};

endmodule
