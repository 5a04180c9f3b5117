// The grade's skid against the base's, cycle by cycle
module skid_compare_tb;

  parameter int WIDTH = 641;

  logic             clk = 1'b0;
  logic             rst_n;
  logic             in_valid;
  logic [WIDTH-1:0] in_data;
  logic             out_ready;
  logic             base_in_ready;
  logic             base_out_valid;
  logic [WIDTH-1:0] base_out_data;
  logic             grade_in_ready;
  logic             grade_out_valid;
  logic [WIDTH-1:0] grade_out_data;
  int               seed;
  int               state;
  int               cycles;
  int               mismatches = 0;
  int               unknown = 0;
  int               transfers = 0;
  int               stalled_arrivals = 0;
  int               resets = 0;

  rob_skid_base #(
    .WIDTH (WIDTH)
  ) u_base (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ready  (base_in_ready),
    .in_data   (in_data),
    .out_valid (base_out_valid),
    .out_ready (out_ready),
    .out_data  (base_out_data)
  );

  rob_skid #(
    .WIDTH (WIDTH)
  ) u_grade (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (grade_in_ready),
    .in_data   (in_data),
    .out_valid (grade_out_valid),
    .out_ready (out_ready),
    .out_data  (grade_out_data)
  );

  always #5 clk = !clk;

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int index = 0; index < WIDTH; index += 32) begin
      word[index +: 32] = $urandom;
    end
    return word;
  endfunction

  // Traffic
  // The producer holds a beat until it is taken but now and then drops or changes it, the data is
  // unknown while the valid is low, and a reset comes about every 500 cycles, some in mid-traffic.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 20000;
    end
    state = seed;
    void'($urandom(state));
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 'x;
    out_ready = 1'bx;
    repeat (3) @(posedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      rst_n = ($urandom % 500) != 0;
      if (!rst_n) begin
        resets++;
      end
      if (!in_valid || base_in_ready || ($urandom % 8) == 0) begin
        in_valid = ($urandom % 4) != 0;
        in_data = in_valid ? random_word() : 'x;
      end
      out_ready = ($urandom % 3) != 0;
      #1;
      if (rst_n && base_out_valid && out_ready) begin
        transfers++;
      end
      if (rst_n && base_out_valid && !out_ready && in_valid && base_in_ready) begin
        stalled_arrivals++;
      end

      @(posedge clk);
      #1;
      if ({base_in_ready, base_out_valid} !== {grade_in_ready, grade_out_valid} || base_out_data !== grade_out_data) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("mismatch at cycle %0d: ready %b/%b valid %b/%b data %s", cycle, base_in_ready, grade_in_ready,
                   base_out_valid, grade_out_valid, base_out_data === grade_out_data ? "equal" : "differ");
        end
      end
      if ($isunknown(grade_in_ready) || $isunknown(grade_out_valid) || $isunknown(grade_out_data)) begin
        unknown++;
      end
    end

    $display("RESULT width %0d seed %0d cycles %0d transfers %0d stalled_arrivals %0d resets %0d mismatches %0d unknown %0d",
             WIDTH, seed, cycles, transfers, stalled_arrivals, resets, mismatches, unknown);
    $finish;
  end

endmodule
