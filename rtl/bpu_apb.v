// APB registers, with core registers reached through a request and acknowledge crossing.
module bpu_apb (
    input         pclk,
    input         presetn,
    input         clk,
    input         rst_n,
    input         clear_done,

    // APB
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [11:0] apb_paddr,
    input  [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output        apb_pready,
    output        apb_pslverr,

    // EVENTS AND CONTROL
    input         count_lookup,
    input         count_btb_hit,
    input         count_two_block,
    input         count_override,
    input         count_conflict,
    output        single_block
);

    integer i;

    // APB RESET
    reg presetn_q;

    always @(posedge pclk) begin
        presetn_q <= presetn;
    end

    // ADDRESS DECODE
    // Each access is decoded in its setup phase, and the response comes from
    // registers, because the APB ports have 5 ns on each side of the 10 ns period.
    // An access is decoded in the first cycle in which psel is high and no
    // access is in progress: its setup phase, or its first access cycle out of
    // an APB reset that fell on its setup phase.
    reg  started_q;
    wire setup         = presetn_q & apb_psel & !started_q;
    wire select_id     = apb_paddr == 12'h000;
    wire select_status = apb_paddr == 12'h008;
    wire select_core   = apb_paddr == 12'h004
                       | apb_paddr == 12'h010
                       | apb_paddr == 12'h014
                       | apb_paddr == 12'h018
                       | apb_paddr == 12'h01C
                       | apb_paddr == 12'h020;

    // APB SIDE OF THE CROSSING
    reg        request_q;
    reg        pending_q;               // decoded, waiting for the acknowledge to fall
    reg [3:0]  held_address_q;          // paddr[5:2]
    reg        held_write_q;
    reg [31:0] held_wdata_q;
    reg [31:0] read_data_q;
    reg        acknowledge_q;
    reg        core_ready_q;
    wire       acknowledge_sync;
    wire       ready_sync;

    bpu_sync u_acknowledge_sync (
        .clk      (pclk),
        .rst_n    (presetn_q),
        .data_in  (acknowledge_q),
        .data_out (acknowledge_sync)
    );

    bpu_sync u_ready_sync (
        .clk      (pclk),
        .rst_n    (presetn_q),
        .data_in  (core_ready_q),
        .data_out (ready_sync)
    );

    // A request that is up is never raised again, so the held fields stay
    // stable until the core has acknowledged and seen the request fall.
    wire core_setup = setup & select_core & ready_sync;
    wire core_done  = request_q & acknowledge_sync;
    wire core_error = (request_q | pending_q) & !ready_sync & !core_done;
    wire raise      = (core_setup | pending_q) & ready_sync & !acknowledge_sync;

    always @(posedge pclk) begin
        if (!presetn_q || raise || core_done || core_error) begin
            request_q <= presetn_q & raise;
        end
    end

    always @(posedge pclk) begin
        if (!presetn_q || core_setup || raise || core_error) begin
            pending_q <= presetn_q & core_setup & acknowledge_sync;
        end
    end

    always @(posedge pclk) begin
        if (core_setup) begin
            held_address_q <= apb_paddr[5:2];
            held_write_q   <= apb_pwrite;
            held_wdata_q   <= apb_pwdata;
        end
    end

    // LOCAL RESPONSE
    // ID, STATUS, unmapped addresses and a core access while the core is not
    // ready complete in the first access cycle.
    reg        response_q;
    reg        response_error_q;
    reg [31:0] response_data_q;

    wire local_response = setup & !core_setup;
    wire local_read     = !apb_pwrite;

    always @(posedge pclk) begin
        response_q <= local_response;
    end

    always @(posedge pclk) begin
        if (local_response) begin
            response_error_q <= !select_id & !select_status;
            response_data_q  <= {32{local_read & select_id}} & 32'h4D42_5055
                              | {32{local_read & select_status}} & {31'd0, ready_sync};
        end
    end

    // COMPLETION
    always @(posedge pclk) begin
        if (!presetn_q || setup || apb_pready)
            started_q <= presetn_q & !apb_pready;
    end

    assign apb_pready  = presetn_q & (response_q | core_done | core_error);
    assign apb_pslverr = presetn_q & (response_q & response_error_q | core_error);
    assign apb_prdata  = {32{presetn_q & response_q}} & response_data_q
                       | {32{presetn_q & core_done & !held_write_q}} & read_data_q;

    // CORE SIDE OF THE CROSSING
    wire request_sync;

    bpu_sync u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request_q),
        .data_out (request_sync)
    );

    always @(posedge clk) begin
        if (!rst_n || clear_done) begin
            core_ready_q <= rst_n;
        end
    end

    wire act = rst_n & request_sync & !acknowledge_q & core_ready_q;

    always @(posedge clk) begin
        acknowledge_q <= rst_n & request_sync & (acknowledge_q | core_ready_q);
    end

    // CORE REGISTERS
    reg         ctrl_q;
    reg [159:0] counters_q;             // LOOKUPS at the bottom, CONFLICTS at the top

    wire [4:0] count_event = {count_conflict, count_override, count_two_block, count_btb_hit, count_lookup};
    wire       ctrl_write  = act & held_write_q & held_address_q == 4'd1;
    wire [4:0] counter_write;

    assign counter_write[0] = act & held_write_q & held_address_q == 4'd4;
    assign counter_write[1] = act & held_write_q & held_address_q == 4'd5;
    assign counter_write[2] = act & held_write_q & held_address_q == 4'd6;
    assign counter_write[3] = act & held_write_q & held_address_q == 4'd7;
    assign counter_write[4] = act & held_write_q & held_address_q == 4'd8;

    always @(posedge clk) begin
        if (!rst_n || ctrl_write) begin
            ctrl_q <= rst_n & held_wdata_q[0];
        end
    end

    // A write wins over an event in the same cycle.
    always @(posedge clk) begin
        for (i = 0; i < 5; i = i + 1) begin
            if (!rst_n || counter_write[i] || count_event[i]) begin
                counters_q[32*i +: 32] <= !rst_n ? 32'd0 : counter_write[i] ? held_wdata_q : counters_q[32*i +: 32] + 32'd1;
            end
        end
    end

    assign single_block = ctrl_q;

    // READ DATA
    reg [31:0] core_value;

    always @(*) begin
        case (held_address_q)
            4'd1:    core_value = {31'd0, ctrl_q};
            4'd4:    core_value = counters_q[31:0];
            4'd5:    core_value = counters_q[63:32];
            4'd6:    core_value = counters_q[95:64];
            4'd7:    core_value = counters_q[127:96];
            default: core_value = counters_q[159:128];
        endcase
    end

    always @(posedge clk) begin
        if (act && !held_write_q) begin
            read_data_q <= core_value;
        end
    end

endmodule
