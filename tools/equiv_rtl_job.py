import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True, help="folder with the frozen commit's rtl/")
parser.add_argument("--work", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--netlist", help="synthesized lane environment for the equivalence checker")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=1800)
parser.add_argument("--value", default="rtl/lane/rau_lane_value.sv", help="value unit under proof")
args = parser.parse_args()

root = pathlib.Path.cwd()
# absolute, since the proofs run inside the work folder and the model's
# file list must name the sources from there too
frozen = pathlib.Path(args.frozen).resolve()
work = pathlib.Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)

LANE_DIRS = ["rtl/common", "rtl/lane"]
VALUE = "rtl/lane/rau_lane_value.sv"
MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram7_64x256.sv"]


def strip_simulation(text):
    return re.sub(r"`ifndef SYNTHESIS.*?`endif\n", "", text, flags=re.S)


def sum_section(text, name):
    match = re.search(r"^  // sum l\b.*?(?=^  // NaN of the pass)", text, re.M | re.S)
    if match is None:
        raise SystemExit(f"no sum section in {name}")
    return match


# every lane file but the value unit is unchanged; new files are the gated unit's
for folder in LANE_DIRS:
    for old in sorted((frozen / folder).glob("*.sv")):
        path = f"{folder}/{old.name}"
        new = root / path
        if not new.exists():
            raise SystemExit(f"{path} is gone since the frozen commit")
        if path != VALUE and new.read_bytes() != old.read_bytes():
            raise SystemExit(f"{path} differs from the frozen commit")

old_value = strip_simulation((frozen / VALUE).read_text())
new_value = strip_simulation((root / args.value).read_text())
old_sum = sum_section(old_value, "the frozen value unit")
new_sum = sum_section(new_value, args.value)
if old_value[:old_sum.start()] + old_value[old_sum.end():] != new_value[:new_sum.start()] + new_value[new_sum.end():]:
    raise SystemExit(f"{args.value} differs from the frozen commit outside the sum section")
frozen_sum = old_sum.group(0)
if "rau_fma_unit u_sum" not in frozen_sum:
    raise SystemExit("the frozen sum section holds no rau_fma_unit u_sum")

lane_files = ["rtl/common/rau_pkg.sv", "rtl/lane/rau_lane_pkg.sv", "rtl/common/rau_cg.sv",
              "rtl/common/rau_sram_64x256.sv"]
lane_files += sorted(str(path) for path in pathlib.Path("rtl/lane").glob("*.sv")
                     if not path.name.endswith("_pkg.sv"))
lane_files = [args.value if path == VALUE else path for path in lane_files]

# rows as the prefix partition issues them to one lane: a pass of prefix rows
# and then its self slot, every row ROW_BEATS beats on consecutive cycles, with
# the row's active bit held over its beats; a pass may follow a self slot at
# once, and the self slot may wait at its first beat. The empty bit marks the
# rows before which the pass holds no active row.
STREAM_SOURCE = """\
module stream_source
  import rau_pkg::*;
(
  input  logic                       clk,
  input  logic                       released,
  input  logic                       stream_go,
  input  logic                       stream_rows,
  input  logic                       stream_lane,
  input  logic                       stream_active,
  input  logic                       stream_last,
  input  logic                       stream_hold,
  output logic                       out_valid,
  output logic [BEAT_INDEX_BITS-1:0] out_beat,
  output logic                       out_active,
  output logic                       out_self,
  output logic                       out_first,
  output logic                       out_empty,
  output logic                       out_pass_first,
  output logic                       out_after_self
);

  localparam logic [BEAT_INDEX_BITS-1:0] LAST_BEAT = BEAT_INDEX_BITS'(ROW_BEATS - 1);

  logic                       in_rows;
  logic                       in_self;
  logic [BEAT_INDEX_BITS-1:0] beat;
  logic                       first;
  logic                       lane_in;
  logic                       row_active;
  logic                       seen_active;
  logic                       pass_first;
  logic                       after_self;
  logic                       issue;
  logic                       load;
  logic                       active_now;
  logic                       in_row;

  assign issue = in_rows || (in_self && ((beat != '0) || !stream_hold));
  assign load = stream_go && ((in_self && issue && (beat == LAST_BEAT)) || (!in_rows && !in_self));
  assign active_now = in_self ? lane_in : ((beat == '0) ? stream_active : row_active);
  assign in_row = in_rows || in_self;

  always_ff @(posedge clk) begin
    if (!released) begin
      in_rows <= 1'b0;
      in_self <= 1'b0;
      beat <= '0;
      first <= 1'b0;
      lane_in <= 1'b0;
      row_active <= 1'b0;
      seen_active <= 1'b0;
      pass_first <= 1'b0;
      after_self <= 1'b1;
    end else if (load) begin
      in_rows <= stream_rows;
      in_self <= !stream_rows;
      beat <= '0;
      first <= 1'b1;
      lane_in <= stream_lane;
      seen_active <= 1'b0;
      pass_first <= 1'b1;
      if (in_self && issue && (beat == LAST_BEAT) && active_now) begin
        after_self <= 1'b1;
      end
    end else if (issue) begin
      beat <= beat + 1'b1;
      first <= 1'b0;
      row_active <= active_now;
      if (beat == LAST_BEAT) begin
        pass_first <= 1'b0;
      end
      if ((beat == LAST_BEAT) && active_now) begin
        seen_active <= 1'b1;
        after_self <= in_self;
      end
      if ((beat == LAST_BEAT) && in_self) begin
        in_self <= 1'b0;
      end
      if ((beat == LAST_BEAT) && in_rows && stream_last) begin
        in_rows <= 1'b0;
        in_self <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!released) begin
      out_valid <= 1'b0;
      out_beat <= '0;
      out_active <= 1'b0;
      out_self <= 1'b0;
      out_first <= 1'b0;
      out_empty <= 1'b0;
      out_pass_first <= 1'b0;
      out_after_self <= 1'b0;
    end else begin
      out_valid <= issue;
      out_beat <= issue ? beat : '0;
      out_active <= issue && active_now;
      out_self <= issue && in_self;
      out_first <= issue && first;
      out_empty <= issue && !seen_active;
      out_pass_first <= issue && pass_first;
      out_after_self <= issue && after_self;
    end
  end

endmodule
"""

