  function automatic bit is_apb_edge_test(input string name);
    return name == "switch_end_rate_write" || name == "presetn_first_access";
  endfunction

  // bus driver
  logic [31:0] bus_data = 32'd0;
  logic bus_error = 1'b0;

  // the caller holds the lock, so that the bench's master stays idle. transfers in a row keep apb_psel
  // high and take two cycles each.
  task automatic bus_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              input logic [3:0] strobe);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? data : 32'd0;
    apb_pstrb = write ? strobe : 4'd0;
    @(posedge pclk);
    #(APB_DELAY);
    apb_penable = 1'b1;
    @(negedge pclk);
    bus_data = apb_prdata;
    bus_error = apb_pslverr;
    if (apb_pready !== 1'b1)
      fail("apb_pready low in an access phase");
    @(posedge pclk);
    #(APB_DELAY);
  endtask

  task automatic bus_idle(input int cycles);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'd0;
    apb_pstrb = 4'd0;
    repeat (cycles) begin
      @(posedge pclk);
      #(APB_DELAY);
    end
  endtask

  function automatic int cycles_since(input realtime opened);
    return int'(($realtime - opened) / period_p);
  endfunction

  function automatic logic [31:0] rate_bits(input bit rate);
    return rate ? CORE_RATE | LINK_RATE : 32'd0;
  endfunction

  // switch end

  // cycles count from the setup phase of the RATE write that starts the switch
  realtime switch_opened = 0.0;

  task automatic start_switch(input bit to_rate, input int gap);
    apb_lock();
    @(posedge pclk);
    #(APB_DELAY);
    switch_opened = $realtime;
    bus_transfer(1'b1, RATE_ADDR, 32'(to_rate), 4'hf);
    if (bus_error !== 1'b0)
      fail($sformatf("RATE write of %0d that starts a switch answered pslverr %b", to_rate, bus_error));
    hold_ports_after_write(neighbour_rate, 0.0);
    bus_idle(gap);
  endtask

  function automatic int transfer_limit(input bit to_rate);
    return int'(switch_bound(neighbour_rate, to_rate) / (2.0 * period_p)) + 8;
  endfunction

  // STATUS reads until PAUSED
  task automatic switch_status_reads(input bit to_rate, input int gap);
    int cycle;
    int reads;
    int limit;
    limit = transfer_limit(to_rate);
    start_switch(to_rate, gap);
    reads = 0;
    do begin
      cycle = cycles_since(switch_opened);
      bus_transfer(1'b0, STATUS_ADDR, 32'd0, 4'd0);
      reads++;
      if (bus_error !== 1'b0 || (bus_data & (SWITCH_BUSY | PAUSED)) == 32'd0)
        fail($sformatf("switch to rate %0d: STATUS reads 0x%08h with pslverr %b, neither SWITCH_BUSY nor PAUSED, in a read set up %0d cycles after the RATE write",
                       to_rate, bus_data, bus_error, cycle));
      if (reads == limit)
        fail($sformatf("switch to rate %0d: PAUSED not read within %0d reads", to_rate, limit));
    end while ((bus_data & PAUSED) == 32'd0);
    bus_idle(0);
    apb_busy = 1'b0;
    $display("switch to rate %0d, STATUS reads from cycle %0d: %0d reads, PAUSED first in cycle %0d",
             to_rate, 2 + gap, reads, cycle);
  endtask

  // RATE writes until two after SWITCH_DONE
  task automatic switch_rate_writes(input bit to_rate, input int gap, input int first_kind);
    int cycle;
    int writes;
    int done_cycle;
    int after;
    int limit;
    logic [31:0] value;
    logic [3:0] strobe;
    limit = transfer_limit(to_rate);
    start_switch(to_rate, gap);
    writes = 0;
    done_cycle = -1;
    after = 0;
    while (after < 2) begin
      case ((writes + first_kind) % 4)
        0: begin value = 32'(to_rate); strobe = 4'hf; end
        1: begin value = 32'hffff_fffe | 32'(!to_rate); strobe = 4'b1110; end
        2: begin value = 32'(!to_rate); strobe = 4'hf; end
        default: begin value = 32'(!to_rate); strobe = 4'b0001; end
      endcase
      cycle = cycles_since(switch_opened);
      bus_transfer(1'b1, RATE_ADDR, value, strobe);
      writes++;
      if (bus_error !== 1'b1)
        fail($sformatf("switch to rate %0d: RATE write of 0x%08h, strobes %b, set up %0d cycles after the switching write, answered pslverr %b",
                       to_rate, value, strobe, cycle, bus_error));
      if (done_cycle >= 0)
        after++;
      else if (apb_irq === 1'b1)
        done_cycle = cycle;
      if (writes == limit)
        fail($sformatf("switch to rate %0d: apb_irq not high within %0d writes", to_rate, limit));
    end
    bus_idle(0);
    apb_busy = 1'b0;
    $display("switch to rate %0d, RATE writes from cycle %0d: %0d refused, apb_irq first seen after the write set up in cycle %0d",
             to_rate, 2 + gap, writes, done_cycle);
  endtask

  // resume, then no second switch
  task automatic resume_after_switch(input bit rate);
    int cycles;
    realtime start;
    neighbour_rate = rate;
    expect_reg(STATUS_ADDR, SWITCH_DONE | PAUSED | rate_bits(rate), '1, "STATUS at the end of a switch");
    expect_reg(RATE_ADDR, 32'(rate), '1, "RATE at the end of a switch");
    write_reg(CONTROL_ADDR, RESUME);
    core_hold = 1'b0;
    link_hold = 1'b0;
    write_reg(STATUS_ADDR, SWITCH_DONE);
    wait_irq(1'b0, 4.0 * period_p, "SWITCH_DONE cleared after a switch");

    cycles = 0;
    while (!(res_ready_seen[0] && res_ready_seen[1])) begin
      core_edge();
      cycles++;
      if (cycles > 32)
        fail("res_ready not high within 32 core cycles after RESUME");
    end
    start = $realtime;
    while ($realtime - start < switch_bound(rate, !rate)) begin
      core_edge();
      if (!(res_ready_seen[0] && res_ready_seen[1]))
        fail($sformatf("res_ready low again after RESUME at rate %0d", rate));
      if (apb_irq !== 1'b0)
        fail($sformatf("SWITCH_DONE set again after RESUME at rate %0d", rate));
    end
    expect_rates(rate, "rate after RESUME");
  endtask

  // one idle cycle or none after the switching write puts the transfers on either parity of cycles,
  // and the wait before it moves clk_a, clk_b and lnk_b against pclk
  task automatic switch_trials(input bit writes, input int trials);
    bit to_rate;
    for (int trial = 0; trial < trials; trial++) begin
      repeat (trial % 5)
        @(posedge pclk);
      to_rate = !neighbour_rate;
      if (writes)
        switch_rate_writes(to_rate, (trial / 2) % 2, (trial / 4) % 4);
      else
        switch_status_reads(to_rate, (trial / 2) % 2);
      resume_after_switch(to_rate);
    end
  endtask

  task automatic power_on_idle(input realtime lnk_a_ns, input realtime lnk_b_ns);
    @(posedge pclk);
    #(RESET_DELAY);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    presetn = 1'b0;
    neighbour_rate = 1'b0;
    period_lnk_a = lnk_a_ns;
    period_lnk_b = lnk_b_ns;
    #(POWER_ON_HOLD);
    power_on();
    write_reg(IRQ_ENABLE_ADDR, 32'h1);
  endtask

  task automatic run_switch_end_rate_write();
    watchdog_ns = 50000.0;
    power_on();
    write_reg(IRQ_ENABLE_ADDR, 32'h1);
    switch_trials(1'b0, 8);
    power_on_idle(period_lnk_a, period_lnk_b);
    switch_trials(1'b1, 16);

    // both link sources at 100 MHz, so that the switch completes later
    power_on_idle(10.0, 10.0);
    switch_trials(1'b0, 8);
    switch_trials(1'b1, 8);
  endtask

  // presetn release

  // presetn rises a quarter of a period after pclk edge e0. an opening of 1 puts the setup phase in the
  // last cycle of reset, and 0 puts the access phase there.
  task automatic release_with_transfer(input bit whole, input int opening, input bit write,
                                       input logic [11:0] addr, input logic [31:0] data);
    realtime start;
    apb_lock();
    @(posedge pclk);
    #(RESET_DELAY);
    start = $realtime;
    presetn = 1'b0;
    if (whole) begin
      core_rst_n = 1'b0;
      link_rst_n = 1'b0;
      neighbour_rate = 1'b0;
    end
    while ($realtime - start < (whole ? POWER_ON_HOLD : RESET_HOLD))
      @(posedge pclk);
    fork
      begin
        @(posedge clk_a);
        #(RESET_DELAY);
        core_rst_n = 1'b1;
      end
      begin
        @(posedge lnk_a);
        #(RESET_DELAY);
        link_rst_n = 1'b1;
      end
      begin
        @(posedge pclk);
        #(period_p / 4.0);
        presetn = 1'b1;
      end
      begin
        @(posedge pclk);
        repeat (opening)
          @(posedge pclk);
        #(APB_DELAY);
        bus_transfer(write, addr, data, 4'hf);
        bus_idle(0);
      end
    join
    apb_busy = 1'b0;
  endtask

  task automatic expect_bus(input logic [31:0] data, input logic error, input string what);
    if (bus_error !== error || bus_data !== data)
      fail($sformatf("%s: answered 0x%08h with pslverr %b, expected 0x%08h with pslverr %b",
                     what, bus_data, bus_error, data, error));
  endtask

  // transfers past the synchronizer of presetn
  task automatic transfers_in_reset();
    apb_lock();
    @(posedge pclk);
    #(RESET_DELAY);
    presetn = 1'b0;
    repeat (3)
      @(posedge pclk);
    #(APB_DELAY);
    bus_transfer(1'b1, RATE_ADDR, 32'h1, 4'hf);
    expect_bus(32'd0, 1'b1, "RATE write in reset");
    bus_transfer(1'b1, CONTROL_ADDR, COMMIT | RESUME, 4'hf);
    expect_bus(32'd0, 1'b1, "CONTROL write in reset");
    bus_transfer(1'b1, IRQ_ENABLE_ADDR, 32'hf, 4'hf);
    expect_bus(32'd0, 1'b1, "IRQ_ENABLE write in reset");
    bus_transfer(1'b0, ID_ADDR, 32'd0, 4'd0);
    expect_bus(32'd0, 1'b1, "ID read in reset");
    bus_transfer(1'b0, STATUS_ADDR, 32'd0, 4'd0);
    expect_bus(32'd0, 1'b1, "STATUS read in reset");
    bus_idle(0);
    @(posedge pclk);
    #(period_p / 4.0);
    presetn = 1'b1;
    repeat (4)
      @(posedge pclk);
    apb_busy = 1'b0;
  endtask

  // registers a switch's time later
  task automatic expect_untouched(input string what);
    expect_reg(STATUS_ADDR, 32'd0, '1, what);
    expect_reg(IRQ_ENABLE_ADDR, 32'd0, '1, what);
    #(switch_bound(1'b0, 1'b1));
    expect_reg(STATUS_ADDR, 32'd0, '1, what);
    expect_reg(RATE_ADDR, 32'd0, '1, what);
  endtask

  task automatic run_presetn_first_access();
    string what;
    bit whole;
    watchdog_ns = 20000.0;
    power_on();

    // first transfer out of reset
    for (int pass = 0; pass < 2; pass++) begin
      whole = pass == 0;
      what = whole ? "power-on" : "presetn";
      release_with_transfer(whole, 1, 1'b1, IRQ_ENABLE_ADDR, 32'h5);
      expect_bus(32'd0, 1'b0, {"IRQ_ENABLE write in the first cycle after ", what});
      expect_reg(IRQ_ENABLE_ADDR, 32'h5, '1, {"IRQ_ENABLE written in the first cycle after ", what});
      release_with_transfer(whole, 1, 1'b0, ID_ADDR, 32'd0);
      expect_bus(ID_RESET, 1'b0, {"ID read in the first cycle after ", what});
      expect_reg(STATUS_ADDR, 32'd0, '1, {"STATUS after ", what});
    end

    // access phase in the last cycle of reset
    release_with_transfer(1'b0, 0, 1'b1, RATE_ADDR, 32'h1);
    expect_bus(32'd0, 1'b1, "RATE write in the last cycle of presetn");
    expect_untouched("registers after a RATE write in the last cycle of presetn");
    release_with_transfer(1'b0, 0, 1'b1, IRQ_ENABLE_ADDR, 32'h5);
    expect_bus(32'd0, 1'b1, "IRQ_ENABLE write in the last cycle of presetn");
    expect_untouched("registers after an IRQ_ENABLE write in the last cycle of presetn");
    release_with_transfer(1'b0, 0, 1'b0, ID_ADDR, 32'd0);
    expect_bus(32'd0, 1'b1, "ID read in the last cycle of presetn");

    // access phases deep in reset
    transfers_in_reset();
    expect_untouched("registers after transfers in presetn");
    expect_reg(ID_ADDR, ID_RESET, '1, "ID after transfers in presetn");
  endtask

  initial
    fork
      forever begin @(test_go); if (test_label == "switch_end_rate_write") begin run_switch_end_rate_write(); -> test_end; end end
      forever begin @(test_go); if (test_label == "presetn_first_access") begin run_presetn_first_access(); -> test_end; end end
    join_none
