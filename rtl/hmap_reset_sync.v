// Active-low reset synchronizer: asserts at once, releases after two clock edges.
module hmap_reset_sync (
    input  clock,
    input  reset_n_in,
    input  scan_mode,
    output reset_n_out
);

    wire first_stage_n;
    wire second_stage_n;

    // STAGES
    // The kit cells have only an inverted output. The first stage is cleared and
    // the second is set by the reset, so the chain needs no inverter between stages.
    DFFASRHQNx1_ASAP7_75t_L u_first_stage (
        .CLK    (clock),
        .D      (1'b1),
        .RESETN (reset_n_in),
        .SETN   (1'b1),
        .QN     (first_stage_n)
    );

    DFFASRHQNx1_ASAP7_75t_L u_second_stage (
        .CLK    (clock),
        .D      (first_stage_n),
        .RESETN (1'b1),
        .SETN   (reset_n_in),
        .QN     (second_stage_n)
    );

    // SCAN BYPASS
    assign reset_n_out = scan_mode ? reset_n_in : second_stage_n;

endmodule