# the lane with the key stream from the source and the value stream VALUE_LAG
# cycles behind it, reset as the partitions take it
LANE_ENV = """\
module lane_env
  import rau_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out,
  input  logic                   cl_valid,
  input  logic [LINK_BITS-1:0]   cl_data,
  input  logic                   pass_start,
  output logic                   next_free,
  output logic                   cap_return,
  input  logic                   stream_go,
  input  logic                   stream_rows,
  input  logic                   stream_lane,
  input  logic                   stream_active,
  input  logic                   stream_last,
  input  logic                   stream_hold,
  input  logic [BEAT_BITS-1:0]   bk_data,
  input  logic [BEAT_BITS-1:0]   bv_data,
  output logic                   rl_valid,
  output logic [LINK_BITS-1:0]   rl_data,
  input  logic                   rl_credit
);

  localparam int DESCRIPTOR_BITS = BEAT_INDEX_BITS + 7;

  // a core reset lasts at least 32 cycles
  logic [5:0] reset_left;
  logic       lane_rst_n;
  logic       released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_left <= 6'd32;
    end else if (reset_left != '0) begin
      reset_left <= reset_left - 1'b1;
    end
  end

  assign lane_rst_n = rst_n && (reset_left == '0);

  always_ff @(posedge clk) begin
    released <= lane_rst_n;
  end

  logic                       bk_valid;
  logic [BEAT_INDEX_BITS-1:0] bk_beat;
  logic                       bk_active;
  logic                       bk_self;
  logic                       bk_first;
  logic                       bk_empty;
  logic                       bk_pass_first;
  logic                       bk_after_self;

  stream_source u_source (
    .clk           (clk),
    .released      (released),
    .stream_go     (stream_go),
    .stream_rows   (stream_rows),
    .stream_lane   (stream_lane),
    .stream_active (stream_active),
    .stream_last   (stream_last),
    .stream_hold   (stream_hold),
    .out_valid     (bk_valid),
    .out_beat      (bk_beat),
    .out_active    (bk_active),
    .out_self      (bk_self),
    .out_first     (bk_first),
    .out_empty     (bk_empty),
    .out_pass_first (bk_pass_first),
    .out_after_self (bk_after_self)
  );

  logic [DESCRIPTOR_BITS-1:0] lag_line [VALUE_LAG];

  always_ff @(posedge clk) begin
    if (!released) begin
      for (int i = 0; i < VALUE_LAG; i++) begin
        lag_line[i] <= '0;
      end
    end else begin
      lag_line[0] <= {bk_valid, bk_beat, bk_active, bk_self, bk_first, bk_empty, bk_pass_first, bk_after_self};
      for (int i = 1; i < VALUE_LAG; i++) begin
        lag_line[i] <= lag_line[i-1];
      end
    end
  end

  logic                       bv_valid;
  logic [BEAT_INDEX_BITS-1:0] bv_beat;
  logic                       bv_active;
  logic                       bv_self;
  logic                       bv_first;
  logic                       bv_empty;
  logic                       bv_pass_first;
  logic                       bv_after_self;

  assign {bv_valid, bv_beat, bv_active, bv_self, bv_first, bv_empty, bv_pass_first, bv_after_self} = lag_line[VALUE_LAG-1];

  rau_lane u_lane (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cl_valid   (cl_valid),
    .cl_data    (cl_data),
    .pass_start (pass_start),
    .next_free  (next_free),
    .cap_return (cap_return),
    .bk_valid   (bk_valid),
    .bk_data    (bk_data),
    .bk_beat    (bk_beat),
    .bk_active  (bk_active),
    .bk_self    (bk_self),
    .bk_first   (bk_first),
    .bv_valid   (bv_valid),
    .bv_data    (bv_data),
    .bv_beat    (bv_beat),
    .bv_active  (bv_active),
    .bv_self    (bv_self),
    .bv_first   (bv_first),
    .rl_valid   (rl_valid),
    .rl_data    (rl_data),
    .rl_credit  (rl_credit)
  );

endmodule
"""

# formal clock: every step of the solver is half a clk period, and the proof
# starts in reset
FORMAL_CLOCK = """\
  (* gclk *) logic formal_clk;
  logic            clk;
  logic            started = 1'b0;

  always_ff @(posedge formal_clk) begin
    clk <= !clk;
    started <= 1'b1;
  end
"""

