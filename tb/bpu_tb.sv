`timescale 1ns/1ps

module bpu_tb;

    // TYPES AND CONSTANTS
    typedef struct packed {
        logic [47:0] start;
        logic [5:0]  endo;
        logic [2:0]  kind;
        logic        taken;
        logic [1:0]  way;
        logic        dir_hit;
        logic [1:0]  dir_ctr;
        logic [1:0]  base_ctr;
        logic        ind_hit;
        logic [35:0] ckpt;
    } block_t;

    typedef struct packed {
        logic [31:0] when;
        logic [1:0]  count;
        block_t      b0;
        block_t      b1;
    } capture_t;

    typedef struct packed {
        logic [3:0]  op;
        logic [11:0] addr;
        logic [31:0] data;
        logic [7:0]  gap;
    } apb_command_t;

    typedef struct packed {
        logic [31:0] rdata;
        logic        err;
        logic [15:0] waits;
    } apb_result_t;

    localparam [47:0] REGION = 48'h0000_2468_0000;
    localparam [47:0] REGION_SIZE = 48'h4_0000;
    localparam [31:0] ID_VALUE = 32'h4D42_5055;

    localparam integer ALWAYS = 0;
    localparam integer NEVER = 1;
    localparam integer PERIOD = 2;
    localparam integer RANDOM = 3;
    localparam integer ROUND = 4;
    localparam integer PICK = 5;

    localparam [3:0] OP_READ = 4'd0;
    localparam [3:0] OP_WRITE = 4'd1;
    localparam [3:0] OP_RESET = 4'd2;
    localparam [3:0] OP_PULSE = 4'd3;

    localparam [11:0] A_ID = 12'h000;
    localparam [11:0] A_CTRL = 12'h004;
    localparam [11:0] A_STATUS = 12'h008;
    localparam [11:0] A_LOOKUPS = 12'h010;
    localparam [11:0] A_BTB_HITS = 12'h014;
    localparam [11:0] A_TWO_BLOCK = 12'h018;
    localparam [11:0] A_OVERRIDES = 12'h01C;
    localparam [11:0] A_CONFLICTS = 12'h020;

    // CLOCKS
    real period_ns = 1.111;
    reg  clk = 1'b0;
    reg  pclk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.111;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // Offset pclk from clk so that edges of the two clocks rarely meet.
    initial begin
        #3.217;
        forever begin
            #5.0;
            pclk = ~pclk;
        end
    end

    // DESIGN INPUTS
    reg          rst_n = 1'b0;
    reg          presetn = 1'b0;
    reg          redirect_valid = 1'b0;
    reg  [47:0]  redirect_pc = 48'h0;
    reg  [35:0]  redirect_checkpoint = 36'h0;
    reg          retire_valid = 1'b0;
    reg  [111:0] retire_record0 = 112'h0;
    reg  [111:0] retire_record1 = 112'h0;
    reg          pred_ready = 1'b0;
    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [11:0]  apb_paddr = 12'h0;
    reg  [31:0]  apb_pwdata = 32'h0;
    reg  [527:0] fetch_in = 528'h0;
    reg          scan_en = 1'b0;
    reg  [19:0]  scan_in = 20'h0;

    // DESIGN AND MODEL
    `define BPU_OUTPUTS(p) \
        wire         p``_retire_ready; \
        wire         p``_pred_valid; \
        wire [1:0]   p``_pred_count; \
        wire [47:0]  p``_pred_start0; \
        wire [5:0]   p``_pred_end0; \
        wire [2:0]   p``_pred_type0; \
        wire         p``_pred_taken0; \
        wire [1:0]   p``_pred_way0; \
        wire         p``_pred_dir_hit0; \
        wire [1:0]   p``_pred_dir_ctr0; \
        wire [1:0]   p``_pred_base_ctr0; \
        wire         p``_pred_ind_hit0; \
        wire [35:0]  p``_pred_checkpoint0; \
        wire [47:0]  p``_pred_start1; \
        wire [5:0]   p``_pred_end1; \
        wire [2:0]   p``_pred_type1; \
        wire         p``_pred_taken1; \
        wire [1:0]   p``_pred_way1; \
        wire         p``_pred_dir_hit1; \
        wire [1:0]   p``_pred_dir_ctr1; \
        wire [1:0]   p``_pred_base_ctr1; \
        wire         p``_pred_ind_hit1; \
        wire [35:0]  p``_pred_checkpoint1; \
        wire [31:0]  p``_apb_prdata; \
        wire         p``_apb_pready; \
        wire         p``_apb_pslverr; \
        wire [527:0] p``_fetch_out; \
        wire [19:0]  p``_scan_out;

    `define BPU_PORTS(p) \
        .clk(clk), \
        .pclk(pclk), \
        .rst_n(rst_n), \
        .presetn(presetn), \
        .redirect_valid(redirect_valid), \
        .redirect_pc(redirect_pc), \
        .redirect_checkpoint(redirect_checkpoint), \
        .retire_valid(retire_valid), \
        .retire_ready(p``_retire_ready), \
        .retire_record0(retire_record0), \
        .retire_record1(retire_record1), \
        .pred_valid(p``_pred_valid), \
        .pred_ready(pred_ready), \
        .pred_count(p``_pred_count), \
        .pred_start0(p``_pred_start0), \
        .pred_end0(p``_pred_end0), \
        .pred_type0(p``_pred_type0), \
        .pred_taken0(p``_pred_taken0), \
        .pred_way0(p``_pred_way0), \
        .pred_dir_hit0(p``_pred_dir_hit0), \
        .pred_dir_ctr0(p``_pred_dir_ctr0), \
        .pred_base_ctr0(p``_pred_base_ctr0), \
        .pred_ind_hit0(p``_pred_ind_hit0), \
        .pred_checkpoint0(p``_pred_checkpoint0), \
        .pred_start1(p``_pred_start1), \
        .pred_end1(p``_pred_end1), \
        .pred_type1(p``_pred_type1), \
        .pred_taken1(p``_pred_taken1), \
        .pred_way1(p``_pred_way1), \
        .pred_dir_hit1(p``_pred_dir_hit1), \
        .pred_dir_ctr1(p``_pred_dir_ctr1), \
        .pred_base_ctr1(p``_pred_base_ctr1), \
        .pred_ind_hit1(p``_pred_ind_hit1), \
        .pred_checkpoint1(p``_pred_checkpoint1), \
        .apb_psel(apb_psel), \
        .apb_penable(apb_penable), \
        .apb_pwrite(apb_pwrite), \
        .apb_paddr(apb_paddr), \
        .apb_pwdata(apb_pwdata), \
        .apb_prdata(p``_apb_prdata), \
        .apb_pready(p``_apb_pready), \
        .apb_pslverr(p``_apb_pslverr), \
        .fetch_in(fetch_in), \
        .fetch_out(p``_fetch_out), \
        .scan_en(scan_en), \
        .scan_in(scan_in), \
        .scan_out(p``_scan_out)

    `BPU_OUTPUTS(d)
    `BPU_OUTPUTS(m)

    bpu_top dut (`BPU_PORTS(d));

    bpu_model model (`BPU_PORTS(m));

    // RUN STATE
    string  test_name = "";
    integer seed = 1;
    integer cycle = 0;
    integer errors = 0;
    integer mismatches = 0;
    reg     finished = 1'b0;
    reg     trace = 1'b0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic finish_run();
        if (!finished) begin
            finished = 1'b1;
            $display("FIGURE cycles %0d", cycle);
            if (errors == 0 && mismatches == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL %0d check errors, %0d mismatches", errors, mismatches);
            $finish;
        end
    endtask

    task automatic fail(input string what);
        errors = errors + 1;
        $display("CHECK cycle %0d: %s", cycle, what);
        if (errors + mismatches >= 25)
            finish_run();
    endtask

    task automatic mismatch(input string name, input [527:0] dut_value, input [527:0] model_value);
        mismatches = mismatches + 1;
        $display("MISMATCH cycle %0d %s dut=%0h model=%0h", cycle, name, dut_value, model_value);
        if (errors + mismatches >= 25)
            finish_run();
    endtask

    // WATCHDOG
    initial begin
        #60000;
        fail("watchdog expired");
        finish_run();
    end

    // RANDOM NUMBERS
    reg [63:0] rng = 64'h9E37_79B9_7F4A_7C15;
    reg [63:0] apb_rng = 64'hD1B5_4A32_D192_ED03;

    function automatic [31:0] rnd();
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >> 7);
        rng = rng ^ (rng << 17);
        rnd = rng[47:16];
    endfunction

    function automatic integer below(input integer limit);
        below = (limit <= 1) ? 0 : integer'(rnd() % limit);
    endfunction

    function automatic bit chance(input integer percent);
        chance = (rnd() % 100) < percent;
    endfunction

    function automatic [31:0] apb_rnd();
        apb_rng = apb_rng ^ (apb_rng << 13);
        apb_rng = apb_rng ^ (apb_rng >> 7);
        apb_rng = apb_rng ^ (apb_rng << 17);
        apb_rnd = apb_rng[47:16];
    endfunction

    // SPECIFICATION FUNCTIONS
    function automatic [15:0] term(input [47:0] pc, input [47:0] target);
        term = pc[15:0] ^ {target[7:0], target[15:8]};
    endfunction

    function automatic [31:0] push(input [31:0] h, input [47:0] pc, input [47:0] target);
        push = {h[29:0], 2'b00} ^ {16'h0, term(pc, target)};
    endfunction

    function automatic [35:0] advance(input [35:0] ckpt, input [47:0] branch, input [2:0] kind,
                                      input taken, input [47:0] target);
        reg [3:0] pointer;
        pointer = ckpt[35:32];
        if (!taken) begin
            advance = ckpt;
        end else begin
            if (kind == 3'd3 || kind == 3'd6)
                pointer = pointer + 4'd1;
            if (kind == 3'd4)
                pointer = pointer - 4'd1;
            advance = {pointer, push(ckpt[31:0], branch, target)};
        end
    endfunction

    function automatic [111:0] make_record(input taken, input [2:0] kind, input [47:0] pc,
                                           input [47:0] target, input slot, input hit,
                                           input [1:0] way, input dir_hit, input [1:0] dir_ctr,
                                           input [1:0] base_ctr, input ind_hit, input mispredicted);
        make_record = {mispredicted, ind_hit, base_ctr, dir_ctr, dir_hit, way, hit, slot,
                       target, pc, kind, taken, 1'b1};
    endfunction

    function automatic [47:0] line_at(input integer tag, input integer set, input integer bank);
        line_at = REGION + (48'(tag) << 15) + (48'(set) << 8) + (48'(bank) << 6);
    endfunction

    function automatic [47:0] branch_of(input block_t b);
        branch_of = {b.start[47:6], b.endo};
    endfunction

    function automatic block_t dut_block0();
        dut_block0 = {d_pred_start0, d_pred_end0, d_pred_type0, d_pred_taken0, d_pred_way0,
                      d_pred_dir_hit0, d_pred_dir_ctr0, d_pred_base_ctr0, d_pred_ind_hit0,
                      d_pred_checkpoint0};
    endfunction

    function automatic block_t dut_block1();
        dut_block1 = {d_pred_start1, d_pred_end1, d_pred_type1, d_pred_taken1, d_pred_way1,
                      d_pred_dir_hit1, d_pred_dir_ctr1, d_pred_base_ctr1, d_pred_ind_hit1,
                      d_pred_checkpoint1};
    endfunction

    // MODEL COMPARISON
    reg     core_judged = 1'b0;
    reg     apb_judged = 1'b0;
    integer fetch_defined = 0;

    `define COMPARE(sig) \
        if (d_``sig !== m_``sig) \
            mismatch(`"sig`", 528'(d_``sig), 528'(m_``sig));

    always @(posedge clk) begin
        if (core_judged && !finished) begin
            `COMPARE(pred_valid)
            `COMPARE(pred_count)
            `COMPARE(pred_start0)
            `COMPARE(pred_end0)
            `COMPARE(pred_type0)
            `COMPARE(pred_taken0)
            `COMPARE(pred_way0)
            `COMPARE(pred_dir_hit0)
            `COMPARE(pred_dir_ctr0)
            `COMPARE(pred_base_ctr0)
            `COMPARE(pred_ind_hit0)
            `COMPARE(pred_checkpoint0)
            `COMPARE(pred_start1)
            `COMPARE(pred_end1)
            `COMPARE(pred_type1)
            `COMPARE(pred_taken1)
            `COMPARE(pred_way1)
            `COMPARE(pred_dir_hit1)
            `COMPARE(pred_dir_ctr1)
            `COMPARE(pred_base_ctr1)
            `COMPARE(pred_ind_hit1)
            `COMPARE(pred_checkpoint1)
            `COMPARE(retire_ready)
            // scan_out is not compared: after chain insertion it shows the last flop of each chain.
            if (fetch_defined >= 2) begin
                `COMPARE(fetch_out)
            end
        end
    end

    always @(posedge pclk) begin
        if (apb_judged && !finished) begin
            `COMPARE(apb_pready)
            `COMPARE(apb_prdata)
            `COMPARE(apb_pslverr)
        end
    end

    // FETCH BUS CHECK
    reg [527:0] fetch_last = 528'h0;
    reg [527:0] fetch_before = 528'h0;

    always @(posedge clk) begin
        if (fetch_defined >= 2 && d_fetch_out !== fetch_before)
            fail($sformatf("fetch_out is not fetch_in of two cycles earlier"));
        fetch_before <= fetch_last;
        fetch_last <= fetch_in;
        if (fetch_defined < 2)
            fetch_defined <= fetch_defined + 1;
    end

    // CORE PROTOCOL CHECKS
    reg         rst_q_seen = 1'b1;
    reg         reset_seen = 1'b0;
    reg         redirect_reg_seen = 1'b0;
    integer     out_of_reset = 0;
    integer     redirect_cycle = -1;
    reg  [47:0] redirect_expect_pc = 48'h0;
    reg  [35:0] redirect_expect_ckpt = 36'h0;
    integer     latency_checks = 0;
    reg         prev_valid = 1'b0;
    reg         prev_ready = 1'b0;
    reg  [1:0]  prev_count = 2'd0;
    block_t     prev_b0 = '0;
    block_t     prev_b1 = '0;
    integer     chain_state = 0;
    reg  [47:0] chain_pc = 48'h0;
    reg  [35:0] chain_ckpt = 36'h0;
    block_t     chain_last = '0;
    integer     single_block = -1;
    integer     new_predictions = 0;

    task automatic check_shape(input [1:0] count, input block_t b0, input block_t b1);
        if (count != 2'd1 && count != 2'd2)
            fail($sformatf("pred_count %0d", count));
        if (b0.endo < b0.start[5:0])
            fail("block 0 ends before its start");
        if (b0.kind == 3'd0 && (b0.endo != 6'd63 || b0.taken || b0.way != 2'd0 || b0.dir_hit ||
                                 b0.dir_ctr != 2'd0 || b0.base_ctr != 2'd0 || b0.ind_hit))
            fail("BTB miss block with branch fields");
        if (b0.kind == 3'd7 || b1.kind == 3'd7)
            fail("prediction with type 7");
        if (b0.kind > 3'd1 && !b0.taken)
            fail("unconditional branch 1 predicted not taken");
        if (b0.kind == 3'd1 && b0.taken != (b0.dir_hit ? b0.dir_ctr[1] : b0.base_ctr[1]))
            fail("branch 1 direction disagrees with its counters");
        if (b0.kind != 3'd1 && b0.base_ctr != 2'd0)
            fail("base counter on a block that is not conditional");
        if (b0.ind_hit && b0.kind != 3'd5 && b0.kind != 3'd6)
            fail("indirect hit on a direct branch");
        if (count == 2'd1 && b1 != '0)
            fail("block 1 fields are not zero in a one-block prediction");
        if (count == 2'd2) begin
            if (!b0.taken || b0.kind == 3'd0 || b0.kind > 3'd3)
                fail("two blocks after a branch 1 that is not direct and taken");
            if (b1.kind == 3'd0 || b1.kind > 3'd4)
                fail("block 1 type cannot form a second block");
            if (b0.kind == 3'd1 && b1.kind == 3'd1 && b0.start[6] == b1.start[6])
                fail("two blocks despite a base-table bank conflict");
            if (b1.start[47:18] != b0.start[47:18])
                fail("block 1 outside the region of block 0");
            if (b1.endo < b1.start[5:0])
                fail("block 1 ends before its start");
            if (b1.way != b0.way)
                fail("block 1 way differs from block 0 way");
            if (b1.kind > 3'd1 && !b1.taken)
                fail("unconditional branch 2 predicted not taken");
            if (b1.kind == 3'd1 && b1.taken != (b1.dir_hit ? b1.dir_ctr[1] : b1.base_ctr[1]))
                fail("branch 2 direction disagrees with its counters");
            if (b1.kind != 3'd1 && b1.base_ctr != 2'd0)
                fail("base counter on block 1 that is not conditional");
            if (b1.ind_hit)
                fail("indirect hit on block 1");
            if (b1.ckpt != advance(b0.ckpt, branch_of(b0), b0.kind, 1'b1, b1.start))
                fail($sformatf("block 1 checkpoint %0h, expected %0h", b1.ckpt,
                               advance(b0.ckpt, branch_of(b0), b0.kind, 1'b1, b1.start)));
            if (single_block == 1)
                fail("two blocks while the single-block bit is set");
        end
    endtask

    always @(posedge clk) begin : protocol_check
        block_t b0;
        block_t b1;
        block_t last;
        reg     fresh;
        integer age;
        b0 = dut_block0();
        b1 = dut_block1();

        // RESETS
        if (!rst_q_seen) begin
            if (d_pred_valid)
                fail("pred_valid while the core domain is in reset");
            if (d_retire_ready)
                fail("retire_ready while the core domain is in reset");
            reset_seen <= 1'b1;
            core_judged <= 1'b1;
            out_of_reset <= 0;
            redirect_cycle = -1;
            chain_state = 0;
        end else begin
            out_of_reset <= out_of_reset + 1;
            if (reset_seen && out_of_reset < 128 && d_retire_ready)
                fail($sformatf("retire_ready %0d cycles after reset, before the clear is done", out_of_reset));
            if (reset_seen && out_of_reset == 128 && !d_retire_ready)
                fail("retire_ready low when the clear is done");
        end

        if (reset_seen && !finished) begin
            // REDIRECT REGISTER AND LATENCY
            if (redirect_reg_seen && d_pred_valid)
                fail("pred_valid while the redirect register is valid");
            if (redirect_cycle >= 0) begin
                age = cycle - redirect_cycle;
                if (age >= 1 && age <= 4 && d_pred_valid)
                    fail($sformatf("prediction %0d cycles after a redirect", age));
                if (age == 5) begin
                    latency_checks = latency_checks + 1;
                    if (!d_pred_valid)
                        fail("no prediction five cycles after a redirect");
                    else if (b0.start != redirect_expect_pc || b0.ckpt != redirect_expect_ckpt)
                        fail($sformatf("first prediction after a redirect starts at %0h with %0h, expected %0h with %0h",
                                       b0.start, b0.ckpt, redirect_expect_pc, redirect_expect_ckpt));
                end
            end

            // HELD PREDICTION
            if (prev_valid && !prev_ready && rst_q_seen && !redirect_reg_seen) begin
                if (!d_pred_valid)
                    fail("held prediction withdrawn without a redirect");
                else if (b0 != prev_b0 || b1 != prev_b1 || d_pred_count != prev_count)
                    fail("held prediction changed while pred_ready was low");
            end

            // SHAPE AND PATH CONTINUITY
            fresh = d_pred_valid && !(prev_valid && !prev_ready);
            if (d_pred_valid)
                check_shape(d_pred_count, b0, b1);
            if (fresh) begin
                new_predictions = new_predictions + 1;
                if (!(redirect_cycle >= 0 && cycle - redirect_cycle == 5)) begin
                    if (chain_state == 1 && (b0.start != chain_pc || b0.ckpt != chain_ckpt))
                        fail($sformatf("prediction at %0h %0h does not follow a not-taken block, expected %0h %0h",
                                       b0.start, b0.ckpt, chain_pc, chain_ckpt));
                    if (chain_state == 2 &&
                        b0.ckpt != advance(chain_last.ckpt, branch_of(chain_last), chain_last.kind, 1'b1, b0.start))
                        fail($sformatf("checkpoint %0h after a taken block, expected %0h", b0.ckpt,
                                       advance(chain_last.ckpt, branch_of(chain_last), chain_last.kind, 1'b1, b0.start)));
                end
                last = (d_pred_count == 2'd2) ? b1 : b0;
                if (last.taken) begin
                    chain_state = 2;
                    chain_last = last;
                end else begin
                    chain_state = 1;
                    chain_pc = branch_of(last) + 48'd1;
                    chain_ckpt = last.ckpt;
                end
            end
        end

        if (rst_q_seen && redirect_valid) begin
            redirect_cycle = cycle;
            redirect_expect_pc = redirect_pc;
            redirect_expect_ckpt = redirect_checkpoint;
            chain_state = 0;
        end
        redirect_reg_seen <= redirect_valid && rst_q_seen;
        rst_q_seen <= rst_n;
        prev_valid <= d_pred_valid;
        prev_ready <= pred_ready;
        prev_count <= d_pred_count;
        prev_b0 <= b0;
        prev_b1 <= b1;
    end

    // APB PROTOCOL CHECKS
    reg  presetn_q_seen = 1'b1;
    reg  apb_prev_setup = 1'b0;
    real core_blocked_from = 1.0e18;
    real core_blocked_until = 1.0e18;

    function automatic bit mapped(input [11:0] addr);
        mapped = addr == A_ID || addr == A_CTRL || addr == A_STATUS || addr == A_LOOKUPS ||
                 addr == A_BTB_HITS || addr == A_TWO_BLOCK || addr == A_OVERRIDES || addr == A_CONFLICTS;
    endfunction

    always @(posedge pclk) begin : apb_protocol_check
        reg completing;
        reg first_access;
        completing = apb_psel && apb_penable && d_apb_pready;
        first_access = apb_psel && apb_penable && apb_prev_setup;
        if (!presetn_q_seen) begin
            apb_judged <= 1'b1;
            if (d_apb_pready)
                fail("apb_pready while the APB domain is in reset");
        end
        if (apb_judged && !finished) begin
            if (!completing && (d_apb_prdata != 32'h0 || d_apb_pslverr))
                fail("apb_prdata or apb_pslverr outside a completing cycle");
            if (first_access && presetn_q_seen) begin
                if ((!mapped(apb_paddr) || apb_paddr == A_ID || apb_paddr == A_STATUS) && !d_apb_pready)
                    fail($sformatf("access to %0h does not complete in its first access cycle", apb_paddr));
                if (!mapped(apb_paddr) && d_apb_pready && (!d_apb_pslverr || d_apb_prdata != 32'h0))
                    fail($sformatf("access to unmapped %0h without pslverr", apb_paddr));
                if (apb_paddr == A_ID && !apb_pwrite && d_apb_pready &&
                    (d_apb_prdata != ID_VALUE || d_apb_pslverr))
                    fail($sformatf("ID reads %0h", d_apb_prdata));
                if (apb_paddr == A_STATUS && d_apb_pready && (d_apb_prdata[31:1] != 31'h0 || d_apb_pslverr))
                    fail($sformatf("STATUS reads %0h", d_apb_prdata));
            end
            if (completing && apb_paddr == A_CTRL && !apb_pwrite && !d_apb_pslverr && d_apb_prdata[31:1] != 31'h0)
                fail($sformatf("CTRL reads %0h", d_apb_prdata));
        end
        if (trace && (apb_psel || d_apb_pready || !presetn_q_seen))
            $display("TRACE apb %0t psel %b penable %b pwrite %b paddr %0h pready %b prdata %0h pslverr %b presetn_q %b",
                     $realtime, apb_psel, apb_penable, apb_pwrite, apb_paddr, d_apb_pready, d_apb_prdata,
                     d_apb_pslverr, presetn_q_seen);
        apb_prev_setup <= apb_psel && !apb_penable;
        presetn_q_seen <= presetn;
    end

    // APB MASTER
    apb_command_t apb_commands[$];
    apb_result_t  apb_results[$];
    reg           apb_background = 1'b0;
    integer       apb_background_count = 0;

    // The master drives just after the rising edge and samples on the falling edge. Writes made by a
    // process resumed at the rising edge itself would reach the design before its own flops sample.
    task automatic apb_tick();
        @(posedge pclk);
        #0.5;
    endtask

    task automatic apb_transfer(input bit write, input [11:0] addr, input [31:0] data,
                                output apb_result_t result);
        integer waits;
        real    access_start;
        reg     ready;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = addr;
        apb_pwdata = data;
        apb_tick();
        apb_penable = 1'b1;
        access_start = $realtime;
        waits = 0;
        @(negedge pclk);
        result = {d_apb_prdata, d_apb_pslverr, 16'(waits)};
        ready = d_apb_pready;
        while (!ready && waits < 400) begin
            waits = waits + 1;
            apb_tick();
            @(negedge pclk);
            result = {d_apb_prdata, d_apb_pslverr, 16'(waits)};
            ready = d_apb_pready;
        end
        if (waits >= 400)
            fail($sformatf("APB access to %0h never completes", addr));
        if (mapped(addr) && addr != A_ID && addr != A_STATUS && access_start > core_blocked_from + 40.0 &&
            $realtime < core_blocked_until && !result.err)
            fail($sformatf("core register %0h accessed during core reset or clear without pslverr", addr));
        apb_tick();
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_pwdata = 32'h0;
    endtask

    task automatic apb_background_access();
        apb_result_t result;
        reg [11:0]   addr;
        reg          write;
        case (apb_rnd() % 12)
            0: addr = A_ID;
            1: addr = A_CTRL;
            2: addr = A_STATUS;
            3: addr = A_LOOKUPS;
            4: addr = A_BTB_HITS;
            5: addr = A_TWO_BLOCK;
            6: addr = A_OVERRIDES;
            7: addr = A_CONFLICTS;
            8: addr = 12'h00C;
            9: addr = 12'h006;
            10: addr = 12'hFFC;
            default: addr = A_STATUS;
        endcase
        write = (apb_rnd() % 4) == 0;
        apb_transfer(write, addr, (addr == A_CTRL) ? 32'h0 : apb_rnd(), result);
        apb_background_count = apb_background_count + 1;
        repeat (apb_rnd() % 3)
            apb_tick();
    endtask

    initial begin : apb_master
        apb_command_t command;
        apb_result_t  result;
        repeat (5)
            apb_tick();
        presetn = 1'b1;
        forever begin
            if (apb_commands.size() > 0) begin
                command = apb_commands.pop_front();
                case (command.op)
                    OP_READ,
                    OP_WRITE: begin
                        apb_transfer(command.op == OP_WRITE, command.addr, command.data, result);
                        apb_results.push_back(result);
                    end
                    OP_PULSE: begin
                        // A reset of gap cycles falls data cycles into three back-to-back core reads.
                        fork
                            begin
                                repeat (command.data[4:0])
                                    apb_tick();
                                presetn = 1'b0;
                                repeat (command.gap)
                                    apb_tick();
                                presetn = 1'b1;
                            end
                        join_none
                        repeat (3) begin
                            apb_transfer(1'b0, command.addr, 32'h0, result);
                            apb_results.push_back(result);
                        end
                    end
                    default: begin
                        // Reset falls in the first access cycle of a held access and rises with it still held.
                        fork
                            begin
                                repeat (command.data[3:0] + 1)
                                    apb_tick();
                                presetn = 1'b0;
                                repeat (command.gap)
                                    apb_tick();
                                presetn = 1'b1;
                            end
                        join_none
                        apb_transfer(1'b0, command.addr, 32'h0, result);
                        apb_results.push_back(result);
                        apb_transfer(1'b0, A_ID, 32'h0, result);
                        apb_results.push_back(result);
                    end
                endcase
            end else if (apb_background) begin
                apb_background_access();
            end else begin
                apb_tick();
            end
        end
    end

    // PROGRAM UNDER EXECUTION
    localparam integer MAX_BRANCHES = 2048;
    integer      branch_count = 0;
    reg  [47:0]  branch_pc [0:MAX_BRANCHES-1];
    reg  [2:0]   branch_kind [0:MAX_BRANCHES-1];
    reg  [47:0]  branch_target [0:MAX_BRANCHES-1][0:3];
    integer      branch_targets [0:MAX_BRANCHES-1];
    integer      branch_behave [0:MAX_BRANCHES-1];
    integer      branch_param [0:MAX_BRANCHES-1];
    integer      branch_runs [0:MAX_BRANCHES-1];
    integer      branch_at [bit [47:0]];
    reg  [47:0]  call_stack [$];

    task automatic clear_program();
        branch_count = 0;
        branch_at.delete();
        call_stack.delete();
    endtask

    function automatic integer add_branch(input [47:0] pc, input [2:0] kind, input [47:0] target,
                                          input integer behave, input integer param);
        integer id;
        id = branch_count;
        branch_count = branch_count + 1;
        branch_pc[id] = pc;
        branch_kind[id] = kind;
        branch_target[id][0] = target;
        branch_targets[id] = 1;
        branch_behave[id] = behave;
        branch_param[id] = param;
        branch_runs[id] = 0;
        branch_at[pc] = id;
        add_branch = id;
    endfunction

    task automatic add_target(input integer id, input [47:0] target);
        branch_target[id][branch_targets[id]] = target;
        branch_targets[id] = branch_targets[id] + 1;
    endtask

    function automatic bit in_region(input [47:0] pc, input [47:0] target);
        in_region = pc[47:18] == target[47:18];
    endfunction

    function automatic [2:0] trained_kind(input integer id);
        trained_kind = branch_kind[id];
        if (!in_region(branch_pc[id], branch_target[id][0])) begin
            if (branch_kind[id] == 3'd2)
                trained_kind = 3'd5;
            if (branch_kind[id] == 3'd3)
                trained_kind = 3'd6;
            if (branch_kind[id] == 3'd1)
                trained_kind = 3'd0;
        end
    endfunction

    function automatic integer find_branch(input [47:0] from, input [5:0] last);
        integer offset;
        find_branch = -1;
        for (offset = from[5:0]; offset <= last; offset = offset + 1) begin
            if (find_branch < 0 && branch_at.exists({from[47:6], 6'(offset)}))
                find_branch = branch_at[{from[47:6], 6'(offset)}];
        end
    endfunction

    task automatic execute(input integer id, output reg taken, output reg [47:0] target);
        integer run;
        run = branch_runs[id];
        branch_runs[id] = run + 1;
        taken = 1'b1;
        target = branch_target[id][0];
        case (branch_behave[id])
            NEVER: taken = 1'b0;
            PERIOD: taken = (run % branch_param[id]) != branch_param[id] - 1;
            RANDOM: taken = chance(branch_param[id]);
            ROUND: target = branch_target[id][run % branch_targets[id]];
            PICK: target = branch_target[id][below(branch_targets[id])];
            default: taken = 1'b1;
        endcase
        if (branch_kind[id] != 3'd1)
            taken = 1'b1;
        if (branch_kind[id] == 3'd4) begin
            if (call_stack.size() > 0)
                target = call_stack.pop_back();
        end
        if (branch_kind[id] == 3'd3 || branch_kind[id] == 3'd6)
            call_stack.push_back(branch_pc[id] + 48'd1);
    endtask

    // CORE EMULATOR
    reg          emulate = 1'b0;
    reg          strict = 1'b1;
    reg          on_path = 1'b0;
    integer      discard_until = 0;
    reg  [47:0]  expect_pc = 48'h0;
    reg  [35:0]  arch_ckpt = 36'h0;
    reg          pend_valid = 1'b0;
    reg  [111:0] pend_record = 112'h0;
    reg  [47:0]  pend_target = 48'h0;
    reg  [35:0]  pend_ckpt = 36'h0;
    reg          pend_direct = 1'b0;
    reg          emu_redirect_pending = 1'b0;
    reg  [47:0]  emu_redirect_pc = 48'h0;
    reg  [35:0]  emu_redirect_ckpt = 36'h0;
    integer      emu_redirect_wait = 0;
    integer      emu_delay_max = 0;
    integer      mispredicts = 0;
    integer      return_mispredicts = 0;
    integer      miss_blocks = 0;
    integer      executed_blocks = 0;
    integer      trims_seen = 0;

    reg  [111:0] retire_queue [$];
    capture_t    captured [$];
    integer      accepted = 0;
    integer      accepted_blocks = 0;
    integer      accepted_two = 0;
    integer      replay_cycles = 0;
    integer      transfers = 0;
    integer      ready_low_cycles = 0;

    task automatic emit(input [111:0] record);
        retire_queue.push_back(record);
    endtask

    task automatic emu_redirect(input [47:0] pc, input [35:0] ckpt);
        on_path = 1'b0;
        pend_valid = 1'b0;
        emu_redirect_pending = 1'b1;
        emu_redirect_pc = pc;
        emu_redirect_ckpt = ckpt;
        emu_redirect_wait = below(emu_delay_max + 1);
        expect_pc = pc;
    endtask

    task automatic process_block(input block_t b, input integer slot);
        integer     id;
        reg         taken;
        reg         ended;
        reg  [47:0] target;
        reg  [47:0] from;
        reg  [2:0]  kind;
        reg  [111:0] record;
        if (pend_valid) begin
            pend_valid = 1'b0;
            if (b.start != pend_target) begin
                pend_record[111] = 1'b1;
                emit(pend_record);
                mispredicts = mispredicts + 1;
                if (pend_record[4:2] == 3'd4)
                    return_mispredicts = return_mispredicts + 1;
                if (strict && pend_direct)
                    fail($sformatf("direct branch %0h predicted to %0h, not %0h", pend_record[52:5], b.start, pend_target));
                emu_redirect(pend_target, pend_ckpt);
                return;
            end
            emit(pend_record);
        end
        if (b.start != expect_pc) begin
            fail($sformatf("prediction starts at %0h, the path continues at %0h", b.start, expect_pc));
            emu_redirect(expect_pc, arch_ckpt);
            return;
        end
        if (strict && b.ckpt != arch_ckpt)
            fail($sformatf("checkpoint %0h of block at %0h, the executed path gives %0h", b.ckpt, b.start, arch_ckpt));
        executed_blocks = executed_blocks + 1;
        if (b.kind == 3'd0)
            miss_blocks = miss_blocks + 1;
        if (b.kind == 3'd1 && !b.taken && !b.dir_hit)
            trims_seen = trims_seen + 1;
        from = b.start;
        forever begin
            id = find_branch(from, b.endo);
            if (id < 0) begin
                if (b.kind != 3'd0) begin
                    if (strict)
                        fail($sformatf("predicted branch at %0h does not exist", branch_of(b)));
                    emu_redirect(branch_of(b) + 48'd1, b.ckpt);
                    return;
                end
                expect_pc = {b.start[47:6] + 42'd1, 6'd0};
                return;
            end
            ended = branch_pc[id][5:0] == b.endo && b.kind != 3'd0;
            kind = branch_kind[id];
            execute(id, taken, target);
            if (ended)
                record = make_record(taken, kind, branch_pc[id], target, slot[0], 1'b1, b.way, b.dir_hit,
                                     b.dir_ctr, b.base_ctr, b.ind_hit, 1'b0);
            else
                record = make_record(taken, kind, branch_pc[id], target, 1'b0, 1'b0, 2'd0, 1'b0,
                                     2'd0, 2'd0, 1'b0, 1'b0);
            if (!ended) begin
                emit(record);
                if (taken) begin
                    mispredicts = mispredicts + 1;
                    arch_ckpt = advance(arch_ckpt, branch_pc[id], kind, 1'b1, target);
                    emu_redirect(target, advance(b.ckpt, branch_pc[id], kind, 1'b1, target));
                    return;
                end
                if (branch_pc[id][5:0] == 6'd63) begin
                    expect_pc = branch_pc[id] + 48'd1;
                    return;
                end
                from = branch_pc[id] + 48'd1;
                continue;
            end
            if (strict && b.kind != trained_kind(id))
                fail($sformatf("branch at %0h predicted with type %0d, trained as %0d", branch_pc[id], b.kind, trained_kind(id)));
            if (b.taken != taken) begin
                record[111] = 1'b1;
                emit(record);
                mispredicts = mispredicts + 1;
                arch_ckpt = advance(arch_ckpt, branch_pc[id], kind, taken, target);
                emu_redirect(taken ? target : branch_pc[id] + 48'd1,
                             advance(b.ckpt, branch_pc[id], kind, taken, target));
                return;
            end
            if (!taken) begin
                emit(record);
                expect_pc = branch_pc[id] + 48'd1;
                return;
            end
            pend_valid = 1'b1;
            pend_record = record;
            pend_target = target;
            pend_ckpt = advance(b.ckpt, branch_pc[id], kind, 1'b1, target);
            pend_direct = kind <= 3'd3 && in_region(branch_pc[id], target);
            arch_ckpt = advance(arch_ckpt, branch_pc[id], kind, 1'b1, target);
            expect_pc = target;
            return;
        end
    endtask

    // CORE AGENT
    reg          rst_pin = 1'b0;
    integer      ready_mode = 0;
    integer      ready_percent = 100;
    reg          redirect_request = 1'b0;
    reg  [47:0]  request_pc = 48'h0;
    reg  [35:0]  request_ckpt = 36'h0;
    integer      last_redirect_pin = 0;
    integer      retire_percent = 100;
    reg          retire_hold = 1'b0;
    integer      retire_offered = 0;
    integer      retire_wait = 0;
    reg          measuring = 1'b0;
    integer      window_blocks = 0;

    function automatic [527:0] random_bus();
        integer i;
        for (i = 0; i < 17; i = i + 1)
            random_bus[i * 32 +: 32] = rnd();
    endfunction

    // The agent drives every core input on the rising edge, and the test thread steps on the
    // falling edge, so that requests from the test never race with the agent.
    always @(posedge clk) begin : core_agent
        capture_t entry;

        // HANDSHAKES OF THE CYCLE THAT ENDED
        if (retire_valid && d_retire_ready) begin
            repeat (retire_offered)
                void'(retire_queue.pop_front());
            retire_offered = 0;
            transfers = transfers + 1;
        end
        if (retire_valid && !d_retire_ready)
            ready_low_cycles = ready_low_cycles + 1;
        if (d_pred_valid && !pred_ready)
            replay_cycles = replay_cycles + 1;
        if (d_pred_valid && pred_ready) begin
            entry = {32'(cycle), d_pred_count, dut_block0(), dut_block1()};
            captured.push_back(entry);
            if (captured.size() > 64)
                void'(captured.pop_front());
            accepted = accepted + 1;
            accepted_blocks = accepted_blocks + d_pred_count;
            if (d_pred_count == 2'd2)
                accepted_two = accepted_two + 1;
            if (measuring)
                window_blocks = window_blocks + d_pred_count;
            if (trace)
                $display("TRACE cycle %0d accept count %0d %0h..%0h type %0d taken %0d | %0h..%0h type %0d taken %0d",
                         cycle, d_pred_count, d_pred_start0, d_pred_end0, d_pred_type0, d_pred_taken0,
                         d_pred_start1, d_pred_end1, d_pred_type1, d_pred_taken1);
            if (emulate && on_path && cycle > discard_until && !redirect_request) begin
                process_block(entry.b0, 0);
                if (on_path && d_pred_count == 2'd2)
                    process_block(entry.b1, 1);
            end
        end

        // INPUTS OF THE NEXT CYCLE
        rst_n <= rst_pin;
        fetch_in <= random_bus();
        case (ready_mode)
            0: pred_ready <= 1'b1;
            1: pred_ready <= 1'b0;
            default: pred_ready <= chance(ready_percent);
        endcase

        redirect_valid <= 1'b0;
        if (redirect_request) begin
            redirect_request = 1'b0;
            redirect_valid <= 1'b1;
            redirect_pc <= request_pc;
            redirect_checkpoint <= request_ckpt;
            last_redirect_pin = cycle + 1;
            discard_until = cycle + 1;
            emu_redirect_pending = 1'b0;
            pend_valid = 1'b0;
            on_path = 1'b1;
            expect_pc = request_pc;
            arch_ckpt = request_ckpt;
        end else if (emu_redirect_pending) begin
            if (emu_redirect_wait > 0) begin
                emu_redirect_wait = emu_redirect_wait - 1;
            end else begin
                emu_redirect_pending = 1'b0;
                if (trace)
                    $display("TRACE cycle %0d redirect %0h %0h", cycle + 1, emu_redirect_pc, emu_redirect_ckpt);
                redirect_valid <= 1'b1;
                redirect_pc <= emu_redirect_pc;
                redirect_checkpoint <= emu_redirect_ckpt;
                last_redirect_pin = cycle + 1;
                discard_until = cycle + 1;
                on_path = 1'b1;
            end
        end

        if (retire_offered == 0) begin
            if (retire_queue.size() == 1)
                retire_wait = retire_wait + 1;
            else
                retire_wait = 0;
            if (!retire_hold && chance(retire_percent) &&
                (retire_queue.size() >= 2 || (retire_queue.size() == 1 && retire_wait > 4))) begin
                retire_offered = (retire_queue.size() >= 2) ? 2 : 1;
                retire_record0 <= retire_queue[0];
                retire_record1 <= (retire_offered == 2) ? retire_queue[1] : 112'h0;
            end
        end
        retire_valid <= retire_offered != 0;
    end

    task automatic step();
        @(negedge clk);
    endtask

    task automatic wait_cycles(input integer count);
        repeat (count)
            step();
    endtask

    task automatic redirect_to(input [47:0] pc, input [35:0] ckpt);
        redirect_request = 1'b1;
        request_pc = pc;
        request_ckpt = ckpt;
        step();
    endtask

    task automatic drop_retire();
        retire_queue.delete();
        retire_offered = 0;
    endtask

    task automatic wait_retired(input integer settle);
        integer limit;
        limit = 0;
        while ((retire_queue.size() > 0 || retire_offered != 0) && limit < 3000) begin
            step();
            limit = limit + 1;
        end
        if (limit >= 3000)
            fail("retire records not accepted");
        wait_cycles(settle);
    endtask

    task automatic wait_clear();
        integer limit;
        limit = 0;
        step();
        while (!d_retire_ready && limit < 400) begin
            step();
            limit = limit + 1;
        end
        if (limit >= 400)
            fail("retire_ready never rises after reset");
    endtask

    task automatic start_up();
        rst_pin = 1'b0;
        wait_cycles(60);
        rst_pin = 1'b1;
        wait_clear();
        wait_cycles(2);
    endtask

    // Collect the next predictions of a redirect; the emulator must be off.
    capture_t probe_result [0:7];

    task automatic probe(input [47:0] pc, input [35:0] ckpt, input integer count);
        integer pin;
        integer found;
        integer limit;
        integer i;
        redirect_to(pc, ckpt);
        pin = last_redirect_pin;
        found = 0;
        limit = 0;
        while (found < count && limit < 80) begin
            step();
            limit = limit + 1;
            found = 0;
            for (i = 0; i < captured.size(); i = i + 1) begin
                if (integer'(captured[i].when) > pin && found < 8) begin
                    probe_result[found] = captured[i];
                    found = found + 1;
                end
            end
        end
        if (found < count)
            fail($sformatf("probe at %0h gave %0d predictions, wanted %0d", pc, found, count));
    endtask

    task automatic expect_block(input string what, input block_t b, input [47:0] start, input [5:0] endo,
                                input [2:0] kind, input integer taken);
        if (b.start != start || b.endo != endo || b.kind != kind || (taken >= 0 && b.taken != taken[0]))
            fail($sformatf("%s: block %0h..%0h type %0d taken %0d, expected %0h..%0h type %0d",
                           what, b.start, b.endo, b.kind, b.taken, start, endo, kind));
    endtask

    // APB FROM THE CORE SIDE
    task automatic apb_wait(output apb_result_t result);
        integer limit;
        limit = 0;
        while (apb_results.size() == 0 && limit < 5000) begin
            step();
            limit = limit + 1;
        end
        if (apb_results.size() == 0) begin
            fail("APB command did not finish");
            result = '0;
        end else begin
            result = apb_results.pop_front();
        end
    endtask

    task automatic apb_read(input [11:0] addr, output [31:0] data, output err);
        apb_result_t result;
        apb_commands.push_back({OP_READ, addr, 32'h0, 8'h0});
        apb_wait(result);
        data = result.rdata;
        err = result.err;
    endtask

    task automatic apb_write(input [11:0] addr, input [31:0] data, output err);
        apb_result_t result;
        apb_commands.push_back({OP_WRITE, addr, data, 8'h0});
        apb_wait(result);
        err = result.err;
    endtask

    task automatic expect_read(input [11:0] addr, input [31:0] value, input expect_err);
        reg [31:0] data;
        reg        err;
        apb_read(addr, data, err);
        if (err != expect_err || (!err && data != value))
            fail($sformatf("read %0h gave %0h err %0d, expected %0h err %0d", addr, data, err, value, expect_err));
    endtask

    task automatic expect_write(input [11:0] addr, input [31:0] value, input expect_err);
        reg err;
        apb_write(addr, value, err);
        if (err != expect_err)
            fail($sformatf("write %0h err %0d, expected %0d", addr, err, expect_err));
    endtask

    task automatic set_single_block(input bit value);
        single_block = -1;
        expect_write(A_CTRL, {31'h0, value}, 1'b0);
        wait_cycles(20);
        single_block = value;
    endtask

    // PROGRAMS
    reg [47:0] loop_start = 48'h0;

    // Two conditional branches taken in turn: the loop of the sustained workload.
    task automatic build_loop(input integer second_bank);
        reg [47:0] first_line;
        reg [47:0] second_line;
        integer    id;
        first_line = line_at(0, 7'h10, 0);
        second_line = line_at(0, 7'h21, second_bank);
        loop_start = first_line + 48'h04;
        clear_program();
        id = add_branch(first_line + 48'h1F, 3'd1, second_line + 48'h08, ALWAYS, 0);
        id = add_branch(second_line + 48'h2B, 3'd1, loop_start, ALWAYS, 0);
    endtask

    task automatic train_loop(input integer second_bank);
        build_loop(second_bank);
        emulate = 1'b1;
        strict = 1'b1;
        ready_mode = 0;
        retire_percent = 100;
        redirect_to(loop_start, 36'h0);
        wait_cycles(250);
    endtask

    task automatic measure(input integer window, output real blocks_per_cycle, output integer missed);
        integer earlier;
        earlier = mispredicts;
        window_blocks = 0;
        measuring = 1'b1;
        wait_cycles(window);
        measuring = 1'b0;
        blocks_per_cycle = window_blocks / real'(window);
        missed = mispredicts - earlier;
    endtask

    // Four jumps in every set of every bank, chained and walked: the first pass allocates through the
    // pseudo-LRU of each set, and the next two show the ways it chose.
    task automatic sweep_sets(input [47:0] region, input integer sets);
        reg [47:0] here;
        reg [47:0] next;
        integer    set;
        integer    bank;
        integer    tag;
        integer    first;
        integer    id;
        integer    limit;
        integer    runs;
        clear_program();
        for (set = 0; set < sets; set = set + 1)
            for (bank = 0; bank < 4; bank = bank + 1)
                for (tag = 0; tag < 4; tag = tag + 1) begin
                    here = line_at(tag, set, bank) - REGION + region;
                    if (tag < 3)
                        next = line_at(tag + 1, set, bank) - REGION + region;
                    else if (bank < 3)
                        next = line_at(0, set, bank + 1) - REGION + region;
                    else
                        next = line_at(0, (set + 1) % sets, 0) - REGION + region;
                    id = add_branch(here + 48'h20 + 48'(tag * 4), 3'd2, next + 48'(tag), ALWAYS, 0);
                end
        first = 0;
        emulate = 1'b1;
        strict = 1'b1;
        ready_mode = 0;
        emu_delay_max = 0;
        redirect_to(region + 48'(0), 36'h0);
        limit = 0;
        while (branch_runs[first] < 3 && limit < sets * 200) begin
            step();
            limit = limit + 1;
        end
        if (branch_runs[first] < 3)
            fail("set sweep did not complete two passes");

        // The second pass looks up the jumps of tags 0 and 2, with those of tags 1 and 3 as their
        // branch 2. A pass from the tag 1 line of the first set looks up the others in their ways.
        runs = branch_runs[1];
        redirect_to(region + 48'h8000, 36'h0);
        limit = 0;
        while (branch_runs[1] < runs + 2 && limit < sets * 100) begin
            step();
            limit = limit + 1;
        end
        if (branch_runs[1] < runs + 2)
            fail("set sweep did not complete the pass through tags 1 and 3");
        emulate = 1'b0;
        wait_cycles(10);
    endtask

    // TESTS
    task automatic test_workload();
        real    figure;
        integer missed;
        start_up();
        train_loop(1);
        redirect_to(loop_start, {4'h3, 32'h1357_9BDF});
        wait_cycles(60);
        measure(400, figure, missed);
        $display("FIGURE blocks_per_cycle %0.3f", figure);
        if (figure != 1.0)
            fail($sformatf("sustained workload gives %0.3f blocks per cycle", figure));
        if (missed != 0)
            fail($sformatf("%0d mispredictions in the steady window", missed));
    endtask

    task automatic test_conflict();
        real    figure;
        integer missed;
        start_up();
        train_loop(2);
        redirect_to(loop_start, {4'h5, 32'h0246_8ACE});
        wait_cycles(60);
        measure(400, figure, missed);
        $display("FIGURE conflict_blocks_per_cycle %0.3f", figure);
        if (figure != 0.5)
            fail($sformatf("conflicting loop gives %0.3f blocks per cycle", figure));
        if (missed != 0)
            fail($sformatf("%0d mispredictions in the steady window", missed));
    endtask

    task automatic test_training();
        reg [47:0] self_line;
        reg [47:0] a_line;
        reg [47:0] b_line;
        reg [47:0] c_line;
        reg [47:0] exit_line;
        integer    id;
        integer    i;
        integer    earlier;
        capture_t  entry;
        self_line = line_at(0, 7'h33, 1);
        a_line = line_at(1, 7'h33, 1);
        b_line = line_at(2, 7'h33, 1);
        c_line = line_at(3, 7'h33, 1);
        exit_line = line_at(4, 7'h40, 3);
        clear_program();
        id = add_branch(self_line + 48'h30, 3'd1, self_line + 48'h08, PERIOD, 5);
        id = add_branch(line_at(0, 7'h33, 2) + 48'h10, 3'd2, a_line, ALWAYS, 0);
        id = add_branch(a_line + 48'h20, 3'd2, b_line + 48'h04, ALWAYS, 0);
        id = add_branch(b_line + 48'h28, 3'd1, a_line, PERIOD, 6);
        id = add_branch(line_at(2, 7'h33, 2) + 48'h0C, 3'd2, c_line, ALWAYS, 0);
        id = add_branch(c_line + 48'h18, 3'd2, exit_line, ALWAYS, 0);
        id = add_branch(exit_line + 48'h3C, 3'd2, self_line + 48'h08, ALWAYS, 0);
        start_up();

        // Repeated misses of one branch before its first write drains
        for (i = 0; i < 4; i = i + 1)
            emit(make_record(1'b1, 3'd1, self_line + 48'h30, self_line + 48'h08, 1'b0, 1'b0, 2'd0,
                             1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        wait_retired(0);

        // Cold loop, then the steady loop
        emulate = 1'b1;
        strict = 1'b1;
        ready_mode = 0;
        redirect_to(self_line + 48'h08, 36'h0);
        wait_cycles(700);
        earlier = miss_blocks;
        for (i = 0; i < 600; i = i + 1) begin
            step();
            if (captured.size() > 0 && integer'(captured[captured.size() - 1].when) == cycle - 1) begin
                entry = captured[captured.size() - 1];
                if (entry.b0.kind == 3'd0 && entry.b0.start[14:6] == {7'h33, 2'd1} &&
                    find_branch(entry.b0.start, 6'd63) >= 0)
                    fail($sformatf("BTB miss at %0h in the trained set", entry.b0.start));
            end
        end
        $display("STAT training mispredicts=%0d miss_blocks=%0d", mispredicts, miss_blocks - earlier);

        // Every branch of the set is still there
        emulate = 1'b0;
        wait_cycles(20);
        probe(self_line + 48'h08, 36'h0, 1);
        expect_block("self loop", probe_result[0].b0, self_line + 48'h08, 6'h30, 3'd1, -1);
        probe(a_line, 36'h0, 1);
        expect_block("branch 1 of the pair", probe_result[0].b0, a_line, 6'h20, 3'd2, 1);
        probe(b_line + 48'h04, 36'h0, 1);
        expect_block("branch seen only as branch 2", probe_result[0].b0, b_line + 48'h04, 6'h28, 3'd1, -1);
        probe(c_line, 36'h0, 1);
        expect_block("last branch of the set", probe_result[0].b0, c_line, 6'h18, 3'd2, 1);

        // Every set of every bank, then again after a core reset, which clears the pseudo-LRU
        sweep_sets(REGION + 4 * REGION_SIZE, 128);
        $display("STAT training sweep mispredicts=%0d blocks=%0d", mispredicts, executed_blocks);
        rst_pin = 1'b0;
        wait_cycles(8);
        rst_pin = 1'b1;
        wait_clear();
        sweep_sets(REGION + 5 * REGION_SIZE, 24);
    endtask

    task automatic test_redirect();
        reg [47:0] trim_line;
        reg [47:0] y_line;
        integer    i;
        integer    pin;
        integer    latency;
        integer    worst;
        start_up();
        train_loop(1);

        // Redirects in both loop phases
        worst = 0;
        for (i = 0; i < 8; i = i + 1) begin
            wait_cycles(7 + i);
            redirect_to(loop_start, {4'(i), 32'hA5A5_0000 + 32'(i)});
            pin = last_redirect_pin;
            latency = 0;
            while (!d_pred_valid && latency < 20) begin
                step();
                latency = cycle - pin;
            end
            if (latency > worst)
                worst = latency;
        end
        $display("FIGURE redirect_latency_cycles %0d", worst);
        if (worst != 5)
            fail($sformatf("redirect latency %0d cycles", worst));

        // Redirect while a prediction is held
        ready_mode = 1;
        wait_cycles(12);
        redirect_to(loop_start, {4'h9, 32'h0F0F_0F0F});
        wait_cycles(10);
        ready_mode = 0;
        wait_cycles(40);
        ready_mode = 2;
        ready_percent = 50;
        for (i = 0; i < 6; i = i + 1) begin
            wait_cycles(9 + i);
            redirect_to(loop_start, {4'(i), 32'h1111_0000 + 32'(i)});
        end
        ready_mode = 0;
        wait_cycles(20);

        // A trim: conditional with a base counter below 2 and no direction entry
        emulate = 1'b0;
        trim_line = line_at(5, 7'h50, 2);
        y_line = line_at(5, 7'h51, 0);
        emit(make_record(1'b1, 3'd1, trim_line + 48'h20, y_line, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        emit(make_record(1'b1, 3'd2, y_line + 48'h14, line_at(6, 7'h52, 3), 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        emit(make_record(1'b1, 3'd1, trim_line + 48'h20, y_line, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        emit(make_record(1'b1, 3'd2, y_line + 48'h14, line_at(6, 7'h52, 3), 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        emit(make_record(1'b0, 3'd1, trim_line + 48'h20, y_line, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        wait_retired(40);
        probe(trim_line, 36'h0, 2);
        expect_block("trimmed prediction", probe_result[0].b0, trim_line, 6'h20, 3'd1, 0);
        if (probe_result[0].count != 2'd1 || probe_result[0].b0.base_ctr != 2'd1 || probe_result[0].b0.dir_hit)
            fail("the conditional was not trimmed by its base counter");
        if (probe_result[1].b0.start != trim_line + 48'h21)
            fail($sformatf("restart after the trim at %0h", probe_result[1].b0.start));

        // Redirect against the trim, and one cycle either side
        for (i = 2; i <= 4; i = i + 1) begin
            wait_cycles(10);
            redirect_to(trim_line, 36'h0);
            pin = last_redirect_pin;
            wait_cycles(i - 1);
            redirect_to(loop_start, {4'h1, 32'(i)});
            wait_cycles(8);
            foreach (captured[j])
                if (integer'(captured[j].when) > pin + i && captured[j].b0.start[47:6] == trim_line[47:6])
                    fail("a prediction of the redirected path was delivered after the second redirect");
        end
        $display("STAT redirect latency_checks=%0d", latency_checks);
    endtask

    task automatic test_stack();
        reg [47:0] q_line;
        reg [47:0] qt_line;
        reg [47:0] x_line;
        reg [47:0] y_line;
        reg [47:0] h_line;
        reg [47:0] m0;
        reg [47:0] f1;
        reg [47:0] f1b;
        reg [47:0] m2;
        reg [47:0] g;
        reg [31:0] history;
        reg [35:0] expected;
        integer    id;
        integer    cond;
        integer    earlier;
        start_up();

        // TRIM WITH A CALL AS BRANCH 2
        q_line = line_at(0, 7'h60, 0);
        qt_line = line_at(0, 7'h61, 1);
        x_line = line_at(0, 7'h62, 2);
        y_line = line_at(0, 7'h63, 3);
        h_line = line_at(1, 7'h64, 0);
        emit(make_record(1'b1, 3'd3, q_line + 48'h08, qt_line, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        emit(make_record(1'b1, 3'd1, x_line + 48'h10, y_line, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        emit(make_record(1'b1, 3'd3, y_line + 48'h18, h_line, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        emit(make_record(1'b1, 3'd4, h_line + 48'h0C, y_line + 48'h19, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        emit(make_record(1'b1, 3'd4, x_line + 48'h30, q_line + 48'h09, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        emit(make_record(1'b1, 3'd2, q_line + 48'h20, line_at(0, 7'h65, 1), 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        emit(make_record(1'b0, 3'd1, x_line + 48'h10, y_line, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        wait_retired(40);

        // Stack entry 5 gets the return address of the call in q_line
        probe(q_line, {4'h4, 32'h0000_1111}, 2);
        expect_block("call", probe_result[0].b0, q_line, 6'h08, 3'd3, 1);
        expected = advance({4'h4, 32'h0000_1111}, q_line + 48'h08, 3'd3, 1'b1, qt_line);
        if (probe_result[1].b0.start != qt_line || probe_result[1].b0.ckpt != expected)
            fail("prediction after the call");

        history = 32'h0BAD_CAFE;
        probe(x_line, {4'h5, history}, 3);
        expect_block("trimmed conditional", probe_result[0].b0, x_line, 6'h10, 3'd1, 0);
        if (probe_result[0].count != 2'd1 || probe_result[0].b0.ckpt != {4'h5, history})
            fail("trim before a call did not restore the checkpoint");
        expect_block("return after the trim", probe_result[1].b0, x_line + 48'h11, 6'h30, 3'd4, 1);
        if (probe_result[1].b0.ckpt != {4'h5, history})
            fail($sformatf("return after the trim has checkpoint %0h", probe_result[1].b0.ckpt));
        expected = advance({4'h5, history}, x_line + 48'h30, 3'd4, 1'b1, q_line + 48'h09);
        if (probe_result[2].b0.start != q_line + 48'h09)
            fail($sformatf("return after the trim predicted to %0h, the stack holds %0h",
                           probe_result[2].b0.start, q_line + 48'h09));
        if (probe_result[2].b0.ckpt != expected)
            fail($sformatf("lookup after the return has checkpoint %0h, expected %0h", probe_result[2].b0.ckpt, expected));

        // REPAIR AFTER A MISPREDICTED PATH
        m0 = line_at(2, 7'h70, 0);
        f1 = line_at(2, 7'h71, 1);
        f1b = line_at(2, 7'h73, 3);
        m2 = line_at(2, 7'h72, 2);
        g = line_at(2, 7'h74, 0);
        clear_program();
        id = add_branch(m0 + 48'h10, 3'd3, f1, ALWAYS, 0);
        id = add_branch(m0 + 48'h30, 3'd2, m2, ALWAYS, 0);
        id = add_branch(m2 + 48'h20, 3'd2, m0, ALWAYS, 0);
        cond = add_branch(f1 + 48'h08, 3'd1, f1b, PERIOD, 4);
        id = add_branch(f1 + 48'h18, 3'd3, g, ALWAYS, 0);
        id = add_branch(f1 + 48'h28, 3'd4, m0 + 48'h11, ALWAYS, 0);
        id = add_branch(f1b + 48'h10, 3'd4, m0 + 48'h11, ALWAYS, 0);
        id = add_branch(g + 48'h08, 3'd4, f1 + 48'h19, ALWAYS, 0);
        emulate = 1'b1;
        strict = 1'b1;
        ready_mode = 2;
        ready_percent = 80;
        emu_delay_max = 3;
        redirect_to(m0, {4'h1, 32'h0});
        wait_cycles(600);
        earlier = return_mispredicts;
        mispredicts = 0;
        wait_cycles(1200);
        $display("STAT stack mispredicts=%0d return_mispredicts=%0d", mispredicts, return_mispredicts - earlier);
        if (mispredicts < 6)
            fail("too few mispredicted paths through the call and return");
        if (return_mispredicts != earlier)
            fail($sformatf("%0d returns mispredicted after the stack repairs", return_mispredicts - earlier));
    endtask

    // ALLOCATION IN BANK 0
    // Targets lie at tag 7, above every branch allocated here, so that the predictor's walk after a
    // lookup never passes back through their sets and touches the pseudo-LRU.
    function automatic [47:0] far_target(input [47:0] branch);
        far_target = {branch[47:18], 3'd7, 7'h7C, 2'd1, 6'd0};
    endfunction

    // A taken jump that missed, written with its way to be found when the next taken record arrives
    task automatic emit_jump(input [47:0] branch, input [47:0] target);
        emit(make_record(1'b1, 3'd2, branch, target, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
    endtask

    task automatic emit_flush_jump();
        emit_jump(line_at(7, 7'h70, 3) + 48'h3C, line_at(7, 7'h71, 3));
    endtask

    task automatic allocate(input [47:0] branch);
        emit_jump(branch, far_target(branch));
        emit_flush_jump();
        wait_retired(30);
    endtask

    // A lookup from the jump itself, which hits it and touches its way
    task automatic expect_way(input string what, input [47:0] branch, input [1:0] way);
        probe(branch, 36'h0, 1);
        expect_block(what, probe_result[0].b0, branch, branch[5:0], 3'd2, 1);
        if (probe_result[0].b0.kind != 3'd0 && probe_result[0].b0.way != way)
            fail($sformatf("%s: way %0d, expected %0d", what, probe_result[0].b0.way, way));
    endtask

    task automatic core_reset();
        rst_pin = 1'b0;
        wait_cycles(8);
        rst_pin = 1'b1;
        wait_clear();
    endtask

    // Jumps of every set of bank 0, one line for each tag
    function automatic [47:0] lru_line(input integer tag, input integer set);
        lru_line = line_at(tag, set, 0) + 2 * REGION_SIZE;
    endfunction

    function automatic [47:0] lru_jump(input integer tag, input integer set);
        lru_jump = lru_line(tag, set) + 48'(8 + 4 * tag);
    endfunction

    // A redirect every other cycle: each lookup hits and touches its way, and dies in S2
    task automatic touch(input [47:0] line);
        redirect_to(line, 36'h0);
        step();
    endtask

    // Follow the chain that alternates between two tags of each set, from set 0 up, and check the
    // way of every jump. The expected ways are given as {first, second} for even and odd sets.
    task automatic walk_sets(input integer first_tag, input integer second_tag, input [3:0] even_ways,
                             input [3:0] odd_ways);
        capture_t   entry;
        reg  [47:0] line;
        reg  [3:0]  ways;
        reg  [1:0]  way;
        integer     pin;
        integer     hits;
        integer     limit;
        redirect_to(lru_line(first_tag, 0), 36'h0);
        pin = last_redirect_pin;
        hits = 0;
        limit = 0;
        while (hits < 256 && limit < 2000) begin
            step();
            limit = limit + 1;
            if (captured.size() > 0)
                entry = captured[captured.size() - 1];
            if (captured.size() > 0 && integer'(entry.when) == cycle - 1 && integer'(entry.when) > pin) begin
                line = lru_line((hits % 2 == 0) ? first_tag : second_tag, hits / 2);
                ways = ((hits / 2) % 2 == 0) ? even_ways : odd_ways;
                way = (hits % 2 == 0) ? ways[3:2] : ways[1:0];
                if (entry.b0.start != line || entry.b0.kind != 3'd2 || entry.b0.way != way) begin
                    fail($sformatf("set walk: block %0h type %0d way %0d, expected a jump at %0h in way %0d",
                                   entry.b0.start, entry.b0.kind, entry.b0.way, line, way));
                    hits = 256;
                end
                hits = hits + 1;
            end
        end
        if (limit >= 2000)
            fail("set walk did not complete");
    endtask

    // WRITES OF ONE BRANCH
    // Cycles of redirects before the first pair, between the pairs and after the second
    localparam integer ORDER_ROUNDS = 8;
    localparam integer ORDER_BEFORE [0:ORDER_ROUNDS-1] = '{2, 0, 3, 1, 2, 0, 1, 2};
    localparam integer ORDER_APART [0:ORDER_ROUNDS-1] = '{0, 1, 2, 0, 3, 5, 6, 4};
    localparam integer ORDER_AFTER [0:ORDER_ROUNDS-1] = '{12, 10, 8, 6, 14, 9, 0, 5};

    // X ends block 1 of one prediction and block 0 of the next, so that its first write has the way
    // to be found and its second the way given. Redirects in the cycles around the records keep the
    // first write waiting for its probe, and branch 2 of X must still come from the second write.
    task automatic retrain_branch2();
        reg [47:0] x_line;
        reg [47:0] x_jump;
        reg [47:0] target;
        reg [47:0] far;
        reg [47:0] jump_y;
        reg [47:0] jump_z;
        reg [1:0]  way;
        block_t    b1;
        integer    round;
        x_line = line_at(2, 7'h48, 1) + 3 * REGION_SIZE;
        x_jump = x_line + 48'h20;
        target = line_at(2, 7'h49, 2) + 3 * REGION_SIZE + 48'h04;
        far = line_at(2, 7'h4A, 3) + 3 * REGION_SIZE;
        emit_jump(x_jump, target);
        emit_flush_jump();
        wait_retired(30);
        probe(x_line, 36'h0, 1);
        expect_block("branch X", probe_result[0].b0, x_line, 6'h20, 3'd2, 1);
        way = probe_result[0].b0.way;

        for (round = 0; round < ORDER_ROUNDS; round = round + 1) begin
            jump_y = {target[47:6], 6'(8'h10 + 2 * round)};
            jump_z = {target[47:6], 6'(8'h30 + 2 * round)};
            repeat (ORDER_BEFORE[round])
                redirect_to(x_line, 36'h0);
            emit(make_record(1'b1, 3'd2, x_jump, target, 1'b1, 1'b1, 2'd1, 1'b0, 2'd0, 2'd0, 1'b0, 1'b0));
            emit(make_record(1'b1, 3'd2, jump_y, far, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
            repeat (ORDER_APART[round])
                redirect_to(x_line, 36'h0);
            emit(make_record(1'b1, 3'd2, x_jump, target, 1'b0, 1'b1, way, 1'b0, 2'd0, 2'd0, 1'b0, 1'b0));
            emit(make_record(1'b1, 3'd2, jump_z, far, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
            repeat (ORDER_AFTER[round])
                redirect_to(x_line, 36'h0);
            wait_retired(12);

            probe(x_line, 36'h0, 1);
            expect_block($sformatf("round %0d: branch X", round), probe_result[0].b0, x_line, 6'h20, 3'd2, 1);
            b1 = probe_result[0].b1;
            if (probe_result[0].count != 2'd2 || b1.start != target || b1.endo != jump_z[5:0] || b1.kind != 3'd2)
                fail($sformatf("round %0d: block 1 after X is %0h..%0h type %0d, expected %0h..%0h (the older write ends at %0h)",
                               round, b1.start, b1.endo, b1.kind, target, jump_z[5:0], jump_y[5:0]));
        end
    endtask

    // A BRANCH THAT LEFT ITS WAY
    // The set under test, as the pseudo-LRU rule fills it. A write that finds no copy of its branch
    // takes the victim, and a lookup that hits touches its way.
    reg [2:0]  moved_lru = 3'd0;        // b0 at bit 0, b1 at bit 1, b2 at bit 2
    reg [47:0] moved_held [0:3];

    function automatic [1:0] plru_victim(input [2:0] bits);
        plru_victim = bits[0] ? {1'b1, bits[2]} : {1'b0, bits[1]};
    endfunction

    function automatic [2:0] plru_touch(input [2:0] bits, input [1:0] way);
        plru_touch = bits;
        plru_touch[0] = !way[1];
        if (way[1])
            plru_touch[2] = way == 2'd2;
        else
            plru_touch[1] = way == 2'd0;
    endfunction

    task automatic place(input [47:0] branch, input [47:0] target, output [1:0] way);
        emit_jump(branch, target);
        emit_flush_jump();
        wait_retired(30);
        way = plru_victim(moved_lru);
        moved_held[way] = branch;
        moved_lru = plru_touch(moved_lru, way);
    endtask

    // X is placed in way w and hit there by a lookup. Other branches of its set then take way w, an
    // older instance of X ends block 1 (way to be found) with Y as branch 2 and places X again in
    // way v, and the younger instance from the lookup ends block 0 in way w with Z as branch 2. That
    // last write must go to way v, so that X is held once and ends block 1 of its next lookup at Z.
    localparam integer MOVED_ROUNDS = 8;

    task automatic moved_branch();
        reg [47:0] region;
        reg [47:0] x_line;
        reg [47:0] x_jump;
        reg [47:0] x_target;
        reg [47:0] jump_y;
        reg [47:0] jump_z;
        reg [47:0] other [0:7];
        reg [1:0]  way_w;
        reg [1:0]  way_v;
        reg [1:0]  way;
        reg [1:0]  across;
        block_t    b0;
        block_t    b1;
        integer    round;
        integer    set;
        integer    bank;
        integer    used;
        integer    i;
        integer    lower_victims;
        integer    at_z;
        integer    one_way;
        core_reset();
        lower_victims = 0;
        at_z = 0;
        one_way = 0;
        for (round = 0; round < MOVED_ROUNDS; round = round + 1) begin
            // X and its target line in one region, the other branches of its set in the next. Each
            // round has a set of its own, untouched since the core reset. The other branches jump
            // forward in their own line, so that the lookup after each of them misses in the set.
            region = 48'(8 + 2 * round) * REGION_SIZE;
            set = 'h18 + 11 * round;
            bank = (3 * round) % 4;
            x_line = line_at(0, set, bank) + region;
            x_jump = x_line + 48'(20 + 5 * round);
            x_target = line_at(1, (set + 32) % 128, (bank + 1) % 4) + region + 48'h04;
            jump_y = {x_target[47:6], 6'(8 + 2 * round)};
            jump_z = {x_target[47:6], 6'(40 + 2 * round)};
            for (i = 0; i < 8; i = i + 1)
                other[i] = line_at(i, set, bank) + region + REGION_SIZE + 48'(16 + 2 * i);
            moved_lru = 3'd0;
            for (i = 0; i < 4; i = i + 1)
                moved_held[i] = 48'h0;
            used = 0;

            // X placed after up to three other branches
            for (i = 0; i < round % 4; i = i + 1) begin
                place(other[used], {other[used][47:6], 6'h3C}, way);
                used = used + 1;
            end
            place(x_jump, x_target, way_w);

            // Lookup that hits X in way w
            probe(x_line, 36'h0, 1);
            expect_block($sformatf("round %0d: X", round), probe_result[0].b0, x_line, x_jump[5:0], 3'd2, 1);
            if (probe_result[0].b0.way != way_w)
                fail($sformatf("round %0d: X placed in way %0d, expected %0d", round, probe_result[0].b0.way, way_w));
            moved_lru = plru_touch(moved_lru, way_w);

            // Other branches until one takes way w
            while (moved_held[way_w] == x_jump) begin
                place(other[used], {other[used][47:6], 6'h3C}, way);
                used = used + 1;
            end

            // Older instance of X, then Y, with no copy of X left in the set
            emit(make_record(1'b1, 3'd2, x_jump, x_target, 1'b1, 1'b1, way_w, 1'b0, 2'd0, 2'd0, 1'b0, 1'b0));
            emit_jump(jump_y, line_at(2, 0, 0) + region);
            wait_retired(30);
            way_v = plru_victim(moved_lru);
            moved_held[way_v] = x_jump;
            moved_lru = plru_touch(moved_lru, way_v);
            if (way_v < way_w)
                lower_victims = lower_victims + 1;

            // Younger instance of X in way w, then Z
            emit(make_record(1'b1, 3'd2, x_jump, x_target, 1'b0, 1'b1, way_w, 1'b0, 2'd0, 2'd0, 1'b0, 1'b0));
            emit_jump(jump_z, line_at(2, 0, 1) + region);
            emit_flush_jump();
            wait_retired(30);

            // Next lookup from X's line
            probe(x_line, 36'h0, 1);
            b0 = probe_result[0].b0;
            b1 = probe_result[0].b1;
            expect_block($sformatf("round %0d: X after its last write", round), b0, x_line, x_jump[5:0], 3'd2, 1);
            if (b0.way != way_v)
                fail($sformatf("round %0d: X read from way %0d, expected way %0d (way %0d before it moved)",
                               round, b0.way, way_v, way_w));
            if (probe_result[0].count == 2'd2 && b1.start == x_target && b1.endo == jump_z[5:0] && b1.kind == 3'd2)
                at_z = at_z + 1;
            else
                fail($sformatf("round %0d: block 1 after X is %0h..%0h type %0d, expected %0h..%0h (Y ends at %0h)",
                               round, b1.start, b1.endo, b1.kind, x_target, jump_z[5:0], jump_y[5:0]));
            moved_lru = plru_touch(moved_lru, way_v);

            // Hits beside way v leave v as the victim, and one more branch replaces it. The hit in the
            // other pair avoids way w, so that a second copy of X there would survive and still hit.
            across = {!way_v[1], 1'b0};
            if (across == way_w)
                across = across ^ 2'd1;
            touch(moved_held[way_v ^ 2'd1]);
            touch(moved_held[across]);
            moved_lru = plru_touch(plru_touch(moved_lru, way_v ^ 2'd1), across);
            place(other[used], {other[used][47:6], 6'h3C}, way);
            probe(x_line, 36'h0, 1);
            if (probe_result[0].b0.kind == 3'd0)
                one_way = one_way + 1;
            else
                fail($sformatf("round %0d: X still hits in way %0d after way %0d was replaced",
                               round, probe_result[0].b0.way, way));
            expect_way($sformatf("round %0d: branch that replaced X", round), other[used], way);
        end
        $display("STAT update moved_branch rounds=%0d lower_victim=%0d ends_at_z=%0d one_way=%0d",
                 MOVED_ROUNDS, lower_victims, at_z, one_way);
    endtask

    task automatic test_update();
        reg [47:0] sink;
        reg [47:0] lines [0:3];
        reg [1:0]  ways [0:3];
        reg [47:0] zero_jump;
        reg [47:0] pair_line;
        integer    tag;
        integer    set;
        integer    i;
        integer    j;
        start_up();

        // Same-row reads and writes: lookups of the loop while its own records train it
        train_loop(1);
        ready_mode = 2;
        ready_percent = 70;
        wait_cycles(300);
        emulate = 1'b0;
        ready_mode = 0;

        // One branch allocated twice before the first write drains, then the set filled
        sink = line_at(0, 7'h06, 3);
        for (i = 0; i < 4; i = i + 1)
            lines[i] = line_at(i, 7'h05, 3);
        for (i = 0; i < 3; i = i + 1) begin
            emit(make_record(1'b1, 3'd2, lines[0] + 48'h10, sink, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
            emit(make_record(1'b1, 3'd2, sink + 48'h08, line_at(7, 7'h07, 0), 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        end
        // The lookup wins the read port: redirects keep the way SRAMs busy while the probes wait
        for (i = 1; i < 4; i = i + 1) begin
            emit(make_record(1'b1, 3'd2, lines[i] + 48'h10, sink, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
            emit(make_record(1'b1, 3'd2, sink + 48'h08, line_at(7, 7'h07, 0), 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        end
        for (i = 0; i < 24; i = i + 1)
            redirect_to(lines[i % 4], 36'h0);
        wait_retired(40);
        for (i = 0; i < 4; i = i + 1) begin
            probe(lines[i], 36'h0, 1);
            expect_block("allocated branch", probe_result[0].b0, lines[i], 6'h10, 3'd2, 1);
            ways[i] = probe_result[0].b0.way;
            for (j = 0; j < i; j = j + 1)
                if (ways[j] == ways[i])
                    fail($sformatf("branches %0d and %0d share way %0d", j, i, ways[i]));
        end

        // A write of branch 0 that gives the way of branch 1 goes to the way of branch 0
        emit(make_record(1'b1, 3'd2, lines[0] + 48'h10, sink, 1'b0, 1'b1, ways[1], 1'b0, 2'd0, 2'd0, 1'b0, 1'b0));
        emit(make_record(1'b1, 3'd2, sink + 48'h0C, line_at(7, 7'h07, 0), 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        wait_retired(30);
        probe(lines[0], 36'h0, 1);
        if (probe_result[0].b0.way != ways[0] || probe_result[0].count != 2'd2 || probe_result[0].b1.endo != 6'h0C)
            fail($sformatf("branch 0 written with the way of branch 1: way %0d, block 1 ends at %0h, expected way %0d and c",
                           probe_result[0].b0.way, probe_result[0].b1.endo, ways[0]));
        expect_way("branch 1 after a write that gave its way", lines[1] + 48'h10, ways[1]);

        // An allocation of that branch finds it in its way
        emit(make_record(1'b1, 3'd2, lines[0] + 48'h10, sink, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        emit(make_record(1'b1, 3'd2, sink + 48'h10, line_at(7, 7'h07, 0), 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        wait_retired(30);
        probe(lines[0], 36'h0, 1);
        if (probe_result[0].b0.way != ways[0] || probe_result[0].b1.endo != 6'h10)
            fail($sformatf("allocation of an allocated branch went to way %0d", probe_result[0].b0.way));

        // Two records to one direction row: slot 0 and slot 1 of one lookup, back to back
        for (i = 0; i < 6; i = i + 1) begin
            emit(make_record(1'b1, 3'd1, lines[2] + 48'h10, sink, 1'b0, 1'b1, ways[2], 1'b1, 2'(i % 4), 2'd2, 1'b0, 1'b0));
            emit(make_record(1'b1, 3'd1, sink + 48'h08, line_at(7, 7'h07, 0), 1'b1, 1'b1, ways[2], 1'b1, 2'((i + 1) % 4), 2'd2, 1'b0, 1'b0));
            emit(make_record(1'b0, 3'd1, lines[2] + 48'h10, sink, 1'b0, 1'b1, ways[2], 1'b0, 2'd0, 2'd1, 1'b0, 1'b1));
            emit(make_record(1'b1, 3'd1, lines[2] + 48'h10, sink, 1'b0, 1'b1, ways[2], 1'b0, 2'd0, 2'd1, 1'b0, 1'b1));
        end

        // Updates against lookups of the same rows
        ready_mode = 2;
        ready_percent = 60;
        for (i = 0; i < 30; i = i + 1) begin
            redirect_to(lines[i % 4], {4'h0, 32'(i * 7)});
            wait_cycles(below(6));
        end
        wait_retired(40);
        ready_mode = 0;
        // All four branches still held
        for (i = 0; i < 4; i = i + 1) begin
            probe(lines[i], 36'h0, 2);
            if (probe_result[0].b0.kind == 3'd0)
                fail($sformatf("branch %0d lost after the updates", i));
        end

        // Empty ways match no probe. A jump of tag 0 at offset 0 has the key of a cleared way, and
        // goes to the victim, way 2, and not to way 1.
        allocate(line_at(1, 7'h5A, 0) + 48'h10);
        zero_jump = {REGION[47:25], 10'd0, 7'h5A, 2'd0, 6'd0};
        allocate(zero_jump);
        expect_way("jump with the key of an empty way", zero_jump, 2'd2);
        expect_way("jump allocated before it", line_at(1, 7'h5A, 0) + 48'h10, 2'd0);

        // Two jumps of one line, at offsets that differ in bit 0, arrive with no probe slot, so the
        // first is still pending when the second reaches the buffer. The jump in entry 0 keeps the
        // first in entry 1.
        pair_line = line_at(3, 7'h5C, 0);
        emit_jump(line_at(2, 7'h5D, 0) + 48'h08, far_target(pair_line));
        emit_jump(pair_line + 48'h11, far_target(pair_line));
        emit_jump(pair_line + 48'h10, far_target(pair_line));
        emit_flush_jump();
        refill(0);
        wait_cycles(40);
        expect_way("pending jump at offset 11", pair_line + 48'h11, 2'd0);
        expect_way("pending jump at offset 10", pair_line + 48'h10, 2'd2);

        // Writes of one branch in arrival order, with the probes held back
        retrain_branch2();

        // A write that gives a way its branch has left
        moved_branch();

        // Pseudo-LRU bit b2 in every set of bank 0, from a core reset. The sets fill as ways 0, 2, 1
        // and 3. Then hits in ways 2 and 3, in one order for even sets and the other for odd ones,
        // name the victim of tag 5, and the same again names the victim of tag 6, so that
        // neighbouring sets always evict different ways.
        core_reset();
        for (tag = 1; tag <= 4; tag = tag + 1)
            for (set = 0; set < 128; set = set + 1)
                emit_jump(lru_jump(tag, set), far_target(lru_jump(tag, set)));
        emit_flush_jump();
        wait_retired(60);
        for (set = 0; set < 128; set = set + 1) begin
            touch(lru_line((set % 2 == 0) ? 2 : 4, set));
            touch(lru_line((set % 2 == 0) ? 4 : 2, set));
            touch(lru_line(1, set));
        end
        for (set = 0; set < 128; set = set + 1)
            emit_jump(lru_jump(5, set), (set < 127) ? lru_line(6, set + 1) : far_target(lru_jump(5, set)));
        emit_flush_jump();
        wait_retired(60);
        // Ways 0 to 3 hold tags 1, 3, 5 and 4 in even sets, and tags 1, 3, 2 and 5 in odd ones
        for (set = 0; set < 128; set = set + 1) begin
            touch(lru_line((set % 2 == 0) ? 4 : 2, set));
            touch(lru_line(5, set));
            touch(lru_line(3, set));
        end
        for (set = 0; set < 128; set = set + 1)
            emit_jump(lru_jump(6, set), lru_line(5, set));
        emit_flush_jump();
        wait_retired(60);
        walk_sets(6, 5, {2'd3, 2'd2}, {2'd2, 2'd3});

        // The walk ended on way 2 of even sets, and a hit in way 2 of odd sets sets b2 everywhere
        // before a core reset. After it the second jump of each set takes way 2. The predictor stays
        // idle until the walk, and the jumps come eight cycles apart, so that each probe has the
        // partition to itself.
        for (set = 1; set < 128; set = set + 2)
            touch(lru_line(6, set));
        core_reset();
        for (tag = 1; tag <= 2; tag = tag + 1)
            for (set = 0; set < 128; set = set + 1) begin
                emit_jump(lru_jump(tag, set), (tag == 1) ? lru_line(2, set) :
                          (set < 127) ? lru_line(1, set + 1) : far_target(lru_jump(tag, set)));
                wait_cycles(8);
            end
        emit_flush_jump();
        wait_retired(60);
        walk_sets(1, 2, {2'd0, 2'd2}, {2'd0, 2'd2});
    endtask

    // FILLED MERGE BUFFERS
    // Every branch has a set of its own, so that no allocation evicts another. Indices below
    // FILL_JUMPS are jumps, those up to FILL_BRANCHES conditionals, and the rest fill the buffer first.
    localparam integer FILL_JUMPS = 30;
    localparam integer FILL_BRANCHES = 40;
    localparam integer FILL_SETS = 60;

    reg fill_used [0:FILL_SETS-1];

    function automatic [47:0] fill_line(input integer bank, input integer tag, input integer index);
        fill_line = line_at(tag, 7'h40 + index, bank) + 6 * REGION_SIZE;
    endfunction

    function automatic [47:0] fill_branch(input integer bank, input integer index);
        fill_branch = fill_line(bank, 0, index) + 48'(8 + (index % 12) * 4);
    endfunction

    // A taken jump that missed, which writes the jump before it with its way to be found
    task automatic emit_miss(input integer bank, input integer index);
        fill_used[index] = 1'b1;
        emit(make_record(1'b1, 3'd2, fill_branch(bank, index), fill_line(bank, 1, index) + 48'h10, 1'b0, 1'b0,
                         2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
    endtask

    // The last branch is written when a taken record of another bank follows it
    task automatic emit_flush(input integer bank);
        emit(make_record(1'b1, 3'd2, line_at(3, 7'h30, (bank + 1) % 4) + 48'h3C, line_at(3, 7'h31, bank), 1'b0,
                         1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
    endtask

    // A redirect in the next cycle leaves no probe slot
    task automatic block_probes(input integer bank);
        redirect_request = 1'b1;
        request_pc = fill_line(bank, 0, below(FILL_SETS));
        request_ckpt = {4'(rnd()), rnd()};
    endtask

    // Misses, way-known writes and direction writes to one bank, in windows that block the probes,
    // pause the records or leave a share of the probe slots
    task automatic mix_bank(input integer bank, input integer records);
        integer index;
        integer kind;
        integer offered;
        integer percent;
        integer window;
        integer i;
        reg [47:0] target;
        for (i = 0; i < FILL_SETS; i = i + 1)
            fill_used[i] = 1'b0;
        retire_hold = 1'b1;
        for (i = 0; i < records; i = i + 1) begin
            index = (i < 40) ? below(FILL_JUMPS) : below(FILL_BRANCHES);
            kind = (i < 40) ? 0 : (index < FILL_JUMPS) ? below(5) : 5 + below(3);
            target = fill_line(bank, 1, below(FILL_BRANCHES)) + 48'(below(4));
            case (kind)
                0, 1, 2, 3: emit_miss(bank, index);
                4: emit(make_record(1'b1, 3'd2, fill_branch(bank, index), target, 1'b0, 1'b1, 2'(below(4)), 1'b0,
                                    2'd0, 2'd0, 1'b0, 1'b0));
                5, 6: emit(make_record(1'b1, 3'd1, fill_branch(bank, index), target, 1'b0, 1'b1, 2'(below(4)), 1'b0,
                                       2'd0, 2'd1, 1'b0, 1'b1));
                default: emit(make_record(1'b0, 3'd1, fill_branch(bank, index), target, 1'b0, 1'b1, 2'(below(4)),
                                          1'b1, 2'(below(4)), 2'd2, 1'b0, 1'b0));
            endcase
            if (kind < 7)
                fill_used[index] = 1'b1;
        end
        emit_flush(bank);
        wait_cycles(3);
        retire_hold = 1'b0;
        offered = 0;
        window = 60;
        percent = 100;
        while (retire_queue.size() > 0 && offered < 4000) begin
            if (window == 0) begin
                window = 4 + below(30);
                percent = 10 * below(11);
                retire_hold = chance(30);
            end
            window = window - 1;
            if (chance(percent))
                block_probes(bank);
            step();
            offered = offered + 1;
        end
        retire_hold = 1'b0;
        wait_retired(60);
    endtask

    // The buffer is filled with no probe slot. Then, for each depth, exactly that many slots free the
    // lowest entries, and misses refill them with an empty record after each, so that the threshold
    // is met with the input register empty. A second pass refills all but two, frees the lowest entry
    // with one more slot and sends three misses back to back, to meet it with the register full.
    task automatic sweep_bank(input integer bank);
        integer depth;
        integer next;
        integer i;
        wait_cycles(60);
        for (i = 0; i < 20; i = i + 1)
            emit_miss(bank, FILL_BRANCHES + i);
        refill(bank);
        next = 0;
        for (depth = 2; depth < 20; depth = depth + 1) begin
            open_slots(bank, depth);
            for (i = 0; i < depth; i = i + 1) begin
                emit_miss(bank, next);
                next = (next + 1) % FILL_JUMPS;
                emit(112'h0);
            end
            refill(bank);

            open_slots(bank, depth);
            for (i = 0; i < depth - 2; i = i + 1) begin
                emit_miss(bank, next);
                next = (next + 1) % FILL_JUMPS;
                emit(112'h0);
            end
            refill(bank);
            open_slots(bank, 1);
            for (i = 0; i < 3; i = i + 1) begin
                emit_miss(bank, next);
                next = (next + 1) % FILL_JUMPS;
            end
            refill(bank);
        end
        emit_flush(bank);
        wait_retired(60);
    endtask

    // Each slot is followed by two cycles without one, in which its probe completes
    task automatic open_slots(input integer bank, input integer slots);
        integer i;
        for (i = 0; i < 3 * slots; i = i + 1) begin
            if (i % 3 != 0)
                block_probes(bank);
            step();
        end
    endtask

    // Records queued so far are processed with no probe slot, followed by empty records that keep the
    // retire queue full, so that a late update shows in retire_ready
    task automatic refill(input integer bank);
        repeat (10)
            emit(112'h0);
        while (retire_queue.size() > 0 || retire_offered != 0) begin
            block_probes(bank);
            step();
        end
        repeat (12) begin
            block_probes(bank);
            step();
        end
    endtask

    // Every branch written to the bank is found
    task automatic check_bank(input integer bank);
        integer i;
        for (i = 0; i < FILL_SETS; i = i + 1) begin
            if (fill_used[i]) begin
                probe(fill_line(bank, 0, i), 36'h0, 1);
                expect_block("branch of a filled merge buffer", probe_result[0].b0, fill_line(bank, 0, i),
                             6'(8 + (i % 12) * 4), (i < FILL_JUMPS || i >= FILL_BRANCHES) ? 3'd2 : 3'd1, -1);
            end
        end
    endtask

    task automatic test_backpressure();
        reg [47:0] t1_line;
        reg [47:0] t2_line;
        integer    i;
        integer    start;
        integer    offered;
        start_up();
        ready_mode = 2;
        ready_percent = 50;

        // Queue full: records held back, then offered every cycle
        retire_hold = 1'b1;
        for (i = 0; i < 160; i = i + 1)
            emit(make_record(1'b1, 3'd2, line_at((i / 4) % 4, 7'h08 + (i / 16), i % 4) + 48'h20,
                             line_at(((i + 1) / 4) % 4, 7'h08 + ((i + 1) / 16), (i + 1) % 4), 1'b0, 1'b0,
                             2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        wait_cycles(5);
        retire_hold = 1'b0;
        start = transfers;
        ready_low_cycles = 0;
        offered = 0;
        while (retire_queue.size() > 0 && offered < 1200) begin
            // A redirect in every cycle keeps the probes waiting, so the merge buffers fill up.
            if (offered < 150 || (offered < 260 && offered % 3 == 0))
                redirect_request = 1'b1;
            request_pc = line_at(offered % 8, 7'h08, offered % 4);
            request_ckpt = 36'h0;
            step();
            offered = offered + 1;
            if (offered <= 4 && retire_valid && !d_retire_ready && transfers - start < 4)
                fail("retire_ready low with fewer than four pairs queued");
            if (transfers - start > 4 + (offered + 1) / 2)
                fail("more pairs accepted than the queue can hold");
        end
        wait_retired(60);
        $display("STAT backpressure ready_low_cycles=%0d transfers=%0d", ready_low_cycles, transfers - start);
        if (ready_low_cycles == 0)
            fail("retire_ready never fell under back-pressure");
        for (i = 0; i < 159; i = i + 1) begin
            probe(line_at((i / 4) % 4, 7'h08 + (i / 16), i % 4), 36'h0, 1);
            expect_block("back-pressured allocation", probe_result[0].b0, line_at((i / 4) % 4, 7'h08 + (i / 16), i % 4),
                         6'h20, 3'd2, 1);
        end

        // Each merge buffer filled in turn
        for (i = 0; i < 4; i = i + 1) begin
            mix_bank(i, 300);
            sweep_bank(i);
            check_bank(i);
        end

        // Many not-taken records between two taken branches
        t1_line = line_at(1, 7'h2A, 2);
        t2_line = line_at(1, 7'h2B, 1);
        emit(make_record(1'b1, 3'd2, t1_line + 48'h14, t2_line + 48'h02, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        for (i = 0; i < 14; i = i + 1)
            emit(make_record(1'b0, 3'd1, t2_line + 48'h03 + 48'(i), line_at(3, 7'h2C, 0), 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b0));
        emit(make_record(1'b1, 3'd2, t2_line + 48'h30, line_at(3, 7'h2C, 0), 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        emit(make_record(1'b1, 3'd2, line_at(3, 7'h2C, 0) + 48'h04, t1_line, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        retire_percent = 60;
        wait_retired(40);
        retire_percent = 100;
        ready_mode = 0;
        probe(t1_line, 36'h0, 1);
        expect_block("taken branch before the not-taken run", probe_result[0].b0, t1_line, 6'h14, 3'd2, 1);
        if (probe_result[0].count != 2'd2)
            fail("the branch after the not-taken run did not become branch 2");
        else
            expect_block("branch after the not-taken run", probe_result[0].b1, t2_line + 48'h02, 6'h30, 3'd2, 1);

        // Closed loop with pred_ready toggling
        build_loop(1);
        emulate = 1'b1;
        ready_mode = 2;
        ready_percent = 50;
        retire_percent = 50;
        redirect_to(loop_start, 36'h0);
        wait_cycles(400);
    endtask

    task automatic test_reset();
        apb_result_t result;
        integer      i;
        integer      pin;
        real         figure;
        start_up();
        train_loop(1);
        expect_write(A_OVERRIDES, 32'h0000_1234, 1'b0);
        ready_mode = 0;
        apb_background = 1'b1;
        wait_cycles(100);

        // CORE RESET WITH APB TRAFFIC
        emit(make_record(1'b1, 3'd2, loop_start + 48'h30, loop_start, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        emit(make_record(1'b1, 3'd2, loop_start + 48'h30, loop_start, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        rst_pin = 1'b0;
        step();
        core_blocked_from = $realtime;
        core_blocked_until = 1.0e18;
        emulate = 1'b0;
        wait_cycles(30);
        drop_retire();
        // Offered in the last reset cycle at the pin: lost. The next one is accepted.
        emit(make_record(1'b1, 3'd2, loop_start + 48'h30, loop_start, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        emit(make_record(1'b1, 3'd2, loop_start + 48'h30, loop_start, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        rst_pin = 1'b1;
        redirect_to(line_at(6, 7'h11, 2), 36'h0);
        pin = last_redirect_pin;
        redirect_to(loop_start, 36'h0);
        wait_cycles(8);
        foreach (captured[j])
            if (integer'(captured[j].when) > pin && captured[j].b0.start == line_at(6, 7'h11, 2))
                fail("a redirect sampled in reset was taken");
        while (!d_retire_ready)
            step();
        core_blocked_until = $realtime;
        wait_retired(20);
        build_loop(1);
        emulate = 1'b1;
        redirect_to(loop_start, 36'h0);
        wait_cycles(300);
        apb_background = 1'b0;
        wait_cycles(40);
        expect_read(A_CTRL, 32'h0, 1'b0);

        // APB RESET WITH CORE TRAFFIC
        redirect_to(loop_start, 36'h0);
        wait_cycles(30);
        expect_write(A_OVERRIDES, 32'h0000_4321, 1'b0);
        window_blocks = 0;
        measuring = 1'b1;
        i = cycle;
        apb_commands.push_back({OP_RESET, A_CTRL, 32'h0, 8'd6});
        apb_wait(result);
        apb_wait(result);
        if (result.err || result.rdata != ID_VALUE)
            fail("ID access in the first cycles after the APB reset");
        measuring = 1'b0;
        figure = window_blocks / real'(cycle - i);
        $display("STAT reset blocks_per_cycle_during_apb_reset=%0.3f", figure);
        if (figure < 0.9)
            fail("core traffic slowed by the APB reset");
        expect_read(A_OVERRIDES, 32'h0000_4321, 1'b0);

        // APB reset at each point of a crossing to a core register
        for (i = 0; i < 8; i = i + 1) begin
            apb_commands.push_back({OP_RESET, (i % 2 == 0) ? A_CTRL : A_LOOKUPS, 32'(i % 4), 8'd2 + 8'(i % 3)});
            apb_wait(result);
            apb_wait(result);
            if (result.err || result.rdata != ID_VALUE)
                fail("ID access after an APB reset during a crossing");
            expect_read(A_OVERRIDES, 32'h0000_4321, 1'b0);
        end

        // Resets of one and two cycles at every cycle of three back-to-back crossings. A reset that
        // falls while an acknowledge is on its way must leave no trace of it in the next access.
        for (i = 0; i < 32; i = i + 1) begin
            apb_commands.push_back({OP_PULSE, A_OVERRIDES, 32'(i / 2), 8'd1 + 8'(i % 2)});
            repeat (3) begin
                apb_wait(result);
                if (!result.err && result.rdata != 32'h0000_4321)
                    fail($sformatf("OVERRIDES reads %0h around a short APB reset", result.rdata));
            end
        end
        expect_read(A_OVERRIDES, 32'h0000_4321, 1'b0);
        apb_background = 1'b1;
        wait_cycles(200);
        apb_background = 1'b0;
        wait_cycles(60);
        $display("STAT reset apb_background_accesses=%0d", apb_background_count);
    endtask

    task automatic test_apb();
        apb_result_t result;
        integer    i;
        integer    expected_lookups;
        start_up();

        // IDLE PREDICTOR: EVERY REGISTER
        expect_read(A_ID, ID_VALUE, 1'b0);
        expect_write(A_ID, 32'hFFFF_FFFF, 1'b0);
        expect_read(A_ID, ID_VALUE, 1'b0);
        expect_read(A_STATUS, 32'h1, 1'b0);
        expect_write(A_STATUS, 32'h0, 1'b0);
        expect_read(A_STATUS, 32'h1, 1'b0);
        expect_read(A_CTRL, 32'h0, 1'b0);
        expect_write(A_CTRL, 32'hFFFF_FFFF, 1'b0);
        expect_read(A_CTRL, 32'h1, 1'b0);
        expect_write(A_CTRL, 32'h0, 1'b0);
        expect_read(A_CTRL, 32'h0, 1'b0);
        expect_read(A_LOOKUPS, 32'h0, 1'b0);
        expect_read(A_BTB_HITS, 32'h0, 1'b0);
        expect_read(A_TWO_BLOCK, 32'h0, 1'b0);
        expect_read(A_OVERRIDES, 32'h0, 1'b0);
        expect_read(A_CONFLICTS, 32'h0, 1'b0);
        for (i = 0; i < 5; i = i + 1) begin
            expect_write(A_LOOKUPS + 12'(4 * i), 32'hC0DE_0000 + 32'(i * 32'h1111), 1'b0);
            expect_read(A_LOOKUPS + 12'(4 * i), 32'hC0DE_0000 + 32'(i * 32'h1111), 1'b0);
        end

        // Unmapped and misaligned addresses
        expect_read(12'h00C, 32'h0, 1'b1);
        expect_write(12'h00C, 32'h1, 1'b1);
        expect_read(12'h024, 32'h0, 1'b1);
        expect_read(12'hFFC, 32'h0, 1'b1);
        expect_read(12'h005, 32'h0, 1'b1);
        expect_write(12'h006, 32'h1, 1'b1);
        expect_read(12'h013, 32'h0, 1'b1);
        expect_read(12'h800, 32'h0, 1'b1);

        // Back-to-back accesses
        apb_commands.push_back({OP_READ, A_ID, 32'h0, 8'h0});
        apb_commands.push_back({OP_WRITE, A_TWO_BLOCK, 32'h0, 8'h0});
        apb_commands.push_back({OP_READ, A_TWO_BLOCK, 32'h0, 8'h0});
        apb_commands.push_back({OP_READ, 12'h00C, 32'h0, 8'h0});
        apb_commands.push_back({OP_READ, A_STATUS, 32'h0, 8'h0});
        apb_commands.push_back({OP_WRITE, A_LOOKUPS, 32'h0, 8'h0});
        apb_commands.push_back({OP_WRITE, A_BTB_HITS, 32'h0, 8'h0});
        apb_commands.push_back({OP_WRITE, A_OVERRIDES, 32'h0, 8'h0});
        apb_commands.push_back({OP_WRITE, A_CONFLICTS, 32'h0, 8'h0});
        apb_commands.push_back({OP_READ, A_CTRL, 32'h0, 8'h0});
        for (i = 0; i < 10; i = i + 1) begin
            apb_wait(result);
            if (i == 2 && (result.err || result.rdata != 32'h0))
                fail("TWO_BLOCK after back-to-back write");
            if (i == 3 && !result.err)
                fail("back-to-back unmapped access without pslverr");
        end

        // Counters against the bench's own count
        build_loop(1);
        emulate = 1'b0;
        ready_mode = 0;
        emit(make_record(1'b1, 3'd1, loop_start + 48'h1B, line_at(0, 7'h21, 1) + 48'h08, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        emit(make_record(1'b1, 3'd1, line_at(0, 7'h21, 1) + 48'h2B, loop_start, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        emit(make_record(1'b1, 3'd1, loop_start + 48'h1B, line_at(0, 7'h21, 1) + 48'h08, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        emit(make_record(1'b1, 3'd1, line_at(0, 7'h21, 1) + 48'h2B, loop_start, 1'b0, 1'b0, 2'd0, 1'b0, 2'd0, 2'd0, 1'b0, 1'b1));
        wait_retired(30);
        expect_write(A_LOOKUPS, 32'h0, 1'b0);
        expect_write(A_BTB_HITS, 32'h0, 1'b0);
        expect_write(A_TWO_BLOCK, 32'h0, 1'b0);
        accepted = 0;
        accepted_two = 0;
        redirect_to(loop_start, 36'h0);
        wait_cycles(101);
        ready_mode = 1;
        wait_cycles(20);
        expected_lookups = accepted + 2;
        expect_read(A_TWO_BLOCK, 32'(accepted_two), 1'b0);
        expect_read(A_LOOKUPS, 32'(expected_lookups), 1'b0);
        expect_read(A_BTB_HITS, 32'(expected_lookups), 1'b0);
        expect_read(A_OVERRIDES, 32'h0, 1'b0);
        expect_read(A_CONFLICTS, 32'h0, 1'b0);
        ready_mode = 0;

        // The single-block bit
        set_single_block(1'b1);
        i = accepted_two;
        wait_cycles(60);
        if (accepted_two != i)
            fail("two-block predictions with the single-block bit set");
        set_single_block(1'b0);
        i = accepted_two;
        wait_cycles(60);
        if (accepted_two == i)
            fail("no two-block predictions after the single-block bit was cleared");

        // During core reset and during the clear
        expect_write(A_CTRL, 32'h1, 1'b0);
        rst_pin = 1'b0;
        wait_cycles(60);
        expect_read(A_STATUS, 32'h0, 1'b0);
        expect_read(A_CTRL, 32'h0, 1'b1);
        expect_write(A_LOOKUPS, 32'h5, 1'b1);
        expect_read(A_ID, ID_VALUE, 1'b0);
        rst_pin = 1'b1;
        wait_cycles(30);
        expect_read(A_CTRL, 32'h0, 1'b1);
        expect_read(A_STATUS, 32'h0, 1'b0);
        while (!d_retire_ready)
            step();
        wait_cycles(60);
        expect_read(A_STATUS, 32'h1, 1'b0);
        expect_read(A_CTRL, 32'h0, 1'b0);
        expect_read(A_LOOKUPS, 32'h0, 1'b0);
        expect_read(A_TWO_BLOCK, 32'h0, 1'b0);
    endtask

    // Random program: main lines with calls and jumps, functions, leaf functions and lines in
    // other regions, followed and trained by the emulated core.
    task automatic build_random_program(output reg [47:0] entry);
        reg [47:0] main_line [0:13];
        reg [47:0] func_line [0:4];
        reg [47:0] leaf_line [0:2];
        reg [47:0] far_line [0:1];
        reg [6:0]  sets [0:3];
        integer    used [bit [47:0]];
        integer    i;
        integer    id;
        integer    a;
        integer    b;
        integer    c;
        reg [47:0] candidate;
        clear_program();
        for (i = 0; i < 4; i = i + 1)
            sets[i] = 7'(rnd());
        for (i = 0; i < 14 + 5 + 3; i = i + 1) begin
            do
                candidate = line_at(below(8), sets[below(4)], below(4));
            while (used.exists(candidate));
            used[candidate] = 1;
            if (i < 14)
                main_line[i] = candidate;
            else if (i < 19)
                func_line[i - 14] = candidate;
            else
                leaf_line[i - 19] = candidate;
        end
        func_line[4] = func_line[4] + 3 * REGION_SIZE;
        far_line[0] = line_at(0, 7'(rnd()), below(4)) + REGION_SIZE;
        far_line[1] = line_at(0, 7'(rnd()), below(4)) + 2 * REGION_SIZE;
        for (i = 0; i < 14; i = i + 1) begin
            a = 4 + below(12);
            b = 20 + below(12);
            c = 36 + below(27);
            if (chance(80))
                id = add_branch(main_line[i] + 48'(a), 3'd1,
                                chance(8) ? far_line[below(2)] : main_line[below(14)] + 48'(below(4)),
                                below(4), 2 + below(5));
            if (chance(45)) begin
                if (chance(25)) begin
                    id = add_branch(main_line[i] + 48'(b), 3'd6, func_line[below(5)], ROUND + below(2), 0);
                    add_target(id, func_line[below(5)]);
                end else begin
                    id = add_branch(main_line[i] + 48'(b), 3'd3, func_line[below(5)], ALWAYS, 0);
                end
            end
            case (below(10))
                0, 1: begin
                    id = add_branch(main_line[i] + 48'(c), 3'd5, main_line[below(14)], ROUND + below(2), 0);
                    add_target(id, main_line[below(14)] + 48'(below(4)));
                    add_target(id, main_line[below(14)]);
                end
                2: id = add_branch(main_line[i] + 48'(c), 3'd2, far_line[below(2)], ALWAYS, 0);
                default: id = add_branch(main_line[i] + 48'(c), 3'd2, main_line[below(14)] + 48'(below(4)), ALWAYS, 0);
            endcase
        end
        for (i = 0; i < 2; i = i + 1) begin
            if (chance(50))
                id = add_branch(far_line[i] + 48'h0A, 3'd1, far_line[i] + 48'h02, PERIOD, 3);
            id = add_branch(far_line[i] + 48'h30, 3'd2, main_line[below(14)], ALWAYS, 0);
        end
        for (i = 0; i < 5; i = i + 1) begin
            a = 4 + below(12);
            b = 20 + below(12);
            c = 36 + below(20);
            if (chance(50))
                id = add_branch(func_line[i] + 48'(a), 3'd1, func_line[i] + 48'(a + 1 + below(c - a - 1)),
                                below(4), 2 + below(4));
            if (chance(50))
                id = add_branch(func_line[i] + 48'(b), 3'd3, leaf_line[below(3)], ALWAYS, 0);
            id = add_branch(func_line[i] + 48'(c), 3'd4, main_line[0], ALWAYS, 0);
        end
        for (i = 0; i < 3; i = i + 1) begin
            a = 4 + below(12);
            c = 20 + below(30);
            if (chance(40))
                id = add_branch(leaf_line[i] + 48'(a), 3'd1, leaf_line[i] + 48'(a + 1 + below(c - a - 1)),
                                below(4), 2 + below(4));
            id = add_branch(leaf_line[i] + 48'(c), 3'd4, main_line[0], ALWAYS, 0);
        end
        for (i = 0; i < branch_count; i = i + 1)
            if (branch_behave[i] == RANDOM && branch_param[i] < 50)
                branch_param[i] = 50 + below(45);
        entry = main_line[0];
    endtask

    task automatic test_random();
        reg [47:0] entry;
        integer    i;
        integer    id;
        start_up();
        build_random_program(entry);
        emulate = 1'b1;
        strict = 1'b1;
        ready_mode = 2;
        ready_percent = 70;
        retire_percent = 80;
        emu_delay_max = 2;
        redirect_to(entry, 36'h0);
        for (i = 0; i < 60; i = i + 1) begin
            wait_cycles(100);
            ready_percent = 40 + below(61);
            // Context switch to a random main line, so that no seed stays in one branch-free loop
            if (chance(40)) begin
                id = below(branch_count);
                call_stack.delete();
                redirect_to({branch_pc[id][47:6], 6'd0}, {4'(rnd()), rnd()});
            end
        end
        $display("STAT random branches=%0d blocks=%0d mispredicts=%0d return_mispredicts=%0d miss_blocks=%0d trims=%0d",
                 branch_count, executed_blocks, mispredicts, return_mispredicts, miss_blocks, trims_seen);
        $display("STAT random accepted=%0d two_block=%0d replay_cycles=%0d retire_ready_low=%0d",
                 accepted, accepted_two, replay_cycles, ready_low_cycles);
        if (executed_blocks < 500 || mispredicts < 20)
            fail("random program did not exercise the predictor");
    endtask

    // MAIN
    initial begin : main
        trace = $test$plusargs("trace");
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if ($value$plusargs("seed=%d", seed))
            rng = rng ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
        apb_rng = apb_rng ^ rng;
        void'(rnd());
        case (test_name)
            "workload": test_workload();
            "conflict": test_conflict();
            "training": test_training();
            "redirect": test_redirect();
            "stack": test_stack();
            "update": test_update();
            "backpressure": test_backpressure();
            "reset": test_reset();
            "apb": test_apb();
            "random": test_random();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        wait_cycles(10);
        finish_run();
    end

endmodule
