// Slot states, waiting and pass queues, pending streams, pass counters and status of the core.
module hmap_context_control (
    input         clk,
    input         core_reset_n,
    input         scan_en,
    output        control_clock,

    // EQUALIZER INGRESS
    output [3:0]  free_slots,
    input         fill_start,
    input         fill_done,
    input  [1:0]  fill_slot,
    input         eq_framing_error,

    // A PRIORI STREAM
    output [1:0]  apriori_waiting,
    input         apriori_done,
    input         apriori_done_slot,
    input         apriori_unexpected,
    input         apriori_framing_error,

    // FEED
    output        pass_valid,
    output        pass_llr_slot,
    output [1:0]  pass_sample_slot,
    output        pass_first,
    output        pass_final,
    input         pass_start,
    input         first_read,
    input         feed_free,
    input         feed_active,
    input         feed_busy,

    // PACKING
    input         pass_end,
    input         pass_end_slot,
    input         pass_end_final,
    input         first_write,

    // EXTRINSIC STREAM
    output        stream_valid,
    output        stream_slot,
    output        stream_final,
    input         stream_start,
    input         stream_done,
    input         stream_done_slot,

    // CONFIGURATION AND STATUS
    input  [3:0]  passes,
    output [16:0] status,
    output [15:0] pass_cycles,
    output [7:0]  latency,
    output [31:0] pass_count,
    output [2:0]  error_events
);

    // SAMPLE SLOT STATES
    localparam [1:0] SLOT_FREE      = 2'd0;
    localparam [1:0] SLOT_FILLING   = 2'd1;
    localparam [1:0] SLOT_WAITING   = 2'd2;
    localparam [1:0] SLOT_ITERATING = 2'd3;

    // LLR SLOT STATES
    localparam [2:0] LLR_FREE    = 3'd0;
    localparam [2:0] LLR_PASS    = 3'd1;   // pass queued or running
    localparam [2:0] LLR_STREAM  = 3'd2;   // stream pending or being sent
    localparam [2:0] LLR_APRIORI = 3'd3;
    localparam [2:0] LLR_DRAIN   = 3'd4;

    reg         running;
    reg  [7:0]  sample_state;
    reg  [7:0]  waiting_queue;             // oldest in bits 1:0
    reg  [2:0]  waiting_count;
    reg  [5:0]  llr_state;
    reg  [3:0]  llr_sample_slot;
    reg  [7:0]  llr_passes_left;
    reg  [1:0]  llr_first;
    reg  [1:0]  pass_queued;
    reg  [1:0]  stream_pending;
    reg  [12:0] cycle_count;
    reg  [12:0] last_pass_cycles;
    reg  [7:0]  last_latency;
    reg  [15:0] passes_ended;
    reg  [15:0] final_passes_ended;
    reg  [2:0]  error_recent;
    reg  [2:0]  error_held;

    wire        control_enable;
    wire [1:0]  llr_free;
    wire [1:0]  llr_draining;
    wire        detector_busy;
    wire        take;
    wire        take_slot;
    wire [1:0]  waiting_head;
    wire [3:0]  pass_count_setting;
    wire [1:0]  pass_push;
    wire [1:0]  pass_pop;
    wire [1:0]  stream_push;
    wire [1:0]  stream_pop;
    wire [1:0]  end_sample_slot;
    wire [1:0]  insert_index;
    wire [7:0]  waiting_shifted;

    integer     slot;
    integer     entry;

    // CONTROL CLOCK
    // The control registers need no gating, but they still sit behind a gate
    // enabled by a flop, so the clock tree balances gate against gate.
    always @(posedge clk) begin
        running <= core_reset_n;
    end

    assign control_enable = running | ~core_reset_n;

    hmap_clock_gate u_control_gate (
        .clock       (clk),
        .enable      (control_enable),
        .scan_enable (scan_en),
        .gated_clock (control_clock)
    );

    // TAKE AN LLR SLOT
    assign llr_free[0] = llr_state[2:0] == LLR_FREE;
    assign llr_free[1] = llr_state[5:3] == LLR_FREE;
    assign take = (waiting_count != 3'd0) & (llr_free != 2'b00);
    assign take_slot = ~llr_free[0];
    assign waiting_head = waiting_queue[1:0];
    assign pass_count_setting = (passes == 4'd0) ? 4'd1 : passes;

    // QUEUE HEADS
    // A slot queues its next pass only after its own pass has run, so both
    // slots are queued only if they were queued in the same cycle, and slot 0
    // then goes first. For the same reason, at most one stream is pending
    // while the other slot's stream is being sent.
    assign pass_valid = pass_queued != 2'b00;
    assign pass_llr_slot = ~pass_queued[0];
    assign pass_sample_slot = llr_sample_slot[2 * pass_llr_slot +: 2];
    assign pass_first = llr_first[pass_llr_slot];
    assign pass_final = llr_passes_left[4 * pass_llr_slot +: 4] == 4'd1;

    assign stream_valid = stream_pending != 2'b00;
    assign stream_slot = stream_pending[1];
    assign stream_final = llr_draining[stream_slot];

    // QUEUE EVENTS
    assign pass_push[0] = (take & ~take_slot) | (apriori_done & ~apriori_done_slot);
    assign pass_push[1] = (take & take_slot) | (apriori_done & apriori_done_slot);
    assign pass_pop[0] = pass_start & ~pass_llr_slot;
    assign pass_pop[1] = pass_start & pass_llr_slot;
    assign stream_push[0] = pass_end & ~pass_end_slot;
    assign stream_push[1] = pass_end & pass_end_slot;
    assign stream_pop[0] = stream_start & ~stream_slot;
    assign stream_pop[1] = stream_start & stream_slot;

    assign end_sample_slot = llr_sample_slot[2 * pass_end_slot +: 2];
    assign insert_index = waiting_count[1:0] - {1'b0, take};
    assign waiting_shifted = {2'b00, waiting_queue[7:2]};

    // PASS QUEUE AND PENDING STREAMS
    always @(posedge control_clock) begin
        if (!core_reset_n) begin
            pass_queued <= 2'b00;
            stream_pending <= 2'b00;
        end else begin
            pass_queued <= (pass_queued & ~pass_pop) | pass_push;
            stream_pending <= (stream_pending & ~stream_pop) | stream_push;
        end
    end

    // WAITING QUEUE
    always @(posedge control_clock) begin
        if (!core_reset_n) begin
            waiting_count <= 3'd0;
        end else begin
            waiting_count <= waiting_count + {2'b00, fill_done} - {2'b00, take};
        end

        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (fill_done && insert_index == entry) begin
                waiting_queue[2 * entry +: 2] <= fill_slot;
            end else if (take) begin
                waiting_queue[2 * entry +: 2] <= waiting_shifted[2 * entry +: 2];
            end
        end
    end

    // SAMPLE SLOTS
    always @(posedge control_clock) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (!core_reset_n) begin
                sample_state[2 * slot +: 2] <= SLOT_FREE;
            end else if (fill_start && fill_slot == slot) begin
                sample_state[2 * slot +: 2] <= SLOT_FILLING;
            end else if (fill_done && fill_slot == slot) begin
                sample_state[2 * slot +: 2] <= SLOT_WAITING;
            end else if (take && waiting_head == slot) begin
                sample_state[2 * slot +: 2] <= SLOT_ITERATING;
            end else if (pass_end && pass_end_final && end_sample_slot == slot) begin
                sample_state[2 * slot +: 2] <= SLOT_FREE;
            end
        end
    end

    // LLR SLOTS
    always @(posedge control_clock) begin
        for (slot = 0; slot < 2; slot = slot + 1) begin
            if (!core_reset_n) begin
                llr_state[3 * slot +: 3] <= LLR_FREE;
            end else if (take && take_slot == slot) begin
                llr_state[3 * slot +: 3] <= LLR_PASS;
            end else if (apriori_done && apriori_done_slot == slot) begin
                llr_state[3 * slot +: 3] <= LLR_PASS;
            end else if (pass_end && pass_end_slot == slot) begin
                llr_state[3 * slot +: 3] <= pass_end_final ? LLR_DRAIN : LLR_STREAM;
            end else if (stream_done && stream_done_slot == slot) begin
                llr_state[3 * slot +: 3] <= (llr_state[3 * slot +: 3] == LLR_DRAIN) ? LLR_FREE : LLR_APRIORI;
            end

            if (take && take_slot == slot) begin
                llr_sample_slot[2 * slot +: 2] <= waiting_head;
                llr_passes_left[4 * slot +: 4] <= pass_count_setting;
                llr_first[slot] <= 1'b1;
            end else if (pass_pop[slot]) begin
                llr_passes_left[4 * slot +: 4] <= llr_passes_left[4 * slot +: 4] - 4'd1;
                llr_first[slot] <= 1'b0;
            end
        end
    end

    assign free_slots[0] = sample_state[1:0] == SLOT_FREE;
    assign free_slots[1] = sample_state[3:2] == SLOT_FREE;
    assign free_slots[2] = sample_state[5:4] == SLOT_FREE;
    assign free_slots[3] = sample_state[7:6] == SLOT_FREE;
    assign apriori_waiting[0] = llr_state[2:0] == LLR_APRIORI;
    assign apriori_waiting[1] = llr_state[5:3] == LLR_APRIORI;

    // PASS COUNTERS
    // One counter serves both figures. It starts at the first read, and the
    // first extrinsic write of a pass always comes before the next first read.
    always @(posedge control_clock) begin
        if (!core_reset_n) begin
            cycle_count <= 13'd0;
            last_pass_cycles <= 13'd0;
            last_latency <= 8'd0;
            passes_ended <= 16'd0;
            final_passes_ended <= 16'd0;
        end else begin
            if (first_read) begin
                cycle_count <= 13'd1;
            end else if (feed_active) begin
                cycle_count <= cycle_count + 13'd1;
            end

            if (feed_free) begin
                last_pass_cycles <= cycle_count;
            end

            if (first_write) begin
                last_latency <= cycle_count[7:0];
            end

            if (pass_end) begin
                passes_ended <= passes_ended + 16'd1;
            end

            if (pass_end && pass_end_final) begin
                final_passes_ended <= final_passes_ended + 16'd1;
            end
        end
    end

    // ERROR EVENTS
    // Each event is held for two cycles, so exactly one cfg_clk edge sees it.
    always @(posedge control_clock) begin
        if (!core_reset_n) begin
            error_recent <= 3'b000;
            error_held <= 3'b000;
        end else begin
            error_recent <= {apriori_framing_error, apriori_unexpected, eq_framing_error};
            error_held <= error_recent;
        end
    end

    // STATUS
    assign llr_draining[0] = llr_state[2:0] == LLR_DRAIN;
    assign llr_draining[1] = llr_state[5:3] == LLR_DRAIN;
    assign detector_busy = pass_valid | feed_busy;
    assign status = {detector_busy, llr_draining, ~llr_free, 1'b0, sample_state[7:6], 1'b0, sample_state[5:4], 1'b0, sample_state[3:2], 1'b0, sample_state[1:0]};
    assign pass_cycles = {3'b000, last_pass_cycles};
    assign latency = last_latency;
    assign pass_count = {final_passes_ended, passes_ended};
    assign error_events = error_recent | error_held;

endmodule
