// Four-state reset check of rob_top for Icarus, on the RTL or a gate-level netlist
`timescale 1ps/100fs

module four_state_tb;

  localparam real HALF_PERIOD = 471.5;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int TIMEOUT_CYCLES = 2000;

  // Ports
  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  logic         fab_tvalid;
  wire          fab_tready;
  logic [511:0] fab_tdata;
  logic [63:0]  fab_tkeep;
  logic         fab_tlast;

  wire          dma_valid;
  logic         dma_ready;
  wire  [511:0] dma_data;
  wire  [63:0]  dma_keep;
  wire  [63:0]  dma_addr;
  wire          dma_last;

  wire          ack_valid;
  logic         ack_ready;
  wire  [127:0] ack_desc;

  wire          cpl_valid;
  logic         cpl_ready;
  wire  [63:0]  cpl_data;

  logic [11:0]  axil_awaddr;
  logic         axil_awvalid;
  wire          axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  wire          axil_wready;
  wire  [1:0]   axil_bresp;
  wire          axil_bvalid;
  logic         axil_bready;
  logic [11:0]  axil_araddr;
  logic         axil_arvalid;
  wire          axil_arready;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire          axil_rvalid;
  logic         axil_rready;

  rob_top dut (.*);

  // Aligned clocks
  // Both clocks change in one process so that no reg_clk edge trails its clk edge by a delta.
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #(HALF_PERIOD);
      clk = 1'b0;
    end
  end

  // Control outputs
  // scan_out is left out: in func mode it shows the last flop of each chain, which may be a
  // data flop without a reset, and nothing outside reads it while scan_en is low.
  localparam int CONTROLS = 10;

  wire [CONTROLS-1:0] control = {fab_tready, dma_valid, dma_last, ack_valid, cpl_valid,
                                 axil_awready, axil_wready, axil_arready, axil_bvalid,
                                 axil_rvalid};

  function automatic string control_name(int index);
    string names [10] = '{"fab_tready", "dma_valid", "dma_last", "ack_valid", "cpl_valid",
                          "axil_awready", "axil_wready", "axil_arready", "axil_bvalid",
                          "axil_rvalid"};
    return names[CONTROLS - 1 - index];
  endfunction

  // Unknown check at every falling clk edge
  // Every control output is a register or a ready gated by a synchronizer output, all
  // changing on rising edges, so the falling edge sees the settled value of each cycle.
  bit          checking;
  int          checked_cycles;
  int          unknown_cycles;
  int          errors;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          for (int i = CONTROLS - 1; i >= 0; i--) begin
            if ($isunknown(control[i]))
              $display("cycle %0d after reset: %s is %b", checked_cycles, control_name(i), control[i]);
          end
        end
      end
    end
  end

  // Transfer counts
  int dma_beats;
  int ack_count;
  int cpl_count;
  int write_count;
  int read_count;

  always @(negedge clk) begin
    if (checking) begin
      dma_beats += int'(dma_valid === 1'b1 && dma_ready);
      ack_count += int'(ack_valid === 1'b1 && ack_ready);
      cpl_count += int'(cpl_valid === 1'b1 && cpl_ready);
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("error: %s", message);
  endfunction

  // Fabric stream, driven and sampled at falling clk edges
  task automatic send_packet(input int flow, input int psn, input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      int waited = 0;
      logic taken;
      fab_tvalid = 1'b1;
      fab_tdata = {16{32'(beat * 7 + psn)}};
      fab_tkeep = '1;
      fab_tlast = beat == beats - 1;
      if (beat == 0) begin
        fab_tdata[8:0] = 9'(flow);
        fab_tdata[15:9] = '0;
        fab_tdata[39:16] = 24'(psn);
        fab_tdata[55:40] = 16'(beats * 64 - 16);
        fab_tdata[63:56] = '0;
        fab_tdata[127:64] = 64'h0000_1000_0000_0000 + 64'(flow) * 64'h1_0000 + 64'(psn) * 64'h100;
      end
      do begin
        taken = fab_tready;
        @(negedge clk);
        waited++;
        if (waited > TIMEOUT_CYCLES) begin
          fail($sformatf("fab_tready stayed low for %0d cycles", TIMEOUT_CYCLES));
          finish_run();
        end
      end while (taken !== 1'b1);
    end
    fab_tvalid = 1'b0;
    fab_tlast = 1'b0;
  endtask

  // AXI4-Lite, driven and sampled at falling clk edges before a rising reg_clk edge
  task automatic register_edge();
    do
      @(negedge clk);
    while (reg_clk !== 1'b0);
  endtask

  localparam int ARREADY = 0;
  localparam int BVALID = 1;
  localparam int RVALID = 2;

  wire [2:0] register_flags = {axil_rvalid, axil_bvalid, axil_arready};

  task automatic wait_register(input int flag, input string name);
    int waited = 0;
    while (register_flags[flag] !== 1'b1) begin
      register_edge();
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("%s stayed low for %0d reg_clk cycles", name, TIMEOUT_CYCLES));
        finish_run();
      end
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic address_done;
    logic data_done;
    int waited = 0;
    register_edge();
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      logic address_taken;
      logic data_taken;
      address_taken = axil_awvalid && axil_awready === 1'b1;
      data_taken = axil_wvalid && axil_wready === 1'b1;
      register_edge();
      if (address_taken) begin
        address_done = 1'b1;
        axil_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        axil_wvalid = 1'b0;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("write to 0x%03h was not accepted", address));
        finish_run();
      end
    end
    wait_register(BVALID, "axil_bvalid");
    register_edge();
    write_count++;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    register_edge();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    wait_register(ARREADY, "axil_arready");
    register_edge();
    axil_arvalid = 1'b0;
    wait_register(RVALID, "axil_rvalid");
    data = axil_rdata;
    register_edge();
    read_count++;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("register 0x%03h read %h, expected %h", address, data, expected));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic finish_run();
    if (checked_cycles == 0)
      fail("no cycle was checked");
    if (unknown_cycles != 0)
      fail($sformatf("control outputs unknown in %0d of %0d cycles", unknown_cycles, checked_cycles));
    if (dma_beats == 0 || ack_count == 0 || cpl_count == 0 || write_count == 0 || read_count == 0)
      fail("a port saw no transfer, so the traffic phase checked nothing");
    $display("checked %0d cycles: %0d dma beats, %0d acks, %0d completions, %0d writes, %0d reads",
             checked_cycles, dma_beats, ack_count, cpl_count, write_count, read_count);
    if (errors == 0)
      $display("RESULT pass");
    else
      $display("RESULT fail, %0d errors", errors);
    $finish;
  endtask

  // Stimulus
  logic [31:0] status;

  initial begin
    string sdf;
    if ($value$plusargs("sdf=%s", sdf))
      $sdf_annotate(sdf, dut);

    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    scan_en = 1'b0;
    scan_in = '0;
    fab_tvalid = 1'b0;
    fab_tdata = '0;
    fab_tkeep = '0;
    fab_tlast = 1'b0;
    dma_ready = 1'b1;
    ack_ready = 1'b1;
    cpl_ready = 1'b1;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;

    // Both resets at their minimum length, 4 clk and 2 reg_clk cycles
    #(HALF_PERIOD / 2);
    if (!$isunknown(control))
      fail("every control output is known before reset, so the run does not start from X");
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(2 * HALF_PERIOD * RESET_CYCLES);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;
    if ($isunknown(control))
      fail("control outputs unknown at the end of reset");

    // Idle through the sweep
    wait_cycles(IDLE_CYCLES);
    read_register(12'h004, status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("STATUS reads %h after the sweep", status));

    // ACK on every packet, then a flow-init
    write_register(12'h000, 32'h0000_0101);
    write_register(12'h008, 32'h0000_0010);
    write_register(12'h00C, 32'h0000_0005);
    wait_cycles(20);

    // In order, out of order with a hole fill, a duplicate and an overrun
    @(negedge clk);
    send_packet(3, 0, 1);
    send_packet(3, 2, 2);
    send_packet(3, 1, 3);
    send_packet(130, 0, 1);
    send_packet(5, 16, 2);
    send_packet(3, 1, 1);
    send_packet(7, 500, 1);
    wait_cycles(100);

    check_register(12'h010, 7);
    check_register(12'h014, 5);
    check_register(12'h018, 1);
    check_register(12'h01C, 1);
    check_register(12'h020, 1);
    check_register(12'h024, 7);
    check_register(12'h028, 5);
    wait_cycles(50);
    finish_run();
  end

endmodule
