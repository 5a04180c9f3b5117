// Self-checking top-level testbench of rob_top
module rob_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rob_ref::*;

  // Register map
  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] INIT_PSN = 12'h008;
  localparam bit [11:0] INIT_CMD = 12'h00C;
  localparam bit [11:0] COUNT_PKT = 12'h010;
  localparam bit [11:0] COUNT_ACCEPT = 12'h014;
  localparam bit [11:0] COUNT_DUP = 12'h018;
  localparam bit [11:0] COUNT_OVERRUN = 12'h01C;
  localparam bit [11:0] COUNT_HOLEFILL = 12'h020;
  localparam bit [11:0] COUNT_ACK = 12'h024;
  localparam bit [11:0] COUNT_CPL = 12'h028;

  localparam int SWEEP_CYCLES = 128;

  // Ports
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         fab_tvalid = 1'b0;
  wire          fab_tready;
  logic [511:0] fab_tdata = '0;
  logic [63:0]  fab_tkeep = '0;
  logic         fab_tlast = 1'b0;
  wire          dma_valid;
  logic         dma_ready = 1'b0;
  wire  [511:0] dma_data;
  wire  [63:0]  dma_keep;
  wire  [63:0]  dma_addr;
  wire          dma_last;
  wire          ack_valid;
  logic         ack_ready = 1'b0;
  wire  [127:0] ack_desc;
  wire          cpl_valid;
  logic         cpl_ready = 1'b0;
  wire  [63:0]  cpl_data;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_awvalid = 1'b0;
  wire          axil_awready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_wvalid = 1'b0;
  wire          axil_wready;
  wire  [1:0]   axil_bresp;
  wire          axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [11:0]  axil_araddr = '0;
  logic         axil_arvalid = 1'b0;
  wire          axil_arready;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire          axil_rvalid;
  logic         axil_rready = 1'b0;

  rob_top dut (.*);

  model reference = new();

  string test_name = "workload";
  int    errors = 0;
  longint cycle = 0;
  longint watchdog_limit = 400000;
  real   period_ns = 0.943;
  int    period_ps;
  int    high_ps;

  // Clocks
  // reg_clk toggles on every rising edge of clk, so each of its rising edges is one of clk.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      reg_clk = !reg_clk;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Random numbers
  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic bit [511:0] random_beat();
    bit [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = random32();
    return value;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= 5) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void expect_equal(string what, bit [31:0] seen, bit [31:0] expected);
    if (seen !== expected)
      fail($sformatf("%s reads %h, expected %h", what, seen, expected));
  endfunction

  // Fabric driver and core-side monitor

  typedef struct {
    bit [511:0] data;
    bit [63:0]  keep;
    bit         last;
    int         gap;
  } fabric_beat_t;

  fabric_beat_t send_queue [$];
  bit     fabric_hold = 1'b0;
  bit     port_in_packet = 1'b0;
  bit     represent = 1'b0;

  // Output readiness: percent high, chance of keeping the last value, forced low
  int     dma_ready_pct = 100;
  int     ack_ready_pct = 100;
  int     cpl_ready_pct = 100;
  int     ready_keep_pct = 0;
  bit     dma_stall = 1'b0;
  bit     ack_stall = 1'b0;
  bit     cpl_stall = 1'b0;

  // Totals and figures
  longint beats_total = 0;
  longint headers_total = 0;
  longint acks_total = 0;
  longint cpls_total = 0;
  longint dma_beats_total = 0;
  longint last_activity = 0;
  longint max_latency = 0;
  realtime last_header_time = 0;
  longint release_cycle = 0;

  // Flow-init slot placement
  bit      init_watch = 1'b0;
  realtime init_armed_time = 0;
  int      init_watch_flow = 0;
  bit [23:0] init_watch_psn = '0;
  int      inits_placed = 0;
  bit      init_request = 1'b0;
  int      init_request_flow = 0;

  // Previous sample of every output
  int      core_reset_edges = 0;
  bit [2:0] core_reset_history = '0;
  bit      core_checks = 1'b0;
  bit      prev_live = 1'b0;
  logic    prev_dma_valid = 1'b0;
  logic    prev_dma_ready = 1'b0;
  logic [640:0] prev_dma = '0;
  logic    prev_ack_valid = 1'b0;
  logic    prev_ack_ready = 1'b0;
  logic [127:0] prev_ack = '0;
  logic    prev_cpl_valid = 1'b0;
  logic    prev_cpl_ready = 1'b0;
  logic [63:0] prev_cpl = '0;

  // Transfers by cycle from a chosen core reset release, four ports a cycle (dma, ACK, completion, fabric)
  bit      transfer_log_on = 1'b0;
  longint  transfer_log_base = 0;
  logic [640:0] transfer_log [longint];

  function automatic bit next_ready(bit current, int percent, bit stall);
    if (stall)
      return 1'b0;
    if (percent >= 100)
      return 1'b1;
    if (ready_keep_pct > 0 && chance(ready_keep_pct))
      return current;
    return chance(percent);
  endfunction

  // A cut packet's remaining beats are discarded, as the MAC does after a core reset
  function automatic void cut_packet();
    fabric_beat_t dropped;
    if (port_in_packet) begin
      while (send_queue.size() != 0) begin
        dropped = send_queue.pop_front();
        if (dropped.last)
          break;
      end
      port_in_packet = 1'b0;
    end
    represent = 1'b1;
  endfunction

  task automatic drive_fabric(bit accepted);
    if (fab_tvalid && !accepted && !represent)
      return;
    represent = 1'b0;
    if (!fabric_hold && send_queue.size() != 0 && send_queue[0].gap == 0) begin
      fab_tvalid <= 1'b1;
      fab_tdata <= send_queue[0].data;
      fab_tkeep <= send_queue[0].keep;
      fab_tlast <= send_queue[0].last;
    end else begin
      if (!fabric_hold && send_queue.size() != 0)
        send_queue[0].gap--;
      fab_tvalid <= 1'b0;
      fab_tdata <= {16{random32()}};
      fab_tkeep <= {random32(), random32()};
      fab_tlast <= random32() % 2 == 1;
    end
  endtask

  always @(posedge clk) begin
    bit accepted;
    longint latency;
    string fault;
    logic [640:0] dma_now;
    accepted = 1'b0;
    cycle++;
    dma_now = {dma_data, dma_keep, dma_addr, dma_last};

    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges == 1) begin
        cut_packet();
        init_watch = 1'b0;
      end
      if (fab_tready === 1'b1)
        fail("fab_tready high during core reset");
    end else begin
      if (core_reset_edges != 0)
        release_cycle = cycle;
      core_reset_edges = 0;

      // Flow-init slot position
      if (init_watch && $realtime > init_armed_time && fab_tready !== 1'b1) begin
        reference.flow_init(init_watch_flow, init_watch_psn);
        init_watch = 1'b0;
        inits_placed++;
      end
    end

    // Outputs cleared by a core reset
    // The registers take the reset at its third edge, which a sample sees three edges after
    // rst_n was low.
    if (core_checks && core_reset_history[2]) begin
      if (dma_valid !== 1'b0 || ack_valid !== 1'b0 || cpl_valid !== 1'b0)
        fail($sformatf("valid high in core reset (dma %b ack %b cpl %b)", dma_valid, ack_valid, cpl_valid));
      if (dma_now !== '0 || ack_desc !== '0 || cpl_data !== '0)
        fail("dma, ACK or completion data not cleared by core reset");
    end

    // Until then the ports keep to their handshakes
    if (rst_n || core_reset_edges <= 3) begin
      // Outputs hold while valid is low and until ready
      if (core_checks && prev_live) begin
        if (dma_valid !== 1'b1 && dma_now !== prev_dma)
          fail("dma_* changed while dma_valid was low");
        if (prev_dma_valid && !prev_dma_ready && (dma_valid !== 1'b1 || dma_now !== prev_dma))
          fail("dma beat withdrawn or changed before dma_ready");
        if (ack_valid !== 1'b1 && ack_desc !== prev_ack)
          fail("ack_desc changed while ack_valid was low");
        if (prev_ack_valid && !prev_ack_ready && (ack_valid !== 1'b1 || ack_desc !== prev_ack))
          fail("ACK descriptor withdrawn or changed before ack_ready");
        if (cpl_valid !== 1'b1 && cpl_data !== prev_cpl)
          fail("cpl_data changed while cpl_valid was low");
        if (prev_cpl_valid && !prev_cpl_ready && (cpl_valid !== 1'b1 || cpl_data !== prev_cpl))
          fail("completion withdrawn or changed before cpl_ready");
      end

      // Output transfers
      if (core_checks && dma_valid === 1'b1 && dma_ready) begin
        fault = reference.dma_transfer(dma_data, dma_keep, dma_addr, dma_last, cycle);
        if (fault != "")
          fail(fault);
        dma_beats_total++;
        last_activity = cycle;
      end
      if (core_checks && ack_valid === 1'b1 && ack_ready) begin
        fault = reference.ack_transfer(ack_desc, cycle, latency);
        if (fault != "")
          fail(fault);
        if (latency > max_latency)
          max_latency = latency;
        acks_total++;
        last_activity = cycle;
      end
      if (core_checks && cpl_valid === 1'b1 && cpl_ready) begin
        fault = reference.cpl_transfer(cpl_data, cycle);
        if (fault != "")
          fail(fault);
        cpls_total++;
        last_activity = cycle;
      end

      // Input transfer
      if (fab_tvalid && fab_tready === 1'b1) begin
        if (!port_in_packet) begin
          headers_total++;
          last_header_time = $realtime;
        end
        reference.beat(fab_tdata, fab_tkeep, fab_tlast, cycle);
        beats_total++;
        port_in_packet = !fab_tlast;
        void'(send_queue.pop_front());
        accepted = 1'b1;
        last_activity = cycle;
      end
    end

    // Model reset after the transfers of the third edge
    if (core_reset_edges == 3)
      reference.core_reset();

    if (transfer_log_on) begin
      if (dma_valid === 1'b1 && dma_ready)
        transfer_log[4 * (cycle - transfer_log_base)] = dma_now;
      if (ack_valid === 1'b1 && ack_ready)
        transfer_log[4 * (cycle - transfer_log_base) + 1] = 641'(ack_desc);
      if (cpl_valid === 1'b1 && cpl_ready)
        transfer_log[4 * (cycle - transfer_log_base) + 2] = 641'(cpl_data);
      if (fab_tvalid && fab_tready === 1'b1)
        transfer_log[4 * (cycle - transfer_log_base) + 3] = 641'(fab_tdata);
    end

    prev_live = rst_n || core_reset_edges <= 2;
    core_reset_history = {core_reset_history[1:0], !rst_n};
    prev_dma_valid = dma_valid;
    prev_dma_ready = dma_ready;
    prev_dma = dma_now;
    prev_ack_valid = ack_valid;
    prev_ack_ready = ack_ready;
    prev_ack = ack_desc;
    prev_cpl_valid = cpl_valid;
    prev_cpl_ready = cpl_ready;
    prev_cpl = cpl_data;

    drive_fabric(accepted);
    dma_ready <= next_ready(dma_ready, dma_ready_pct, dma_stall);
    ack_ready <= next_ready(ack_ready, ack_ready_pct, ack_stall);
    cpl_ready <= next_ready(cpl_ready, cpl_ready_pct, cpl_stall);
  end

  // Resets change on a clk edge through this driver
  logic core_reset_level = 1'b1;
  logic reg_reset_level = 1'b1;

  always @(posedge clk) begin
    rst_n <= core_reset_level;
    reg_rst_n <= reg_reset_level;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL %s: watchdog at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  // AXI4-Lite master and register-side monitor

  int      bready_pct = 100;
  int      rready_pct = 100;
  int      reg_reset_edges = 0;
  bit [2:0] reg_reset_history = '0;
  bit      reg_checks = 1'b0;
  bit      prev_reg_live = 1'b0;
  logic    prev_bvalid = 1'b0;
  logic    prev_bready = 1'b0;
  logic [1:0] prev_bresp = '0;
  logic    prev_rvalid = 1'b0;
  logic    prev_rready = 1'b0;
  logic [33:0] prev_r = '0;
  int      reg_edges_since_release = 8;
  bit      awready_seen = 1'b0;
  bit      wready_seen = 1'b0;
  bit      arready_seen = 1'b0;
  int      aw_open = 0;
  int      w_open = 0;
  int      ar_open = 0;
  realtime last_write_time = 0;
  bit      init_cmd_known = 1'b1;

  always @(posedge reg_clk) begin
    logic [33:0] r_now;
    r_now = {axil_rdata, axil_rresp};

    if (!reg_rst_n) begin
      reg_reset_edges++;
      awready_seen = 1'b0;
      wready_seen = 1'b0;
      arready_seen = 1'b0;
      if (reg_reset_edges == 1) begin
        reference.reg_reset();
        init_cmd_known = 1'b1;
        aw_open = 0;
        w_open = 0;
        ar_open = 0;
      end
      if (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1)
        fail("AXI4-Lite ready high during register reset");
      if (reg_checks && (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0))
        fail("bvalid or rvalid high in register reset");
    end else begin
      if (reg_reset_edges != 0)
        reg_edges_since_release = 0;
      reg_reset_edges = 0;
      if (reg_edges_since_release < 8) begin
        reg_edges_since_release++;
        if (axil_awready === 1'b1)
          awready_seen = 1'b1;
        if (axil_wready === 1'b1)
          wready_seen = 1'b1;
        if (axil_arready === 1'b1)
          arready_seen = 1'b1;
        if (reg_checks && reg_edges_since_release == 4 && !(awready_seen && wready_seen && arready_seen))
          fail("AXI4-Lite ready not high within 4 reg_clk cycles of register reset release");
      end
      if (reg_checks && prev_reg_live) begin
        if (axil_bvalid !== 1'b1 && axil_bresp !== prev_bresp)
          fail("axil_bresp changed while bvalid was low");
        if (prev_bvalid && !prev_bready && (axil_bvalid !== 1'b1 || axil_bresp !== prev_bresp))
          fail("write response withdrawn before bready");
        if (axil_rvalid !== 1'b1 && r_now !== prev_r)
          fail("axil_rdata or rresp changed while rvalid was low");
        if (prev_rvalid && !prev_rready && (axil_rvalid !== 1'b1 || r_now !== prev_r))
          fail("read response withdrawn or changed before rready");
      end
      if (reg_checks && axil_bvalid === 1'b1 && (aw_open == 0 || w_open == 0))
        fail("bvalid without an accepted write");
      if (reg_checks && axil_rvalid === 1'b1 && ar_open == 0)
        fail("rvalid without an accepted read");
      if (axil_bvalid === 1'b1 && axil_bready) begin
        if (axil_bresp !== 2'b00)
          fail($sformatf("bresp %b", axil_bresp));
        aw_open--;
        w_open--;
      end
      if (axil_rvalid === 1'b1 && axil_rready) begin
        if (axil_rresp !== 2'b00)
          fail($sformatf("rresp %b", axil_rresp));
        ar_open--;
      end
      if (axil_awvalid && axil_awready === 1'b1)
        aw_open++;
      if (axil_wvalid && axil_wready === 1'b1)
        w_open++;
      if (axil_arvalid && axil_arready === 1'b1)
        ar_open++;
    end

    // Responses cleared by a register reset
    // The registers take the reset at its third edge, which comes after the release of a reset of
    // the minimum length.
    if (reg_checks && reg_reset_history[2] && (axil_bresp !== '0 || r_now !== '0))
      fail("AXI4-Lite response outputs not cleared by register reset");

    prev_reg_live = reg_rst_n && !reg_reset_history[1];
    reg_reset_history = {reg_reset_history[1:0], !reg_rst_n};
    prev_bvalid = axil_bvalid;
    prev_bready = axil_bready;
    prev_bresp = axil_bresp;
    prev_rvalid = axil_rvalid;
    prev_rready = axil_rready;
    prev_r = r_now;

    axil_bready <= bready_pct >= 100 || chance(bready_pct);
    axil_rready <= rready_pct >= 100 || chance(rready_pct);
  end

  // Register shadow follows each accepted write
  function automatic void shadow_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
    bit [31:0] value;
    value = reference.register(addr);
    for (int i = 0; i < 4; i++)
      if (strb[i])
        value[8*i +: 8] = data[8*i +: 8];
    case (addr)
      CTRL: begin
        reference.enable = value[0];
        reference.ack_every = value[11:8];
      end
      STATUS:
        if (strb[2] && data[16])
          reference.dup_seen = 1'b0;
      INIT_PSN:
        reference.init_psn = value[23:0];
      INIT_CMD:
        reference.init_cmd = value[8:0];
      default: ;
    endcase
  endfunction

  // Tasks of the test thread drive inputs on the falling edge of clk. Verilator runs a
  // non-blocking assignment under an initial block as a blocking one, which would race the
  // design's flops on the rising edge.
  task automatic axil_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                            input int aw_delay, input int w_delay, output bit ok);
    bit aw_done;
    bit w_done;
    realtime aw_time;
    realtime w_time;
    int waited;
    aw_done = 1'b0;
    w_done = 1'b0;
    ok = 1'b0;
    fork
      begin
        repeat (aw_delay) @(posedge reg_clk);
        @(negedge clk);
        axil_awaddr = addr;
        axil_awvalid = 1'b1;
        waited = 0;
        forever begin
          @(posedge reg_clk);
          if (!reg_rst_n)
            break;
          if (axil_awready === 1'b1) begin
            aw_done = 1'b1;
            aw_time = $realtime;
            break;
          end
        end
        @(negedge clk);
        axil_awvalid = 1'b0;
        axil_awaddr = 12'(random32());
      end
      begin
        repeat (w_delay) @(posedge reg_clk);
        @(negedge clk);
        axil_wdata = data;
        axil_wstrb = strb;
        axil_wvalid = 1'b1;
        forever begin
          @(posedge reg_clk);
          if (!reg_rst_n)
            break;
          if (axil_wready === 1'b1) begin
            w_done = 1'b1;
            w_time = $realtime;
            break;
          end
        end
        @(negedge clk);
        axil_wvalid = 1'b0;
        axil_wdata = random32();
        axil_wstrb = 4'(random32());
      end
    join
    if (!aw_done || !w_done)
      return;

    // Accepted: shadow the write and arm a flow-init
    last_write_time = aw_time > w_time ? aw_time : w_time;
    shadow_write(addr, data, strb);
    if (addr == INIT_CMD && init_request) begin
      init_watch_flow = init_request_flow;
      init_watch_psn = reference.init_psn;
      init_armed_time = last_write_time;
      init_watch = 1'b1;
      init_request = 1'b0;
    end

    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n)
        return;
      if (axil_bvalid === 1'b1 && axil_bready)
        break;
      if (++waited > 400) begin
        fail($sformatf("no write response for %h", addr));
        return;
      end
    end
    ok = 1'b1;
  endtask

  task automatic axil_read(input bit [11:0] addr, input int ar_delay, output bit [31:0] data, output bit ok);
    bit ar_done;
    int waited;
    ok = 1'b0;
    ar_done = 1'b0;
    data = '0;
    repeat (ar_delay) @(posedge reg_clk);
    @(negedge clk);
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n)
        break;
      if (axil_arready === 1'b1) begin
        ar_done = 1'b1;
        break;
      end
    end
    @(negedge clk);
    axil_arvalid = 1'b0;
    axil_araddr = 12'(random32());
    if (!ar_done)
      return;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n)
        return;
      if (axil_rvalid === 1'b1 && axil_rready) begin
        data = axil_rdata;
        break;
      end
      if (++waited > 400) begin
        fail($sformatf("no read data for %h", addr));
        return;
      end
    end
    ok = 1'b1;
  endtask

  task automatic write_register(input bit [11:0] addr, input bit [31:0] data);
    bit ok;
    axil_write(addr, data, 4'hF, 0, 0, ok);
    if (!ok)
      fail($sformatf("write to %h not completed", addr));
  endtask

  task automatic read_register(input bit [11:0] addr, output bit [31:0] data);
    bit ok;
    axil_read(addr, 0, data, ok);
    if (!ok)
      fail($sformatf("read of %h not completed", addr));
  endtask

  task automatic check_register(input bit [11:0] addr, input bit [31:0] expected);
    bit [31:0] data;
    read_register(addr, data);
    expect_equal($sformatf("register %h", addr), data, expected);
  endtask

  // Every mapped register against the model, with the block quiet
  task automatic check_registers();
    bit [31:0] data;
    for (int addr = 0; addr <= 'h28; addr += 4) begin
      if (addr == INIT_CMD && !init_cmd_known)
        continue;
      if (addr == STATUS && !reference.dup_seen_known)
        continue;
      read_register(12'(addr), data);
      expect_equal($sformatf("register %h", addr), data, reference.register(12'(addr)));
    end
  endtask

  // Packets and traffic

  typedef struct {
    int        flow;
    bit [23:0] psn;
  } packet_id_t;

  bit [23:0]  sender_psn [512];
  packet_id_t spray [$];
  packet_id_t sent_history [$];
  int         recent_flows [4];

  // Traffic profile
  int flow_base = 0;
  int flow_span = 512;
  int flow_reuse_pct = 30;
  int single_pct = 50;
  int max_beats = 6;
  int dup_pct = 3;
  int overrun_pct = 1;
  int old_pct = 1;
  int gap_pct = 0;
  int max_gap = 3;
  int random_keep_pct = 10;
  int spray_depth = 12;
  int reserved_flow = -1;

  function automatic bit [63:0] lanes_below(int count);
    if (count >= 64)
      return '1;
    return (64'd1 << count) - 64'd1;
  endfunction

  // Host addresses with long runs of zeros or ones, so that borrows and carries travel far
  function automatic bit [63:0] host_address();
    bit [63:0] value;
    value = {random32(), random32()};
    case (below(8))
      0: value = value & ~(64'hFFFF_FFFF_FFFF_FFFF >> below(64));
      1: value = value | (64'hFFFF_FFFF_FFFF_FFFF >> below(64));
      2: value = value & (64'hFFFF_FFFF_FFFF_FFFF << below(64));
      3: value = value | ~(64'hFFFF_FFFF_FFFF_FFFF << below(64));
      4: value = 64'(below(64));
      default: ;
    endcase
    return value;
  endfunction

  task automatic queue_packet(input int flow, input bit [23:0] psn, input int beats, input int gap,
                              input bit zero_payload);
    fabric_beat_t item;
    bit [127:0] fields;
    fields[8:0] = 9'(flow);
    fields[15:9] = 7'(random32());
    fields[39:16] = psn;
    fields[55:40] = 16'(random32());
    fields[63:56] = 8'(random32());
    fields[127:64] = host_address();
    for (int i = 0; i < beats; i++) begin
      item.data = zero_payload ? '0 : random_beat();
      if (i == 0)
        item.data[127:0] = fields;
      item.last = i == beats - 1;
      item.keep = '1;
      if (chance(random_keep_pct))
        item.keep = {random32(), random32()};
      else if (item.last)
        item.keep = lanes_below(i == 0 ? 16 + below(49) : 1 + below(64));
      item.gap = i == 0 ? gap : 0;
      send_queue.push_back(item);
    end
  endtask

  task automatic queue_single(input int flow, input bit [23:0] psn);
    queue_packet(flow, psn, 1, 0, 1'b0);
  endtask

  function automatic void sender_sync();
    foreach (sender_psn[f])
      sender_psn[f] = reference.epsn[f];
    spray.delete();
    sent_history.delete();
    foreach (recent_flows[i])
      recent_flows[i] = flow_base + i % flow_span;
  endfunction

  function automatic int pick_flow();
    int flow;
    do begin
      if (chance(flow_reuse_pct)) begin
        flow = recent_flows[below(4)];
        // Neighbours in the other lanes of the same tracker word
        if (chance(25))
          flow = flow ^ (128 << below(2));
        if (flow < flow_base || flow >= flow_base + flow_span)
          flow = recent_flows[0];
      end else begin
        flow = flow_base + below(flow_span);
      end
    end while (flow == reserved_flow);
    return flow;
  endfunction

  task automatic queue_traffic(input int packets);
    packet_id_t id;
    int pick;
    int group;
    int flow;
    int beats;
    for (int n = 0; n < packets; n++) begin
      while (spray.size() < spray_depth) begin
        flow = pick_flow();
        group = 1 + below(4);
        for (int j = 0; j < group; j++) begin
          id.flow = flow;
          id.psn = sender_psn[flow] + 24'(j);
          spray.push_back(id);
        end
        sender_psn[flow] = sender_psn[flow] + 24'(group);
        recent_flows[below(4)] = flow;
      end
      pick = below(spray.size());
      id = spray[pick];
      spray.delete(pick);

      if (sent_history.size() != 0 && chance(dup_pct)) begin
        id = sent_history[below(sent_history.size())];
      end else if (chance(overrun_pct)) begin
        id.psn = sender_psn[id.flow] + 24'd128 + 24'(below(4000));
        spray.push_back(id);
        id.psn = sender_psn[id.flow] + 24'd128 + 24'(below(4000));
      end else if (chance(old_pct)) begin
        spray.push_back(id);
        id.psn = reference.epsn[id.flow] - 24'd1 - 24'(below(3000));
      end
      sent_history.push_back(id);
      if (sent_history.size() > 64)
        void'(sent_history.pop_front());

      beats = chance(single_pct) ? 1 : 2 + below(max_beats - 1);
      queue_packet(id.flow, id.psn, beats, chance(gap_pct) ? 1 + below(max_gap) : 0, 1'b0);
    end
  endtask

  // Waits

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent(input int limit);
    longint start;
    start = cycle;
    while (send_queue.size() != 0 || fab_tvalid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("input not taken: %0d beats left", send_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_quiet(input int limit);
    longint start;
    start = cycle;
    while (!(send_queue.size() == 0 && !fab_tvalid && reference.idle() && cycle - last_activity >= 24)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("block did not drain: %0d input beats, %0d dma beats, %0d ACKs, %0d completions pending",
                       send_queue.size(), reference.dma_expected.size(), reference.ack_expected.size(),
                       reference.cpl_expected.size()));
        return;
      end
    end
  endtask

  // fab_tready must stay low for the whole sweep after release
  task automatic wait_core_ready(input bit init_pending);
    longint start;
    start = cycle;
    while (!(rst_n && fab_tready === 1'b1)) begin
      @(posedge clk);
      if (cycle - start > 600) begin
        fail("fab_tready did not rise after core reset");
        return;
      end
    end
    if (cycle - release_cycle < SWEEP_CYCLES)
      fail($sformatf("fab_tready rose %0d cycles after core reset release, within the sweep",
                     cycle - release_cycle));
    if (!init_pending && cycle - release_cycle > 140)
      fail($sformatf("fab_tready rose %0d cycles after core reset release", cycle - release_cycle));
  endtask

  // Gated outputs at the assertion
  function automatic void check_reset_gates(input bit core, input bit regs);
    if (core && fab_tready !== 1'b0)
      fail("fab_tready did not fall when rst_n was asserted");
    if (regs && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0))
      fail("AXI4-Lite ready did not fall when reg_rst_n was asserted");
    if (regs && (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0))
      fail("axil_bvalid or axil_rvalid did not fall when reg_rst_n was asserted");
  endfunction

  // Both resets are asserted on a clk edge or mid-cycle and held for their minimum length
  task automatic apply_reset(input bit core, input bit regs, input bit mid_cycle);
    @(negedge clk);
    if (core)
      core_reset_level = 1'b0;
    if (regs)
      reg_reset_level = 1'b0;
    if (mid_cycle) begin
      rst_n = core_reset_level;
      reg_rst_n = reg_reset_level;
    end else begin
      @(posedge clk);
    end
    fabric_hold = 1'b0;
    #1ps;
    check_reset_gates(core, regs);
    if (mid_cycle) begin
      repeat (4) @(negedge clk);
      core_reset_level = 1'b1;
      reg_reset_level = 1'b1;
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end else begin
      repeat (3) @(posedge clk);
      @(negedge clk);
      core_reset_level = 1'b1;
      reg_reset_level = 1'b1;
      @(posedge clk);
    end
  endtask

  function automatic string placement_name(input bit before_edge);
    if (before_edge)
      return "1 ps before an edge";
    return "mid-cycle";
  endfunction

  // From a falling edge of clk, waits until 1 ps before the next rising edge
  task automatic wait_before_edge();
    #((period_ps - high_ps - 1) * 1ps);
  endtask

  // Asserts the resets in this instant, wherever it falls in the cycle, and holds them for
  // exactly their minimum length of 4 clk cycles
  task automatic pulse_reset(input bit core, input bit regs);
    if (core) begin
      core_reset_level = 1'b0;
      rst_n = 1'b0;
    end
    if (regs) begin
      reg_reset_level = 1'b0;
      reg_rst_n = 1'b0;
    end
    #1ps;
    check_reset_gates(core, regs);
    #((4 * period_ps - 1) * 1ps);
    if (core) begin
      core_reset_level = 1'b1;
      rst_n = 1'b1;
    end
    if (regs) begin
      reg_reset_level = 1'b1;
      reg_rst_n = 1'b1;
    end
  endtask

  // Flow-init

  task automatic wait_init_idle();
    bit [31:0] status;
    for (int i = 0; i < 100; i++) begin
      read_register(STATUS, status);
      if (!status[1] && !init_watch)
        return;
    end
    fail(init_watch ? "flow-init ran without a cycle of fab_tready low" : "STATUS.INIT_BUSY stuck at 1");
  endtask

  // The command is placed at the first cycle of fab_tready low after its write
  task automatic flow_init(input int flow, input bit [23:0] psn);
    bit ok;
    bit [31:0] status;
    if (reference.init_psn != psn)
      write_register(INIT_PSN, {8'd0, psn});
    init_request = 1'b1;
    init_request_flow = flow;
    fork
      axil_write(INIT_CMD, 32'(flow), 4'hF, 0, 0, ok);
      begin
        @(posedge reg_clk);
        read_register(STATUS, status);
        if (!status[1])
          fail("STATUS.INIT_BUSY 0 right after an INIT_CMD write");
      end
    join
    if (!ok)
      fail("INIT_CMD write not completed");
    init_request = 1'b0;

    // Outside the sweep the command is written back within 16 cycles of its response
    wait_cycles(16);
    read_register(STATUS, status);
    if (status[1])
      fail($sformatf("STATUS.INIT_BUSY still 1 more than 16 cycles after the response for flow %0d", flow));
  endtask

  task automatic set_ack_every(input int every);
    write_register(CTRL, 32'h1 | (32'(every) << 8));
  endtask

  // Workload: line rate, 512 flows, ACK_EVERY of 1, every output ready

  task automatic measure_window(output longint beats, output longint headers, output longint acks,
                                output bit saturated);
    longint beats_start;
    longint headers_start;
    longint acks_start;
    beats_start = beats_total;
    headers_start = headers_total;
    acks_start = acks_total;
    saturated = 1'b1;
    repeat (1000) begin
      @(posedge clk);
      if (send_queue.size() == 0)
        saturated = 1'b0;
    end
    beats = beats_total - beats_start;
    headers = headers_total - headers_start;
    acks = acks_total - acks_start;
  endtask

  task automatic test_workload();
    longint beats;
    longint headers;
    longint acks;
    longint mixed_beats;
    bit saturated;
    set_ack_every(1);
    sender_sync();

    // Mixed single- and multi-beat packets
    flow_reuse_pct = 30;
    single_pct = 40;
    max_beats = 6;
    dup_pct = 4;
    overrun_pct = 1;
    old_pct = 1;
    while (send_queue.size() < 1500)
      queue_traffic(1);
    while (beats_total < 200)
      @(posedge clk);
    measure_window(mixed_beats, headers, acks, saturated);
    if (!saturated)
      fail("workload input ran dry in the mixed window");
    $display("workload mixed window: %0d beats, %0d headers, %0d ACKs in 1000 cycles", mixed_beats, headers, acks);

    // Single-beat packets
    single_pct = 100;
    queue_traffic(1500);
    while (send_queue.size() > 1250)
      @(posedge clk);
    measure_window(beats, headers, acks, saturated);
    if (!saturated)
      fail("workload input ran dry in the single-beat window");
    $display("workload single-beat window: %0d beats, %0d headers, %0d ACKs in 1000 cycles", beats, headers, acks);

    wait_quiet(4000);
    check_registers();
    $display("workload: %0d packets (%0d accepted, %0d duplicates, %0d old duplicates, %0d overruns), widest SACK %0d ranges",
             reference.count_pkt, reference.verdicts[ACCEPTED], reference.verdicts[DUPLICATE],
             reference.verdicts[OLD_DUPLICATE], reference.verdicts[OVERRUN], reference.max_ranges);

    $display("FIGURE hdr_per_kcycle %0d", headers);
    $display("FIGURE beat_per_kcycle %0d", mixed_beats < beats ? mixed_beats : beats);
    $display("FIGURE ack_per_kcycle %0d", acks);
    $display("FIGURE ack_latency_cycles %0d", max_latency);
  endtask

  // Design-review cases

  // Back-to-back packets of one flow at spacings 1 to 5 (DR-4)
  task automatic case_same_flow_spacing();
    int flow;
    bit [23:0] base;
    for (int spacing = 1; spacing <= 5; spacing++) begin
      flow = 40 + spacing;
      base = reference.epsn[flow];
      queue_single(flow, base + 24'd1);
      for (int k = 1; k < spacing; k++)
        queue_single(60 + 8 * spacing + k, 24'd0);
      queue_single(flow, base);
      for (int k = 1; k < spacing; k++)
        queue_single(100 + 8 * spacing + k, 24'd0);
      queue_single(flow, base + 24'd3);
      queue_single(flow, base + 24'd2);
      queue_single(flow, base + 24'd2);
    end
    // Flows A, B, C, A
    queue_single(7, 24'd1);
    queue_single(9, 24'd0);
    queue_single(11, 24'd0);
    queue_single(7, 24'd0);
    wait_quiet(2000);
  endtask

  // Flows sharing a tracker word in other lanes, at slot distances 1 to 5 (DR-2)
  task automatic case_shared_word();
    int first;
    int second;
    for (int distance = 1; distance <= 5; distance++) begin
      for (int lane = 1; lane < 4; lane++) begin
        first = 5 + distance;
        second = first + 128 * lane;
        queue_single(first, reference.epsn[first] + 24'd1);
        for (int k = 1; k < distance; k++)
          queue_single(200 + k, 24'(k));
        queue_single(second, reference.epsn[second] + 24'd2);
        for (int k = 1; k < distance; k++)
          queue_single(210 + k, 24'(k));
        queue_single(first, reference.epsn[first]);
        queue_single(second, reference.epsn[second]);
        queue_single(first, reference.epsn[first] + 24'd1);
      end
      wait_quiet(1000);
    end
  endtask

  // ACK_EVERY of 2 and four back-to-back packets give two ACKs (DR-5)
  task automatic case_ack_every_two();
    longint acks_before;
    set_ack_every(2);
    acks_before = acks_total;
    for (int i = 0; i < 4; i++)
      queue_single(90, reference.epsn[90] + 24'(i));
    wait_quiet(1000);
    if (acks_total - acks_before != 2)
      fail($sformatf("ACK_EVERY 2: %0d ACKs for four packets, expected 2", acks_total - acks_before));
    set_ack_every(1);
  endtask

  // Head loss then 127 later packets, and one packet at offset 127, across the PSN wrap (DR-1)
  task automatic case_window_edge();
    bit [23:0] head;
    head = 24'hFF_FFC4;
    flow_init(77, head);
    wait_init_idle();
    for (int i = 1; i < 128; i++)
      queue_single(77, head + 24'(i));
    queue_single(77, head);
    queue_single(77, head + 24'd128 + 24'd127);
    queue_single(77, head + 24'd128 + 24'd128);
    queue_single(77, head + 24'd128 + 24'd1);
    wait_quiet(2000);
    if (reference.epsn[77] != head + 24'd128)
      fail("window edge case did not leave the expected PSN past the wrap");

    head = 24'hFF_FF9C;
    flow_init(78, head);
    wait_init_idle();
    queue_single(78, head + 24'd127);
    queue_single(78, head + 24'd128);
    queue_single(78, head + 24'd126);
    queue_single(78, head - 24'd1);
    queue_single(78, head + 24'h80_0000);
    queue_single(78, head + 24'h7F_FFFF);
    wait_quiet(2000);
  endtask

  // Flow-init against packets of the same flow, one header each cycle
  task automatic case_init_in_flight(input int beats_each, input int flow, input bit [23:0] new_psn);
    bit [23:0] old_psn;
    int placed;
    old_psn = reference.epsn[flow];
    placed = inits_placed;
    if (reference.init_psn != new_psn)
      write_register(INIT_PSN, {8'd0, new_psn});
    for (int i = 0; i < 48; i++) begin
      queue_packet(flow, old_psn + 24'(i), beats_each, 0, 1'b0);
      queue_packet(300 + i % 7, 24'(i), 1, 0, 1'b0);
      queue_packet(flow, new_psn + 24'(i), beats_each, 0, 1'b0);
      queue_packet(flow ^ 9'h080, reference.epsn[flow ^ 9'h080] + 24'(i), 1, 0, 1'b0);
    end
    while (send_queue.size() > 90 * beats_each)
      @(posedge clk);
    flow_init(flow, new_psn);
    wait_quiet(3000);
    wait_init_idle();
    if (inits_placed != placed + 1)
      fail("flow-init in flight was not placed");
  endtask

  // A command written during the sweep waits for its end, and a second one is ignored
  task automatic case_init_in_sweep();
    bit [31:0] status;
    bit ok;
    write_register(INIT_PSN, 32'h00_5A_F0_0D);
    wait_quiet(1000);
    fabric_hold = 1'b1;
    queue_single(127, 24'd0);
    queue_single(255, 24'd0);
    queue_single(20, 24'h5A_F00D);
    queue_single(21, 24'd0);
    apply_reset(1'b1, 1'b0, 1'b0);
    init_request = 1'b1;
    init_request_flow = 20;
    axil_write(INIT_CMD, 32'd20, 4'hF, 0, 0, ok);
    init_request = 1'b0;
    read_register(STATUS, status);
    expect_equal("STATUS in the sweep with a pending flow-init", status, 32'h3);
    write_register(INIT_PSN, 32'h0012_3456);
    axil_write(INIT_CMD, 32'd21, 4'hF, 0, 0, ok);
    reference.init_cmd = 9'd20;
    for (int i = 1; i < 6; i++) begin
      queue_single(20, 24'h5A_F00D + 24'(i));
      queue_single(21, 24'(i));
      queue_single(255, 24'(i));
    end
    wait_core_ready(1'b1);
    wait_quiet(2000);
    wait_init_idle();
    check_register(STATUS, 32'h0);
    check_register(INIT_CMD, 32'd20);
    check_register(INIT_PSN, 32'h0012_3456);
  endtask

  // A flow-init restarts the ACK count and clears the bitmap
  task automatic case_init_resets_count();
    set_ack_every(3);
    queue_single(33, reference.epsn[33] + 24'd2);
    queue_single(33, reference.epsn[33] + 24'd4);
    wait_quiet(1000);
    flow_init(33, 24'd1000);
    wait_init_idle();
    check_register(INIT_CMD, 32'd33);
    queue_single(33, 24'd1001);
    queue_single(33, 24'd1000);
    queue_single(33, 24'd999);
    queue_single(33, 24'd1003);
    wait_quiet(1000);
    set_ack_every(1);
  endtask

  // Counterexamples of the pipeline model: a write two slots back with an idle cycle
  // between, and a neighbour in the word just before
  task automatic case_pipeline_model();
    int flow;
    for (int idle = 0; idle <= 2; idle++) begin
      flow = 160 + idle;
      queue_single(flow, reference.epsn[flow] + 24'd1);
      queue_single(flow + 128, reference.epsn[flow + 128] + 24'd1);
      queue_packet(flow, reference.epsn[flow], 1, idle, 1'b0);
      queue_single(flow, reference.epsn[flow] + 24'd3);
      queue_packet(flow, reference.epsn[flow] + 24'd2, 1, idle, 1'b0);
    end
    wait_quiet(1000);
    for (int spacing = 1; spacing <= 3; spacing++) begin
      flow = 170 + spacing;
      queue_single(flow + 128, reference.epsn[flow + 128] + 24'd1);
      for (int k = 1; k < spacing; k++)
        queue_single(220 + k, 24'(k));
      queue_single(flow, reference.epsn[flow] + 24'd1);
      queue_single(flow + 128, reference.epsn[flow + 128]);
      queue_single(flow, reference.epsn[flow]);
    end
    wait_quiet(1000);

    // Passed bits are cleared, so PSN 133 is new once the window has moved past 5
    queue_single(180, 24'd5);
    for (int i = 0; i < 5; i++)
      queue_single(180, 24'(i));
    queue_single(180, 24'd133);
    queue_single(180, 24'd5);
    queue_single(180, 24'd6);
    wait_quiet(1000);
  endtask

  // A header of the flow one to four slots after its init slot
  task automatic case_init_spacing();
    int flow;
    for (int phase = 0; phase < 4; phase++) begin
      flow = 190 + phase;
      write_register(INIT_PSN, 32'd700 + 32'(phase));
      wait_quiet(1000);
      for (int k = 0; k < phase; k++)
        queue_single(230 + k, 24'(phase));
      for (int i = 0; i < 30; i++) begin
        queue_single(flow, 24'd700 + 24'(phase) + 24'(i));
        queue_single(flow ^ 9'h100, 24'(i));
        queue_single(235, 24'(i + 30 * phase));
        queue_single(236, 24'(i + 30 * phase));
      end
      wait_cycles(8);
      flow_init(flow, 24'd700 + 24'(phase));
      wait_quiet(2000);
      wait_init_idle();
    end
  endtask

  task automatic test_review();
    set_ack_every(1);
    case_same_flow_spacing();
    case_shared_word();
    case_ack_every_two();
    case_window_edge();
    case_init_resets_count();
    case_init_in_flight(1, 140, 24'd5000);
    case_init_in_flight(3, 141, 24'hFF_FFF0);
    case_init_in_sweep();
    case_pipeline_model();
    case_init_spacing();
    check_registers();
  endtask

  // Window classes, SACK ranges and the ACK count rule

  task automatic test_window();
    bit [23:0] base;
    set_ack_every(1);

    // Up to six ranges, and ranges touching offsets 1 and 127
    for (int i = 1; i <= 6; i++)
      queue_single(100, 24'(2 * i));
    queue_single(100, 24'd127);
    queue_single(100, 24'd1);
    queue_single(100, 24'd126);
    queue_single(100, 24'd0);
    for (int i = 0; i < 10; i++)
      queue_single(101, 24'(below(128)));
    wait_quiet(1000);

    // Up to five runs spread over the whole window, on flows that never see their expected PSN
    for (int flow = 384; flow < 512; flow++)
      for (int i = 2 + below(3); i >= 0; i--)
        queue_single(flow, 24'd1 + 24'(below(127)));
    wait_quiet(2000);

    // Runs packed into one or two blocks of eight offsets
    for (int flow = 301; flow < 384; flow++) begin
      int center;
      center = 1 + below(112);
      for (int i = 1 + below(6); i >= 0; i--)
        queue_single(flow, 24'(center + 2 * i));
      if (chance(50))
        queue_single(flow, 24'd1 + 24'(below(127)));
    end
    wait_quiet(2000);

    for (int flow = 160; flow < 300; flow++) begin
      int center;
      int spacing;
      center = chance(40) ? 1 + below(10) : 1 + below(100);
      spacing = 2 + below(2);
      for (int i = 1 + below(7); i >= 0; i--)
        queue_single(flow, 24'(center + spacing * i));
    end
    wait_quiet(2000);

    // Four or five runs split between the last block of eight offsets and the rest
    for (int top = 1; top <= 4; top++) begin
      for (int total = 4; total <= 5; total++) begin
        int flow;
        flow = 100 + 2 * top + total;
        flow_init(flow, 24'(random32()) & 24'hFF_FF80);
        wait_init_idle();
        for (int k = 0; k < top; k++)
          queue_single(flow, reference.init_psn + 24'd127 - 24'(2 * k));
        for (int k = 0; k < total - top; k++)
          queue_single(flow, reference.init_psn + 24'd1 + 24'(3 * k + below(3) * 20));
      end
    end
    wait_quiet(2000);

    // A duplicate at every bitmap index
    flow_init(115, 24'd64);
    wait_init_idle();
    for (int i = 1; i < 128; i++) begin
      queue_single(116, 24'(i));
      queue_single(116, 24'(i));
    end
    queue_single(115, 24'd128);
    queue_single(115, 24'd128);
    wait_quiet(2000);

    // Advances of many lengths from many starting points
    for (int i = 0; i < 18; i++) begin
      int length;
      int flow;
      flow = 120 + i % 4;
      length = i < 8 ? 1 << (i % 8) : 1 + below(127);
      base = reference.epsn[flow];
      for (int k = 1; k <= length; k++)
        queue_single(flow, base + 24'(k));
      queue_single(flow, base);
      wait_quiet(1000);
    end

    // Advances that wrap around the bitmap and stop at every index, each followed by five
    // runs whose last one ends at a chosen offset
    for (int stop = 0; stop < 128; stop++) begin
      int flow;
      int last_end;
      flow = 124 + stop % 4;
      base = {17'(random32()), 7'd127};
      flow_init(flow, base);
      wait_init_idle();
      for (int k = 1; k <= stop; k++)
        queue_single(flow, base + 24'(k));
      queue_single(flow, base);
      base = base + 24'(stop) + 24'd1;
      last_end = 10 + stop % 118;
      for (int k = 1; k <= 9; k += 2)
        queue_single(flow, base + 24'(last_end - k));
      wait_quiet(1000);
    end

    // Expected PSNs with every bit used, in every lane of the state macros
    for (int i = 0; i < 32; i++) begin
      int flow;
      flow = 128 * (i % 4) + 16 + i / 4;
      base = 24'(random32());
      flow_init(flow, base);
      wait_init_idle();
      queue_single(flow, base + 24'd1);
      queue_single(flow, base);
      queue_single(flow, base + 24'd3);
      queue_single(flow, base + 24'd2);
    end
    wait_quiet(1000);

    // Class boundaries of d = psn - epsn
    flow_init(102, 24'd1000);
    wait_init_idle();
    base = 24'd1000;
    queue_single(102, base + 24'd127);
    queue_single(102, base + 24'd128);
    queue_single(102, base + 24'h7F_FFFF);
    queue_single(102, base + 24'h80_0000);
    queue_single(102, base - 24'd1);
    queue_single(102, base + 24'd127);
    queue_single(102, base);
    queue_single(102, base);
    wait_quiet(1000);

    // Every class counts towards ACK_EVERY
    for (int every = 2; every <= 5; every++) begin
      set_ack_every(every);
      for (int i = 0; i < 12; i++) begin
        case (below(4))
          0: queue_single(103, reference.epsn[103] + 24'(i % 3));
          1: queue_single(103, reference.epsn[103] - 24'd5);
          2: queue_single(103, reference.epsn[103] + 24'd300);
          default: queue_single(104 + every, 24'(i));
        endcase
      end
      wait_quiet(1000);
    end
    // Two packets leave no ACK at ACK_EVERY 4, their two duplicates raise one
    set_ack_every(4);
    flow_init(112, 24'd4000);
    wait_init_idle();
    begin
      longint acks_before;
      acks_before = acks_total;
      queue_single(112, 24'd4000);
      queue_single(112, 24'd4001);
      wait_quiet(1000);
      if (acks_total != acks_before)
        fail("ACK raised by two arrivals at ACK_EVERY 4");
      queue_single(112, 24'd4000);
      queue_single(112, 24'd4001);
      wait_quiet(1000);
      if (acks_total != acks_before + 1)
        fail("two duplicates after two packets did not raise one ACK at ACK_EVERY 4");
    end

    set_ack_every(15);
    for (int i = 0; i < 40; i++)
      queue_single(110 + i % 3, 24'(i / 3));
    wait_quiet(1000);

    // Bursts of overruns and duplicates carry the low bits of their counters
    for (int i = 0; i < 520; i++)
      queue_single(113, reference.epsn[113] + 24'd200 + 24'(i));
    queue_single(114, 24'd1);
    for (int i = 0; i < 520; i++)
      queue_single(114, 24'd1);
    wait_quiet(2000);

    // Heavy duplicates, overruns and old duplicates in random traffic
    set_ack_every(3);
    sender_sync();
    flow_base = 96;
    flow_span = 64;
    dup_pct = 20;
    overrun_pct = 10;
    old_pct = 10;
    single_pct = 60;
    gap_pct = 20;
    queue_traffic(600);
    wait_quiet(6000);
    check_registers();
    $display("window: widest SACK %0d ranges", reference.max_ranges);
  endtask

  // Registers

  // Sticky DUP_SEEN against a W1C clear at offsets around the clear
  task automatic case_sticky_race();
    bit [31:0] status;
    bit ok;
    int offset;
    int results [64];
    int seen_clear;
    int seen_set;
    bit [23:0] duplicate;
    int previous;

    set_ack_every(1);
    queue_single(150, reference.epsn[150] + 24'd5);
    wait_quiet(1000);
    duplicate = reference.epsn[150] + 24'd5;
    foreach (results[k])
      results[k] = -1;

    for (int lead = -10; lead <= 6; lead++) begin
      queue_single(150, duplicate);
      wait_quiet(1000);
      fabric_hold = 1'b1;
      queue_single(150, duplicate);
      @(posedge reg_clk);
      fork
        begin
          if (lead < 0)
            repeat (-lead) @(posedge clk);
          axil_write(STATUS, 32'h0001_0000, 4'hF, 0, 0, ok);
        end
        begin
          if (lead > 0)
            repeat (lead) @(posedge clk);
          @(negedge clk);
          fabric_hold = 1'b0;
        end
      join
      wait_quiet(1000);
      read_register(STATUS, status);
      offset = $rtoi((last_header_time - last_write_time) / period_ns
                     + (last_header_time >= last_write_time ? 0.5 : -0.5));
      if (offset < -32 || offset > 31)
        fail($sformatf("duplicate landed %0d cycles from the clear", offset));
      else
        results[offset + 32] = status[16];
    end
    reference.dup_seen = 1'b1;
    write_register(STATUS, 32'h0001_0000);
    check_register(STATUS, 32'h0);

    // The outcome may change only once, from cleared to set, as the duplicate moves later
    seen_clear = 0;
    seen_set = 0;
    previous = 0;
    foreach (results[k]) begin
      if (results[k] < 0)
        continue;
      if (results[k] == 0 && previous == 1)
        fail($sformatf("DUP_SEEN lost a duplicate accepted %0d cycles from the clear", k - 32));
      previous = results[k];
      if (results[k] == 0)
        seen_clear++;
      else
        seen_set++;
    end
    if (seen_clear == 0 || seen_set == 0)
      fail("duplicate and clear offsets did not straddle the clear");
  endtask

  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] other;
    bit ok_write;
    bit ok_read;

    // Reset values
    check_register(CTRL, 32'h0000_0401);
    check_register(STATUS, 32'h0);
    check_register(INIT_PSN, 32'h0);
    check_register(INIT_CMD, 32'h0);
    check_registers();

    // Write strobes
    write_register(CTRL, 32'hFFFF_FFFF);
    check_register(CTRL, 32'h0000_0F01);
    axil_write(CTRL, 32'h0000_0000, 4'b0010, 0, 0, ok_write);
    check_register(CTRL, 32'h0000_0001);
    axil_write(CTRL, 32'hFFFF_F3FE, 4'b0001, 0, 0, ok_write);
    check_register(CTRL, 32'h0000_0000);
    axil_write(CTRL, 32'h0000_0201, 4'b1101, 0, 0, ok_write);
    check_register(CTRL, 32'h0000_0001);
    write_register(CTRL, 32'h0000_0401);
    axil_write(INIT_PSN, 32'hAABB_CCDD, 4'b0101, 0, 0, ok_write);
    check_register(INIT_PSN, 32'h00BB_00DD);
    axil_write(INIT_PSN, 32'h1122_3344, 4'b1010, 0, 0, ok_write);
    check_register(INIT_PSN, 32'h00BB_33DD);
    write_register(INIT_PSN, 32'hFFFF_FFFF);
    check_register(INIT_PSN, 32'h00FF_FFFF);

    // Address and data channels in either order
    axil_write(INIT_PSN, 32'h0012_3456, 4'hF, 0, 3, ok_write);
    check_register(INIT_PSN, 32'h0012_3456);
    axil_write(INIT_PSN, 32'h0065_4321, 4'hF, 3, 0, ok_write);
    check_register(INIT_PSN, 32'h0065_4321);
    axil_write(CTRL, 32'h0000_0301, 4'hF, 1, 0, ok_write);
    check_register(CTRL, 32'h0000_0301);
    axil_write(INIT_PSN, 32'h0000_0E00, 4'hF, 3, 0, ok_write);
    check_register(CTRL, 32'h0000_0301);
    check_register(INIT_PSN, 32'h0000_0E00);
    // W lines are ignored while wvalid is low, even with the address taken
    @(negedge clk);
    axil_wdata = 32'h0;
    axil_wstrb = 4'hF;
    fork
      axil_write(CTRL, 32'h0000_0301, 4'hF, 0, 8, ok_write);
      begin
        repeat (4) @(posedge reg_clk);
        axil_read(CTRL, 0, data, ok_read);
        expect_equal("CTRL with its write address taken and no data", data, 32'h0000_0301);
      end
    join
    axil_write(CTRL, 32'h0000_0601, 4'hF, 0, 3, ok_write);
    init_request = 1'b1;
    init_request_flow = 256;
    axil_write(INIT_CMD, 32'h0000_0100, 4'hF, 3, 0, ok_write);
    init_request = 1'b0;
    wait_init_idle();
    queue_single(256, 24'h00_0E00);
    check_register(CTRL, 32'h0000_0601);

    // Unmapped and read-only addresses
    for (int i = 0; i < 9; i++) begin
      bit [11:0] addr;
      case (i)
        0: addr = 12'h02C;
        1: addr = 12'h030;
        2: addr = 12'h0FC;
        3: addr = 12'h100;
        4: addr = 12'h400;
        5: addr = 12'h800;
        6: addr = 12'h808;
        7: addr = 12'h810;
        default: addr = 12'hFFC;
      endcase
      write_register(addr, 32'hFFFF_FFFF);
      check_register(addr, 32'h0);
    end
    write_register(COUNT_PKT, 32'hFFFF_FFFF);
    write_register(COUNT_ACK, 32'h1234_5678);
    write_register(STATUS, 32'h0000_0003);
    check_registers();

    // ACK_EVERY of 0 acts as 1
    set_ack_every(0);
    for (int i = 0; i < 6; i++)
      queue_single(60 + i % 2, 24'(i / 2));
    wait_quiet(1000);

    // ACK_EVERY 15 counts across every class
    set_ack_every(15);
    for (int i = 0; i < 32; i++)
      queue_single(62, 24'(i % 20));
    for (int i = 0; i < 6; i++)
      queue_single(63, 24'(i));
    wait_quiet(1000);
    check_registers();

    // A count already past a lowered ACK_EVERY raises an ACK at the next arrival
    set_ack_every(3);
    queue_single(63, 24'd6);
    queue_single(63, 24'd7);
    wait_quiet(1000);

    // Sticky DUP_SEEN: a clear while 0, a set, a clear masked by wstrb, a clear
    set_ack_every(1);
    write_register(STATUS, 32'h0001_0000);
    check_register(STATUS, 32'h0);
    queue_single(62, reference.epsn[62] - 24'd1);
    wait_quiet(1000);
    check_register(STATUS, 32'h0001_0000);
    axil_write(STATUS, 32'h0001_0000, 4'b1011, 0, 0, ok_write);
    check_register(STATUS, 32'h0001_0000);
    axil_write(STATUS, 32'hFFFE_FFFF, 4'hF, 0, 0, ok_write);
    check_register(STATUS, 32'h0001_0000);

    // A read together with a W1C returns the value before the clear
    fork
      axil_write(STATUS, 32'h0001_0000, 4'hF, 0, 0, ok_write);
      axil_read(STATUS, 0, data, ok_read);
    join
    expect_equal("STATUS read together with its clear", data, 32'h0001_0000);
    check_register(STATUS, 32'h0);

    // Read and write of one register together: old or new value
    fork
      axil_write(CTRL, 32'h0000_0501, 4'hF, 0, 0, ok_write);
      axil_read(CTRL, 0, data, ok_read);
    join
    if (data != 32'h0000_0101 && data != 32'h0000_0501)
      fail($sformatf("CTRL read together with a write returned %h", data));
    fork
      axil_write(INIT_PSN, 32'h0000_0777, 4'hF, 2, 0, ok_write);
      axil_read(COUNT_PKT, 1, other, ok_read);
    join
    expect_equal("COUNT_PKT read beside a write", other, reference.count_pkt);
    check_register(INIT_PSN, 32'h0000_0777);
    check_register(CTRL, 32'h0000_0501);

    // ENABLE low holds the input between packets
    write_register(CTRL, 32'h0000_0100);
    wait_cycles(4);
    for (int i = 0; i < 4; i++)
      queue_packet(64 + i, 24'd0, 2, 0, 1'b0);
    begin
      longint headers_before;
      headers_before = headers_total;
      wait_cycles(60);
      if (headers_total != headers_before)
        fail("header accepted while CTRL.ENABLE was 0");
    end
    write_register(CTRL, 32'h0000_0101);
    wait_quiet(1000);

    // ENABLE low in mid-packet: the packet finishes whenever the block takes it
    queue_packet(70, 24'd0, 6, 0, 1'b0);
    queue_packet(71, 24'd0, 6, 0, 1'b0);
    wait_cycles(2);
    write_register(CTRL, 32'h0000_0100);
    wait_cycles(4);
    begin
      longint beats_before;
      beats_before = beats_total;
      wait_cycles(40);
      if (beats_total != beats_before)
        fail("beat accepted 4 or more cycles after CTRL.ENABLE was written 0");
    end
    write_register(CTRL, 32'h0000_0101);
    wait_quiet(1000);

    case_sticky_race();

    // Counters after all of it, and AXI4-Lite backpressure
    bready_pct = 40;
    rready_pct = 40;
    check_registers();
    bready_pct = 100;
    rready_pct = 100;
  endtask

  // Backpressure on every output

  // cpl_ready low with the completion FIFO nearly full, two packets behind a stalled dma_ready
  task automatic case_completion_reservation();
    for (int fill = 4; fill <= 12; fill++) begin
      cpl_stall = 1'b1;
      for (int i = 0; i < fill; i++)
        queue_single(400 + i, reference.epsn[400 + i] + 24'(0));
      wait_sent(500);
      wait_cycles(20);
      dma_stall = 1'b1;
      queue_single(420, reference.epsn[420]);
      queue_single(421, reference.epsn[421]);
      wait_sent(500);
      wait_cycles(20);
      dma_stall = 1'b0;
      wait_cycles(30);
      cpl_stall = 1'b0;
      wait_quiet(1000);
    end
  endtask

  // Long completion stalls at one single-beat packet per cycle (DR-3)
  task automatic case_completion_stalls();
    single_pct = 100;
    gap_pct = 0;
    queue_traffic(400);
    repeat (4) begin
      wait_cycles(40 + below(40));
      cpl_stall = 1'b1;
      wait_cycles(60 + below(120));
      cpl_stall = 1'b0;
    end
    wait_quiet(3000);
  endtask

  // Long ACK stalls with every packet acknowledged
  task automatic case_ack_stalls();
    set_ack_every(1);
    single_pct = 100;
    queue_traffic(300);
    repeat (3) begin
      wait_cycles(30 + below(40));
      ack_stall = 1'b1;
      wait_cycles(50 + below(100));
      ack_stall = 1'b0;
    end
    wait_quiet(3000);
  endtask

  // Counter reads during traffic never run ahead of the model and never fall
  task automatic case_counter_reads();
    bit [31:0] count;
    bit [31:0] previous;
    previous = '0;
    queue_traffic(200);
    repeat (12) begin
      read_register(COUNT_PKT, count);
      if (count > reference.count_pkt || count < previous)
        fail($sformatf("COUNT_PKT read %0d during traffic, model %0d, earlier read %0d",
                       count, reference.count_pkt, previous));
      previous = count;
    end
    wait_quiet(12000);
  endtask

  task automatic test_stalls();
    int percents [5] = '{30, 50, 70, 90, 100};
    sender_sync();
    flow_reuse_pct = 40;
    dup_pct = 5;
    overrun_pct = 2;
    old_pct = 2;

    case_completion_reservation();
    case_completion_stalls();
    case_ack_stalls();

    for (int segment = 0; segment < 10; segment++) begin
      dma_ready_pct = percents[below(5)];
      ack_ready_pct = percents[below(5)];
      cpl_ready_pct = percents[below(5)];
      bready_pct = percents[below(4)];
      rready_pct = percents[below(4)];
      ready_keep_pct = below(3) * 40;
      single_pct = below(101);
      max_beats = 2 + below(8);
      gap_pct = below(3) * 20;
      set_ack_every(1 + below(4));
      queue_traffic(150);
      if (segment % 2 == 1)
        case_counter_reads();
      wait_quiet(12000);
      check_registers();
    end
    dma_ready_pct = 100;
    ack_ready_pct = 100;
    cpl_ready_pct = 100;
    ready_keep_pct = 0;
  endtask

  // Resets in mid-traffic and across register transfers

  // A core reset cuts a packet of zero payload, which must not be parsed as a header
  task automatic case_cut_packet();
    for (int cut = 1; cut <= 3; cut++) begin
      queue_single(255, reference.epsn[255] + 24'd1);
      queue_single(255, reference.epsn[255]);
      queue_packet(31, reference.epsn[31], 6, 0, 1'b1);
      queue_single(255, 24'd0);
      queue_single(0, 24'd3);
      while (!port_in_packet)
        @(posedge clk);
      wait_cycles(cut - 1);
      apply_reset(1'b1, 1'b0, cut == 2);
      wait_core_ready(1'b0);
      wait_quiet(2000);
      check_registers();
    end
  endtask

  // A core reset while every output is valid with its ready high. A first run without the reset
  // records every transfer, then two runs from the same start take the reset mid-cycle and 1 ps
  // before an edge, and must transfer exactly as the first one through the third edge.
  task automatic case_core_reset_outputs();
    string port_names [3] = '{"dma", "ACK", "completion"};
    fabric_beat_t traffic [$];
    logic [640:0] baseline [longint];
    longint point;
    longint first_beat;
    longint key;
    bit found;
    string where;

    set_ack_every(1);
    flow_base = 0;
    flow_span = 64;
    single_pct = 100;
    dup_pct = 0;
    overrun_pct = 0;
    old_pct = 0;
    gap_pct = 0;
    point = -1;
    for (int run = 0; run < 3; run++) begin
      // Every run starts from a core reset with the same traffic waiting at the port
      wait_quiet(3000);
      fabric_hold = 1'b1;
      @(posedge reg_clk);
      apply_reset(1'b1, 1'b0, 1'b0);
      if (run == 0) begin
        sender_sync();
        queue_traffic(200);
        traffic = send_queue;
      end else begin
        send_queue = traffic;
      end
      wait_cycles(2);
      transfer_log.delete();
      transfer_log_base = release_cycle;
      transfer_log_on = 1'b1;

      if (run == 0) begin
        wait_quiet(3000);
        transfer_log_on = 1'b0;
        baseline = transfer_log;

        // Reset point, with all four ports transferring at the next edge and the outputs at the two after
        first_beat = -1;
        foreach (baseline[k])
          if (first_beat < 0 && k % 4 == 0)
            first_beat = k / 4;
        found = 1'b0;
        for (longint at = first_beat + 20; first_beat >= 0 && at < first_beat + 200 && !found; at++) begin
          found = baseline.exists(4 * (at + 1) + 3);
          for (int step = 1; step <= 3; step++)
            for (int port = 0; port < 3; port++)
              found &= baseline.exists(4 * (at + step) + port);
          if (found)
            point = at;
        end
        if (!found) begin
          fail("no cycle in which every output transferred on three edges in a row");
          return;
        end
        continue;
      end

      where = placement_name(run == 2);
      while (cycle - transfer_log_base < point)
        @(negedge clk);
      if (run == 2)
        wait_before_edge();
      pulse_reset(1'b1, 1'b0);
      wait_core_ready(1'b0);
      wait_quiet(3000);
      transfer_log_on = 1'b0;

      for (int step = 1; step <= 3; step++)
        for (int port = 0; port < 3; port++) begin
          key = 4 * (point + step) + port;
          if (!transfer_log.exists(key))
            fail($sformatf("core reset %s: no %s transfer at edge %0d, where the run without the reset has one",
                           where, port_names[port], step));
          else if (transfer_log[key] !== baseline[key])
            fail($sformatf("core reset %s: %s transfer at edge %0d differs from the run without the reset",
                           where, port_names[port], step));
        end
      if (transfer_log.exists(4 * (point + 1) + 3))
        fail($sformatf("core reset %s: fabric beat taken at the first edge", where));
    end
    transfer_log.delete();
  endtask

  // A register reset while a write response and a read response wait with their readies high,
  // and then with both channels idle and their readies high
  task automatic case_register_reset_outputs();
    bit [31:0] data;
    bit ok_write;
    bit ok_read;
    for (int placement = 0; placement < 2; placement++) begin
      wait_cycles(10);
      @(posedge reg_clk);
      fork
        axil_write(INIT_PSN, 32'h0000_0ABC, 4'hF, 0, 0, ok_write);
        axil_read(COUNT_PKT, 0, data, ok_read);
        begin
          do
            @(negedge clk);
          while (axil_bvalid !== 1'b1 || axil_rvalid !== 1'b1);
          if (placement == 1) begin
            @(negedge clk);
            wait_before_edge();
          end
          if (!axil_bready || !axil_rready)
            fail("bready or rready low with both responses waiting");
          pulse_reset(1'b0, 1'b1);
        end
      join

      // Idle channels
      wait_cycles(10);
      @(posedge reg_clk);
      @(negedge clk);
      if (placement == 1) begin
        @(negedge clk);
        wait_before_edge();
      end
      if (axil_awready !== 1'b1 || axil_wready !== 1'b1 || axil_arready !== 1'b1)
        fail("AXI4-Lite ready low with the channels idle");
      pulse_reset(1'b0, 1'b1);
    end
    wait_cycles(10);
    check_registers();
  endtask

  // STATUS read back to back, with the reg_clk edge at which each read took its data
  bit        status_train_stop = 1'b0;
  realtime   status_taken [$];
  bit [31:0] status_read [$];

  task automatic status_train(input int delay);
    realtime taken;
    repeat (delay) @(posedge reg_clk);
    while (!status_train_stop) begin
      @(negedge clk);
      axil_araddr = STATUS;
      axil_arvalid = 1'b1;
      do
        @(posedge reg_clk);
      while (axil_arready !== 1'b1);
      taken = $realtime;
      @(negedge clk);
      axil_arvalid = 1'b0;
      axil_araddr = 12'(random32());

      // rvalid rises at the edge that takes the data
      forever begin
        @(posedge reg_clk);
        if (axil_rvalid === 1'b1)
          break;
        taken = $realtime;
      end
      status_taken.push_back(taken);
      status_read.push_back(axil_rdata);
    end
  endtask

  // A flow-init command cut by a core reset in each clk cycle from its bvalid to past its end,
  // mid-cycle and 1 ps before the edge. It must run after the sweep exactly when INIT_BUSY read 1
  // at the first reg_clk edge after the assertion, and otherwise leave its flow swept.
  task automatic case_init_reset_sweep();
    localparam int FLOW = 53;
    localparam bit [23:0] PSN = 24'h40_0000;
    bit ok;
    bit busy;
    bit sweep_seen;
    bit ran;
    bit done;
    bit [1:0] outcomes;
    bit [31:0] count;
    realtime first_edge;
    realtime sweep_end;
    int index;
    int offset;
    string where;

    set_ack_every(1);
    write_register(INIT_PSN, {8'd0, PSN});
    outcomes = '0;
    for (int point = 0; point < 40; point++) begin
      offset = point / 2;
      where = $sformatf("rst_n asserted %s in cycle %0d after bvalid of INIT_CMD",
                        placement_name(point % 2 == 1), offset);
      wait_quiet(1000);
      status_taken.delete();
      status_read.delete();
      status_train_stop = 1'b0;
      index = -1;
      busy = 1'b0;

      // The write raises bvalid two reg_clk edges after it starts, and the train takes data at
      // every third edge. The train's start lines a read up with the first edge after the assertion.
      @(posedge reg_clk);
      fork
        axil_write(INIT_CMD, FLOW, 4'hF, 0, 0, ok);
        status_train((offset + 2) / 2 % 3);
        begin
          do
            @(negedge clk);
          while (axil_bvalid !== 1'b1);
          repeat (offset)
            @(negedge clk);
          if (point % 2 == 1)
            wait_before_edge();
          fork
            pulse_reset(1'b1, 1'b0);
            begin
              @(posedge reg_clk);
              first_edge = $realtime;
            end
          join

          foreach (status_taken[i])
            if (status_taken[i] == first_edge)
              index = i;
          if (index < 0)
            fail($sformatf("%s: no STATUS read took its data at the first reg_clk edge after it", where));
          else
            busy = status_read[index][1];
          outcomes[busy] = 1'b1;

          // The packet waits at the port through the sweep
          if (busy)
            reference.flow_init(FLOW, PSN);
          queue_single(FLOW, PSN);
          wait_core_ready(busy);

          // Reads go on until both busy bits read 0 after the sweep
          for (int waited = 0; waited < 400; waited++) begin
            sweep_seen = 1'b0;
            done = 1'b0;
            foreach (status_read[i])
              if (status_taken[i] >= first_edge) begin
                if (status_read[i][0])
                  sweep_seen = 1'b1;
                else if (sweep_seen && !status_read[i][1])
                  done = 1'b1;
              end
            if (done)
              break;
            @(negedge clk);
          end
          status_train_stop = 1'b1;
        end
      join

      // INIT_BUSY from the assertion on
      sweep_seen = 1'b0;
      sweep_end = -1;
      ran = 1'b0;
      for (int i = index; i >= 0 && i < status_read.size(); i++) begin
        if (status_read[i][0])
          sweep_seen = 1'b1;
        else if (sweep_seen && sweep_end < 0)
          sweep_end = status_taken[i];
        if (busy && !ran && !status_read[i][1]) begin
          ran = 1'b1;
          if (sweep_end < 0)
            fail($sformatf("%s: INIT_BUSY read 0 before the sweep ended", where));
        end else if (status_read[i][1] && (!busy || ran)) begin
          fail($sformatf("%s: INIT_BUSY read 1 after the command had ended", where));
        end
        if (busy && !ran && sweep_end >= 0 && $rtoi((status_taken[i] - sweep_end) / period_ns + 0.5) > 16)
          fail($sformatf("%s: INIT_BUSY still 1 more than 16 cycles after SWEEP_BUSY read 0", where));
      end
      if (index >= 0 && (sweep_end < 0 || busy && !ran))
        fail($sformatf("%s: STATUS reads did not show the end of the sweep and of the command", where));

      // Accepted and placed on the command's state, or an overrun on the swept state
      wait_quiet(2000);
      read_register(COUNT_ACCEPT, count);
      expect_equal($sformatf("%s with INIT_BUSY %0d then: COUNT_ACCEPT after PSN %h", where, busy, PSN),
                   count, 32'(busy));
      read_register(COUNT_OVERRUN, count);
      expect_equal($sformatf("%s with INIT_BUSY %0d then: COUNT_OVERRUN after PSN %h", where, busy, PSN),
                   count, 32'(!busy));
    end
    if (outcomes != 2'b11)
      fail("the reset points did not straddle the end of the flow-init command");
  endtask

  // Whole reg_clk cycles from one reg_clk edge to another
  function automatic int reg_clk_cycles(realtime from, realtime to);
    return $rtoi((to - from) / (2.0 * period_ns) + (to >= from ? 0.5 : -0.5));
  endfunction

  // INIT_BUSY in the STATUS reads taken after a response edge. It may fall once, must read 0 from
  // 9 reg_clk cycles on (16 clk cycles after bvalid), and with starts_high must read 1 for two cycles.
  function automatic bit busy_shape(realtime response, bit starts_high);
    bit fell;
    int offset;
    fell = 1'b0;
    foreach (status_taken[i]) begin
      offset = reg_clk_cycles(response, status_taken[i]);
      if (offset <= 0)
        continue;
      if (status_read[i][1] && (fell || offset >= 9))
        return 1'b0;
      if (!status_read[i][1] && starts_high && offset <= 2)
        return 1'b0;
      fell |= !status_read[i][1];
    end
    return 1'b1;
  endfunction

  // INIT_BUSY of each STATUS read after a response edge, with its offset in reg_clk cycles
  function automatic string busy_trace(realtime response);
    string trace;
    trace = "";
    foreach (status_taken[i])
      if (status_taken[i] > response) begin
        if (trace != "")
          trace = {trace, ", "};
        trace = {trace, $sformatf("%0d at %0d", status_read[i][1], reg_clk_cycles(response, status_taken[i]))};
      end
    return trace;
  endfunction

  // A second INIT_CMD write with its handshakes on each reg_clk edge from the first one at which the
  // channel is free to well past the end of the first command, and STATUS read at every third edge
  // in each of three phases. The second write is judged on the INIT_BUSY read taken at its response
  // edge, or on the latest read before it when that one reads 0, and may go either way otherwise.
  task automatic case_init_back_to_back();
    localparam int FIRST = 400;
    localparam int SECOND = 401;
    bit ok_first;
    bit ok_second;
    bit [23:0] psn;
    bit [31:0] command;
    realtime first_response;
    realtime handshake;
    realtime response;
    int latest;
    int before_handshake;
    int start;
    int offset;
    int end_offset;
    int earliest_start;
    int latest_start;
    bit decided;
    bit expected;
    bit placed;
    bit ran;
    bit ignored;
    bit late_start_seen;
    bit [1:0] outcomes;
    longint completions;
    string where;
    string packet;
    string outcome;

    end_offset = 1000;
    earliest_start = 1000;
    latest_start = -1000;
    late_start_seen = 1'b0;
    outcomes = '0;
    for (int trial = 0; trial < 24; trial++) begin
      // The packet sent afterwards at this PSN is an overrun unless the second command ran
      wait_quiet(1000);
      psn = reference.epsn[SECOND] + 24'h40_0000;
      if (reference.init_psn != psn)
        write_register(INIT_PSN, {8'd0, psn});
      status_taken.delete();
      status_read.delete();
      status_train_stop = 1'b0;
      handshake = 0;
      response = 0;

      // The second write starts trial / 3 reg_clk edges after the first one completes
      @(posedge reg_clk);
      fork
        begin
          axil_write(INIT_CMD, FIRST, 4'hF, 0, 0, ok_first);
          axil_write(INIT_CMD, SECOND, 4'hF, trial / 3, trial / 3, ok_second);
        end
        status_train(trial % 3);

        // Handshake and response edges of the second write
        begin
          int address_handshakes;
          int data_handshakes;
          int responses;
          bit bvalid_before;
          realtime edge_before;
          address_handshakes = 0;
          data_handshakes = 0;
          responses = 0;
          bvalid_before = 1'b0;
          edge_before = $realtime;
          for (int edges = 0; edges < 80; edges++) begin
            @(posedge reg_clk);
            if (axil_awvalid && axil_awready === 1'b1) begin
              address_handshakes++;
              if (address_handshakes == 2 && $realtime > handshake)
                handshake = $realtime;
            end
            if (axil_wvalid && axil_wready === 1'b1) begin
              data_handshakes++;
              if (data_handshakes == 2 && $realtime > handshake)
                handshake = $realtime;
            end
            if (axil_bvalid === 1'b1 && !bvalid_before) begin
              responses++;
              if (responses == 1)
                first_response = edge_before;
              else
                response = edge_before;
            end
            bvalid_before = axil_bvalid === 1'b1;
            edge_before = $realtime;
            if (responses == 2 && reg_clk_cycles(response, $realtime) >= 12)
              break;
          end
          if (responses != 2)
            fail($sformatf("%0d responses to two INIT_CMD writes", responses));
          status_train_stop = 1'b1;
        end
      join
      if (!ok_first || !ok_second) begin
        fail("INIT_CMD writes back to back not completed");
        return;
      end

      // The read taken at the second response edge, or the latest before it, from the first command on
      latest = -1;
      before_handshake = -1;
      foreach (status_taken[i]) begin
        if (status_taken[i] <= first_response)
          continue;
        if (status_taken[i] <= response)
          latest = i;
        if (status_taken[i] <= handshake)
          before_handshake = i;
        offset = reg_clk_cycles(first_response, status_taken[i]);
        if (offset < end_offset && !status_read[i][1])
          end_offset = offset;
      end
      decided = latest >= 0 && (status_taken[latest] == response || !status_read[latest][1]);
      expected = latest >= 0 && !status_read[latest][1];
      if (before_handshake >= 0 && !status_read[before_handshake][1]) begin
        decided = 1'b1;
        expected = 1'b1;
      end
      start = reg_clk_cycles(first_response, handshake);
      earliest_start = start < earliest_start ? start : earliest_start;
      latest_start = start > latest_start ? start : latest_start;
      where = $sformatf("second INIT_CMD write taken %0d and answered %0d reg_clk cycles after the first response, STATUS phase %0d",
                        start, reg_clk_cycles(first_response, response), trial % 3);

      // Outcome at the ports, then a packet at INIT_PSN for the second flow
      read_register(INIT_CMD, command);
      reference.flow_init(FIRST, psn);
      if (command == SECOND)
        reference.flow_init(SECOND, psn);
      // The register shadow took both writes
      reference.init_cmd = command == SECOND ? 9'(SECOND) : 9'(FIRST);
      completions = cpls_total;
      queue_single(SECOND, psn);
      wait_quiet(1000);
      placed = cpls_total != completions;

      ran = command == SECOND && placed && busy_shape(response, 1'b1);
      ignored = command == FIRST && !placed && busy_shape(first_response, 1'b0);
      packet = "dropped";
      if (placed)
        packet = "placed";
      outcome = "was ignored";
      if (ran)
        outcome = "ran";
      if (!ran && !ignored) begin
        fail($sformatf("%s: INIT_CMD reads %0d, packet at INIT_PSN %s, INIT_BUSY %s cycles after the first response, neither a run nor an ignored write",
                       where, command, packet, busy_trace(first_response)));
        continue;
      end
      if (decided && ran != expected)
        fail($sformatf("%s: INIT_BUSY read %0d at or before the response edge, but the command %s",
                       where, !expected, outcome));
      if (decided)
        outcomes[ran] = 1'b1;
      if (decided && ran && before_handshake >= 0 && status_read[before_handshake][1])
        late_start_seen = 1'b1;
    end

    if (earliest_start > end_offset - 2 || latest_start < end_offset + 2)
      fail($sformatf("second INIT_CMD writes taken %0d to %0d reg_clk cycles after the first response, INIT_BUSY first read 0 at %0d",
                     earliest_start, latest_start, end_offset));
    if (outcomes != 2'b11)
      fail("second INIT_CMD writes were not both run and ignored where INIT_BUSY decided it");
    if (!late_start_seen)
      fail("no second INIT_CMD write taken while INIT_BUSY read 1 was seen to run");
  endtask

  // Readies that a reset gates, three times fab_tready for rst_n
  function automatic logic [2:0] gated_readies(input bit core);
    if (core)
      return {3{fab_tready}};
    return {axil_awready, axil_wready, axil_arready};
  endfunction

  function automatic string ready_text(input bit core);
    if (core)
      return $sformatf("fab_tready %b", fab_tready);
    return $sformatf("axil_awready %b, axil_wready %b, axil_arready %b", axil_awready, axil_wready, axil_arready);
  endfunction

  // A reset pulse from 100 ps after an edge of its domain's clock for a quarter of that clock's
  // period. No edge samples it, so the gated readies must read 0 at the next two edges and rise
  // after the second, with the domain running on.
  task automatic glitch_reset(input bit core);
    string name;
    int domain_ps;
    int width_ps;
    bit [2:0] history;
    name = core ? "rst_n" : "reg_rst_n";
    domain_ps = core ? period_ps : 2 * period_ps;
    width_ps = domain_ps / 4;
    if (core)
      @(posedge clk);
    else
      @(posedge reg_clk);
    #100ps;
    if (gated_readies(core) !== 3'b111)
      fail($sformatf("%s before a %s pulse between edges", ready_text(core), name));

    // The port is driven directly, and the edge driver's level stays high
    if (core)
      rst_n = 1'b0;
    else
      reg_rst_n = 1'b0;
    #1ps;
    if (gated_readies(core) !== 3'b000)
      fail($sformatf("%s 1 ps into a %s pulse between edges", ready_text(core), name));
    #((width_ps - 1) * 1ps);
    if (core)
      rst_n = 1'b1;
    else
      reg_rst_n = 1'b1;

    // Readies 1 ps before the next two edges and 1 ps after the second
    #((domain_ps - 100 - width_ps - 1) * 1ps);
    if (gated_readies(core) !== 3'b000)
      fail($sformatf("%s at the first edge after a %s pulse between edges", ready_text(core), name));
    #(domain_ps * 1ps);
    if (gated_readies(core) !== 3'b000)
      fail($sformatf("%s at the second edge after a %s pulse between edges", ready_text(core), name));
    #2ps;
    if (gated_readies(core) !== 3'b111)
      fail($sformatf("%s after the second edge after a %s pulse between edges", ready_text(core), name));

    // The reset monitor must not have counted it at any of the last three edges
    history = core ? core_reset_history : reg_reset_history;
    if (history != 3'b000)
      fail($sformatf("%s pulse between edges was sampled by an edge (%b)", name, history));
  endtask

  // Each reset pulsed between two edges with the ports idle and the readies high. Nothing may be
  // reset. The counters, STATUS and the configuration keep their values, and no sweep runs.
  task automatic case_reset_glitch();
    localparam int FLOW = 20;
    localparam bit [23:0] PSN = 24'h5A_5A5A;
    bit [11:0] watched [8] = '{STATUS, COUNT_PKT, COUNT_ACCEPT, COUNT_DUP, COUNT_OVERRUN, COUNT_HOLEFILL,
                               COUNT_ACK, COUNT_CPL};
    bit [31:0] snapshot [8];
    bit [31:0] data;
    bit [31:0] control;
    bit watching;
    bit sweep_seen;
    bit ready_dropped;

    // Core pulse after traffic
    sender_sync();
    queue_traffic(30);
    wait_quiet(3000);
    foreach (watched[i])
      read_register(watched[i], snapshot[i]);
    glitch_reset(1'b1);

    // No sweep starts, so fab_tready stays high and SWEEP_BUSY reads 0
    watching = 1'b1;
    sweep_seen = 1'b0;
    ready_dropped = 1'b0;
    fork
      begin
        repeat (SWEEP_CYCLES + 16) begin
          @(posedge clk);
          if (fab_tready !== 1'b1)
            ready_dropped = 1'b1;
        end
        watching = 1'b0;
      end
      while (watching) begin
        read_register(STATUS, data);
        if (data[0])
          sweep_seen = 1'b1;
      end
    join
    if (ready_dropped)
      fail("fab_tready fell again after a rst_n pulse between edges");
    if (sweep_seen)
      fail("SWEEP_BUSY read 1 after a rst_n pulse between edges");
    foreach (watched[i]) begin
      read_register(watched[i], data);
      expect_equal($sformatf("register %h after a rst_n pulse between edges", watched[i]), data, snapshot[i]);
    end
    queue_traffic(30);
    wait_quiet(3000);
    check_registers();

    // Register pulse with CTRL, INIT_PSN and INIT_CMD away from their reset values
    set_ack_every(2);
    flow_init(FLOW, PSN);
    sender_sync();
    control = reference.register(CTRL);
    wait_cycles(10);
    glitch_reset(1'b0);
    check_register(CTRL, control);
    check_register(INIT_PSN, {8'd0, PSN});
    check_register(INIT_CMD, FLOW);

    // The core still runs with ACK_EVERY of 2
    queue_traffic(30);
    wait_quiet(3000);
    check_registers();
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit ok_write;
    bit ok_read;
    bit core;
    bit regs;
    int operation;
    int offset;
    bit [23:0] psn_written;

    case_core_reset_outputs();
    case_register_reset_outputs();
    case_init_reset_sweep();
    case_init_back_to_back();

    reserved_flow = 300;
    set_ack_every(1);
    sender_sync();
    flow_base = 0;
    flow_span = 24;
    single_pct = 40;
    max_beats = 4;
    dup_pct = 5;
    overrun_pct = 1;
    old_pct = 1;
    gap_pct = 10;

    case_cut_packet();

    // Every reset against every kind of transfer at every clk offset
    for (int iteration = 0; iteration < 96; iteration++) begin
      core = iteration % 3 != 1;
      regs = iteration % 3 != 0;
      operation = (iteration / 3) % 4;
      offset = iteration / 12;

      // A register reset must not change how the core runs, so ACK_EVERY is 4 around one
      wait_quiet(3000);
      if (regs)
        set_ack_every(4);
      else
        set_ack_every(1 + below(6));
      if (iteration % 4 == 0) begin
        dma_ready_pct = 70;
        cpl_ready_pct = 70;
        ack_ready_pct = 70;
      end else begin
        dma_ready_pct = 100;
        cpl_ready_pct = 100;
        ack_ready_pct = 100;
      end
      sender_sync();
      queue_traffic(40);
      wait_cycles(10 + below(30));
      if (send_queue.size() < 16)
        queue_traffic(8);

      // A transfer between the clocks, then the reset a few clk cycles into it
      fork
        begin
          case (operation)
            0: axil_write(INIT_CMD, 32'd300, 4'hF, 0, 0, ok_write);
            1: axil_write(STATUS, 32'h0001_0000, 4'hF, 0, 0, ok_write);
            2: axil_read(COUNT_DUP, 0, data, ok_read);
            default: axil_write(CTRL, reference.register(CTRL), 4'hF, 0, 0, ok_write);
          endcase
        end
        begin
          @(posedge reg_clk);
          repeat (offset) @(posedge clk);
          if (operation == 1)
            reference.dup_seen_known = 1'b0;
          apply_reset(core, regs, iteration % 5 == 4);
        end
      join

      // Accesses in the first cycle after the reset ends
      psn_written = 24'(random32());
      fork
        axil_write(INIT_PSN, {8'd0, psn_written}, 4'hF, 0, 0, ok_write);
        axil_read(core ? COUNT_PKT : CTRL, 0, data, ok_read);
      join
      if (!ok_write || !ok_read)
        fail("AXI4-Lite access after reset not completed");
      if (core)
        expect_equal("COUNT_PKT right after core reset", data, 32'h0);
      else
        expect_equal("CTRL right after register reset", data, 32'h0000_0401);
      check_register(INIT_PSN, {8'd0, psn_written});
      if (core)
        wait_core_ready(operation == 0);
      wait_init_idle();
      queue_traffic(30);
      wait_quiet(3000);
      check_registers();
      if (!reference.dup_seen_known) begin
        write_register(STATUS, 32'h0001_0000);
        reference.dup_seen_known = 1'b1;
        check_register(STATUS, 32'h0);
      end
    end
    dma_ready_pct = 100;
    cpl_ready_pct = 100;
    ack_ready_pct = 100;

    // A second core reset, then a register reset, in the middle of the sweep
    for (int second = 0; second < 2; second++) begin
      wait_quiet(3000);
      queue_traffic(20);
      wait_cycles(5);
      apply_reset(1'b1, 1'b0, 1'b0);
      wait_cycles(30 + below(60));
      apply_reset(second == 0, second == 1, 1'b0);
      wait_core_ready(1'b0);
      wait_quiet(3000);
      sender_sync();
      queue_traffic(30);
      wait_quiet(3000);
      check_registers();
    end

    // A long core reset shows SWEEP_BUSY and cleared counters while it lasts
    @(negedge clk);
    core_reset_level = 1'b0;
    repeat (2) @(posedge clk);
    check_register(STATUS, 32'h1);
    check_register(COUNT_PKT, 32'h0);
    @(negedge clk);
    core_reset_level = 1'b1;
    wait_core_ready(1'b0);
    check_register(CTRL, reference.register(CTRL));

    // A register reset alone with no traffic restores CTRL and the core follows it
    set_ack_every(2);
    write_register(INIT_PSN, 32'h0000_1234);
    @(posedge clk);
    apply_reset(1'b0, 1'b1, 1'b0);
    check_register(CTRL, 32'h0000_0401);
    check_register(INIT_PSN, 32'h0);
    for (int i = 0; i < 8; i++)
      queue_single(12, reference.epsn[12] + 24'(i));
    wait_quiet(1000);
    check_registers();

    case_reset_glitch();
  endtask

  // Both resets from time zero, with junk offered on the inputs
  task automatic power_up();
    #0.1;
    core_reset_level = 1'b0;
    reg_reset_level = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fab_tvalid = 1'b1;
    fab_tdata = random_beat();
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_arvalid = 1'b1;
    repeat (6) @(posedge clk);
    core_checks = 1'b1;
    reg_checks = 1'b1;
    @(negedge clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    represent = 1'b1;
    core_reset_level = 1'b1;
    reg_reset_level = 1'b1;
    @(posedge clk);
  endtask

  // Run selection
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ {32'(seed) * 32'h9E37_79B9, 32'(seed)};
    case (test_name)
      "workload": watchdog_limit = 12000;
      "review": watchdog_limit = 20000;
      "window": watchdog_limit = 60000;
      "registers": watchdog_limit = 20000;
      "resets": watchdog_limit = 80000;
      "stalls": watchdog_limit = 40000;
      default: ;
    endcase

    power_up();
    wait_core_ready(1'b0);
    check_register(STATUS, 32'h0);

    case (test_name)
      "workload": test_workload();
      "review": test_review();
      "window": test_window();
      "registers": test_registers();
      "resets": test_resets();
      "stalls": test_stalls();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet(6000);
    check_registers();
    $display("%s: %0d cycles, %0d headers, %0d beats in, %0d beats out, %0d ACKs, %0d completions",
             test_name, cycle, headers_total, beats_total, dma_beats_total, acks_total, cpls_total);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0)
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