# value unit proof: the frozen sum section, pasted from the frozen file, runs
# beside the gated unit on the same ring clock, operands and weight
SUM_CHECK = """\
module sum_check
  import rau_pkg::*;
  import rau_lane_pkg::*;
(
  input logic                       clk,
  input logic                       reset,
  input logic                       ring_clk,
  input logic                       ring_enable,
  input logic                       sum_first,
  input logic                       take_ring_x,
  input logic                       take_ring_y,
  input logic                       take_one_y,
  input logic [31:0]                weight,
  input logic [31:0]                gated_l,
  input logic                       capturing,
  input logic [BEAT_INDEX_BITS-1:0] capture_group,
  input logic                       source_row,
  input logic [BEAT_INDEX_BITS-1:0] source_beat,
  input logic                       source_active,
  input logic                       bv_valid,
  input logic                       bv_active,
  input logic [BEAT_INDEX_BITS-1:0] bv_beat,
  input logic                       value_valid,
  input logic                       value_active,
  input logic [BEAT_INDEX_BITS-1:0] value_beat,
  input logic                       element_valid,
  input logic                       element_active,
  input logic [BEAT_INDEX_BITS-1:0] element_beat,
  input logic                       operand_valid,
  input logic                       operand_active,
  input logic [BEAT_INDEX_BITS-1:0] operand_beat,
  input logic [FMA_LATENCY-2:0]     holds_first,
  input logic [90:0]                gated_0,
  input logic [162:0]               gated_1,
  input logic [90:0]                gated_2,
  input logic [63:0]                gated_3,
  input logic [60:0]                gated_4,
  input logic [36:0]                gated_5,
  input logic [39:0]                gated_6,
  input logic [31:0]                gated_7
);

  localparam logic [31:0] ONE = 32'h3F80_0000;

@FROZEN_SUM@
  logic [90:0]  frozen_0;
  logic [162:0] frozen_1;
  logic [90:0]  frozen_2;
  logic [63:0]  frozen_3;
  logic [60:0]  frozen_4;
  logic [36:0]  frozen_5;
  logic [39:0]  frozen_6;
  logic [31:0]  frozen_7;

  assign frozen_0 = {u_sum.operand_head, u_sum.operand_x, u_sum.operand_w, u_sum.operand_y};
  assign frozen_1 = {u_sum.partial_head, u_sum.partial[0], u_sum.partial[1], u_sum.partial[2], u_sum.partial[3], u_sum.partial_y};
  assign frozen_2 = {u_sum.product_head, u_sum.product, u_sum.product_y};
  assign frozen_3 = {u_sum.rounded_product, u_sum.rounded_y};
  assign frozen_4 = u_sum.aligned;
  assign frozen_5 = u_sum.total;
  assign frozen_6 = u_sum.normal;
  assign frozen_7 = u_sum.sum[0];

  // the first beat of a row entered the last stage at the last ring edge; a ring
  // edge without a row beat, or a reset, since the last first beat
  logic last_first;
  logic fresh;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_first <= 1'b0;
      fresh <= 1'b1;
    end else begin
      if (ring_enable) begin
        last_first <= holds_first[FMA_LATENCY-2];
      end
      if (sum_first) begin
        fresh <= 1'b0;
      end else if (ring_enable && !(operand_valid && operand_active)) begin
        fresh <= 1'b1;
      end
    end
  end

  logic operand_row;
  logic element_row;
  logic value_row;
  logic bv_row;

  assign operand_row = operand_valid && operand_active;
  assign element_row = element_valid && element_active;
  assign value_row = value_valid && value_active;
  assign bv_row = bv_valid && bv_active;

  always_comb begin
    if (!reset) begin
      // active rows move on in consecutive beats, from the source to the operand register
      if (source_row && source_active && (source_beat != '0)) assert (bv_row && (bv_beat == source_beat - 1'b1));
      if (bv_row && (bv_beat != '0)) assert (value_row && (value_beat == bv_beat - 1'b1));
      if (value_row && (value_beat != '0)) assert (element_row && (element_beat == value_beat - 1'b1));
      if (element_row && (element_beat != '0)) assert (operand_row && (operand_beat == element_beat - 1'b1));
      if (operand_row && (operand_beat != '1)) assert (element_row && (element_beat == operand_beat + 1'b1));
      if (element_row && (element_beat != '1)) assert (value_row && (value_beat == element_beat + 1'b1));
      if (value_row && (value_beat != '1)) assert (bv_row && (bv_beat == value_beat + 1'b1));
      if (bv_row && (bv_beat != '1)) assert (source_row && source_active && (source_beat == bv_beat + 1'b1));

      // the first beat of the row at the operand register is one stage ahead of it
      assert (holds_first == ((operand_row && (operand_beat != '0)) ? (FMA_LATENCY-1)'(1) << (operand_beat - 1'b1) : '0));

      // a gated stage that holds a first beat holds the frozen unit's value
      if (holds_first[0]) assert (gated_0 == frozen_0);
      if (holds_first[1]) assert (gated_1 == frozen_1);
      if (holds_first[2]) assert (gated_2 == frozen_2);
      if (holds_first[3]) assert (gated_3 == frozen_3);
      if (holds_first[4]) assert (gated_4 == frozen_4);
      if (holds_first[5]) assert (gated_5 == frozen_5);
      if (holds_first[6]) assert (gated_6 == frozen_6);
      if (last_first) assert (gated_7 == frozen_7);
      if (!fresh && (holds_first == '0)) assert (last_first);

      // the first beat of a row takes back a sum that a first beat brought
      if (sum_first && (take_ring_x || take_ring_y)) assert (last_first);
      if (sum_first && (take_ring_x || take_ring_y)) assert (gated_l == sum_l);

      // the capture reads the frozen unit's sum
      if (capturing && (capture_group == '0)) assert (last_first);
      if (capturing && (capture_group == '0)) assert (gated_l == sum_l);

      // proved in the whole lane by lane.sby
      if (sum_first && fresh) assume (!take_ring_x && !take_ring_y);
    end
  end

`ifdef COVER
  always_comb begin
    if (!reset) begin
      cover (capturing && (capture_group == '0));
      cover (sum_first && take_ring_x);
    end
  end
`endif

endmodule
"""

VALUE_TOP = """\
module value_proof
  import rau_pkg::*;
  import rau_lane_pkg::*;
(
  input logic                      rst_n,
  input logic                      stream_go,
  input logic                      stream_rows,
  input logic                      stream_lane,
  input logic                      stream_active,
  input logic                      stream_last,
  input logic                      stream_hold,
  input logic [BEAT_BITS-1:0]      bv_data,
  input logic [8*ROW_ELEMENTS-1:0] self_v,
  input logic                      row_filled,
  input logic [31:0]               row_weight,
  input logic                      row_case_a,
  input logic                      row_empty,
  input logic                      row_active,
  input logic                      row_nan
);

@FORMAL_CLOCK@
  logic released;

  always_ff @(posedge clk) begin
    released <= rst_n;
  end

  always_comb begin
    if (!started) begin
      assume (!released);
    end
  end

  logic                       bv_valid;
  logic [BEAT_INDEX_BITS-1:0] bv_beat;
  logic                       bv_active;
  logic                       bv_self;
  logic                       bv_first;

  stream_source u_source (
    .clk           (clk),
    .released      (released),
    .stream_go     (stream_go),
    .stream_rows   (stream_rows),
    .stream_lane   (stream_lane),
    .stream_active (stream_active),
    .stream_last   (stream_last),
    .stream_hold   (stream_hold),
    .out_valid     (bv_valid),
    .out_beat      (bv_beat),
    .out_active    (bv_active),
    .out_self      (bv_self),
    .out_first     (bv_first),
    .out_empty     (),
    .out_pass_first (),
    .out_after_self ()
  );

  logic                       capture_valid;
  logic [BEAT_INDEX_BITS-1:0] capture_group;
  logic [31:0]                capture_o [LANE_PRODUCTS];
  logic [31:0]                capture_l;
  logic                       capture_nan;
  logic                       row_pop;

  rau_lane_value u_value (
    .clk           (clk),
    .reset         (!released),
    .scan_en       (1'b0),
    .bv_valid      (bv_valid),
    .bv_data       (bv_data),
    .bv_beat       (bv_beat),
    .bv_active     (bv_active),
    .bv_self       (bv_self),
    .bv_first      (bv_first),
    .self_v        (self_v),
    .row_pop       (row_pop),
    .row_filled    (row_filled),
    .row_weight    (row_weight),
    .row_case_a    (row_case_a),
    .row_empty     (row_empty),
    .row_active    (row_active),
    .row_nan       (row_nan),
    .capture_valid (capture_valid),
    .capture_group (capture_group),
    .capture_o     (capture_o),
    .capture_l     (capture_l),
    .capture_nan   (capture_nan)
  );

  sum_check u_check (
    .clk            (clk),
    .reset          (!released),
    .ring_clk       (u_value.ring_clk),
    .ring_enable    (u_value.ring_enable),
    .sum_first      (u_value.sum_first),
    .take_ring_x    (u_value.take_ring_x),
    .take_ring_y    (u_value.take_ring_y),
    .take_one_y     (u_value.take_one_y),
    .weight         (u_value.weight),
    .gated_l        (capture_l),
    .capturing      (capture_valid),
    .capture_group  (capture_group),
    .source_row     (u_source.in_row),
    .source_beat    (u_source.beat),
    .source_active  (u_source.active_now),
    .bv_valid       (bv_valid),
    .bv_active      (bv_active),
    .bv_beat        (bv_beat),
    .value_valid    (u_value.value_valid),
    .value_active   (u_value.value_active),
    .value_beat     (u_value.value_beat),
    .element_valid  (u_value.element_valid),
    .element_active (u_value.element_active),
    .element_beat   (u_value.element_beat),
    .operand_valid  (u_value.operand_valid),
    .operand_active (u_value.operand_active),
    .operand_beat   (u_value.operand_beat),
    .holds_first    (u_value.u_sum.holds_first),
    .gated_0        ({u_value.u_sum.operand_head, u_value.u_sum.operand_x, u_value.u_sum.operand_w, u_value.u_sum.operand_y}),
    .gated_1        ({u_value.u_sum.partial_head, u_value.u_sum.partial[0], u_value.u_sum.partial[1], u_value.u_sum.partial[2], u_value.u_sum.partial[3], u_value.u_sum.partial_y}),
    .gated_2        ({u_value.u_sum.product_head, u_value.u_sum.product, u_value.u_sum.product_y}),
    .gated_3        ({u_value.u_sum.rounded_product, u_value.u_sum.rounded_y}),
    .gated_4        (u_value.u_sum.aligned),
    .gated_5        (u_value.u_sum.total),
    .gated_6        (u_value.u_sum.normal),
    .gated_7        (u_value.u_sum.sum[0])
  );

endmodule
"""

