// edges of the free and the gated clock at every clock gate, printed at the end
module rau_gate_duty (
  input logic clk,
  input logic gclk
);

  longint unsigned clock_edges = 0;
  longint unsigned enabled_edges = 0;

  always @(posedge clk) begin
    clock_edges <= clock_edges + 1;
  end

  always @(posedge gclk) begin
    enabled_edges <= enabled_edges + 1;
  end

  final begin
    $display("GATE DUTY %m %0d %0d", clock_edges, enabled_edges);
  end

endmodule

// registers behind one clock gate, or one word of them: the state is read at
// each falling edge of the free clock, and where a gated edge came between two
// reads, the edge counts as one that changed something if the state differs
module rau_gate_hold #(
  parameter int    WIDTH = 1,
  parameter string NAME = ""
) (
  input logic             clk,
  input logic             gclk,
  input logic [WIDTH-1:0] state
);

  logic [WIDTH-1:0] previous;
  logic             started = 1'b0;
  longint unsigned  gated_edges = 0;
  longint unsigned  seen_edges = 0;
  longint unsigned  changed_edges = 0;
  longint unsigned  changed_bits = 0;

  always @(posedge gclk) begin
    gated_edges <= gated_edges + 1;
  end

  always @(negedge clk) begin
    if (started && (gated_edges != seen_edges) && (state != previous)) begin
      changed_edges <= changed_edges + 1;
      changed_bits <= changed_bits + longint'($countones(state ^ previous));
    end
    previous <= state;
    seen_edges <= gated_edges;
    started <= 1'b1;
  end

  final begin
    $display("GATE HOLD %s %0d %0d %0d %0d", NAME, WIDTH, gated_edges, changed_edges, changed_bits);
  end

endmodule

bind rau_cg rau_gate_duty u_gate_duty (
  .clk  (clk),
  .gclk (gclk)
);
