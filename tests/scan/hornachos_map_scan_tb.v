`timescale 1ns/1ps

module hornachos_map_scan_tb;

    localparam real    CLK_PERIOD     = 10.0;   // shift clock, 100 MHz
    localparam integer CHAINS         = 8;
    localparam integer DEPTH          = 65536;  // shifts recorded per chain
    localparam integer SETTLE_CYCLES  = 8;      // clk cycles before cfg_clk and the chains are judged
    localparam integer PREAMBLE       = 128;    // zeros on each side of the marker
    localparam integer LONGEST_RUN    = 96;     // equal bits in a row after the preamble, at most
    localparam integer MARGIN         = 64;     // shifts beyond twice the chain and the preamble
    localparam integer REPORT_LIMIT   = 5;      // mismatches printed per chain

    // INPUTS
    // Both resets are held released, as a tester holds them in shift. With
    // scan_mode set they pass straight through the synchronizer bypass and
    // need no clock edges, and the chain flops have only synchronous resets,
    // which scan_en overrides.
    reg         clk = 1'b0;
    reg         clk_phase = 1'b0;
    reg         rst_n = 1'b1;
    reg         eq_valid = 1'b0;
    reg  [31:0] eq_data = 32'd0;
    reg         eq_last = 1'b0;
    reg         ldpc_apr_valid = 1'b0;
    reg  [63:0] ldpc_apr_data = 64'd0;
    reg         ldpc_apr_slot = 1'b0;
    reg         ldpc_apr_last = 1'b0;
    reg         ldpc_ext_ready = 1'b0;
    reg         axi_aresetn = 1'b1;
    reg         axi_awvalid = 1'b0;
    reg  [11:0] axi_awaddr = 12'd0;
    reg         axi_wvalid = 1'b0;
    reg  [31:0] axi_wdata = 32'd0;
    reg  [3:0]  axi_wstrb = 4'd0;
    reg         axi_bready = 1'b0;
    reg         axi_arvalid = 1'b0;
    reg  [11:0] axi_araddr = 12'd0;
    reg         axi_rready = 1'b0;
    reg         scan_en = 1'b1;
    reg         scan_mode = 1'b1;
    reg  [7:0]  scan_in = 8'd0;

    // OUTPUTS
    wire        eq_ready;
    wire        ldpc_apr_ready;
    wire        ldpc_ext_valid;
    wire [63:0] ldpc_ext_data;
    wire        ldpc_ext_slot;
    wire        ldpc_ext_last;
    wire        ldpc_ext_final;
    wire        axi_awready;
    wire        axi_wready;
    wire        axi_bvalid;
    wire [1:0]  axi_bresp;
    wire        axi_arready;
    wire        axi_rvalid;
    wire [31:0] axi_rdata;
    wire [1:0]  axi_rresp;
    wire [7:0]  scan_out;

    hornachos_map dut (.*);

    // The generated clock is defined on this buffer's output.
    wire cfg_clk = dut.\u_clock_reset.u_cfg_clk_buffer .Y;

    // CLOCKS
    // clk_phase changes 1 ns after the edge, as the SoC divider's output would.
    always #(CLK_PERIOD / 2.0) clk = ~clk;

    always @(posedge clk)
        clk_phase <= #1 ~clk_phase;

    integer cycle = 0;

    always @(posedge clk)
        cycle = cycle + 1;

    // EXPECTED CHAINS
    // Lengths, inversion and clock of each chain come from the netlist trace.
    integer expected_length [0:CHAINS-1];
    integer expected_parity [0:CHAINS-1];
    integer domain          [0:CHAINS-1];   // 0 clk, 1 cfg_clk
    integer total_cycles;
    reg     plusargs_ok;
    integer chain;
    integer value;

    initial begin
        plusargs_ok = 1'b1;
        total_cycles = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            expected_length[chain] = 0;
            expected_parity[chain] = 0;
            domain[chain] = 0;
            if ($value$plusargs($sformatf("length%0d=%%d", chain), value))
                expected_length[chain] = value;
            else
                plusargs_ok = 1'b0;
            if ($value$plusargs($sformatf("parity%0d=%%d", chain), value))
                expected_parity[chain] = value;
            else
                plusargs_ok = 1'b0;
            if ($value$plusargs($sformatf("domain%0d=%%d", chain), value))
                domain[chain] = value;
            else
                plusargs_ok = 1'b0;
            value = (domain[chain] + 1) * (2 * expected_length[chain] + 2 * PREAMBLE + MARGIN);
            if (SETTLE_CYCLES + value > total_cycles)
                total_cycles = SETTLE_CYCLES + value;
        end
    end

    // CFG_CLK
    // cfg_clk must rise within 1 ns after every second clk edge, stay high for
    // one clk period, and follow clk_phase.
    realtime clk_rise_time = 0.0;
    realtime cfg_rise_time = 0.0;
    integer  cfg_rises = 0;
    integer  cfg_errors = 0;
    reg      cfg_rose = 1'b0;

    always @(posedge clk)
        clk_rise_time = $realtime;

    function close_to(input real value, input real target);
        close_to = value > target - 0.001 && value < target + 0.001;
    endfunction

    task cfg_error(input [8*80-1:0] text);
        begin
            cfg_errors = cfg_errors + 1;
            if (cfg_errors <= REPORT_LIMIT)
                $display("cfg_clk: %0s at %0.3f ns, clk cycle %0d", text, $realtime, cycle);
        end
    endtask

    always @(posedge cfg_clk)
        if (cycle > SETTLE_CYCLES) begin
            if (cfg_rises > 0 && !close_to($realtime - cfg_rise_time, 2.0 * CLK_PERIOD))
                cfg_error("period is not two clk periods");
            if ($realtime - clk_rise_time >= 1.0)
                cfg_error("rises away from a clk edge");
            cfg_rises = cfg_rises + 1;
            cfg_rise_time = $realtime;
            cfg_rose = 1'b1;
        end

    always @(negedge cfg_clk)
        if (cycle > SETTLE_CYCLES && cfg_rises > 0 && !close_to($realtime - cfg_rise_time, CLK_PERIOD))
            cfg_error("high time is not one clk period");

    // SHIFT RECORD
    // For each chain, scan_in as presented at every shift edge of its own
    // clock and scan_out as seen just before it. A configuration chain gets
    // random bits at the clk edges on which cfg_clk stays low, and must never
    // take them in or move its output on them.
    //
    // Each chain gets 128 zeros, a single one, 128 zeros, and then runs of 1
    // to 96 equal bits of random length, so the marker is the only lone bit
    // between two runs of 128. Random bits on every edge would keep the logic
    // behind the flops switching and make the run several times slower.
    reg     in_record  [0:CHAINS*DEPTH-1];
    reg     out_record [0:CHAINS*DEPTH-1];
    integer edge_record [0:CHAINS*DEPTH-1];
    integer shifts      [0:CHAINS-1];
    integer units       [0:CHAINS-1];
    integer hold_errors [0:CHAINS-1];
    reg     pending_in  [0:CHAINS-1];
    reg     pending_out [0:CHAINS-1];
    reg     pending = 1'b0;
    reg     overflow = 1'b0;
    reg     shifted;
    reg     shift_next;
    reg     bit_value;
    reg [31:0] pattern [0:CHAINS-1];
    reg        run_bit [0:CHAINS-1];
    integer    run_left [0:CHAINS-1];
    reg [31:0] noise = 32'h1d872b41;

    function [31:0] lfsr_step(input [31:0] state);
        lfsr_step = state[0] ? (state >> 1) ^ 32'h80200003 : state >> 1;
    endfunction

    initial
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            shifts[chain] = 0;
            units[chain] = 0;
            hold_errors[chain] = 0;
            pattern[chain] = 32'hace1 + 32'h3c1d * chain;
            run_bit[chain] = 1'b0;
            run_left[chain] = 0;
        end

    always @(negedge clk) begin
        if (cycle > SETTLE_CYCLES && cfg_clk !== 1'b0 && cfg_clk !== 1'b1)
            cfg_error("unknown");
        if (cycle > SETTLE_CYCLES && cfg_clk !== clk_phase)
            cfg_error("differs from clk_phase");

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            // Store the edge that has just passed
            shifted = domain[chain] == 0 || cfg_rose;
            if (pending && shifted) begin
                if (shifts[chain] < DEPTH) begin
                    in_record[chain * DEPTH + shifts[chain]] = pending_in[chain];
                    out_record[chain * DEPTH + shifts[chain]] = pending_out[chain];
                    edge_record[chain * DEPTH + shifts[chain]] = cycle;
                    shifts[chain] = shifts[chain] + 1;
                end else
                    overflow = 1'b1;
            end
            if (pending && !shifted && scan_out[chain] !== pending_out[chain]) begin
                hold_errors[chain] = hold_errors[chain] + 1;
                if (hold_errors[chain] <= REPORT_LIMIT)
                    $display("chain %0d: scan_out moved on clk edge %0d without a cfg_clk edge", chain, cycle);
            end
            pending_out[chain] = scan_out[chain];

            // Drive the next bit
            shift_next = domain[chain] == 0 || cfg_clk === 1'b0;
            if (cycle < SETTLE_CYCLES) begin
                bit_value = 1'b0;
            end else if (!shift_next) begin
                noise = lfsr_step(noise);
                bit_value = noise[0];
            end else begin
                if (units[chain] <= 2 * PREAMBLE) begin
                    bit_value = units[chain] == PREAMBLE;
                end else begin
                    if (run_left[chain] == 0) begin
                        pattern[chain] = lfsr_step(pattern[chain]);
                        run_bit[chain] = !run_bit[chain];
                        run_left[chain] = 1 + pattern[chain] % LONGEST_RUN;
                    end
                    bit_value = run_bit[chain];
                    run_left[chain] = run_left[chain] - 1;
                end
                units[chain] = units[chain] + 1;
            end
            pending_in[chain] = bit_value;
            scan_in[chain] = bit_value;
        end
        pending = cycle >= SETTLE_CYCLES;
        cfg_rose = 1'b0;
    end

    // CHECKS
    // A chain's output is its input delayed by exactly its length in shifts
    // of its own clock, inverted when the chain inverts. The marker gives the
    // length and the bits around it the inversion, and then every recorded
    // bit from the first one out is compared.
    integer failures = 0;
    integer base;
    integer index;
    integer offset;
    integer measured_length;
    integer measured_parity;
    integer checked;
    integer errors;
    integer delay_cycles;
    reg     level;
    reg     found;
    reg     chain_ok;

    initial begin
        #1;
        if (!plusargs_ok) begin
            $display("SCAN SHIFT FAIL: expected chains not given");
            $fatal(1);
        end
        repeat (total_cycles) @(posedge clk);
        @(negedge clk);
        #1;

        $display("");
        $display("chain  clock    flops  length  inverted  clk cycles  bits checked  errors  result");
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            base = chain * DEPTH;
            chain_ok = 1'b1;
            measured_length = -1;
            measured_parity = -1;
            checked = 0;
            errors = 0;
            delay_cycles = -1;

            // Find the marker
            found = 1'b0;
            for (index = PREAMBLE; index + PREAMBLE < shifts[chain] && !found; index = index + 1) begin
                level = out_record[base + index - 1];
                if ((level === 1'b0 || level === 1'b1) && out_record[base + index] === !level) begin
                    found = 1'b1;
                    for (offset = 1; offset <= PREAMBLE && found; offset = offset + 1)
                        if (out_record[base + index - offset] !== level || out_record[base + index + offset] !== level)
                            found = 1'b0;
                    if (found) begin
                        measured_length = index - PREAMBLE;
                        measured_parity = level;
                        delay_cycles = edge_record[base + index] - edge_record[base + PREAMBLE];
                    end
                end
            end
            if (!found) begin
                $display("chain %0d: marker never reached scan_out in %0d shifts", chain, shifts[chain]);
                chain_ok = 1'b0;
            end

            // Compare every bit
            if (found) begin
                for (index = measured_length; index < shifts[chain]; index = index + 1) begin
                    checked = checked + 1;
                    if (out_record[base + index] !== (in_record[base + index - measured_length] ^ measured_parity[0])) begin
                        errors = errors + 1;
                        if (errors <= REPORT_LIMIT)
                            $display("chain %0d: shift %0d scan_out %b, expected %b", chain, index,
                                     out_record[base + index], in_record[base + index - measured_length] ^ measured_parity[0]);
                    end
                end
                if (errors != 0)
                    chain_ok = 1'b0;
                if (checked < measured_length + 2 * PREAMBLE) begin
                    $display("chain %0d: %0d bits checked, fewer than the chain and its preamble", chain, checked);
                    chain_ok = 1'b0;
                end
            end

            // Against the netlist
            if (measured_length != expected_length[chain]) begin
                $display("chain %0d: %0d shifts long, the netlist has %0d flops on it", chain,
                         measured_length, expected_length[chain]);
                chain_ok = 1'b0;
            end
            if (measured_parity != expected_parity[chain]) begin
                $display("chain %0d: inversion measured %0d, netlist %0d", chain, measured_parity, expected_parity[chain]);
                chain_ok = 1'b0;
            end
            if (delay_cycles != measured_length * (domain[chain] + 1)) begin
                $display("chain %0d: %0d clk cycles for %0d shifts", chain, delay_cycles, measured_length);
                chain_ok = 1'b0;
            end
            if (hold_errors[chain] != 0)
                chain_ok = 1'b0;
            if (!chain_ok)
                failures = failures + 1;

            $display("%-5d  %-7s  %5d  %6d  %-8s  %10d  %12d  %6d  %0s", chain,
                     domain[chain] ? "cfg_clk" : "clk", expected_length[chain], measured_length,
                     measured_parity == 1 ? "yes" : measured_parity == 0 ? "no" : "?",
                     delay_cycles, checked, errors + hold_errors[chain], chain_ok ? "pass" : "FAIL");
        end

        $display("");
        $display("cfg_clk: %0d rising edges in %0d clk cycles, %0d errors", cfg_rises, cycle, cfg_errors);
        if (cfg_rises < (cycle - SETTLE_CYCLES) / 2 - 1 || cfg_errors != 0)
            failures = failures + 1;
        if (overflow) begin
            $display("more shifts than the record holds (%0d)", DEPTH);
            failures = failures + 1;
        end

        if (failures != 0) begin
            $display("SCAN SHIFT FAIL: %0d failures", failures);
            $fatal(1);
        end
        $display("SCAN SHIFT PASS: %0d chains in %0d clk cycles, cfg_clk at half the shift clock", CHAINS, cycle);
        $finish;
    end

endmodule
