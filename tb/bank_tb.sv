`timescale 1ns/1ps

module bank_tb;

    // CLOCK
    real period_ns = 1.111;
    reg  clk = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.111;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // PARTITION
    reg         rst_n = 1'b0;
    reg         lookup_enable = 1'b0;
    reg  [47:0] lookup_pc = 48'h0;
    reg         lookup_free = 1'b0;
    reg         lookup_redirect = 1'b0;
    reg         update_valid = 1'b0;
    reg         update_btb_valid = 1'b0;
    reg  [6:0]  update_btb_set = 7'h0;
    reg  [63:0] update_btb_entry = 64'h0;
    reg         update_btb_way_known = 1'b0;
    reg  [1:0]  update_btb_way = 2'd0;

    wire [3:0]  scan_out;
    wire        result_hit;
    wire [1:0]  result_way;
    wire [2:0]  result_type1;
    wire [5:0]  result_end1;
    wire [47:0] result_target1;
    wire [47:0] result_next1;
    wire [15:0] result_term1;
    wire        result_valid2;
    wire [2:0]  result_type2;
    wire [5:0]  result_end2;
    wire [47:0] result_target2;
    wire [47:0] result_next2;
    wire [15:0] result_term2;
    wire        result_dir_hit;
    wire [1:0]  result_dir_ctr1;
    wire [1:0]  result_dir_ctr2;
    wire        update_ready;

    bpu_bank dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .scan_in              (4'd0),
        .scan_out             (scan_out),
        .lookup_enable        (lookup_enable),
        .lookup_pc            (lookup_pc),
        .lookup_dir_index     (7'd0),
        .lookup_dir_tag       (11'd0),
        .lookup_free          (lookup_free),
        .lookup_redirect      (lookup_redirect),
        .result_hit           (result_hit),
        .result_way           (result_way),
        .result_type1         (result_type1),
        .result_end1          (result_end1),
        .result_target1       (result_target1),
        .result_next1         (result_next1),
        .result_term1         (result_term1),
        .result_valid2        (result_valid2),
        .result_type2         (result_type2),
        .result_end2          (result_end2),
        .result_target2       (result_target2),
        .result_next2         (result_next2),
        .result_term2         (result_term2),
        .result_dir_hit       (result_dir_hit),
        .result_dir_ctr1      (result_dir_ctr1),
        .result_dir_ctr2      (result_dir_ctr2),
        .update_valid         (update_valid),
        .update_ready         (update_ready),
        .update_btb_valid     (update_btb_valid),
        .update_btb_set       (update_btb_set),
        .update_btb_entry     (update_btb_entry),
        .update_btb_way_known (update_btb_way_known),
        .update_btb_way       (update_btb_way),
        .update_dir_valid     (1'b0),
        .update_dir_row       (7'd0),
        .update_dir_way       (2'd0),
        .update_dir_data      (16'd0),
        .update_dir_mask      (16'd0)
    );

    // RUN STATE
    string  test_name = "";
    integer cycle = 0;
    integer errors = 0;
    integer scenarios = 0;
    integer failed_scenarios = 0;
    integer older_data = 0;
    integer second_copies = 0;
    reg     finished = 1'b0;
    string  scenario = "";
    string  first_failure = "";
    reg     scenario_failed = 1'b0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic finish_run();
        if (!finished) begin
            finished = 1'b1;
            $display("STAT %0d scenarios, %0d failed, %0d read older data, %0d left a second copy",
                     scenarios, failed_scenarios, older_data, second_copies);
            if (errors == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL %s (%0d checks in %0d of %0d scenarios)", first_failure, errors, failed_scenarios,
                         scenarios);
            $finish;
        end
    endtask

    // Every failure is counted, and only the first few hundred are printed.
    task automatic fail(input string what);
        errors = errors + 1;
        if (errors == 1)
            first_failure = (scenario == "") ? what : {scenario, ": ", what};
        if (!scenario_failed)
            failed_scenarios = failed_scenarios + 1;
        scenario_failed = 1'b1;
        if (errors <= 300)
            $display("CHECK cycle %0d %s: %s", cycle, scenario, what);
    endtask

    // WATCHDOG
    initial begin
        #200000;
        fail("watchdog expired");
        finish_run();
    end

    // ENTRIES AND RESULTS
    localparam [47:0] REGION = 48'h0000_1357_8000;
    localparam [6:0]  SET = 7'h2A;
    localparam [9:0]  BRANCH_TAG = 10'h155;
    localparam [5:0]  BRANCH_OFFSET = 6'h24;

    function automatic [63:0] make_entry(input [9:0] tag, input [5:0] off1, input [2:0] type1, input [17:0] tgt1,
                                         input [5:0] off2, input [2:0] type2, input [17:0] tgt2);
        make_entry = {tgt2, type2, off2, tgt1, type1, off1, tag};
    endfunction

    function automatic [47:0] branch_pc(input [63:0] entry);
        branch_pc = {REGION[47:25], entry[9:0], SET, 2'd0, entry[15:10]};
    endfunction

    function automatic [15:0] term(input [47:0] pc, input [47:0] target);
        term = pc[15:0] ^ {target[7:0], target[15:8]};
    endfunction

    // Branch X and its writes. The two writes differ in every field but the tag and off1.
    localparam [63:0] X_SETUP = {18'h03C3C, 3'd1, 6'h3F, 18'h33333, 3'd2, BRANCH_OFFSET, BRANCH_TAG};
    localparam [63:0] X_FIRST = {18'h0AAAA, 3'd2, 6'h31, 18'h11111, 3'd2, BRANCH_OFFSET, BRANCH_TAG};
    localparam [63:0] X_SECOND = {18'h15555, 3'd3, 6'h3A, 18'h22222, 3'd3, BRANCH_OFFSET, BRANCH_TAG};

    // Another branch of the set, one tag for each use
    function automatic [63:0] other_entry(input integer index);
        other_entry = make_entry(BRANCH_TAG ^ 10'(index + 1), BRANCH_OFFSET, 3'd2, 18'(20'h01000 * (index + 1)),
                                 6'h3E, 3'd2, 18'h00400);
    endfunction

    // PORT DRIVERS
    // Inputs change on the falling edge and the partition samples them on the rising one. A closed
    // slot has lookup_free low (HOLD_IDLE), or lookup_redirect high with lookup_free high
    // (HOLD_FREE) or low (HOLD_BUSY).
    localparam integer HOLD_IDLE = 0;
    localparam integer HOLD_FREE = 1;
    localparam integer HOLD_BUSY = 2;

    reg     slot_open = 1'b0;
    integer hold_mode = HOLD_IDLE;

    task automatic drive_slot();
        lookup_free = slot_open || hold_mode == HOLD_FREE;
        lookup_redirect = !slot_open && hold_mode != HOLD_IDLE;
    endtask

    task automatic step();
        @(negedge clk);
        drive_slot();
    endtask

    task automatic wait_cycles(input integer count);
        repeat (count)
            step();
    endtask

    task automatic offer(input [63:0] entry, input known, input [1:0] way);
        update_valid = 1'b1;
        update_btb_valid = 1'b1;
        update_btb_set = SET;
        update_btb_entry = entry;
        update_btb_way_known = known;
        update_btb_way = known ? way : 2'(cycle);
    endtask

    task automatic withdraw();
        update_valid = 1'b0;
        update_btb_valid = 1'b0;
        update_btb_entry = 64'h0;
        update_btb_way_known = 1'b0;
    endtask

    // EXPECTED SET
    // The ways of the set and its pseudo-LRU bits, kept by the rules of "Partition update path".
    // Every BTB write goes to the way that holds its branch, else to the victim, which is touched.
    // A lookup hit touches its way.
    reg        held [0:3];
    reg [15:0] held_key [0:3];
    reg [2:0]  plru = 3'd0;

    function automatic [1:0] victim();
        victim = plru[0] ? {1'b1, plru[2]} : {1'b0, plru[1]};
    endfunction

    task automatic touch(input [1:0] way);
        if (way < 2) begin
            plru[0] = 1'b1;
            plru[1] = way == 2'd0;
        end else begin
            plru[0] = 1'b0;
            plru[2] = way == 2'd2;
        end
    endtask

    task automatic clear_expected();
        for (int w = 0; w < 4; w++)
            held[w] = 1'b0;
        plru = 3'd0;
    endtask

    function automatic integer holding(input [63:0] entry);
        holding = -1;
        for (int w = 0; w < 4; w++)
            if (held[w] && held_key[w] == entry[15:0] && holding < 0)
                holding = w;
    endfunction

    task automatic place(input [63:0] entry, output [1:0] way);
        if (holding(entry) >= 0) begin
            way = 2'(holding(entry));
        end else begin
            way = victim();
            touch(way);
            held[way] = 1'b1;
            held_key[way] = entry[15:0];
        end
    endtask

    // A BTB write, taken and then drained with the slot open. The given way, if any, is not
    // where the write must land.
    task automatic write_entry(input [63:0] entry, input known, input [1:0] given, output [1:0] way);
        integer limit;
        slot_open = 1'b0;
        drive_slot();
        offer(entry, known, given);
        limit = 0;
        while (!update_ready && limit < 50) begin
            step();
            limit = limit + 1;
        end
        if (limit >= 50)
            fail("update_ready stays low");
        step();
        withdraw();
        slot_open = 1'b1;
        wait_cycles(8);
        slot_open = 1'b0;
        drive_slot();
        place(entry, way);
    endtask

    // Other branches are written until one of them replaces the given way.
    integer other_count = 0;

    task automatic replace_way(input [1:0] way);
        reg [1:0] placed;
        integer   count;
        placed = ~way;
        count = 0;
        while (placed != way && count < 4) begin
            write_entry(other_entry(other_count), 1'b1, 2'(other_count), placed);
            other_count = other_count + 1;
            count = count + 1;
        end
        if (placed != way)
            fail($sformatf("four allocations did not reach way %0d", way));
    endtask

    // S0 in this cycle with the slot closed, the result two falling edges later
    task automatic lookup(input [47:0] pc);
        slot_open = 1'b0;
        drive_slot();
        lookup_enable = 1'b1;
        lookup_pc = pc;
        step();
        lookup_enable = 1'b0;
        lookup_pc = 48'h0;
        step();
    endtask

    task automatic expect_hit(input string what, input [63:0] entry, input [1:0] way);
        reg [47:0] pc;
        reg [47:0] target1;
        reg [47:0] branch2;
        reg [47:0] target2;
        reg        valid2;
        pc = branch_pc(entry);
        target1 = {pc[47:18], entry[36:19]};
        branch2 = {target1[47:6], entry[42:37]};
        target2 = {target1[47:18], entry[63:46]};
        valid2 = entry[45:43] != 3'd0 && entry[42:37] >= target1[5:0];
        lookup(pc);
        if (!result_hit) begin
            fail($sformatf("%s: the branch misses", what));
        end else begin
            touch(way);
            if (result_target1 == {pc[47:18], X_FIRST[36:19]} && entry == X_SECOND) begin
                older_data = older_data + 1;
                fail($sformatf("%s: way %0d holds the older write, target1 %0h", what, result_way, result_target1));
            end else if (result_way != way || result_type1 != entry[18:16] || result_end1 != entry[15:10] ||
                         result_target1 != target1 || result_next1 != pc + 48'd1 || result_term1 != term(pc, target1) ||
                         result_valid2 != valid2 || result_type2 != entry[45:43] || result_end2 != entry[42:37] ||
                         result_target2 != target2 || result_next2 != branch2 + 48'd1 ||
                         result_term2 != term(branch2, target2)) begin
                fail($sformatf("%s: way %0d type %0d end %0h target %0h, branch 2 type %0d end %0h target %0h; expected way %0d type %0d end %0h target %0h, branch 2 type %0d end %0h target %0h",
                               what, result_way, result_type1, result_end1, result_target1, result_type2, result_end2,
                               result_target2, way, entry[18:16], entry[15:10], target1, entry[45:43], entry[42:37],
                               target2));
            end
        end
    endtask

    task automatic expect_miss(input string what, input [47:0] pc);
        lookup(pc);
        if (result_hit || result_type1 != 3'd0) begin
            second_copies = second_copies + 1;
            fail($sformatf("%s: the branch still hits in way %0d, target1 %0h", what, result_way, result_target1));
        end
    endtask

    // RESET AND CLEAR
    // Each scenario starts from a reset, so that the pseudo-LRU of the set is at its reset value.
    task automatic restart();
        integer count;
        clear_expected();
        other_count = 0;
        slot_open = 1'b0;
        withdraw();
        lookup_enable = 1'b0;
        rst_n = 1'b0;
        wait_cycles(3);
        rst_n = 1'b1;
        count = 0;
        step();
        while (!update_ready && count < 300) begin
            step();
            count = count + 1;
        end
        if (count != 127)
            fail($sformatf("update_ready rises %0d cycles out of reset, expected 128", count + 1));
    endtask

    // SCENARIO
    // Two writes of branch X, the first offered in cycle FIRST_AT and the second gap + 1 cycles
    // later, with the probe slot open from cycle open_at on. Before them, X is written alone
    // (SETUP_HELD), or written and then replaced by other branches (SETUP_REPLACED), or written
    // and followed by another branch, both with way 2 given (SETUP_GIVEN_PAIR). Whatever the
    // order, spacing and given way, X must end in one way with the second write's data.
    localparam integer FIRST_AT = 3;
    localparam integer SETUP_HELD = 0;
    localparam integer SETUP_REPLACED = 1;
    localparam integer SETUP_GIVEN_PAIR = 2;
    localparam string  ORDER_NAMES [0:1] = '{"found-given", "given-found"};

    task automatic run_scenario(input string name, input integer setup, input bit given_first, input integer gap,
                                input integer open_at, input integer hold);
        integer    second_at;
        integer    at [0:1];
        integer    taken [0:1];
        bit        known [0:1];
        reg [63:0] data [0:1];
        integer    base;
        integer    next;
        integer    t;
        reg [1:0]  way;
        reg [1:0]  placed;

        scenario = name;
        scenario_failed = 1'b0;
        scenarios = scenarios + 1;
        hold_mode = HOLD_IDLE;
        restart();

        // SET UP
        write_entry(X_SETUP, 1'b1, 2'd2, placed);
        if (setup == SETUP_REPLACED)
            replace_way(placed);
        if (setup == SETUP_GIVEN_PAIR) begin
            write_entry(other_entry(other_count), 1'b1, 2'd2, placed);
            other_count = other_count + 1;
        end

        // TIMELINE
        hold_mode = hold;
        second_at = FIRST_AT + 1 + gap;
        at[0] = FIRST_AT;
        at[1] = second_at;
        known[0] = given_first;
        known[1] = !given_first;
        data[0] = X_FIRST;
        data[1] = X_SECOND;
        taken[0] = -1;
        taken[1] = -1;
        next = 0;
        base = cycle;
        for (t = 0; t < second_at + 16 || t < open_at + 16; t = t + 1) begin
            slot_open = t >= open_at;
            drive_slot();
            if (next < 2 && t >= at[next]) begin
                offer(data[next], known[next], 2'd2);
                if (t == at[next] && !update_ready)
                    fail($sformatf("update_ready low when write %0d is offered in cycle %0d", next, t));
                if (update_ready) begin
                    taken[next] = t;
                    next = next + 1;
                end
            end else begin
                withdraw();
            end
            step();
            if (cycle - base != t + 1)
                fail("timeline lost a cycle");
        end
        withdraw();
        hold_mode = HOLD_IDLE;
        slot_open = 1'b0;
        drive_slot();
        if (next < 2) begin
            fail("a write of the branch was never taken");
            return;
        end

        // ONE WAY AND THE LAST DATA
        // Once its way is replaced, X must miss: a second copy would still hit.
        place(X_SECOND, way);
        expect_hit("last write", X_SECOND, way);
        replace_way(way);
        expect_miss("after its way is replaced", branch_pc(X_SECOND));
    endtask

    // TESTS
    // Case A: X held, the way-to-be-found write first, the slot held back by a redirect for six
    // cycles, and the way-given write two cycles after the first.
    // Case B: X replaced, the slot open from the cycle after the first write's insertion, and the
    // way-given write three cycles after the first.
    // Case C: X and then another branch written with way 2 given, the way-to-be-found write of X
    // with lookup_redirect high and lookup_free low for two cycles, and the way-given write of X
    // (way 2) five cycles after it, once the first has drained.
    task automatic test_cases();
        run_scenario("case A", SETUP_HELD, 1'b0, 1, FIRST_AT + 6, HOLD_FREE);
        run_scenario("case B", SETUP_REPLACED, 1'b0, 2, FIRST_AT + 2, HOLD_IDLE);
        run_scenario("case C", SETUP_GIVEN_PAIR, 1'b0, 4, FIRST_AT + 2, HOLD_BUSY);
    endtask

    // X held: the writes 0 to 7 cycles apart, the slot open from the first write or held back
    // for up to 9 cycles, in both orders
    task automatic test_spacing();
        integer order;
        integer gap;
        integer hold;
        for (order = 0; order < 2; order = order + 1)
            for (gap = 0; gap < 8; gap = gap + 1)
                for (hold = 0; hold < 10; hold = hold + 1)
                    run_scenario($sformatf("spacing %s gap %0d hold %0d", ORDER_NAMES[order], gap, hold),
                                 SETUP_HELD, order == 1, gap, FIRST_AT + hold,
                                 (gap + hold) % 2 == 1 ? HOLD_FREE : HOLD_IDLE);
    endtask

    // X replaced, or X and another branch written with way 2 given: the slot opening from 3 cycles
    // before to 4 cycles after the way-given write is offered, for each spacing, in both orders
    task automatic test_slot();
        integer setup;
        integer order;
        integer gap;
        integer offset;
        integer given_at;
        for (setup = SETUP_REPLACED; setup <= SETUP_GIVEN_PAIR; setup = setup + 1)
            for (order = 0; order < 2; order = order + 1)
                for (gap = 0; gap < 8; gap = gap + 1)
                    for (offset = -3; offset <= 4; offset = offset + 1) begin
                        given_at = (order == 1) ? FIRST_AT : FIRST_AT + 1 + gap;
                        run_scenario($sformatf("slot %s %s gap %0d offset %0d",
                                               setup == SETUP_REPLACED ? "replaced" : "given-pair", ORDER_NAMES[order],
                                               gap, offset),
                                     setup, order == 1, gap, given_at + offset, (gap + offset + 8) % 3);
                    end
    endtask

    // MAIN
    initial begin : main
        if (!$value$plusargs("test=%s", test_name))
            test_name = "cases";
        step();
        case (test_name)
            "cases": test_cases();
            "spacing": test_spacing();
            "slot": test_slot();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        wait_cycles(4);
        finish_run();
    end

endmodule
