`timescale 1ns/1ps
module four_state_tb;

    localparam RESET_NS = 20;
    localparam CYCLES   = 400;

    reg          clk = 1'b0;
    reg          pclk = 1'b0;
    reg          rst_n = 1'b0;
    reg          presetn = 1'b0;
    reg          redirect_valid = 1'b0;
    reg  [47:0]  redirect_pc = 48'd0;
    reg  [35:0]  redirect_checkpoint = 36'd0;
    reg          retire_valid = 1'b0;
    reg  [111:0] retire_record0 = 112'd0;
    reg  [111:0] retire_record1 = 112'd0;
    reg          pred_ready = 1'b0;
    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [11:0]  apb_paddr = 12'd0;
    reg  [31:0]  apb_pwdata = 32'd0;
    reg  [527:0] fetch_in = 528'd0;

    wire         retire_ready;
    wire         pred_valid;
    wire [1:0]   pred_count;
    wire [2:0]   pred_type0;
    wire [2:0]   pred_type1;
    wire         pred_taken0;
    wire         pred_taken1;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    bpu_top dut (
        .clk                 (clk),
        .pclk                (pclk),
        .rst_n               (rst_n),
        .presetn             (presetn),
        .redirect_valid      (redirect_valid),
        .redirect_pc         (redirect_pc),
        .redirect_checkpoint (redirect_checkpoint),
        .retire_valid        (retire_valid),
        .retire_ready        (retire_ready),
        .retire_record0      (retire_record0),
        .retire_record1      (retire_record1),
        .pred_valid          (pred_valid),
        .pred_ready          (pred_ready),
        .pred_count          (pred_count),
        .pred_type0          (pred_type0),
        .pred_taken0         (pred_taken0),
        .pred_type1          (pred_type1),
        .pred_taken1         (pred_taken1),
        .apb_psel            (apb_psel),
        .apb_penable         (apb_penable),
        .apb_pwrite          (apb_pwrite),
        .apb_paddr           (apb_paddr),
        .apb_pwdata          (apb_pwdata),
        .apb_prdata          (apb_prdata),
        .apb_pready          (apb_pready),
        .apb_pslverr         (apb_pslverr),
        .fetch_in            (fetch_in),
        .scan_en             (1'b0),
        .scan_in             (20'd0)
    );

    // CLOCKS
    always #0.5555 clk = ~clk;
    always #5 pclk = ~pclk;

    // RECORDS
    // Taken direct branches in the region of the redirect address, so that
    // lookups after training find them.
    function [111:0] record;
        input [2:0]  kind;
        input [47:0] pc;
        input [47:0] target;
        record = {11'd0, target, pc, kind, 1'b1, 1'b1};
    endfunction

    // APB ACCESSES
    // ID, STATUS, a counter across the crossing, CTRL and an unused address
    // that completes with an error. Each waits at most 40 APB cycles.
    integer apb_done = 0;

    task apb_access;
        input        write;
        input [11:0] address;
        input [31:0] data;
        integer      wait_cycles;
        begin
            @(negedge pclk);
            apb_psel = 1'b1;
            apb_pwrite = write;
            apb_paddr = address;
            apb_pwdata = data;
            @(negedge pclk);
            apb_penable = 1'b1;
            wait_cycles = 0;
            @(posedge pclk);
            while (apb_pready !== 1'b1 && wait_cycles < 40) begin
                wait_cycles = wait_cycles + 1;
                @(posedge pclk);
            end
            if (apb_pready === 1'b1)
                apb_done = apb_done + 1;
            @(negedge pclk);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end
    endtask

    initial begin
        #RESET_NS;
        @(negedge pclk);
        presetn = 1'b1;
        apb_access(1'b0, 12'h000, 32'd0);
        apb_access(1'b0, 12'h008, 32'd0);
        apb_access(1'b0, 12'h010, 32'd0);
        apb_access(1'b1, 12'h004, 32'd0);
        apb_access(1'b0, 12'h0FC, 32'd0);
    end

    // CORE TRAFFIC AND CHECKS
    // Each core cycle the outputs are checked first, then the inputs for the
    // next edge are set and the handshakes at that edge are counted. Ready
    // and valid come from registers only, so they are stable at that point.
    integer unknown [0:6];
    integer first [0:6];
    integer index;
    integer cycle;
    integer step = 0;
    integer predictions = 0;
    integer transfers = 0;
    reg     accepted = 1'b0;

    task note;
        input integer item;
        input         known;
        begin
            if (!known) begin
                if (unknown[item] == 0)
                    first[item] = cycle;
                unknown[item] = unknown[item] + 1;
            end
        end
    endtask

    task verdict;
        input [8*16-1:0] name;
        input integer    item;
        begin
            if (unknown[item] == 0)
                $display("PASS four_state_%0s 0", name);
            else
                $display("FAIL four_state_%0s %0d unknown in %0d of %0d cycles, first in cycle %0d after reset",
                         name, unknown[item], unknown[item], CYCLES, first[item]);
        end
    endtask

    initial begin
        for (index = 0; index < 7; index = index + 1) begin
            unknown[index] = 0;
            first[index] = 0;
        end
        #RESET_NS;
        @(negedge clk);
        rst_n = 1'b1;
        for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            note(0, ^pred_valid !== 1'bx);
            note(1, ^pred_count !== 1'bx);
            note(2, ^{pred_taken0, pred_taken1} !== 1'bx);
            note(3, ^{pred_type0, pred_type1} !== 1'bx);
            note(4, ^retire_ready !== 1'bx);
            note(5, ^apb_pready !== 1'bx);
            note(6, ^apb_pslverr !== 1'bx);

            pred_ready = (cycle % 7) != 3;
            redirect_valid = cycle == 3 || cycle == 180 || cycle == 300;
            redirect_pc = 48'h0000_0001_0000 + (cycle % 4) * 48'h40;
            if (accepted || !retire_valid) begin
                step = (step + 1) % 16;
                retire_valid = cycle >= 10;
                retire_record0 = record(3'd2, 48'h0000_0001_003F + step * 48'h40,
                                        48'h0000_0001_0400 + step * 48'h40);
                retire_record1 = record(step % 3 ? 3'd1 : 3'd3, 48'h0000_0001_041F + step * 48'h40,
                                        48'h0000_0001_0000 + ((step + 1) % 16) * 48'h40);
            end
            accepted = retire_valid && retire_ready === 1'b1;
            transfers = transfers + accepted;
            predictions = predictions + (pred_valid === 1'b1 && pred_ready);
        end

        verdict("pred_valid", 0);
        verdict("pred_count", 1);
        verdict("pred_taken", 2);
        verdict("pred_type", 3);
        verdict("retire_ready", 4);
        verdict("apb_pready", 5);
        verdict("apb_pslverr", 6);

        // A quiet design would pass the checks above without proving anything.
        if (predictions > 0 && transfers > 0 && apb_done == 5)
            $display("PASS four_state_traffic %0d", predictions);
        else
            $display("FAIL four_state_traffic %0d predictions %0d, retire transfers %0d, APB accesses %0d of 5",
                     predictions, predictions, transfers, apb_done);
        $finish;
    end

endmodule