# lane proof: every row carries three flags from the source: whether its pass
# holds no active row before it, whether it is its pass's first row, and whether
# the last active row before it was a self slot (or none since the reset). The
# key side must put the first of these into the row's tag, and the value unit
# must see a ring edge without a row beat only when the next active row has the
# last. The positions are the key port (0), the lag line (1 to VALUE_LAG) and
# the value unit's value, element and operand registers; a register of the key
# side that is d cycles behind the key port holds the beat at position d.
LANE_CHECK = """\
module lane_check
  import rau_pkg::*;
#(
  localparam int DB = BEAT_INDEX_BITS + 7,
  localparam int POSITIONS = VALUE_LAG + 4,
  localparam int VALUE = VALUE_LAG + 1,
  localparam int ELEMENT = VALUE_LAG + 2,
  localparam int OPERAND = VALUE_LAG + 3,
  localparam logic [BEAT_INDEX_BITS-1:0] LAST_BEAT = BEAT_INDEX_BITS'(ROW_BEATS - 1)
) (
  input logic                       clk,
  input logic                       reset,
  input logic [5:0]                 reset_left,
  input logic                       source_released,
  input logic [DB-1:0]              bk,
  input logic [VALUE_LAG*DB-1:0]    lag,
  input logic                       gen_in_row,
  input logic                       gen_in_rows,
  input logic                       gen_in_self,
  input logic                       gen_first,
  input logic [BEAT_INDEX_BITS-1:0] gen_beat,
  input logic                       gen_active,
  input logic                       gen_seen_active,
  input logic                       gen_pass_first,
  input logic                       gen_after_self,
  input logic                       value_valid,
  input logic [BEAT_INDEX_BITS-1:0] value_beat,
  input logic                       value_active,
  input logic                       value_self,
  input logic                       element_valid,
  input logic [BEAT_INDEX_BITS-1:0] element_beat,
  input logic                       element_active,
  input logic                       element_self,
  input logic                       operand_valid,
  input logic [BEAT_INDEX_BITS-1:0] operand_beat,
  input logic                       operand_active,
  input logic                       operand_self,
  input logic                       ring_enable,
  input logic                       sum_first,
  input logic                       capturing,
  input logic [BEAT_INDEX_BITS-1:0] capture_group,
  input logic                       take_ring_x,
  input logic                       take_ring_y,
  input logic                       key_valid,
  input logic [BEAT_INDEX_BITS-1:0] key_beat,
  input logic                       key_active,
  input logic                       key_first,
  input logic                       key_operand_valid,
  input logic                       key_operand_row_end,
  input logic                       key_operand_active,
  input logic                       key_operand_first_row,
  input logic [3:0]                 beat_valid,
  input logic [3:0]                 beat_last,
  input logic [7:0]                 beat_tag,
  input logic [6:0]                 row_valid,
  input logic [13:0]                row_tag,
  input logic                       held_valid,
  input logic                       held_active,
  input logic                       held_first_row,
  input logic                       empty,
  input logic [11:0]                tag_valid,
  input logic [47:0]                tag,
  input logic [4:0]                 drain,
  input logic [1:0]                 fifo_count,
  input logic                       fifo_write_pointer,
  input logic                       fifo_read_pointer,
  input logic [3:0]                 fifo_head
);

  logic                       p_valid [POSITIONS];
  logic [BEAT_INDEX_BITS-1:0] p_beat [POSITIONS];
  logic                       p_active [POSITIONS];
  logic                       p_self [POSITIONS];
  logic                       p_empty [POSITIONS];
  logic                       p_pass_first [POSITIONS];
  logic                       p_after_self [POSITIONS];

  // the flags beside the value unit's registers, clocked as they are
  logic [2:0] value_flags;
  logic [2:0] element_flags;
  logic [2:0] operand_flags;

  always_ff @(posedge clk) begin
    value_flags <= lag[DB*(VALUE_LAG-1) +: 3];
    if (value_valid || reset) begin
      element_flags <= value_flags;
    end
    if (element_valid || reset) begin
      operand_flags <= element_flags;
    end
  end

  always_comb begin
    {p_valid[0], p_beat[0], p_active[0], p_self[0]} = bk[DB-1:4];
    {p_empty[0], p_pass_first[0], p_after_self[0]} = bk[2:0];
    for (int i = 0; i < VALUE_LAG; i++) begin
      {p_valid[i+1], p_beat[i+1], p_active[i+1], p_self[i+1]} = lag[DB*i+4 +: DB-4];
      {p_empty[i+1], p_pass_first[i+1], p_after_self[i+1]} = lag[DB*i +: 3];
    end
    {p_valid[VALUE], p_beat[VALUE], p_active[VALUE], p_self[VALUE]} = {value_valid, value_beat, value_active, value_self};
    {p_empty[VALUE], p_pass_first[VALUE], p_after_self[VALUE]} = value_flags;
    {p_valid[ELEMENT], p_beat[ELEMENT], p_active[ELEMENT], p_self[ELEMENT]} = {element_valid, element_beat, element_active, element_self};
    {p_empty[ELEMENT], p_pass_first[ELEMENT], p_after_self[ELEMENT]} = element_flags;
    {p_valid[OPERAND], p_beat[OPERAND], p_active[OPERAND], p_self[OPERAND]} = {operand_valid, operand_beat, operand_active, operand_self};
    {p_empty[OPERAND], p_pass_first[OPERAND], p_after_self[OPERAND]} = operand_flags;
  end

  // the row that the source issues next, if it issues no row now
  logic next_pass_first;
  logic next_empty;
  logic next_after_self;

  assign next_pass_first = gen_in_row ? gen_pass_first : 1'b1;
  assign next_empty = gen_in_row ? !gen_seen_active : 1'b1;
  assign next_after_self = gen_after_self;

  // a ring edge without a row beat, or a reset, since the last first beat
  logic fresh;

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= 1'b1;
    end else if (sum_first) begin
      fresh <= 1'b0;
    end else if (ring_enable && !(operand_valid && operand_active)) begin
      fresh <= 1'b1;
    end
  end

  // the oldest row that the softmax has not taken, and the oldest active row
  // that the value unit has not started
  logic pending_pass_first;
  logic pending_empty;
  logic upcoming_after_self;
  logic operand_within;

  assign operand_within = operand_valid && operand_active && (operand_beat != '0);

  always_comb begin
    pending_pass_first = next_pass_first;
    pending_empty = next_empty;
    for (int i = 0; i <= 14; i++) begin
      if (p_valid[i]) begin
        pending_pass_first = p_pass_first[i];
        pending_empty = p_empty[i];
      end
    end
    upcoming_after_self = next_after_self;
    for (int i = 0; i < OPERAND; i++) begin
      if (p_valid[i] && p_active[i]) begin
        upcoming_after_self = p_after_self[i];
      end
    end
    if (operand_valid && operand_active && (operand_beat == '0)) begin
      upcoming_after_self = p_after_self[OPERAND];
    end
  end

  // the row before each row in flight: its flags follow from that row's
  logic                       before_found [POSITIONS];
  logic                       before_active [POSITIONS];
  logic                       before_self [POSITIONS];
  logic                       before_empty [POSITIONS];
  logic                       before_after_self [POSITIONS];

  always_comb begin
    for (int i = 0; i < POSITIONS; i++) begin
      before_found[i] = 1'b0;
      before_active[i] = 1'b0;
      before_self[i] = 1'b0;
      before_empty[i] = 1'b0;
      before_after_self[i] = 1'b0;
      for (int j = POSITIONS - 1; j > i; j--) begin
        if (p_valid[j]) begin
          before_found[i] = 1'b1;
          before_active[i] = p_active[j];
          before_self[i] = p_self[j];
          before_empty[i] = p_empty[j];
          before_after_self[i] = p_after_self[j];
        end
      end
    end
  end

  logic youngest_found;
  logic youngest_active;
  logic youngest_self;
  logic youngest_empty;
  logic youngest_after_self;

  always_comb begin
    youngest_found = 1'b0;
    youngest_active = 1'b0;
    youngest_self = 1'b0;
    youngest_empty = 1'b0;
    youngest_after_self = 1'b0;
    for (int j = POSITIONS - 1; j >= 0; j--) begin
      if (p_valid[j]) begin
        youngest_found = 1'b1;
        youngest_active = p_active[j];
        youngest_self = p_self[j];
        youngest_empty = p_empty[j];
        youngest_after_self = p_after_self[j];
      end
    end
  end

  // the key side's clock runs until the youngest beat has left its last stage
  logic [4:0] key_drain;

  always_comb begin
    key_drain = '0;
    for (int i = 27; i >= 2; i--) begin
      if (p_valid[i]) begin
        key_drain = 5'(28 - i);
      end
    end
  end

  // each stage of the key side against the position of its beat
  logic [1:0] beat_tags [4];
  logic [1:0] row_tags [7];
  logic [3:0] tags [12];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      beat_tags[s] = beat_tag[2*s +: 2];
    end
    for (int s = 0; s < 7; s++) begin
      row_tags[s] = row_tag[2*s +: 2];
    end
    for (int s = 0; s < 12; s++) begin
      tags[s] = tag[4*s +: 4];
    end
  end

  always_comb begin
    // the source and the lane leave a reset together, and a reset lasts until the count ends
    assert (source_released == !reset);
    if (!reset) assert (reset_left == '0);
    if (!reset) begin
      // rows of consecutive beats, each field held over its row
      for (int i = 0; i < POSITIONS - 1; i++) begin
        if (p_valid[i] && (p_beat[i] != '0)) begin
          assert (p_valid[i+1] && (p_beat[i+1] == p_beat[i] - 1'b1) && (p_active[i+1] == p_active[i]) && (p_self[i+1] == p_self[i]));
          assert ((p_empty[i+1] == p_empty[i]) && (p_pass_first[i+1] == p_pass_first[i]) && (p_after_self[i+1] == p_after_self[i]));
        end
        if (p_valid[i+1] && (p_beat[i+1] != LAST_BEAT)) begin
          assert (p_valid[i] && (p_beat[i] == p_beat[i+1] + 1'b1));
        end
      end
      // the source's own state
      assert (!(gen_in_rows && gen_in_self));
      if (!gen_in_row) assert (gen_beat == '0);
      assert (gen_first == (gen_in_row && (gen_beat == '0) && gen_pass_first));

      // the first beat of a pass is the first beat of its first row
      assert (bk[3] == (p_valid[0] && p_pass_first[0] && (p_beat[0] == '0)));
      for (int i = 0; i < VALUE_LAG; i++) begin
        assert (lag[DB*i+3] == (p_valid[i+1] && p_pass_first[i+1] && (p_beat[i+1] == '0)));
      end
      if (gen_in_row && (gen_beat != '0)) begin
        assert (p_valid[0] && (p_beat[0] == gen_beat - 1'b1) && (p_active[0] == gen_active) && (p_self[0] == gen_in_self));
        assert ((p_empty[0] == !gen_seen_active) && (p_pass_first[0] == gen_pass_first) && (p_after_self[0] == gen_after_self));
      end
      if (p_valid[0] && (p_beat[0] != LAST_BEAT)) begin
        assert (gen_in_row && (gen_beat == p_beat[0] + 1'b1));
      end

      // each row against the row before it
      for (int i = 0; i < POSITIONS; i++) begin
        if (p_valid[i] && (p_beat[i] == '0) && before_found[i]) begin
          assert (p_pass_first[i] == before_self[i]);
          assert (p_empty[i] == (p_pass_first[i] || (before_empty[i] && !before_active[i])));
          assert (p_after_self[i] == (before_active[i] ? before_self[i] : before_after_self[i]));
        end
        if (p_valid[i] && (p_after_self[i] || p_pass_first[i])) begin
          assert (p_empty[i]);
        end
      end
      if (!(gen_in_row && (gen_beat != '0)) && youngest_found) begin
        assert (next_pass_first == youngest_self);
        assert (next_empty == (next_pass_first || (youngest_empty && !youngest_active)));
        assert (next_after_self == (youngest_active ? youngest_self : youngest_after_self));
      end
      if (gen_in_row && (gen_after_self || gen_pass_first)) begin
        assert (!gen_seen_active);
      end

      // the key side, stage by stage
      assert (key_valid == p_valid[1]);
      if (key_valid) assert ((key_beat == p_beat[1]) && (key_active == p_active[1]));
      assert (key_first == (p_valid[1] && p_pass_first[1] && (p_beat[1] == '0)));
      assert (key_operand_valid == p_valid[2]);
      if (key_operand_valid) assert ((key_operand_row_end == (p_beat[2] == LAST_BEAT)) && (key_operand_active == p_active[2]) && (key_operand_first_row == p_pass_first[2]));
      for (int s = 0; s < 4; s++) begin
        assert (beat_valid[s] == p_valid[3+s]);
        if (beat_valid[s]) assert (beat_last[s] == (p_beat[3+s] == LAST_BEAT));
        if (beat_valid[s] && beat_last[s]) assert (beat_tags[s] == {p_active[3+s], p_pass_first[3+s]});
      end
      for (int s = 0; s < 7; s++) begin
        assert (row_valid[s] == (p_valid[7+s] && (p_beat[7+s] == LAST_BEAT)));
        if (row_valid[s]) assert (row_tags[s] == {p_active[7+s], p_pass_first[7+s]});
      end
      assert (drain == key_drain);
      assert (held_valid == (p_valid[14] && (p_beat[14] == LAST_BEAT)));
      if (held_valid) assert ((held_active == p_active[14]) && (held_first_row == p_pass_first[14]));
      if (!pending_pass_first) assert (empty == pending_empty);
      for (int s = 0; s < 12; s++) begin
        assert (tag_valid[s] == (p_valid[15+s] && (p_beat[15+s] == LAST_BEAT)));
        if (tag_valid[s]) assert ((tags[s][2] == p_empty[15+s]) && (tags[s][1] == p_active[15+s]) && (!tags[s][2] || tags[s][3]));
      end
      assert (fifo_count == {1'b0, p_valid[ELEMENT] && (p_beat[ELEMENT] == '0)});
      assert (fifo_write_pointer == (fifo_read_pointer ^ fifo_count[0]));
      if (fifo_count != '0) assert ((fifo_head[2] == p_empty[ELEMENT]) && (fifo_head[1] == p_active[ELEMENT]) && (!fifo_head[2] || fifo_head[3]));
      if (operand_valid && p_empty[OPERAND]) assert (!take_ring_x && !take_ring_y);

      // the value unit sees a ring edge without a row beat only ahead of a row after a self slot
      if (operand_within) assert (!fresh);
      if (fresh) assert (upcoming_after_self);
      if (capturing && !operand_within) assert (upcoming_after_self);
      if (capturing && operand_valid && operand_active) assert (operand_beat <= capture_group);

      // what value.sby assumes
      if (sum_first && fresh) assert (!take_ring_x && !take_ring_y);
    end else begin
      // a reset empties the stream and the stages that no reset clears, one a cycle
      if (reset_left <= 6'd31) begin
        assert ((bk == '0) && (lag == '0));
      end
      if (reset_left <= 6'd30) begin
        assert (!key_first && !key_valid && (key_beat == '0));
      end
      for (int s = 0; s < 12; s++) begin
        if (reset_left <= 6'(29 - s)) assert (!tag_valid[s]);
      end
    end
  end

endmodule
"""

