// Cycle-accurate behavioural model of bpu_top for the testbench.
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
module bpu_model #(
    parameter MERGE_ENTRIES = 20
) (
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

    // BRANCH TYPES
    localparam [2:0] COND     = 3'd1;
    localparam [2:0] JUMP     = 3'd2;
    localparam [2:0] CALL     = 3'd3;
    localparam [2:0] RET      = 3'd4;
    localparam [2:0] IND_JUMP = 3'd5;
    localparam [2:0] IND_CALL = 3'd6;

    // REGISTER MAP
    localparam [11:0] ADDR_ID        = 12'h000;
    localparam [11:0] ADDR_CTRL      = 12'h004;
    localparam [11:0] ADDR_STATUS    = 12'h008;
    localparam [11:0] ADDR_LOOKUPS   = 12'h010;
    localparam [11:0] ADDR_BTB_HITS  = 12'h014;
    localparam [11:0] ADDR_TWO_BLOCK = 12'h018;
    localparam [11:0] ADDR_OVERRIDES = 12'h01C;
    localparam [11:0] ADDR_CONFLICTS = 12'h020;
    localparam [31:0] ID_VALUE       = 32'h4D42_5055;

    localparam integer ENTRY_BITS = $clog2(MERGE_ENTRIES);

    // RECORDS
    typedef struct packed {
        logic        valid;
        logic [47:0] pc;
        logic [31:0] h;
        logic [3:0]  p;
    } lookup_t;

    typedef struct packed {
        logic        hit;
        logic [1:0]  way;
        logic [2:0]  type1;
        logic [5:0]  end1;
        logic [47:0] br1;
        logic [47:0] target1;
        logic [47:0] next1;
        logic        valid2;
        logic [2:0]  type2;
        logic [5:0]  end2;
        logic [47:0] br2;
        logic [47:0] target2;
        logic [47:0] next2;
        logic        dir_hit;
        logic [1:0]  ctr1;
        logic [1:0]  ctr2;
        logic        ind_hit;
        logic [47:0] ind_target;
    } result_t;

    typedef struct packed {
        logic [47:0] start;
        logic [5:0]  last;
        logic [2:0]  kind;
        logic        taken;
        logic [1:0]  way;
        logic        dir_hit;
        logic [1:0]  dir_ctr;
        logic [1:0]  base_ctr;
        logic        ind_hit;
        logic [35:0] checkpoint;
    } block_t;

    typedef struct packed {
        logic [1:0] count;
        block_t     block0;
        block_t     block1;
    } prediction_t;

    typedef struct packed {
        logic        valid;
        logic        first;
        prediction_t pred;
        logic        assumed1;
        logic        assumed2;
        logic [47:0] next1;
        logic [47:0] next2;
        logic [31:0] h0;
        logic [3:0]  p0;
        logic [31:0] h1;
        logic [3:0]  p1;
    } stage3_t;

    typedef struct packed {
        logic        valid;
        logic        pending;
        logic [2:0]  macro;
        logic [6:0]  row;
        logic [63:0] data;
        logic [63:0] mask;
    } merge_t;

    typedef struct packed {
        logic        valid;
        logic        btb_valid;
        logic [6:0]  btb_set;
        logic [63:0] btb_entry;
        logic        btb_way_known;
        logic [1:0]  btb_way;
        logic        dir_valid;
        logic [6:0]  dir_row;
        logic [1:0]  dir_way;
        logic [15:0] dir_data;
        logic [15:0] dir_mask;
    } request_t;

    typedef struct packed {
        logic        mispredicted;
        logic        ind_hit;
        logic [1:0]  base_ctr;
        logic [1:0]  dir_ctr;
        logic        dir_hit;
        logic [1:0]  way;
        logic        btb_hit;
        logic        slot;
        logic [47:0] target;
        logic [47:0] pc;
        logic [2:0]  kind;
        logic        taken;
        logic        valid;
    } record_t;

    typedef struct packed {
        logic        valid;
        logic [47:0] pc;
        logic [47:0] target;
        logic [2:0]  kind;
        logic [31:0] hr;
        logic        way_known;
        logic [1:0]  way;
    } waiting_t;

    // HASHES
    function automatic logic [15:0] term(input logic [47:0] pc, input logic [47:0] target);
        return pc[15:0] ^ {target[7:0], target[15:8]};
    endfunction

    function automatic logic [31:0] push(input logic [31:0] h, input logic [47:0] pc, input logic [47:0] target);
        return {h[29:0], 2'b00} ^ {16'h0, term(pc, target)};
    endfunction

    function automatic logic [6:0] dir_index(input logic [47:0] pc, input logic [31:0] h);
        return pc[14:8] ^ h[6:0] ^ h[13:7];
    endfunction

    function automatic logic [10:0] dir_tag(input logic [47:0] pc, input logic [31:0] h);
        return pc[25:15] ^ h[24:14];
    endfunction

    function automatic logic [7:0] ind_index(input logic [47:0] pc, input logic [31:0] h);
        return pc[13:6] ^ h[7:0] ^ h[15:8];
    endfunction

    function automatic logic [14:0] ind_tag(input logic [47:0] pc, input logic [31:0] h);
        return pc[28:14] ^ h[30:16];
    endfunction

    // COUNTERS AND TYPES
    function automatic logic [1:0] train(input logic [1:0] x, input logic t);
        if (t)
            return (x == 2'd3) ? x : x + 2'd1;
        return (x == 2'd0) ? x : x - 2'd1;
    endfunction

    function automatic logic is_direct(input logic [2:0] kind);
        return kind == COND || kind == JUMP || kind == CALL;
    endfunction

    function automatic logic is_indirect(input logic [2:0] kind);
        return kind == IND_JUMP || kind == IND_CALL;
    endfunction

    function automatic logic is_call(input logic [2:0] kind);
        return kind == CALL || kind == IND_CALL;
    endfunction

    // PSEUDO-LRU
    function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [1:0] way);
        logic [2:0] next;
        next = bits;
        if (!way[1]) begin
            next[0] = 1'b1;
            next[1] = (way == 2'd0);
        end else begin
            next[0] = 1'b0;
            next[2] = (way == 2'd2);
        end
        return next;
    endfunction

    function automatic logic [1:0] plru_victim(input logic [2:0] bits);
        return bits[0] ? {1'b1, bits[2]} : {1'b0, bits[1]};
    endfunction

    // BRANCH MATCH
    function automatic logic same_branch(input merge_t entry, input logic [6:0] set, input logic [63:0] btb_entry);
        return entry.valid && entry.macro < 3'd4 && entry.row == set && entry.data[15:0] == btb_entry[15:0];
    endfunction

    // BANK LOOKUP IN S1
    function automatic result_t bank_result(
        input logic [47:0]  pc,
        input logic [31:0]  h,
        input logic [255:0] ways,
        input logic         set_cleared,
        input logic [63:0]  dir_row,
        input logic         dir_cleared
    );
        result_t    r;
        logic [63:0] entry;
        logic [15:0] dir_way;
        r = '0;
        for (int w = 0; w < 4; w++) begin
            entry = ways[64*w +: 64];
            if (set_cleared && entry[18:16] != 3'd0 && entry[9:0] == pc[24:15] && entry[15:10] >= pc[5:0]
                    && (!r.hit || entry[15:10] < r.end1)) begin
                r.hit = 1'b1;
                r.way = 2'(w);
                r.end1 = entry[15:10];
            end
        end
        entry = ways[64*r.way +: 64];
        if (!r.hit)
            r.end1 = 6'd63;
        r.type1 = r.hit ? entry[18:16] : 3'd0;
        r.br1 = {pc[47:6], r.end1};
        r.next1 = r.br1 + 48'd1;
        r.target1 = {pc[47:18], entry[36:19]};
        r.type2 = entry[45:43];
        r.end2 = entry[42:37];
        r.valid2 = r.hit && r.type2 != 3'd0 && r.end2 >= r.target1[5:0];
        r.br2 = {r.target1[47:6], r.end2};
        r.next2 = r.br2 + 48'd1;
        r.target2 = {r.target1[47:18], entry[63:46]};
        dir_way = dir_row[16*r.way +: 16];
        r.dir_hit = r.hit && dir_cleared && dir_way[15] && dir_way[14:4] == dir_tag(pc, h);
        r.ctr1 = dir_way[1:0];
        r.ctr2 = dir_way[3:2];
        return r;
    endfunction

    // TABLES
    logic [63:0] btb_mem  [4][4][128];
    logic [63:0] dir_mem  [4][128];
    logic [63:0] base_mem [2][128];
    logic [63:0] ind_mem  [256];
    logic [2:0]  plru     [4][128];
    logic [47:0] ras      [16];

    // CORE STATE
    logic        rst_q;
    logic [7:0]  clear_count;
    logic        redirect_q;
    logic [47:0] redirect_pc_q;
    logic [35:0] redirect_checkpoint_q;
    logic        restart_valid;
    logic [47:0] restart_pc;
    logic [31:0] restart_h;
    logic [3:0]  restart_p;
    lookup_t     s1;
    logic [255:0] s1_ways;
    logic        s1_set_cleared;
    logic [63:0] s1_dir_row;
    logic        s1_dir_cleared;
    logic [63:0] s1_ind_entry;
    logic        s1_ind_cleared;
    lookup_t     s2;
    result_t     s2_result;
    stage3_t     s3;
    logic        out_valid;
    prediction_t out;
    logic        lookup_free;

    // PARTITION STATE
    merge_t      merge_buffer [4][MERGE_ENTRIES];
    request_t    input_request [4];
    logic        probe_valid [4];
    logic [ENTRY_BITS-1:0] probe_entry [4];
    logic [63:0] probe_ways [4][4];

    // RETIRE STATE
    logic [223:0] retire_queue [4];
    logic [1:0]  queue_head;
    logic [2:0]  queue_count;
    logic        queue_second;
    logic [31:0] hr;
    waiting_t    waiting;

    // REGISTER STATE
    logic        ctrl_single;
    logic [31:0] count_lookups;
    logic [31:0] count_btb_hits;
    logic [31:0] count_two_block;
    logic [31:0] count_overrides;
    logic [31:0] count_conflicts;
    logic        core_req_meta;
    logic        core_req_sync;
    logic        core_ack;
    logic        core_ready;
    logic [31:0] core_rdata;

    // EXPORTED REGISTERS
    logic        pred_valid_q;
    prediction_t out_q;
    logic        retire_ready_q;
    logic        ack_q;
    logic        core_ready_q;
    logic [31:0] rdata_q;
    logic [527:0] fetch_stage1;
    logic [527:0] fetch_stage2;

    // APB STATE
    logic        presetn_q;
    logic        apb_req;
    logic        apb_pending;
    logic        response_valid;
    logic        response_error;
    logic [31:0] response_data;
    logic [11:0] apb_addr_q;
    logic        apb_write_q;
    logic [31:0] apb_wdata_q;
    logic        ready_meta;
    logic        ready_sync;
    logic        ack_meta;
    logic        ack_sync;

    // CORE RESET
    task automatic reset_core();
        clear_count = 8'd0;
        redirect_q = 1'b0;
        redirect_pc_q = '0;
        redirect_checkpoint_q = '0;
        restart_valid = 1'b0;
        restart_pc = '0;
        restart_h = '0;
        restart_p = '0;
        s1 = '0;
        s1_ways = '0;
        s1_set_cleared = 1'b0;
        s1_dir_row = '0;
        s1_dir_cleared = 1'b0;
        s1_ind_entry = '0;
        s1_ind_cleared = 1'b0;
        s2 = '0;
        s2_result = '0;
        s3 = '0;
        out_valid = 1'b0;
        out = '0;
        lookup_free = 1'b0;
        // The return stack is held in flops, so it resets to zero like every register.
        for (int i = 0; i < 16; i++)
            ras[i] = '0;
        for (int b = 0; b < 4; b++) begin
            for (int set = 0; set < 128; set++)
                plru[b][set] = '0;
            for (int e = 0; e < MERGE_ENTRIES; e++)
                merge_buffer[b][e] = '0;
            input_request[b] = '0;
            probe_valid[b] = 1'b0;
            probe_entry[b] = '0;
            for (int w = 0; w < 4; w++)
                probe_ways[b][w] = '0;
        end
        for (int i = 0; i < 4; i++)
            retire_queue[i] = '0;
        queue_head = '0;
        queue_count = '0;
        queue_second = 1'b0;
        hr = '0;
        waiting = '0;
        ctrl_single = 1'b0;
        count_lookups = '0;
        count_btb_hits = '0;
        count_two_block = '0;
        count_overrides = '0;
        count_conflicts = '0;
        core_req_meta = 1'b0;
        core_req_sync = 1'b0;
        core_ack = 1'b0;
        core_ready = 1'b0;
        core_rdata = '0;
    endtask

    // BASE COUNTER READ
    function automatic logic [1:0] base_read(input logic [47:0] br, input logic [7:0] cleared_rows);
        logic [63:0] row;
        if ({1'b0, br[13:7]} >= cleared_rows)
            return 2'd2;
        row = base_mem[br[6]][br[13:7]];
        return row[2*br[5:1] +: 2];
    endfunction

    // FREE MERGE ENTRY
    function automatic integer first_free(input integer bank);
        for (int e = 0; e < MERGE_ENTRIES; e++)
            if (!merge_buffer[bank][e].valid)
                return e;
        return 0;
    endfunction

    // CORE DOMAIN
    // State is updated in step order with blocking assignments. Everything seen at the ports or by
    // the APB domain leaves through nonblocking registers, so coincident edges behave as flops.
    always @(posedge clk) begin : core
        logic        redirect;
        logic        clear_done;
        logic        accepted;
        logic        accepted_two;
        logic        completed_hit;
        logic        trim;
        prediction_t s3_form;
        logic [47:0] trim_pc;
        logic [31:0] trim_h;
        logic [3:0]  trim_p;
        logic        move;
        logic        s2_active;
        logic        replay;
        logic        complete;
        stage3_t     new_s3;
        result_t     r;
        block_t      b0;
        block_t      b1;
        logic        taken1;
        logic        taken2;
        logic [47:0] final1;
        logic [47:0] final2;
        logic [47:0] next_pc;
        logic [31:0] h1;
        logic [31:0] h2;
        logic [3:0]  p1;
        logic [3:0]  p2;
        logic        two_allowed;
        logic        conflict;
        logic        conflict_only;
        logic        ras_write0;
        logic [3:0]  ras_index0;
        logic [47:0] ras_data0;
        logic        ras_write1;
        logic [3:0]  ras_index1;
        logic [47:0] ras_data1;
        logic        s1_was_valid;
        result_t     s1_result;
        logic        touch_lookup;
        logic [1:0]  touch_lookup_bank;
        logic [6:0]  touch_lookup_set;
        lookup_t     start;
        lookup_t     s2_next;
        logic [6:0]  dir_row_index;
        logic [7:0]  ind_row_index;
        logic        update_ready [4];
        logic        slot_free;
        logic        drain [MERGE_ENTRIES];
        logic        pending_at_start [MERGE_ENTRIES];
        logic        drain_write [4][5];
        logic [6:0]  drain_row [4][5];
        logic [63:0] drain_data [4][5];
        logic [63:0] drain_mask [4][5];
        logic        touch_victim [4];
        logic [6:0]  touch_victim_set [4];
        logic [1:0]  touch_victim_way [4];
        merge_t      pending_entry;
        logic        found;
        logic [1:0]  found_way;
        integer      free_entries;
        integer      replace_entry;
        integer      drain_entry;
        request_t    request;
        logic [63:0] shifted_data;
        logic [63:0] shifted_mask;
        record_t     record;
        logic [2:0]  trained;
        logic        far;
        logic        active;
        logic        can_have_entry;
        logic        dir_update;
        logic [1:0]  dir_bank;
        logic [47:0] dir_pc;
        logic [31:0] dir_h;
        logic [15:0] dir_data;
        logic [15:0] dir_mask;
        logic [1:0]  dir_ctr_new;
        logic        btb_update;
        logic [1:0]  btb_bank;
        logic [63:0] btb_entry;
        logic        ports_ready;
        request_t    new_request [4];
        logic        base_write;
        logic [47:0] base_pc;
        logic [1:0]  base_value;
        logic        ind_write;
        logic [7:0]  ind_write_index;
        logic [63:0] ind_write_data;
        logic        enqueue;
        logic [1:0]  queue_tail;
        logic        core_act;
        logic        write_lookups;
        logic        write_btb_hits;
        logic        write_two_block;
        logic        write_overrides;
        logic        write_conflicts;

        if (!rst_q) begin
            reset_core();
        end else begin
            redirect = redirect_q;
            clear_done = clear_count[7];

            // OUTPUT HANDSHAKE
            accepted = out_valid && !redirect && pred_ready;
            accepted_two = accepted && out.count == 2'd2;

            // S3 TRIM
            trim = 1'b0;
            s3_form = s3.pred;
            trim_pc = '0;
            trim_h = '0;
            trim_p = '0;
            if (s3.valid && s3.first && !redirect) begin
                if (s3.assumed1 && s3.pred.block0.base_ctr < 2'd2) begin
                    trim = 1'b1;
                    s3_form.count = 2'd1;
                    s3_form.block0.taken = 1'b0;
                    s3_form.block1 = '0;
                    trim_pc = s3.next1;
                    trim_h = s3.h0;
                    trim_p = s3.p0;
                end else if (s3.pred.count == 2'd2 && s3.assumed2 && s3.pred.block1.base_ctr < 2'd2) begin
                    trim = 1'b1;
                    s3_form.block1.taken = 1'b0;
                    trim_pc = s3.next2;
                    trim_h = s3.h1;
                    trim_p = s3.p1;
                end
            end
            move = s3.valid && !redirect && (!out_valid || accepted);

            // S2 DECISIONS
            s2_active = s2.valid && !redirect;
            replay = s2_active && s3.valid && out_valid;
            complete = s2_active && !replay;
            new_s3 = '0;
            next_pc = '0;
            h1 = s2.h;
            h2 = s2.h;
            p1 = s2.p;
            p2 = s2.p;
            conflict_only = 1'b0;
            completed_hit = complete && s2_result.hit;
            ras_write0 = 1'b0;
            ras_index0 = '0;
            ras_data0 = '0;
            ras_write1 = 1'b0;
            ras_index1 = '0;
            ras_data1 = '0;
            if (complete) begin
                r = s2_result;
                b0 = '0;
                b1 = '0;
                b0.start = s2.pc;
                b0.checkpoint = {s2.p, s2.h};
                new_s3.valid = 1'b1;
                new_s3.first = 1'b1;
                new_s3.pred.count = 2'd1;
                new_s3.next1 = r.next1;
                new_s3.next2 = r.next2;
                new_s3.h0 = s2.h;
                new_s3.p0 = s2.p;
                if (!r.hit) begin
                    b0.last = 6'd63;
                    next_pc = r.next1;
                end else begin
                    taken1 = !(r.type1 == COND && r.dir_hit && r.ctr1 < 2'd2);
                    b0.last = r.end1;
                    b0.kind = r.type1;
                    b0.taken = taken1;
                    b0.way = r.way;
                    b0.dir_hit = r.dir_hit;
                    b0.dir_ctr = r.dir_hit ? r.ctr1 : 2'd0;
                    b0.ind_hit = is_indirect(r.type1) && r.ind_hit;
                    if (r.type1 == COND)
                        b0.base_ctr = base_read(r.br1, clear_count);
                    new_s3.assumed1 = r.type1 == COND && taken1 && !r.dir_hit;
                    if (r.type1 == RET)
                        final1 = ras[s2.p];
                    else if (is_indirect(r.type1) && r.ind_hit)
                        final1 = r.ind_target;
                    else
                        final1 = r.target1;

                    if (!taken1) begin
                        next_pc = r.next1;
                    end else begin
                        h1 = push(s2.h, r.br1, final1);
                        if (is_call(r.type1)) begin
                            p1 = s2.p + 4'd1;
                            ras_write0 = 1'b1;
                            ras_index0 = p1;
                            ras_data0 = r.next1;
                        end else if (r.type1 == RET) begin
                            p1 = s2.p - 4'd1;
                        end
                        h2 = h1;
                        p2 = p1;
                        two_allowed = is_direct(r.type1) && r.valid2 && !is_indirect(r.type2) && !ctrl_single;
                        conflict = r.type1 == COND && r.type2 == COND && s2.pc[6] == r.target1[6];
                        if (two_allowed && !conflict) begin
                            taken2 = !(r.type2 == COND && r.dir_hit && r.ctr2 < 2'd2);
                            new_s3.pred.count = 2'd2;
                            b1.start = r.target1;
                            b1.last = r.end2;
                            b1.kind = r.type2;
                            b1.taken = taken2;
                            b1.way = r.way;
                            b1.dir_hit = r.dir_hit;
                            b1.dir_ctr = r.dir_hit ? r.ctr2 : 2'd0;
                            b1.checkpoint = {p1, h1};
                            if (r.type2 == COND)
                                b1.base_ctr = base_read(r.br2, clear_count);
                            new_s3.assumed2 = r.type2 == COND && taken2 && !r.dir_hit;
                            if (r.type2 == RET)
                                final2 = (r.type1 == CALL) ? r.next1 : ras[s2.p];
                            else
                                final2 = r.target2;
                            if (taken2) begin
                                next_pc = final2;
                                h2 = push(h1, r.br2, final2);
                                if (r.type2 == CALL) begin
                                    p2 = p1 + 4'd1;
                                    ras_write1 = 1'b1;
                                    ras_index1 = p2;
                                    ras_data1 = r.next2;
                                end else if (r.type2 == RET) begin
                                    p2 = p1 - 4'd1;
                                end
                            end else begin
                                next_pc = r.next2;
                            end
                        end else begin
                            // CONFLICTS counts a completion in which every other two-block condition held.
                            conflict_only = two_allowed && conflict;
                            next_pc = final1;
                        end
                    end
                end
                new_s3.h1 = h1;
                new_s3.p1 = p1;
                new_s3.pred.block0 = b0;
                new_s3.pred.block1 = b1;
            end

            // S1 RESULT
            s1_was_valid = s1.valid;
            touch_lookup = 1'b0;
            touch_lookup_bank = s1.pc[7:6];
            touch_lookup_set = s1.pc[14:8];
            s1_result = '0;
            if (s1.valid) begin
                s1_result = bank_result(s1.pc, s1.h, s1_ways, s1_set_cleared, s1_dir_row, s1_dir_cleared);
                s1_result.ind_hit = s1_ind_cleared && s1_ind_entry[63] && s1_ind_entry[62:48] == ind_tag(s1.pc, s1.h);
                s1_result.ind_target = s1_ind_entry[47:0];
                // The partition has no kill input, so a killed lookup still touches its set.
                touch_lookup = s1_result.hit;
            end
            s2_next = (s1.valid && !redirect && !trim) ? s1 : '0;

            // S0 SOURCE
            start = '0;
            if (redirect)
                start = '{1'b1, redirect_pc_q, redirect_checkpoint_q[31:0], redirect_checkpoint_q[35:32]};
            else if (restart_valid)
                start = '{1'b1, restart_pc, restart_h, restart_p};
            else if (complete)
                start = '{1'b1, next_pc, h2, p2};
            else if (replay)
                start = '{1'b1, s2.pc, s2.h, s2.p};
            s1 = start;
            s2 = s2_next;
            s2_result = s1_result;

            // S0 READS
            // The read is taken in the S0 cycle, when the address reaches the SRAM, for both write visibility and the clear.
            if (start.valid) begin
                for (int w = 0; w < 4; w++)
                    s1_ways[64*w +: 64] = btb_mem[start.pc[7:6]][w][start.pc[14:8]];
                s1_set_cleared = {1'b0, start.pc[14:8]} < clear_count;
                dir_row_index = dir_index(start.pc, start.h);
                s1_dir_row = dir_mem[start.pc[7:6]][dir_row_index];
                s1_dir_cleared = {1'b0, dir_row_index} < clear_count;
                ind_row_index = ind_index(start.pc, start.h);
                s1_ind_entry = ind_mem[ind_row_index];
                s1_ind_cleared = {1'b0, ind_row_index[7:1]} < clear_count;
            end

            // S3 AND OUTPUT
            if (redirect) begin
                out_valid = 1'b0;
                s3 = '0;
            end else begin
                if (move) begin
                    out = s3_form;
                    out_valid = 1'b1;
                end else if (accepted) begin
                    out_valid = 1'b0;
                end
                if (move) begin
                    s3.valid = 1'b0;
                end else if (s3.valid) begin
                    s3.pred = s3_form;
                    s3.first = 1'b0;
                end
                if (complete)
                    s3 = new_s3;
            end

            // RESTART
            restart_valid = trim;
            restart_pc = trim_pc;
            restart_h = trim_h;
            restart_p = trim_p;

            // RETURN STACK
            if (ras_write0)
                ras[ras_index0] = ras_data0;
            if (ras_write1)
                ras[ras_index1] = ras_data1;

            // PARTITION UPDATE PATH
            slot_free = lookup_free && !redirect;
            // Entries that drain in this cycle are not free until its end.
            for (int b = 0; b < 4; b++) begin
                free_entries = 0;
                for (int e = 0; e < MERGE_ENTRIES; e++)
                    if (!merge_buffer[b][e].valid)
                        free_entries = free_entries + 1;
                update_ready[b] = clear_done
                    && (free_entries - (input_request[b].valid ? 2 : 0)) >= 2
                    && (!input_request[b].valid || !probe_valid[b]);
            end
            for (int b = 0; b < 4; b++) begin
                touch_victim[b] = 1'b0;
                touch_victim_set[b] = '0;
                touch_victim_way[b] = '0;

                // Drain
                for (int m = 0; m < 5; m++) begin
                    drain_write[b][m] = 1'b0;
                    drain_row[b][m] = '0;
                    drain_data[b][m] = '0;
                    drain_mask[b][m] = '0;
                end
                for (int e = 0; e < MERGE_ENTRIES; e++) begin
                    pending_at_start[e] = merge_buffer[b][e].valid && merge_buffer[b][e].pending;
                    drain[e] = merge_buffer[b][e].valid && !merge_buffer[b][e].pending;
                    if (drain[e]) begin
                        drain_write[b][merge_buffer[b][e].macro] = 1'b1;
                        drain_row[b][merge_buffer[b][e].macro] = merge_buffer[b][e].row;
                        drain_data[b][merge_buffer[b][e].macro] = merge_buffer[b][e].data;
                        drain_mask[b][merge_buffer[b][e].macro] = merge_buffer[b][e].mask;
                    end
                end

                // Probe compare
                if (probe_valid[b]) begin
                    pending_entry = merge_buffer[b][probe_entry[b]];
                    found = 1'b0;
                    found_way = '0;
                    for (int w = 0; w < 4; w++) begin
                        if (!found && probe_ways[b][w][18:16] != 3'd0
                                && probe_ways[b][w][15:0] == pending_entry.data[15:0]) begin
                            found = 1'b1;
                            found_way = 2'(w);
                        end
                    end
                    if (!found) begin
                        found_way = plru_victim(plru[b][pending_entry.row]);
                        touch_victim[b] = 1'b1;
                        touch_victim_set[b] = pending_entry.row;
                        touch_victim_way[b] = found_way;
                    end
                    merge_buffer[b][probe_entry[b]].pending = 1'b0;
                    merge_buffer[b][probe_entry[b]].macro = {1'b0, found_way};
                end

                // Insertion
                request = input_request[b];
                if (request.valid && !probe_valid[b]) begin
                    if (request.btb_valid) begin
                        replace_entry = -1;
                        drain_entry = -1;
                        for (int e = 0; e < MERGE_ENTRIES; e++) begin
                            if (replace_entry < 0 && merge_buffer[b][e].pending
                                    && same_branch(merge_buffer[b][e], request.btb_set, request.btb_entry))
                                replace_entry = e;
                            if (drain_entry < 0 && drain[e]
                                    && same_branch(merge_buffer[b][e], request.btb_set, request.btb_entry))
                                drain_entry = e;
                        end
                        // A write takes over its branch's pending entry, or the way of its branch's
                        // draining entry; any other waits for a probe of its set, whatever way it
                        // was given. This keeps every write of one branch in one way.
                        if (replace_entry >= 0)
                            merge_buffer[b][replace_entry].data = request.btb_entry;
                        else if (drain_entry >= 0)
                            merge_buffer[b][first_free(b)] = '{1'b1, 1'b0, merge_buffer[b][drain_entry].macro,
                                                               request.btb_set, request.btb_entry, '1};
                        else
                            merge_buffer[b][first_free(b)] = '{1'b1, 1'b1, 3'd0,
                                                               request.btb_set, request.btb_entry, '1};
                    end
                    if (request.dir_valid) begin
                        shifted_data = {48'h0, request.dir_data} << (16 * request.dir_way);
                        shifted_mask = {48'h0, request.dir_mask} << (16 * request.dir_way);
                        merge_buffer[b][first_free(b)] = '{1'b1, 1'b0, 3'd4, request.dir_row,
                                                           shifted_data, shifted_mask};
                    end
                    input_request[b] = '0;
                end

                // Probe read
                // The probe picks from the entries that were pending at the start of the cycle.
                found = 1'b0;
                if (slot_free && !probe_valid[b]) begin
                    for (int e = 0; e < MERGE_ENTRIES; e++) begin
                        if (!found && pending_at_start[e]) begin
                            found = 1'b1;
                            probe_entry[b] = ENTRY_BITS'(e);
                            for (int w = 0; w < 4; w++)
                                probe_ways[b][w] = btb_mem[b][w][merge_buffer[b][e].row];
                        end
                    end
                end
                probe_valid[b] = found;

                // Free drained entries
                for (int e = 0; e < MERGE_ENTRIES; e++)
                    if (drain[e])
                        merge_buffer[b][e] = '0;
            end
            lookup_free = !(s1_was_valid && !redirect);

            // RETIRE PROCESSING
            for (int b = 0; b < 4; b++)
                new_request[b] = '0;
            base_write = 1'b0;
            base_pc = '0;
            base_value = '0;
            ind_write = 1'b0;
            ind_write_index = '0;
            ind_write_data = '0;
            if (queue_count != 3'd0) begin
                record = queue_second ? retire_queue[queue_head][223:112] : retire_queue[queue_head][111:0];
                far = record.target[47:18] != record.pc[47:18];
                trained = record.kind;
                if (far && record.kind == JUMP)
                    trained = IND_JUMP;
                if (far && record.kind == CALL)
                    trained = IND_CALL;
                active = record.valid && record.kind != 3'd0 && record.kind != 3'd7;
                can_have_entry = active && !(record.kind == COND && far);

                // Direction update
                dir_pc = record.slot ? waiting.pc : record.pc;
                dir_h = record.slot ? waiting.hr : hr;
                dir_bank = dir_pc[7:6];
                dir_update = active && record.kind == COND && record.btb_hit && (!record.slot || waiting.valid)
                             && (record.dir_hit || record.mispredicted);
                dir_ctr_new = record.taken ? 2'd2 : 2'd1;
                if (record.dir_hit) begin
                    dir_data = {1'b1, dir_tag(dir_pc, dir_h), 4'h0};
                    dir_mask = 16'hFFF0;
                    if (record.slot) begin
                        dir_data[3:2] = train(record.dir_ctr, record.taken);
                        dir_mask[3:2] = 2'b11;
                    end else begin
                        dir_data[1:0] = train(record.dir_ctr, record.taken);
                        dir_mask[1:0] = 2'b11;
                    end
                end else begin
                    dir_data = {1'b1, dir_tag(dir_pc, dir_h), record.slot ? {dir_ctr_new, 2'd2} : {2'd2, dir_ctr_new}};
                    dir_mask = 16'hFFFF;
                end

                // BTB update
                btb_update = active && record.taken && waiting.valid;
                btb_bank = waiting.pc[7:6];
                btb_entry = '0;
                btb_entry[9:0] = waiting.pc[24:15];
                btb_entry[15:10] = waiting.pc[5:0];
                btb_entry[18:16] = waiting.kind;
                btb_entry[36:19] = waiting.target[17:0];
                if (can_have_entry && record.pc[47:6] == waiting.target[47:6]
                        && record.pc[5:0] >= waiting.target[5:0]) begin
                    btb_entry[42:37] = record.pc[5:0];
                    btb_entry[45:43] = trained;
                    btb_entry[63:46] = record.target[17:0];
                end

                ports_ready = (!dir_update || update_ready[dir_bank]) && (!btb_update || update_ready[btb_bank]);
                if (ports_ready) begin
                    if (dir_update) begin
                        new_request[dir_bank].valid = 1'b1;
                        new_request[dir_bank].dir_valid = 1'b1;
                        new_request[dir_bank].dir_row = dir_index(dir_pc, dir_h);
                        new_request[dir_bank].dir_way = record.way;
                        new_request[dir_bank].dir_data = dir_data;
                        new_request[dir_bank].dir_mask = dir_mask;
                    end
                    if (btb_update) begin
                        new_request[btb_bank].valid = 1'b1;
                        new_request[btb_bank].btb_valid = 1'b1;
                        new_request[btb_bank].btb_set = waiting.pc[14:8];
                        new_request[btb_bank].btb_entry = btb_entry;
                        new_request[btb_bank].btb_way_known = waiting.way_known;
                        new_request[btb_bank].btb_way = waiting.way;
                    end

                    // Base update
                    if (active && record.kind == COND) begin
                        base_write = 1'b1;
                        base_pc = record.pc;
                        base_value = record.btb_hit ? train(record.base_ctr, record.taken)
                                                    : (record.taken ? 2'd2 : 2'd1);
                    end

                    // Indirect update
                    if (active && record.taken && is_indirect(trained)
                            && (record.mispredicted || !record.ind_hit)) begin
                        ind_write = 1'b1;
                        ind_write_index = ind_index(record.pc, hr);
                        ind_write_data = {1'b1, ind_tag(record.pc, hr), record.target};
                    end

                    // Waiting branch and history
                    if (active && record.taken) begin
                        if (can_have_entry)
                            waiting = '{1'b1, record.pc, record.target, trained, hr,
                                        record.btb_hit && !record.slot, record.way};
                        else
                            waiting = '0;
                        hr = push(hr, record.pc, record.target);
                    end

                    // Advance
                    if (queue_second) begin
                        queue_head = queue_head + 2'd1;
                        queue_count = queue_count - 3'd1;
                    end
                    queue_second = !queue_second;
                end
            end
            for (int b = 0; b < 4; b++)
                if (new_request[b].valid)
                    input_request[b] = new_request[b];

            // RETIRE QUEUE
            enqueue = retire_valid && retire_ready_q;
            if (enqueue) begin
                queue_tail = 2'(queue_head + 2'(queue_count));
                retire_queue[queue_tail] = {retire_record1, retire_record0};
                queue_count = queue_count + 3'd1;
            end

            // REGISTER ACCESS
            core_act = core_req_sync && !core_ack && core_ready;
            write_lookups = 1'b0;
            write_btb_hits = 1'b0;
            write_two_block = 1'b0;
            write_overrides = 1'b0;
            write_conflicts = 1'b0;
            if (core_act) begin
                if (apb_write_q) begin
                    case (apb_addr_q)
                        ADDR_CTRL:      ctrl_single = apb_wdata_q[0];
                        ADDR_LOOKUPS:   write_lookups = 1'b1;
                        ADDR_BTB_HITS:  write_btb_hits = 1'b1;
                        ADDR_TWO_BLOCK: write_two_block = 1'b1;
                        ADDR_OVERRIDES: write_overrides = 1'b1;
                        ADDR_CONFLICTS: write_conflicts = 1'b1;
                        default: ;
                    endcase
                end else begin
                    case (apb_addr_q)
                        ADDR_CTRL:      core_rdata = {31'h0, ctrl_single};
                        ADDR_LOOKUPS:   core_rdata = count_lookups;
                        ADDR_BTB_HITS:  core_rdata = count_btb_hits;
                        ADDR_TWO_BLOCK: core_rdata = count_two_block;
                        ADDR_OVERRIDES: core_rdata = count_overrides;
                        ADDR_CONFLICTS: core_rdata = count_conflicts;
                        default:        core_rdata = '0;
                    endcase
                end
                core_ack = 1'b1;
            end else if (core_ack && !core_req_sync) begin
                core_ack = 1'b0;
            end
            core_req_sync = core_req_meta;
            core_req_meta = apb_req;
            if (clear_done)
                core_ready = 1'b1;

            // COUNTERS
            if (write_lookups)
                count_lookups = apb_wdata_q;
            else if (complete)
                count_lookups = count_lookups + 32'd1;
            if (write_btb_hits)
                count_btb_hits = apb_wdata_q;
            else if (completed_hit)
                count_btb_hits = count_btb_hits + 32'd1;
            if (write_two_block)
                count_two_block = apb_wdata_q;
            else if (accepted_two)
                count_two_block = count_two_block + 32'd1;
            if (write_overrides)
                count_overrides = apb_wdata_q;
            else if (trim)
                count_overrides = count_overrides + 32'd1;
            if (write_conflicts)
                count_conflicts = apb_wdata_q;
            else if (conflict_only)
                count_conflicts = count_conflicts + 32'd1;

            // SRAM WRITES
            // Base and indirect writes of a retired record go to the SRAMs in its processing cycle.
            if (!clear_done) begin
                for (int b = 0; b < 4; b++) begin
                    for (int w = 0; w < 4; w++)
                        btb_mem[b][w][clear_count[6:0]] = '0;
                    dir_mem[b][clear_count[6:0]] = '0;
                end
                base_mem[0][clear_count[6:0]] = 64'hAAAA_AAAA_AAAA_AAAA;
                base_mem[1][clear_count[6:0]] = 64'hAAAA_AAAA_AAAA_AAAA;
                ind_mem[{clear_count[6:0], 1'b0}] = '0;
                ind_mem[{clear_count[6:0], 1'b1}] = '0;
                clear_count = clear_count + 8'd1;
            end
            for (int b = 0; b < 4; b++) begin
                for (int m = 0; m < 4; m++)
                    if (drain_write[b][m])
                        btb_mem[b][m][drain_row[b][m]] = (btb_mem[b][m][drain_row[b][m]] & ~drain_mask[b][m])
                                                         | (drain_data[b][m] & drain_mask[b][m]);
                if (drain_write[b][4])
                    dir_mem[b][drain_row[b][4]] = (dir_mem[b][drain_row[b][4]] & ~drain_mask[b][4])
                                                  | (drain_data[b][4] & drain_mask[b][4]);
            end
            if (base_write)
                base_mem[base_pc[6]][base_pc[13:7]][2*base_pc[5:1] +: 2] = base_value;
            if (ind_write)
                ind_mem[ind_write_index] = ind_write_data;

            // PSEUDO-LRU
            // A lookup touch and a victim touch of one set in one cycle apply in that order.
            if (touch_lookup)
                plru[touch_lookup_bank][touch_lookup_set] = plru_touch(plru[touch_lookup_bank][touch_lookup_set],
                                                                       s1_result.way);
            for (int b = 0; b < 4; b++)
                if (touch_victim[b])
                    plru[b][touch_victim_set[b]] = plru_touch(plru[b][touch_victim_set[b]], touch_victim_way[b]);

            // REDIRECT REGISTER
            redirect_q = redirect_valid;
            redirect_pc_q = redirect_pc;
            redirect_checkpoint_q = redirect_checkpoint;
        end
        rst_q = rst_n;

        // EXPORTS
        pred_valid_q <= out_valid && rst_q && !redirect_q;
        out_q <= out;
        retire_ready_q <= rst_q && clear_count[7] && queue_count < 3'd4;
        ack_q <= core_ack;
        core_ready_q <= core_ready;
        rdata_q <= core_rdata;
    end

    // FETCH DATA BUS
    always @(posedge clk) begin
        fetch_stage1 <= fetch_in;
        fetch_stage2 <= fetch_stage1;
    end

    // APB DOMAIN
    // Every access is decoded in its setup phase, and the outputs come from registers.
    // An access whose setup phase fell in an APB reset is decoded in its first access cycle.
    logic apb_started;
    wire apb_setup  = presetn_q && apb_psel && !apb_started;
    wire addr_local = apb_paddr == ADDR_ID || apb_paddr == ADDR_STATUS;
    wire addr_core  = apb_paddr == ADDR_CTRL || apb_paddr == ADDR_LOOKUPS || apb_paddr == ADDR_BTB_HITS
                   || apb_paddr == ADDR_TWO_BLOCK || apb_paddr == ADDR_OVERRIDES || apb_paddr == ADDR_CONFLICTS;
    // With the acknowledge and a falling core-ready bit seen together, the acknowledge completes the access.
    wire core_done  = apb_req && ack_sync;
    wire core_error = (apb_req || apb_pending) && !ready_sync && !core_done;

    always @(posedge pclk) begin
        presetn_q <= presetn;
        if (!presetn_q) begin
            apb_started <= 1'b0;
            apb_req <= 1'b0;
            apb_pending <= 1'b0;
            response_valid <= 1'b0;
            response_error <= 1'b0;
            response_data <= '0;
            apb_addr_q <= '0;
            apb_write_q <= 1'b0;
            apb_wdata_q <= '0;
            ready_meta <= 1'b0;
            ready_sync <= 1'b0;
            ack_meta <= 1'b0;
            ack_sync <= 1'b0;
        end else begin
            ready_meta <= core_ready_q;
            ready_sync <= ready_meta;
            ack_meta <= ack_q;
            ack_sync <= ack_meta;
            response_valid <= 1'b0;
            if (apb_pready)
                apb_started <= 1'b0;
            else if (apb_setup)
                apb_started <= 1'b1;
            if (apb_setup) begin
                if (addr_core && ready_sync) begin
                    apb_addr_q <= apb_paddr;
                    apb_write_q <= apb_pwrite;
                    apb_wdata_q <= apb_pwdata;
                    if (ack_sync)
                        apb_pending <= 1'b1;
                    else
                        apb_req <= 1'b1;
                end else begin
                    // Write completions and error completions return zero read data.
                    response_valid <= 1'b1;
                    response_error <= !addr_local;
                    response_data <= (apb_pwrite || !addr_local) ? 32'h0
                                   : apb_paddr == ADDR_ID ? ID_VALUE : {31'h0, ready_sync};
                end
            end
            if (apb_pending) begin
                if (!ready_sync) begin
                    apb_pending <= 1'b0;
                end else if (!ack_sync) begin
                    apb_pending <= 1'b0;
                    apb_req <= 1'b1;
                end
            end
            if (apb_req && (ack_sync || !ready_sync))
                apb_req <= 1'b0;
        end
    end

    // OUTPUTS
    assign apb_pready  = presetn_q && (response_valid || core_done || core_error);
    assign apb_pslverr = presetn_q && (response_valid && response_error || core_error);
    assign apb_prdata  = !presetn_q ? 32'h0
                       : response_valid ? response_data
                       : (core_done && !apb_write_q) ? rdata_q
                       : 32'h0;

    assign retire_ready     = retire_ready_q;
    assign pred_valid       = pred_valid_q;
    assign pred_count       = out_q.count;
    assign pred_start0      = out_q.block0.start;
    assign pred_end0        = out_q.block0.last;
    assign pred_type0       = out_q.block0.kind;
    assign pred_taken0      = out_q.block0.taken;
    assign pred_way0        = out_q.block0.way;
    assign pred_dir_hit0    = out_q.block0.dir_hit;
    assign pred_dir_ctr0    = out_q.block0.dir_ctr;
    assign pred_base_ctr0   = out_q.block0.base_ctr;
    assign pred_ind_hit0    = out_q.block0.ind_hit;
    assign pred_checkpoint0 = out_q.block0.checkpoint;
    assign pred_start1      = out_q.block1.start;
    assign pred_end1        = out_q.block1.last;
    assign pred_type1       = out_q.block1.kind;
    assign pred_taken1      = out_q.block1.taken;
    assign pred_way1        = out_q.block1.way;
    assign pred_dir_hit1    = out_q.block1.dir_hit;
    assign pred_dir_ctr1    = out_q.block1.dir_ctr;
    assign pred_base_ctr1   = out_q.block1.base_ctr;
    assign pred_ind_hit1    = out_q.block1.ind_hit;
    assign pred_checkpoint1 = out_q.block1.checkpoint;
    assign fetch_out        = fetch_stage2;
    assign scan_out         = 20'h0;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
