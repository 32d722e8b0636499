// The 32 branch metrics of a trellis step, in two pipeline stages.
module hmap_branch_metric (
    input          clock,
    input  [7:0]   sample,
    input  [7:0]   apriori,
    input          flush,
    input  [255:0] targets,
    input  [255:0] offsets,
    output [287:0] branch_metrics   // branch b in bits 9b+8..9b
);

    wire [7:0]  zero_cost;       // max(0, L)
    wire [7:0]  one_cost;        // max(0, -L), 128 for L = -128
    reg  [15:0] apriori_costs;   // one_cost, zero_cost
    reg         flush_stage;

    // A PRIORI TERM
    assign zero_cost = apriori[7] ? 8'd0 : apriori;
    assign one_cost = apriori[7] ? 8'd0 - apriori : 8'd0;

    always @(posedge clock) begin
        apriori_costs <= {one_cost, zero_cost};
        flush_stage <= flush;
    end

    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : branch
            wire [8:0]  target;
            wire [8:0]  rising;       // y - T
            wire [7:0]  falling;      // T - y
            wire [7:0]  magnitude;
            wire [5:0]  clipped;
            reg  [5:0]  distance;
            wire [7:0]  scaled;
            wire [3:0]  unused_fraction;
            wire [9:0]  total;
            reg  [8:0]  metric;

            // STAGE 1, DISTANCE
            // Both differences are formed at once and one is selected, to leave
            // room ahead of this stage for the feed's sample select.
            assign target = {targets[8 * b + 7], targets[8 * b + 7:8 * b]};
            assign rising = {sample[7], sample} - target;
            assign falling = targets[8 * b + 7:8 * b] - sample;
            assign magnitude = rising[8] ? falling : rising[7:0];
            assign clipped = (magnitude[7:6] == 2'b00) ? magnitude[5:0] : 6'd63;

            always @(posedge clock) begin
                distance <= clipped;
            end

            // STAGE 2, SQUARE, OFFSET AND A PRIORI COST
            assign {scaled, unused_fraction} = {6'd0, distance} * {6'd0, distance};
            assign total = {2'b00, scaled} + {2'b00, offsets[8 * b + 7:8 * b]} + {2'b00, apriori_costs[8 * (b / 16) + 7:8 * (b / 16)]};

            always @(posedge clock) begin
                if (flush_stage)
                    metric <= 9'd0;
                else if (total[9])
                    metric <= 9'd511;
                else
                    metric <= total[8:0];
            end

            assign branch_metrics[9 * b + 8:9 * b] = metric;
        end
    endgenerate

endmodule