LANE_TOP = """\
module lane_proof
  import rau_pkg::*;
#(
  localparam int DB = BEAT_INDEX_BITS + 7
) (
`ifndef FORMAL
  input logic                   clk,
`endif
  input logic                   rst_n,
  input logic                   cl_valid,
  input logic [LINK_BITS-1:0]   cl_data,
  input logic                   pass_start,
  input logic                   stream_go,
  input logic                   stream_rows,
  input logic                   stream_lane,
  input logic                   stream_active,
  input logic                   stream_last,
  input logic                   stream_hold,
  input logic [BEAT_BITS-1:0]   bk_data,
  input logic [BEAT_BITS-1:0]   bv_data,
  input logic                   rl_credit
);

`ifdef FORMAL
@FORMAL_CLOCK@
  always_comb begin
    if (!started) begin
      assume (!u_env.released);
      assume (!u_env.u_lane.released);
      assume (u_env.reset_left == 6'd32);
    end
  end
`endif

  lane_env u_env (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .cl_valid      (cl_valid),
    .cl_data       (cl_data),
    .pass_start    (pass_start),
    .next_free     (),
    .cap_return    (),
    .stream_go     (stream_go),
    .stream_rows   (stream_rows),
    .stream_lane   (stream_lane),
    .stream_active (stream_active),
    .stream_last   (stream_last),
    .stream_hold   (stream_hold),
    .bk_data       (bk_data),
    .bv_data       (bv_data),
    .rl_valid      (),
    .rl_data       (),
    .rl_credit     (rl_credit)
  );

  logic [VALUE_LAG*DB-1:0] lag;

  always_comb begin
    for (int i = 0; i < VALUE_LAG; i++) begin
      lag[DB*i +: DB] = u_env.lag_line[i];
    end
  end

  lane_check u_check (
    .clk                   (clk),
    .reset                 (u_env.u_lane.reset),
    .reset_left            (u_env.reset_left),
    .source_released       (u_env.released),
    .bk                    ({u_env.bk_valid, u_env.bk_beat, u_env.bk_active, u_env.bk_self, u_env.bk_first, u_env.bk_empty, u_env.bk_pass_first, u_env.bk_after_self}),
    .lag                   (lag),
    .gen_in_row            (u_env.u_source.in_row),
    .gen_in_rows           (u_env.u_source.in_rows),
    .gen_in_self           (u_env.u_source.in_self),
    .gen_first             (u_env.u_source.first),
    .gen_beat              (u_env.u_source.beat),
    .gen_active            (u_env.u_source.active_now),
    .gen_seen_active       (u_env.u_source.seen_active),
    .gen_pass_first        (u_env.u_source.pass_first),
    .gen_after_self        (u_env.u_source.after_self),
    .value_valid           (u_env.u_lane.u_value.value_valid),
    .value_beat            (u_env.u_lane.u_value.value_beat),
    .value_active          (u_env.u_lane.u_value.value_active),
    .value_self            (u_env.u_lane.u_value.value_self),
    .element_valid         (u_env.u_lane.u_value.element_valid),
    .element_beat          (u_env.u_lane.u_value.element_beat),
    .element_active        (u_env.u_lane.u_value.element_active),
    .element_self          (u_env.u_lane.u_value.element_self),
    .operand_valid         (u_env.u_lane.u_value.operand_valid),
    .operand_beat          (u_env.u_lane.u_value.operand_beat),
    .operand_active        (u_env.u_lane.u_value.operand_active),
    .operand_self          (u_env.u_lane.u_value.operand_self),
    .ring_enable           (u_env.u_lane.u_value.ring_enable),
    .sum_first             (u_env.u_lane.u_value.sum_first),
    .capturing             (u_env.u_lane.u_value.capturing),
    .capture_group         (u_env.u_lane.u_value.capture_group),
    .take_ring_x           (u_env.u_lane.u_value.take_ring_x),
    .take_ring_y           (u_env.u_lane.u_value.take_ring_y),
    .key_valid             (u_env.u_lane.key_valid),
    .key_beat              (u_env.u_lane.key_beat),
    .key_active            (u_env.u_lane.key_active),
    .key_first             (u_env.u_lane.key_first),
    .key_operand_valid     (u_env.u_lane.u_key.operand_valid),
    .key_operand_row_end   (u_env.u_lane.u_key.operand_row_end),
    .key_operand_active    (u_env.u_lane.u_key.operand_active),
    .key_operand_first_row (u_env.u_lane.u_key.operand_first_row),
    .beat_valid            ({u_env.u_lane.u_key.u_score.beat_valid, u_env.u_lane.u_key.u_score.pair_valid,
                             u_env.u_lane.u_key.u_score.term_valid, u_env.u_lane.u_key.u_score.product_valid}),
    .beat_last             ({u_env.u_lane.u_key.u_score.beat_last, u_env.u_lane.u_key.u_score.pair_last,
                             u_env.u_lane.u_key.u_score.term_last, u_env.u_lane.u_key.u_score.product_last}),
    .beat_tag              ({u_env.u_lane.u_key.u_score.beat_tag, u_env.u_lane.u_key.u_score.pair_tag,
                             u_env.u_lane.u_key.u_score.term_tag, u_env.u_lane.u_key.u_score.product_tag}),
    .row_valid             ({u_env.u_lane.u_key.u_score.u_round.out_valid, u_env.u_lane.u_key.u_score.u_round.select_valid,
                             u_env.u_lane.u_key.u_score.u_round.scaled_valid, u_env.u_lane.u_key.u_score.u_round.partial_valid,
                             u_env.u_lane.u_key.u_score.u_round.normal_valid, u_env.u_lane.u_key.u_score.u_round.count_valid,
                             u_env.u_lane.u_key.u_score.row_done}),
    .row_tag               ({u_env.u_lane.u_key.u_score.u_round.out_tag, u_env.u_lane.u_key.u_score.u_round.select_tag,
                             u_env.u_lane.u_key.u_score.u_round.scaled_tag, u_env.u_lane.u_key.u_score.u_round.partial_tag,
                             u_env.u_lane.u_key.u_score.u_round.normal_tag, u_env.u_lane.u_key.u_score.u_round.count_tag,
                             u_env.u_lane.u_key.u_score.row_tag}),
    .held_valid            (u_env.u_lane.u_softmax.held_valid),
    .held_active           (u_env.u_lane.u_softmax.held_active),
    .held_first_row        (u_env.u_lane.u_softmax.held_first_row),
    .empty                 (u_env.u_lane.u_softmax.empty),
    .tag_valid             ({u_env.u_lane.u_softmax.u_exp.out_valid, u_env.u_lane.u_softmax.u_exp.scaled_valid,
                             u_env.u_lane.u_softmax.u_exp.product_valid, u_env.u_lane.u_softmax.u_exp.table_valid,
                             u_env.u_lane.u_softmax.u_exp.log_valid, u_env.u_lane.u_softmax.u_exp.log_partial_valid,
                             u_env.u_lane.u_softmax.u_exp.fixed_valid, u_env.u_lane.u_softmax.u_difference.out_valid,
                             u_env.u_lane.u_softmax.u_difference.normal_valid, u_env.u_lane.u_softmax.u_difference.total_valid,
                             u_env.u_lane.u_softmax.u_difference.aligned_valid, u_env.u_lane.u_softmax.difference_valid}),
    .tag                   ({u_env.u_lane.u_softmax.u_exp.out_tag, u_env.u_lane.u_softmax.u_exp.scaled_tag,
                             u_env.u_lane.u_softmax.u_exp.product_tag, u_env.u_lane.u_softmax.u_exp.table_tag,
                             u_env.u_lane.u_softmax.u_exp.log_tag, u_env.u_lane.u_softmax.u_exp.log_partial_tag,
                             u_env.u_lane.u_softmax.u_exp.fixed_tag, u_env.u_lane.u_softmax.u_difference.out_tag,
                             u_env.u_lane.u_softmax.u_difference.normal_tag, u_env.u_lane.u_softmax.u_difference.total_tag,
                             u_env.u_lane.u_softmax.u_difference.aligned_tag, u_env.u_lane.u_softmax.difference_tag}),
    .drain                 (u_env.u_lane.u_key.drain),
    .fifo_count            (u_env.u_lane.u_row_fifo.count),
    .fifo_write_pointer    (u_env.u_lane.u_row_fifo.write_pointer),
    .fifo_read_pointer     (u_env.u_lane.u_row_fifo.read_pointer),
    .fifo_head             ({u_env.u_lane.u_row_fifo.head[32], u_env.u_lane.u_row_fifo.head[33],
                             u_env.u_lane.u_row_fifo.head[34], u_env.u_lane.u_row_fifo.head[35]})
  );

endmodule
"""

