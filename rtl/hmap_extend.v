// Max-log compare-select-add over the 16 states, one trellis step a cycle.
module hmap_extend (
    input          clock,
    input          reset_n,
    input  [287:0] branch_metrics,
    output [447:0] candidates       // branch b in bits 14b+13..14b
);

    wire [15:0] zero_lower;   // per state, c({s,0}) is below c({s,1})

    // COMPARE
    // The two candidates of state s sit side by side at branches 2s and 2s+1.
    // The first is the lower when their wrapped 14-bit difference is negative.
    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : state
            assign zero_lower[s] = (candidates[28 * s + 13:28 * s] - candidates[28 * s + 27:28 * s + 14]) >= 14'h2000;
        end
    endgenerate

    // ADD AND SELECT
    // Both sums are formed alongside the compare, which then only drives the select.
    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : branch
            wire [13:0] metric;
            wire [13:0] through_zero;
            wire [13:0] through_one;
            reg  [13:0] candidate;

            assign metric = {5'd0, branch_metrics[9 * b + 8:9 * b]};
            assign through_zero = candidates[28 * (b % 16) + 13:28 * (b % 16)] + metric;
            assign through_one = candidates[28 * (b % 16) + 27:28 * (b % 16) + 14] + metric;

            always @(posedge clock) begin
                if (!reset_n)
                    candidate <= 14'd0;
                else if (zero_lower[b % 16])
                    candidate <= through_zero;
                else
                    candidate <= through_one;
            end

            assign candidates[14 * b + 13:14 * b] = candidate;
        end
    endgenerate

endmodule
