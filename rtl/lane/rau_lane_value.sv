module rau_lane_value
  import rau_pkg::*;
  import rau_lane_pkg::*;
#(
  localparam int ROW_BITS = 8 * ROW_ELEMENTS
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic                       bv_valid,
  input  logic [BEAT_BITS-1:0]       bv_data,
  input  logic [BEAT_INDEX_BITS-1:0] bv_beat,
  input  logic                       bv_active,
  input  logic                       bv_self,
  input  logic                       bv_first,

  input  logic [ROW_BITS-1:0]        self_v,

  output logic                       row_pop,
  input  logic                       row_filled,
  input  logic [31:0]                row_weight,
  input  logic                       row_case_a,
  input  logic                       row_empty,
  input  logic                       row_active,
  input  logic                       row_nan,

  output logic                       capture_valid,
  output logic [BEAT_INDEX_BITS-1:0] capture_group,
  output logic [31:0]                capture_o [LANE_PRODUCTS],
  output logic [31:0]                capture_l,
  output logic                       capture_nan
);

  localparam logic [31:0] ONE = 32'h3F80_0000;

  // lane input register
  logic                       value_valid;
  logic [BEAT_BITS-1:0]       value_data;
  logic [BEAT_INDEX_BITS-1:0] value_beat;
  logic                       value_active;
  logic                       value_self;
  logic                       value_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= bv_valid;
    end
  end

  always_ff @(posedge clk) begin
    value_data <= bv_data;
    value_beat <= bv_beat;
    value_active <= bv_active;
    value_self <= bv_self;
    value_first <= bv_first;
  end

  // element register: the self slot takes its value from the lane's own candidate
  logic                       element_clk;
  logic                       element_valid;
  logic [BEAT_BITS-1:0]       element_code;
  logic [BEAT_INDEX_BITS-1:0] element_beat;
  logic                       element_active;
  logic                       element_self;
  logic                       element_first;

  rau_cg u_element_cg (
    .clk         (clk),
    .enable      (value_valid || reset),
    .test_enable (scan_en),
    .gclk        (element_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      element_valid <= 1'b0;
    end else begin
      element_valid <= value_valid;
    end
  end

  always_ff @(posedge element_clk) begin
    element_code <= value_self ? self_v[value_beat*BEAT_BITS +: BEAT_BITS] : value_data;
    element_beat <= value_beat;
    element_active <= value_active;
    element_self <= value_self;
    element_first <= value_first;
  end

  // each value row takes the weight of its key row at its first beat
  logic row_start;

  assign row_start = element_valid && (element_beat == '0);
  assign row_pop = row_start;

  // lane operand register: value elements in FP32 and the row's weight
  logic operand_clk;

  rau_cg u_operand_cg (
    .clk         (clk),
    .enable      (element_valid || reset),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  logic [31:0]                element_decoded [LANE_PRODUCTS];
  logic                       row_case_b_now;
  logic                       row_case_a_now;
  logic                       operand_valid;
  logic [11:0]                element_x_field [LANE_PRODUCTS];
  logic [11:0]                element_y_field [LANE_PRODUCTS];
  logic [31:0]                element_x [LANE_PRODUCTS];
  logic [31:0]                element_y [LANE_PRODUCTS];
  logic                       element_nan;
  logic [BEAT_INDEX_BITS-1:0] operand_beat;
  logic                       operand_active;
  logic                       operand_self;
  logic                       operand_first;
  logic [31:0]                weight;
  logic                       take_ring_x;
  logic                       take_ring_y;
  logic                       take_one_y;
  logic                       key_nan;

  always_comb begin
    for (int j = 0; j < LANE_PRODUCTS; j++) begin
      element_decoded[j] = fp8_to_fp32(element_code[8*j +: 8]);
    end
  end

  assign row_case_b_now = (element_beat == '0) ? !row_case_a : take_ring_y;
  assign row_case_a_now = (element_beat == '0) ? row_case_a : take_one_y;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= element_valid;
    end
  end

  always_ff @(posedge operand_clk) begin
    for (int j = 0; j < LANE_PRODUCTS; j++) begin
      element_x_field[j] <= row_case_b_now ? element_decoded[j][31:20] : 12'd0;
      element_y_field[j] <= row_case_a_now ? element_decoded[j][31:20] : 12'd0;
    end
    element_nan <= 1'b0;
    for (int j = 0; j < LANE_PRODUCTS; j++) begin
      if (fp8_nan(element_code[8*j +: 8])) begin
        element_nan <= 1'b1;
      end
    end
    operand_beat <= element_beat;
    operand_active <= element_active;
    operand_self <= element_self;
    operand_first <= element_first;
    if (element_beat == '0) begin
      weight <= row_weight;
      take_ring_x <= row_case_a && !row_empty;
      take_ring_y <= !row_case_a;
      take_one_y <= row_case_a;
      key_nan <= row_nan;
    end
  end

  // an FP8 value has three fraction bits, so only the upper twelve bits of its FP32 form are held
  for (genvar j = 0; j < LANE_PRODUCTS; j++) begin : g_element
    assign element_x[j] = {element_x_field[j], 20'd0};
    assign element_y[j] = {element_y_field[j], 20'd0};
  end

  // capture sequence: the final o of group g leaves the ring ROW_BEATS advances after the self
  // slot's beat g entered, so the ring is advanced for the groups that no later beat pushes out
  logic                       capture_start;
  logic                       capturing;
  logic                       operand_advance;
  logic                       ring_enable;
  logic                       ring_clk;

  assign operand_advance = operand_valid && operand_active;
  assign capture_start = operand_advance && operand_self && (operand_beat == BEAT_INDEX_BITS'(ROW_BEATS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      capturing <= 1'b0;
      capture_group <= '0;
    end else if (capture_start) begin
      capturing <= 1'b1;
      capture_group <= '0;
    end else if (capturing) begin
      capturing <= capture_group != BEAT_INDEX_BITS'(ROW_BEATS - 1);
      capture_group <= capture_group + 1'b1;
    end
  end

  assign ring_enable = operand_advance || (capturing && (capture_group != BEAT_INDEX_BITS'(ROW_BEATS - 1)));

  rau_cg u_ring_cg (
    .clk         (clk),
    .enable      (ring_enable || reset),
    .test_enable (scan_en),
    .gclk        (ring_clk)
  );

  // accumulator ring: each unit holds one element of every group in its stages, and the gated
  // clock advances it, so its own enable is tied high. Case A takes o and v, case B v and o, and
  // the first active row of a pass zero and v. The value is held twice, already cleared where its
  // case does not take it, so that only o passes a select on its way to the multiplier.
  logic [31:0] ring_x [LANE_PRODUCTS];
  logic [31:0] ring_y [LANE_PRODUCTS];
  logic [31:0] ring_o [LANE_PRODUCTS];

  for (genvar j = 0; j < LANE_PRODUCTS; j++) begin : g_ring
    assign ring_x[j] = ({32{take_ring_x}} & ring_o[j]) | element_x[j];
    assign ring_y[j] = ({32{take_ring_y}} & ring_o[j]) | element_y[j];

    rau_fma_unit u_fma (
      .clk    (ring_clk),
      .enable (1'b1),
      .x      (ring_x[j]),
      .w      (weight),
      .y      (ring_y[j]),
      .result (ring_o[j])
    );
  end

  // sum l, updated at the first beat of each row. Its stages are clocked only for that beat and
  // hold stale values for the others, which nothing reads: the first beat of a row takes back the
  // first beat of the active row before it, one turn of the ring earlier, and capture group 0 reads
  // the first beat of the self slot.
  logic [31:0] sum_x;
  logic [31:0] sum_y;
  logic [31:0] sum_l;
  logic        sum_first;

  assign sum_x = ({32{take_ring_x}} & sum_l) | ({32{take_ring_y}} & ONE);
  assign sum_y = ({32{take_ring_y}} & sum_l) | ({32{take_one_y}} & ONE);
  assign sum_first = operand_advance && (operand_beat == '0);

  rau_sum_unit u_sum (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .advance (ring_enable),
    .first   (sum_first),
    .x       (sum_x),
    .w       (weight),
    .y       (sum_y),
    .result  (sum_l)
  );

  // NaN of the pass: keys through the row fifo, values here, active rows only
  logic pass_nan;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_nan <= 1'b0;
    end else if (operand_valid) begin
      pass_nan <= (pass_nan && !operand_first) || (operand_active && (element_nan || key_nan));
    end
  end

  assign capture_valid = capturing;
  assign capture_o = ring_o;
  assign capture_l = sum_l;
  assign capture_nan = pass_nan;

`ifndef SYNTHESIS
  // checks start after a reset of 16 cycles, whatever the state at power-up and the reset before it
  logic [4:0] reset_length = '0;
  logic       reset_seen;

  assign reset_seen = reset_length[4];

  // first beats in the ring, one bit for each ring edge, to check that the sum unit's gated stages
  // are read only where the first beat of a row has reached them
  logic [FMA_LATENCY-1:0] sum_ring_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_ring_first <= '0;
    end else if (ring_enable) begin
      sum_ring_first <= {sum_ring_first[FMA_LATENCY-2:0], sum_first};
    end
  end

  always_ff @(posedge clk) begin
    if (reset && !reset_seen) begin
      reset_length <= reset_length + 1'b1;
    end else if (!reset && !reset_seen) begin
      reset_length <= '0;
    end
    if (!reset && reset_seen) begin
      if (row_start && !row_filled) begin
        $error("value row before its weight");
      end
      if (row_start && row_filled && (row_active != element_active)) begin
        $error("row fifo out of step with the value stream");
      end
      if (capture_start && capturing) begin
        $error("self slot during a capture");
      end
      if (sum_first && (take_ring_x || take_ring_y) && !sum_ring_first[FMA_LATENCY-1]) begin
        $error("sum fed back from a row that left no first beat");
      end
      if (capturing && (capture_group == '0) && !sum_ring_first[FMA_LATENCY-1]) begin
        $error("sum captured from a stage that the first beat did not reach");
      end
    end
  end
`endif

endmodule
