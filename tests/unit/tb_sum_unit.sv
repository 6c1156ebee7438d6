module tb_sum_unit;

  import rau_lane_pkg::*;
  import unit_test_pkg::*;

  localparam int MAX_VECTORS = 1 << 17;

  // fma2 vectors are x w y result; each goes in at the first beat of a row, and the other beats
  // carry random operands that are never checked
  logic [31:0] fma_vectors [4 * MAX_VECTORS];
  int          fma_count;
  int          passed;
  int          failed;
  int          held_failed;

  logic        clk;
  logic        reset;
  logic        advance;
  logic        first;
  logic [31:0] x;
  logic [31:0] w;
  logic [31:0] y;
  logic [31:0] result;

  rau_sum_unit dut (
    .clk     (clk),
    .reset   (reset),
    .scan_en (1'b0),
    .advance (advance),
    .first   (first),
    .x       (x),
    .w       (w),
    .y       (y),
    .result  (result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // vector of each stage, newest first; -1 for a beat that is not a first beat
  int          in_flight [FMA_LATENCY];
  logic [31:0] held;

  // one edge; n >= 0 is a first beat with vector n, n < 0 another beat
  task automatic step(input int n, input bit move);
    advance = move;
    first = move && (n >= 0);
    if (n >= 0) begin
      x = fma_vectors[4 * n];
      w = fma_vectors[4 * n + 1];
      y = fma_vectors[4 * n + 2];
    end else begin
      x = $urandom;
      w = $urandom;
      y = $urandom;
    end
    held = result;
    @(negedge clk);
    if (move) begin
      for (int i = FMA_LATENCY - 1; i > 0; i--) begin
        in_flight[i] = in_flight[i - 1];
      end
      in_flight[0] = n;
    end
    if (move && (in_flight[FMA_LATENCY - 1] >= 0)) begin
      if (result === fma_vectors[4 * in_flight[FMA_LATENCY - 1] + 3]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("fma2 %0d: gave %08h, expected %08h", in_flight[FMA_LATENCY - 1], result, fma_vectors[4 * in_flight[FMA_LATENCY - 1] + 3]);
        end
      end
    end else if (result !== held) begin
      // the last stage is clocked only when a first beat reaches it
      held_failed++;
      if (held_failed <= 10) begin
        $display("result moved from %08h to %08h without a first beat", held, result);
      end
    end
  endtask

  // a row: the first beat and then the others, with idle edges between and within rows
  initial begin
    string fma_path;
    fma_path = vector_path("fma2");
    fma_count = count_vectors(fma_path);
    if (fma_count > MAX_VECTORS) begin
      $fatal(1, "more than %0d vectors in a file", MAX_VECTORS);
    end
    $readmemh(fma_path, fma_vectors, 0, 4 * fma_count - 1);
    passed = 0;
    failed = 0;
    held_failed = 0;
    for (int i = 0; i < FMA_LATENCY; i++) begin
      in_flight[i] = -1;
    end
    advance = 1'b0;
    first = 1'b0;
    x = '0;
    w = '0;
    y = '0;
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    held = result;
    for (int n = 0; n < fma_count; n++) begin
      while ($urandom_range(3) == 0) begin
        step(-1, 1'b0);
      end
      step(n, 1'b1);
      for (int beat = 1; beat < FMA_LATENCY; beat++) begin
        while ($urandom_range(7) == 0) begin
          step(-1, 1'b0);
        end
        step(-1, 1'b1);
      end
    end
    if (held_failed != 0) begin
      $display("sum: the result moved without a first beat %0d times", held_failed);
    end
    if (!report("fma2", passed, failed, fma_count) || (held_failed != 0)) begin
      $fatal(1, "sum unit failed");
    end
    $finish;
  end

endmodule