# the product model: the gated unit's stage registers take the frozen unit's
# next values, which value.sby then shows they would have computed themselves.
# Before that, every gated register's next value is found to be the same cells
# as its frozen partner's once the gated registers read the frozen ones.
MODEL = """\
from pyosys import libyosys as ys

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
GATED = "\\\\u_value.u_sum."
FROZEN = "\\\\u_check.u_sum."
Q = ys.IdString("\\\\Q")
D = ys.IdString("\\\\D")


def load(defines):
    design = ys.Design()
    ys.run_pass("read_slang -DSYNTHESIS " + defines + " --top value_proof @FILES@", design)
    ys.run_pass("prep -top value_proof", design)
    ys.run_pass("flatten", design)
    ys.run_pass("memory -nomap", design)
    ys.run_pass("memory_map", design)
    ys.run_pass("opt_clean", design)
    return design


def pairs(module):
    drivers = {}
    for cell in module.cells_.values():
        if cell.type.str() in FLOPS:
            for position, bit in enumerate(cell.getPort(Q).to_sigbit_vector()):
                if bit.wire is not None:
                    drivers[(bit.wire.name.str(), bit.offset)] = (cell, position)
    found = []
    for (wire, offset), gated in drivers.items():
        if wire.startswith(GATED) and "holds_first" not in wire:
            frozen = drivers.get((FROZEN + wire[len(GATED):], offset))
            if frozen is None:
                raise SystemExit(f"no frozen register for {wire}[{offset}]")
            found.append((wire, offset, gated, frozen))
    return found


# the paired registers are taken out: each frozen one becomes a free value that
# its gated partner reads too, and both next values are kept on wires of their
# own; once equal cells are merged, each pair must end on the same net
check = load("")
module = check.top_module()
found = pairs(module)
named = [(wire, offset, cell.name.str(), position, frozen.name.str(), frozen_position)
         for wire, offset, (cell, position), (frozen, frozen_position) in found]
cells = {}
for wire, offset, (cell, position), (frozen, frozen_position) in found:
    cells[cell.name.str()] = cell
    cells[frozen.name.str()] = frozen
frozen_names = {frozen for _, _, _, _, frozen, _ in named}
next_value = {}
for name, cell in cells.items():
    probe = module.addWire(ys.IdString("\\\\proof_next_" + str(len(next_value))), cell.getPort(D).size())
    probe.set_bool_attribute(ys.IdString("\\\\keep"))
    module.connect(ys.SigSpec(probe), cell.getPort(D))
    next_value[name] = (probe.name.str(), cell.getPort(Q))
for cell in cells.values():
    module.remove(cell)
for name, (probe, q) in next_value.items():
    if name in frozen_names:
        free = module.Anyseq(ys.IdString("\\\\proof_free_" + probe[len("\\\\proof_next_"):]), q.size())
        module.connect(q, free)
for wire, offset, gated, position, frozen, frozen_position in named:
    gated_bit = next_value[gated][1].to_sigbit_vector()[position]
    frozen_bit = next_value[frozen][1].to_sigbit_vector()[frozen_position]
    module.connect(ys.SigSpec(gated_bit, 1), ys.SigSpec(frozen_bit, 1))
ys.run_pass("opt_expr", check)
for _ in range(4):
    ys.run_pass("opt_merge -share_all", check)
    ys.run_pass("opt_clean", check)
module = check.top_module()


def key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


alias = {}


def find(item):
    while alias.get(item, item) != item:
        item = alias[item]
    return item


for left, right in module.connections():
    for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        first, second = find(key(a)), find(key(b))
        if first != second:
            alias[first] = second
differ = []
for wire, offset, gated, position, frozen, frozen_position in named:
    if find((next_value[gated][0], position)) != find((next_value[frozen][0], frozen_position)):
        differ.append(f"{wire[1:]}[{offset}]")
if differ:
    raise SystemExit("next values of the gated unit differ from the frozen unit's: " + ", ".join(differ[:8]))
print(f"stage functions: {len(found)} register bits of the gated unit compute their frozen partners' next values")

# the model: the gated registers keep their clocks and take the frozen next values
for name, defines in (("value_model.il", ""), ("value_cover.il", "-DCOVER")):
    design = load(defines)
    module = design.top_module()
    rewired = {}
    for wire, offset, (cell, position), (frozen, frozen_position) in pairs(module):
        bits = rewired.setdefault(cell.name.str(), (cell, cell.getPort(D).to_sigbit_vector()))[1]
        bits[position] = frozen.getPort(D).to_sigbit_vector()[frozen_position]
    for cell, bits in rewired.values():
        sig = ys.SigSpec()
        for bit in bits:
            sig.append(ys.SigSpec(bit, 1))
        cell.setPort(D, sig)
    ys.run_pass("opt_clean", design)
    ys.run_pass("write_rtlil " + name, design)
"""

