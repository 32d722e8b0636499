`timescale 1ns/1ps

module hornachos_map_tb;

    // SIZES AND ADDRESSES
    localparam int WORDS = 512;
    localparam int BEATS = 1024;
    localparam int CODEWORDS = 8;
    localparam int MOST_PASSES = 3;
    localparam int MOST_INSTANCES = 32;

    localparam logic [11:0] ID_ADDRESS = 12'h000;
    localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
    localparam logic [11:0] STATUS_ADDRESS = 12'h008;
    localparam logic [11:0] ERROR_ADDRESS = 12'h00C;
    localparam logic [11:0] PASS_CYCLES_ADDRESS = 12'h010;
    localparam logic [11:0] LATENCY_ADDRESS = 12'h014;
    localparam logic [11:0] PASS_COUNT_ADDRESS = 12'h018;
    localparam logic [11:0] TABLE_ADDRESS = 12'h100;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam logic [31:0] EQ_FRAMING = 32'h1;
    localparam logic [31:0] APR_UNEXPECTED = 32'h2;
    localparam logic [31:0] APR_FRAMING = 32'h4;

    localparam int FREE = 0;
    localparam int FILLING = 1;
    localparam int WAITING = 2;
    localparam int ITERATING = 3;

    localparam int EQ_RANDOM = 0;
    localparam int APR_RANDOM = 1;
    localparam int EXT_RANDOM = 2;
    localparam int AXI_RANDOM = 3;

    // RUN SETTINGS
    string test_name;
    int unsigned seed;
    real period_ns;
    real drive_delay;    // inputs change this long after a rising clk edge
    real control_delay;  // resets and run steps, ahead of the input drivers
    bit failed;
    bit monitors_on;
    int window_columns;
    int pass_period;
    int unsigned random_state [4];

    // CLOCKS
    logic clk;
    logic clk_phase;
    logic axi_clk;       // the SoC's AXI master clock, the divider behind clk_phase
    longint cycle;
    longint axi_cycle;

    // DESIGN
    logic rst_n;
    logic eq_valid;
    wire eq_ready;
    logic [31:0] eq_data;
    logic eq_last;
    logic ldpc_apr_valid;
    wire ldpc_apr_ready;
    logic [63:0] ldpc_apr_data;
    logic ldpc_apr_slot;
    logic ldpc_apr_last;
    wire ldpc_ext_valid;
    logic ldpc_ext_ready;
    wire [63:0] ldpc_ext_data;
    wire ldpc_ext_slot;
    wire ldpc_ext_last;
    wire ldpc_ext_final;
    logic axi_aresetn;
    logic axi_awvalid;
    wire axi_awready;
    logic [11:0] axi_awaddr;
    logic axi_wvalid;
    wire axi_wready;
    logic [31:0] axi_wdata;
    logic [3:0] axi_wstrb;
    wire axi_bvalid;
    logic axi_bready;
    wire [1:0] axi_bresp;
    logic axi_arvalid;
    wire axi_arready;
    logic [11:0] axi_araddr;
    wire axi_rvalid;
    logic axi_rready;
    wire [31:0] axi_rdata;
    wire [1:0] axi_rresp;
    logic scan_en;
    logic scan_mode;
    logic [7:0] scan_in;
    wire [7:0] scan_out;

    hornachos_map dut (
        .clk            (clk),
        .clk_phase      (clk_phase),
        .rst_n          (rst_n),
        .eq_valid       (eq_valid),
        .eq_ready       (eq_ready),
        .eq_data        (eq_data),
        .eq_last        (eq_last),
        .ldpc_apr_valid (ldpc_apr_valid),
        .ldpc_apr_ready (ldpc_apr_ready),
        .ldpc_apr_data  (ldpc_apr_data),
        .ldpc_apr_slot  (ldpc_apr_slot),
        .ldpc_apr_last  (ldpc_apr_last),
        .ldpc_ext_valid (ldpc_ext_valid),
        .ldpc_ext_ready (ldpc_ext_ready),
        .ldpc_ext_data  (ldpc_ext_data),
        .ldpc_ext_slot  (ldpc_ext_slot),
        .ldpc_ext_last  (ldpc_ext_last),
        .ldpc_ext_final (ldpc_ext_final),
        .axi_aresetn    (axi_aresetn),
        .axi_awvalid    (axi_awvalid),
        .axi_awready    (axi_awready),
        .axi_awaddr     (axi_awaddr),
        .axi_wvalid     (axi_wvalid),
        .axi_wready     (axi_wready),
        .axi_wdata      (axi_wdata),
        .axi_wstrb      (axi_wstrb),
        .axi_bvalid     (axi_bvalid),
        .axi_bready     (axi_bready),
        .axi_bresp      (axi_bresp),
        .axi_arvalid    (axi_arvalid),
        .axi_arready    (axi_arready),
        .axi_araddr     (axi_araddr),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (axi_rready),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // VERDICT
    function automatic void fail(string reason);
        if (!failed)
            $display("BENCH FAIL: %s (run %s, clk cycle %0d)", reason, test_name, cycle);
        failed = 1;
        $finish;
    endfunction

    function automatic int unsigned random_next(int generator);
        int unsigned value;
        value = random_state[generator];
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        random_state[generator] = value;
        return value;
    endfunction

    function automatic bit chance(int generator, int percent);
        if (percent >= 100)
            return 1;
        return (random_next(generator) % 100) < percent;
    endfunction

    // CLOCK GENERATOR
    // clk_phase follows axi_clk a little after the edge, as any clk-domain input does,
    // and axi_clk itself rises exactly on the clk edge on which cfg_clk must rise.
    task automatic run_clocks();
        forever begin
            #(period_ns / 2.0);
            clk = 1'b1;
            axi_clk = ~axi_clk;
            cycle = cycle + 1;
            if (axi_clk)
                axi_cycle = axi_cycle + 1;
            #(drive_delay);
            clk_phase = axi_clk;
            #(period_ns / 2.0 - drive_delay);
            clk = 1'b0;
        end
    endtask

    task automatic step(int cycles);
        repeat (cycles) @(posedge clk);
        #(control_delay);
    endtask

    // TEST DATA
    logic [63:0] sample_words [0:CODEWORDS*WORDS-1];
    logic [63:0] apriori_words [0:CODEWORDS*2*WORDS-1];
    logic [63:0] extrinsic_words [0:CODEWORDS*MOST_PASSES*WORDS-1];
    logic [31:0] default_table_words [0:15];
    logic [31:0] custom_table_words [0:15];
    logic [31:0] memoryless_table_words [0:15];
    logic [7:0] order_codes [0:7];
    logic [31:0] nominal_table [0:15];
    localparam logic [63:0] SENTINEL = 64'h5EA1_0DD5_0BAD_F00D;

    function automatic void require_file(string name);
        int descriptor;
        descriptor = $fopen(name, "r");
        if (descriptor == 0)
            fail($sformatf("test data file %s is missing (generate it with the model)", name));
        else
            $fclose(descriptor);
    endfunction

    function automatic void load_words(string name, int kind, int first);
        require_file(name);
        if (failed)
            return;
        case (kind)
            0: begin
                sample_words[first + WORDS - 1] = SENTINEL;
                $readmemh(name, sample_words, first, first + WORDS - 1);
                if (sample_words[first + WORDS - 1] == SENTINEL)
                    fail($sformatf("test data file %s holds fewer than %0d words", name, WORDS));
            end
            1: begin
                apriori_words[first + WORDS - 1] = SENTINEL;
                $readmemh(name, apriori_words, first, first + WORDS - 1);
                if (apriori_words[first + WORDS - 1] == SENTINEL)
                    fail($sformatf("test data file %s holds fewer than %0d words", name, WORDS));
            end
            default: begin
                extrinsic_words[first + WORDS - 1] = SENTINEL;
                $readmemh(name, extrinsic_words, first, first + WORDS - 1);
                if (extrinsic_words[first + WORDS - 1] == SENTINEL)
                    fail($sformatf("test data file %s holds fewer than %0d words", name, WORDS));
            end
        endcase
    endfunction

    function automatic void load_codeword(int file, int passes);
        load_words($sformatf("tests/cases/cw%0d_samples.hex", file), 0, file * WORDS);
        for (int pass = 1; pass < passes; pass++)
            load_words($sformatf("tests/cases/cw%0d_apr%0d.hex", file, pass), 1, (file * 2 + pass - 1) * WORDS);
        for (int pass = 0; pass < passes; pass++)
            load_words($sformatf("tests/cases/cw%0d_ext%0d_w%0d.hex", file, pass, window_columns), 2,
                       (file * MOST_PASSES + pass) * WORDS);
    endfunction

    function automatic void load_tables();
        require_file("tests/cases/table_default.hex");
        require_file("tests/cases/table_custom.hex");
        require_file("tests/cases/table_memoryless.hex");
        if (failed)
            return;
        default_table_words[15] = 32'hDEAD_0001;
        custom_table_words[15] = 32'hDEAD_0001;
        memoryless_table_words[15] = 32'hDEAD_0001;
        $readmemh("tests/cases/table_default.hex", default_table_words, 0, 15);
        $readmemh("tests/cases/table_custom.hex", custom_table_words, 0, 15);
        $readmemh("tests/cases/table_memoryless.hex", memoryless_table_words, 0, 15);
        if (default_table_words[15] == 32'hDEAD_0001 || custom_table_words[15] == 32'hDEAD_0001
            || memoryless_table_words[15] == 32'hDEAD_0001)
            fail("a table file in tests/cases holds fewer than 16 words");
        for (int index = 0; index < 16; index++)
            if (default_table_words[index] != nominal_table[index])
                fail($sformatf("table_default.hex word %0d is %h, the nominal E2PR4 table gives %h",
                               index, default_table_words[index], nominal_table[index]));
    endfunction

    // Targets are 16 times the noiseless E2PR4 output, branch bit 4 being the newest bit.
    function automatic logic [7:0] nominal_target(int branch);
        int symbol [5];
        for (int age = 0; age < 5; age++)
            symbol[age] = ((branch >> (4 - age)) & 1) ? 1 : -1;
        return 8'(16 * (symbol[0] + 2 * symbol[1] - 2 * symbol[3] - symbol[4]));
    endfunction

    function automatic logic [31:0] nominal_register(int index);
        logic [31:0] value;
        value = 32'h0;
        if (index < 8)
            for (int lane = 0; lane < 4; lane++)
                value[8 * lane +: 8] = nominal_target(4 * index + lane);
        return value;
    endfunction

    function automatic logic [31:0] status_word(int slot0, int slot1, int slot2, int slot3, bit llr0, bit llr1,
                                                bit draining0, bit draining1, bit busy);
        return 32'(slot0) | 32'(slot1) << 3 | 32'(slot2) << 6 | 32'(slot3) << 9 | 32'(llr0) << 12 | 32'(llr1) << 13
               | 32'(draining0) << 14 | 32'(draining1) << 15 | 32'(busy) << 16;
    endfunction

    // CODEWORDS
    int codeword_count;
    int codeword_file [MOST_INSTANCES];
    int codeword_passes [MOST_INSTANCES];
    int codeword_beats [MOST_INSTANCES];
    int codeword_last_beat [MOST_INSTANCES];    // beat carrying eq_last, counted from 1, 0 for none
    int codeword_end_phase [MOST_INSTANCES];    // cfg_clk edge taking the ending beat, 0 rising, 1 falling, -1 any
    bit [MOST_PASSES-1:0] codeword_checked [MOST_INSTANCES];
    longint codeword_completed [MOST_INSTANCES];
    int codeword_eager_slot [MOST_INSTANCES];
    bit codeword_eager_unsure [MOST_INSTANCES];

    function automatic int send_codeword(int file, int passes, bit [MOST_PASSES-1:0] checked = '1,
                                         int beats = BEATS, int last_beat = BEATS);
        int id;
        id = codeword_count;
        if (id >= MOST_INSTANCES) begin
            fail("the run sends more codewords than the bench keeps");
            return 0;
        end
        codeword_count++;
        codeword_file[id] = file;
        codeword_passes[id] = passes;
        codeword_beats[id] = beats;
        codeword_last_beat[id] = last_beat;
        codeword_checked[id] = checked;
        codeword_end_phase[id] = -1;
        codeword_completed[id] = -1;
        codeword_eager_slot[id] = -1;
        codeword_eager_unsure[id] = 0;
        eq_queue.push_back(id);
        return id;
    endfunction

    // A beat offered now is taken on the next edge, on which axi_clk takes the other value.
    function automatic bit wrong_phase(int phase, bit ending);
        return ending && phase >= 0 && axi_clk != phase[0];
    endfunction

    // EQUALIZER SOURCE
    int eq_queue [$];
    int eq_current;
    int eq_beat;
    int eq_valid_percent;
    bit eq_hold_in_reset;    // keep offering a stale beat through a core reset
    bit eq_fire;
    int eq_port_beats;       // beats of the codeword that the port is filling
    int completed_fifo [$];
    int codewords_completed;
    int codewords_dropped;

    function automatic logic [31:0] equalizer_beat(int id, int beat);
        logic [63:0] word;
        word = sample_words[codeword_file[id] * WORDS + beat / 2];
        return beat[0] ? word[63:32] : word[31:0];
    endfunction

    always @(posedge clk) begin
        #(drive_delay);
        if (eq_fire && eq_current >= 0) begin
            eq_beat++;
            if (eq_beat == codeword_beats[eq_current])
                eq_current = -1;
        end
        if (!rst_n) begin
            if (!eq_hold_in_reset)
                eq_valid = 1'b0;
        end else if (!(eq_valid && !eq_fire) || eq_current < 0) begin
            if (eq_current < 0 && eq_queue.size() > 0) begin
                eq_current = eq_queue.pop_front();
                eq_beat = 0;
            end
            if (eq_current >= 0 && !wrong_phase(codeword_end_phase[eq_current],
                                                eq_beat + 1 == codeword_last_beat[eq_current] || eq_beat == BEATS - 1)
                && chance(EQ_RANDOM, eq_valid_percent)) begin
                eq_valid = 1'b1;
                eq_data = equalizer_beat(eq_current, eq_beat);
                eq_last = (eq_beat + 1 == codeword_last_beat[eq_current]);
            end else begin
                eq_valid = 1'b0;
            end
        end
    end

    // A PRIORI SOURCE
    bit apr_job_active [2];
    int apr_job_codeword [2];
    int apr_job_pass [2];
    int apr_job_beat [2];
    int apr_job_last_beat [2];        // beat index carrying ldpc_apr_last
    longint apr_job_start [2];
    bit apr_returned [2];
    longint apr_done_cycle [2];
    int apr_job_length [2];
    int apr_last_plan [2][MOST_PASSES];   // beat index of ldpc_apr_last before that pass, -1 on beat 512, -2 none
    int apr_end_phase [2][MOST_PASSES];   // cfg_clk edge taking the ending beat, 0 rising, 1 falling, -1 any
    logic [63:0] stray_data [$];
    bit stray_slot [$];
    int apr_valid_percent;
    int apr_delay_limit;
    bit apr_hold_in_reset;
    int apr_source;                   // 0 or 1 a slot's job, 2 a stray beat, -1 nothing offered
    bit apr_fire;

    function automatic void offer_stray(bit slot, logic [63:0] data);
        stray_slot.push_back(slot);
        stray_data.push_back(data);
    endfunction

    always @(posedge clk) begin
        #(drive_delay);
        if (apr_fire) begin
            if (apr_source == 2 && stray_data.size() > 0) begin
                void'(stray_data.pop_front());
                void'(stray_slot.pop_front());
            end else if (apr_source == 0 || apr_source == 1) begin
                apr_job_beat[apr_source]++;
                if (apr_job_beat[apr_source] == apr_job_length[apr_source])
                    apr_job_active[apr_source] = 0;
            end
        end
        if (!rst_n) begin
            if (!apr_hold_in_reset) begin
                ldpc_apr_valid = 1'b0;
                apr_source = -1;
            end
        end else if (!(ldpc_apr_valid && !apr_fire)) begin
            int choice;
            choice = -1;
            if (stray_data.size() > 0)
                choice = 2;
            else begin
                bit ready0;
                bit ready1;
                ready0 = apr_job_active[0] && cycle >= apr_job_start[0]
                         && !wrong_phase(apr_end_phase[0][apr_job_pass[0]], apr_job_beat[0] == apr_job_length[0] - 1);
                ready1 = apr_job_active[1] && cycle >= apr_job_start[1]
                         && !wrong_phase(apr_end_phase[1][apr_job_pass[1]], apr_job_beat[1] == apr_job_length[1] - 1);
                if (ready0 && ready1)
                    choice = random_next(APR_RANDOM) % 2;
                else if (ready0)
                    choice = 0;
                else if (ready1)
                    choice = 1;
            end
            if (choice >= 0 && (choice == 2 || chance(APR_RANDOM, apr_valid_percent))) begin
                apr_source = choice;
                ldpc_apr_valid = 1'b1;
                if (choice == 2) begin
                    ldpc_apr_slot = stray_slot[0];
                    ldpc_apr_data = stray_data[0];
                    ldpc_apr_last = 1'b0;
                end else begin
                    int file;
                    file = codeword_file[apr_job_codeword[choice]];
                    ldpc_apr_slot = choice[0];
                    ldpc_apr_data = apriori_words[(file * 2 + apr_job_pass[choice] - 1) * WORDS + apr_job_beat[choice]];
                    ldpc_apr_last = (apr_job_beat[choice] == apr_job_last_beat[choice]);
                end
            end else begin
                apr_source = -1;
                ldpc_apr_valid = 1'b0;
            end
        end
    end

    // EXTRINSIC SINK
    int ext_ready_percent;
    bit ext_ready_hold_low;
    bit strict_streams;        // ldpc_ext_ready held high for the whole run

    always @(posedge clk) begin
        #(drive_delay);
        ldpc_ext_ready = !ext_ready_hold_low && chance(EXT_RANDOM, ext_ready_percent);
    end

    // SCOREBOARD
    int holder [2];                    // codeword in each LLR slot, -1 when free
    int passes_ended [2];
    bit ext_in_stream;
    int ext_stream_slot;
    bit ext_stream_final;
    int ext_stream_codeword;
    int ext_stream_pass;
    int ext_stream_beats;
    longint ext_stream_start;
    bit ext_previous_valid;
    bit ext_previous_ready;
    logic [66:0] ext_previous_beat;
    int streams_done;
    int finals_done;
    logic [31:0] expected_error;
    logic [7:0] stream_codes [$];
    longint last_stream_start;
    int chain_length;
    longint chain_first;
    int best_chain_length;
    longint best_chain_first;
    longint best_chain_last;
    longint first_stream_delay;

    // eager model of the lowest-free-slot rule
    bit eager_busy [2];
    int eager_fifo [$];
    longint eager_completion_cycle;
    longint eager_free_cycle;

    function automatic void eager_assign();
        while (eager_fifo.size() > 0 && (!eager_busy[0] || !eager_busy[1])) begin
            int id;
            int slot;
            longint apart;
            id = eager_fifo.pop_front();
            slot = eager_busy[0] ? 1 : 0;
            eager_busy[slot] = 1;
            codeword_eager_slot[id] = slot;
            apart = eager_completion_cycle - eager_free_cycle;
            codeword_eager_unsure[id] = eager_free_cycle >= 0 && apart <= 16 && apart >= -16;
        end
    endfunction

    function automatic void clear_core_state();
        completed_fifo.delete();
        eager_fifo.delete();
        stray_data.delete();
        stray_slot.delete();
        for (int slot = 0; slot < 2; slot++) begin
            holder[slot] = -1;
            passes_ended[slot] = 0;
            apr_job_active[slot] = 0;
            apr_returned[slot] = 1;
            for (int pass = 0; pass < MOST_PASSES; pass++) begin
                apr_last_plan[slot][pass] = -1;
                apr_end_phase[slot][pass] = -1;
            end
            eager_busy[slot] = 0;
        end
        eager_completion_cycle = -1;
        eager_free_cycle = -1;
        eq_current = -1;
        eq_port_beats = 0;
        eq_fire = 0;
        apr_fire = 0;
        ext_in_stream = 0;
        ext_previous_valid = 0;
        ext_previous_ready = 0;
        chain_length = 0;
    endfunction

    function automatic void start_stream();
        int slot;
        int id;
        longint queued;
        slot = ldpc_ext_slot;
        if (holder[slot] < 0) begin
            if (completed_fifo.size() == 0) begin
                fail($sformatf("an extrinsic stream began on LLR slot %0d with no complete codeword waiting", slot));
                return;
            end
            holder[slot] = completed_fifo.pop_front();
            passes_ended[slot] = 0;
            id = holder[slot];
            if (!codeword_eager_unsure[id] && codeword_eager_slot[id] >= 0 && codeword_eager_slot[id] != slot)
                fail($sformatf("codeword %0d took LLR slot %0d, but slot %0d was the lowest free slot", id, slot,
                               codeword_eager_slot[id]));
        end else if (!apr_returned[slot]) begin
            fail($sformatf("a stream began on LLR slot %0d before its a priori was returned", slot));
            return;
        end
        id = holder[slot];
        ext_in_stream = 1;
        ext_stream_slot = slot;
        ext_stream_codeword = id;
        ext_stream_pass = passes_ended[slot];
        ext_stream_final = (ext_stream_pass == codeword_passes[id] - 1);
        ext_stream_beats = 0;
        ext_stream_start = cycle;
        stream_codes.push_back(8'(codeword_file[id] << 4 | (ext_stream_pass & 3) << 2 | slot << 1 | int'(ext_stream_final)));
        if (ldpc_ext_final != ext_stream_final)
            fail($sformatf("stream of codeword %0d pass %0d has ldpc_ext_final %0d, expected %0d", id, ext_stream_pass,
                           ldpc_ext_final, ext_stream_final));

        // The pass reads first in the cycle after the edge that took its queueing beat at the
        // earliest, and its stream is valid from the cycle after the write of word 511.
        queued = ext_stream_pass == 0 ? codeword_completed[id] : apr_done_cycle[slot];
        if (cycle - queued < 4112 + 2 * window_columns)
            fail($sformatf("stream of codeword %0d pass %0d began %0d cycles after its pass was queued, under %0d",
                           id, ext_stream_pass, cycle - queued, 4112 + 2 * window_columns));
        if (first_stream_delay < 0)
            first_stream_delay = cycle - queued;

        // back-to-back spacing
        if (strict_streams) begin
            if (chain_length > 0 && queued <= last_stream_start - window_columns - 300) begin
                longint spacing;
                spacing = cycle - last_stream_start;
                if (spacing < pass_period - 7 || spacing > pass_period + 7)
                    fail($sformatf("streams of back-to-back passes began %0d cycles apart, expected %0d within 7",
                                   spacing, pass_period));
                chain_length++;
            end else begin
                chain_length = 1;
                chain_first = cycle;
            end
            if (chain_length > best_chain_length) begin
                best_chain_length = chain_length;
                best_chain_first = chain_first;
                best_chain_last = cycle;
            end
        end
        last_stream_start = cycle;
    endfunction

    function automatic void take_extrinsic_beat();
        int id;
        int file;
        logic [63:0] expected;
        id = ext_stream_codeword;
        if (ldpc_ext_slot != ext_stream_slot[0] || ldpc_ext_final != ext_stream_final)
            fail($sformatf("ldpc_ext_slot or ldpc_ext_final changed inside a stream, at beat %0d", ext_stream_beats + 1));
        if (ldpc_ext_last != (ext_stream_beats == WORDS - 1))
            fail($sformatf("ldpc_ext_last is %0d on beat %0d of a stream", ldpc_ext_last, ext_stream_beats + 1));
        if (codeword_checked[id][ext_stream_pass]) begin
            file = codeword_file[id];
            expected = extrinsic_words[(file * MOST_PASSES + ext_stream_pass) * WORDS + ext_stream_beats];
            if (ldpc_ext_data != expected)
                for (int lane = 0; lane < 8; lane++)
                    if (ldpc_ext_data[8 * lane +: 8] != expected[8 * lane +: 8]) begin
                        fail($sformatf("mismatch in codeword %0d (cw%0d) pass %0d slot %0d: LLR of bit %0d is %0d, the model gives %0d",
                                       id, file, ext_stream_pass, ext_stream_slot, 8 * ext_stream_beats + lane,
                                       $signed(ldpc_ext_data[8 * lane +: 8]), $signed(expected[8 * lane +: 8])));
                        break;
                    end
        end
        ext_stream_beats++;
        if (ext_stream_beats == WORDS)
            end_stream();
    endfunction

    function automatic void end_stream();
        int slot;
        slot = ext_stream_slot;
        ext_in_stream = 0;
        passes_ended[slot]++;
        streams_done++;
        if (ext_stream_final) begin
            holder[slot] = -1;
            finals_done++;
            eager_busy[slot] = 0;
            eager_free_cycle = cycle + 1;
            eager_assign();
        end else begin
            apr_job_active[slot] = 1;
            apr_job_codeword[slot] = ext_stream_codeword;
            apr_job_pass[slot] = ext_stream_pass + 1;
            apr_job_beat[slot] = 0;
            case (apr_last_plan[slot][ext_stream_pass + 1])
                -1: apr_job_last_beat[slot] = WORDS - 1;
                -2: apr_job_last_beat[slot] = -1;
                default: apr_job_last_beat[slot] = apr_last_plan[slot][ext_stream_pass + 1];
            endcase

            // An early ldpc_apr_last ends the a priori there and leaves the pass's LLRs undefined.
            apr_job_length[slot] = WORDS;
            if (apr_job_last_beat[slot] >= 0 && apr_job_last_beat[slot] < WORDS - 1) begin
                apr_job_length[slot] = apr_job_last_beat[slot] + 1;
                codeword_checked[ext_stream_codeword][ext_stream_pass + 1] = 0;
            end
            apr_job_start[slot] = cycle + 1 + (apr_delay_limit > 0 ? random_next(APR_RANDOM) % apr_delay_limit : 0);
            apr_returned[slot] = 0;
        end
    endfunction

    // STREAM PORT MONITOR
    // scan_mode bypasses the reset synchronizer, so the ports then open on the first or
    // second edge after the release instead of the fifth or sixth.
    int core_release_samples;
    int core_open_edge;
    bit seen_eq_ready;
    bit seen_apr_ready;

    always @(negedge clk) begin
        if (monitors_on && !failed) begin
            if (!rst_n) begin
                if (eq_ready || ldpc_apr_ready || ldpc_ext_valid)
                    fail("a stream port offers or accepts a transfer while rst_n is asserted");
                core_release_samples = 0;
                core_open_edge = scan_mode ? 1 : 5;
                seen_eq_ready = 0;
                seen_apr_ready = 0;
                eq_fire = 0;
                apr_fire = 0;
                ext_previous_valid = 0;
            end else begin
                if (core_release_samples < 1000)
                    core_release_samples++;
                if (core_release_samples <= core_open_edge && (eq_ready || ldpc_apr_ready || ldpc_ext_valid))
                    fail($sformatf("a stream port opened before clk edge %0d after the rst_n release", core_open_edge));
                if (core_release_samples > core_open_edge && core_release_samples <= core_open_edge + 2) begin
                    seen_eq_ready |= eq_ready;
                    seen_apr_ready |= ldpc_apr_ready;
                    if (core_release_samples == core_open_edge + 2 && !(seen_eq_ready && seen_apr_ready))
                        fail($sformatf("eq_ready and ldpc_apr_ready did not rise on clk edge %0d or %0d after the rst_n release",
                                       core_open_edge, core_open_edge + 1));
                end
                if (core_release_samples > core_open_edge + 2 && !ldpc_apr_ready)
                    fail("ldpc_apr_ready is low while the core is out of reset");
                if (core_release_samples > core_open_edge + 2 && eq_port_beats > 0 && !eq_ready)
                    fail($sformatf("eq_ready dropped inside a codeword, after beat %0d", eq_port_beats));

                // equalizer
                eq_fire = eq_valid && eq_ready;
                if (eq_fire) begin
                    eq_port_beats++;
                    if (eq_last || eq_port_beats == BEATS) begin
                        if (eq_current >= 0 && codeword_end_phase[eq_current] >= 0 && axi_clk != codeword_end_phase[eq_current][0])
                            fail("the bench could not place a codeword's ending beat on the cfg_clk edge it wanted");
                        if (eq_last && eq_port_beats == BEATS && eq_current >= 0) begin
                            codeword_completed[eq_current] = cycle + 1;
                            completed_fifo.push_back(eq_current);
                            codewords_completed++;
                            eager_fifo.push_back(eq_current);
                            eager_completion_cycle = cycle + 1;
                            eager_assign();
                        end else begin
                            codewords_dropped++;
                            expected_error |= EQ_FRAMING;
                        end
                        eq_port_beats = 0;
                    end
                end

                // a priori
                apr_fire = ldpc_apr_valid && ldpc_apr_ready;
                if (apr_fire) begin
                    if (apr_source == 2 || apr_source < 0)
                        expected_error |= APR_UNEXPECTED;
                    else begin
                        if (ldpc_apr_last != (apr_job_beat[apr_source] == WORDS - 1))
                            expected_error |= APR_FRAMING;
                        if (apr_job_beat[apr_source] == apr_job_length[apr_source] - 1) begin
                            if (apr_end_phase[apr_source][apr_job_pass[apr_source]] >= 0
                                && axi_clk != apr_end_phase[apr_source][apr_job_pass[apr_source]][0])
                                fail("the bench could not place an a priori block's ending beat on the cfg_clk edge it wanted");
                            apr_returned[apr_source] = 1;
                            apr_done_cycle[apr_source] = cycle + 1;
                        end
                    end
                end

                // extrinsic
                if (ext_previous_valid && !ext_previous_ready) begin
                    if (!ldpc_ext_valid)
                        fail("ldpc_ext_valid fell before its beat was taken");
                    else if ({ldpc_ext_data, ldpc_ext_slot, ldpc_ext_last, ldpc_ext_final} != ext_previous_beat)
                        fail("an extrinsic beat changed while it waited for ldpc_ext_ready");
                end
                if (strict_streams && ext_in_stream && !ldpc_ext_valid)
                    fail($sformatf("a stream paused after beat %0d while ldpc_ext_ready was held high", ext_stream_beats));
                if (ldpc_ext_valid && !ext_in_stream)
                    start_stream();
                if (ldpc_ext_valid && ldpc_ext_ready && ext_in_stream)
                    take_extrinsic_beat();
                ext_previous_valid = ldpc_ext_valid;
                ext_previous_ready = ldpc_ext_ready;
                ext_previous_beat = {ldpc_ext_data, ldpc_ext_slot, ldpc_ext_last, ldpc_ext_final};
            end
        end
    end

    // AXI MASTER
    int axi_response_delay_limit;
    longint last_write_edge;
    longint last_write_response_edge;
    longint last_read_edge;
    longint last_read_response_edge;

    task automatic axi_drive_point();
        @(posedge axi_clk);
        #(drive_delay);
    endtask

    // the last clk falling edge before the next rising cfg_clk edge
    task automatic axi_sample_point();
        @(negedge clk);
        while (axi_clk)
            @(negedge clk);
    endtask

    function automatic int response_delay();
        return axi_response_delay_limit > 0 ? int'(random_next(AXI_RANDOM) % axi_response_delay_limit) : 0;
    endfunction

    // Each channel is served by one process, started once the bench is initialized, so
    // a transaction's code is not inlined into every call site of the run sequences.
    bit write_request;
    logic [11:0] write_address;
    logic [31:0] write_value;
    logic [3:0] write_strobe;
    logic [1:0] write_response;
    bit write_check;
    logic [1:0] write_expected_response;
    string write_what;
    bit read_request;
    logic [11:0] read_address;
    logic [31:0] read_value;
    logic [1:0] read_response;
    bit read_check;
    logic [31:0] read_expected;
    logic [1:0] read_expected_response;
    string read_what;

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response);
        write_address = address;
        write_value = data;
        write_strobe = strobe;
        write_check = 0;
        write_request = 1;
        wait (!write_request);
        response = write_response;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        read_address = address;
        read_check = 0;
        read_request = 1;
        wait (!read_request);
        data = read_value;
        response = read_response;
    endtask

    // WRITE CHANNEL
    task automatic serve_writes();
        bit address_done;
        bit data_done;
        int waited;
        int delay;
        forever begin
            wait (write_request);
            write_response = 2'bxx;
            axi_drive_point();
            axi_awaddr = write_address;
            axi_awvalid = 1'b1;
            axi_wdata = write_value;
            axi_wstrb = write_strobe;
            axi_wvalid = 1'b1;
            address_done = 0;
            data_done = 0;
            waited = 0;
            while (!(address_done && data_done) && !failed) begin
                axi_sample_point();
                if (axi_awvalid && axi_awready)
                    address_done = 1;
                if (axi_wvalid && axi_wready)
                    data_done = 1;
                if (address_done && data_done)
                    last_write_edge = axi_cycle + 1;
                if (++waited > 64)
                    fail($sformatf("AXI write to %h was not accepted within 64 cfg_clk cycles", write_address));
                axi_drive_point();
                if (address_done)
                    axi_awvalid = 1'b0;
                if (data_done)
                    axi_wvalid = 1'b0;
        end

        delay = response_delay();
        axi_bready = (delay == 0);
        waited = 0;
        while (!failed) begin
            axi_sample_point();
            if (axi_bvalid && axi_bready) begin
                write_response = axi_bresp;
                last_write_response_edge = axi_cycle + 1;
                break;
            end
            if (++waited > 64)
                fail($sformatf("AXI write to %h got no response within 64 cfg_clk cycles", write_address));
            axi_drive_point();
            if (delay > 0)
                delay--;
            axi_bready = (delay == 0);
        end
        axi_drive_point();
        axi_bready = 1'b0;
        if (write_check && write_response !== write_expected_response)
            fail($sformatf("%s: write of %h to %h returned response %b, expected %b", write_what, write_value,
                           write_address, write_response, write_expected_response));
        write_request = 0;
        end
    endtask

    // READ CHANNEL
    task automatic serve_reads();
        int waited;
        int delay;
        forever begin
            wait (read_request);
            read_value = 32'hx;
            read_response = 2'bxx;
            axi_drive_point();
            axi_araddr = read_address;
            axi_arvalid = 1'b1;
            waited = 0;
            while (!failed) begin
                axi_sample_point();
                if (axi_arvalid && axi_arready) begin
                    last_read_edge = axi_cycle + 1;
                    break;
                end
                if (++waited > 64)
                    fail($sformatf("AXI read of %h was not accepted within 64 cfg_clk cycles", read_address));
                axi_drive_point();
        end
        axi_drive_point();
        axi_arvalid = 1'b0;

        delay = response_delay();
        axi_rready = (delay == 0);
        waited = 0;
        while (!failed) begin
            axi_sample_point();
            if (axi_rvalid && axi_rready) begin
                read_value = axi_rdata;
                read_response = axi_rresp;
                last_read_response_edge = axi_cycle + 1;
                break;
            end
            if (++waited > 64)
                fail($sformatf("AXI read of %h got no response within 64 cfg_clk cycles", read_address));
            axi_drive_point();
            if (delay > 0)
                delay--;
            axi_rready = (delay == 0);
        end
        axi_drive_point();
        axi_rready = 1'b0;
        if (read_check && read_response !== read_expected_response)
            fail($sformatf("%s: read of %h returned response %b, expected %b", read_what, read_address, read_response,
                           read_expected_response));
        else if (read_check && read_value !== read_expected)
            fail($sformatf("%s: read of %h returned %h, expected %h", read_what, read_address, read_value, read_expected));
        read_request = 0;
        end
    endtask

    task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected, input string what);
        write_address = address;
        write_value = data;
        write_strobe = strobe;
        write_check = 1;
        write_expected_response = expected;
        write_what = what;
        write_request = 1;
        wait (!write_request);
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what,
                               input logic [1:0] expected_response = OKAY);
        read_address = address;
        read_check = 1;
        read_expected = expected;
        read_expected_response = expected_response;
        read_what = what;
        read_request = 1;
        wait (!read_request);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        axi_read(address, data, response);
        if (response !== OKAY)
            fail($sformatf("read of %h returned response %b", address, response));
    endtask

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        expect_write(address, data, 4'hF, OKAY, "register write");
    endtask

    // AXI PORT MONITOR
    int axi_release_samples;
    int axi_open_edge;
    bit seen_awready;
    bit seen_wready;
    bit seen_arready;
    int write_addresses;
    int write_data_beats;
    int write_responses;
    int read_addresses;
    int read_responses;
    bit axi_previous_bvalid;
    bit axi_previous_bready;
    logic [1:0] axi_previous_bresp;
    bit axi_previous_rvalid;
    bit axi_previous_rready;
    logic [33:0] axi_previous_read;
    bit axi_high_taken;
    logic [4:0] axi_high_handshakes;
    logic [1:0] axi_high_bresp;
    logic [33:0] axi_high_read;
    bit axi_reset_event;

    always @(negedge clk) begin
        if (monitors_on && !failed) begin
            if (axi_clk) begin
                axi_high_taken = 1;
                axi_high_handshakes = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};
                axi_high_bresp = axi_bresp;
                axi_high_read = {axi_rdata, axi_rresp};
            end else begin
                // Outputs registered on cfg_clk change only on its rising edge, which is the rising
                // edge of axi_clk. A change across the falling edge means the divider runs in antiphase.
                if (axi_high_taken && !axi_reset_event
                    && ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} != axi_high_handshakes
                        || (axi_bvalid && axi_bresp != axi_high_bresp)
                        || (axi_rvalid && {axi_rdata, axi_rresp} != axi_high_read)))
                    fail($sformatf("an AXI output changed on a falling edge of the AXI master clock (awready, wready, arready, bvalid, rvalid from %b to %b), so cfg_clk is out of phase",
                                   axi_high_handshakes, {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}));
                axi_reset_event = 0;
                axi_high_taken = 0;
                axi_sample();
            end
        end
    end

    function automatic void axi_sample();
        if (!axi_aresetn) begin
            if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
                fail("an AXI ready or response valid is high while axi_aresetn is asserted");
            axi_release_samples = 0;
            axi_open_edge = scan_mode ? 1 : 5;
            seen_awready = 0;
            seen_wready = 0;
            seen_arready = 0;
            write_addresses = 0;
            write_data_beats = 0;
            write_responses = 0;
            read_addresses = 0;
            read_responses = 0;
            axi_previous_bvalid = 0;
            axi_previous_rvalid = 0;
            return;
        end
        if (axi_release_samples < 1000)
            axi_release_samples++;
        if (axi_release_samples <= axi_open_edge && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
            fail($sformatf("an AXI port opened before cfg_clk edge %0d after the axi_aresetn release", axi_open_edge));
        if (axi_release_samples > axi_open_edge && axi_release_samples <= axi_open_edge + 2) begin
            seen_awready |= axi_awready;
            seen_wready |= axi_wready;
            seen_arready |= axi_arready;
            if (axi_release_samples == axi_open_edge + 2 && !(seen_awready && seen_wready && seen_arready))
                fail($sformatf("the AXI ready outputs did not rise on cfg_clk edge %0d or %0d after the axi_aresetn release",
                               axi_open_edge, axi_open_edge + 1));
        end
        if (axi_bvalid && !(write_responses < write_addresses && write_responses < write_data_beats))
            fail("axi_bvalid is high with no write outstanding");
        if (axi_rvalid && !(read_responses < read_addresses))
            fail("axi_rvalid is high with no read outstanding");
        if (axi_previous_bvalid && !axi_previous_bready && !(axi_bvalid && axi_bresp == axi_previous_bresp))
            fail("the write response changed before axi_bready took it");
        if (axi_previous_rvalid && !axi_previous_rready && !(axi_rvalid && {axi_rdata, axi_rresp} == axi_previous_read))
            fail("the read response changed before axi_rready took it");
        if (axi_awvalid && axi_awready)
            write_addresses++;
        if (axi_wvalid && axi_wready)
            write_data_beats++;
        if (axi_bvalid && axi_bready)
            write_responses++;
        if (axi_arvalid && axi_arready)
            read_addresses++;
        if (axi_rvalid && axi_rready)
            read_responses++;
        axi_previous_bvalid = axi_bvalid;
        axi_previous_bready = axi_bready;
        axi_previous_bresp = axi_bresp;
        axi_previous_rvalid = axi_rvalid;
        axi_previous_rready = axi_rready;
        axi_previous_read = {axi_rdata, axi_rresp};
    endfunction

    // RESETS
    task automatic assert_core_reset();
        rst_n = 1'b0;
        #0.001;
        if (eq_ready || ldpc_apr_ready || ldpc_ext_valid)
            fail("a stream port stayed open as rst_n fell");
        clear_core_state();
        if (!eq_hold_in_reset)
            eq_valid = 1'b0;
        if (!apr_hold_in_reset)
            ldpc_apr_valid = 1'b0;
    endtask

    task automatic assert_cfg_reset();
        axi_aresetn = 1'b0;
        axi_reset_event = 1;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        axi_bready = 1'b0;
        axi_rready = 1'b0;
        #0.001;
        if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
            fail("an AXI port stayed open as axi_aresetn fell");
        expected_error = 0;
    endtask

    // RUN HELPERS
    task automatic bring_up();
        step(2);
        rst_n = 1'b0;
        axi_aresetn = 1'b0;
        clear_core_state();
        monitors_on = 1;
        step(8);
        rst_n = 1'b1;
        axi_aresetn = 1'b1;
        step(12);
        read_id();
        load_tables();
        for (int file = 0; file < CODEWORDS; file++)
            load_codeword(file, MOST_PASSES);
    endtask

    task automatic read_id();
        logic [31:0] id;
        read_register(ID_ADDRESS, id);
        if (id[31:8] != 24'h484D01)
            fail($sformatf("ID reads %h, expected 484D01 in bits 31:8", id));
        window_columns = id[7:0];
        if (window_columns < 6 || window_columns > 10)
            fail($sformatf("ID reports W = %0d, outside 6 to 10", window_columns));
        pass_period = 4100 + window_columns;
    endtask

    function automatic bit work_pending();
        return eq_queue.size() > 0 || eq_current >= 0 || completed_fifo.size() > 0 || holder[0] >= 0 || holder[1] >= 0
               || apr_job_active[0] || apr_job_active[1] || stray_data.size() > 0 || ext_in_stream;
    endfunction

    task automatic wait_until_done(int limit, string what);
        longint deadline;
        deadline = cycle + limit;
        while (work_pending() && !failed) begin
            step(16);
            if (cycle > deadline)
                fail($sformatf("time-out after %0d cycles waiting for %s (%0d streams done, %0d complete codewords waiting)",
                               limit, what, streams_done, completed_fifo.size()));
        end
        step(16);
    endtask

    task automatic wait_for_stream(int id, int pass, int beats, int limit);
        longint deadline;
        deadline = cycle + limit;
        while (!(ext_in_stream && ext_stream_codeword == id && ext_stream_pass == pass && ext_stream_beats >= beats) && !failed) begin
            step(1);
            if (cycle > deadline)
                fail($sformatf("time-out waiting for beat %0d of codeword %0d pass %0d", beats, id, pass));
        end
    endtask

    task automatic wait_for_fill(int id, int beats, int limit);
        longint deadline;
        deadline = cycle + limit;
        while (!(eq_current == id && eq_beat >= beats) && !failed) begin
            step(1);
            if (cycle > deadline)
                fail($sformatf("time-out waiting for beat %0d of codeword %0d at the equalizer port", beats, id));
        end
    endtask

    task automatic wait_for_completion(int id, int limit);
        longint deadline;
        deadline = cycle + limit;
        while (codeword_completed[id] < 0 && !failed) begin
            step(1);
            if (cycle > deadline)
                fail($sformatf("time-out waiting for codeword %0d to fill", id));
        end
    endtask

    task automatic check_error_register(string what);
        expect_read(ERROR_ADDRESS, expected_error, what);
    endtask

    task automatic check_pass_registers(int passes, int finals, string what);
        expect_read(PASS_CYCLES_ADDRESS, 32'(pass_period), {what, ", PASS_CYCLES"});
        expect_read(LATENCY_ADDRESS, 32'(22 + 2 * window_columns), {what, ", LATENCY"});
        expect_read(PASS_COUNT_ADDRESS, 32'(finals) << 16 | 32'(passes), {what, ", PASS_COUNT"});
    endtask

    localparam int DEFAULT_TABLE = 0;
    localparam int CUSTOM_TABLE = 1;
    localparam int MEMORYLESS_TABLE = 2;

    function automatic logic [31:0] table_word(int number, int index);
        case (number)
            CUSTOM_TABLE: return custom_table_words[index];
            MEMORYLESS_TABLE: return memoryless_table_words[index];
            default: return default_table_words[index];
        endcase
    endfunction

    task automatic write_table(int number);
        for (int index = 0; index < 16; index++)
            write_register(TABLE_ADDRESS + 12'(4 * index), table_word(number, index));
        for (int index = 0; index < 16; index++)
            expect_read(TABLE_ADDRESS + 12'(4 * index), table_word(number, index), "table readback");
    endtask

    task automatic check_default_registers(string what);
        expect_read(CONTROL_ADDRESS, 32'h1, {what, ", CONTROL"});
        expect_read(ERROR_ADDRESS, 32'h0, {what, ", ERROR"});
        for (int index = 0; index < 16; index++)
            expect_read(TABLE_ADDRESS + 12'(4 * index), nominal_table[index], {what, ", table"});
    endtask

    // RUN: WORKLOAD
    task automatic run_workload();
        int first;
        logic [31:0] pass_cycles;
        logic [31:0] latency;
        write_register(CONTROL_ADDRESS, 32'd2);
        strict_streams = 1;
        require_file("tests/cases/workload_order.hex");
        for (int index = 0; index < 8; index++)
            order_codes[index] = 8'hFF;
        $readmemh("tests/cases/workload_order.hex", order_codes, 0, 7);
        first = send_codeword(0, 2);
        for (int file = 1; file < 4; file++)
            void'(send_codeword(file, 2));

        // four contexts held before the first pass ends
        wait_for_completion(first + 3, 6000);
        step(20);
        expect_read(STATUS_ADDRESS, status_word(ITERATING, ITERATING, WAITING, WAITING, 1, 1, 0, 0, 1), "workload, four contexts held");

        wait_until_done(60000, "the workload's streams");
        expect_read(STATUS_ADDRESS, 32'h0, "workload, idle at the end");
        check_error_register("workload, no error");
        check_pass_registers(8, 4, "workload");

        if (codewords_completed != 4 || stream_codes.size() != 8)
            fail($sformatf("the workload filled %0d codewords and sent %0d streams, expected 4 and 8",
                           codewords_completed, stream_codes.size()));
        for (int index = 0; index < 8 && index < stream_codes.size(); index++)
            if (stream_codes[index] != order_codes[index])
                fail($sformatf("stream %0d of the workload is %h (codeword, pass, slot, final), workload_order.hex gives %h",
                               index, stream_codes[index], order_codes[index]));
        if (best_chain_length != 8)
            fail($sformatf("only %0d of the workload's 8 passes ran back to back", best_chain_length));

        // measured period against the register
        read_register(PASS_CYCLES_ADDRESS, pass_cycles);
        read_register(LATENCY_ADDRESS, latency);
        if (best_chain_last - best_chain_first > 7 * longint'(pass_cycles) + 7
            || best_chain_last - best_chain_first < 7 * longint'(pass_cycles) - 7)
            fail($sformatf("8 back-to-back streams spanned %0d cycles, PASS_CYCLES of %0d gives %0d within 7",
                           best_chain_last - best_chain_first, pass_cycles, 7 * pass_cycles));
        $display("FIGURE pass_cycles %0d", pass_cycles);
        $display("FIGURE latency_cycles %0d", latency);
        $display("FIGURE window_columns %0d", window_columns);
        $display("FIGURE measured_pass_period %0d", (best_chain_last - best_chain_first + 3) / 7);
        $display("FIGURE first_stream_cycles %0d", first_stream_delay);
    endtask

    // RUN: BACKPRESSURE
    task automatic run_backpressure();
        int files [3];
        eq_valid_percent = 40 + int'(random_next(EQ_RANDOM) % 50);
        apr_valid_percent = 40 + int'(random_next(APR_RANDOM) % 50);
        ext_ready_percent = 30 + int'(random_next(EXT_RANDOM) % 50);
        apr_delay_limit = 600;
        axi_response_delay_limit = 5;
        $display("backpressure: seed %0d, equalizer valid %0d%%, a priori valid %0d%%, extrinsic ready %0d%%",
                 seed, eq_valid_percent, apr_valid_percent, ext_ready_percent);
        write_register(CONTROL_ADDRESS, 32'd2);
        for (int index = 0; index < 3; index++)
            files[index] = (int'(seed) + index) % 5;
        for (int index = 0; index < 3; index++)
            void'(send_codeword(files[index], 2));

        // registers polled under traffic
        while (work_pending() && !failed) begin
            logic [31:0] count;
            int streams_before;
            streams_before = streams_done;
            read_register(PASS_COUNT_ADDRESS, count);
            if (count[15:0] > 16'(streams_done + 2) || count[15:0] < 16'(streams_before))
                fail($sformatf("PASS_COUNT reads %0d passes with %0d streams taken", count[15:0], streams_done));
            step(200 + int'(random_next(AXI_RANDOM) % 400));
            if (cycle > 120000)
                fail("time-out waiting for the back-pressure run's streams");
        end
        step(16);
        check_error_register("backpressure, no error");
        check_pass_registers(6, 3, "backpressure");
        expect_read(STATUS_ADDRESS, 32'h0, "backpressure, idle at the end");
    endtask

    // RUN: REGISTERS
    task automatic same_cycle_access(input logic [11:0] address, input logic [31:0] previous, input logic [31:0] after,
                                     input logic [31:0] mask);
        bit met;
        met = 0;
        for (int lead = -2; lead <= 2 && !met && !failed; lead++) begin
            logic [31:0] value;
            logic [1:0] write_response;
            logic [1:0] read_response;
            write_register(address, previous);
            fork
                begin
                    repeat (lead < 0 ? -lead : 0) axi_drive_point();
                    axi_write(address, after, 4'hF, write_response);
                end
                begin
                    repeat (lead > 0 ? lead : 0) axi_drive_point();
                    axi_read(address, value, read_response);
                end
            join
            if (write_response !== OKAY || read_response !== OKAY)
                fail($sformatf("same-cycle access to %h returned %b and %b", address, write_response, read_response));
            if (last_read_edge == last_write_edge) begin
                met = 1;
                if (value != (previous & mask))
                    fail($sformatf("a read of %h in the cfg_clk cycle of a write returned %h, not the old value %h",
                                   address, value, previous & mask));
            end else if (last_read_edge < last_write_edge && value != (previous & mask))
                fail($sformatf("a read of %h handshaked before a write returned %h, not %h", address, value, previous & mask));
            else if (last_read_edge > last_write_edge && value != (after & mask))
                fail($sformatf("a read of %h handshaked after a write returned %h, not %h", address, value, after & mask));
        end
        if (!met && !failed)
            fail($sformatf("could not handshake a read and a write of %h in one cfg_clk cycle", address));
    endtask

    task automatic check_unchanged(logic [31:0] control, string what);
        expect_read(CONTROL_ADDRESS, control, {what, ", CONTROL"});
        expect_read(ERROR_ADDRESS, 32'h0, {what, ", ERROR"});
        for (int index = 0; index < 16; index++)
            expect_read(TABLE_ADDRESS + 12'(4 * index), nominal_table[index], {what, ", table"});
    endtask

    task automatic run_registers();
        logic [31:0] value;
        logic [31:0] previous;
        logic [11:0] unmapped [7];
        logic [11:0] read_only [5];
        int first;

        // defaults after reset
        check_default_registers("registers, defaults");
        expect_read(STATUS_ADDRESS, 32'h0, "registers, STATUS after reset");
        expect_read(PASS_CYCLES_ADDRESS, 32'h0, "registers, PASS_CYCLES after reset");
        expect_read(LATENCY_ADDRESS, 32'h0, "registers, LATENCY after reset");
        expect_read(PASS_COUNT_ADDRESS, 32'h0, "registers, PASS_COUNT after reset");

        // CONTROL, reserved bits and the ignored address bits
        write_register(CONTROL_ADDRESS, 32'hFFFF_FFFF);
        expect_read(CONTROL_ADDRESS, 32'hF, "CONTROL reserved bits");
        write_register(CONTROL_ADDRESS | 12'h3, 32'h5);
        expect_read(CONTROL_ADDRESS | 12'h2, 32'h5, "CONTROL through address bits 1:0");
        expect_write(CONTROL_ADDRESS, 32'h0000_0009, 4'h0, OKAY, "CONTROL with no strobe");
        expect_read(CONTROL_ADDRESS, 32'h5, "CONTROL after a write with no strobe");
        write_register(CONTROL_ADDRESS, 32'h1);

        // table strobes
        expect_write(TABLE_ADDRESS + 12'h8, 32'h1122_3344, 4'b0101, OKAY, "TARGET2 strobes 0101");
        previous = nominal_table[2];
        expect_read(TABLE_ADDRESS + 12'h8, {previous[31:24], 8'h22, previous[15:8], 8'h44}, "TARGET2 after strobes 0101");
        expect_write(TABLE_ADDRESS + 12'h3C, 32'hA5B6_C7D8, 4'b1010, OKAY, "OFFSET7 strobes 1010");
        expect_read(TABLE_ADDRESS + 12'h3C, 32'hA500_C700, "OFFSET7 after strobes 1010");
        expect_write(TABLE_ADDRESS + 12'h3C, 32'hFFFF_FFFF, 4'b1000, OKAY, "OFFSET7 strobe 1000");
        expect_read(TABLE_ADDRESS + 12'h3C, 32'hFF00_C700, "OFFSET7 after strobe 1000");
        write_register(TABLE_ADDRESS + 12'h8, nominal_table[2]);
        write_register(TABLE_ADDRESS + 12'h3C, 32'h0);

        // unmapped and read-only addresses
        unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h140, 12'h144, 12'h800, 12'hFFC};
        read_only = '{ID_ADDRESS, STATUS_ADDRESS, PASS_CYCLES_ADDRESS, LATENCY_ADDRESS, PASS_COUNT_ADDRESS};
        for (int index = 0; index < 7; index++) begin
            expect_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, SLVERR, "unmapped write");
            expect_read(unmapped[index], 32'h0, "unmapped read", SLVERR);
        end
        for (int index = 0; index < 5; index++)
            expect_write(read_only[index], 32'hFFFF_FFFF, 4'hF, SLVERR, "read-only write");
        read_id();
        expect_read(STATUS_ADDRESS, 32'h0, "STATUS after a refused write");
        expect_read(PASS_COUNT_ADDRESS, 32'h0, "PASS_COUNT after a refused write");
        check_unchanged(32'h1, "after refused writes");
        expect_write(ERROR_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY, "ERROR clear with no bit set");
        expect_read(ERROR_ADDRESS, 32'h0, "ERROR after a clear");

        // read and write in one cycle
        same_cycle_access(CONTROL_ADDRESS, 32'h3, 32'h6, 32'hF);
        same_cycle_access(TABLE_ADDRESS + 12'h24, 32'h1234_5678, 32'h9ABC_DEF0, 32'hFFFF_FFFF);
        write_register(TABLE_ADDRESS + 12'h24, 32'h0);

        // codeword 5 on the custom table, CONTROL changed under a pass
        write_table(CUSTOM_TABLE);
        write_register(CONTROL_ADDRESS, 32'd2);
        first = send_codeword(5, 2, 3'b010);
        wait_for_completion(first, 3000);
        begin
            longint deadline;
            deadline = cycle + 200;
            value = 32'h0;
            while (!value[16] && !failed) begin
                read_register(STATUS_ADDRESS, value);
                if (cycle > deadline)
                    fail("STATUS never showed the detector busy after a codeword filled");
            end
        end
        write_register(CONTROL_ADDRESS, 32'd0);
        expect_read(CONTROL_ADDRESS, 32'd0, "CONTROL written while a pass runs");
        void'(send_codeword(5, 1));

        // Table writes under a running pass are taken, and leave that pass's LLRs undefined,
        // so the first codeword's pass 0 is not compared.
        previous = custom_table_words[0];
        expect_write(TABLE_ADDRESS, ~previous, 4'hF, OKAY, "TARGET0 write while busy");
        expect_read(TABLE_ADDRESS, ~previous, "TARGET0 written while busy");
        write_register(TABLE_ADDRESS, previous);
        previous = custom_table_words[11];
        expect_write(TABLE_ADDRESS + 12'h2C, 32'h5555_5555, 4'b0110, OKAY, "OFFSET3 write while busy");
        expect_read(TABLE_ADDRESS + 12'h2C, {previous[31:24], 16'h5555, previous[7:0]}, "OFFSET3 written while busy");
        write_register(TABLE_ADDRESS + 12'h2C, previous);
        expect_read(STATUS_ADDRESS, status_word(ITERATING, FILLING, FREE, FREE, 1, 0, 0, 0, 1), "STATUS with one pass running");
        expect_read(ERROR_ADDRESS, 32'h0, "ERROR while busy");

        wait_until_done(30000, "codeword 5's streams");
        check_error_register("registers, no error");
        check_pass_registers(3, 2, "registers");
        expect_read(STATUS_ADDRESS, 32'h0, "registers, idle at the end");
        write_table(DEFAULT_TABLE);
    endtask

    // RUN: CORE RESET
    task automatic run_core_reset();
        int second;
        int third;
        int fourth;
        strict_streams = 1;
        write_table(CUSTOM_TABLE);
        write_register(CONTROL_ADDRESS, 32'd2);
        offer_stray(1'b0, 64'h0123_4567_89AB_CDEF);
        step(20);
        check_error_register("core reset, error set beforehand");

        // reset in a codeword fill while a pass runs
        void'(send_codeword(5, 2));
        second = send_codeword(5, 2);
        wait_for_fill(second, 600, 4000);
        eq_hold_in_reset = 1;
        apr_hold_in_reset = 1;
        assert_core_reset();
        ldpc_apr_valid = 1'b1;
        ldpc_apr_slot = 1'b1;
        ldpc_apr_data = 64'hFEDC_BA98_7654_3210;
        ldpc_apr_last = 1'b0;
        step(4);
        expect_read(STATUS_ADDRESS, 32'h0, "STATUS during a core reset");
        expect_read(CONTROL_ADDRESS, 32'd2, "CONTROL during a core reset");
        expect_read(TABLE_ADDRESS, custom_table_words[0], "TARGET0 during a core reset");
        expect_read(TABLE_ADDRESS + 12'h3C, custom_table_words[15], "OFFSET7 during a core reset");
        check_error_register("ERROR during a core reset");
        check_pass_registers_cleared();
        write_register(TABLE_ADDRESS + 12'h4, custom_table_words[1]);
        expect_write(ERROR_ADDRESS, 32'h0, 4'hF, OKAY, "ERROR write of zero during a core reset");
        if (!failed && rst_n !== 1'b0)
            fail("the core reset ended before the register accesses");
        eq_hold_in_reset = 0;
        apr_hold_in_reset = 0;

        // a new codeword from the first cycle after the release
        third = send_codeword(5, 2);
        ldpc_apr_valid = 1'b0;
        apr_source = -1;
        rst_n = 1'b1;
        step(20);
        expect_read(STATUS_ADDRESS, status_word(FILLING, FREE, FREE, FREE, 0, 0, 0, 0, 0), "STATUS after a core reset");

        // reset in a stream and in a fill
        wait_for_stream(third, 0, 100, 8000);
        fourth = send_codeword(5, 2);
        wait_for_fill(fourth, 300, 2000);
        assert_core_reset();
        step(2);
        write_table(DEFAULT_TABLE);
        expect_read(STATUS_ADDRESS, 32'h0, "STATUS during the second core reset");
        rst_n = 1'b1;

        // traffic after the release
        void'(send_codeword(0, 2));
        void'(send_codeword(1, 2));
        wait_until_done(30000, "the streams after the core resets");
        check_error_register("core reset, error kept");
        check_pass_registers(4, 2, "after the core resets");
        expect_read(STATUS_ADDRESS, 32'h0, "core reset, idle at the end");
        expect_read(CONTROL_ADDRESS, 32'd2, "CONTROL after the core resets");
    endtask

    task automatic check_pass_registers_cleared();
        expect_read(PASS_CYCLES_ADDRESS, 32'h0, "PASS_CYCLES during a core reset");
        expect_read(LATENCY_ADDRESS, 32'h0, "LATENCY during a core reset");
        expect_read(PASS_COUNT_ADDRESS, 32'h0, "PASS_COUNT during a core reset");
    endtask

    // RUN: CONFIGURATION RESET
    task automatic run_cfg_reset();
        int first;
        int address_waits;
        logic [31:0] pass_count;
        logic [31:0] value;
        logic [1:0] response;
        strict_streams = 1;
        write_table(CUSTOM_TABLE);
        write_register(CONTROL_ADDRESS, 32'd2);
        offer_stray(1'b0, 64'h0);
        step(20);
        check_error_register("configuration reset, error set beforehand");

        // Passes that run across the reset see the default table from then on, so only
        // the data of passes wholly on one known table are compared.
        first = send_codeword(5, 2, 3'b001);
        void'(send_codeword(0, 2, 3'b010));
        wait_for_stream(first, 0, 100, 9000);

        // a write whose data never comes, then the reset
        axi_drive_point();
        axi_awaddr = CONTROL_ADDRESS;
        axi_awvalid = 1'b1;
        address_waits = 0;
        do begin
            axi_sample_point();
            address_waits++;
        end while (!axi_awready && address_waits < 16);
        axi_drive_point();
        axi_awvalid = 1'b0;
        if (address_waits >= 16)
            fail("the write address was not accepted before the configuration reset");
        read_register(PASS_COUNT_ADDRESS, pass_count);
        if (pass_count != 32'h1)
            fail($sformatf("PASS_COUNT reads %h while the first pass's stream is sent, expected 1", pass_count));
        step(1);
        assert_cfg_reset();
        void'(send_codeword(1, 1));
        step(40);
        axi_aresetn = 1'b1;

        // an access from the first cycle after the release
        axi_read(CONTROL_ADDRESS, value, response);
        if (response !== OKAY || value !== 32'h1)
            fail($sformatf("the first read after the configuration reset returned %h with response %b, expected 1 OKAY",
                           value, response));
        check_default_registers("after the configuration reset");
        expect_read(PASS_COUNT_ADDRESS, 32'h1, "PASS_COUNT kept through the configuration reset");
        expect_read(PASS_CYCLES_ADDRESS, 32'(pass_period), "PASS_CYCLES kept through the configuration reset");
        expect_read(LATENCY_ADDRESS, 32'(22 + 2 * window_columns), "LATENCY kept through the configuration reset");
        wait_until_done(40000, "the streams around the configuration reset");
        check_error_register("configuration reset, no error afterwards");
        check_pass_registers(5, 3, "configuration reset");
        expect_read(STATUS_ADDRESS, 32'h0, "configuration reset, idle at the end");
        if (streams_done != 5)
            fail($sformatf("%0d streams around the configuration reset, expected 5", streams_done));
    endtask

    // RUN: PHASE
    task automatic run_phase();
        for (int phase = 0; phase < 2 && !failed; phase++) begin
            logic [31:0] value;
            logic [1:0] response;
            write_register(CONTROL_ADDRESS, 32'd9);
            write_register(TABLE_ADDRESS + 12'h20, 32'h0102_0304);
            step(1);
            assert_cfg_reset();
            step(5);
            while (axi_clk != phase[0])
                step(1);
            axi_aresetn = 1'b1;
            axi_read(CONTROL_ADDRESS, value, response);
            if (response !== OKAY || value !== 32'h1)
                fail($sformatf("the first read after a release on the %s cfg_clk phase returned %h, response %b",
                               phase == 0 ? "low" : "high", value, response));
            expect_write(CONTROL_ADDRESS, 32'd7, 4'hF, OKAY, "CONTROL after a release");
            expect_read(CONTROL_ADDRESS, 32'd7, "CONTROL after a release");
            expect_read(TABLE_ADDRESS + 12'h20, 32'h0, "OFFSET0 back to its default");
            expect_write(TABLE_ADDRESS + 12'h1C, 32'h7F80_0102, 4'hF, OKAY, "TARGET7 after a release");
            expect_read(TABLE_ADDRESS + 12'h1C, 32'h7F80_0102, "TARGET7 after a release");
            expect_write(12'h030, 32'h1, 4'hF, SLVERR, "unmapped write after a release");
            read_id();
            write_register(TABLE_ADDRESS + 12'h1C, nominal_table[7]);
        end
    endtask

    // RUN: SCAN RESET
    // scan_en stays low, so every flop captures as in functional operation.
    task automatic run_scan_reset();
        int first;
        int filling;
        int after;
        logic [31:0] value;
        logic [1:0] response;
        strict_streams = 1;
        scan_mode = 1'b1;
        step(4);

        // core reset in a stream, a pass and a fill
        first = send_codeword(0, 1);
        void'(send_codeword(1, 1));
        wait_for_stream(first, 0, 20, 8000);
        filling = send_codeword(2, 1);
        wait_for_fill(filling, 100, 2000);
        expect_read(PASS_COUNT_ADDRESS, 32'h0001_0001, "scan reset, PASS_COUNT before the core reset");
        write_register(CONTROL_ADDRESS, 32'd3);
        if (!ext_in_stream || eq_current != filling)
            fail("the core reset in scan mode missed the stream or the fill");
        assert_core_reset();
        step(3);
        expect_read(STATUS_ADDRESS, 32'h0, "scan reset, STATUS during the core reset");
        check_pass_registers_cleared();
        expect_read(CONTROL_ADDRESS, 32'd3, "scan reset, CONTROL during the core reset");
        write_register(CONTROL_ADDRESS, 32'd1);

        // a codeword from the first cycle after the release
        after = send_codeword(3, 1);
        rst_n = 1'b1;
        step(20);
        expect_read(STATUS_ADDRESS, status_word(FILLING, FREE, FREE, FREE, 0, 0, 0, 0, 0), "scan reset, STATUS after the release");
        wait_until_done(12000, "the stream after the core reset in scan mode");
        if (streams_done != 1 || ext_stream_codeword != after)
            fail($sformatf("%0d streams after the core reset in scan mode, expected one, of the codeword sent after it",
                           streams_done));
        check_pass_registers(1, 1, "scan reset, after the core reset");

        // configuration reset and an access from the first cycle after the release
        write_register(CONTROL_ADDRESS, 32'd9);
        write_register(TABLE_ADDRESS + 12'h20, 32'h0102_0304);
        step(1);
        assert_cfg_reset();
        step(6);
        axi_aresetn = 1'b1;
        axi_read(CONTROL_ADDRESS, value, response);
        if (response !== OKAY || value !== 32'h1)
            fail($sformatf("the first read after a configuration reset in scan mode returned %h, response %b", value, response));
        check_default_registers("scan reset, after the configuration reset");
        expect_read(PASS_COUNT_ADDRESS, 32'h0001_0001, "scan reset, PASS_COUNT kept through the configuration reset");

        scan_mode = 1'b0;
        step(4);
        read_id();
    endtask

    // RUN: DRAIN STALL
    task automatic run_drain_stall();
        int first;
        int third;
        int fifth;
        int held_beats;
        logic [31:0] value;
        longint stall_start;
        longint hold_start;
        longint last_beat;
        ext_ready_hold_low = 1;
        first = send_codeword(0, 1);
        void'(send_codeword(1, 1));
        third = send_codeword(2, 1);

        // the first final stream waits on ldpc_ext_ready
        while (!ext_in_stream && !failed) begin
            step(1);
            if (cycle > 12000)
                fail("time-out waiting for the first final stream");
        end
        stall_start = cycle;
        if (ext_stream_codeword != first)
            fail("the first stream is not the first codeword's");

        // every sample slot refilled while both LLR slots drain, the last one once the second final pass ends
        void'(send_codeword(3, 1));
        void'(send_codeword(4, 1));
        fifth = send_codeword(0, 1);
        void'(send_codeword(1, 1));
        wait_for_completion(fifth, 8000);
        step(20);
        expect_read(PASS_COUNT_ADDRESS, 32'h0002_0002, "PASS_COUNT while the drain stalls");
        expect_read(STATUS_ADDRESS, status_word(WAITING, WAITING, WAITING, WAITING, 1, 1, 1, 1, 0),
                    "STATUS while both LLR slots drain and four contexts wait");
        repeat (500) begin
            step(1);
            if (eq_ready)
                fail("eq_ready is high while every sample slot holds a codeword");
        end
        expect_read(PASS_COUNT_ADDRESS, 32'h0002_0002, "PASS_COUNT later in the stall");
        if (ext_stream_beats != 0 || streams_done != 0)
            fail("a beat passed while ldpc_ext_ready was low");
        $display("drain stall: ldpc_ext_ready held low for %0d cycles", cycle - stall_start);
        ext_ready_hold_low = 0;

        // The first stream frees LLR slot 0, the third codeword's pass runs there, and LLR slot 1's
        // stream is held until that pass has ended: slot 0's stream then waits for slot 1's, and
        // its first beat is valid at most 8 cycles after slot 1's last beat.
        while (!(ext_in_stream && ext_stream_slot == 1) && !failed) begin
            step(1);
            if (cycle > stall_start + 8000)
                fail("time-out waiting for LLR slot 1's stream after the stall");
        end
        ext_ready_hold_low = 1;
        hold_start = cycle;
        value = 32'h0;
        while (value != 32'h0003_0003 && !failed) begin
            step(50);
            read_register(PASS_COUNT_ADDRESS, value);
            if (cycle > hold_start + 6000)
                fail($sformatf("PASS_COUNT reads %h, not 00030003, %0d cycles after LLR slot 1's stream was held",
                               value, cycle - hold_start));
        end
        step(4);
        held_beats = ext_stream_beats;
        step(200);
        read_register(STATUS_ADDRESS, value);
        if (value[16:12] != 5'b01111)
            fail($sformatf("STATUS reads %h while LLR slot 1's stream is held and slot 0's waits, expected both LLR slots draining and no pass", value));
        if (!ext_in_stream || ext_stream_slot != 1 || ext_stream_beats != held_beats)
            fail("LLR slot 1's stream moved or ended while ldpc_ext_ready was held low");
        $display("drain stall: LLR slot 1's stream held for %0d cycles", cycle - hold_start);
        ext_ready_hold_low = 0;
        while (ext_in_stream && !failed)
            step(1);
        last_beat = cycle;
        while (!ext_in_stream && !failed) begin
            step(1);
            if (cycle > last_beat + 8)
                fail("LLR slot 0's stream, which waited for slot 1's, did not begin within 8 cycles of slot 1's last beat");
        end
        if (ext_stream_slot != 0 || ext_stream_codeword != third)
            fail($sformatf("the stream after LLR slot 1's is codeword %0d on slot %0d, not codeword %0d on slot 0",
                           ext_stream_codeword, ext_stream_slot, third));
        $display("drain stall: LLR slot 0's stream began %0d cycles after slot 1's last beat", cycle - last_beat);
        wait_until_done(40000, "the streams after the stall");
        check_error_register("drain stall, no error");
        check_pass_registers(7, 7, "drain stall");
    endtask

    // RUN: EXTREMES
    task automatic run_extremes();
        strict_streams = 1;
        write_register(CONTROL_ADDRESS, 32'd3);
        void'(send_codeword(4, 3));
        void'(send_codeword(6, 3));
        void'(send_codeword(4, 3));
        wait_until_done(65000, "the streams of codewords 4 and 6");
        // The third codeword waits for a drained LLR slot, so only the first
        // two codewords' six passes are sure to run back to back.
        if (best_chain_length < 6)
            fail($sformatf("only %0d of the first 6 passes ran back to back", best_chain_length));
        check_error_register("extremes, no error");
        check_pass_registers(9, 3, "extremes");
    endtask

    // RUN: MAX-STAR AT 9
    task automatic run_maxstar_nine();
        strict_streams = 1;
        write_table(MEMORYLESS_TABLE);
        write_register(CONTROL_ADDRESS, 32'd3);
        void'(send_codeword(7, 3));
        wait_until_done(20000, "the streams of codeword 7");
        check_error_register("maxstar_nine, no error");
        check_pass_registers(3, 1, "maxstar_nine");
    endtask

    // RUN: ERRORS
    task automatic run_errors();
        int good_first;
        int good_second;
        int bad;
        int outcome [25];
        int first_set;
        strict_streams = 1;
        write_register(CONTROL_ADDRESS, 32'd3);

        // a priori with no context
        offer_stray(1'b1, 64'h8080_8080_8080_8080);
        step(20);
        check_error_register("APR_UNEXPECTED with no context");
        expect_write(ERROR_ADDRESS, 32'h0, 4'hF, OKAY, "ERROR write of zero");
        check_error_register("ERROR after a write of zero");
        expect_write(ERROR_ADDRESS, APR_UNEXPECTED, 4'hF, OKAY, "ERROR clear");
        expected_error = 0;
        check_error_register("ERROR after a clear");

        // a beat taken on each clk phase
        for (int phase = 0; phase < 2 && !failed; phase++) begin
            step(1);
            while (axi_clk != phase[0])
                step(1);
            offer_stray(1'b1, 64'h0101_0101_0101_0101);
            step(30);
            expect_read(ERROR_ADDRESS, APR_UNEXPECTED,
                        $sformatf("APR_UNEXPECTED from a beat taken on a clk edge where cfg_clk %s", phase ? "falls" : "rises"));
            write_register(ERROR_ADDRESS, APR_UNEXPECTED);
            expected_error = 0;
        end

        // eq_last on beat 500, taken on a rising cfg_clk edge, then a good codeword in the same slot
        bad = send_codeword(3, 3, '1, 500, 500);
        codeword_end_phase[bad] = 0;
        good_first = send_codeword(0, 3);
        wait_for_fill(good_first, 10, 3000);
        check_error_register("EQ_FRAMING after eq_last on beat 500");
        expect_write(ERROR_ADDRESS, EQ_FRAMING, 4'hF, OKAY, "EQ_FRAMING clear");
        expected_error = 0;
        check_error_register("ERROR after clearing EQ_FRAMING");
        expect_read(STATUS_ADDRESS, status_word(FILLING, FREE, FREE, FREE, 0, 0, 0, 0, 0), "STATUS refilling slot 0");

        // beat 1024 without eq_last, taken on a falling cfg_clk edge
        wait_for_completion(good_first, 3000);
        bad = send_codeword(3, 3, '1, BEATS, 0);
        codeword_end_phase[bad] = 1;
        good_second = send_codeword(1, 3);
        wait_for_fill(good_second, 10, 3000);
        check_error_register("EQ_FRAMING after a missing eq_last");

        // ldpc_apr_last early before the second codeword's pass 1, missing before the first's pass 2
        apr_last_plan[1][1] = 99;
        apr_end_phase[1][1] = 1;
        apr_last_plan[0][2] = -2;
        apr_end_phase[0][2] = 0;

        // a priori for a slot whose stream is still sent
        wait_for_stream(good_first, 0, 100, 8000);
        offer_stray(1'b0, 64'h7F7F_7F7F_7F7F_7F7F);
        step(20);
        check_error_register("APR_UNEXPECTED during a stream");
        wait_for_stream(good_first, 1, 0, 12000);
        step(20);
        check_error_register("APR_FRAMING after ldpc_apr_last on beat 100");
        if (!(expected_error & APR_FRAMING))
            fail("the early ldpc_apr_last was not sent before the first codeword's pass 1 stream");
        expect_write(ERROR_ADDRESS, APR_FRAMING, 4'hF, OKAY, "APR_FRAMING clear");
        expected_error &= ~APR_FRAMING;
        wait_until_done(50000, "the streams of the error run");
        check_error_register("APR_FRAMING after a missing ldpc_apr_last");
        if (expected_error != (EQ_FRAMING | APR_UNEXPECTED | APR_FRAMING))
            fail($sformatf("the error run raised %h, expected all three error bits", expected_error));
        check_pass_registers(6, 2, "errors");

        // one bit cleared at a time
        expect_write(ERROR_ADDRESS, APR_FRAMING, 4'hF, OKAY, "APR_FRAMING clear");
        expected_error &= ~APR_FRAMING;
        check_error_register("after clearing APR_FRAMING");
        expect_write(ERROR_ADDRESS, EQ_FRAMING, 4'h1, OKAY, "EQ_FRAMING clear");
        expected_error &= ~EQ_FRAMING;
        check_error_register("after clearing EQ_FRAMING");
        expect_write(ERROR_ADDRESS, APR_UNEXPECTED, 4'h0, OKAY, "APR_UNEXPECTED clear with no strobe");
        check_error_register("after a clear with no strobe");
        expect_write(ERROR_ADDRESS, APR_UNEXPECTED, 4'h1, OKAY, "APR_UNEXPECTED clear");
        expected_error = 0;
        check_error_register("after clearing every bit");

        // a clear swept across a set
        first_set = -1;
        for (int offset = -12; offset <= 12 && !failed; offset++) begin
            logic [31:0] value;
            logic [1:0] response;
            fork
                begin
                    axi_drive_point();
                    repeat (6) axi_drive_point();
                    axi_write(ERROR_ADDRESS, APR_UNEXPECTED, 4'hF, response);
                end
                begin
                    axi_drive_point();
                    repeat (14 + offset) step(1);
                    offer_stray(1'b1, 64'h0);
                end
            join
            step(30);
            read_register(ERROR_ADDRESS, value);
            outcome[offset + 12] = value[1];
            if (value[1] && first_set < 0)
                first_set = offset;
            if (!value[1] && first_set >= 0)
                fail($sformatf("APR_UNEXPECTED was cleared by a clear %0d cycles before its set, but kept at %0d",
                               -offset, -first_set));
            write_register(ERROR_ADDRESS, APR_UNEXPECTED);
        end
        if (!failed && (first_set < 0 || outcome[0] != 0))
            fail("the sweep of a clear across a set did not reach both outcomes");
        expected_error = 0;
        check_error_register("after the sweep");
    endtask

    // WATCHDOG
    task automatic watchdog(longint limit);
        #(real'(limit) * period_ns);
        fail($sformatf("watchdog: run %s passed %0d clk cycles", test_name, limit));
    endtask

    // MAIN
    initial begin
        longint limit;
        failed = 0;
        monitors_on = 0;
        clk = 1'b0;
        axi_clk = 1'b0;
        clk_phase = 1'b0;
        cycle = 0;
        axi_cycle = 0;
        rst_n = 1'b1;
        axi_aresetn = 1'b1;
        eq_valid = 1'b0;
        eq_data = 32'h0;
        eq_last = 1'b0;
        ldpc_apr_valid = 1'b0;
        ldpc_apr_data = 64'h0;
        ldpc_apr_slot = 1'b0;
        ldpc_apr_last = 1'b0;
        ldpc_ext_ready = 1'b1;
        axi_awvalid = 1'b0;
        axi_awaddr = 12'h0;
        axi_wvalid = 1'b0;
        axi_wdata = 32'h0;
        axi_wstrb = 4'h0;
        axi_bready = 1'b0;
        axi_arvalid = 1'b0;
        axi_araddr = 12'h0;
        axi_rready = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 8'h0;
        window_columns = 8;
        pass_period = 4108;
        codeword_count = 0;
        eq_queue.delete();
        eq_valid_percent = 100;
        eq_hold_in_reset = 0;
        eq_beat = 0;
        codewords_completed = 0;
        codewords_dropped = 0;
        apr_valid_percent = 100;
        apr_delay_limit = 0;
        apr_hold_in_reset = 0;
        apr_source = -1;
        ext_ready_percent = 100;
        ext_ready_hold_low = 0;
        strict_streams = 0;
        streams_done = 0;
        finals_done = 0;
        expected_error = 0;
        stream_codes.delete();
        last_stream_start = 0;
        chain_first = 0;
        best_chain_length = 0;
        best_chain_first = 0;
        best_chain_last = 0;
        first_stream_delay = -1;
        axi_response_delay_limit = 0;
        write_request = 0;
        read_request = 0;
        last_write_edge = 0;
        last_write_response_edge = 0;
        last_read_edge = 0;
        last_read_response_edge = 0;
        core_release_samples = 0;
        core_open_edge = 5;
        axi_release_samples = 0;
        axi_open_edge = 5;
        axi_reset_event = 0;
        axi_high_taken = 0;
        axi_previous_bvalid = 0;
        axi_previous_rvalid = 0;
        write_addresses = 0;
        write_data_beats = 0;
        write_responses = 0;
        read_addresses = 0;
        read_responses = 0;
        clear_core_state();
        for (int index = 0; index < 16; index++)
            nominal_table[index] = nominal_register(index);

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
            test_name = {test_name, " (no +period_ns)"};
            fail("the run needs +period_ns=<clk period in ns>");
        end
        drive_delay = period_ns / 5.0;
        control_delay = period_ns / 10.0;
        for (int generator = 0; generator < 4; generator++)
            random_state[generator] = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (generator + 1);

        case (test_name)
            "workload": limit = 70000;
            "backpressure": limit = 130000;
            "registers": limit = 40000;
            "core_reset": limit = 50000;
            "cfg_reset": limit = 50000;
            "phase": limit = 5000;
            "scan_reset": limit = 25000;
            "drain_stall": limit = 50000;
            "extremes": limit = 75000;
            "maxstar_nine": limit = 25000;
            "errors": limit = 60000;
            default: begin
                fail($sformatf("unknown run +test=%s", test_name));
                limit = 0;
            end
        endcase

        if (!failed) begin
            fork
                run_clocks();
                watchdog(limit);
                serve_writes();
                serve_reads();
            join_none
            bring_up();

            case (test_name)
                "workload": run_workload();
                "backpressure": run_backpressure();
                "registers": run_registers();
                "core_reset": run_core_reset();
                "cfg_reset": run_cfg_reset();
                "phase": run_phase();
                "scan_reset": run_scan_reset();
                "drain_stall": run_drain_stall();
                "extremes": run_extremes();
                "maxstar_nine": run_maxstar_nine();
                "errors": run_errors();
                default: ;
            endcase

            step(4);
        end
        if (!failed) begin
            $display("run %s: %0d streams, %0d final, %0d codewords filled, %0d dropped, %0d clk cycles",
                     test_name, streams_done, finals_done, codewords_completed, codewords_dropped, cycle);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
