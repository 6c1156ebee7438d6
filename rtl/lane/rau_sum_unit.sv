module rau_sum_unit
  import rau_lane_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        first,
  input  logic [31:0] x,
  input  logic [31:0] w,
  input  logic [31:0] y,
  output logic [31:0] result
);

  // the multiply-add of rau_fma_unit with a clock gate for each stage: a stage is clocked only at
  // the ring edge that moves the first beat of a row into it, so the latency in ring edges stays at
  // exactly ROW_BEATS
  localparam int LATENCY = FMA_LATENCY;

  if (LATENCY < 8) begin : g_latency_check
    $error("the multiply-add needs eight stages");
  end

  // stages that hold the first beat of a row
  logic [LATENCY-2:0] holds_first;
  logic [LATENCY-1:0] stage_enable;
  logic [LATENCY-1:0] stage_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      holds_first <= '0;
    end else if (advance) begin
      holds_first <= {holds_first[LATENCY-3:0], first};
    end
  end

  assign stage_enable = {LATENCY{advance}} & {holds_first, first};

  for (genvar stage = 0; stage < LATENCY; stage++) begin : g_stage
    rau_cg u_cg (
      .clk         (clk),
      .enable      (stage_enable[stage] || reset),
      .test_enable (scan_en),
      .gclk        (stage_clk[stage])
    );
  end

  // operands
  mul_head_t   operand_head;
  logic [23:0] operand_x;
  logic [23:0] operand_w;
  logic [31:0] operand_y;

  always_ff @(posedge stage_clk[0]) begin
    operand_head <= mul_head(x, w);
    operand_x <= mantissa32(x);
    operand_w <= mantissa32(w);
    operand_y <= y;
  end

  // partial products of the significands, six bits of w each
  mul_head_t   partial_head;
  logic [29:0] partial [4];
  logic [31:0] partial_y;

  always_ff @(posedge stage_clk[1]) begin
    partial_head <= operand_head;
    for (int i = 0; i < 4; i++) begin
      partial[i] <= operand_x * operand_w[6*i +: 6];
    end
    partial_y <= operand_y;
  end

  // exact product
  mul_head_t   product_head;
  logic [47:0] product;
  logic [31:0] product_y;

  always_ff @(posedge stage_clk[2]) begin
    product_head <= partial_head;
    product <= {partial[3], 18'd0} + {6'd0, partial[2], 12'd0} + {12'd0, partial[1], 6'd0} + {18'd0, partial[0]};
    product_y <= partial_y;
  end

  // rounded product
  logic [31:0] rounded_product;
  logic [31:0] rounded_y;

  always_ff @(posedge stage_clk[3]) begin
    rounded_product <= mul_round(product_head, product);
    rounded_y <= product_y;
  end

  // aligned operands
  add_aligned_t aligned;

  always_ff @(posedge stage_clk[4]) begin
    aligned <= add_align(rounded_product, rounded_y);
  end

  // exact sum
  add_total_t total;

  always_ff @(posedge stage_clk[5]) begin
    total <= add_total(aligned);
  end

  // normalized sum
  add_normal_t normal;

  always_ff @(posedge stage_clk[6]) begin
    normal <= add_normalize(total);
  end

  // rounded sum
  logic [31:0] sum [LATENCY-7];

  always_ff @(posedge stage_clk[7]) begin
    sum[0] <= add_finish(normal);
  end

  for (genvar stage = 1; stage < LATENCY - 7; stage++) begin : g_delay
    always_ff @(posedge stage_clk[stage+7]) begin
      sum[stage] <= sum[stage-1];
    end
  end

  assign result = sum[LATENCY-8];

endmodule