# the proofs run on Z3; the covers may run on Yices, since a reached cover
# comes with its trace
VALUE_SBY = """\
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 40
multiclock on

[engines]
prove: smtbmc z3
cover: smtbmc yices

[script]
prove: read_rtlil value_model.il
cover: read_rtlil value_cover.il
prep -top value_proof

[files]
value_model.il
value_cover.il
"""

LANE_SBY = """\
[options]
mode prove
depth 4
multiclock on

[engines]
smtbmc z3

[script]
read_slang -DSYNTHESIS -DFORMAL --top lane_proof @FILES@
prep -top lane_proof
flatten
cutpoint w:u_env.u_lane.u_softmax.held_score w:u_env.u_lane.u_softmax.held_nan w:u_env.u_lane.weight
opt_clean
memory -nomap
memory_map
opt_clean
select -set checked t:$check %ci*
delete c:* @checked %d
opt_clean

[files]
@PATHS@
"""

sources = work / "src"
sources.mkdir(exist_ok=True)
(sources / "stream_source.sv").write_text(STREAM_SOURCE)
(sources / "lane_env.sv").write_text(LANE_ENV)
(sources / "sum_check.sv").write_text(SUM_CHECK.replace("@FROZEN_SUM@", frozen_sum))
(sources / "value_proof.sv").write_text(VALUE_TOP.replace("@FORMAL_CLOCK@", FORMAL_CLOCK))
(sources / "lane_check.sv").write_text(LANE_CHECK)
(sources / "lane_proof.sv").write_text(LANE_TOP.replace("@FORMAL_CLOCK@", FORMAL_CLOCK))

