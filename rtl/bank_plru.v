// Tree pseudo-LRU state of the 128 BTB sets of one bank.
module bank_plru (
    input        clk,
    input        rst_n,

    // TOUCH
    input        lookup_touch,
    input  [6:0] lookup_set,
    input  [1:0] lookup_way,
    input        victim_touch,
    input  [6:0] victim_set,

    // VICTIM
    output [1:0] victim_way
);

    reg [127:0] pair;    // b0, 1 selects ways 2 and 3
    reg [127:0] low;     // b1, way within ways 0 and 1
    reg [127:0] high;    // b2, way within ways 2 and 3

    // VICTIM OF THE PROBED SET
    wire pair_bit = pair[victim_set];
    wire low_bit  = low[victim_set];
    wire high_bit = high[victim_set];

    assign victim_way = {pair_bit, pair_bit ? high_bit : low_bit};

    // TOUCH SOURCE
    // A probe compare never meets a lookup in S1, because the probe read takes
    // a cycle without S0, so the lookup simply has priority here.
    wire       touch     = lookup_touch | victim_touch;
    wire [6:0] touch_set = lookup_touch ? lookup_set : victim_set;
    wire [1:0] touch_way = lookup_touch ? lookup_way : victim_way;

    // STATE PER SET
    genvar s;
    generate
        for (s = 0; s < 128; s = s + 1) begin : set
            wire hit = touch && (touch_set == s);

            always @(posedge clk) begin
                if (!rst_n || hit)
                    pair[s] <= rst_n && !touch_way[1];
            end

            always @(posedge clk) begin
                if (!rst_n || (hit && !touch_way[1]))
                    low[s] <= rst_n && !touch_way[0];
            end

            always @(posedge clk) begin
                if (!rst_n || (hit && touch_way[1]))
                    high[s] <= rst_n && !touch_way[0];
            end
        end
    endgenerate

endmodule
