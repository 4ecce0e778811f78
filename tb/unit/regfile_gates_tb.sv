`timescale 1ns / 1fs

module regfile_gates_tb;

    // settings
    integer seed = 1;
    integer cycles = 8000;
    real    core_period = 0.7407;
    real    link_period = 2.0;
    real    link_phase = 0.3;

    // clocks
    reg core_clock = 1'b0;
    reg link_clock = 1'b0;
    reg driving = 1'b1;

    // 128x64, both sides on the core clock
    reg         rf128_write_enable = 1'b0;
    reg  [6:0]  rf128_write_address = 7'd0;
    reg  [63:0] rf128_write_data = 64'd0;
    reg         rf128_read_enable = 1'b0;
    reg  [6:0]  rf128_read_address = 7'd0;
    wire [63:0] rf128_read_data;

    esm_rf128x64 u_rf128 (
        .write_clock  (core_clock),
        .write_enable (rf128_write_enable),
        .write_address(rf128_write_address),
        .write_data   (rf128_write_data),
        .read_clock   (core_clock),
        .read_enable  (rf128_read_enable),
        .read_address (rf128_read_address),
        .read_data    (rf128_read_data)
    );

    // 64x64, written on the core clock and read on the link clock
    reg         rf64_write_enable = 1'b0;
    reg  [5:0]  rf64_write_address = 6'd0;
    reg  [63:0] rf64_write_data = 64'd0;
    reg         rf64_read_enable = 1'b0;
    reg  [5:0]  rf64_read_address = 6'd0;
    wire [63:0] rf64_read_data;

    esm_rf64x64 u_rf64 (
        .write_clock  (core_clock),
        .write_enable (rf64_write_enable),
        .write_address(rf64_write_address),
        .write_data   (rf64_write_data),
        .read_clock   (link_clock),
        .read_enable  (rf64_read_enable),
        .read_address (rf64_read_address),
        .read_data    (rf64_read_data)
    );

    // enable patterns, one stream per macro pin
    localparam RF128_WRITE = 0;
    localparam RF128_READ = 1;
    localparam RF64_WRITE = 2;
    localparam RF64_READ = 3;

    string  pin_name [4] = '{"rf128 wclk", "rf128 rclk", "rf64 wclk", "rf64 rclk"};
    integer stretch_left [4] = '{0, 0, 0, 0};
    integer stretch_kind [4] = '{0, 0, 0, 0};

    function automatic bit next_enable(input integer pin);
        if (stretch_left[pin] == 0) begin
            stretch_kind[pin] = $urandom % 5;
            case (stretch_kind[pin])
                0: stretch_left[pin] = 24 + $urandom % 180;
                1: stretch_left[pin] = 2 + $urandom % 40;
                2: stretch_left[pin] = 4 + $urandom % 20;
                3: stretch_left[pin] = 8 + $urandom % 50;
                default: stretch_left[pin] = 1 + $urandom % 3;
            endcase
        end
        stretch_left[pin]--;
        case (stretch_kind[pin])
            1: return 1'b1;
            2: return stretch_left[pin] % 2 == 1;
            3: return $urandom % 2 == 1;
            default: return 1'b0;
        endcase
    endfunction

    function automatic logic [63:0] random_word();
        return {$urandom, $urandom};
    endfunction

    // reference memories, and the words written since the start
    logic [63:0] rf128_reference [0:127];
    logic [63:0] rf64_reference [0:63];
    bit          rf128_written [0:127];
    bit          rf64_written [0:63];
    bit          any_start = 1'b0;

    // scheduled edge of the latest write and read of each 64x64 word, in ns
    real rf64_write_time [0:63];
    real rf64_read_time [0:63];

    function automatic bit rf64_apart(input real first, input real second);
        return (first > second ? first - second : second - first) > core_period - 0.001;
    endfunction

    // core side
    bit          sampled_enable [4] = '{0, 0, 0, 0};
    bit          rf128_read_done = 1'b0;
    bit          rf128_read_seen = 1'b0;
    logic [63:0] rf128_expected = 64'd0;

    always @(posedge core_clock) begin
        bit         write_enable;
        bit         read_enable;
        logic [6:0] write_address;
        logic [6:0] read_address;
        bit         small_enable;
        logic [5:0] small_address;
        real        next_edge;

        // what this edge saw
        sampled_enable[RF128_WRITE] = rf128_write_enable;
        sampled_enable[RF128_READ] = rf128_read_enable;
        sampled_enable[RF64_WRITE] = rf64_write_enable;
        rf128_read_done = rf128_read_enable && rf128_written[rf128_read_address];
        if (rf128_read_enable) begin
            rf128_expected = rf128_reference[rf128_read_address];
            rf128_read_seen = rf128_written[rf128_read_address];
        end
        if (rf128_write_enable) begin
            rf128_reference[rf128_write_address] = rf128_write_data;
            rf128_written[rf128_write_address] = 1'b1;
        end
        if (rf64_write_enable) begin
            rf64_reference[rf64_write_address] = rf64_write_data;
            rf64_written[rf64_write_address] = 1'b1;
        end

        // next 128x64 cycle
        write_enable = driving && next_enable(RF128_WRITE);
        read_enable = driving && next_enable(RF128_READ);
        write_address = 7'($urandom);
        read_address = 7'($urandom);
        while (write_enable && read_enable && read_address == write_address)
            read_address = 7'($urandom);
        rf128_write_enable <= write_enable;
        rf128_write_address <= write_address;
        rf128_write_data <= random_word();
        rf128_read_enable <= read_enable;
        rf128_read_address <= read_address;

        // next 64x64 write, kept a core cycle away from any read of the word
        next_edge = $realtime + core_period;
        small_enable = driving && next_enable(RF64_WRITE);
        small_address = 6'($urandom);
        while (!rf64_apart(next_edge, rf64_read_time[small_address]))
            small_address = 6'($urandom);
        if (small_enable)
            rf64_write_time[small_address] = next_edge;
        rf64_write_enable <= small_enable;
        rf64_write_address <= small_address;
        rf64_write_data <= random_word();
    end

    // link side
    bit          rf64_read_done = 1'b0;
    bit          rf64_read_seen = 1'b0;
    logic [63:0] rf64_expected = 64'd0;

    always @(posedge link_clock) begin
        bit         read_enable;
        logic [5:0] read_address;
        real        next_edge;

        sampled_enable[RF64_READ] = rf64_read_enable;
        rf64_read_done = rf64_read_enable && rf64_written[rf64_read_address];
        if (rf64_read_enable) begin
            rf64_expected = rf64_reference[rf64_read_address];
            rf64_read_seen = rf64_written[rf64_read_address];
        end

        next_edge = $realtime + link_period;
        read_enable = driving && next_enable(RF64_READ);
        read_address = 6'($urandom);
        while (!rf64_apart(next_edge, rf64_write_time[read_address]))
            read_address = 6'($urandom);
        if (read_enable)
            rf64_read_time[read_address] = next_edge;
        rf64_read_enable <= read_enable;
        rf64_read_address <= read_address;
    end

    // macro clock edges
    integer window_edges [4] = '{0, 0, 0, 0};

    always @(posedge u_rf128.u_ram.wclk) window_edges[RF128_WRITE]++;
    always @(posedge u_rf128.u_ram.rclk) window_edges[RF128_READ]++;
    always @(posedge u_rf64.u_ram.wclk) window_edges[RF64_WRITE]++;
    always @(posedge u_rf64.u_ram.rclk) window_edges[RF64_READ]++;

    // edge count of each source cycle
    integer cycles_seen [4] = '{0, 0, 0, 0};
    integer edge_misses [4] = '{0, 0, 0, 0};
    integer edge_total [4] = '{0, 0, 0, 0};
    integer enabled_total [4] = '{0, 0, 0, 0};
    integer low_run [4] = '{0, 0, 0, 0};
    integer high_run [4] = '{0, 0, 0, 0};
    integer longest_low [4] = '{0, 0, 0, 0};
    integer longest_high [4] = '{0, 0, 0, 0};
    integer single_highs [4] = '{0, 0, 0, 0};

    task automatic close_cycle(input integer pin);
        integer expected_edges;

        expected_edges = sampled_enable[pin] ? 1 : 0;
        cycles_seen[pin]++;
        if (window_edges[pin] != expected_edges) begin
            edge_misses[pin]++;
            if (edge_misses[pin] <= 4)
                $display("  %s: %0d edges in the cycle ending at %0.4f ns, enable %0d",
                         pin_name[pin], window_edges[pin], $realtime, expected_edges);
        end
        edge_total[pin] += window_edges[pin];
        enabled_total[pin] += expected_edges;
        window_edges[pin] = 0;

        if (sampled_enable[pin]) begin
            high_run[pin]++;
            low_run[pin] = 0;
            if (high_run[pin] > longest_high[pin])
                longest_high[pin] = high_run[pin];
        end else begin
            if (high_run[pin] == 1)
                single_highs[pin]++;
            high_run[pin] = 0;
            low_run[pin]++;
            if (low_run[pin] > longest_low[pin])
                longest_low[pin] = low_run[pin];
        end
    endtask

    // read data, right after a read and in every cycle without one
    integer rf128_reads = 0;
    integer rf128_read_misses = 0;
    integer rf128_holds = 0;
    integer rf128_hold_misses = 0;
    integer rf64_reads = 0;
    integer rf64_read_misses = 0;
    integer rf64_holds = 0;
    integer rf64_hold_misses = 0;

    always @(negedge core_clock) begin
        close_cycle(RF128_WRITE);
        close_cycle(RF128_READ);
        close_cycle(RF64_WRITE);

        if (rf128_read_done) begin
            rf128_reads++;
            if (rf128_read_data !== rf128_expected) begin
                rf128_read_misses++;
                if (rf128_read_misses <= 4)
                    $display("  rf128 read at %0.4f ns gave %h, expected %h", $realtime, rf128_read_data, rf128_expected);
            end
        end else if (rf128_read_seen) begin
            rf128_holds++;
            if (rf128_read_data !== rf128_expected) begin
                rf128_hold_misses++;
                if (rf128_hold_misses <= 4)
                    $display("  rf128 read data at %0.4f ns moved to %h without a read, held %h",
                             $realtime, rf128_read_data, rf128_expected);
            end
        end
    end

    always @(negedge link_clock) begin
        close_cycle(RF64_READ);

        if (rf64_read_done) begin
            rf64_reads++;
            if (rf64_read_data !== rf64_expected) begin
                rf64_read_misses++;
                if (rf64_read_misses <= 4)
                    $display("  rf64 read at %0.4f ns gave %h, expected %h", $realtime, rf64_read_data, rf64_expected);
            end
        end else if (rf64_read_seen) begin
            rf64_holds++;
            if (rf64_read_data !== rf64_expected) begin
                rf64_hold_misses++;
                if (rf64_hold_misses <= 4)
                    $display("  rf64 read data at %0.4f ns moved to %h without a read, held %h",
                             $realtime, rf64_read_data, rf64_expected);
            end
        end
    end

    // results
    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit condition, input string label, input string detail);
        if (condition) begin
            passed++;
            $display("check %s: pass (%s)", label, detail);
        end else begin
            failed++;
            $display("check %s: FAIL (%s)", label, detail);
        end
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("core_period_ns=%f", core_period));
        void'($value$plusargs("link_period_ns=%f", link_period));
        void'($value$plusargs("link_phase_ns=%f", link_phase));
        void'($urandom(seed));

        // From +any_start every variable without an initial value starts where the simulator's
        // random reset puts it, the wrappers' check registers too. Those judge their pin from the
        // third edge of its clock, so the design's assertions are held off until then. The
        // macros' words count only once written.
        any_start = $test$plusargs("any_start");
        if (any_start)
            $assertoff;
        for (int address = 0; address < 128; address++) begin
            rf128_reference[address] = 64'd0;
            rf128_written[address] = !any_start;
        end
        for (int address = 0; address < 64; address++) begin
            rf64_reference[address] = 64'd0;
            rf64_written[address] = !any_start;
            rf64_write_time[address] = -1.0e6;
            rf64_read_time[address] = -1.0e6;
        end

        $display("core %0.4f ns, link %0.4f ns from %0.4f ns, seed %0d, %0d core cycles",
                 core_period, link_period, link_phase, seed, cycles);

        fork
            forever #(core_period / 2.0) core_clock = ~core_clock;
            begin
                #(link_phase);
                forever #(link_period / 2.0) link_clock = ~link_clock;
            end
        join_none

        if (any_start) begin
            repeat (2) @(posedge link_clock);
            @(negedge link_clock);
            $asserton;
            $display("design assertions on at %0.4f ns", $realtime);
        end

        repeat (cycles) @(posedge core_clock);
        driving = 1'b0;
        repeat (4) @(posedge link_clock);
        repeat (2) @(negedge link_clock);
        repeat (2) @(negedge core_clock);

        for (int pin = 0; pin < 4; pin++) begin
            check(cycles_seen[pin] > 0 && edge_misses[pin] == 0, {pin_name[pin], " edges by cycle"},
                  $sformatf("%0d of %0d cycles wrong", edge_misses[pin], cycles_seen[pin]));
            check(edge_total[pin] == enabled_total[pin] && enabled_total[pin] > 0, {pin_name[pin], " edge total"},
                  $sformatf("%0d edges, %0d enabled cycles", edge_total[pin], enabled_total[pin]));
            check(longest_low[pin] >= 24 && longest_high[pin] >= 8 && single_highs[pin] > 0,
                  {pin_name[pin], " patterns"},
                  $sformatf("longest idle %0d, longest burst %0d, %0d single cycles",
                            longest_low[pin], longest_high[pin], single_highs[pin]));
        end
        check(rf128_reads > 0 && rf128_read_misses == 0, "rf128 read data",
              $sformatf("%0d of %0d reads wrong", rf128_read_misses, rf128_reads));
        check(rf128_holds > 0 && rf128_hold_misses == 0, "rf128 read data held",
              $sformatf("%0d of %0d idle cycles wrong", rf128_hold_misses, rf128_holds));
        check(rf64_reads > 0 && rf64_read_misses == 0, "rf64 read data",
              $sformatf("%0d of %0d reads wrong", rf64_read_misses, rf64_reads));
        check(rf64_holds > 0 && rf64_hold_misses == 0, "rf64 read data held",
              $sformatf("%0d of %0d idle cycles wrong", rf64_hold_misses, rf64_holds));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $display("BENCH FAIL");
            $fatal(1, "register-file gates failed");
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