design_paths = [str(root / path) for path in lane_files + MODELS]
value_paths = [str(root / path) for path in ["rtl/common/rau_pkg.sv", "rtl/lane/rau_lane_pkg.sv", "rtl/common/rau_cg.sv",
                                             MODELS[0], "rtl/lane/rau_fma_unit.sv", "rtl/lane/rau_sum_unit.sv", args.value]]
value_paths += [str(sources / name) for name in ["stream_source.sv", "sum_check.sv", "value_proof.sv"]]
(work / "model.py").write_text(MODEL.replace("@FILES@", " ".join(value_paths)))
(work / "value.sby").write_text(VALUE_SBY)

lane_paths = design_paths + [str(sources / name) for name in ["stream_source.sv", "lane_env.sv", "lane_check.sv", "lane_proof.sv"]]
(work / "lane.sby").write_text(LANE_SBY.replace("@FILES@", " ".join(pathlib.Path(path).name for path in lane_paths))
                               .replace("@PATHS@", "\n".join(lane_paths)))

# job of the equivalence checker: the frozen lane as reference, the synthesized
# lane of the working tree, both in the environment
if args.netlist:
    def quoted(names):
        return "[" + ", ".join(f"'{name}'" for name in names) + "]"

    lines = [
        "input_paths:",
        "  - ['in/golden.v', 'in/golden.v.boxes']",
        "  - ['in/netlist.v', 'in/golden.v.boxes']",
        "verilog_design1_top: 'lane_env'",
        "verilog_design2_top: 'lane_env'",
        f"liberty_files: {quoted(args.lib)}",
        "coarse_cells: true",
        "registers: free",
        "mode: reset",
        "reset: {rst_n: 0}",
        "reset_cycles: 4",
        "clock: ['clk']",
        "constants: {scan_en: 0}",
        "clock_gates: as_enables",
        "golden_x: free",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
